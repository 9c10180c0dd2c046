Release 1.2
===========

Release 1.2 is the 1.25 GHz speed grade of release 1.1: the same function,
``ID``, bench, ports, pin places and pin order, outline, layers and six
SRAMs, closed at an 800 ps compute clock (SS 0.63 V 100 C) under its own
sign-off configuration, ``rabaul_hdm_1g25``, which includes the locked
limits of that name. Everything inside the outline was built again from
synthesis. Releases 1.0 and 1.1 still build and sign off from the same
checkout with ``make signoff`` and ``make signoff-rev11``.

How the grade is built
----------------------

``make signoff-1g25`` runs these steps from a clean checkout, each redone
only when its inputs' content changes.

1. Release 1.0 to its final layout (``make gds``). Its floorplan gives the
   grade's pins, and its final DEF is the start of the grade's frozen check.
2. ``make grade-source`` copies ``rtl/`` and ``tb/`` to ``build/1g25/src``,
   applies ``eco/rtl.patch``, ``eco/bench.patch`` and ``grade/rtl.patch``,
   and writes the grade's design description with the 0.800 ns clock and
   ``+period_ns=0.800`` on each of the twelve bench runs
   (``scripts/grade_design.py``).
3. The release 1.0 flow, run by ``make GRADE=1g25`` in ``build/1g25`` with
   ``constraints/func_1g25.sdc`` and the settings of
   ``flow/grade_1g25.tcl``: synthesis with LVT and SLVT cells, a floorplan
   on the release 1.0 outline with every signal pin copied from the release
   1.0 floorplan, placement, the clock trees, repair, routing, the two
   timing ECO stages, fill and the GDS merge.
4. Views, per-corner timing, the floorplan check on the placed layout, the
   scan items of that check on the final layout, the scan flush and the
   four-state check on the grade's netlist, the SLVT count, and ``signoff
   run signoff/rabaul_hdm_1g25.toml``.

The grade's constraints differ from release 1.1's in the period (800 ps)
and in the bound on paths from ``hclk`` to ``clk``. Three quarters of the
compute period would be 600 ps, against a 617 ps path in release 1.0. The
bound is derived again from the handshake: the register file takes the
bus's address and data at the edge after its second synchronizer flop
rises, two compute periods after the first flop caught the request, which
is launched with the data or later. One period (800 ps) as the bound leaves
the other period for skew between the bits, setup and the clock latency
that the bound ignores. The same holds with the 1,000 ps input delay for
``ahb_hresetn``. The bound from ``clk`` to ``hclk`` (1,875 ps) is
unchanged.

Trial
-----

Run 25, on the grade's files as they stood before ``ebc8a5c`` (its
constraints and flow, without ``grade/rtl.patch`` and the settings below),
synthesized the release 1.1 sources at 800 ps with LVT and SLVT
(36,266 cells, 6,076 of them SLVT, 5,255 flops) and placed them on the
release 1.0 floorplan with the release 1.0 pins (46.2% of the core outside
the SRAMs). The grade's constraints above were in force. ``make
grade-groups`` gave the worst slack per endpoint group at SS with scan
flops, clock gates, 5% OCV and the uncertainty, on placement wires with
ideal clocks, and again after the clock trees and repair on global routes.

