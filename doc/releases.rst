Rabaul-HDM release notes
========================

Rabaul-HDM has been released as two blocks. The four-lane block,
``rabaul_hdm``, went through releases 1.0 to 1.4.2, and the six-lane
derivative, ``rabaul_hdm_l6``, through release 2.0, its power-recovery
release 2.1 (``rabaul_hdm_l6_lp``) and release 2.1.1. Each release is a
commit of this repository with a tag of the same name, a sign-off
configuration in ``signoff/`` and a make target that builds it from a clean
checkout of that commit and signs it off; the targets and files that a
section names are those of its release's commit. Releases 1.0 to 1.3 build
from any later commit. ``make signoff-rev2`` builds release 1.4.1 from
``a7369e6`` to ``3eb1b22`` and release 1.4.2 from ``04fafc1`` on, and
``make signoff-l6-lp`` release 2.1 from ``fcd086c`` to ``3eb1b22`` and
release 2.1.1 from ``04fafc1`` on, where ``make signoff-l6`` builds
release 2.0's flow on the mended sources, which is no release. The latest
runs of releases 1.0 to 1.4.1 were on ``fcd086c`` (runs 89 to 94).

Every release below was signed off with ``SIGNOFF PASS`` by a run on a
clean checkout, with nothing in ``signoff/pending``. Figures that rest on
the SRAM's typical-only view (the timing of every path at an SRAM, the
power and the static drop) are estimates in every release. Each figure
names the run that made it. The table of runs and the run records in
``runs/`` hold the logs' lines behind them.

.. table:: Releases

   =======  ==========  ===========  =====================================  ======================  ============
   Release  Tag         Commit       Configuration                          Make target             Verdict runs
   =======  ==========  ===========  =====================================  ======================  ============
   1.0      ``v1.0``    ``9338043``  ``signoff/rabaul_hdm.toml``            ``make signoff``        13 and 14
   1.1      ``v1.1``    ``1dc40ad``  ``signoff/rabaul_hdm_eco.toml``        ``make signoff-rev11``  21 and 22
   1.2      ``v1.2``    ``3e73cf7``  ``signoff/rabaul_hdm_1g25.toml``       ``make signoff-1g25``   32 and 33
   1.3      ``v1.3``    ``37d0686``  ``signoff/rabaul_hdm_1g25_base.toml``  ``make signoff-base``   46 to 48
   1.4      ``v1.4``    ``696fe1d``  ``signoff/rabaul_hdm_1g25_rev2.toml``  ``make signoff-rev2``   59 and 60
   1.4.1    ``v1.4.1``  ``a7369e6``  ``signoff/rabaul_hdm_1g25_rev2.toml``  ``make signoff-rev2``   70 and 71
   2.0      ``v2.0``    ``076d75e``  ``signoff/rabaul_hdm_l6.toml``         ``make signoff-l6``     72 and 73
   2.1      ``v2.1``    ``fcd086c``  ``signoff/rabaul_hdm_l6_lp.toml``      ``make signoff-l6-lp``  86 and 87
   1.4.2    ``v1.4.2``  ``04fafc1``  ``signoff/rabaul_hdm_1g25_rev2.toml``  ``make signoff-rev2``   120 and 121
   2.1.1    ``v2.1.1``  ``04fafc1``  ``signoff/rabaul_hdm_l6_lp.toml``      ``make signoff-l6-lp``  122 and 123
   =======  ==========  ===========  =====================================  ======================  ============

The specification and the Rabaul-HDM Interface describe the function of
release 1.1. They list release 1.0 as a difference between revisions,
release 1.2 as a speed grade with its own period and minimum reset, release
1.3 as that grade with its revision field set by tie cells, release 1.4 as
its revision 2, release 2.0 as the six-lane derivative of release 1.4,
release 2.1 as release 2.0's power-recovery release, and releases 1.4.2 and
2.1.1 as releases 1.4.1 and 2.1 with the handshake rule mended. The RTL of release 1.0
is frozen at commit ``dcca3c4``. Each later release changes it only through
the patches in its own folder, which make applies to a copy on top of those
of the releases before it.

CI (``.ci/run`` on a clean checkout with an empty home folder) took 12.6
minutes on ``f23567c`` beside two builds with sign-off runs, 7.6 minutes on
``ab4a6cd``, with the document check, and 8.0 minutes on ``3402437`` with
four jobs and the tests of the open items, which took it to 9.7 minutes
with three jobs, and 6.9 minutes on ``7179ce8`` with releases 1.4.2 and
2.1.1's tests.

Release 1.0
-----------

Release 1.0 is the four-lane block built from the RTL, frozen at commit
``dcca3c4``. Four lanes, two per polarization, each quantize an I/Q sample
onto a 16 x 16 bin grid, read a 128-bit word of 16 point likelihoods from
their own SRAM table and reduce it to four bit LLRs with 36 min*
operators. Each polarization counts carrier-recovery decisions in a
histogram, and a table builder turns it into exact -log tables that it
writes back into the lane memories on idle cycles. Configuration sits
behind 32-bit AHB-Lite on its own 400 MHz clock.

.. image:: images/layout.png
   :width: 880

The picture shows the floorplan with the six SRAM outlines in one row, the
three streets between their pin edges and the units in their colours, and
beside it the routed layout (die 159.462 x 127.980 um). ``make
picture-final`` draws it from the final DEF.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm.toml`` includes the locked limits
``signoff/rabaul_hdm.limits.toml``: a 941 ps compute clock at SS, a 2.5 ns
fabric clock, 10 ns scan shift, the port budgets, 16 LLRs per valid cycle,
a latency of at most 9 cycles, the frozen die area, 96,000 cells, 3% static
drop with 4 mW a SRAM, and signal routing up to M7.

