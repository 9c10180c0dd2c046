============================
Rabaul-HDM integration notes
============================

Rabaul-HDM is delivered as one hard block, ``rabaul_hdm``, in ASAP7. It holds
six SRAM macros and 39,465 placed cells, and the DSP carries
60 instances of it. These notes give what you need to place, connect, power and
time the block in the chip. Its ports and registers are described in the
Rabaul-HDM Interface.

Views
-----

Run ``make views`` in a clean checkout of the block's repository. It builds
the layout and writes every view below into ``build/views``, reporting each
file as it is written. The figures in these notes come from run 11 of the run
records (commit ``63a8006``, record Closure on the frozen outline), whose
views were built by that command. The README states whether the views come
from a signed-off run.

These notes describe release 1.0 unless a figure names release 1.1. For
release 1.1, ``make rev11-views`` builds the same set of views from the
ECO's layout into ``build/rev11/views``. The ports, pins, outline, supply
pins and budgets do not change; what does is listed in section Release 1.1.

.. table:: Delivered views

   ==============================  ==============================================
   File                            Contents
   ==============================  ==============================================
   ``rabaul_hdm.gds``              full layout with the standard cells merged in.
                                   The kit has no layout for the SRAM macro, so
                                   its instances are placed without contents.
   ``rabaul_hdm.v``                sign-off netlist, with ``fakeram_256x128``
                                   instances
   ``rabaul_hdm.lef``              outline, signal pins, supply pins on M9 and
                                   obstructions (see Power)
   ``rabaul_hdm_SS.spef``,         routed parasitics, one file a corner. The kit
   ``_TT.spef``, ``_FF.spef``      has one extraction rule set, so the three
                                   files hold the same values.
   ``rabaul_hdm_func_SS.lib``,     boundary timing of the functional mode at SS
   ``_TT.lib``, ``_FF.lib``        (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
   ``rabaul_hdm_shift_SS.lib``,    boundary timing of scan shift, with
   ``_TT.lib``, ``_FF.lib``        ``scan_en`` and ``test_mode`` at 1
   ``rabaul_hdm_func.sdc``,        the block's constraints as read, one file a
   ``rabaul_hdm_shift.sdc``        mode
   ==============================  ==============================================

Each timing view is written in a session of its own with one corner loaded,
from the block's constraints without their driving cells, so the clock port's
driver is not counted into every arc. Path exceptions with ``-through`` or
``-to`` are left out of a timing view, which makes the view pessimistic for
the crossing paths but not for the port paths. No boundary path passes
through an SRAM, so the Liberty arcs do not depend on the macro model. The
internal paths at the SRAMs rest on a typical-only macro model with a 10%
derate, so their slack figures are estimates.

Outline and pins
----------------

The outline is a 5:4 rectangle, fixed from the measured cell area of the scan
netlist. The die is 159.462 um by 127.980 um, and its derivation is given in
the Rabaul-HDM Specification, section Floorplan. Each group of pins sits on
the side that faces its partner in the data flow.

.. table:: Pins by side

   =====  ==========================================  ====  ==================
   Side   Ports                                       Pins  Placed
   =====  ==========================================  ====  ==================
   west   ``smp_valid``, ``smp_data``, ``smp_dec``    81    within the bands
   east   ``llr_valid``, ``llr_data``                 97    within the bands
   north  the twelve ``ahb_*`` ports                  88    over the register
                                                            file
   south  ``clk``, ``rst_n``, ``scan_en``,            20
          ``test_mode``, ``scan_in``, ``scan_out``
   =====  ==========================================  ====  ==================

The pin layers and positions are given in the LEF. Signals inside the block
use M2 to M7 and its power grid uses M1, M2 and M9. The LEF obstructs M1 to
M8 over the whole block and M9 everywhere but the supply pins, so no chip
signal may cross the block.

Clocks and resets
-----------------

.. table:: Clocks

   ============  ========  ==================================  ===============
   Port          SDC name  Functional mode                     Scan shift
   ============  ========  ==================================  ===============
   ``clk``       ``clk``   941 ps                              10 ns
   ``ahb_hclk``  ``hclk``  2.5 ns, asynchronous to ``clk``     10 ns
   ============  ========  ==================================  ===============

No clock is divided inside the block and no generated clock leaves it. Every
crossing between the two clocks goes through a synchronizer or carries data
held stable by the four-phase handshake, so the chip needs no timing between
the two domains of this block. In scan shift both clocks are driven from the
tester's one clock, and the block times the step from the fabric flops to the
compute flops itself.

The insertion delay from each clock port to the registers is carried in the
timing views. Balance the chip's clock to the mean in the table, which the
block's port budgets count from.

.. table:: Clock insertion, run 11

   ============  ======  =========  ===============  ======  ==============
   Clock         Corner  Registers  Insertion (ps)   Mean    Port registers
                                                     (ps)    from the mean
   ============  ======  =========  ===============  ======  ==============
   ``clk``       SS      5,122      205.8 to 233.2   217.8   12.0 ps
   ``clk``       TT      5,122      150.7 to 170.5   160.1   9.4 ps
   ``clk``       FF      5,122      119.3 to 136.4   127.8   8.6 ps
   ``ahb_hclk``  SS      85         65.1 to 77.1     69.7    7.4 ps
   ``ahb_hclk``  TT      85         47.6 to 56.2     51.0    5.2 ps
   ``ahb_hclk``  FF      85         37.4 to 44.4     40.3    4.1 ps
   ============  ======  =========  ===============  ======  ==============

``rst_n`` may be asserted and released at any time, because it is synchronized
inside. ``ahb_hresetn`` follows AMBA and must be released on a rising edge of
``ahb_hclk``. Both clocks must run while either reset is asserted, for at
least the lengths given in the Rabaul-HDM Interface, section Resets. In
functional mode tie ``test_mode`` and ``scan_en`` low.

Scan
----

Every flop is on one of eight chains, ``scan_in[k]`` to ``scan_out[k]``. In
scan shift set ``scan_en`` and ``test_mode`` high and run both clocks at 10
ns. ``test_mode`` also hands the compute reset straight to ``rst_n``, so drive
``rst_n`` synchronously to ``clk`` in test, and hold it low for 11 cycles as
in functional mode, because a shorter pulse can let a bus transfer be served
after it ended with ERROR (design review row Y3). The chains hold 650 or 651
flops each and are stitched by location after placement. One chain starts with
the 85 flops on ``ahb_hclk`` and crosses to ``clk`` through a lockup latch
that is open while ``ahb_hclk`` is low. The delivered netlist gives the order.
Time shift at the chip with the shift timing views and
``rabaul_hdm_shift.sdc``. The block's own shift timing has +4,850.9 ps of
setup slack at SS and +9.4 ps of hold slack at FF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are nine M9 straps of each net, 0.456 um wide, running the
height of the core, two over every SRAM column and every street. The block
has no M8 shapes apart from the via stacks under its straps. Reach the pins
from above. Run your grid's horizontal straps of each net on the Pad layer
across the block and drop V9 cuts onto every M9 pin of the same net that
they cross. Feed each pin at points at most 12 um apart along it, because the
pins are thin (0.401 ohm per square) and carry up to 12.3 mA each.

The static drop limit of 3% per rail (21 mV at 0.7 V) is shared between the
chip and the block, because their drops add.

.. table:: Block current and drop, run 11

   ==========================================  ==================================
   Figure                                      Value
   ==========================================  ==================================
   power on the sustained workload             54.8 mW (estimate), in its parts
                                               below
   SRAM address and data-in energy             0.375 mW, not booked (run 106)
   current per rail                            78.3 mA (estimate)
   current per M9 pin                          1.9 to 12.3 mA, the most on the
                                               pins over SRAM columns
   current per via stack                       43 uA mean, 94 uA largest
   block drop, pins fed over their length      1.59% VSS, 1.23% VDD (estimate)
   drop along a pin between feeds 12 um apart  at most 1.5 mV, 0.22%
   block share                                 1.81%, 12.7 mV
   left to the chip at the block's pins        1.19%, 8.3 mV
   ==========================================  ==================================

Power in parts
~~~~~~~~~~~~~~

Sign-off takes each SRAM at the power of its model on the workload plus
the 4 mW that the statement of work sets for each instance, and judges the
drop at that sum. The parts below are split from the sign-off power report
by ``scripts/power_parts.py``, on the workload at TT (0.7 V), for release
1.0 (run 20) and release 1.1 (run 21). They are estimates, since the SRAM's
view is typical only and the activity comes from a run without cell
delays.

.. table:: Block power in parts

   ==============================================  ============  ============
   Part                                            Release 1.0   Release 1.1
   ==============================================  ============  ============
   logic, dynamic (cells, clock tree included)     12.12 mW      12.21 mW
   logic, leakage                                  0.05 mW       0.05 mW
   six SRAMs by their model, dynamic               17.84 mW      17.84 mW
   six SRAMs by their model, leakage               0.77 mW       0.77 mW
   six SRAMs, 4 mW each by the statement of work   24.00 mW      24.00 mW
   six SRAMs, address and data-in buses            0.375 mW,     not booked,
                                                   not booked    not measured
   total                                           54.79 mW      54.88 mW
   each SRAM as sign-off takes it                  7.00 to       7.00 to
                                                   7.17 mW       7.17 mW
   current per SRAM at which the drop is judged    10.0 to       10.0 to
                                                   10.25 mA      10.25 mA
   static drop                                     1.59%         1.59%
   ==============================================  ============  ============

The six SRAMs therefore take 42.6 mW of the block's 54.8 mW: 18.6 mW from
their model (3.0 to 3.2 mW each, the lane tables above the histograms) and
24 mW of allowance. A chip budget that already counts 4 mW per SRAM should
add only the model's part.

Sign-off's power check leaves out the SRAM model's energy on the address
and data-in buses (``addr_in`` and ``wd_in``). The model gives that energy
for each bus as a whole, and the check applies none of it to the bus's
bits, so no power figure in these notes holds it. It was measured for
releases 2.0 and 2.1 at 0.497 mW for the eight SRAMs of either release
(``make sram-pins``, run 98, on the power checks of runs 96 and 95), and
for releases 1.0 and 1.4 at 0.375 and 0.437 mW for their six (``make
sram-pins-4lanes``, run 106, on sign-off runs 103 and 105). Releases 1.1 to
1.3 were not measured, and release 1.4.1 has release 1.4's layout. If your
chip budget takes the block's figure, add this energy to it.

The drop along a pin is that of a uniformly loaded strap fed at both ends,
the pin's current per micron times its resistance per micron times the
square of the feed pitch over eight. The drop map of the block is shown in
the run record Closure on the frozen outline.

Timing budgets
--------------

The block is timed against the budgets below at SS with 5% OCV. After routing and
extraction it meets them with +33.5 ps of setup slack at SS and +9.4 ps of
hold slack at FF (run 11). The chip must keep the partners' side of each
budget, counted from the mean clock arrival in the table of clock insertion.

.. table:: Port budgets

   ===================  ======  ==============================================
   Ports                Side    Budget
   ===================  ======  ==============================================
   ``smp_*``            west    input delay 612 ps (65% of the period), from
                                carrier recovery's phase rotator
   ``llr_*``            east    output delay 376 ps, to the FEC decoder
   ``ahb_*``            north   input and output delay 1.0 ns each, against
                                ``ahb_hclk``
   ``scan_*``           south   40% of the period each way
   every port, shift    all     40% of the 10 ns period each way
   ===================  ======  ==============================================

Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output as
driving 4 fF. The clock uncertainty is 28 ps for setup on ``clk``, 75 ps for
setup on ``hclk`` and in scan shift, and 8 ps for hold throughout.

The samples go straight into the port registers and the LLRs leave straight
from the output register, so neither port has logic between pin and flop.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed block of release 1.0 (run
record Release 1.1). Each lane carries the shift with its sample, and
``ID`` reads 0x48441104. Pins, pin order, outline, supply pins, the LEF's
obstructions and the port budgets are those of release 1.0, and no cell of
release 1.0 moved or changed size. What differs for the integrator:

.. table:: Figures of release 1.1, run 21

   ==================================  =========================================
   Figure                              Value
   ==================================  =========================================
   placed cells                        39,615 (193 added, 43 removed)
   scan chains                         chain 0 656 flops, chains 1 to 7 657
   setup slack, func, SS               +33.3 ps
   hold slack, FF, both modes          +5.7 ps
   ``clk`` registers, insertion        5,170; SS 205.8 to 233.2 ps, mean 217.9;
                                       TT 150.7 to 170.5, mean 160.2; FF 119.3
                                       to 136.7, mean 127.9
   ``ahb_hclk`` insertion              as release 1.0
   power on the workload               54.9 mW (estimate), parts in section
                                       Power in parts
   SRAM address and data-in energy     not booked by sign-off, not measured
   static drop                         1.59% (estimate)
   ==================================  =========================================

The insertion figures come from the project's own timing of the ECO layout
(``make rev11-timing``); the mean moved by 0.1 ps against release 1.0, so a
chip balanced to release 1.0 needs no change.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz speed grade of release 1.1 (run record Release
1.2). It drops into the place of release 1.1: the function, ``ID``
(0x48441104), pins, pin places and pin order, outline, supply pins, layers
and port budgets in picoseconds are the same, and sign-off's frozen check
holds its pins, pin order and outline equal to the release 1.0 layout.
Everything inside the outline was built again, so its timing views, clock
insertion, power and drop are its own. ``make grade-views`` writes its
views to ``build/1g25/views``, in the same set as release 1.0's.

.. table:: Figures of release 1.2, run 32

   ==================================  =========================================
   Figure                              Value
   ==================================  =========================================
   ``clk`` period                      800 ps at SS 0.63 V 100 C, the same 28
                                       ps setup and 8 ps hold uncertainty
   minimum ``rst_n``                   13 ``clk`` cycles (10.4 ns)
   placed cells                        41,815, 22.1% of them SLVT
   scan chains                         chains 0 to 6 657 flops, chain 7 658
   setup slack, func, SS               +3.6 ps, on the sample inputs
   hold slack, FF, both modes          +6.0 ps, on bus inputs
   power on the workload               65.6 mW (estimate), in its parts below
   SRAM address and data-in energy     not booked by sign-off, not measured
   static drop                         2.64% VSS, 1.93% VDD (estimate)
   ==================================  =========================================

The grade's clock tree is built from SLVT buffers, so its insertion is
shorter than release 1.1's at every corner. Balance the chip's clock to
the grade's means. A chip balanced to release 1.1 sees the difference as
skew on every port path, 31.8 ps at SS.

.. table:: Clock insertion of release 1.2 beside release 1.1

   ============  ======  =========  ===============  =======  ===========  =====================
   Clock         Corner  Registers  Insertion (ps)   Mean     Mean of 1.1  Port registers from
                                                     (ps)     (ps)         the mean
   ============  ======  =========  ===============  =======  ===========  =====================
   ``clk``       SS      5,172      176.7 to 197.9   186.1    217.9        6.3 ps
   ``clk``       TT      5,172      132.9 to 149.1   140.8    160.2        5.6 ps
   ``clk``       FF      5,172      109.4 to 125.6   116.6    127.9        5.9 ps
   ``ahb_hclk``  SS      85         57.6 to 60.5     58.9     69.7         1.7 ps
   ``ahb_hclk``  TT      85         42.9 to 45.1     44.0     51.0         1.1 ps
   ``ahb_hclk``  FF      85         33.9 to 37.5     35.9     40.3         1.9 ps
   ============  ======  =========  ===============  =======  ===========  =====================

The insertion figures come from the project's own timing of the grade's
final layout (``make grade-timing``), one corner a session, as release
1.1's came from ``make rev11-timing``.

Power rises with the clock, with the SLVT share and with the SRAMs, which
sign-off takes at 4.71 mW each (the statement of work's 4 mW scaled with the
clock) on top of their model. The parts are split by
``scripts/power_parts.py`` from the sign-off power of run 28, on the
workload at TT.

.. table:: Block power of release 1.2 in parts

   ==============================================  ============  ============
   Part                                            Release 1.1   Release 1.2
   ==============================================  ============  ============
   logic, dynamic (cells, clock tree included)     12.21 mW      15.44 mW
   logic, leakage                                  0.05 mW       0.14 mW
   six SRAMs by their model, dynamic               17.84 mW      20.98 mW
   six SRAMs by their model, leakage               0.77 mW       0.77 mW
   six SRAMs, allowance of the limits              24.00 mW      28.26 mW
   six SRAMs, address and data-in buses            not booked,   not booked,
                                                   not measured  not measured
   total                                           54.88 mW      65.59 mW
   each SRAM as sign-off takes it                  7.00 to       8.22 to
                                                   7.17 mW       8.40 mW
   current per SRAM at which the drop is judged    10.0 to       11.74 to
                                                   10.25 mA      12.00 mA
   ==============================================  ============  ============

The grade draws 20% more current than release 1.1, so the block takes a
larger share of the 3% and leaves the chip less. Feed each M9 pin at points
at most 6 um apart, not 12: the drop along a pin falls with the square of
the feed pitch.

.. table:: Block current and drop of release 1.2, run 28

   ==========================================  ==================================
   Figure                                      Value
   ==========================================  ==================================
   current per rail                            93.7 mA (estimate)
   current per M9 pin                          2.5 to 15.0 mA, the most on the
                                               pins over SRAM columns
   current per via stack                       52 uA mean, 110 uA largest
   block drop, pins fed over their length      2.64% VSS, 1.93% VDD (estimate)
   drop along a pin between feeds 6 um apart   at most 0.47 mV, 0.07%
   block share                                 2.71%, 19.0 mV
   left to the chip at the block's pins        0.29%, 2.0 mV
   ==========================================  ==================================

With feeds 12 um apart, as for release 1.1, the drop along a pin would be
1.9 mV (0.27%) and the chip would keep 0.09%. A chip grid built to release
1.1's share of 1.19% would break the 3% limit under the grade.

Release 1.3
-----------

Release 1.3 is the grade built again as the tape-out base (run record
Release 1.3). It replaces release 1.2 in the same place: function, ``ID``
(0x48441104), pins, pin places and order, outline, layers, port budgets
and the M9 supply pins are the same. ``make base-views`` writes its views
to ``build/base/views``. Its grid takes a smaller share of the drop, it
holds spare cells, and its ``REVISION`` field can be set by a metal-only
change.

.. table:: Figures of release 1.3, run 41

   ==================================  =========================================
   Figure                              Value
   ==================================  =========================================
   ``clk`` period                      800 ps at SS, as release 1.2
   minimum ``rst_n``                   13 ``clk`` cycles (10.4 ns)
   placed cells                        41,940, 23.1% of them SLVT, 456 of them
                                       spares
   scan chains                         chains 0 to 6 657 flops, chain 7 658;
                                       the 76 spare flops are on no chain
   setup slack, func, SS               +8.5 ps, on the sample inputs
   hold slack, FF, both modes          +5.2 ps, on bus inputs
   power on the workload               65.7 mW (estimate), 0.15 mW of it
                                       logic leakage
   SRAM address and data-in energy     not booked by sign-off, not measured
   static drop                         0.71% VDD, 0.71% VSS (estimate)
   ==================================  =========================================

.. table:: Clock insertion of release 1.3 beside release 1.2

   ============  ======  =========  ===============  =======  ===========  =====================
   Clock         Corner  Registers  Insertion (ps)   Mean     Mean of 1.2  Port registers from
                                                     (ps)     (ps)         the mean
   ============  ======  =========  ===============  =======  ===========  =====================
   ``clk``       SS      5,172      175.0 to 197.9   187.4    186.1        10.6 ps
   ``clk``       TT      5,172      133.5 to 149.3   142.4    140.8        7.9 ps
   ``clk``       FF      5,172      108.2 to 124.3   118.3    116.6        8.8 ps
   ``ahb_hclk``  SS      85         62.8 to 70.6     66.3     58.9         4.4 ps
   ``ahb_hclk``  TT      85         47.7 to 52.4     50.0     44.0         2.4 ps
   ``ahb_hclk``  FF      85         39.5 to 42.4     41.1     35.9         1.5 ps
   ============  ======  =========  ===============  =======  ===========  =====================

The means of ``clk`` lie within 1.7 ps of release 1.2's, so a chip balanced
to release 1.2 needs no change for it. ``ahb_hclk`` arrives 5 to 7 ps
later, which the bus's 1 ns budgets absorb. The figures come from ``make
base-timing``, one corner a session.

Supply split
~~~~~~~~~~~~

The base feeds its rails from the same M9 pins through a mesh below them:
M8 straps 0.36 um wide over rails of their own net join the pins, and M7
straps at most 6 um apart stack down to every rail. The block keeps M8 to
itself, as the abstract's M8 obstruction already said, so the chip still
reaches the pins from the Pad layer with V9 cuts. A chip grid built for
release 1.1, with feeds 12 um apart along each pin, now serves the grade.

.. table:: Block current and drop of release 1.3, run 41

   ============================================  ==================================
   Figure                                        Value
   ============================================  ==================================
   current per rail                              93.9 mA (estimate)
   current per M9 pin, VDD                       2.3 to 14.0 mA, the most on the
                                                 pins over SRAM columns
   current per M9 pin, VSS                       2.2 to 14.6 mA
   current per stack from the M9 pins            52 uA mean, 138 uA largest
   block drop, pins fed over their length        0.71% VDD (4.95 mV), 0.71% VSS
                                                 (4.99 mV), estimate
   drop along a pin between feeds 12 um apart    at most 1.76 mV VDD, 1.83 mV VSS
   block share                                   0.96% VDD, 0.97% VSS (6.8 mV)
   left to the chip at the block's pins          2.03% (14.2 mV)
   drop of a release 1.1 chip grid at 93.9 mA    1.42% (9.95 mV)
   total with such a grid                        2.40% (16.8 mV), within 3%
   ============================================  ==================================

The drop along a pin is the pin's current spread evenly over its 125.8 um,
on 0.88 ohm/um (0.401 ohm a square, 0.456 um wide), between feeds 12 um
apart. A release 1.1 chip grid drops 8.3 mV at 78.3 mA, which scales with
the current to 9.95 mV.

Spare cells
~~~~~~~~~~~

The base holds 456 spare cells in 38 clusters, named ``spare_CLUSTER_CELL``
and listed in ``flow/spares.tsv`` with cell, flavour, place and tie. Each
cluster has two inverters, NAND2, NOR2, XOR2, AOI22, two buffers, two
scan flops and a tie-high and a tie-low cell. The gates' inputs sit on the
cluster's tie-high net, the flops' D, SI, SE and clock on its tie-low net,
and every output is open. Clusters stand on a grid of eight columns along
each band and four rows up each street, with ten more at the ingress (two),
the register file, the bridge, both builders and the four LLR stages. No
logic cell lies more than 13.9 um from a cluster. The 24 clusters in the
streets, the ingress and the LLR stages are SLVT, the other 14 LVT. A metal
fix in those SLVT groups must replace logic rather than add a level,
because their paths keep 8 to 25 ps at SS and one LVT gate costs about 35
ps.

.. image:: images/spares_base.png
   :width: 560

A metal-only change is a short file of ``metal_connect`` and
``metal_disconnect`` lines with the masks it may remake
(``metal_masks``), which ``make base-metal METAL_CHANGE=FILE`` applies to
the routed base (``flow/metal_eco.tcl``). A pin leaves its old net before
it joins a new one, and a spare's input leaves its tie net the same way.
Only the nets that gain or lose a pin are routed again, on the named masks.
Every other net keeps its wires, and the stage fails if a touched net
needs a held mask or if anything but the touched nets differs from the
base (``scripts/metal_splice.py``). Sign it off under a configuration like
``signoff/rabaul_hdm_1g25_metal.toml``, whose frozen check keeps every cell
and every held mask.

Revision field
~~~~~~~~~~~~~~

The four ``REVISION`` bits of ``ID`` come from the wrapper
``u_regs.u_revision``. Bit ``i`` has a tie-high cell
``u_regs.u_revision.g_bit[i].u_high`` (TIEHIx1, pin H) and a tie-low cell
``u_regs.u_revision.g_bit[i].u_low`` (TIELOx1, pin L), fixed side by side
in one row of the centre street at (79.110, 42.930) um, bit 0 at the west
end. One of them drives the bit net ``u_regs.revision[i]``, which goes to
the read multiplexer, and the other's output is open. Release 1.3 reads 1:
bit 0 from its tie-high, bits 1 to 3 from their tie-lows. To set a new
revision, move each bit net that changes to its twin's pin, for revision
2:

.. code-block:: tcl

   set metal_masks {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6}
   metal_disconnect {u_regs.u_revision.g_bit\[0\].u_high} H
   metal_connect {u_regs.u_revision.g_bit\[0\].u_low} L {u_regs.revision\[0\]}
   metal_disconnect {u_regs.u_revision.g_bit\[1\].u_low} L
   metal_connect {u_regs.u_revision.g_bit\[1\].u_high} H {u_regs.revision\[1\]}

Names keep the backslashes of the database. Without ``metal_keep_wires``
the stage routes each moved bit net again from the tie to the multiplexer,
which in release 1.3 takes M1 to M6, so name those masks; release 1.4 keeps
the bit nets' wires and remakes only M1 to M4 (section Release 1.4). ``make base-metal-revision2`` runs this
change (``tests/cases/metal_revision2.tcl``) and the four-state check of its
netlist, which reads 0x48442104 and fails on the old value. Change
``REVISION`` in the RTL with it, so that equivalence and the expected
``ID`` follow.


Release 1.4
-----------

Release 1.4 is revision 2 of the base (run record Release 1.4). It
replaces release 1.3 in the same place with the same pins, pin order,
outline, clocks, port budgets, latency and throughput, and remakes only the
masks M1 to M4 and the vias V1 to V3. ``ID`` reads 0x48442104. After a
compute reset the register file serves no request until its request
synchronizer has delivered a low sample of ``reg_req`` taken after the
reset ended, so a request that the bridge raised before it saw the reset,
and answers with ERROR, is never served.

Your reset sequencer must hold ``rst_n`` low for at least 10 ``clk``
cycles (8.0 ns), also in test mode, against 13 cycles (10.4 ns) for
releases 1.2 and 1.3 in both modes. A shorter compute reset with a bus transfer in flight
can leave ``ahb_hreadyout`` low until you assert ``ahb_hresetn``. The
derivation from the crossing bounds is in the Rabaul-HDM Interface, section
Metal revision 2 (release 1.4).

.. table:: Release 1.4 beside release 1.3

   ============================================  ==================================
   Figure                                        Release 1.4 (run 52)
   ============================================  ==================================
   setup slack at SS, TT, FF                     +7.3, +56.0, +78.4 ps (1.3: +8.5,
                                                 +55.9, +78.9)
   hold slack at FF, SS                          +5.2, +21.9 ps, as release 1.3
   mean clock insertion at SS/TT/FF              188.1/143.1/119.1 ps, as 1.3
   clock skew, port skew                         22.6 ps, 11.2 ps, as 1.3
   power on the workload at TT                   65.75 mW (estimate), as 1.3
   SRAM address and data-in energy               0.437 mW, not booked (run 106)
   static drop                                   0.71% VDD, 0.71% VSS (estimate)
   scan chains                                   657 x 6 and 658 x 2
   spares left                                   451 of 456, 75 of the 76 flops
   masks remade                                  M1, V1, M2, V2, M3, V3, M4
   ============================================  ==================================

The change used the five spares of cluster ``bridge`` listed in the run
record: a flop on ``clknet_leaf_69_clk``, which also clocks ``reg_ack``,
and an inverter, NOR2, AOI22 and NAND2. The flop stands on chain 2 between
``hold4596`` and ``overrun_count[5]``. Every other spare is as
``flow/spares.tsv`` lists it, with its inputs on its cluster's tie net, so
a later metal revision can use the other 37 clusters and the bridge
cluster's second flop, XOR2, buffers and second inverter.

A change that sets ``metal_keep_wires`` in its description keeps the wires
of the nets it touches and routes only its new connections, and one that
declares ``metal_cells`` and ``metal_nets`` and puts its edits in a
``metal_change`` procedure has every name checked before the first edit, as
``revision2/change.tcl`` does. ``make rev2-check-spares``, ``make
rev2-clock-leaf`` and the floorplan and scan checks with the unused spares
(``build/rev2/check/spares_unused.tsv``) check such a change.

.. image:: images/rev2_change.png
   :width: 880

Release 1.4.2
-------------

Release 1.4.2 is revision 2 made again on the base with the handshake rule
mended (run record Releases 1.4.2 and 2.1.1), and replaces release 1.4.1
in the same place: pins, pin order, outline, clocks, port budgets, reset
minima, latency and throughput are release 1.4's, and masks M1 to M4 and
V1 to V3 are remade from the base's. ``ID`` still reads 0x48442104, so
software cannot tell releases 1.4, 1.4.1 and 1.4.2 apart, and the chip's
own records must say which it holds. After both resets the block now
serves the first transfer at the first ``ahb_hclk`` edge after the
``ahb_hresetn`` release, whatever the order in which ``ahb_hresetn`` and
the request reach the register file; with releases 1.4 and 1.4.1 leave
that first cycle idle (Rabaul-HDM Interface, section Metal revision 2
(release 1.4)).

.. table:: Release 1.4.2 beside release 1.4.1

   ============================================  ==================================
   Figure                                        Release 1.4.2 (run 120)
   ============================================  ==================================
   setup slack at SS, TT, FF                     +8.2, +56.0, +78.4 ps (1.4.1:
                                                 +7.3, +56.0, +78.4)
   hold slack at FF, SS                          +5.2, +21.9 ps, as release 1.4.1
   clock tree, scan chains                       release 1.4.1's
   power on the workload at TT                   65.748 mW (estimate), as 1.4.1
   static drop                                   0.71% VDD, 0.71% VSS (estimate)
   spares used                                   5 of cluster ``bridge``: the
                                                 flop, both inverters, the AOI22
                                                 and the NAND2; its NOR2 is free
                                                 again
   masks remade                                  M1, V1, M2, V2, M3, V3, M4
   ============================================  ==================================

.. image:: images/rev142_change.png
   :width: 880


Release 2.0
-----------

Release 2.0 is the six-lane derivative, ``rabaul_hdm_l6``, a block of its
own with its own outline, pins and views. ``make signoff-l6`` builds it, and
its views land in ``build/l6/views`` under the same names as the four-lane
block's. Its function and its ports are release 1.4's but for the widths,
``ID`` and the minimum reset that the Rabaul-HDM Interface, section
Six-lane derivative (release 2.0), lists.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 211.95 x 123.66 um. Each signal pin is 1.08 um from the core on
its edge, on M4 and M6 on the east and west edges and on M5 and M7 on the
north and south edges.

.. table:: Pins of the derivative

   ======  ======  =====================================================  ==============
   Edge    Pins    Ports                                                  Layers
   ======  ======  =====================================================  ==============
   west    121     ``smp_valid``, ``smp_data[95:0]``, ``smp_dec[23:0]``,  M4, M6
                   each lane's pins in the band of its address end
                   (lanes 0, 2 and 4 south, 1, 3 and 5 north)
   east    145     ``llr_valid``, ``llr_data[143:0]``, each lane's pins   M4, M6
                   in the band of its read end (lanes 0, 2 and 4
                   north, 1, 3 and 5 south)
   north   88      the bus, ``ahb_*``                                     M5, M7
   south   20      ``clk`` at x = 106.0 um, the centre, then ``rst_n``,   M5
                   ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
                   ``scan_out[7:0]``
   ======  ======  =====================================================  ==============

The supply pins are twelve M9 straps of each net, a third and two thirds
across every SRAM column and street, 0.456 um wide, over the full core
height. The block uses M8 and M9 for its grid only.

Clocks and scan
~~~~~~~~~~~~~~~

.. table:: Clock insertion of the derivative (make l6-timing, run 63)

   ============  ======  =========  ===============  =========  ====================
   Clock         Corner  Registers  Insertion (ps)   Mean (ps)  Port registers from
                                                                the mean
   ============  ======  =========  ===============  =========  ====================
   ``clk``       SS      6,240      185.8 to 208.9   195.9      8.9 ps
   ``clk``       TT      6,240      139.5 to 161.9   149.1      7.7 ps
   ``clk``       FF      6,240      114.6 to 137.2   124.1      8.6 ps
   ``ahb_hclk``  SS      85         58.9 to 60.5     59.8       0.9 ps
   ``ahb_hclk``  TT      85         43.2 to 45.7     44.6       1.4 ps
   ``ahb_hclk``  FF      85         33.9 to 38.0     36.3       2.4 ps
   ============  ======  =========  ===============  =========  ====================

Sign-off measures a skew of 23.9 ps, a port skew of 9.9 ps and a clock slew
of 23.8 ps. The eight scan chains hold 790 and 791 flops, chain 3 with the
lockup latch where it passes from the fabric segment to the compute one. The
100 spare flops stand on no chain.

Power and supply split
~~~~~~~~~~~~~~~~~~~~~~

.. table:: Power and current of the derivative, run 63 (estimates)

   ============================================  ==================================
   Figure                                        Value
   ============================================  ==================================
   power on the workload at TT                   73.5 mW
   logic                                         16.7 mW dynamic, 0.10 mW leakage
   eight SRAMs by their model                    23.7 mW dynamic, 1.03 mW leakage
   SRAM allowance of the limits                  32.0 mW (4 mW each)
   SRAM address and data-in buses                0.497 mW of model energy, not booked (run 98)
   current per rail                              105.0 mA
   current per M9 pin                            2.6 to 12.4 mA VDD, 2.7 to 13.1
                                                 mA VSS, the least over streets
                                                 B and C
   block drop, pins fed over their length        0.70% VDD (4.91 mV), 0.75% VSS
                                                 (5.23 mV)
   drop along a pin between feeds 12 um apart    at most 1.62 mV VDD, 1.70 mV VSS
   block share                                   0.93% VDD, 0.99% VSS (6.9 mV)
   drop of a release 1.1 chip grid at 105.0 mA   1.60% (11.2 mV)
   total with such a grid                        2.53% VDD, 2.59% VSS, within 3%
   ============================================  ==================================

A chip grid built for release 1.1 drops 8.3 mV at 78.3 mA, which scales
with the current to 11.2 mV (1.60%), so the block may take 1.40% on each
rail. Its share is its static drop plus the drop along its most loaded M9
pin, that pin's current spread evenly over its 121.5 um on 0.88 ohm/um,
between feeds 12 um apart. ``make l6-drop-share`` computes it from sign-off's
drop analysis and fails above 1.40%.

Spare cells and revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative holds 600 spare cells in 50 clusters of the base's twelve
cells, named ``spare_CLUSTER_CELL`` and listed in ``flow/spares_l6.tsv``.
The clusters stand on 11 columns along each band and 4 rows up each of the
four streets (``south_0`` to ``south_10``, ``north_0`` to ``north_10``,
``a_0`` to ``d_3``), with 12 more: ``ingress_south``, ``ingress_north``,
``llr_0`` to ``llr_5``, ``registers``, ``bridge``, ``builder_south`` and
``builder_north``. 444 of the cells are SLVT, those in the streets, at the
ingress and at the LLR stages. The revision field's tie cells stand in one
row of street C, and a metal change sets a bit as in release 1.3.


Release 2.1
-----------

Release 2.1, ``rabaul_hdm_l6_lp``, takes release 2.0's place in the chip
with less logic power. ``make signoff-l6-lp`` builds it, and its views land
in ``build/lp/views`` under the same names as release 2.0's. Outline, pins,
pin order, supply pins, scan ports, the eight chains, the spare table and
the revision ties are release 2.0's (section Release 2.0), and sign-off's
frozen check holds the outline, pins and pin order to release 2.0's layout.
Nothing that software sees changes (Rabaul-HDM Interface, section
Power-recovery release (release 2.1)).

Power
~~~~~

.. table:: Power of release 2.1 beside release 2.0's at TT (runs 78, 64, 79 and 74; estimates)

   ====================================  ===========  ===========  ================
   Class (mW)                            Release 2.0  Release 2.1  Change
   ====================================  ===========  ===========  ================
   clock buffers and SRAM clock drivers  3.359        2.828        -0.531
   clock gates                           0.068        0.082        +0.014
   registers' clock pins                 4.004        3.163        -0.841
   registers' data                       3.119        2.938        -0.181
   combinational logic of synthesis      5.269        5.222        -0.047
   hold repair                           0.382        0.106        -0.276
   electrical repair                     0.388        0.374        -0.014
   timing repair                         0.182        0.159        -0.023
   scan enable tree, spares, ties        0.006        0.006        0.000
   logic on the workload                 16.776       14.877       -1.899 (-11.3%)
   logic over the streaming window       19.913       18.340       -1.573 (-7.9%)
   SRAM model                            24.723       24.995       +0.272
   logic and SRAM model                  41.499       39.872       -1.627
   SRAM allowance                        32.000       32.000
   whole block on the workload           73.499       71.871       -1.628 (-2.2%)
   SRAM buses not booked (run 98)        0.497        0.497        0.000
   ====================================  ===========  ===========  ================

The SRAMs, their allowance and their free-running clocks are release
2.0's. Total power falls by 1.628 mW against 1.899 mW of logic: the SRAM
model's share rises by 0.272 mW, all of it the switching of the lane
SRAMs' read data nets, whose wires to the register file's table read-back
are longer in release 2.1 (run record Release 2.1, section Findings V1
and V2 of the review of release 2.1). The read paths as a whole, read
data and the gates it drives, cost 0.180 mW more than release 2.0's, so
a chip's power budget takes the total, 71.871 mW on the workload, and
not the logic figure alone, with the 0.497 mW of the SRAM buses that the
power check leaves out (section Power in parts). The logic figure over the 4,000 cycles that
stream through valid tables is the one like service. ``runs/power_l6_lp.txt`` and ``runs/power_l6_lp_stream.txt``
split it further by unit and clock gate.

Clocks
~~~~~~

.. table:: Clock insertion of release 2.1 (make lp-timing, the layout of runs 78 and 86)

   ==========  ======  =========  ===============  =========  ===========  ======
   Clock       Corner  Registers  Insertion (ps)   Mean (ps)  Release 2.0  Gap
   ==========  ======  =========  ===============  =========  ===========  ======
   clk         SS      6,240      185.1 to 212.3   198.0      195.9        +2.1
   clk         TT      6,240      140.2 to 163.7   150.4      149.1        +1.3
   clk         FF      6,240      114.3 to 138.1   124.9      124.1        +0.8
   ahb_hclk    SS      85         52.6 to 71.4     60.9       59.8         +1.1
   ahb_hclk    TT      85         39.7 to 51.8     45.6       44.6         +1.0
   ahb_hclk    FF      85         32.7 to 40.9     37.1       36.3         +0.8
   ==========  ======  =========  ===============  =========  ===========  ======

``make lp-clock-figures`` holds each mean within 5 ps of release 2.0's.
Sign-off reads means of 200.0, 152.0 and 126.3 ps for ``clk`` and 60.3,
45.2 and 36.8 ps for ``ahb_hclk``, a skew of 27.5 ps, a port skew of 13.2
ps and a clock slew of 23.5 ps (release 2.0: 23.9, 9.9 and 23.8 ps). The
fabric tree's registers spread wider than release 2.0's (18.8 ps at SS
against 1.6), between the 32 behind the bridge's read gate (68.9 to 71.4
ps) and the 53 on the root (52.6 to 57.7 ps), while the bus port
registers stay within 10.5 ps of the mean. A chip that balanced its fabric clock to release 2.0's
registers sees the bus inputs' hold move with them; sign-off measures +7.6
ps of hold at FF on ``ahb_hwdata`` (release 2.0: +4.2 ps).

