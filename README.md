# Rabaul-HDM

Rabaul-HDM is the 16-QAM demapper slice of a coherent optical DSP, hardened
as one flat block, `rabaul_hdm`, in ASAP7 at a 1.0625 GHz compute clock,
and as a speed grade at 1.25 GHz, built again as a tape-out base with
spare cells and a stronger grid, and revised on metal alone as revision 2.
A six-lane derivative, `rabaul_hdm_l6`, is a block of its own at 1.0625
GHz, and its power-recovery release, `rabaul_hdm_l6_lp`, takes its place
with 11% less logic power. Four lanes, two per polarization, each quantize an I/Q sample onto a 16 x 16
bin grid, read a 128-bit word of 16 point likelihoods from their own SRAM
table and reduce it to four bit LLRs with a shared network of 36 min*
operators. Each polarization counts carrier-recovery decisions in a
histogram, and a table builder smooths it and writes exact -log tables back
into the lane memories on idle cycles. Configuration sits behind 32-bit
AHB-Lite on its own 400 MHz clock.

![Floorplan, one colour a unit, beside the routed layout](doc/images/layout.png)

The picture shows the block as placed and routed (die 159.462 x 127.980
um): on the left the six SRAM outlines in one row with the three streets
between their pin edges and the units in their colours, and on the right the
routing. `make picture-final` draws both from the final DEF.

![Six-lane derivative: floorplan with spare clusters beside the routed layout](doc/images/layout_l6.png)

The six-lane derivative (die 211.95 x 123.66 um) has eight SRAM columns and
four streets; `make picture-l6` draws it.

![Release 2.1: floorplan with spare clusters beside the routed layout](doc/images/layout_lp.png)

Release 2.1 keeps that outline, its pins and its spares, with the bus
bridge held by the fabric clock pin at the north edge; `make picture-lp`
draws it from the layout of runs 78 and 86.

## Status