.. table:: Trial, worst setup slack by endpoint group at SS (ps)

   =====================  =========  =========  ==========  ===================================================
   Group                  Placed     After the  Endpoints   Worst path after the trees
                                     trees                  (cells between the registers)
   =====================  =========  =========  ==========  ===================================================
   min* level 1           +38.2      +21.8      1,152       ``word[16]`` to ``level1[43]``, 26 cells
   min* level 2           +21.6      +21.5      864         ``level1[108]`` to ``level2[62]``, 22 cells
   min* level 3           +19.8      +8.8       576         ``level2[45]`` to ``level3[26]``, 25 cells: a
                                                            ripple compare, the grade, then the ripple
                                                            subtraction of the correction
   LLR registers          +26.2      +28.6      198         ``level3[63]`` to ``llr[18]``, 21 cells
   builders               +24.2      +11.0      4,043       placed: ``data_smoothing`` through two gates to
                                                            352 total operands, then the adders; after the
                                                            trees: the -log unit's fraction sum
   histograms             +40.9      +30.6      1,416       SRAM inputs and the take registers
   ingress                +24.9      +25.5      179         ``u_regs.gain[11]`` to ``bin_addr[31]``
   input ports            +59.5      -36.3      140         ``smp_valid`` to the port clock gate's enable
                                                            (37 endpoints below 0)
   output ports           +98.3      +76.5      139         ``llr[6]`` of lane 1 to ``llr_data[30]``
   crossings, hclk to     +129.3     +68.5      236         ``u_bridge.reg_addr`` to the register file,
   clk                                                      against the 800 ps bound
   register file          +128.0     +84.6      918
   =====================  =========  =========  ==========  ===================================================

Every internal group met at placement and still met after the trees,
though by only 9 to 30 ps. The input ports failed. The port registers sat
behind a clock gate enabled by ``smp_valid``, and that gate's clock pin is
near the root of the tree, 124 ps ahead of the registers at SS, so its
enable had -36.8 ps after the 612 ps input delay and the gate's 46 ps setup.
The gated port registers were also out of step with the mean arrival that
the input budget counts from. With the derates their clock came 29 ps
before the budget's reference for setup at SS and 25 ps after it for hold at
FF, where hold then needed four buffers an input, which cost setup (-5.2 ps
on ``smp_dec[15]``). The crossing group shows what the derived bound is worth,
since under three quarters of the period it would have read -131.5 ps.

Attempt 1
---------

Every fix that the trial's paths justify went into one run.

* ``grade/rtl.patch``, ingress: the sample port registers load on every
  edge instead of behind the gate on ``smp_valid``. Only the bin registers,
  which load on ``port_valid``, read them, so no port's cycle behaviour
  changes. The enable path and its early clock pin are gone, and the port
  registers hang on free-running leaves balanced to the mean.
* ``grade/rtl.patch``, min*: the correction is applied beside the select.
  The low two bits subtract it directly, and the upper seven come from the
  smaller operand or from a copy one less, made while the operands are
  compared, picked by the borrow of the low bits. The 9-bit borrow chain
  after the grade goes away.
* ``grade/rtl.patch``, builder: the pass-one take (``data_valid`` and not
  ``data_smoothing``) becomes a register of its own, loaded from the same
  terms one edge earlier, so the gate of the 352 total operands starts at a
  flop.
* SLVT clock buffers (``BUFx8``, ``BUFx12f``, ``BUFx16f`` and the SRAM
  clock drivers), which cut the insertion at SS from 224.5 to 190.2 ps and
  with it the 5% derate that port paths and the unshared part of every path
  pay on it.

Run 26 placed this at +30.8 ps, met +1.5 ps after the trees and repair and
+4.4 ps on repaired global routes with hold at +5.5 ps, and routed clean.
The project's per-corner timing of the final layout then read -28.0 ps
at SS on 66 sample inputs, while the functional ECO stage had ended at
+6.6 ps. The shift-mode ECO that follows it had repaired hold to its 5 ps
margin on the sample inputs, which in that mode have the same 0 ps hold
budget, and its buffers cost functional setup that the shift mode cannot
see. The port registers had also been placed by the placer where the
quantizers pulled them, so the last buffer drove 11 fF of wire (46.5 ps).

Run 27 added two settings of the grade and nothing else:

* After global placement, every register that samples a signal input is
  moved beside its pin (``port_register_inset``, 1.5 um inside the core),
  so the 612 ps input budget is not spent on wire.
* The shift-mode ECO mends only real hold misses there
  (``shift_hold_margin`` 0). The functional ECO keeps its 5 ps margin.

