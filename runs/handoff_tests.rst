Tests of the open items
=======================

The hand-off listed gaps in the tests beside the open design items. This
record closes those that a test or a run can close, with no change to the
RTL, the release patches, the constraints, the flow settings, the existing
sign-off configurations, the limits, the layouts or the locked benches.
Releases 1.0, 1.2, 1.4.1 and 2.1 built and signed off again with their
recorded figures (runs 103 to 105 and 111). Releases 1.1, 1.3 and 2.0 were
not signed off again here, although runs 105 and 111 built the layouts of
releases 1.3 and 2.0 again, on which releases 1.4.1 and 2.1 stand. The new
tests stand outside the locked benches, in ``tests/``, and each has a
failing case. Two new sign-off configurations serve these runs alone:
``signoff/rabaul_hdm_eco_neglog.toml`` adds the -log table test to release
1.1's coverage, and ``signoff/rabaul_hdm_1g25_reset13.toml`` runs the
grade's bench from a copy with a longer reset.

.. table:: Runs of this record

   ===  ===========  ============================================================  ====================================
   Run  Commit       What ran                                                      Result
   ===  ===========  ============================================================  ====================================
   103  ``f11e1f7``  ``make signoff``, clean checkout (release 1.0 again)          SIGNOFF PASS, 29 passed, 776 s
   104  ``f11e1f7``  ``make signoff-1g25``, same checkout (release 1.2 again)      SIGNOFF PASS, 30 passed, 755 s
   105  ``f11e1f7``  ``make signoff-rev2``, same checkout (release 1.4.1 again)    SIGNOFF PASS, 31 passed, 939 s
   106  ``a82da50``  ``make sram-pins-4lanes`` on the sign-off runs 103 and 105    0.375 and 0.437 mW unbooked, 2,934 s
   107  ``561a751``  ``make neglog-test``, ``neglog-test-fails`` and               pass, fails as it should, coverage
                     ``neglog-coverage``                                           PASS (5.1, 1.6 and 67 s)
   108  ``561a751``  ``make meet-test`` and ``meet-test-fails``                    pass on seven releases, fails as it
                                                                                   should (3.7 and 4.4 s)
   109  ``fde8313``  ``make grade-hazard``, ``grade-hazard-fails``,                pass, fail as they should, the miss
                     ``test-mode-reset-miss``, ``test-mode-reset-lengths`` and     holds, bench PASS on both releases
                     ``grade-bench-reset13``                                       (4.6, 3.4, 3.2, 12.9 and 163 s)
   110  ``a82da50``  ``make rev2-hazard-netlist`` and ``rev2-hazard-netlist-       pass, fail as they should (63 and
                     fails`` on the final netlists of run 105                      23 s)
   111  ``561a751``  ``make signoff-l6-lp``, clean checkout (release 2.1 again)    SIGNOFF PASS, 30 passed, 2,325 s
   ===  ===========  ============================================================  ====================================

Runs 103 to 105 repeat the recorded figures of releases 1.0, 1.2 and 1.4.1:
setup +33.5, +3.6 and +7.3 ps at SS, hold +9.4, +6.0 and +5.2 ps at FF,
54.785, 65.587 and 65.748 mW, 39,465, 41,815 and 41,940 placed cells.

The -log unit (W1)
------------------

Thresholds 1 and 2 of the -log unit lie only on the search for entry 3. The
least ratio of a point's total to its smoothed count that a histogram can
give is 9/4, for a count alone in a grid corner bin (smoothed 4, total 9).
Entries below 3 would need a ratio below e^0.625 = 1.868, so entry 3 is the
lowest entry that a histogram gives and the only one whose search reads
thresholds 1 and 2. The cases in ``tests/cases/neglog_corner.txt`` put one
count of a point alone in each corner bin of both polarizations, a count of
255 alone in a corner, and a corner count of 255 beside an edge count of 21
and of 22, which fall just below and just above the boundary of entries 3
and 4 (ratios 2.3983 and 2.405 against e^0.875 = 2.3989).
``scripts/neglog_cases.py`` writes the histogram words and both expected
tables from the reference model, and stops unless thresholds 1 and 2 are
among the indices the tables form.

``tests/neglog_tb.sv`` drives the block through its bus port alone. It
loads the histograms by memory commands with ``COUNT`` at 0, starts both
builds with ``NOW``, waits for ``TABLE_VALID``, checks ``BUILDS`` and
``OVERRUNS``, and reads back every word of every lane table. Every entry
matched the model on the RTL of releases 1.1, 1.2, 1.3, 1.4, 2.0 and 2.1
(run 107), which covers the three table builders (release 1.1's, the
grade's with its registered total, and release 2.1's with clock gates).

