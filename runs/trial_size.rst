Trial size and lane count
=========================

The first synthesis of the full RTL was run at the planned four lanes and,
as a trial, at six. Both used the project's synthesis script with LVT cells
at SS and register keeping on (the four-lane run at high effort, the
six-lane trial at medium effort, which gives slightly fewer cells).

.. table:: Synthesis by unit, four lanes

   ======================  ======  =====  =========
   Unit                    Cells   Flops  Area (um2)
   ======================  ======  =====  =========
   each lane (with SRAM)   3,109   486    1,784
                           to      to     to
                           3,160   487    1,787
   histogram X, Y          1,762   285    1,608
   builder X, Y            7,940   1,009  1,083
                           8,041          1,095
   register file           1,599   456    263
   bridge                  209     85     35
   ingress                 1,211   130    167
   reset synchronizer      10      3      1
   top level glue          1,184   0      88
   total                   36,256  5,207  13,091
   ======================  ======  =====  =========

The standard cells take 4,664 um2 of the 13,091 um2, and the six SRAMs
8,427 um2. The builders are the largest units, because the exact entry
search holds two pipelined 12 x 48 bit multipliers each.

.. table:: Lane count decision

   =====  =============  ============  ==================  ==========================
   Lanes  Synthesis      Placed cells  Core at 46%, 5:4    Fits the SRAM row
   =====  =============  ============  ==================  ==========================
   4      36,256 cells   37,528        157.3 x 125.8 um    yes, six columns, streets
                                                           of 19.0 um
   6      46,692 cells   about 49,000  about 177 x 142 um  no, eight columns and four
                                       (estimate)          14 um streets need 190 um
   =====  =============  ============  ==================  ==========================

Six lanes would come nearer the estimate of 48,000 placed cells, but eight
SRAM columns and four streets of at least 14 um need a core 190 um wide,
while 46% utilization gives only about 177 um. Six lanes therefore do not
fit a 46% outline, and LANES stays at 4. The planned size is corrected to
about 37,500 placed cells (40,200 instances with taps and SRAMs), which the
specification now states. The sign-off ceiling of 96,000 cells is not
affected.

The six-lane figure for placed cells is an estimate from the four-lane
ratio of placed to synthesized cells. It was not placed.
