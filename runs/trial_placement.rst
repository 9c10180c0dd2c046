Trial placement
===============

The four-lane netlist was placed on the floorplan of the specification:
die 159.462 x 127.980 um, core 157.302 x 125.820 um at 45.9% utilization of
the scan netlist (5,215 um2 of cells over the core outside the SRAMs), six
SRAMs in one row with their pins on the streets, and eight scan chains of
650 or 651 flops stitched by location.

Congestion decided the floorplan. The first placement let the placer find
the lanes itself. Lanes 0 and 1 drifted to the middle of the die, towards
their LLR pins, builder X took street A, and global routing left 96 gcell
edges over capacity. Moving the M9 straps off the SRAM pin edges brought
this to 54. A placement region for each lane (the read half of its street
and part of the band beyond its read end, sized at 46% of the lane's cell
area) then brought it to 5 edges, all with free tracks, and 0.1% of the die
above 100%. The tightest area is street H, which holds both histograms, the
register file and the memory read mux.

.. table:: Congestion by floorplan

   ================================  ======================
   Floorplan                         Edges over capacity
   ================================  ======================
   no regions, even straps           96
   straps off the SRAM pin edges     54
   lane regions                      5
   ================================  ======================

Timing was met at placement with ideal clocks. The worst paths lie in the
lanes and in the builder's pass-one totals, all with more than 55 ps of
slack::

    repair: 37528 cells, 2670 taps and 6 macros
    repair: worst slack 59.8 ps, total 0.0 ps
    report: worst slack on global routes 57.5 ps, total 0.0 ps

.. table:: Worst paths on global routes

   ============================================  ==========
   Path                                          Slack (ps)
   ============================================  ==========
   bridge address to register read data (bound)  +57.5
   lane 1 table word to min* level 1             +59.8
   histogram X read data to builder X totals     +64
   min* levels 1 to 2 and 2 to 3, lanes 1, 3     +68 to +70
   builder to lane SRAM write data               +248
   samples to port registers                     +191
   LLR registers to outputs                      +201
   ============================================  ==========

Hold was not checked at placement, static drop was not run (only the grid's
connectivity), and SLVT was 10.9% of cells.