.. code-block:: text

   neglog: RTL of /work/main/build/rev11/src, 4 lanes at 0.941 ns, image /work/main/build/neglog/neglog_corner.hex
   neglog: every entry of 4 lane tables matches the model
   neglog: RTL of /work/main/build/lp/src, 6 lanes at 0.941 ns, image /work/main/build/neglog/neglog_corner.hex
   neglog: every entry of 6 lane tables matches the model

``make neglog-test-fails`` raises one expected entry, which both X lanes
must fail at word 0 point 0, and runs a copy of release 1.1 whose threshold
2 holds threshold 3's value, whose corner entries then read 2. Sign-off's
coverage of release 1.1 with the test beside the bench gives:

.. code-block:: text

   lines | 99.048 % (at least 90), 624 of 630 covered
   branches | 97.909 % (at least 90), 281 of 287 covered
   note: lines: 98.7% by the design's own bench alone, which is what binds at a release
   note: branches: 97.2% by the design's own bench alone, which is what binds at a release

.. table:: Items of the -log unit still uncovered (run 107)

   ================  ==================================================================
   Item              Why no histogram forms it
   ================  ==================================================================
   threshold 0       only on the search for entries 0 and 1, which need a ratio below
                     e^0.375 = 1.455, where 2.25 is the least reachable
   thresholds 56,    only on the searches for entries 56 to 61, which need a ratio of
   57, 58 and 60     e^13.875 or more; the largest total, 980,220, over a smoothed
                     count of at least 1 stops finite entries at 55
   default           index 63, which the search never forms
   ================  ==================================================================

The test shows a threshold 1 or 2 set too high, and any value above 2.25 x
2^25 changes an entry. A value set too low changes no reachable entry, so
no input can show it.

Same-cycle meetings
-------------------

Six rows of the Rabaul-HDM Interface, table Outcomes, need a register write
to land in one given cycle of ``clk``, which the bus cannot place. The
testbench ``tests/meet_tb.sv`` runs the release's RTL with the bus bridge
replaced by ``tests/meet_bridge.sv``, which drives the register handshake
so that a write is served in a chosen cycle. A monitor records the cycle of
every event that a row names (the register file's service, the capture of
a read, the builder's last write, overrun, start, window reached and
``FRESH``, and the rise and fall of ``BUSY``), and each test fails with
"meeting not in the cycle" unless the write and its event fall in the same
cycle. The outcomes are read back over the same handshake.

.. table:: Meetings tested (run 108, the same cycles on every release)

   ==============================  ==========================================================
   Test                            Meeting and cycle seen
   ==============================  ==========================================================
   data_completion                 ``MEM_DATA1`` and ``MEM_ADDR`` written in the cycle a read
                                   completes (cycles 133 and 323), ``MEM_DATA0`` in the cycle
                                   a table write is served (449)
   valid_last_word                 both bits of X and ``INVALID_Y`` alone in the cycle of the
                                   last word (17197, 17241), ``INVALID_X`` one cycle before
                                   and both bits of Y one cycle after
   fresh_window                    ``FRESH_X`` in the cycle the window is reached, armed
                                   (34559) and with ``AUTO_X`` (36257)
   ctrl_stream                     ``COUNT_X`` set and cleared in take cycles (37448,
                                   37460), ``WINDOW`` lowered (39141) and ``AUTO_X`` set
                                   (39807), each build starting the next cycle
   overrun_clear                   both flags cleared in the cycle of a second overrun of X
                                   and Y (40339)
   auto_last_word                  the window counted with ``AUTO_X`` in the cycle of the
                                   last word (57519), ``BUSY_X`` low for cycle 57520 alone
   ==============================  ==========================================================

Every test passed on the RTL of releases 1.0 to 2.1 (``MEET PASS 6 tests,
57556 cycles`` seven times). ``make meet-test-fails`` flips one outcome bit
of each test on releases 1.1 and 2.0, moves every aimed write one cycle
early on release 1.1, where each test must report the missed cycle, and
runs six faulty copies of release 1.1 made by ``tests/cases/meet_*.patch``,
each reversing one row's rule. Each must fail with its own message.

The runs showed two things that the table did not say, and the interface
now says them: an ``INVALID`` alone in the cycle of the last word wins, and
a window counted while the last word waits takes at least 256 samples
without an idle cycle, so the waiting word also overruns its slot. One part
of a row is unreachable: a take in progress after ``COUNT`` is cleared ends
two cycles later, while the ``MEM_CMD`` transfer lands at least six cycles
after the ``CTRL`` write, so no histogram command meets it.

Reset at the grade's minimum (K3) and in test mode (Y3)
--------------------------------------------------------

