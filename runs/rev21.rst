Release 2.1
===========

Release 2.1 recovers logic power in the six-lane derivative and takes
release 2.0's place in the chip: the same outline, pins, pin order,
function, register map, ``ID`` 0x48442106, 8-cycle latency and clock
insertion. It is built again from synthesis and signed off as
``rabaul_hdm_l6_lp``. Its goal is at most 15.1 mW of logic power
(``power_mw - macro_power_mw``) on the workload at TT, 10% below release
2.0's 16.78 mW, and it aims at 14.3 mW.

Analysis of release 2.0
-----------------------

The tables come from release 2.0's sign-off run (run 64, the layout of run
63) by ``make power-classes``, which splits each instance's power from
``power/instances.tsv`` into classes, units and threshold voltages, and
splits every register's power at its clock pin in a timing session of its
own (the same libraries, SPEF and activity, with every register pin but
the clock at zero activity). The streaming figures come from a power-only
run of the same layout over the 4,000 streaming cycles through valid
tables (``signoff/rabaul_hdm_l6_stream.toml``, 16,397.7 to 20,161.7 ns).
The whole tables are ``runs/power_l6.txt`` and
``runs/power_l6_stream.txt``. ``make power-classes-fails`` shows the script
failing on an instance that no stage of the layout holds.

============================================  =========  =========
Class (mW)                                    workload   streaming
============================================  =========  =========
Clock buffers and SRAM clock drivers (430)    3.359      3.582
Clock gates (52)                              0.068      0.069
Registers' clock pins (6,326)                 4.004      4.357
Registers' data                               3.119      3.659
Combinational logic of synthesis (38,269)     5.269      6.893
Hold repair (1,803)                           0.382      0.405
Electrical repair (1,899)                     0.388      0.645
Timing repair (723)                           0.182      0.298
Scan enable tree, spares, ties                0.006      0.006
Logic                                         16.776     19.913
SRAM model, apart                             24.723     24.797
SRAM allowance, apart                         32.000     32.000
============================================  =========  =========

==========================  =========  =========
Unit, logic (mW)            workload   streaming
==========================  =========  =========
Six lanes                   10.687     14.089
``u_ingress``               1.171      1.224
Top-level cells             1.054      1.507
Clock tree, shared          0.845      0.845
Two builders                1.412      0.334
Two histograms              1.064      1.338
``u_regs``                  0.490      0.527
``u_bridge``, reset         0.053      0.050
==========================  =========  =========

By threshold voltage, LVT cells draw 12.45 mW (0.054 mW leakage) and SLVT
cells 4.33 mW (0.043 mW leakage), most of that in the SLVT clock buffers.
There is no RVT cell. The 50 largest consumers, the SRAMs left aside, are
all clock buffers, led by the leaf buffers of the free-running tree
(BUFx12f and BUFx16f at 19 to 33 uW each).

The lanes' five clock gates are open on 77.1% of the workload's cycles and
98.4% of the streaming cycles, and their registers take a new sample on
each of them. The builders' gates are open on 0.9 to 45.1% of the workload
and not at all in the streaming window, and the histograms' take gate on
8.5% and 48.4%. Of the 6,326 registers, 1,162 run on the free clock and
draw 1.663 mW, 1.219 mW of it at the clock pin. 910 of them change their
output in fewer than 1 cycle in 100, with 0.953 mW at the clock pin:

=====================================  ======  ========  ==========
Free-running register                  count   clock mW  Q per cycle
=====================================  ======  ========  ==========
Histograms' ``written[*]``             512     0.552     0.000
``u_regs`` event counters              96      0.105     0.000
Builders' ``takes[*]``                 48      0.052     0.007
``u_regs.gain``, shift, window, words  40      0.049     0.000
Lanes' ``shift1`` to ``shift6``,
``table_valid2`` to ``table_valid6``   102     0.11      0.000
Builders' pass counters                30      0.03      0.002
``u_ingress.port_data``, ``port_dec``  120     0.130     0.500
=====================================  ======  ========  ==========

Levers and expected gains
-------------------------