A clean checkout of ``9338043`` gave ``SIGNOFF PASS rabaul_hdm: 29
passed`` with ``make signoff`` (run 13), and the same with ``--release`` on
that build (run 14). Clean checkouts signed it off again with the same
figures in runs 20, 23, 29, 43, 54, 65, 80, 89 and 103.

Figures
~~~~~~~

The figures come from run 11, which runs 13 and 20 repeated. Run 103, on
a clean checkout of ``f11e1f7``, gave them again with the lines that hold
the taps, the clock figures and the DRC windows (run record Tests of the
open items).

.. table:: Targets of the statement of work against release 1.0, run 11

   ==========================  ========================================  ================================================
   Target                      Required                                  Measured
   ==========================  ========================================  ================================================
   compute clock at SS         941 ps                                    setup slack +33.5 ps (func)
   hold at FF                  met                                       +9.4 ps (func and shift)
   fabric clock, scan shift    2.5 ns, 10 ns                             met in both modes, shift setup +4,850.9 ps
   throughput                  16 LLRs per valid cycle                   16 (workload run)
   latency                     at most 9 cycles, fixed                   8 in every run
   outline                     5:4, 46% starting utilization, frozen     159.462 x 127.980 um die (20,408 um2), 45.9%
                               at RTL freeze                             at the floorplan
   placed cells                about 48,000 planned                      39,465 cells, 2,666 taps, 6 SRAMs (the planned
                                                                         size was corrected to about 37,500 at the
                                                                         trial placement)
   SLVT share                  at most 35% of cells                      1.9%
   static IR drop              within 3% per rail                        1.59% VSS, 1.23% VDD (4 mW per SRAM, estimate)
   layers                      M1 to M7 signal, M8 and M9 power          M2 to M7 signal, M9 straps, M8 left to the chip
                                                                         grid
   clock                       port registers within 30 ps, slew         skew 27 ps and port skew 15 ps (sign-off's
                               within 60 ps                              clock figures over the corners), slew 26 ps at
                                                                         TT
   DRC, LVS                    no class of error beyond a stock block's  0 judged markers, LVS by trace (the kit has no
                                                                         deck)
   mutants                     26 of 30, 14 of 20 in control             30 of 30 and 20 of 20 caught
   coverage                    90% of lines and branches                 98.7% of lines, 97.2% of branches
   power                       estimate                                  54.8 mW on the workload at TT
   sign-off                    SIGNOFF PASS                              SIGNOFF PASS (run 12, run 11 failed only the
                                                                         record)
   ==========================  ========================================  ================================================

Checks
~~~~~~

The project's own checks passed in run 11: the scan flush through all
eight chains of the final netlist, the four-state check that no control
output is unknown after reset, and the SLVT count. The floorplan check in
CI holds utilization, keep-outs, pin sides, SRAM orientation, chains and
routing layers. The block is one flat level, so the flat-timing script of a
hierarchy does not apply. The same-cycle meeting tests of the Rabaul-HDM
Interface (``make meet-test``) pass on its RTL (run 108).

Open
~~~~

* The SRAM figures rest on the typical-only view and are estimates.
* The DRC deck ran on 42 of the die's 208 windows, as sign-off draws them.
  LVS traced the GDS to the cells' pins because ASAP7 has no LVS deck.
* Six branches of the -log unit stay uncovered, thresholds 0, 56, 57, 58
  and 60 and the default of the threshold table, because no reachable
  histogram forms them. Thresholds 1 and 2 lie on the search for entry 3,
  which a point whose counts lie in a grid corner bin gives, and ``make
  neglog-test`` covers them on release 1.1's RTL, whose table builder is
  this release's (review row W1, run 107).
* The interface gave one edge of ``clk`` as the least ``rst_n`` in test
  mode. A pulse that short lets a transfer be served after it ended with
  ERROR, so hold ``rst_n`` for 11 cycles in test mode too (review row Y3,
  ``make test-mode-reset-miss``, run 109).
* The sign-off RTL comparison leaves 24 of 16,587 compare points to random
  cycles (run 20).

Make targets
~~~~~~~~~~~~

======================  =====================================================
Target                  What it does
======================  =====================================================
``make signoff``        builds the block from the RTL to GDS, times each mode
                        and corner, runs the project's checks on the final
                        netlist and then the full sign-off
``make gds``            stops at the GDS
``make views``          writes the hand-off views to ``build/views/``
``make STAGE``          runs one stage (``synth``, ``floorplan``, ``place``,
                        ``repair``, ``cts``, ``route``, ``finish``, ``gds``)
``make picture-final``  draws the picture above
``make picture-drop``   draws the map of the static drop
======================  =====================================================

Release 1.1
-----------

Release 1.1 carries the shift with each sample to its LLR stage and gives
``ID`` a revision field (0x48441104). It was made as a functional ECO on
the routed database of release 1.0, with the RTL and bench changes in
``eco/``. No cell of release 1.0 moved or changed size.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm_eco.toml`` includes release 1.0's limits and the
frozen table ``signoff/rabaul_hdm_eco.frozen.toml``, which holds the ECO to
release 1.0's layout. ``make signoff-rev11`` gave ``SIGNOFF PASS
rabaul_hdm_eco: 31 passed`` on a clean checkout of ``1dc40ad`` (run 21), and
``--release`` the same (run 22). Clean checkouts signed it off again in
runs 24, 30 and 31, 44, 55, 66, 81 and 90.

Figures
~~~~~~~