Eight releases are signed off. Two clean checkouts of `fcd086c` on empty
build folders built and signed off release 2.1 (runs 86 and 87), release
2.0 again (run 88), and releases 1.0 to 1.3, the metal-only proof and
release 1.4.1 again (runs 89 to 94), every one with its recorded figures;
the commits after `fcd086c` change only CI's target list, records and
documents. A clean checkout of `74f9637` had signed off releases 1.0 to
1.4.1 the same way (runs 80 to 85). For the review of release 2.1, a
clean checkout of `d6710af` built both releases' final layouts again and
signed release 2.1 off (run 95: `SIGNOFF PASS rabaul_hdm_l6_lp: 29
passed`, every figure as in run 86; the lock check does not apply in a
checkout outside the project's folder), and one of `49b0cbc`, whose flow
has the trial's options, built both again with byte-identical final DEFs
and the same verdict (run 99). **Release 1.0** is the block built
from the RTL: `make signoff` ended with `SIGNOFF PASS rabaul_hdm: 29 passed`.
**Release 1.1** carries the shift with each sample to its LLR stage and
gives `ID` a revision field, made as a functional ECO on the routed
database of release 1.0: `make signoff-rev11` ended with `SIGNOFF PASS
rabaul_hdm_eco: 31 passed`. **Release 1.2** is the 1.25 GHz speed grade of
release 1.1, built again from synthesis inside the same outline and pins:
`make signoff-1g25` ended with `SIGNOFF PASS rabaul_hdm_1g25: 30 passed`.
**Release 1.3** is the grade built again as the tape-out base, with a mesh
below the M9 pins that brings the static drop from 2.64% to 0.71%, 456
spare cells in 38 clusters and a revision field driven by tie cells:
`make signoff-base` ended with `SIGNOFF PASS rabaul_hdm_1g25_base: 30
passed`, with setup slack +8.5 ps at SS and hold +5.2 ps at FF. Its
metal-only proof ended with `SIGNOFF PASS rabaul_hdm_1g25_metal: 30
passed` under its own configuration, whose frozen check keeps every cell
and the masks from V4 up. **Release 1.4** is revision 2 of the base, made on its routed layout by
a change of the masks M1 to M4 and the vias V1 to V3 on five spare cells:
after a compute reset the register file serves no request until it has
seen `reg_req` low, which takes the minimum `rst_n` from 13 to 10 cycles,
and `ID` reads 0x48442104, setup +7.3 ps at SS and hold +5.2 ps at FF.
**Release 1.4.1** is release 1.4 with the case of its surviving mutant:
mutant 14 of its draw, which leaves the compute reset out of the first flop
of the bus reset synchronizer, changes no output that the bench can see at
any legal `rst_n` (its crossings have no delay), and the hazard run with the
crossings at their bounds catches it (`make rev2-mutant-fails`, 130 of 680
cases fail). Layout, bench and figures are release 1.4's: `make
signoff-rev2` ended with `SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed`
(run 70, and `--release` in run 71). **Release 2.0** is the six-lane
derivative, three lanes a polarization at the block's 941 ps clock, 24 LLRs
per valid cycle, eight SRAMs, built from synthesis in an outline of its own
whose width the SRAM row sets: `make signoff-l6` ended with `SIGNOFF PASS
rabaul_hdm_l6: 29 passed` (run 72, and `--release` in run 73), with setup
+25.5 ps at SS and hold +4.2 ps at FF. **Release 2.1** is release 2.0
built again from synthesis with clock gates on the registers that hold
their value in service, a lighter compute clock tree and hold repair with
delay cells, in release 2.0's outline, pins and pin order, with its
function, `ID` and latency and its clock insertion within 2.1 ps at every
corner: `make signoff-l6-lp` ended with `SIGNOFF PASS rabaul_hdm_l6_lp: 30
passed` (run 86, and `--release` in run 87), with logic power 14.877 mW on
the workload against release 2.0's 16.776 (-11.3%; the goal is at most
15.1, the aim of 14.3 is not reached), 18.34 mW against 19.91 over the
streaming window, setup +29.9 ps at SS and hold +7.6 ps at FF.
`signoff/pending` is empty. The RTL of release 1.0
is frozen at commit `dcca3c4`; release 1.1 changes it only through
`eco/rtl.patch`, release 1.2 through that and `grade/rtl.patch`,
release 1.3 through those and `revision/rtl.patch`, release 1.4
through those and `revision2/rtl.patch`, release 2.0 through those and
`lanes6/rtl.patch`, which sets `LANES` to 6, and release 2.1 through those
and `lp/rtl.patch`, its clock gates.

The table below gives the figures of release 1.0, from run 11 (record
`runs/closure.rst`), which run 20 repeated. Release 1.1's figures follow it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock at SS 0.63 V 100 C | 941 ps | setup slack +33.5 ps (func) | sign-off slack |
| Hold at FF | met | +9.4 ps (func and shift) | sign-off slack |
| Fabric clock, scan shift | 2.5 ns, 10 ns | met in both modes, shift setup +4,850.9 ps | sign-off slack |
| Throughput | 16 LLRs per valid cycle | 16 | workload run |
| Latency | at most 9 cycles, fixed | 8 in every run | bench |
| Outline | 5:4, 46% starting utilization, frozen at RTL freeze | 159.462 x 127.980 um die (20,408 um2), 45.9% at the floorplan | sign-off goals, floorplan check |
| Placed cells | about 48,000 planned | 39,465 cells, 2,666 taps, 6 SRAMs (planned size corrected to about 37,500 at the trial placement) | sign-off placement |
| SLVT share | at most 35% of cells | 1.9% | SLVT count on the final DEF |
| Static IR drop | within 3% per rail | 1.59% VSS, 1.23% VDD (4 mW per SRAM; estimate, typical-only SRAM view) | sign-off ir |
| Layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M9 straps, M8 left to the chip grid | sign-off routing |
| Clock | port registers within 30 ps, slew within 60 ps | skew 27 ps, port skew 15 ps, slew 26 ps at TT | sign-off clocks |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers; LVS by trace (the kit has no deck) | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 caught | sign-off mutants |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.2% of branches | sign-off coverage |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run 12; run 11 failed only the record) | `make signoff` |

Release 1.1 (run 21, record `runs/rev11.rst`) differs from these figures
in: setup slack +33.3 ps (func, SS), hold slack +5.7 ps at FF in both modes
(now on a new scan link), 39,615 placed cells (193 added, 43 removed, none
moved or resized, 341 nets rerouted), scan chains of 656 and 657 flops,
54.9 mW on the workload, 5,559.7 um2 of cell area. Drop (1.59%), outline,
pins, layers, clock skew and the SLVT share are unchanged; the bench,
gate-level runs, coverage (98.7% of lines, 97.2% of branches) and mutants
(30 of 30, 20 of 20) pass under the ECO
configuration. The power is given in its parts, for both releases, in the
integration notes, section Power in parts.

Release 1.2 (run 32, record `runs/rev12.rst`) runs the function of release
1.1 at an 800 ps compute clock and differs from these figures in: setup
slack +3.6 ps at SS (on the sample inputs) and hold +6.0 ps at FF in both
modes; 41,815 placed cells and 5,829.6 um2 of cell area; SLVT 22.1% of
cells; clock skew 21 ps, port skew 11 ps, slew 25 ps at TT, with the clock
insertion 31.8 ps shorter than release 1.1's at SS; 65.6 mW on the
workload with each SRAM at 4.71 mW on top of its model; static drop 2.64%
VSS and 1.93% VDD; scan chains of 657 and 658 flops; a minimum compute
reset of 13 cycles (10.4 ns). Coverage is 98.3% of lines and 96.9% of
branches of its sources, and the mutants are caught 100% in both sets.
Outline, pins, pin order and layers are release 1.0's, which sign-off's
frozen check holds. The project's own checks (floorplan check, scan items
on the final layout, scan flush, four-state check, SLVT count) passed in
run 32.

Release 1.3 (run 46, record `runs/rev13.rst`) is release 1.2 built
again as the tape-out base and differs from release 1.2 in: static drop
0.71% VDD and 0.71% VSS, so the block takes 0.96% and 0.97% of the 3% with
chip feeds 12 um apart and a chip grid built for release 1.1 serves it
(2.40% in all); setup slack +8.5 ps at SS and hold +5.2 ps at FF; 41,940
placed cells with 456 spares, 5,873.8 um2 of cell area, SLVT 23.1%; 65.7
mW on the workload; the same chain lengths, the 76 spare flops on no
chain. The project's own checks passed in run 46: floorplan check,
spare table and spare check, scan items, scan flush (76 of 76 spare flops
left out), supply pin comparison with release 1.0, four-state check and
SLVT count. Sign-off's frozen pins item leaves supply pins out (a layout
with one VDD strap moved 2 um passed it), so `scripts/check_supply_pins.py`
compares them, and `make check-supply-pins-fails` shows it failing on a
moved strap.

Release 1.4 (run 59, record `runs/rev14.rst`) differs from release 1.3
in the reset rule above, `ID`, a minimum `rst_n` of 10 cycles (8.0 ns, also
in test mode), setup slack +7.3 ps at SS (the same sample-input path, whose
port budget counts from a reference register that moved by 1.2 ps), 451
unused spares and chain 2 of 658 flops. Hold, clock, power, drop, area and
cells are release 1.3's; the frozen check finds 0 cells added, moved or
resized and no change from V4 up. The hazard run shows release 1.3 serving
a write that ended with ERROR at 11 cycles (58 of 696 cases) and passing at
13, and revision 2 passing at 10 and 11 cycles and failing at 5. It is RTL
only. The project's own checks passed in run 59: the hazard runs and
their failing cases, the spare check (used and unused spares) and its
failing case, the scan items and the scan flush with the used flop on its
chain, the clock leaf trace and its failing gated leaf, the four-state
check of `ID` and the SLVT count. Sign-off's faults, the flop on a gated
leaf and the change without its gate, both fail equivalence.

Release 2.0 (run 64, record `runs/rev20.rst`) is a block of its own and
has these figures against its own limits (`signoff/rabaul_hdm_l6.limits.toml`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock at SS 0.63 V 100 C | 941 ps | setup slack +25.5 ps (func), +159.2 at TT, +194.6 at FF | sign-off slack |
| Hold | met | +4.2 ps at FF (bus inputs), +13.3 at TT, +23.8 at SS, both modes | sign-off slack |
| Throughput | at least 24 LLRs per valid cycle | 24; at most 3.14 GBd a polarization with one idle cycle in 64 | workload run |
| Latency | at most 9 cycles, fixed | 8 in every run | bench |
| Outline | width from the SRAM row, 46% starting utilization | 211.95 x 123.66 um die (26,209.7 um2), 45.9% at the floorplan with the spares | sign-off goals, floorplan check |
| Cells | at most 98,000 | 50,388 placed (600 spares), 44,999 at synthesis | sign-off size, placement |
| SLVT share | at most 35% of cells | 7.6% | SLVT count on the final DEF |
| Static IR drop | within 3% per rail | 0.70% VDD, 0.75% VSS (estimate); block share with the drop along its pins 0.93% and 0.99% of the 1.40% left to it | sign-off ir, drop share |
| Clock | port registers within 30 ps, slew within 60 ps | skew 23.9 ps, port skew 9.9 ps, slew 23.8 ps | sign-off clocks, clock figures |
| Layers | signal up to M7 | M2 to M7, 0 router violations | sign-off routing |
| DRC, LVS | clean | 0 judged markers; LVS by trace | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 caught; number 14 is release 1.4's survivor, caught by `make l6-mutant-fails` | sign-off mutants |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.3% of branches | sign-off coverage |
| Power | estimate | 73.5 mW on the workload at TT | sign-off power |

The derivative's scan netlist measures 6,462 um2 against the planned 6,300,
and the specification corrects its planned size. Its eight chains hold 790
and 791 flops, its minimum `rst_n` is 9 cycles (8.47 ns), and `ID` reads
0x48442106. The project's own checks passed in run 72 (`runs/signoff_excerpt_l6.txt`): the floorplan check
against the specification's die and its failing cases (a 5:4 die among
them), the spare table and spare check, the scan items and the scan flush,
the clock figures, the four-state check of `ID`, the SLVT count, the
hazard runs at 941 ps and their failing cases, the mutant 14 case, the
planted fault on lane 5's shift and the drop share, each with its failing
case.

Release 2.1 (run 86, record `runs/rev21.rst`) has these figures against its
own limits (`signoff/rabaul_hdm_l6_lp.limits.toml`), beside release 2.0's.

| Target | Required | Measured | Source |
|---|---|---|---|
| Logic power on the workload at TT | at most 15.1 mW (10% below release 2.0), aim 14.3 | 14.877 mW (release 2.0: 16.776); 18.34 mW over the 4,000 streaming cycles (19.91) | sign-off goals, streaming power run |
| Total power on the workload at TT | none (the goal is on logic power) | 71.871 mW (release 2.0: 73.499), of it SRAM model 24.995 (24.723) and SRAM allowance 32.0 | sign-off power (runs 86 and 95), `make sram-pins` |
| Drop-in | release 2.0's outline, pins, pin order, `ID`, latency 8 | held (frozen check against release 2.0's layout), `ID` 0x48442106, 8 cycles in every run | sign-off frozen, bench, four-state check |
| Clock insertion | within 5 ps of release 2.0's means at SS, TT, FF | clk 198.0/150.4/124.9 ps (+2.1/+1.3/+0.8), hclk 60.9/45.6/37.1 ps (+1.1/+1.0/+0.8) | clock figures check |
| Compute clock at SS | 941 ps | setup +29.9 ps (release 2.0: +25.5), +144.3 at TT (+159.2), +183.6 at FF (+194.6) | sign-off slack |
| Hold | met | +7.6 ps at FF (+4.2), +14.7 at TT, +21.8 at SS, both modes | sign-off slack |
| Clock | port registers within 30 ps, slew within 60 ps | skew 27.5 ps, port skew 13.2 ps, slew 23.5 ps | sign-off clocks |
| Cells, SLVT share | at most 98,000; at most 35% SLVT | 50,596 placed (600 spares), 45,076 at synthesis; SLVT 8.1% (release 2.0: 7.6%) | sign-off size, SLVT count |
| Static IR drop | within 3%, block share within 1.40% | 0.51% VDD, 0.65% VSS; share 0.74% and 0.89% at 102.7 mA | sign-off ir, drop share |
| Equivalence | netlist equal to release 2.0's RTL | EQUIVALENT (`make lp-equivalence`) | equivalence tool |
| Whole block power | estimate | 71.9 mW on the workload (73.5) | sign-off power |

The project's own checks passed in run 86 (`runs/signoff_excerpt_lp.txt`):
the floorplan check with the bridge's region, the spare table and spare
check, the scan items and scan flush, the clock figures against release
2.0's means with the late log that must fail, the equivalence with release
2.0's RTL and the configuration gate case that must fail it, the hazard
runs, the power classes with the case they must fail, the four-state check
of `ID`, the SLVT count and the drop share with its failing case.

The project's own checks passed in run 11: the scan flush through all
eight chains of the final netlist, the four-state check that no control
output is unknown after reset, and the SLVT count. Utilization, keep-outs,
pin sides, SRAM orientation, chains and routing layers are held by the
floorplan check in CI. The block is one flat level, so the flat-timing
script of a hierarchy does not apply.

Figures that rest on the SRAM's typical-only view are estimates: the timing
of every path at an SRAM, its power and the static drop. The DRC deck ran on
42 of the die's 208 windows, as sign-off draws them, and LVS traced the GDS
to the cells' pins because ASAP7 has no LVS deck. Eight branches of the -log
unit stay uncovered. Six of them are entries of the threshold table
(thresholds 0, 56, 57, 58 and 60 and the default) that no reachable
histogram gives. The other two, thresholds 1 and 2, are reachable: they lie
on the search for entry 3, which a point whose counts lie in a grid corner
bin gives (`model/prove_neglog.py --indices`, review row W1), and the bench
builds no such table. Six
meetings of requests in the Rabaul-HDM Interface that need a bus write in
one exact cycle have no test, and the interface says so row by row.
The locked bench holds `rst_n` low for 11 cycles, 8.8 ns at 800 ps, which
is shorter than the 13-cycle minimum of releases 1.2 and 1.3, and every run
passes, so no run tests reset at the minimum length (review row K3); for
release 1.4 the 11 cycles lie above its 10-cycle minimum. The
sign-off RTL comparison leaves 16 of 16,736 compare points of releases 1.2
and 1.3 (16 of 16,739 of release 1.4) to random cycles. Release 1.4's
hazard run is RTL only. Mutant 14 of the draws of releases 1.4 and 2.0
survives the bench, which cannot see it at a legal reset, and is caught only
by the hazard run (runs/rev141.rst). Release 2.0 keeps +4.2 ps of hold on
the bus inputs, and the sign-off RTL comparison leaves 35 of its 20,251
compare points to random cycles. Release 2.1 meets its 15.1 mW goal with 0.22 mW to spare
but stays short of the 14.3 mW aim: the rest lies in the lanes, whose registers take
new data on every valid cycle in service. Its fabric tree spreads its 85
registers over 18.8 ps at SS (release 2.0: 1.6 ps), within the port skew
bound: the 32 registers behind the bridge's read gate come 9 to 10 ps
later than release 2.0's, since the gate stands away from the root and
the hand tree held the mean with a faster free branch. Its SRAM model
draws 0.272 mW more than release 2.0's, all of it the switching of the
lane SRAMs' read data nets: synthesis of release 2.1's sources grouped
the table read-back's gates across lanes at opposite ends of the block,
and the read paths as a whole cost 0.180 mW more (`make sram-pins`, runs
96 and 95). No lever loses net (`make lp-levers` with the SRAM model, run
97: the layout levers change it by 0.000 mW, the RTL gates' netlist by
+0.295 mW against 1.231 mW of logic), so release 2.1's layout stands and
no release 2.1.1 is built. A trial that takes the loss off the read nets
(`make lp-readback-trial`, run 101) draws 71.666 mW in all against
71.871, with 14.966 mW of logic, and brings the fabric tree to 2.9 ps, but
its proof against release 2.0's RTL gives no verdict (`make
lp-readback-equivalence`, run 102), so it is no release. Since the lanes' stages are clocked through the reset, the
equivalence proof gives no verdict on the case whose histogram bitmap gate
misses the clear (`make lp-equivalence-fails`, INCONCLUSIVE): that check
is a listed miss outside CI, the bench catches the fault (13 of 16 runs
pass on its sources), and a case whose configuration gate misses the
writes of `CFG_X` fails the proof as it should. Each lever's gain was
measured before routing only (`make lp-levers`).

## Releases

| Version | Commit | Runs | Verdicts | Open |
|---|---|---|---|---|
| 1.0 | `9338043` (tag `v1.0`) | runs 13 and 14, record `runs/release.rst`; rebuilt in runs 20, 29, 43, 54 and 65 | `make signoff`: SIGNOFF PASS rabaul_hdm: 29 passed. `--release`: SIGNOFF PASS rabaul_hdm: 29 passed | nothing in `signoff/pending`. Estimates on the typical-only SRAM view, six same-cycle meetings of requests without a test, eight uncovered branches of the -log unit |
| 1.1 | `1dc40ad` (tag `v1.1`) | runs 21 and 22, record `runs/rev11.rst`; rebuilt in runs 30, 31, 44, 55 and 66 | `make signoff-rev11`: SIGNOFF PASS rabaul_hdm_eco: 31 passed. `--release`: SIGNOFF PASS rabaul_hdm_eco: 31 passed | nothing in `signoff/pending`. As release 1.0, and 23 compare points of the sign-off RTL comparison rest on random cycles |
| 1.2 | `3e73cf7` (tag `v1.2`) | runs 32 and 33, record `runs/rev12.rst`; rebuilt in runs 45, 56 and 67 | `make signoff-1g25`: SIGNOFF PASS rabaul_hdm_1g25: 30 passed. `--release`: SIGNOFF PASS rabaul_hdm_1g25: 30 passed | nothing in `signoff/pending`. As release 1.1; setup +3.6 ps and hold +6.0 ps leave little room; the block's drop leaves 0.29% of the 3% to the chip |
| 1.3 | `37d0686` (tag `v1.3`) | runs 46 to 48, record `runs/rev13.rst`; rebuilt in runs 57, 58, 68 and 69 | `make signoff-base`: SIGNOFF PASS rabaul_hdm_1g25_base: 30 passed. `--release`: SIGNOFF PASS rabaul_hdm_1g25_base: 30 passed. `make base-signoff-metal`: SIGNOFF PASS rabaul_hdm_1g25_metal: 30 passed | nothing in `signoff/pending`. As release 1.2 but for the drop; setup +8.5 ps and hold +5.2 ps; the bench never holds reset for the 13-cycle minimum (K3) |
| 1.4 | `696fe1d` (tag `v1.4`) | runs 59 and 60, record `runs/rev14.rst` | `make signoff-rev2`: SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed. `--release`: SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed | nothing in `signoff/pending`. As release 1.3; the hazard run is RTL only; setup +7.3 ps |
| 1.4.1 | `a7369e6` (tag `v1.4.1`) | runs 70 and 71, record `runs/rev141.rst` | `make signoff-rev2`: SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed. `--release`: SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed | nothing in `signoff/pending`. The layout, the bench and every figure of release 1.4; mutant 14 is caught by the hazard run alone, so sign-off's mutants check counts 29 of 30 |
| 2.0 | `076d75e` (tag `v2.0`) | runs 72 and 73, record `runs/rev20.rst`; runs 61 to 64 built it | `make signoff-l6`: SIGNOFF PASS rabaul_hdm_l6: 29 passed. `--release`: SIGNOFF PASS rabaul_hdm_l6: 29 passed | nothing in `signoff/pending`. Hold +4.2 ps on the bus inputs; estimates on the typical-only SRAM view; mutant 14 caught by the hazard run alone |
| 2.1 | `fcd086c` (tag `v2.1`) | runs 86 and 87, record `runs/rev21.rst`; runs 75 to 79 built it | `make signoff-l6-lp`: SIGNOFF PASS rabaul_hdm_l6_lp: 30 passed. `--release`: SIGNOFF PASS rabaul_hdm_l6_lp: 30 passed | nothing in `signoff/pending`. Logic power 14.877 mW, short of the 14.3 mW aim; the fabric tree's spread of 18.8 ps; `make lp-equivalence-fails` a listed miss (no verdict); estimates on the typical-only SRAM view |

Each release is named by its commit, and the tags `v1.0`, `v1.1`, `v1.2`,
`v1.3`, `v1.4`, `v1.4.1`, `v2.0` and `v2.1` are set on those commits in
this repository. A checkout of `a7369e6` or later builds and signs off releases
1.0 to 1.4.1: `make signoff` gives release 1.0, `make signoff-rev11`
release 1.1, `make signoff-1g25` release 1.2, `make signoff-base` release
1.3 with `make base-signoff-metal` for its metal-only proof, and `make
signoff-rev2` releases 1.4 and 1.4.1, whose layouts are the same. A
checkout of `076d75e` or later also gives release 2.0 with `make
signoff-l6`, and one of `fcd086c` or later release 2.1 with `make
signoff-l6-lp` (`make rev11-views`, `make grade-views`, `make base-views`,
`make l6-views` and `make lp-views` build the views). The figures of the Status table belong to
release 1.0; those of the paragraphs after it, of the run records and of
the integration notes' tables that name a release belong to that release.
The specification and the interface describe the function of release 1.1,
list release 1.0 as a difference between revisions, release 1.2 as a speed
grade with its own period and minimum reset, release 1.3 as that grade with
its revision field set by tie cells, release 1.4 as its revision 2,
release 2.0 as the six-lane derivative of release 1.4 and release 2.1 as
release 2.0's power-recovery release.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and its run list |
| `model/` | reference model, the exhaustive proof of the table-entry method, their tests |
| `constraints/` | SDC for the functional and scan-shift modes, and the functional SDC of the 1.25 GHz grade and of the six-lane derivative |
| `flow/` | layout scripts (OpenROAD commands) by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan check, pictures, flavour share, the ECO edit generator, the power split, the grade's design description, the spare table and check, the supply pin comparison, the metal-only splice |
| `signoff/` | sign-off configurations of the releases, of the metal-only proof and of the six-lane derivative, locked limits, the ECO's frozen table and pending items |
| `eco/` | the RTL and bench patches of release 1.1 |
| `grade/` | the RTL patch of release 1.2, on top of `eco/` |
| `revision/` | the RTL patch of release 1.3, the revision field's tie cells, on top of `grade/` |
| `revision2/` | the RTL and bench patches of release 1.4 and its metal change description, on top of `revision/` |
| `lanes6/` | the RTL and bench patches of the six-lane derivative, release 2.0, on top of `revision2/` |
| `lp/` | the RTL patch of release 2.1, clock gates, on top of `lanes6/` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`) and from elsewhere (`fixtures/`) |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off, together with the tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and Python 3.11. `.ci/run` checks that they
are present.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests and proof, the four-state check of the RTL, the
sign-off checks of the design, testbench and mutants, the flow through
placement with its floorplan, scan and SLVT checks, the scan flush and the
four-state check of the placed netlist, the equivalence of that netlist
with the RTL and the early sign-off checks on the placed layout. Each of
the project's checks is also run once on a bad input and must fail there.
It also applies the patches of release 1.1 to a copy and runs the
sign-off lock, design and bench checks on it under the ECO configuration,
and runs the release 1.1 bench on the release 1.0 RTL, where its CFG check
must fail on a mixed sample. It applies the patches of release 1.2 to
another copy and runs the lock, design and bench checks of the grade's
configuration on it, every bench run at 800 ps, and does the same for the
base's copy under its configuration. It shows the supply pin comparison
failing on a layout with a moved strap, and the scan items and the scan
flush failing on a flop that is off every chain and not in a spare table
and passing once a table lists it. For release 1.4 it runs the lock,
design and bench checks of the revision's configuration on its copy, and
the hazard runs, with the two that must fail, and the hazard run on the
sources of mutant 14, which must fail. For release 2.0 it runs the lock,
design and bench checks of the derivative's configuration on its copy, its
hazard runs at 941 ps with the three that must fail, the planted fault on
lane 5's shift, which the bench must fail, the clock figures check on a
skewed log, which must fail, and the early sign-off checks on its
synthesized and floorplanned netlist. For release 2.1 it runs the lock,
design and bench checks of its configuration on the gated copy, and the
equivalence proof against release 2.0's RTL on a copy whose configuration
gate misses the writes of `CFG_X`, which must fail. `.ci/run` runs it with
three jobs in parallel. CI took 12.6 minutes on this machine (a clean checkout of
`f23567c` with an empty home folder, beside two builds with sign-off runs).

