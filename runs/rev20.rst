Release 2.0
===========

Release 2.0 is the six-lane derivative, a block of its own,
``rabaul_hdm_l6``, with three lanes a polarization at the 941 ps compute
clock: 6 samples in and 24 LLRs out on every valid cycle, eight
``fakeram_256x128``. Its function is release 1.4's. It is built from
synthesis in an outline of its own, and ``make signoff-l6`` builds it from
its sources to GDS with its views and checks and signs it off under
``signoff/rabaul_hdm_l6.toml``.

How the derivative is built
---------------------------

* ``make l6-source`` applies the patches of releases 1.1 to 1.4 and
  ``lanes6/rtl.patch`` and ``lanes6/bench.patch`` to a copy of ``rtl/`` and
  ``tb/`` in ``build/l6/src``, and writes its design description with every
  bench run at 941 ps.
* The RTL patch sets ``LANES`` to 6 and nothing else. Every unit of release
  1.4 already follows the parameter (three lanes a polarization, a histogram
  turn over three lanes, one builder write into three tables, ``TARGET`` 6
  and 7 refused, ``ID`` 0x48442106). Synthesis takes ``LANES=6`` as well,
  because the synthesis script sets the top's parameter.
* ``make GRADE=l6 STAGE`` (``make l6-STAGE``) runs the flow in ``build/l6``
  with ``constraints/func_l6.sdc`` (the grade's constraints at 941 ps) and
  ``flow/lanes6.tcl``. That file sources the base's settings (mesh, sample
  input hold settings, SLVT clock buffers, input registers at their pins)
  and sets the outline, the eight columns, its own pins, the clock pin, the
  revision ties' street and the spare table ``flow/spares_l6.tsv``, which
  ``scripts/spare_table.py`` writes from the floorplan and
  ``flow/spare_clusters_l6.toml``.
* The flow's scripts serve both block sizes: the floorplan places any even
  number of SRAMs in pairs with a street between pairs, and the floorplan
  check, the spare table, the pictures and the drop map take eight SRAMs.
  Release 1.3's floorplan and placement rebuild byte-identical with them.

Trial size
----------

The first synthesis of the six-lane sources gave 45,007 cells and 6,325
flops (17,008 um2 with the SRAMs). The floorplan measures the scan netlist,
with every flop as its scan twin, at 6,462 um2.

.. table:: Scan netlist by unit (floorplan of the derivative, and release 1.3's)

   ==============================  ============  ============  ==============
   Unit                            Cells         um2           Release 1.3
   ==============================  ============  ============  ==============
   six lanes                       21,294        2,981.6       2,002.2 (4)
   two table builders              15,454        2,293.5       2,309.4
   two histogram units             3,541         508.1         508.8
   ingress                         1,785         263.7         183.2
   register file                   1,750         310.6         297.6
   bridge                          213           41.8          41.7
   top and reset synchronizer      962           62.7          90.6
   total                           44,999        6,462.0       5,433.4
   ==============================  ============  ============  ==============

The plan estimated about 6,300 um2: release 1.4 at 5,240, 425 um2 for each
added lane, 90 for the ingress, 40 for the register file and 65 for the
spares. A lane measures 497 um2, so the two added lanes take 979 um2 where
the plan gave 850, and the register file grows by 13 um2, not 40. With the
77 um2 of the 600 spares the netlist is 6,539 um2, 3.8% over the estimate.
The specification gives the corrected size. Neither the design nor its
outline was padded or cut.

Outline
-------

The SRAM row sets the width: 8 x 16.72 + 4 x 19.0 = 209.76 um, 209.79 um
on whole sites (3,885 sites of 0.054 um). The height is that of 46%
starting utilization of the scan netlist and its spares: (11,235.8 +
6,539.3 / 0.46) / 209.79 = 121.32 um, 121.5 um on 450 rows. The die is
211.95 x 123.66 um (26,209.7 um2, aspect 1.71), with release 1.0's 1.08 um
margins. The bands are 18.63 um (south) and 18.87 um (north), above the
14 um under which rows get no taps, and the streets 19.01 um with rows of
14.63 um after the keep-outs.

The RTL freeze was declared after the first placement of the six-lane
netlist (run 61), because that placement met timing with 54 to 69 ps to
spare and asked for no RTL change. ``flow/lanes6.tcl`` then fixed the
outline, and ``signoff/rabaul_hdm_l6.toml`` gained a goal on
``die_area_um2`` (26,209.0 to 26,210.5). The floorplan check holds the die
to 211.950 x 123.660 um, the specification's figures that the Makefile
passes it (``L6_DIE``), and ``make l6-outline-fails`` shows it failing a
5:4 die of the same area:

.. code-block:: text

   check_floorplan: FAIL outline: die 181.090 x 144.730 um, core 209.790 x 121.500 um,
   ratio 1.727, against a die of 211.950 x 123.660 um
   check_floorplan: failed the 5:4 die as it should

Trial placement and regions
---------------------------

Run 61 placed the six-lane netlist in a scratch folder with only the lane
regions of the four-lane flow (the read half of each lane's street and the
band beyond its read end) and no spares. It gave 47,337 cells after repair
and a worst path of +68.8 ps at SS, with ideal clocks, scan flops, clock
gates, OCV and uncertainty in. The map below comes from the same placement
in the derivative's own build with the spares in (run 62, ``make
picture-l6``): units on the left, cell density in 4 um squares on the
right, green empty to red full.