The layout placed at +29.2 ps (40,150 cells), met +16.3 ps after the
trees and +12.1 ps on repaired global routes, with hold +5.2 ps. The first
global routes left 21 gcell edges over the adjusted capacity, none short of
tracks, and detailed routing ended with 0 violations. The functional ECO found nothing to repair. The
shift ECO mended one hold miss of -10.0 ps. Its own per-corner timing on
extracted wires read setup +3.3 ps at SS and hold +5.1 ps at FF. Sign-off
on that build passed every check but the record, which had no rows for the
new configuration (``SIGNOFF FAIL rabaul_hdm_1g25 (not signed off): 29
passed; failed: record``). Run 28 wrote the rows with ``--record`` on the
same build and ended ``SIGNOFF PASS rabaul_hdm_1g25: 29 passed``. One
attempt was enough, so the grade stands closed at 800 ps.

.. table:: Trial and attempt 1

   ===============================  ==========  ==========  ==========
   Figure                           Run 25      Run 26      Run 27
   ===============================  ==========  ==========  ==========
   synthesized cells                36,266      38,536      38,536
   placed slack, SS (ps)            +19.8       +30.8       +29.2
   after trees and repair (ps)      -40.2       +1.5        +16.3
   repaired global routes (ps)      -36.8       +4.4        +12.1
   clk insertion at SS, mean (ps)   224.5       190.2       196.4
   extracted, own timing, SS (ps)   --          -28.0       +3.3
   hold, own timing, FF (ps)        --          +6.9        +5.1
   ===============================  ==========  ==========  ==========

Release runs
------------

Runs 29 to 33 used two clean checkouts of ``3e73cf7``, each with an empty
build folder, side by side. On the first, ``make signoff`` gave ``SIGNOFF
PASS rabaul_hdm: 29 passed`` in 12 minutes (run 29), ``make
signoff-rev11`` ``SIGNOFF PASS rabaul_hdm_eco: 31 passed`` in 11 more (run
30) and ``--release`` on that build passed with 31 (run 31). On the second,
``make signoff-1g25`` built release 1.0 to its final layout, then the grade
from its sources, ran the project's checks (floorplan check PASS, scan
items PASS, scan flush PASS through 8 chains, four-state check PASS, SLVT
22.1%) and ended ``SIGNOFF PASS rabaul_hdm_1g25: 30 passed`` in 15 minutes
(run 32), the record check now comparing with the rows of run 28. ``signoff
run signoff/rabaul_hdm_1g25.toml --release`` on that build passed with 30
(run 33). The grade's figures repeat those of run 28 exactly. The verdict
lines are in ``runs/signoff_excerpt_1g25.txt``.

Sign-off slack
--------------

Sign-off slack per mode and corner, release 1.1 from run 21 and the grade
from run 28, in ps. The grade's period is 800 ps, release 1.1's 941 ps.

=====  ======  ============  ============  ==========  ==========
Mode   Corner  Setup 1.1     Setup 1.2     Hold 1.1    Hold 1.2
=====  ======  ============  ============  ==========  ==========
func   SS      +33.3         +3.6          +23.1       +26.2
func   TT      +145.4        +54.1         +11.5       +15.3
func   FF      +179.3        +77.2         +5.7        +6.0
shift  SS      +4,850.9      +4,845.7      +23.1       +26.2
shift  TT      +4,870.8      +4,867.5      +11.5       +15.3
shift  FF      +4,883.2      +4,880.4      +5.7        +6.0
=====  ======  ============  ============  ==========  ==========