Release 1.1 (run 21, run record Release 1.1) differs from release 1.0 in
the figures below. Drop (1.59%), outline, pins, layers, clock skew and the
SLVT share are unchanged.

.. table:: Release 1.1 beside release 1.0, run 21

   ========================  ============================================  ===================
   Figure                    Release 1.1                                   Release 1.0
   ========================  ============================================  ===================
   setup slack, func, SS     +33.3 ps                                      +33.5 ps
   hold slack, FF            +5.7 ps in both modes, on a new scan link     +9.4 ps
   placed cells              39,615 (193 added, 43 removed, none moved     39,465
                             or resized, 341 nets rerouted)
   cell area                 5,559.7 um2                                   5,535 um2
   scan chains               656 and 657 flops                             650 and 651 flops
   power on the workload     54.9 mW                                       54.8 mW
   coverage                  98.7% of lines, 97.2% of branches             the same
   mutants                   30 of 30, 20 of 20                            the same
   ========================  ============================================  ===================

The integration notes, section Power in parts, give the power of both
releases in parts.

Checks
~~~~~~

The bench, the gate-level runs, coverage and mutants pass under the ECO
configuration. The project's scan items of the floorplan check, the scan
flush and the four-state check passed on the ECO netlist in run 21. The
-log table test (``make neglog-test``) and the same-cycle meeting tests
(``make meet-test``) pass on its RTL, and their failing cases run on
faulty copies of it (runs 107 and 108). With the -log table test beside the
bench, sign-off's coverage reaches 99.05% of lines and 97.91% of branches
(``make neglog-coverage``, run 107). The bench alone, which binds at a
release, keeps 98.7% and 97.2%.

Open
~~~~

* As release 1.0, and 23 of the 16,731 compare points of the sign-off RTL
  comparison rest on random cycles (run 21).

Make targets
~~~~~~~~~~~~

======================  =====================================================
Target                  What it does
======================  =====================================================
``make signoff-rev11``  builds release 1.0's layout, the patched copy and its
                        synthesis, the ECO stage, the views and per-corner
                        timing, the project's checks and the sign-off
``make rev11-views``    writes the views
``make rev11-paths``    times the paths through the ECO's cells
``make picture-rev11``  draws the ECO's cells
======================  =====================================================

``make signoff-rev11`` took 27 minutes after ``make signoff`` on a clean
checkout of ``1dc40ad`` (runs 20 and 21), 14 of them in the two scan checks
of the ECO layout, which take seconds since ``f795946``.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz speed grade of release 1.1. It runs release
1.1's function at an 800 ps compute clock and was built again from
synthesis inside the same outline and pins, with the patch
``grade/rtl.patch`` on top of ``eco/``.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm_1g25.toml`` includes
``signoff/rabaul_hdm_1g25.limits.toml``, which are release 1.0's limits
with an 800 ps compute clock and 4.71 mW a SRAM for the drop (the 4 mW
scaled with the clock). Its frozen table holds the outline, pins and pin
order to release 1.0's layout. ``make signoff-1g25`` gave ``SIGNOFF PASS
rabaul_hdm_1g25: 30 passed`` on a clean checkout of ``3e73cf7`` (run 32),
and ``--release`` the same (run 33). Clean checkouts signed it off again in
runs 45, 56, 67, 82, 91 and 104.

Figures
~~~~~~~

.. table:: Release 1.2, run 32

   ============================  ============================================================
   Figure                        Release 1.2
   ============================  ============================================================
   setup slack at SS             +3.6 ps, on the sample inputs
   hold slack at FF              +6.0 ps in both modes
   placed cells, cell area       41,815, 5,829.6 um2
   SLVT share                    22.1% of cells
   clock                         skew 21 ps and port skew 11 ps (sign-off's clock figures
                                 over the corners), slew 25 ps at TT, insertion 31.8 ps
                                 shorter than release 1.1's at SS
   power on the workload         65.6 mW, with each SRAM at 4.71 mW on top of its model
   static drop                   2.64% VSS, 1.93% VDD (estimate)
   scan chains                   657 and 658 flops
   minimum compute reset         13 cycles (10.4 ns)
   coverage                      98.3% of lines, 96.9% of branches of its sources
   mutants                       caught 100% in both sets
   ============================  ============================================================

Outline, pins, pin order and layers are release 1.0's, which sign-off's
frozen check holds. Run 104, on a clean checkout of ``f11e1f7``, gave the
clock, coverage and mutant figures again with their lines (run record Tests
of the open items).

Checks
~~~~~~

The project's own checks passed in run 32: the floorplan check, the scan
items on the final layout, the scan flush, the four-state check and the
SLVT count. Revision 2's hazard testbench passes on its RTL with ``rst_n``
at the 13-cycle minimum and at 12 cycles, in functional and test mode, and
fails at 11 cycles with a read and a write served after ERROR (``make
grade-hazard``, ``make grade-hazard-fails``, run 109). The -log table test
and the same-cycle meeting tests pass on its RTL (runs 107 and 108).

Open
~~~~

* As release 1.1. Setup +3.6 ps and hold +6.0 ps leave little room.
* The block's drop leaves 0.29% of the 3% to the chip with feeds 6 um
  apart (run 28).
* The sign-off RTL comparison leaves 16 of 16,736 compare points to random
  cycles (run 28).
* The locked bench holds ``rst_n`` low for 11 cycles, 8.8 ns at 800 ps,
  shorter than the 13-cycle minimum. The hazard runs above test the
  minimum (review row K3, closed by run 109).