.. image:: ../doc/images/placement_l6.png

The placer put builder X along the south band from the ingress to street
B and up the lower half of street B, and builder Y along the north band from
street C to street D and down the upper half of street C. Each takes both
bands of its half only where its lanes leave room, as the plan foresaw. The
register file sits in the north band over the two histogram SRAMs under the
bus pins, and the bridge at the north edge above it. The lanes' later
levels and LLR stages lie in the bands beyond their read ends, north for
lanes 0, 2 and 4 and south for lanes 1, 3 and 5, inside their regions. The
densest square holds 84% cells, at the mouth of street B, and timing met by
54 ps, so these places were kept: no region beyond the lanes' was written,
and the spare clusters of the register file, the bridge and the builders
were put where the trial placed those units.

Timing by stage
---------------

.. table:: Worst setup at SS and hold at FF by stage (run 63)

   ==========================  ==============  ============  ===============================================
   Stage                       Setup at SS     Hold at FF    Worst setup path
   ==========================  ==============  ============  ===============================================
   placement with repair       +54.0 ps        not timed     builder Y's -log unit, operand to low carry
   trees, before repair        +30.8 ps        -46.6 ps
   trees, repaired             +17.1 ps        +5.3 ps       lane 2, min* level 1 to level 2
   global routes               +16.1 ps        -2.9 ps
   global routes, repaired     +16.1 ps        +6.4 ps       lane 2, min* level 1 to level 2
   routed, functional ECO      +19.6 ps        +6.3 ps       no violation, layout kept
   routed, shift-mode ECO      +19.6 ps        +6.3 ps       hold -7.0 ps in shift mode before, 12 nets
                                                             touched, 2 routed again
   extracted, own timing       +19.6 ps        +6.2 ps
   sign-off                    +25.5 ps        +4.2 ps       lane 2, min* level 1 to level 2
   ==========================  ==============  ============  ===============================================

The trees cost about 37 ps against the placement. The compute clock reaches
its 6,240 registers 185.8 to 208.9 ps after the port at SS (mean 195.9 ps),
against 175.0 to 197.9 ps (mean 187.4 ps) in release 1.3, whose die is 52
um narrower. The worst path is an operator of lane 2's first min* level in
street B, which the lane shares with histogram X's unit. At FF the SRAMs are
clocked 20.3 ps (lane 5) to 46.3 ps (lane 4) ahead of their drivers, the
histograms 28.5 and 29.2 ps; lane 5's SRAM sits farthest from the clock pin,
and its inputs still meet hold. No long path needed an RTL change, and the
ninth cycle of latency was not spent: the latency is 8 cycles in every run.

Classes of violation
--------------------