Revision 2's hazard testbench sweeps a compute reset against reads and
writes of ``CFG_X`` over 25 phases of the fabric clock, with both crossings
at their constraint bounds. It drives no samples. At the grade's 800 ps it
passes on the RTL of releases 1.2 and 1.3 at 13 cycles (728 cases) and in
test mode (696), and at 12 cycles (712 and 680). At 11 cycles both releases
fail in both modes, 58 cases each:

.. code-block:: text

   ERROR 39567.500 ns reset 11 cycles, phase 1500 ps, edge 0, read: ended with ERROR but was served after the reset
   (... withdrawn at 9.350 ns, reset over at 8.800 ns, seen by the bridge at 6.850 ns,
   first request sample after the reset at 9.600 ns, served at 0.000 ns and again at 11.200 ns ...)
   hazard: 696 cases covered, 58 failed

The withdrawal of a request reaches the register file at most 10.175 ns
after the internal reset rises (1.875 ns to the bridge, two fabric edges of
2.5 ns, the next edge, then 0.8 ns). The request synchronizer takes its
first sample (N + 1) x 0.8 ns after the rise, 10.4 ns at 12 cycles and 9.6
ns at 11, so the testbench passes from 12. Its compute reset synchronizer
never loses a cycle of the pulse, and a real one can, which the 13-cycle
minimum keeps. The stream runs come from the locked bench: ``make
grade-bench-reset13`` holds its ``rst_n`` for 13 cycles in a copy of each
release's sources, and all twelve runs pass under sign-off's bench check on
both releases, with ``reset_access: compute reset of 10.4 ns: 0 reads ended
with ERROR, then OKAY``.

The same testbench found that one edge of ``clk`` in test mode, which the
interface gave as the least ``rst_n`` there for releases 1.0 to 1.3, lets a
read and a write be served after the bridge answered them with ERROR, the
write taking effect (review row Y3). The bypass skips only the compute
reset's synchronizer, and the bridge still needs the same time to see the
reset.

.. table:: Test mode, failed cases of the hazard testbench by pulse length (run 109)

   ==================  ==========  ===========  ============  ============  ============
   Release and clock   1 cycle     9 cycles     10 cycles     11 cycles     12 cycles
   ==================  ==========  ===========  ============  ============  ============
   1.0, 1.1 at 941 ps  77 of 866   87 of 656    0 of 676      0 of 694      0 of 713
   1.2, 1.3 at 800 ps  62 of 912   192 of 632   130 of 648    58 of 664     0 of 680
   ==================  ==========  ===========  ============  ============  ============

``make test-mode-reset-lengths`` gives the table. ``make
test-mode-reset-miss`` keeps the one-edge case as a listed miss of each of
the four releases, in CI: each run must fail with its count. The interface
now gives the functional minimum in test mode too, 11 cycles and 13 in
releases 1.2 and 1.3. No RTL changes here.

Release 1.4's hazard runs on the final netlist
----------------------------------------------

The hazard testbench watches the design's handshake and reset by their RTL
names and forces the first stages of two synchronizers, which the flat
netlist does not keep. ``tools/hazard.sh --netlist`` renames the netlist's
module, and ``tests/hazard_gates.sv`` stands in for the top, wraps the
netlist and gives those names from the netlist's own pins, which
``scripts/hazard_taps.py`` finds by instance name (the reset bypass cell
and 48 flops). A forced flop has its output pin forced, and the wrapper
stops the run if the pin ever differs from the forced value. The cells come
from the PDK's Liberty, as in the four-state check, with no delays.

Run 110 ran them on the final netlists of run 105. Every count equals that
of the same run on the RTL, and the two failing cases fail with a read and a
write served after ERROR:

.. table:: Hazard runs on the final netlists (run 110)

   ===========================================  ============  ===========
   Netlist and run                              Cases         Failed
   ===========================================  ============  ===========
   release 1.4, 10 cycles                       680           0
   release 1.4, 11 cycles                       696           0
   release 1.4, test mode, 10 cycles            648           0
   release 1.4, one edge (the stall)            1             0
   release 1.3, 13 cycles                       728           0
   release 1.3, 11 cycles (must fail)           696           58
   release 1.4, 5 cycles (must fail)            600           58
   ===========================================  ============  ===========

Release 1.3's final netlist fails at 11 cycles and release 1.4's passes,
and the two differ only in the metal change, so the change alone closes
the hazard. The runs take 6 to 16 s each, and stay out of CI, which builds
no final netlist.

The SRAM buses of the four-lane block (X2)
------------------------------------------

Sign-off's power check books no energy on the SRAM model's address and
data-in buses, whose energy the model gives for each bus as a whole.
``make sram-pins-4lanes`` measures it as ``make sram-pins`` does for the
derivatives, in a timing session of its own with each run's libraries,
parasitics and workload activity: release 1.0 from sign-off run 103 at
1,062.5 MHz, release 1.4 from run 105 at 1,250 MHz.