* The interface gave one edge of ``clk`` as the least ``rst_n`` in test
  mode. Hold it for 13 cycles in test mode too (review row Y3, ``make
  test-mode-reset-miss``, run 109).

Make targets
~~~~~~~~~~~~

=====================  =================================================
Target                 What it does
=====================  =================================================
``make signoff-1g25``  builds release 1.0's layout for the pins and the
                       frozen check, the patched copy and the flow with
                       ``GRADE=1g25`` in ``build/1g25`` (constraints
                       ``constraints/func_1g25.sdc``, settings
                       ``flow/grade_1g25.tcl``), then the views, timing,
                       the project's checks and the sign-off
``make grade-STAGE``   runs one stage (``grade-place``, ``grade-gds``,
                       ``grade-groups`` for the slack by endpoint group)
``make grade-views``   writes the views to ``build/1g25/views``
``make picture-1g25``  draws the layout
=====================  =================================================

``make signoff-1g25`` took 15 minutes on a clean checkout of ``3e73cf7``
(run 32).

Release 1.3
-----------

Release 1.3 is the grade built again as the tape-out base. A mesh below the
M9 pins brings the static drop from 2.64% to 0.71%, 456 spare cells stand
in 38 clusters, and tie cells drive the revision field, so a metal-only
change can set it. The patch ``revision/rtl.patch`` sits on top of the
grade's.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm_1g25_base.toml`` includes
``signoff/rabaul_hdm_1g25_base.limits.toml``, the grade's limits.
``make signoff-base`` gave ``SIGNOFF PASS rabaul_hdm_1g25_base: 30 passed``
on a clean checkout of ``37d0686`` (run 46), and ``--release`` the same (run
47). Its metal-only proof, under ``signoff/rabaul_hdm_1g25_metal.toml``,
whose frozen check keeps every cell and the masks from V4 up, gave
``SIGNOFF PASS rabaul_hdm_1g25_metal: 30 passed`` (run 48). Clean checkouts
signed both off again in runs 57 and 58, 68 and 69, 83 and 84, and 92 and
93.

Figures
~~~~~~~

.. table:: Release 1.3, run 46

   ============================  ============================================================
   Figure                        Release 1.3
   ============================  ============================================================
   setup slack at SS             +8.5 ps, on the sample inputs
   hold slack at FF              +5.2 ps, on bus inputs
   placed cells, cell area       41,940 with 456 spares, 5,873.8 um2
   SLVT share                    23.1% of cells
   power on the workload         65.7 mW
   static drop                   0.71% VDD, 0.71% VSS (estimate), 0.96% and 0.97% of the 3%
                                 with chip feeds 12 um apart, 2.40% in all with a chip grid
                                 built for release 1.1
   scan chains                   as release 1.2, the 76 spare flops on no chain
   ============================  ============================================================

Checks
~~~~~~

The project's own checks passed in run 46: the floorplan check, the spare
table and the spare check, the scan items, the scan flush (76 of 76 spare
flops left out), the supply pin comparison with release 1.0, the
four-state check and the SLVT count. Sign-off's frozen pins item leaves
supply pins out (a layout with one VDD strap moved 2 um passed it), so
``scripts/check_supply_pins.py`` compares them, and ``make
check-supply-pins-fails`` shows it failing on a moved strap. The hazard
runs at the 13-cycle minimum, the -log table test and the same-cycle
meeting tests pass on its RTL as on release 1.2's (runs 107 to 109), and
its final netlist passes the hazard run at 13 cycles and fails it at 11
(``make rev2-hazard-netlist``, run 110).

Open
~~~~

* As release 1.2 but for the drop. Setup is +8.5 ps and hold +5.2 ps.

Make targets
~~~~~~~~~~~~

=============================  =================================================
Target                         What it does
=============================  =================================================
``make signoff-base``          builds release 1.0's layout, the base's copy and
                               the flow with ``GRADE=base`` in ``build/base``
                               (``flow/base_1g25.tcl``), the views, timing, the
                               project's checks and the sign-off
``make base-signoff-metal``    runs the metal-only proof
                               (``tests/cases/metal_change.tcl``), its failing
                               splice case and its sign-off
``make base-metal-revision2``  sets revision 2 by a metal-only change and checks
                               that ``ID`` reads 0x48442104
``make base-views``            writes the views to ``build/base/views``
``make picture-base``          draws the layout, and ``make picture-drop-base``
                               the drop
=============================  =================================================

``make signoff-base`` took 31 minutes on a clean checkout of ``37d0686``
beside two other builds (run 46).

Release 1.4
-----------

Release 1.4 is revision 2 of the base, made on its routed layout by a
change of the masks M1 to M4 and the vias V1 to V3 on five spare cells.
After a compute reset the register file serves no request until it has seen
``reg_req`` low, which takes the minimum ``rst_n`` from 13 to 10 cycles
(8.0 ns, also in test mode). ``ID`` reads 0x48442104. The RTL and bench
changes are in ``revision2/``.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm_1g25_rev2.toml`` includes
``signoff/rabaul_hdm_1g25_rev2.limits.toml``, the grade's limits, with a
frozen table against the base. ``make signoff-rev2`` gave ``SIGNOFF PASS
rabaul_hdm_1g25_rev2: 31 passed`` on a clean checkout of ``696fe1d`` (run
59), and ``--release`` the same (run 60).

Figures
~~~~~~~