* RTL clock gates on the idle free-running registers, each enabled exactly
  when the register's next state can differ from its value: the
  histograms' written bitmaps (reset, clear or write), the register file's
  configuration, event counters and command target, the builders' take
  counters and pass counters, and the lanes' shift and table-valid stages
  (clocked while one stage differs from the one before it). These hold in
  service, since the bitmaps, configuration and counters change only on
  writes and events. Expected: most of their 0.95 mW at the clock pin and
  their share of the leaf buffers' load, about 1.0 mW. The sample input
  registers stay free, because their data moves on half the cycles.
* Clock tree: the free-running tree's leaves are BUFx8 to BUFx16f with
  24 ps edges, far sharper than the 60 ps that the clock check allows.
  Smaller leaf drivers (BUFx4 and BUFx6f) on edges of up to 45 ps at the
  registers, with the insertion held within 5 ps of release 2.0's.
  Expected: 10 to 15% of the 3.36 mW in clock buffers, 0.3 to 0.5 mW.
* Hold repair with the platform's delay cells (HB1xp67 to HB4xp67), which
  give two to three times a BUFx2's delay for a third of its internal
  power. Expected: about half of the 0.38 mW of hold buffers.
* Sizing: setup repair already sizes every cell together before routing.
  Power recovery on paths with slack beyond a margin is tried for the
  combinational 5.3 mW and the 0.57 mW of repair buffers. Expected: a few
  percent of them, 0.1 to 0.3 mW.

Not chosen: gating the SRAM clocks (the SRAM model's share is no measure of
a recovery, and they run ahead of their drivers for hold), moving clock
buffers to LVT (0.10 mW of leakage in all, and the insertion would grow
beyond 5 ps), and the lanes' data registers, which take new data on every
valid cycle in service.


Levers measured before routing
------------------------------

Each lever was measured alone and all together after the clock trees and
their repair (stage ``cts_repair``), before routing, with the workload's
activity of that stage's own netlist (``tools/power_activity.sh``) and the
stage's placement wires (``scripts/power_estimate.tcl``). ``make -j2
lp-levers`` made the table on a clean checkout of ``1c6e73a``: release
2.0's own stage, each layout lever alone on release 2.0's placement
(``make lp-trial LEVERS=...``), the RTL gates alone on release 2.1's
placement with no layout lever, and release 2.1's own stage. On release
2.0's final layout with sign-off's SPEF the estimate gives 16.843 mW
against sign-off's 16.777 (+0.4%), so it tracks sign-off; before routing
it reads placement wires, and release 2.1's stage at 15.289 mW came to
14.877 mW at sign-off, as release 2.0's 17.068 came to 16.776.

.. table:: Logic power after the trees (mW, estimate), with the expected gain and the slack at SS and FF (ps)

   ======================  =======  ======  ======  ======  =======  ==========  ===========
   After the trees         Logic    Clock   Seq.    Comb.   Gain     Expected    Setup, hold
   ======================  =======  ======  ======  ======  =======  ==========  ===========
   release 2.0 (l6)        17.068   3.615   7.235   6.219                        +17.1, +5.3
   tree alone              16.764   3.374   7.240   6.151   -0.304   0.3 to 0.5  +20.9, +5.9
   hold alone              16.912   3.614   7.233   6.065   -0.156   about 0.19  +17.1, +5.4
   sizing alone            17.037   3.615   7.233   6.190   -0.031   0.1 to 0.3  +17.1, +5.3
   RTL gates alone (rtl)   15.837   3.370   6.219   6.249   -1.231   about 1.0   +16.3, +5.0
   all together (lp)       15.289   3.077   6.214   5.998   -1.779               +25.5, +5.1
   ======================  =======  ======  ======  ======  =======  ==========  ===========

Every lever saved power alone and none cost timing that could not be
recovered, so all four went into the release. The RTL gates carry most of
it: 1.02 mW of sequential power, at the gated registers' clock pins, and
0.25 mW in the clock network, whose branches behind the new gates switch
only when their gate opens. The tree lever alone gave 0.30 mW, the low end
of its expected range, and hold repair with the delay cells 0.16 mW
against the 0.19 mW expected. Power recovery beyond 10 ps of setup slack
gave 0.03 mW against the 0.1 to 0.3 mW expected. Together the levers gave
1.78 mW, a little more than the sum of their gains alone (1.72 mW).

Correction (run 97, section Findings V1 and V2 of the review of release
2.1): this table counts the logic alone. With the SRAM model's change
beside it, the layout levers' gains stand as they are, the RTL gates'
netlist adds 0.295 mW to the SRAM model, and the net gains are 0.936 mW
for the RTL gates alone and 1.484 mW for all together.