.. table:: Five worst paths of each check at SS and FF, run 28 (func; shift reads the same hold paths)

   ======  =====  ==========  ==============================================================
   Check   Rank   Slack (ps)  Path
   ======  =====  ==========  ==============================================================
   setup   1      +3.6        ``smp_data[47]`` to ``u_ingress.port_data[47]``
   setup   2      +5.1        ``smp_data[42]`` to ``u_ingress.port_data[42]``
   setup   3      +14.7       ``smp_data[45]`` to ``u_ingress.port_data[45]``
   setup   4      +15.5       ``smp_data[43]`` to ``u_ingress.port_data[43]``
   setup   5      +15.6       ``smp_data[1]`` to ``u_ingress.port_data[1]``
   hold    1      +6.0        ``ahb_haddr[7]`` to ``u_bridge.reg_addr[5]``
   hold    2      +6.3        ``ahb_haddr[6]`` to ``u_bridge.reg_addr[4]``
   hold    3      +6.3        ``ahb_haddr[8]`` to ``u_bridge.reg_addr[6]``
   hold    4      +6.3        ``ahb_hwdata[18]`` to ``u_bridge.reg_wdata[18]``
   hold    5      +6.3        ``ahb_hwdata[3]`` to ``u_bridge.reg_wdata[3]``
   setup   FF     +77.2       ``smp_data[47]``, then ``smp_data[42]`` (+78.0), ``smp_valid``
                              to ``port_valid`` (+81.5), ``smp_data[12]`` (+82.2) and
                              ``smp_data[45]`` (+82.6), each to its port register
   hold    SS     +26.2       ``u_regs.ignored_count[5]`` to ``command_data[35]``, then
                              ``ahb_haddr[7]`` (+26.3), ``build_count[10]`` to
                              ``command_data[38]`` (+26.3), ``overrun_count[10]`` to
                              ``command_data[42]`` (+26.7), ``ahb_hwdata[3]`` (+26.9)
   ======  =====  ==========  ==============================================================

The input window now binds both ways. A sample input has 800 - 612 = 188 ps
at its register, of which the uncertainty takes 36 ps, the register's setup
and hold about 40 ps and the 5% derate on the clock insertion about 36 ps at
SS. The rest must hold the input buffer, the wire and whatever hold needs at
FF. The worst sample paths at FF hold read +7.5 ps. Sign-off lists only the
five worst paths of each group, and the clock group is led by the sample
inputs, so no flop-to-flop path is among them. The project's group report
on the final layout and its SS extraction (``flow/groups.tcl``, one corner
in the session) gives them.

.. table:: Worst setup slack by endpoint group on the final layout at SS (ps)

   =====================  =======  ==========================================================
   Group                  Slack    Worst path
   =====================  =======  ==========================================================
   input ports            +5.7     ``smp_data[47]`` to its port register
   ingress                +13.6    ``u_regs.gain[3]`` through a quantizer to ``bin_addr[8]``
   min* level 2           +23.3    ``g_lane[3]``, ``level1[63]`` to ``level2[34]``
   LLR registers          +23.3    ``g_lane[1]``, ``level3[18]`` to ``llr[6]``
   builders               +27.7    the -log unit's fraction sum, ``operand_threshold`` to
                                   ``low_carry``
   min* level 3           +29.6    ``g_lane[3]``, ``level2[54]`` to ``level3[31]``
   histograms             +34.2    ``g_pol[0].u_builder.tick[2]`` to ``read_written``
   histogram SRAM inputs  +48.9    ``take_addr[1]`` to the SRAM's address; the loop from the
                                   SRAM's read data to its write data has more
   min* level 1           +53.1    ``g_lane[2]``, ``word[65]`` to ``level1[95]``
   output ports           +87.8    ``g_lane[1].u_lane.llr[10]`` to ``llr_data[34]``
   crossings hclk to clk  +114.4   ``u_bridge.reg_addr[1]`` to ``u_regs.reg_rdata[24]``, 800
                                   ps bound
   =====================  =======  ==========================================================

Against the trial after the trees (on global routes there, on extracted
wires here), min* level 3 went from +8.8 to +29.6 ps and level 1 from
+21.8 to +53.1 ps, while level 2 stayed near +23 ps. ``make grade-groups-final``
writes this table.

Area, flavours and power
------------------------

=======================================  ==============  ==============
Figure                                   Release 1.1     Release 1.2
=======================================  ==============  ==============
placed cells (taps and fill aside)       39,615          41,815
cell area                                5,559.7 um2     5,829.6 um2
SLVT share (``slvt_share.py``, final)    1.9%            22.1% (9,239)
power on the workload, TT                54.88 mW        65.59 mW
  logic, dynamic                         12.21 mW        15.44 mW
  logic, leakage                         0.05 mW         0.14 mW
  six SRAMs by their model               18.61 mW        21.75 mW
  six SRAMs, allowance of the limits     24.00 mW        28.26 mW