Release 1.4 (run 59) differs from release 1.3 in the reset rule, ``ID``,
the minimum ``rst_n``, setup slack +7.3 ps at SS (the same sample-input
path, whose port budget counts from a reference register that moved by
1.2 ps), 451 unused spares and chain 2 of 658 flops. Hold (+5.2 ps at FF),
clock, power, drop, area and cells are release 1.3's. Power on the
workload is 65.75 mW (run 52). The frozen check finds 0 cells added, moved
or resized and no change from V4 up. The hazard run shows release 1.3
serving a write that ended with ERROR at 11 cycles (58 of 696 cases) and
passing at 13, and revision 2 passing at 10 and 11 cycles and failing at 5.

Checks
~~~~~~

The project's own checks passed in run 59: the hazard runs and their
failing cases, the spare check (used and unused spares) and its failing
case, the scan items and the scan flush with the used flop on its chain,
the clock leaf trace and its failing gated leaf, the four-state check of
``ID`` and the SLVT count. Sign-off's faults, the flop on a gated leaf and
the change without its gate, both fail equivalence. The hazard runs at 10
and 11 cycles, in test mode at 10 cycles and at one edge also pass on the
final netlist of the metal revision with the kit's cell models, with the
same case counts as on the RTL, and fail at 5 cycles as the RTL does
(``make rev2-hazard-netlist``, ``make rev2-hazard-netlist-fails``, run
110). A stand-in top, ``tests/hazard_gates.sv``, gives the flat netlist the
names that the testbench watches and forces. Release 1.3's final netlist
fails at 11 cycles as its RTL does, so the metal change alone closes the
hazard.

Open
~~~~

* As release 1.3. The hazard runs on the final netlist have no cell or
  wire delays, and the crossings keep the testbench's bounds.
* Setup is +7.3 ps.
* Mutant 14 survives the bench (release 1.4.1 follows it).
* The locked bench's 11-cycle reset lies above release 1.4's 10-cycle
  minimum, so review row K3 no longer applies to it.
* The sign-off RTL comparison leaves 16 of 16,739 compare points to random
  cycles.

Make targets
~~~~~~~~~~~~

=====================  ==============================================
Target                 What it does
=====================  ==============================================
``make signoff-rev2``  builds release 1.0's layout and the base, the
                       revision's copy and its synthesis, the metal
                       change (``revision2/change.tcl``) with its
                       splice and GDS, timing, the project's checks
                       and the sign-off
``make rev2-leaf``     times the clock leaf and the paths through the
                       change beside the base
``make picture-rev2``  draws the change
=====================  ==============================================

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with the case of its surviving mutant. Mutant
14 of its draw leaves the compute reset out of the first flop of the bus
reset synchronizer. It changes no output that the bench can see at any
legal ``rst_n``, because the bench's crossings have no delay, and the
hazard run with the crossings at their bounds catches it (``make
rev2-mutant-fails``, 130 of 680 cases fail). Layout, bench and figures are
release 1.4's.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration is release 1.4's. ``make signoff-rev2``, which now also
runs the mutant case, gave ``SIGNOFF PASS rabaul_hdm_1g25_rev2: 31
passed`` on a clean checkout of ``a7369e6`` (run 70), and ``--release`` the
same (run 71). Clean checkouts signed it off again in runs 85, 94 and 105.

Figures
~~~~~~~

Every figure equals release 1.4's (run 70): setup +7.3 ps at SS, hold +5.2
ps at FF, 41,940 placed cells, and the frozen check against the base with 0
cells added, moved or resized and no change from V4 up.

Checks and open items
~~~~~~~~~~~~~~~~~~~~~

The mutant case passed in run 70 beside release 1.4's checks. Mutant 14 is
caught by the hazard run alone, so sign-off's mutants check counts 29 of
30, within its bar of 26. Gate-level runs were repeated only as part of
runs 70 and 71, with the unchanged bench. The make targets are release
1.4's.

Release 1.4.2
-------------

Release 1.4.2 is release 1.4.1 with revision 2's handshake rule mended.
Releases 1.4 and 1.4.1 opened the register file after a compute reset only
on a low request sample taken while the fabric was out of reset, and after
both resets, with ``ahb_hresetn`` arriving late, a read at the first fabric
edge could hang the bus (design review row Z1). The request now crosses
low-active (``revision2/open.patch``), and the metal change is made again on
the base with one more spare inverter and the NOR2 left free
(``revision2/change_open.tcl``). Ports, pins, outline, clocks, reset minima
and ``ID`` (0x48442104) are release 1.4.1's. The run record is Releases
1.4.2 and 2.1.1.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration is release 1.4's, with its fault cases on the change in
use and a third, the request synchronizer left high-active. ``make
signoff-rev2`` gave ``SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed`` on a
clean checkout of ``04fafc1`` (run 120), and ``--release`` the same (run
121).

Figures
~~~~~~~

Setup +8.2 ps at SS (release 1.4.1: +7.3, on the same sample-input path),
+56.0 at TT and +78.4 at FF; hold +5.2 ps at FF and +21.9 at SS; 65.748 mW
on the workload; drop 0.71% on both rails; 41,940 placed cells; the frozen
check finds no change to the base's cells, pins, pin order, outline or any
mask from V4 up. Through the change at SS: +90.6 ps to the write-data
registers, +625.9 ps from the bridge's request flop to the synchronizer
(``make rev2-leaf``). Coverage 98.3% of lines and 97.0% of branches;
mutants 30 of 30 with mutant 14 proved equivalent, and 20 of 20.

Checks
~~~~~~

Release 1.4's checks pass in run 120 with the change in use, among them
the hazard runs with ``late_bus_reset`` (8 phases) and the copy of the old
rule that must hang (``make rev2-late-fails``). The hazard runs also pass
on the final netlist, and release 1.4.1's change hangs there (``make
rev2-hazard-netlist``, ``make rev2-late-netlist-fails``, run 119).
``make rev2-mutant-fails`` of release 1.4.1 no longer applies; ``make
rev2-mutant14`` shows every hazard run passing on the mutant.

