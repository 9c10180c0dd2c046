# Rabaul-HDM release 1.4 sign-off configuration, metal revision 2 of the tape-out base of the 1.25 GHz grade
include = "signoff/rabaul_hdm_1g25_rev2.limits.toml"
design = "build/rev2/$source/design.json"
patience = 3

# The patched sources of release 1.4; "mutant14" is that copy with the case rev2_mutant14
[vars]
source = "src"

[files]
synth = "build/rev2/synth/rabaul_hdm.v"
def = "build/rev2/final/rabaul_hdm.def"
gds = "build/rev2/final/rabaul_hdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Revision 2 rewires spare cells and adds only new connections to the nets
# that it touches, on M1 to M4 and the vias between them. Every cell stays as
# it is, and so do the masks from V4 up.
[frozen]
start = "build/base/final/rabaul_hdm.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 2 is a metal-only revision of the base that remakes only the masks M1 to M4 and the vias between them, so the cells, the masks from V4 up, the pins and the outline must equal those of the base"

# The new flop on a gated clock leaf would not clear in reset, without its
# gate the stale request is served, and with the request synchronizer left
# high-active its reset value reads as idle: equivalence with a fresh
# synthesis of the revision's sources must fail on each
[[fault]]
patch = "tests/cases/rev2_gated_leaf.patch"
build = "make rev2-metal-only"
fails = "equiv"
needs = ["build/base/finish/rabaul_hdm.odb", "build/base/finish/rabaul_hdm.def"]

[[fault]]
patch = "tests/cases/rev2_no_gate.patch"
build = "make rev2-metal-only"
fails = "equiv"
needs = ["build/base/finish/rabaul_hdm.odb", "build/base/finish/rabaul_hdm.def"]

[[fault]]
patch = "tests/cases/rev2_request_high.patch"
build = "make rev2-metal-only"
fails = "equiv"
needs = ["build/base/finish/rabaul_hdm.odb", "build/base/finish/rabaul_hdm.def"]

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latch between the fabric and compute segments of chain 3
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch holds the last fabric-domain bit of a scan chain for half a cycle where the chain passes into the compute domain"

# Bus inputs that carry nothing for this slave
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word aligned and only 32-bit transfers are accepted, so the two byte-address bits carry nothing; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which both get a zero-wait OKAY"

# Four-phase handshake between the bus bridge and the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.reg_req", "u_regs.reg_ack"]
reason = "request and acknowledge of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.reg_addr", "u_bridge.reg_wdata", "u_bridge.reg_write"]
reason = "address, write flag and write data are loaded before the request rises and held until the acknowledge is seen, so the compute side reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
to = ["u_bridge.ahb_hrdata"]
reason = "read data is loaded before the acknowledge rises and held until the request falls, so the bridge takes it only after its synchronized acknowledge"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "the asynchronous compute reset enters the compute domain through three flops"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_regs.u_bus_reset_sync.stage"]
reason = "the fabric reset enters the compute domain through a two-flop synchronizer, so the register file drops its acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage3"]
reason = "the synchronized compute reset enters the fabric domain through the bridge's two-flop synchronizer, so the bridge answers ERROR while the compute side is in reset"

# Totals of the table builder
[[retimed]]
registers = ["g_pol[0].u_builder.total_high", "g_pol[0].u_builder.total_carry", "g_pol[1].u_builder.total_high", "g_pol[1].u_builder.total_carry"]
reason = "synthesis folds the registered carry of each pass-one total into its high part, so the two registers no longer pair one to one with the RTL; the equivalence check with free registers proves the placed netlist equal to the RTL"