.. table:: Violations met on the way to sign-off

   ===========================  =================================================  ==========================================
   Class                        Cause                                              Fix
   ===========================  =================================================  ==========================================
   SRAM placement (floorplan)   x of each SRAM summed in floating point put the    x from the column index, on whole
                                eighth SRAM 1 nm past the core edge                database units
   scan enable (scan flush,     timing-driven placement put inverter pairs and a   the stitch undoes inverter pairs as well
   run 62)                      BUFx12f on 21 scan enables of builder Y; the       as buffers, and stops on an odd count;
                                stitch undid only buffers, so the scan check       release 1.3's placement is unchanged
                                found scan enables not driven from scan_en
   hold after the trees         -46.6 ps at FF before repair                       the flow's hold repair (5 ps, sample
                                                                                   inputs 1 ps), as in release 1.3
   hold on global routes        -2.9 ps                                            the same repair on global routes
   hold in shift mode           -7.0 ps on the routed layout                       shift-mode ECO, 12 nets
   ===========================  =================================================  ==========================================

Surviving mutants
-----------------

Run 63's sign-off caught 28 of its 30 drawn mutants and 20 of 20 in control
logic. Two survived, numbers 14 and 19. The design is unchanged: the bench
gains one build in the ``histogram`` run, and the Makefile gains ``make
l6-mutant-fails``. Sign-off's mutants check on the changed bench caught 29
of 30, 19 by the ``histogram`` run, and 20 of 20.

Mutant 14
~~~~~~~~~

.. code-block:: text

   14,all,survived,,"hdm_sync.sv:19: u_bridge.u_reset_sync.d stuck at 0 in 'stage[0] <= d',
   in the logic of u_regs.u_bus_reset_sync.stage"

This is the survivor of release 1.4, and the reasoning of release 1.4.1
holds at the derivative's clock. Without crossing delay the bridge withdraws
a stale request at most 7.5 ns after the internal reset rises, while the
first sample after a 9-cycle reset at 0.941 ns is taken at 9.41 ns. No run
of the bench can therefore show the mutant at the minimum ``rst_n`` of
release 2.0, and no bench check was added for it.

``make l6-mutant-fails`` copies ``build/l6/src`` to
``build/l6/mutant14/src``, applies ``tests/cases/rev2_mutant14.patch``,
which applies to the derivative's sources without offset, and runs the
hazard testbench at 9 cycles with ``+period_ns=0.941``. The run must fail
with a read and a write that ended with ERROR and were served after the
reset. It fails 90 of 695 cases, all at phases 1200 to 2000 ps.

.. code-block:: text

   ERROR 31895.000 ns reset 9 cycles, phase 1200 ps, edge 0, read: ended with ERROR but was served
   after the reset (from the reset rise: request raised at -3.139 ns, withdrawn at 9.361 ns, ...)
   ERROR 33075.000 ns reset 9 cycles, phase 1200 ps, edge -1, write: ended with ERROR but was served
   after the reset and took effect (... CFG_X 0x000002de)
   hazard: 695 cases covered, 90 failed
   hazard: release 2.0 mutant 14 at 9 cycles failed as it should

The target also runs in ``make signoff-l6``.

Mutant 19
~~~~~~~~~

.. code-block:: text

   19,all,survived,,"bit 0 of 'total_high[p] + {7'd0, total_carry[p]}' stuck at 0 in 'memwr_v2',
   in the logic of g_pol[1].u_builder.total_high"

The mutant holds bit 0 of the high byte of point 9's total in the builder of
polarization Y, so that total loses 4096 at every carry out of its low 12
bits. A total of 4095 or less is unchanged, and the mutant only shows in a
build of table Y in which point 9's total passes 4095.

Release 1.4's ``directed`` run caught it during its build from large
counts. That build leaves one point of each histogram empty, drawn at
random, and the six-lane bench draws more random numbers before it because
it loads and reads back six lanes. In release 2.0 the draw empties point 5
of X and point 9 of Y. The ``histogram`` run's loaded histograms take 22 of
the 32 point totals past 4095, and point 9 of Y is one of the two points of
Y that they leave empty. No run therefore built table Y with point 9's
total past 4095.

The ``histogram`` run now ends with one more build of both tables. Bin
(7,7) of each histogram is loaded with 255 for every point and bin (7,8)
with 1 + 16p, which puts the total of point p at 4096 + 256p in both
builders. The run counts the totals past 4095 in the model and fails below
32. It then reads back the twelve words around the two bins and word 0 on
every lane and compares them with the model's table. On the derivative's RTL
the run passes, and under the mutant it fails on lanes 3 to 5.

.. code-block:: text

   histogram: 32 of 32 point totals above 4095
   ERROR 370227.667 ns table built from totals past 4095: lane 3 word 102 read
   0x0e0e0d0d0d0d090d0d0c0c0c0c0c0b0b, expected 0x0e0e0d0d0d0d0d0d0d0c0c0c0c0c0b0b