Open
~~~~

* As release 1.4, but for mutant 14.
* ``ID`` does not tell release 1.4.2 from releases 1.4 and 1.4.1.

Release 2.0
-----------

Release 2.0 is the six-lane derivative, ``rabaul_hdm_l6``, with three lanes
a polarization at the block's 941 ps clock, 24 LLRs per valid cycle and
eight SRAMs. It was built from synthesis in an outline of its own, whose
width the SRAM row sets, with ``lanes6/rtl.patch`` (``LANES`` set to 6) on
top of release 1.4's patches. ``ID`` reads 0x48442106 and the minimum
``rst_n`` is 9 cycles (8.47 ns).

.. image:: images/layout_l6.png
   :width: 880

The picture shows the floorplan with its spare clusters beside the routed
layout (die 211.95 x 123.66 um), with eight SRAM columns and four streets.
``make picture-l6`` draws it.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm_l6.toml`` includes ``signoff/rabaul_hdm_l6.limits.toml``:
release 1.0's clocks and port budgets, 24 LLRs per valid cycle, 98,000
cells, the die width from the SRAM row and the die area fixed at the RTL
freeze. ``make signoff-l6`` gave ``SIGNOFF PASS rabaul_hdm_l6: 29 passed``
on a clean checkout of ``076d75e`` (run 72), and ``--release`` the same (run
73). Runs 61 to 64 built it, and run 88 signed it off again. Its layout
was built again in runs 95 and 99 with byte-identical final DEFs, and its
power check ran alone in run 96 (73.499 mW).

Figures
~~~~~~~

.. table:: Release 2.0 against its limits, run 64

   ==========================  ========================================  ================================================
   Target                      Required                                  Measured
   ==========================  ========================================  ================================================
   compute clock at SS         941 ps                                    setup slack +25.5 ps (func), +159.2 at TT,
                                                                         +194.6 at FF
   hold                        met                                       +4.2 ps at FF (bus inputs), +13.3 at TT, +23.8
                                                                         at SS, both modes
   throughput                  at least 24 LLRs per valid cycle          24, at most 3.14 GBd a polarization with one
                                                                         idle cycle in 64
   latency                     at most 9 cycles, fixed                   8 in every run
   outline                     width from the SRAM row, 46% starting     211.95 x 123.66 um die (26,209.7 um2), 45.9%
                               utilization                               at the floorplan with the spares
   cells                       at most 98,000                            50,388 placed (600 spares), 44,999 at synthesis
   SLVT share                  at most 35% of cells                      7.6%
   static IR drop              within 3% per rail                        0.70% VDD, 0.75% VSS (estimate), block share
                                                                         with the drop along its pins 0.93% and 0.99%
                                                                         of the 1.40% left to it
   clock                       port registers within 30 ps, slew         skew 23.9 ps, port skew 9.9 ps, slew 23.8 ps
                               within 60 ps
   layers                      signal up to M7                           M2 to M7, 0 router violations
   DRC, LVS                    clean                                     0 judged markers, LVS by trace
   mutants                     26 of 30, 14 of 20 in control             29 of 30 and 20 of 20 caught, number 14 being
                                                                         release 1.4's survivor, caught by ``make
                                                                         l6-mutant-fails``
   coverage                    90% of lines and branches                 98.8% of lines, 97.3% of branches
   power                       estimate                                  73.5 mW on the workload at TT
   ==========================  ========================================  ================================================

The derivative's scan netlist measures 6,462 um2 against the planned
6,300, and the specification corrects its planned size. Its eight chains
hold 790 and 791 flops.

Checks
~~~~~~

The project's own checks passed in runs 63, 64 and 72 (run record Release
2.0, section Sign-off):
the floorplan check against the specification's die and its failing cases
(a 5:4 die among them), the spare table and spare check, the scan items and
the scan flush, the clock figures, the four-state check of ``ID``, the SLVT
count, the hazard runs at 941 ps and their failing cases, the mutant 14
case, the planted fault on lane 5's shift, and the drop share, each with its
failing case. The -log table test and the same-cycle meeting tests pass on
its RTL (``make neglog-test``, ``make meet-test``, runs 107 and 108).

Open
~~~~

* Hold at FF keeps +4.2 ps on the bus inputs, set by the 1 ns bus budget.
* Estimates rest on the typical-only SRAM view.
* The sign-off RTL comparison leaves 35 of 20,251 compare points to random
  cycles.
* Mutant 14 survives the bench and is caught by the hazard run alone.

Make targets
~~~~~~~~~~~~

=====================  ===========================================================
Target                 What it does
=====================  ===========================================================
``make signoff-l6``    builds the derivative's copy and the flow with ``GRADE=l6``
                       in ``build/l6`` (constraints ``constraints/func_l6.sdc``,
                       settings ``flow/lanes6.tcl``), the views, timing, the
                       project's checks, the sign-off and the drop share
``make l6-STAGE``      runs one stage
``make l6-views``      writes the views to ``build/l6/views``
``make l6-tree-hclk``  reports the fabric tree node by node at SS
``make picture-l6``    draws the layout, and ``make picture-drop-l6`` the drop
=====================  ===========================================================

``make signoff-l6`` took 19.3 minutes on a clean checkout of ``076d75e``
beside CI (run 72).

Release 2.1
-----------