Layout of release 2.1
---------------------

Release 2.1 is built from synthesis in ``build/lp`` by the flow of release
2.0 with ``flow/lanes6_lp.tcl``: release 2.0's pins from its final DEF, its
outline, columns, grid and spares, and the three layout levers. Three
things needed work to keep it a drop-in.

* The placer moved the bus bridge 25 um west of the fabric clock pin, and
  the fabric tree came 10 ps later than release 2.0's. A region keeps the
  bridge by the pin, where release 2.0's placement had it, 0.54 um clear of
  the spare cluster ``builder_north``: with its east edge 0.03 um closer,
  the spare table's generator moved that cluster by one site and the table
  check failed.
* The tree builder gave the compact bridge three levels, 73.5 ps at SS
  before routing against release 2.0's 62.1. The fabric tree is built by
  hand in release 2.0's two levels: four leaves over the bridge's
  registers, a root by the pin and two leaves behind the bridge's clock
  gate, from the root, leaf and gate leaf cells that bring the mean
  nearest its target with a spread of at most 12 ps.
* The compute tree's mean moved by several ps with any change upstream
  (202 to 217 ps at SS before routing across the settings tried on one
  placement) and fell by 5.0 to 10.6 ps from that stage to the routed
  layout in five builds, so that three builds came 5.4 to 5.8 ps late at
  SS or 5.5 ps early at FF. The tree stage now tries up to eleven cluster and edge
  settings and keeps the first within 1.5 ps of 203.0 ps, and after
  routing ``flow/eco_pads.tcl`` sizes each tree's root buffer again, or
  pads it, where that brings the routed mean nearer release 2.0's. In the
  release build it chose a BUFx24 root for ``clk`` (191.7 ps routed, 195.6
  predicted, 198.0 measured) and a BUFx12f root for ``ahb_hclk`` (62.4,
  60.6 and 60.9 ps).

The release layout (runs 78 and 86) holds 50,596 placed cells with 600
spares, 45,076 at synthesis by sign-off's count, with setup +29.9 ps at
SS and hold +7.6 ps at FF at sign-off. Its insertion means are within 2.1 ps of release 2.0's at
every corner (``make lp-clock-figures``), the floorplan, spare, scan, scan
flush, four-state and SLVT checks pass (SLVT 8.1% of cells), and its
synthesized netlist is proven equivalent to release 2.0's RTL.

Before and after
----------------

Sign-off power at TT of release 2.0 (run 64, streaming run 74) and release
2.1 (run 78, streaming run 79), split by ``make power-classes``; the whole
tables are ``runs/power_l6_lp.txt`` and ``runs/power_l6_lp_stream.txt``.

.. table:: Logic power by class (mW)

   ====================================  =======  =======  =======  =========  =========
   Class (mW)                            2.0      2.1      Change   2.0        2.1
                                                                    stream     stream
   ====================================  =======  =======  =======  =========  =========
   clock buffers and SRAM clock drivers  3.359    2.828    -0.531   3.582      3.176
   clock gates                           0.068    0.082    +0.014   0.069      0.087
   registers' clock pins                 4.004    3.163    -0.841   4.357      3.736
   registers' data                       3.119    2.938    -0.181   3.659      3.525
   combinational logic of synthesis      5.269    5.222    -0.047   6.893      6.867
   hold repair                           0.382    0.106    -0.276   0.405      0.117
   electrical repair                     0.388    0.374    -0.014   0.645      0.619
   timing repair                         0.182    0.159    -0.023   0.298      0.207
   scan enable tree, spares, ties        0.006    0.006    0.000    0.006      0.006
   logic                                 16.776   14.877   -1.899   19.913     18.340
   SRAM model, apart                     24.723   24.995   +0.272   24.797     25.117
   ====================================  =======  =======  =======  =========  =========

.. table:: Logic power by unit (mW)

   ====================  =======  =======  =======  =========  =========
   Unit, logic (mW)      2.0      2.1      Change   2.0        2.1
                                                    stream     stream
   ====================  =======  =======  =======  =========  =========
   six lanes             10.687   10.528   -0.159   14.089     13.962
   u_ingress             1.171    1.201    +0.030   1.224      1.250
   top-level cells       1.054    0.710    -0.344   1.507      1.047
   clock tree, shared    0.845    0.555    -0.290   0.845      0.555
   two builders          1.412    1.359    -0.053   0.334      0.319
   two histograms        1.064    0.284    -0.780   1.338      0.954
   u_regs                0.490    0.174    -0.316   0.527      0.192
   u_bridge, reset       0.053    0.064    +0.011   0.050      0.061
   ====================  =======  =======  =======  =========  =========