Supply split
~~~~~~~~~~~~

.. table:: Current and drop of release 2.1 (sign-off run 78, estimates)

   ============================================  ================================================
   Figure                                        Release 2.1 (release 2.0)
   ============================================  ================================================
   power on the workload at TT                   71.9 mW (release 2.0: 73.5 mW)
   SRAM address and data-in buses                0.497 mW, not booked (0.497 mW, run 98)
   current per rail                              102.7 mA (105.0 mA)
   current per M9 pin                            2.6 to 12.3 mA VDD, 2.6 to 12.8 mA VSS (2.6 to
                                                 12.4 and 2.7 to 13.1 mA)
   block drop, pins fed over their length        0.51% VDD (3.57 mV), 0.65% VSS (4.53 mV) (0.70%
                                                 and 0.75%)
   drop along a pin between feeds 12 um apart    at most 1.60 mV VDD, 1.67 mV VSS (1.62 and 1.70
                                                 mV)
   block share                                   0.74% VDD, 0.89% VSS of the 1.40% left to it
                                                 (0.93% and 0.99%)
   drop of a release 1.1 chip grid at 102.7 mA   1.56% (10.9 mV)
   total with such a grid                        2.30% VDD, 2.45% VSS, within 3%
   ============================================  ================================================

``make lp-drop-share`` computes the block's share from sign-off's drop
analysis as for release 2.0, and fails above 1.40%.

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 built again from the mended sources (run
record Releases 1.4.2 and 2.1.1) and takes release 2.1's place: outline,
pins and pin order (from ``flow/pins_l6.tsv``, held to release 2.0's layout
by sign-off's frozen check), supply pins, scan ports, the spare table, the
revision ties, ``ID`` and latency are unchanged, and its clock insertion
stays within 2.4 ps of release 2.0's at every corner. After both resets
the first transfer at the first ``ahb_hclk`` edge after the ``ahb_hresetn``
release is served, as in release 1.4.2; with releases 2.0 and 2.1 leave
that first cycle idle.

.. table:: Release 2.1.1 beside release 2.1 (sign-off run 122, estimates)

   ============================================  ================================================
   Figure                                        Release 2.1.1 (release 2.1)
   ============================================  ================================================
   setup slack at SS, TT, FF                     +17.8, +158.7, +195.2 ps (+29.9, +144.3, +183.6)
   hold slack at FF, TT, SS                      +6.3, +15.2, +25.0 ps (+7.6, +14.7, +21.8)
   mean insertion of ``clk`` at SS, TT, FF       198.2, 151.3, 126.5 ps (198.0, 150.4, 124.9)
   mean insertion of ``ahb_hclk`` at SS, TT, FF  59.6, 44.2, 35.6 ps (60.9, 45.6, 37.1)
   fabric registers' spread at SS                14.0 ps (18.8)
   port skew, clock slew                         9.1 ps, 24.3 ps
   logic power on the workload at TT             14.951 mW (14.877)
   power on the workload at TT                   71.964 mW (71.871)
   block share of the drop                       0.89% VDD, 0.81% VSS of the 1.40% left to it,
                                                 at 102.8 mA (0.74% and 0.89% at 102.7 mA)
   placed cells, SLVT share                      50,220, 9.1% (50,596, 8.1%)
   ============================================  ================================================