Release 2.1, ``rabaul_hdm_l6_lp``, is release 2.0 built again from
synthesis with clock gates on the registers that hold their value in
service (``lp/rtl.patch``), a lighter compute clock tree and hold repair
with delay cells. It keeps release 2.0's outline, pins and pin order, its
function, ``ID`` and latency, and its clock insertion within 2.1 ps at
every corner, with the bus bridge held by the fabric clock pin at the north
edge.

.. image:: images/layout_lp.png
   :width: 880

The picture shows the floorplan with spare clusters beside the routed
layout of runs 78 and 86. ``make picture-lp`` draws it.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rabaul_hdm_l6_lp.toml`` includes
``signoff/rabaul_hdm_l6_lp.limits.toml``: release 2.0's limits with the
latency fixed at 8 cycles and at most 15.1 mW of logic power on the
workload at TT. ``signoff/rabaul_hdm_l6_lp_stream.toml`` and
``signoff/rabaul_hdm_l6_stream.toml`` take the power of both releases over
the streaming window. ``make signoff-l6-lp`` gave ``SIGNOFF PASS
rabaul_hdm_l6_lp: 30 passed`` on a clean checkout of ``fcd086c`` (run 86),
and ``--release`` the same (run 87). Runs 75 to 79 built it. A clean
checkout of ``d6710af`` signed it off again with every figure of run 86
(run 95), and one of ``49b0cbc`` with byte-identical final DEFs and the
same verdict (run 99). Both read ``29 passed``, since the lock check does
not apply in a checkout outside the project's folder. A clean checkout of
``561a751`` gave ``30 passed`` with every figure of run 86 again (run 111).

Figures
~~~~~~~

.. table:: Release 2.1 against its limits beside release 2.0, run 86

   ==========================  ========================================  ================================================
   Target                      Required                                  Measured
   ==========================  ========================================  ================================================
   logic power on the          at most 15.1 mW (10% below release        14.877 mW (release 2.0: 16.776), 18.34 mW over
   workload at TT              2.0), aim 14.3                            the 4,000 streaming cycles (19.91)
   total power on the          none (the goal is on logic power)         71.871 mW (release 2.0: 73.499), of it SRAM
   workload at TT                                                        model 24.995 (24.723) and SRAM allowance 32.0
                                                                         (runs 86 and 64, SRAM split by
                                                                         ``make sram-pins``, run 98)
   drop-in                     release 2.0's outline, pins, pin order,   held (frozen check against release 2.0's
                               ``ID``, latency 8                         layout), ``ID`` 0x48442106, 8 cycles in every
                                                                         run
   clock insertion             within 5 ps of release 2.0's means at     clk 198.0/150.4/124.9 ps (+2.1/+1.3/+0.8), hclk
                               SS, TT, FF                                60.9/45.6/37.1 ps (+1.1/+1.0/+0.8)
   compute clock at SS         941 ps                                    setup +29.9 ps (release 2.0: +25.5), +144.3 at
                                                                         TT (+159.2), +183.6 at FF (+194.6)
   hold                        met                                       +7.6 ps at FF (+4.2), +14.7 at TT, +21.8 at SS,
                                                                         both modes
   clock                       port registers within 30 ps, slew         skew 27.5 ps, port skew 13.2 ps, slew 23.5 ps
                               within 60 ps
   cells, SLVT share           at most 98,000, at most 35% SLVT          50,596 placed (600 spares), 45,076 at
                                                                         synthesis, SLVT 8.1% (release 2.0: 7.6%)
   static IR drop              within 3%, block share within 1.40%       0.51% VDD, 0.65% VSS, share 0.74% and 0.89% at
                                                                         102.7 mA
   equivalence                 netlist equal to release 2.0's RTL        EQUIVALENT (``make lp-equivalence``)
   ==========================  ========================================  ================================================

Checks
~~~~~~

The project's own checks passed in run 86 (``runs/signoff_excerpt_lp.txt``):
the floorplan check with the bridge's region, the spare table and spare
check, the scan items and scan flush, the clock figures against release
2.0's means with the late log that must fail, the equivalence with release
2.0's RTL and the configuration gate case that must fail it, the hazard
runs, the power classes with the case they must fail, the four-state check
of ``ID``, the SLVT count and the drop share with its failing case. The
-log table test and the same-cycle meeting tests pass on its RTL (runs 107
and 108).

Open
~~~~

* Release 2.1 meets its 15.1 mW goal with 0.22 mW to spare but stays short
  of the 14.3 mW aim. The rest lies in the lanes, whose registers take new
  data on every valid cycle in service.
* Its fabric tree spreads its 85 registers over 18.8 ps at SS (release 2.0:
  1.6 ps), within the port skew bound. The 32 registers behind the bridge's
  read gate come 9 to 10 ps later than release 2.0's, since the gate stands
  away from the root and the hand tree held the mean with a faster free
  branch (run 98).
* Its SRAM model draws 0.272 mW more than release 2.0's, all of it the
  switching of the lane SRAMs' read data nets. Synthesis grouped the table
  read-back's gates across lanes at opposite ends of the block, and the read
  paths as a whole cost 0.180 mW more (``make sram-pins``, runs 96 and 95).
  No lever loses net (``make lp-levers`` with the SRAM model, run 97), so
  the layout stood; release 2.1.1 changes only the handshake rule.
* A trial that takes the loss off the read nets (``make
  lp-readback-trial``, run 101) draws 71.666 mW in all with 14.966 mW of
  logic and brings the fabric tree to 2.9 ps, but its proof against release
  2.0's RTL gives no verdict (``make lp-readback-equivalence``, run 102), so
  it is no release.