`make signoff-rev11` builds release 1.1: release 1.0 to its final
layout, the patched copy and its synthesis, the ECO stage, the views and
per-corner timing, the scan items of the floorplan check, the scan flush
and the four-state check on the ECO netlist, and the sign-off under
`signoff/rabaul_hdm_eco.toml`; it took 27 minutes after `make signoff` on a
clean checkout of `1dc40ad`, 14 of them in the two scan checks of the ECO
layout, which take seconds since `f795946`. `make rev11-paths` times the
paths through the ECO's cells and `make picture-rev11` draws them.

`make signoff-1g25` builds release 1.2: release 1.0 to its final layout
(for the pins and the frozen check), the patched copy, and the release 1.0
flow run again with `GRADE=1g25` in `build/1g25` from synthesis to GDS with
the grade's constraints (`constraints/func_1g25.sdc`) and settings
(`flow/grade_1g25.tcl`), then the views, per-corner timing, the floorplan
check, the scan items on the final layout, the scan flush, the four-state
check, the SLVT count and the sign-off under `signoff/rabaul_hdm_1g25.toml`.
It took 15 minutes on a clean checkout of `3e73cf7`. Any stage of the
grade runs alone as `make grade-STAGE` (`grade-place`, `grade-gds`,
`grade-groups` for the slack by endpoint group), and `make picture-1g25`
draws it.