By threshold voltage, LVT cells draw 11.09 mW and SLVT cells 3.79 mW
(release 2.0: 12.45 and 4.33 mW); leakage stays 0.10 mW, and no cell
changed its threshold voltage for power. The gated registers save in
service: over the 4,000 streaming cycles the logic falls from 19.913 to
18.340 mW (-1.573 mW, -7.9%), with the register file (-0.335 mW), the
shared tree (-0.290), the histograms (-0.384) and the top-level cells
(-0.460) keeping most of their gains, and hold repair 0.29 mW lower. The 67 clock gates are listed with their
open share in the tables; the lanes' data gates stay open on 77.1% of the
workload, as in release 2.0.

The aim of 14.3 mW is not reached: release 2.1 draws 14.877 mW, 11.3%
below release 2.0. What remains is mostly in the six lanes (10.53 mW), whose
registers and min* networks take new data on every valid cycle in service,
and in the sample input registers, whose data moves on half the cycles;
neither switches without effect on the outputs, so no exact gate can
remove it.

Slack given up
--------------

.. table:: Worst slack at sign-off in the functional mode (runs 64 and 78)

   ============  ===========  ===========  ========
   Slack (ps)    Release 2.0  Release 2.1  Change
   ============  ===========  ===========  ========
   setup, SS     +25.5        +29.9        +4.4
   setup, TT     +159.2       +144.3       -14.9
   setup, FF     +194.6       +183.6       -11.0
   hold, SS      +23.8        +21.8        -2.0
   hold, TT      +13.3        +14.7        +1.4
   hold, FF      +4.2         +7.6         +3.4
   ============  ===========  ===========  ========

Release 2.1 gives up 15 ps of setup at TT and 11 ps at FF, where it keeps
over 140 ps, and gains 4.4 ps at SS. Hold in both modes is at least
+7.6 ps, against release 2.0's +4.2 ps on the bus inputs.

What failed or went unchecked
-----------------------------

* Sizing alone gave 0.03 mW at a margin of 10 ps and nothing at 25 ps.
  Synthesis weighted for power (tried once with the stage estimate before
  its final version) gave about 0.15 mW for 1,455 more cells and 1.3% more
  area, and was not taken.
* BUFx4 in the compute tree's cells: the builder took it for the fabric
  root, which came 6 ps late. A tree of 45 ps edges and 24 registers a
  leaf drew 14.94 mW but came 6.6 ps late at SS after routing (run 75).
* The delay cells free for every repair went onto the scan enable tree
  (364 buffers, one net of 97 loads), and the floorplan check failed its
  scan enable tree; they now serve hold repair alone.
* Building the fabric tree apart with ``-clk_nets`` left the compute
  tree's gated branches without trees (edges of 2,950 ps); the fabric tree
  is taken out and built by hand after the builder instead. Moving the
  bridge's clock gate to the pin spread the fabric registers by 15 to 35
  ps and was not kept.
* The four-state check failed on the first release 2.1 netlist: the lanes'
  stage gate compared unknown stages after reset, so ``llr_data`` stayed
  unknown on 36 samples. The stages are now clocked through the reset.
* Since that change, the equivalence proof gives no verdict on the case
  whose bitmap gate misses the clear (INCONCLUSIVE, exit 2, also after 15
  minutes with the resets named). ``make lp-equivalence-fails`` stays as a
  listed miss outside CI; a case whose configuration gate misses the
  writes of CFG_X is decided (NOT-EQUIVALENT, ``make
  lp-equivalence-config-fails``), and the bench catches the bitmap case
  (13 of 16 runs pass on its sources).
* The fabric tree's registers spread by 18.8 ps at SS, against release
  2.0's 1.6 ps; its mean is held, and its port registers lie within 10.5
  ps of it. Its cause stands in section Findings V1 and V2 of the review
  of release 2.1, with that of the SRAM model's rise.