each SRAM as sign-off takes it           7.00-7.17 mW    8.22-8.40 mW
static drop, VSS / VDD                   1.59% / 1.23%   2.64% / 1.93%
current per rail                         78.3 mA         93.7 mA
current per M9 pin                       1.9-12.3 mA     2.5-15.0 mA
=======================================  ==============  ==============

The power comes from ``scripts/power_parts.py`` on the sign-off power
report and the drop from ``make picture-drop-1g25`` (``drop_map.py``) on
the sign-off drop, both from run 28. All are estimates, since the SRAM's
view is typical only. The drop is worst, as in release 1.0, on the M1 and
M2 rails between stacks at the west end of the south band. The grade's
split of the 3% between block and chip is in the Rabaul-HDM Integration
Notes, section Release 1.2.

Clock insertion
---------------

From the project's per-corner timing of each final layout (``make
rev11-timing`` and ``make grade-timing``), in ps.

============  ======  ======================  ======================  =======
Clock         Corner  Release 1.1             Release 1.2             Mean
                      range, mean             range, mean             moves by
============  ======  ======================  ======================  =======
``clk``       SS      205.8-233.2, 217.9      176.7-197.9, 186.1      -31.8
``clk``       TT      150.7-170.5, 160.2      132.9-149.1, 140.8      -19.4
``clk``       FF      119.3-136.7, 127.9      109.4-125.6, 116.6      -11.3
``ahb_hclk``  SS      65.1-77.1, 69.7         57.6-60.5, 58.9         -10.8
``ahb_hclk``  TT      47.6-56.2, 51.0         42.9-45.1, 44.0         -7.0
``ahb_hclk``  FF      37.4-44.4, 40.3         33.9-37.5, 35.9         -4.4
============  ======  ======================  ======================  =======

Sign-off's mean arrivals at the registers of ``clk`` are 187.4, 142.0 and
117.7 ps at SS, TT and FF (run 28).

Scan chains
-----------

Seven chains hold 657 flops and one 658, all 5,257 flops of the grade (the
builder's take register and the shift flops of release 1.1 included). The
scan items of the floorplan check on the final layout and the full
floorplan check on the placed layout pass, and the scan flush passes
through all eight chains of the grade's netlist.

Layout
------

.. image:: ../doc/images/layout_1g25.png

The grade as placed and routed, drawn by ``make picture-1g25``: the
floorplan with the SRAM outlines and units on the left, the routing on the
right. The SRAM row, streets and lane regions are those of release 1.0.
The sample port registers stand beside their pins on the west edge.

.. image:: ../doc/images/ir_drop_1g25.png

The static drop of both rails at 4.71 mW per SRAM (run 28).

Open
----

The figures at the SRAMs rest on their typical-only view. The setup slack
of the grade is +3.6 ps, on the sample inputs, and its hold slack +6.0 ps;
both repeat exactly from a clean checkout, but leave little room for a
change of tools. The block's drop of 2.64% leaves 0.36% of the 3% to the
chip before the drop along the pins is counted. The bench ran all twelve
runs at 800 ps on the RTL and on both netlists and none failed, so no run
stands as a listed miss for the 11-cycle reset pulse. The locked bench
never builds a table with an entry of 3, so thresholds 1 and 2 of the -log
unit stay uncovered although an input reaches them (review row W1). The
sign-off comparison of the layout netlist with the grade's RTL leaves 16 of
16,736 compare points (bits of ``u_ingress.bin_addr`` and others) to
20,000 random cycles rather than a proof (run 28); the equivalence check
with the grade's synthesis is a full proof.

CI (``.ci/run``, which runs ``make ci``, now with the grade's lock, design
and bench checks) passed on a clean checkout of ``e2739fd`` with an empty
home folder in 10.4 minutes.