* The equivalence proof gives no verdict on the case whose histogram bitmap
  gate misses the clear (``make lp-equivalence-fails``, INCONCLUSIVE),
  since the lanes' stages are clocked through the reset. That check is a
  listed miss outside CI. The bench catches the fault (13 of 16 runs pass
  on its sources), and a case whose configuration gate misses the writes
  of ``CFG_X`` fails the proof as it should.
* Sign-off's power check books no energy on the SRAM model's address and
  data-in buses, 0.497 mW for the eight SRAMs in both releases (run 98).
* Each lever's gain was measured before routing only (``make lp-levers``).
* Estimates rest on the typical-only SRAM view.

Make targets
~~~~~~~~~~~~

================================  =================================================
Target                            What it does
================================  =================================================
``make signoff-l6-lp``            builds release 2.0's layout for the pins and the
                                  frozen check, the gated copy and the flow with
                                  ``GRADE=lp`` in ``build/lp`` (settings
                                  ``flow/lanes6_lp.tcl``), the views, timing, the
                                  project's checks, the sign-off, the drop share
                                  and the power tables
``make lp-STAGE``                 runs one stage
``make lp-views``                 writes the views to ``build/lp/views``
``make lp-power``                 writes the power tables of the workload and of
                                  the streaming window
``make -j2 lp-levers``            measures each power lever alone and together
                                  before routing
``make sram-pins``                measures every SRAM pin of both releases' power
                                  checks in ``build/sram_pins``
``make lp-tree-hclk``             reports the fabric tree node by node at SS
``make picture-lp``               draws the layout
``make lp-readback-trial``        builds, times and measures the read-back trial in
                                  ``build/lp_readback`` (no release)
``make lp-readback-equivalence``  proves the trial against release 2.0's RTL
================================  =================================================

``make signoff-l6-lp`` took 43.5 minutes on a clean checkout of
``fcd086c``, release 2.0's build included, beside another checkout's
sign-offs and CI (run 86). No log of that time was kept. Run 111 took 38.8
minutes on a clean checkout of ``561a751`` beside other runs (run record
Tests of the open items).

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 built again from sources with revision 2's
handshake rule mended (``revision2/open.patch``, design review row Z1).
It takes release 2.1's place: outline, pins and pin order (now from
``flow/pins_l6.tsv``), the spare table, ``ID`` 0x48442106 and latency are
release 2.1's, and its clock insertion stays within 2.4 ps of release
2.0's. Three defects of the derivative's flow that the new netlist exposed
are mended on the way: the last scan chain's end, the pins that followed
the netlist, and lane regions that followed the netlist's size (rows Z3 to
Z5). The run record is Releases 1.4.2 and 2.1.1.

Configuration and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration is release 2.1's. ``make signoff-l6-lp``, which now
builds release 2.0's layout first as the frozen check's start, gave
``SIGNOFF PASS rabaul_hdm_l6_lp: 30 passed`` on a clean checkout of
``04fafc1`` (run 122), and ``--release`` the same (run 123).

Figures
~~~~~~~

.. table:: Release 2.1.1 against its limits beside release 2.1, run 122

   ==========================  ========================================  ================================================
   Target                      Required                                  Measured
   ==========================  ========================================  ================================================
   logic power on the          at most 15.1 mW, aim 14.3                 14.951 mW (release 2.1: 14.877), 18.50 mW over
   workload at TT                                                        the 4,000 streaming cycles (18.34)
   total power on the          none                                      71.964 mW (71.871)
   workload at TT
   drop-in                     release 2.0's outline, pins, pin order,   held (frozen check against release 2.0's
                               ``ID``, latency 8                         layout), ``ID`` 0x48442106, 8 cycles
   clock insertion             within 5 ps of release 2.0's means at     clk 198.2/151.3/126.5 ps (+2.3/+2.2/+2.4), hclk
                               SS, TT, FF                                59.6/44.2/35.6 ps (-0.2/-0.4/-0.7)
   compute clock at SS         941 ps                                    setup +17.8 ps (+29.9), +158.7 at TT, +195.2 at
                                                                         FF
   hold                        met                                       +6.3 ps at FF (+7.6), +15.2 at TT, +25.0 at SS
   clock                       port registers within 30 ps, slew         port skew 9.1 ps, slew 24.3 ps; fabric
                               within 60 ps                              registers spread 14.0 ps at SS (18.8)
   cells, SLVT share           at most 98,000, at most 35% SLVT          50,220 placed (600 spares), 44,935 at
                                                                         synthesis, SLVT 9.1% (8.1%)
   static IR drop              within 3%, block share within 1.40%       0.66% VDD, 0.57% VSS, share 0.89% and 0.81% at
                                                                         102.8 mA
   coverage, mutants           90% of lines and branches; 26 of 30, 14   98.8% of lines, 96.3% of branches; 30 of 30
                               of 20 in control                          (mutant 14 proved equivalent), 20 of 20
   equivalence                 netlist equal to release 2.0's RTL        EQUIVALENT (``make lp-equivalence``), on the
                                                                         mended sources
   ==========================  ========================================  ================================================

Checks
~~~~~~

Release 2.1's checks pass in run 122, with the spare table of release 2.1
and the hazard runs with ``late_bus_reset`` (38 phases) and the copy of the
old rule that must hang (``make lp-late-fails``). ``make signoff-l6`` on the
same checkout signs off release 2.0's flow on the mended sources, which is
no release (run 124).

Open
~~~~

* As release 2.1 for power: 14.951 mW against the 14.3 mW aim; the SRAM
  model's read nets and buses as there.
* Setup at SS is +17.8 ps, 12.1 ps below release 2.1's, on a lane network
  path.