`make signoff-base` builds release 1.3: release 1.0 to its final layout,
the base's patched copy, and the flow with `GRADE=base` in `build/base`
with the mesh, the spares and the sample-input stage
(`flow/base_1g25.tcl`), then the views, per-corner timing, the floorplan
check, the spare table and spare check with their failing cases, the scan
items and the scan flush with the spare flops left out, the supply pin
comparison, the four-state check, the SLVT count and the sign-off under
`signoff/rabaul_hdm_1g25_base.toml`. It took 31 minutes on a clean checkout of `37d0686`, beside two other builds. `make base-signoff-metal`
then runs the metal-only proof (`tests/cases/metal_change.tcl`) on the
routed base, its failing splice case and the sign-off under
`signoff/rabaul_hdm_1g25_metal.toml`. `make base-metal-revision2` sets
revision 2 by a metal-only change and checks that `ID` reads 0x48442104.
`make picture-base` and `make picture-drop-base` draw the base.

`make signoff-rev2` builds release 1.4: release 1.0's final layout and
the base as `make signoff-base` builds them, the revision's patched copy
and its own synthesis, the metal change (`revision2/change.tcl`) on the
routed base with its splice and GDS, per-corner timing, the hazard runs and
their failing cases, the spare check with its failing case, the scan items
and the scan flush with the unused spares left out, the clock leaf trace
with its failing case, the four-state check of `ID` and the SLVT count, and
the sign-off under `signoff/rabaul_hdm_1g25_rev2.toml`. `make rev2-leaf`
times the clock leaf and the paths through the change beside the base, and
`make picture-rev2` draws the change.