Point 9's entry in word 102 reads 9 where the model gives 13, because the
mutant's total is 2304 instead of 6400.

Sign-off
--------

Run 63 (``make signoff-l6``) ended with ``SIGNOFF FAIL rabaul_hdm_l6: 28
passed; failed: record``, since the configuration had no recorded figures
yet. Run 64 took the same layout with the bench's carry build (section
Surviving mutants), ran the project's checks again and signed off with
``--record``: ``SIGNOFF PASS rabaul_hdm_l6: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Every figure but the
mutants equals run 63's.

.. table:: Figures against the targets (runs 63 and 64)

   =============================  ==================================  ==========================================
   Target                         Required                            Measured
   =============================  ==================================  ==========================================
   compute clock at SS            941 ps                              setup +25.5 ps (func), TT +159.2, FF +194.6
   hold                           met at every corner                 +4.2 ps at FF (``ahb_haddr[11]`` to the
                                                                      bridge's address register), TT +13.3, SS
                                                                      +23.8; the same in shift mode
   scan shift                     10 ns                               setup +4,849.3 ps at SS
   throughput                     at least 24 LLRs per valid cycle    24
   latency                        at most 9 cycles, fixed             8 in every run
   cells                          at most 98,000                      50,388 placed, 44,999 at synthesis
   die width                      211.5 to 212.5 um                   211.95 um
   die area                       26,209.0 to 26,210.5 um2            26,209.7 um2
   static drop                    at most 3% a rail (4 mW a SRAM)     0.70% VDD (4.91 mV), 0.75% VSS (5.23 mV),
                                                                      estimate
   block share of the drop        about 1.40% a rail                  0.93% VDD, 0.99% VSS
   SLVT                           at most 35% of cells                7.6% (3,850 of 50,388)
   clock                          port registers within 30 ps, slew   port skew 9.9 ps, skew 23.9 ps, slew 23.8 ps
                                  within 60 ps
   layers                         signal up to M7                     M2 to M7, 466 mm of wire, 0 router
                                                                      violations
   DRC, LVS                       clean                               0 judged markers; LVS by trace
   coverage                       90% of lines and branches           98.8% of lines, 97.3% of branches
   mutants                        26 of 30, 14 of 20 in control       29 of 30, 20 of 20 (run 64; 28 of 30
                                                                      in run 63)
   power                          estimate                            73.5 mW on the workload at TT
   =============================  ==================================  ==========================================

Global routing left 65 gcell edges over their adjusted capacity, each with
free tracks, and detailed routing ended with no violation.

The power is 16.8 mW of logic and 56.7 mW of the eight SRAMs with the
limits' allowance. Each rail carries 105.0 mA through its twelve M9 pins,
2.6 to 13.1 mA a pin, the least on the pins over streets B and C.

A clean checkout of ``076d75e``, the release commit with run 64's record,
built the derivative from its sources on an empty build folder in 19.3
minutes beside CI and signed it off with every figure as recorded: ``SIGNOFF
PASS rabaul_hdm_l6: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` (run 72), and ``--release`` on the same build gave the
same (run 73). ``runs/signoff_excerpt_l6.txt`` holds the check lines.

The project's own checks passed in runs 63, 64 and 72: floorplan check (outline,
utilization 47.4% after repair, columns, keep-outs, rows of 14.63 um, six
lane regions, taps, pins, grid), its failing cases, the spare table and the
spare check with its failing cases, the scan items and the scan flush
through the eight chains of 790 and 791 flops with the 100 spare flops left
out, the clock figures and their failing case, the four-state check reading
``ID`` 48442106, the SLVT count, the hazard runs at 941 ps and their failing
cases, the planted fault on lane 5's shift, and the drop share and its
failing case.

.. image:: ../doc/images/layout_l6.png

Open
----

* Hold at FF keeps +4.2 ps on the bus inputs, set by the 1 ns bus budget.
* Paths at the SRAMs, power and drop rest on the SRAM's typical-only view.
* The sign-off RTL comparison leaves 35 of 20,251 compare points to random
  cycles.
* Mutant 14 of the derivative's draw survives the bench, as in release 1.4;
  the hazard run catches it.
