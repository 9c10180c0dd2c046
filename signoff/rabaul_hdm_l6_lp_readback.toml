# A trial of release 2.1 with the table read-back kept by the lanes and held
# in service, for its power alone: make lp-readback-trial runs it with
# --only power and an --out of its own. It is not a release. It holds
# release 2.1's configuration with the trial's files, since an included
# configuration's files cannot be set again.
include = "signoff/rabaul_hdm_l6_lp.limits.toml"
design = "build/lp/$source/design.json"
patience = 4

# The patched sources of the release
[vars]
source = "src"

[files]
synth = "build/lp_readback/synth/rabaul_hdm.v"
def = "build/lp_readback/final/rabaul_hdm.def"
gds = "build/lp_readback/final/rabaul_hdm.gds"

# Release 2.1 takes release 2.0's place in the chip
[frozen]
start = "build/l6/final/rabaul_hdm.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.1 drops into the place of release 2.0 in the chip, so its pin shapes, pin order and outline must equal release 2.0's"

[[mode]]
name = "func"
sdc = ["constraints/func_l6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latch between the fabric and compute segments of a chain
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