* Unchecked: glitch power (the activity comes from runs without cell
  delays), the SRAMs' true power (their model and allowance), and each
  lever's gain after routing, which only the release build measured.

Sign-off
--------

Run 78 signed off the release layout of ``1c6e73a`` with ``--record``
(``SIGNOFF PASS rabaul_hdm_l6_lp: 29 passed``, record not compared) and
wrote its figures to ``runs/signoff.csv``. A clean checkout of ``fcd086c``
on an empty build folder then ran ``make signoff-l6-lp``, which built
release 2.0's layout for the pins and release 2.1 from its sources and
ended with ``SIGNOFF PASS rabaul_hdm_l6_lp: 30 passed`` (run 86, every
figure equal to run 78's), and ``--release`` passed the same (run 87). The
same checkout signed off release 2.0 again with ``make signoff-l6`` (run
88: ``SIGNOFF PASS rabaul_hdm_l6: 29 passed``, setup +25.5 ps, hold +4.2
ps, 73.499 mW, 7,009.9 um2, as in run 64), so the flow's changes leave
release 2.0's layout as it was. A second clean checkout of ``fcd086c``
signed off releases 1.0 to 1.4.1 and the metal-only proof again with their
recorded figures (runs 89 to 94). ``runs/signoff_excerpt_lp.txt`` holds
the verdicts and the project's checks of run 86.

Findings V1 and V2 of the review of release 2.1
-----------------------------------------------

Two figures of release 2.1's record had no cause: the SRAM model's power
rose by 0.272 mW (finding V1) and the fabric tree's registers spread by
18.8 ps at SS (finding V2). Both releases' final layouts were built again
on a clean checkout of ``d6710af`` with an empty build folder: ``make
signoff-l6-lp`` built release 2.0's layout for the pins and release 2.1's
and signed release 2.1 off (run 95: ``SIGNOFF PASS rabaul_hdm_l6_lp: 29
passed``, every figure as in run 86; the lock check does not apply in a
checkout outside the project's folder), and sign-off's power check ran
alone on release 2.0's layout (run 96: 73.499 mW, as in run 64).

The SRAM model's power (V1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sram-pins`` measures every SRAM pin of both runs in a timing
session of each (``scripts/sram_pins.tcl``) with the run's own Liberty
list and SRAM model, final layout, TT parasitics, port loads and the
workload's activity: it checks first that each SRAM draws the run's
figure, writes each pin's toggle rate, duty, transition, the capacitance
of its net (wire and pins) and the cells on it, and then silences each
group of like-named pins on every SRAM at once to measure that group's
share as the power check computes it. ``scripts/sram_pins.py`` puts each
pin in a class (clock, address, chip and write enable, data in, read data
out), checks each group's share against the model's energy and the pins'
activity (or half C V squared for the read data), and fails on a pin
that no class holds (``make sram-pins-fails``, on
``tests/cases/sram_pins_unknown.tsv``, in CI). The whole tables are
``runs/sram_pins_l6_lp.txt`` (runs 96 and 95, run 98; ``make sram-pins`` on
a clean checkout of ``49b0cbc`` gave the same tables, run 100).

.. table:: SRAM model power by pin class, all eight SRAMs (mW, runs 96 and 95)

   ==========================  ===========  ===========  ========
   Class                       Release 2.0  Release 2.1  Change
   ==========================  ===========  ===========  ========
   clock                       22.869       22.869       0.000
   address                     0.000        0.000        0.000
   chip and write enable       0.008        0.008        0.000
   data in                     0.000        0.000        0.000
   read data out (switching)   0.815        1.087        +0.272
   leakage                     1.031        1.031        0.000
   SRAM model                  24.723       24.995       +0.272
   ==========================  ===========  ===========  ========

Address and data-in read 0.000 mW because the SRAM model gives their
energy on the ``addr_in`` and ``wd_in`` buses, which the power check does
not apply to the bits; the tables keep the model's figure for them apart
(0.497 mW for the eight SRAMs in both releases, not in the model's
total), and the checks of ``scripts/sram_pins.py`` accept a zero share
only for such a bus. It is the same in both releases and leaves the
comparison as it is.

Every pin of every SRAM toggles at the same rate in both releases (the
same bench and the same values at the SRAMs), and the model's energy does
not depend on the transition, so clock, address, enable and data-in power
are equal to the microwatt; the drivers of those pins changed (release
2.1's sizing and repair), and their slower or faster edges change nothing
in the model. The whole rise is the switching of the read data nets,
which the power check books to the SRAM that drives them: the lane SRAMs'
read nets average 18.3 fF in release 2.1 against 13.8 fF (wire 17.0
against 12.4 fF, pins 1.3 and 1.4 fF), at 0.29 toggles a cycle. The
six lane SRAMs rise by 0.014 to 0.078 mW; the read pins of largest change
went from 4 to 12 fF of wire to 27 to 33 fF.

Those nets run from each lane SRAM to its lane's word register and to the
register file's table read-back, the multiplexer that selects one lane's
or histogram's word for a bus read. Synthesis maps its first level in
gates of three products (AO332, AO222), each of which reads one bit of
two or three SRAMs, and release 2.1's synthesis grouped the lanes
otherwise than release 2.0's:

.. table:: Gates on the lane SRAMs' read data nets, by the lanes that each reads (runs 96 and 95)

   ================================  ===========  ===========
   Lanes read by one gate            Release 2.0  Release 2.1
   ================================  ===========  ===========
   0, 1 and 2                        128
   4 and 5                           128
   3                                 112
   0, 4 and 5                                     96
   1, 2 and 3                                     96
   1, 2 and 4                                     32
   3 and 5                                        28
   0                                              28
   ================================  ===========  ===========

Lanes 0 to 2 stand in the west of the floorplan and lanes 3 to 5 in the
east, so lane 0 and lanes 4 and 5 are at opposite ends of the block. A
gate that reads lanes 0, 4 and 5 must sit far from at least one of them, and the placer put release 2.1's read-back
gates by the register file, so that the long wires are now on the SRAMs'
side: lane 0's read nets carry the most wire, and its SRAM the largest
rise (+0.078 mW). The read data's activity is the same in both releases;
the capacitance is all of the change.

What the read paths cost together: the read data's switching, the gates
on the read data nets and the rest of their fan-out up to the registers.

.. table:: Read paths of all eight SRAMs (mW, runs 96 and 95)

   ===================================  ===========  ===========  ========
   Part                                 Release 2.0  Release 2.1  Change
   ===================================  ===========  ===========  ========
   read data switching (SRAM model)     0.815        1.087        +0.272
   gates on the read data nets (logic)  0.188        0.110        -0.079
   rest of the fan-out (logic)          0.194        0.181        -0.013
   read paths                           1.197        1.377        +0.180
   ===================================  ===========  ===========  ========

So 0.092 mW of release 2.1's logic fall lies on these paths, most of it
in the read-back gates, whose outputs are now short while their inputs
hang on long wires: that part is a shift of switching from the gates'
nets onto the SRAMs' read nets. The read paths lost 0.180 mW net: the
logic saved 0.092 mW on them and the SRAM model gained 0.272 mW.
Booked as logic, the whole rise would bring release 2.1's logic to
15.149 mW; the shift alone, 0.092 mW, to 14.969 mW, under the goal.

Each lever's net gain
~~~~~~~~~~~~~~~~~~~~~

The lever trials give the SRAM model's power beside the logic's (``make
-j2 lp-levers`` on the clean checkout of ``d6710af``, run 97, estimate
after the trees; every logic figure equals the table above from
``1c6e73a``). This is the corrected lever table:

.. table:: Each lever's gain with the SRAM model's change (mW, estimate after the trees, run 97)

   ======================  =======  =======  =======  ======  ======  ======
   After the trees         Logic    SRAM     Total    Logic   SRAM    Net
                                    model             gain    change  gain
   ======================  =======  =======  =======  ======  ======  ======
   release 2.0 (l6)        17.068   24.840   41.908
   tree alone              16.764   24.840   41.604   -0.304  0.000   -0.304
   hold alone              16.912   24.840   41.752   -0.156  0.000   -0.156
   sizing alone            17.037   24.840   41.877   -0.031  0.000   -0.031
   RTL gates alone (rtl)   15.837   25.135   40.972   -1.231  +0.295  -0.936
   all together (lp)       15.289   25.135   40.424   -1.779  +0.295  -1.484
   ======================  =======  =======  =======  ======  ======  ======

The layout levers leave the SRAM model's power as it is to the microwatt
on release 2.0's placement: the tree lever touches no SRAM clock pin (the
SRAMs keep their own drivers), hold repair and sizing change drivers and
edges that the model does not charge. The whole SRAM change comes with
release 2.1's netlist, in the RTL gates' trial (+0.295 mW before routing,
+0.272 mW at sign-off), because synthesis of the new sources regrouped the
read-back; no clock gate stands on a read data net. Every lever's net
gain is a gain, the RTL gates' 0.936 mW instead of 1.231 mW.

A trial that takes the loss off the read nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-readback-trial`` builds release 2.1 with ``lp/trials/readback.patch``
and ``flow/lanes6_lp_readback.tcl``: the read-back selects each
polarization's lanes apart, in nets that synthesis keeps, so that each
first-level gate reads lanes side by side, and selects a lane's word only
while the data words capture (``mem_capture``) or scan is enabled, so
those gates hold still in service. Selection by polarization alone would
move the loss back into the logic: in service the read-back's target
rests on lane 0 (``command_target`` is zero for at least three quarters
of the workload, by its bits' duty in the run's activity), so the
selected lane's word passes through the read-back on every read and its
gates' outputs switch as often as the SRAM pins.

A clean checkout of ``9710cfe`` ran ``make lp-readback-trial`` (run 101;
its power check ran again under the configuration of ``20b0323``, which
sign-off had refused at first for setting an included configuration's
files again). Its figures beside release 2.1's (run 95), all from the
flow's timing and sign-off's power check alone:

.. table:: The read-back trial against release 2.1 (runs 101 and 95)

   =================================  ===================  ===================  ========
   Figure                             Release 2.1          Trial                Change
   =================================  ===================  ===================  ========
   logic power on the workload (mW)   14.877               14.966               +0.090
   SRAM model (mW)                    24.995               24.699               -0.295
   whole block on the workload (mW)   71.871               71.666               -0.206
   leakage (mW)                       1.128                1.158                +0.030
   placed cells                       50,596               51,079               +483
   setup at SS, flow timing (ps)      +24.1                +22.3
   hold at FF, flow timing (ps)       +8.2                 +7.5
   clk mean at SS, TT, FF (ps)        198.0, 150.4, 124.9  198.4, 150.8, 125.4
   hclk mean at SS, TT, FF (ps)       60.9, 45.6, 37.1     57.9, 43.7, 35.9
   hclk spread at SS (ps)             18.8                 2.9
   =================================  ===================  ===================  ========

.. table:: Read paths of the trial against release 2.1 (mW, runs 101 and 95; runs/sram_pins_readback.txt)

   ===================================  ===========  ===========  ========
   Part                                 Release 2.1  Trial        Change
   ===================================  ===========  ===========  ========
   read data switching (SRAM model)     1.087        0.791        -0.295
   gates on the read data nets (logic)  0.110        0.055        -0.054
   rest of the fan-out (logic)          0.181        0.156        -0.025
   read paths                           1.377        1.002        -0.375
   ===================================  ===========  ===========  ========

Each of the trial's first-level gates reads one polarization's three
lanes (128 for lanes 0 to 2, 128 for lanes 3 to 5), and its read paths
cost 0.195 mW less than release 2.0's (1.197 mW).

The trial takes the loss off the read nets: the SRAM model comes back
below release 2.0's 24.723 mW, and the whole block draws 0.206 mW less
than release 2.1, with logic 0.13 mW under the 15.1 mW goal and every
mean insertion within 2.5 ps of release 2.0's. Its logic rises by 0.090
mW, the read-back's extra gates (483 more cells, 0.030 mW of it
leakage).

``make lp-readback-equivalence`` (run 102) ends INCONCLUSIVE (exit 2)
after 11.3 minutes, having found no relation between the two designs'
registers (``tools/logs/lp_readback_equivalence.txt``): the proof has to
see that the data words take the read-back's value only
while their clock runs, which the trial's selection now depends on. Its
first form, selected only while ``mem_capture`` is set, was decided
NOT-EQUIVALENT on a build that was not kept, since the data words' clock
also runs while ``scan_en`` is set in the netlist before scan, and the
word read then differs; the committed form selects in both. An undecided
proof is no pass, so the trial cannot be a release.

The fabric tree's spread (V2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make l6-tree-hclk`` and ``make lp-tree-hclk`` report each node of the
fabric tree on the timing stage's extracted wires at SS
(``flow/tree_report.tcl``), and ``scripts/tree_summary.py`` writes the
tables in ``runs/tree_hclk.txt`` (run 98).

.. table:: Fabric tree at SS, node by node (run 98)

   ============================  ======================  =====================  ======================
   Node                          Release 2.0             Release 2.1            Loads
   ============================  ======================  =====================  ======================
   root                          BUFx8, 5.1 to 34.0 ps   BUFx12f, 9.4 to 29.9   4 leaves
   bridge read gate              ICGx1, 5.1 to 30.5 ps   ICGx1, 10.3 to 38.1    2 gate leaves
   free leaves                   3 BUFx16f, 58.6 to      4 BUFx16f, 52.2 to     17 or 18 registers
                                 59.2 ps                 56.2 ps                (2.1: 13 or 14)
   gate leaves                   2 BUFx8, 59.7 and 60.0  2 BUFx8, 68.5 and      16 or 17 loads
                                 ps                      69.7 ps
   free registers (53)           58.9 to 59.9 ps         52.6 to 57.7 ps
   gated registers (32)          60.0 to 60.5 ps         68.9 to 71.4 ps
   ============================  ======================  =====================  ======================

The spread is between the two branches, not within a leaf (each leaf's
registers lie within 0.9 ps of each other in release 2.1). In release
2.0 the bridge's read gate stood 4.0 um from the root by the pin, and the
gate with its BUFx8 leaves matched the root with its BUFx16f leaves. In
release 2.1 the placer put the gate 10.4 um from the root, beside the
gated registers, whose leaves stand 6 to 8 um further west and 3 to 4 um
further south than release 2.0's (the bridge region): the gate sees the
clock 5.2 ps later and, with longer leaf wires (2.7 and 4.5 fF against 2.4
and 2.0 fF), takes 2.4 ps longer, so the gated branch came 9 to 10 ps
later than release 2.0's. The
hand tree chooses its cells for the mean with up to 12 ps of spread
before routing, and every one of its 24 combinations had the gated branch
late (7.7 to 28.6 ps of spread); it kept a BUFx6f root (12.2 ps), and after
routing ``flow/eco_pads.tcl`` gave the root a BUFx12f to bring the mean
from 62.4 to 60.9 ps, which moved the 53 free registers alone 4 ps
earlier. The mean held; the spread is the price of holding it with a gate
that could not be sped up.

The trial's tree sizes the read gate with the other cells (ICGx1 to
ICGx4) and bounds the spread at 2 ps before routing, and its root keeps
its size after routing beside the gate. A larger gate drives its two
leaves sooner.

