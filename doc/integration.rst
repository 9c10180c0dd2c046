============================
Rabaul-HDM integration notes
============================

Rabaul-HDM is delivered as one hard block, ``rabaul_hdm``, in ASAP7. It holds
six SRAM macros and about 37,500 placed cells, and the DSP carries
60 instances of it. These notes give what you need to place, connect, power and
time the block in the chip. Its ports and registers are described in the
Rabaul-HDM Interface.

Views
-----

Every view is built by make from a clean checkout of the block's repository.
The README states whether the views come from a signed-off run.

.. table:: Delivered views

   ========  =================================================================
   View      Contents
   ========  =================================================================
   GDS       full layout with the standard cells merged in. The kit has no
             layout for the SRAM macro, so its instances are placed without
             contents.
   LEF       outline, pins, and obstructions on M1 to M9
   Liberty   boundary timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   netlist   sign-off netlist in Verilog, with ``fakeram_256x128`` instances
   SPEF      routed parasitics of the block
   SDC       the block's constraints, one file per mode (``func``, ``shift``)
   ========  =================================================================

No boundary path passes through an SRAM, so the Liberty arcs do not depend on
the macro model. The internal paths at the SRAMs rest on a typical-only macro
model with a 10% derate, so their slack figures are estimates.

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
use layers up to M7 and its power grid uses M9, and the LEF obstructs M1 to
M9, so no chip signal may cross the block.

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
the two domains of this block. The block's clock insertion delay is in its Liberty
views. At SS the compute clock reaches its registers 206 to 233 ps after the
port and the fabric clock 65 to 77 ps after it.

``rst_n`` may be asserted and released at any time, because it is synchronized
inside. ``ahb_hresetn`` follows AMBA and must be released on a rising edge of
``ahb_hclk``. Both clocks must run while either reset is asserted, for at
least the lengths given in the Rabaul-HDM Interface, section Resets. In
functional mode tie ``test_mode`` and ``scan_en`` low.

Scan
----

Every flop is on one of eight chains, ``scan_in[k]`` to ``scan_out[k]``. In
scan shift set ``scan_en`` and ``test_mode`` high and run both clocks at
10 ns. ``test_mode`` also hands the compute reset straight to ``rst_n``, so
drive ``rst_n`` synchronously to ``clk`` in test. The chains hold 650 or 651
flops each and are stitched by location after placement. One chain starts
with the 85 flops on ``ahb_hclk`` and crosses to ``clk`` through a lockup
latch. The delivered netlist gives the order.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
power pins are the M9 straps of both nets, which run over every SRAM column
and every street. Connect the chip grid to those straps.

The static drop limit is shared between the chip and the block, because their
drops add. The block keeps its own drop within 3% per rail (21 mV at 0.7 V)
from its M9 pins to every cell and SRAM pin, so your chip grid must hold the
drop at the block's pins within the rest of the chip's budget. For that you
need the block's current. The six SRAMs are taken at 4 mW each, 34 mA in all
(estimate). The block's power on the sustained workload run is 54.7 mW
(78 mA at 0.7 V, estimate), and its own static drop is 1.59% with the
supply fed over its M9 straps (run record First full sign-off).

Timing budgets
--------------

The block is timed against the budgets below at SS with 5% OCV. After routing and
extraction it meets them with +33.5 ps of setup slack at SS and +9.4 ps of
hold slack at FF (run record First full sign-off). The chip must keep the partners' side of each
budget.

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
