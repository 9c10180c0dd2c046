========================
Rabaul-HDM design review
========================

The plan was reviewed against the statement of work before design began. Each
finding below comes with the concrete case that broke the plan, the fix that
the Rabaul-HDM Specification and Interface now carry, and the test or run that
must show the fix holds. Rows R1 to R14 come from the review of the plan and
rows S1 to S3 from a second review of the interface.

.. table:: Findings

   ===  ========  ===============================  ===========================  ======================
   ID   Severity  Failing case                     Fix, or reason for none      Covered by
   ===  ========  ===============================  ===========================  ======================
   R1   serious   After reset the first build      One table-valid bit per      Bench run from reset
                  writes word 0 and the lane is    polarization, cleared by     through the first
                  taken as written. A sample in    reset, set by the last word  build with samples in
                  bin 200 reads power-up contents  of a build or by ``VALID``.  every bin. Gate
                  for up to 16,384 cycles, which   It travels with the sample,  simulation from random
                  gives garbage LLRs, X in         and an invalid table gives   memory contents.
                  four-state simulation.           zero LLRs.
   R2   serious   One idle cycle in 64 falls on    Memory access over the bus   Bench run with the
                  the histogram's write cycle, so  is posted, a command and     idle cycle at both
                  its SRAM is busy every cycle. A  then a status bit. A         phases of the take and
                  bus read of a histogram word     histogram command is served  write cycles,
                  waits for ever with              only while counting is off,  histogram commands
                  ``ahb_hreadyout`` low.           and is otherwise refused.    while counting and
                                                                                while stopped, and a
                                                                                watchdog on
                                                                                ``ahb_hreadyout``.
   R3   serious   Clearing a histogram with 256    A 256-bit bin-written        Bench read-back of a
                  writes after reset and after     bitmap per histogram,        histogram after a
                  every build lost 128 takes per   cleared in one cycle. An     build, with a take in
                  build outside the builder's      unwritten bin reads as       the first take cycle
                  reads.                           zero.                        after the builder's
                                                                                last read and after
                                                                                reset.
   R4   serious   ``ahb_hresetn`` rises and the    The bus reset follows AMBA   Bench write and
                  master writes in the next        and is the bridge's          read-back in the first
                  cycle. A three-flop              synchronous reset. Only its  ``ahb_hclk`` cycle
                  synchronizer still holds the     copy into the compute        after ``ahb_hresetn``
                  bridge in reset, so the write    domain is synchronized.      rises, and a sample at
                  is lost while the master sees                                 the first edge allowed
                  OKAY.                                                         after ``rst_n`` rises.
   R5   serious   At one idle cycle in 64 a build  The builder has priority. A  Bench run with a table
                  takes every idle cycle for       table command is refused     command during a build
                  16,384 cycles. A table access    while that polarization's    (refused, no overrun)
                  would wait 15 us or make the     builder is busy.             and after it (served).
                  builder overrun with a stream
                  that kept its promise.
   R6   serious   Over 52,000 placed cells,        LANES is even, and 4 unless  First synthesis and
                  "nearest 48,000" would pick      the first synthesis shows 6  trial placement at 4
                  three lanes and 12 LLRs a        nearer 48,000 and within a   lanes, with the count
                  cycle, and five lanes split the  46% outline. Otherwise the   per unit and the
                  polarizations 3 and 2. Six       documents correct the size.  decision in the run
                  lanes need eight columns, which                               records.
                  a 46% outline cannot hold.
   R7   serious   Ascending pairs with Gray        36 distinct operators per    First synthesis cell
                  labels repeat 16 of 32           lane, each written once.     count per unit. Bench
                  first-level and 4 of 16          Cell estimates are redone    and mutants on the
                  second-level min* operators.     from the first synthesis.    shared network.
                  Synthesis merges them, so the
                  cell and flop counts per lane
                  were wrong.
   R8   serious   Two lanes' trees need 1,000 to   Each lane's first level      Trial placement with
                  1,600 um2 of cells in a 22 x 84  sits at its read pins and    the density of each
                  um street, 55 to 85% dense       the rest of the lane in the  lane region, and the
                  against the 46% set for the      band beside them, each lane  global routing
                  network.                         region at 46%.               congestion map.
   R9   serious   A 1.6 um M8 strap, horizontal    The mesh is on M9. M8        Power grid check at
                  like the rails, covers three     straps are narrow and        the floorplan stage in
                  rails of the other net and       centred on rails of their    CI, and the sign-off
                  blocks their via stacks. About   own net, or only over the    grid and static drop
                  six rows lose supply.            SRAMs.                       with 5.7 mA per SRAM.
   R10  minor     Gating the SRAM clocks with the  The SRAMs run on the         Bench build run at the
                  stream's valid would stop every  free-running clock and are   minimum idle rate.
                  builder and bus write in idle    selected by their chip and
                  cycles.                          write enables.
   R11  minor     Builder X is about 100 um of     The distance is stated. The  Placed timing of the
                  route from lane 0's write pins,  128-bit bus runs on M5 to    builder to SRAM paths
                  not 50, through lane 1's tree    M7 over the macros, or is    and the street
                  area. Builder Y mirrors it.      registered beside the write  congestion map.
                                                   pins.
   R12  minor     The stage budget used a plain    A stage has 730 to 775 ps    Placed timing at SS
                  flop's 65 ps clock to output     of logic and wire.           with scan flops.
                  and 15 ps setup, where the scan
                  flop has 73 to 120 ps and about
                  24 ps.
   R13  minor     A master parked with IDLE and a  IDLE and BUSY get a          Bench bus run with
                  byte size would get ERROR,       zero-wait OKAY, and the      IDLE, BUSY, byte and
                  which AHB-Lite forbids.          size is checked on NONSEQ    halfword transfers.
                                                   and SEQ only.
   R14  serious   The SRAM's 55 ps derated hold    The SRAMs are clocked about  Hold at FF after the
                  and 8 ps uncertainty exceed a    40 ps ahead of the flops     clock tree, with the
                  scan flop's 33 to 45 ps clock    that drive them, paid from   hold buffers on SRAM
                  to output at FF, so about 138    the setup slack of those     inputs counted in the
                  inputs per SRAM need hold        paths.                       run records.
                  buffers in crowded streets.
   S1   serious   A bus read of histogram X while  A histogram command is       Bench run with
                  builder X runs. Both need the    refused while that builder   histogram commands
                  histogram's single port, and     is busy, and served only     during each phase of a
                  the plan served a histogram      while ``COUNT`` is 0 and     build (refused), with
                  command whenever counting was    the builder is idle.         ``COUNT`` set
                  off, which it is while the                                    (refused) and after
                  builder reads.                                                the build with
                                                                                ``COUNT`` clear
                                                                                (served, checked
                                                                                against the model).
   S2   serious   ``ahb_hresetn`` falls while a    The bridge's address and     Bench run with
                  register write waits for its     write-data registers have    ``ahb_hresetn`` at its
                  acknowledge. Reset or reloaded   no reset and do not load     minimum length in each
                  address and data registers       during the fabric reset, so  cycle of a write's
                  could hand the compute side a    the write takes effect       handshake, checking
                  mixed write, and a short reset   whole or not at all. The     the old or new value
                  could let the next transfer see  minimum ``ahb_hresetn``      whole and the first
                  the stale acknowledge.           length covers the request's  transfer after
                                                   withdrawal through the       release.
                                                   compute synchronizer and
                                                   the acknowledge's return.
   S3   minor     After long counting most bins    ``FRESH`` clears the bitmap  Bench run that
                  sit at 255. A build from that    and the sample count,        saturates a histogram,
                  histogram gives flat tables,     counts 2^(WINDOW+8) new      then a ``FRESH`` build
                  and the plan had no way to       samples and then builds.     compared with the
                  start a count of known length.   ``NOW`` builds at once from  model after exactly
                                                   the histogram as it stands.  one window, and a
                                                                                ``NOW`` build from the
                                                                                saturated counts.
   ===  ========  ===============================  ===========================  ======================