.. table:: SRAM model power of the four-lane block (mW, run 106)

   ============================  ============  ============
   Part                          Release 1.0   Release 1.4
   ============================  ============  ============
   clock                         17.152        20.175
   read data out                 0.677         0.834
   chip and write enable         0.007         0.009
   leakage                       0.773         0.773
   total booked                  18.609        21.790
   buses, not booked             0.375         0.437
   ============================  ============  ============

Each lane SRAM carries 0.078 to 0.080 mW of bus energy in release 1.0 and
0.091 to 0.092 mW in release 1.4, and the histograms 0.041 and 0.018 mW,
0.049 and 0.022 mW. The booked totals equal the SRAM parts of the
integration notes (17.84 plus 0.77 mW in release 1.0). Releases 1.1 to 1.3
were not measured. Release 1.1 is release 1.0's layout with its ECO and
release 1.3 is release 1.4's before the metal change, while release 1.2
has a layout of its own.

Figures given again (Y2)
------------------------

The release notes gave some figures of releases 1.0, 1.2 and 2.1 with a
run whose log was not kept. Runs 103, 104 and 111 give them again.

Release 1.0's taps are the tap cells of run 103's final DEF, which ``grep
-c TAPCELL_ASAP7 build/final/rabaul_hdm.def`` counts as 2666, and the DRC
windows are in the note of its DRC check:

.. code-block:: text

   note: the deck ran on 42 of the die's 208 windows; --seed draws others
   note: 20270 markers lie in 14 rules that stock blocks break too, and are not judged

Sign-off's clock figures of run 103 are ``clock_skew_ns`` 0.027366,
``port_skew_ns`` 0.014751 and ``clock_slew_ps`` 26.266. The port skew is
the largest of its items, that of shift mode at SS, and only the slew is a
TT item:

.. code-block:: text

   port_skew/func/SS/clk | 0.012615 ns (at most 0.04705), g_lane[0].u_lane.llr[17]$_SDFF_PP0_/CLK at 0.2081, mean 0.2207
   port_skew/func/TT/clk | 0.0098004 ns (at most 0.04705), g_lane[0].u_lane.llr[17]$_SDFF_PP0_/CLK at 0.1524, mean 0.1622
   port_skew/shift/SS/clk | 0.014751 ns (at most 0.5), u_regs.g_data[3].word[30]$_SDFF_PP0_/CLK at 0.2354, mean 0.2207
   slew/func/TT | 26.266 ps (at most 60), g_pol[0].u_builder.smoothed[162]$_DFF_P_/CLK; 0 of 5208 pins over

The release notes had said "at TT" for all three, and now say it for the
slew alone. Release 1.2's clock figures in run 104 are 0.021052 ns, 0.010791
ns and 25.164 ps, read the same way. Its coverage and mutants:

.. code-block:: text

   lines | 98.268 % (at least 90), 624 of 635 covered
   branches | 96.949 % (at least 90), 286 of 295 covered
   all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Release 2.1's 43.5-minute build has no kept log. Run 111 built it again
from a clean checkout of ``561a751``, release 2.0's layout included, in
2,325 s (38.8 minutes), beside the SRAM pin tables of run 106 and the
hazard and bench runs of run 109. It signed off with release 2.1's figures:
``SIGNOFF PASS rabaul_hdm_l6_lp: 30 passed``, setup +29.9 ps, hold +7.6 ps,
71.871 mW, 50,596 placed cells.

Continuous integration
----------------------

``make ci`` runs ``neglog-test``, ``neglog-test-fails``, ``meet-test``,
``meet-test-fails``, ``grade-hazard``, ``grade-hazard-fails`` and
``test-mode-reset-miss``, 26 s of simulation in all when run alone. With
them ``.ci/run`` took 616 and 592 s on clean checkouts of ``e0dcd8c`` and
``c18139d`` with three jobs, and 580 s with the long chains started first
(``5004092``), too close to ten minutes. With four jobs it took 480 s on a
clean checkout of ``3402437`` with an empty home folder.

What failed or went unchecked
-----------------------------

* The netlist hazard runs have no cell or wire delays, and the crossings
  keep the testbench's bounds.
* The hazard testbench drives no samples. The stream runs at the grade's
  minimum come from the locked bench's copy, under sign-off's bench check,
  and not from CI.
* ``make grade-bench-reset13`` and ``make neglog-coverage`` run sign-off
  checks and stay out of CI for its time.
* The meeting tests replace the bus bridge, so the AHB path itself is left
  to the locked bench.
* The six uncovered items of the -log unit stay uncovered, and a threshold 1
  or 2 set too low cannot be seen.
* The one-edge case in test mode stays a listed miss of releases 1.0 to
  1.3, which no release after them changes.