`make signoff-l6` builds release 2.0: the derivative's patched copy
(`lanes6/` on top of the patches of release 1.4), and the flow with
`GRADE=l6` in `build/l6` from synthesis at six lanes to GDS with its
constraints (`constraints/func_l6.sdc`) and settings (`flow/lanes6.tcl`:
the outline fixed at the RTL freeze, eight columns, its own pins, the
clock pin at the centre of the south edge, the base's grid and 50 spare
clusters from `flow/spares_l6.tsv`), then the views, per-corner timing, the
floorplan check against the specification's die with its failing cases, the
spare table and spare check, the scan items and the scan flush, the clock
figures, the hazard runs, the mutant 14 case and the planted fault, the
four-state check of `ID`, the SLVT count, the sign-off under
`signoff/rabaul_hdm_l6.toml` and, on its drop analysis, the drop share and
its failing case. It took 19.3 minutes on a clean checkout of `076d75e`, beside CI. Any
stage runs alone as `make l6-STAGE`, and `make picture-l6` and `make
picture-drop-l6` draw it.

`make signoff-l6-lp` builds release 2.1: release 2.0's final layout first
(for the pins and the frozen check), the gated copy (`lp/rtl.patch` on top
of release 2.0's patches), and the flow with `GRADE=lp` in `build/lp` from
synthesis to GDS with release 2.0's constraints and `flow/lanes6_lp.tcl`
(release 2.0's pins, a region for the bus bridge, the lighter compute
tree, the fabric tree built by hand, the delay cells in hold repair, power
recovery on paths with slack, and after routing the root sizes or pads
that `flow/eco_pads.tcl` chooses to hold the insertion), then the views,
per-corner timing, the floorplan, spare, scan and clock figure checks, the
equivalence with release 2.0's RTL and the case that must fail it, the
hazard runs, the scan flush, the four-state check, the SLVT count, the
sign-off under `signoff/rabaul_hdm_l6_lp.toml`, the drop share and the
power tables of the whole workload and of the streaming window (`make
lp-power`). It took 43.5 minutes on a clean checkout of `fcd086c`, release
2.0's build included, beside another checkout's sign-offs and CI. Any stage runs alone as `make lp-STAGE`; `make
-j2 lp-levers` measures each power lever alone and together before
routing, and `make picture-lp` draws the layout.

After `make signoff-l6-lp`, `make sram-pins` runs sign-off's power check
alone on release 2.0's layout and measures every SRAM pin of both
releases' power checks, each in a timing session of its own: toggle
rate, transition, net capacitance, drivers and loads, each pin class's
share and the read paths' cost, in `build/sram_pins` (`make
sram-pins-fails`, in CI, fails a pin of no class). `make l6-tree-hclk`
and `make lp-tree-hclk` report the fabric tree node by node at SS. `make
lp-readback-trial` builds, times and measures a trial of release 2.1
with the table read-back kept by the lanes (`lp/trials/readback.patch`,
`flow/lanes6_lp_readback.tcl`) in `build/lp_readback`; it is not a
release, and `make lp-readback-equivalence` is its proof.

`make signoff` rebuilds the block from a clean checkout to GDS, reports
timing per mode and corner, runs the project's checks on the final netlist
and then the full sign-off. `make gds` stops at the GDS. Results go to
`build/`, which can be a link to a cache folder. `make views` builds the
hand-off views in `build/views/`: the GDS and sign-off netlist, SPEF for SS,
TT and FF, a timing view (Liberty) for each mode and corner, the SDC of each
mode and the abstract LEF. The integration notes list them with the figures
an integrator needs.