In the trial (run 101) the tree kept an ICGx4 read gate with a BUFx8
root, BUFx16f leaves and BUFx8 gate leaves, release 2.0's cells but the
gate: the gated branch arrives at 56.0 to 58.0 ps and the free one at
57.7 to 58.9 ps, a spread of 2.9 ps at SS (3.6 ps before routing, the
nearest to both the mean and the 2 ps bound of the 64 tried). The gate
can be brought level with the free branch, but this trial stops 1.3 ps
short of release 2.0's 1.6 ps: its choice weighs the mean's distance
from its target as much as the spread beyond the bound.

Release 2.1.1
~~~~~~~~~~~~~

Release 2.1.1 is not built, and release 2.1's layout stands:

* No lever loses net. The layout levers change the SRAM model by 0.000 mW
  on release 2.0's placement, and the RTL gates' netlist adds 0.295 mW
  there against 1.231 mW of logic saved (run 97). No lever acts on the
  read data nets, where all of the SRAM model's rise lies.
* The read paths lost 0.180 mW net with release 2.1's netlist (runs 96
  and 95), of which 0.092 mW of the logic fall is a shift into the SRAM
  model. Counted with the shift, release 2.1's logic is 14.969 mW, under
  the 15.1 mW goal; its total is 71.871 mW against release 2.0's 73.499.
* The trial that takes the loss off the read nets (run 101) draws 0.206
  mW less in all, but its proof gives no verdict (run 102), and its
  fabric tree, 2.9 ps at SS, is still wider than release 2.0's 1.6 ps.

The fabric tree of release 2.1 therefore keeps its 18.8 ps at SS, within
the port-skew bound and with its mean 1.1 ps from release 2.0's. A later
release that takes the read-back trial needs its proof decided first, and
a tree choice that puts the spread ahead of the mean.
