========================
Rabaul-HDM design review
========================

The plan was reviewed against the statement of work before design began. Each
finding below comes with the concrete case that broke the plan, the fix that
the Rabaul-HDM Specification and Interface now carry, and the test or run that
shows the fix holds. Rows R1 to R14 come from the review of the plan, rows
S1 to S3 from a second review of the interface, and rows L1 to L4 from a
review of the signed-off layout. The second table holds the findings of
release 1.1: V1 to V3 from the review of release 1.0, and E1 to E4 from the
review of the plan of its ECO. The third table holds those of release 1.2,
the speed grade: G1 to G5 from the review of its plan and W1 from the
review of release 1.1. The fourth holds those of release 1.3, the tape-out
base: H1 to H4 from the review of its plan and K1 to K3 from the review of
release 1.2. The fifth holds those of release 1.4, revision 2: N1 and N2
and P1 to P5. The sixth holds Q1 and Q2 from the review of release 1.4,
which release 1.4.1 answers, and D1 to D4 from the review of the plan of
the six-lane derivative, release 2.0. The seventh holds T1 from the review
of release 2.0 and U1 to U5 from the review of the plan of its power
recovery, release 2.1. The eighth holds V1 and V2 from the review of
release 2.1, the ninth Y1 to Y3 from the review of the hand-off and its
tests, and the tenth Z1 to Z6, which releases 1.4.2 and 2.1.1 answer.

The testbench has twelve runs: ``workload``, ``directed``, ``vectors``,
``first_build``, ``idle_phase``, ``histogram``, ``reset_access``,
``protocol``, ``build_requests``, and ``resets`` with seeds 1 to 3. All twelve
pass on the RTL under the sign-off bench check, which takes 67 s. Layout
results are cited from the run records by title.

.. table:: Findings

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   R1   serious   After reset the first build      One table-valid bit per      ``first_build``, and the
                  writes word 0 and the lane is    polarization, cleared by     sign-off gate-level runs
                  taken as written. A sample in    reset, set by the last word  on both netlists from
                  bin 200 reads power-up contents  of a build or by ``VALID``.  three random starts and
                  for up to 16,384 cycles, which   It travels with the sample,  from all ones, which
                  gives garbage LLRs, X in         and an invalid table gives   fill the memories too.
                  four-state simulation.           zero LLRs.
   R2   serious   One idle cycle in 64 falls on    Memory access over the bus   ``idle_phase`` and
                  the histogram's write cycle, so  is posted, a command and     ``build_requests``, with
                  its SRAM is busy every cycle. A  then a status bit. A         the bus monitor's bound
                  bus read of a histogram word     histogram command is served  on ``ahb_hreadyout``.
                  waits for ever with              only while counting is off,
                  ``ahb_hreadyout`` low.           and is otherwise refused.
   R3   serious   Clearing a histogram with 256    A 256-bit bin-written        ``histogram``.
                  writes after reset and after     bitmap per histogram,
                  every build lost 128 takes per   cleared in one cycle. An
                  build outside the builder's      unwritten bin reads as
                  reads.                           zero.
   R4   serious   ``ahb_hresetn`` rises and the    The bus reset follows AMBA   ``reset_access``.
                  master writes in the next        and is the bridge's
                  cycle. A three-flop              synchronous reset. Only its
                  synchronizer still holds the     copy into the compute
                  bridge in reset, so the write    domain is synchronized.
                  is lost while the master sees
                  OKAY.
   R5   serious   At one idle cycle in 64 a build  The builder has priority. A  ``idle_phase`` and
                  takes every idle cycle for       table command is refused     ``build_requests``.
                  16,384 cycles. A table access    while that polarization's
                  would wait 15 us or make the     builder is busy.
                  builder overrun with a stream
                  that kept its promise.
   R6   serious   Over 52,000 placed cells,        LANES is even and stays at   Run record Trial size
                  "nearest 48,000" would pick      4, because six lanes do not  and lane count.
                  three lanes and 12 LLRs a        fit a 46% outline. The
                  cycle, and five lanes split the  planned size is corrected
                  polarizations 3 and 2. Six       to about 37,500 placed
                  lanes need eight columns, which  cells.
                  a 46% outline cannot hold.
   R7   serious   Ascending pairs with Gray        36 distinct operators per    ``directed`` and
                  labels repeat 16 of 32           lane, each written once.     ``vectors``, the
                  first-level and 4 of 16          Cell counts are taken from   operator count of the
                  second-level min* operators.     the first synthesis.         network in synthesis,
                  Synthesis merges them, so the                                 and the sign-off mutants
                  cell and flop counts per lane                                 (93% of all, 95% of
                  were wrong.                                                   control).
   R8   serious   Two lanes' trees need 1,000 to   Each lane's first level      Run record Trial
                  1,600 um2 of cells in a 22 x 84  sits at its read pins and    placement.
                  um street, 55 to 85% dense       the rest of the lane in the
                  against the 46% set for the      band beside them, each lane
                  network.                         region at 46%.
   R9   serious   A 1.6 um M8 strap, horizontal    The mesh is on M9, and       The floorplan's power
                  like the rails, covers three     there are no M8 straps.      grid check, and the
                  rails of the other net and                                    sign-off grid and static
                  blocks their via stacks. About                                drop (1.59% at 5.7 mA
                  six rows lose supply.                                         per SRAM).
   R10  minor     Gating the SRAM clocks with the  The SRAMs run on the         ``workload``.
                  stream's valid would stop every  free-running clock and are
                  builder and bus write in idle    selected by their chip and
                  cycles.                          write enables.
   R11  minor     Builder X is about 100 um of     The distance is stated. The  Run record Trial
                  route from lane 0's write pins,  128-bit bus runs on M5 to    placement, and routed
                  not 50, through lane 1's tree    M7 over the macros, or is    timing in the First full
                  area. Builder Y mirrors it.      registered beside the write  sign-off record (setup
                                                   pins.                        +33.5 ps at SS).
   R12  minor     The stage budget used a plain    A stage has 730 to 775 ps    Run record Trial
                  flop's 65 ps clock to output     of logic and wire.           placement, and routed
                  and 15 ps setup, where the scan                               timing in the First full
                  flop has 73 to 120 ps and about                               sign-off record (setup
                  24 ps.                                                        +33.5 ps at SS).
   R13  minor     A master parked with IDLE and a  IDLE and BUSY get a          ``protocol``.
                  byte size would get ERROR,       zero-wait OKAY, and the
                  which AHB-Lite forbids.          size is checked on NONSEQ
                                                   and SEQ only.
   R14  serious   The SRAM's 55 ps derated hold    The SRAMs are clocked about  First full sign-off
                  and 8 ps uncertainty exceed a    40 ps ahead of the flops     record: each SRAM is
                  scan flop's 33 to 45 ps clock    that drive them, paid from   clocked 33 to 45 ps
                  to output at FF, so about 138    the setup slack of those     ahead of its drivers at
                  inputs per SRAM need hold        paths.                       FF, none of the 834 SRAM
                  buffers in crowded streets.                                   input pins has a hold
                                                                                buffer, and hold at FF
                                                                                is +9.4 ps.
   S1   serious   A bus read of histogram X while  A histogram command is       ``idle_phase``,
                  builder X runs. Both need the    refused while that builder   ``build_requests`` and
                  histogram's single port, and     is busy, and served only     ``histogram``.
                  the plan served a histogram      while ``COUNT`` is 0 and
                  command whenever counting was    the builder is idle.
                  off, which it is while the
                  builder reads.
   S2   serious   ``ahb_hresetn`` falls while a    The bridge's address and     ``resets``.
                  register write waits for its     write-data registers have
                  acknowledge. Reset or reloaded   no reset and do not load
                  address and data registers       during the fabric reset, so
                  could hand the compute side a    the write takes effect
                  mixed write, and a short reset   whole or not at all. The
                  could let the next transfer see  minimum ``ahb_hresetn``
                  the stale acknowledge.           length covers the request's
                                                   withdrawal through the
                                                   compute synchronizer and
                                                   the acknowledge's return.
   S3   minor     After long counting most bins    ``FRESH`` clears the bitmap  ``build_requests``.
                  sit at 255. A build from that    and the sample count,
                  histogram gives flat tables,     counts 2^(WINDOW+8) new
                  and the plan had no way to       samples and then builds.
                  start a count of known length.   ``NOW`` builds at once from
                                                   the histogram as it stands.
   L1   serious   Chain 3 passes from 85 fabric    The shift exceptions name    Closure on the frozen
                  flops to compute flops through   only the crossing registers  outline: the latch paths
                  ``scan_lockup_3_85``, but the    and the fabric reset, so     are +4,850.9 ps setup at
                  shift constraints set a hold     the latch path is timed for  SS and +23.0 ps hold at
                  false path on the whole clock    setup and hold. The shift    FF, and shift hold at FF
                  pair, so a missing or inverted   ECO repaired the fabric      is +9.4 ps (run 11).
                  latch would pass every check.    reset path that the wider
                                                   exception had hidden.
   L2   minor     The worst paths of the signed-   The closing run's five       Closure on the frozen
                  off layout were not recorded,    worst setup paths per mode   outline: worst paths and
                  and setup fell from +50.2 to     at SS and hold paths at FF   the rebuild of
                  +33.5 ps between sign-off runs   are recorded. The rebuild    ``484675a`` (run 10).
                  2 and 3 without a cause.         shows the loss spread over
                                                   the min* networks after a
                                                   different clock tree.
   L3   minor     Two bench checks were written    Both landed with expected    ``build_requests``
                  but left out, the count in       values from the build        (``8787c96``, run 11).
                  ``OVERRUNS`` after one stall of  schedule and pass on the
                  build X and the first sample     RTL. Mutants and coverage
                  counted after a window-started   still pass.
                  build.
   L4   minor     The grid has M9 straps only and  No M8 straps. The drop is    Closure on the frozen
                  leaves M8 empty, while M8 and    set by the rails between     outline, power grid:
                  M9 are reserved for power.       stacks (1.59% VSS, 1.23%     drop map and current per
                                                   VDD), which an M8 strap      stack (run 11). Reason
                                                   would not shorten. M8 is     in the Specification,
                                                   left to the chip grid that   section Power grid.
                                                   feeds the M9 pins.
   ===  ========  ===============================  ===========================  ========================

Release 1.1 is a functional ECO on the routed database of release 1.0, so
its findings are closed by the ECO's sign-off configuration and the run
record Release 1.1. One finding of the ECO plan's review was not upheld:
that a configuration of another name could not include the locked limits.
The ECO configuration includes them unchanged and passes the lock check in
every run of it, CI included.

.. table:: Findings of release 1.1

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   V1   serious   In release 1.0 the quantizer     The shift in force at        ``vectors``: one CFG_X
                  takes the gain before edge 1     quantization travels with    write during a stream
                  and each lane's LLR stage the    the sample in shift1 to      without idle cycles,
                  shift at edge 7. One CFG_X       shift6 of each lane, as the  every sample old or new
                  write of gain and shift during   table-valid bit does, so     and one switch. It fails
                  a dense stream gives the six     gain and shift come from     the 1.0 RTL on six mixed
                  samples taken before the change  one edge. ID gains REVISION  samples (run 19) and
                  the old gain with the new        (bits 15:12), 1 in release   passes 1.1 (runs 21 and
                  shift.                           1.1. Made as a functional    22). ID in ``protocol``.
                                                   ECO on the 1.0 database.
   V2   minor     The documents took each SRAM at  The integration notes give   Integration notes,
                  4 mW, while sign-off power and   the power in its parts       section Power in parts,
                  drop take 7.1 mW a SRAM: 3.1 mW  (logic, SRAMs by their       from runs 20 and 21 by
                  from the SRAM model on the       model, the 4 mW allowance,   ``power_parts.py``.
                  workload and the 4 mW that the   leakage) and the current
                  limits add to each instance.     per SRAM at which the drop
                                                   was judged, for both
                                                   releases.
   V3   minor     The Releases table named a tag   The Releases table names     README, Releases; ``git
                  ``v1.0`` that the repository     each release by its commit;  tag``.
                  did not hold.                    the tags ``v1.0`` and
                                                   ``v1.1`` are set on those
                                                   commits.
   E1   serious   The ECO rewires the shift        The frozen check keeps       Sign-off frozen (193
                  inputs of the lanes' scale       placement, pins, pin order   added, 43 removed, 0
                  logic, changes the ID read       and outline, and its         resized, 0 moved) and
                  logic and leaves old shift       exceptions list every        equiv of the ECO
                  cells without loads, none of     added, removed and rewired   configuration (runs 21
                  which a frozen netlist allows;   cell and every changed       and 22).
                  equivalence needs a netlist      clock or scan connection,
                  synthesized from the patched     with a reason. The ECO
                  RTL.                             configuration's synthesized
                                                   netlist is the synthesis of
                                                   the patched copy.
   E2   serious   Most clock leaves beside the     Each new flop takes the      Equivalence of the ECO
                  lanes are gated by a stage       leaf of the lane's           netlist, sign-off clocks
                  valid, and the nets at the read  table-valid flop of the      and hold at FF +5.7 ps
                  pins are SRAM clocks about 40    same stage (of stage 2 for   (runs 21 and 22).
                  ps early. A shift flop there     shift1), which the edit
                  holds when the RTL shifts, or    generator checks is on the
                  misses hold at FF.               free-running tree of clk
                                                   and clocks no SRAM.
   E3   serious   Stitching 48 new flops into      Six new flops go into each   ``make
                  their nearest chains lengthens   chain, in front of the       check-scan-rev11`` (scan
                  only chains 0, 1, 6 and 7,       nearest compute-domain       items of the floorplan
                  breaking the one-flop balance    flop, so the chains end      check) and the scan
                  of the chains.                   where they did. Lengths are  flush of all eight
                                                   656 and 657.                 chains of the ECO
                                                                                netlist (run 21).
   E4   minor     The patched bench also expects   ID is checked in             The CFG check on the 1.0
                  the new ID, so on the 1.0 RTL    ``protocol``, apart from     RTL fails on a mixed
                  it would fail on ID before any   the CFG check, which runs    sample (run 19) and
                  mixed sample; with tables        in ``vectors`` on loaded     passes on 1.1 (run 21).
                  invalid every LLR is zero and    tables with values whose
                  the check passes on any RTL.     four gain and shift pairs
                                                   give four different LLRs
                                                   for each sample.
   ===  ========  ===============================  ===========================  ========================

Release 1.2 is the 1.25 GHz speed grade of release 1.1, built again inside
the outline. Its plan was reviewed against the statement of work, the
release 1.0 worst paths and budgets, the interface, the integration notes
and the locked bench. All five findings, G1 to G5, changed the plan, G4
and G5 only in part. W1 comes from the review of release 1.1.

.. table:: Findings of release 1.2

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   G1   serious   The proposed limits took the     Every neighbour's budget     Sign-off port budgets
                  LLR output delay as 40% of the   stays in picoseconds: 376    and slack of
                  period, 320 ps at 800 ps, while  ps on LLRs, 612 ps on        rabaul_hdm_1g25 (runs
                  the statement of work gives 376  samples, 1.0 ns on the bus.  28, 32 and 33). The
                  ps, so the egress plan rested    The LLR registers of lanes   output ports' worst path
                  on 56 ps it does not have.       0 and 1 reach the east pins  was +76.5 ps on global
                                                   without an egress register.  routes in the trial (run
                                                                                25).
   G2   serious   Every endpoint under 141 ps of   Every endpoint group was     Run record Release 1.2:
                  slack at 941 ps misses at 800    timed from the trial on.     the trial by endpoint
                  ps, not only the min* levels     The crossing bound is        group (run 25), attempt
                  and the -log compare: LLR        derived from the handshake   1 (runs 26 and 27),
                  registers, builders,             as one compute period. The   sign-off setup +3.6 ps
                  histograms, and the crossing     fixes followed the paths:    at SS (run 32).
                  bound of 0.75 of the period      the port gate, the min*
                  against a 617 ps path.           correction, the builder's
                                                   take, SLVT clock buffers,
                                                   input registers at their
                                                   pins.
   G3   serious   At 800 ps the locked bench's     The grade's interface        Sign-off bench and gate-
                  11-cycle rst_n pulse is 8.8 ns,  states 13 cycles (10.4 ns).  level runs of
                  short of the 10.4 ns that        Every bench run of the       rabaul_hdm_1g25, 12 runs
                  covers the bridge's withdrawal   grade runs at                at 800 ps (runs 32 and
                  of a request, and the twelve     +period_ns=0.800, on the     33), and bench-
                  runs had never run at the        RTL and on both netlists. A  check-1g25 in CI.
                  grade's clock ratio.             run that failed on the
                                                   short pulse would stand in
                                                   tb/pending with its failing
                                                   line. None failed.
   G4   serious,  The chip balances its clock to   The grade is not held to     Integration Notes,
        in part   the block's mean insertion. A    release 1.1's insertion,     section Release 1.2,
                  new tree moves it at every       since a new grade is timed   from make grade-timing
                  corner, and a chip built for     again at the chip. Its       on the final layout (run
                  release 1.1 would see that as    integration notes give its   32).
                  skew on every port path.         means at SS, TT and FF
                                                   beside release 1.1's (31.8
                                                   ps shorter at SS).
   G5   serious,  The grade draws about a fifth    The limit stays the          Sign-off ir of
        in part   more current, so the block's     statement of work's 3% per   rabaul_hdm_1g25, 2.64%
                  share of the 3% drop grows and   rail at 4.71 mW per SRAM.    VSS and 1.93% VDD (runs
                  a chip grid built to release     The integration notes give   28 and 32), and
                  1.1's 1.19% would exceed the     the grade's current per M9   drop_map.py on it.
                  limit.                           pin (2.5 to 15.0 mA) and
                                                   its own split: feeds 6 um
                                                   apart, block 2.71%, chip
                                                   0.29%.
   W1   minor     The README said two of the       Traced. Both lie on the      prove_neglog.py
                  eight uncovered branches of the  search path of entry 3,      --indices and the model
                  -log unit, threshold indices 1   which one count of a point   test of the threshold
                  and 2, were not traced.          alone in a grid corner bin   indices; make
                                                   gives (smoothed 4, total     neglog-test and make
                                                   9), so an input reaches      neglog-test-fails, in
                                                   them. Closed by a directed   CI, and make
                                                   test outside the locked      neglog-coverage (run
                                                   bench: tables built from     107).
                                                   such counts in every corner
                                                   of both polarizations match
                                                   the model on releases 1.1
                                                   to 2.1, and thresholds 1
                                                   and 2 are covered.
                                                   Thresholds 0, 56, 57, 58
                                                   and 60 and the default stay
                                                   uncovered, because no
                                                   reachable histogram forms
                                                   them.
   ===  ========  ===============================  ===========================  ========================

Release 1.3 is the grade built again as the tape-out base. Its plan was
reviewed against the statement of work, the release 1.2 run record, the
integration notes, the grid and grade scripts and sign-off's frozen check.
All four findings, H1 to H4, changed the plan. K1 to K3 come from the review
of release 1.2. K1 and K2 are the gaps that the base closes. K3 stayed
open until the tests of the open items (run 109).

.. table:: Findings of release 1.3

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   H1   serious   The plan's target was release    The block's share is at      Sign-off ir of
                  1.1's block share of 1.81%. The  most 3% - 1.19% x 93.7 /     rabaul_hdm_1g25_base,
                  chip's 1.19% (8.3 mV) was sized  78.3 = 1.58% on each rail,   0.71% VDD and 0.71% VSS
                  for 78.3 mA a rail and the       so its static drop must      (run 41), the grid
                  grade draws 93.7 mA, so a chip   stay under about 1.31% with  trials (runs 34 to 36)
                  grid built for release 1.1       0.26% along a pin at 12 um   and the split in the
                  drops 1.42% at the grade's       feeds. M8 straps over rails  Integration Notes,
                  current and the total is 3.23%.  of their own net and M7      section Release 1.3.
                                                   straps at most 6 um apart
                                                   feed the rails below the
                                                   unchanged M9 pins.
   H2   serious   Spare flops off the chains fail  Spares go in after the scan  Floorplan check and scan
                  the project's own checks: the    stitch, named spare_*, from  flush of the base, 76 of
                  floorplan check counts them as   a generated table. The       76 spare flops left out
                  unchained, the chain tracer      floorplan check and the      (run 41). make spare-
                  stops on flops without scan      scan flush leave out         flop-checks in CI: a
                  enable from scan_en, and spares  exactly the table's flops    flop off every chain and
                  placed before the stitch stop    and report the count.        not in the table fails
                  it.                                                           both, and passes once
                                                                                listed.
   H3   serious   Moving one cluster's inputs      The proof puts an inverter   Full sign-off of
                  between its ties reroutes only   pair of cluster south_5 on   rabaul_hdm_1g25_metal
                  short tie nets, cuts no          a builder net with 482 ps    (run 42), frozen
                  functional net, and base_layers  of setup slack at SS. Only   included: 0 cells added,
                  compares cells, not the metal    the four touched nets are    removed, resized or
                  of untouched nets. The router    routed, on M1 to M4; every   moved, 4 nets rerouted.
                  also moves neighbours and clock  other net's wires are held   make base-metal-check-
                  trunks, so the proof could pass  as special shapes and        fails.
                  while the clock wiring moved     spliced back, and frozen
                  unjudged.                        keeps base_layers and
                                                   layers from V4 to M9.
   H4   minor     A metal-only change cannot       Clusters in the ingress,     The spare table (flavour
                  change a cell's threshold, and   the streets and the LLR      of each spare) and make
                  one LVT gate costs about 35 ps   stages are SLVT (24 of 38).  base-check-spares (run
                  at SS, more than the ingress,    The integration notes say    41).
                  the LLR registers and min*       that a metal fix there must
                  level 2 have. A spare added      replace logic rather than
                  there as a new level misses 800  add a level.
                  ps.
   K1   serious   Release 1.2's drop leaves a      Closed by the base's grid    Sign-off ir of the base
                  chip grid built for release 1.1  (H1).                        (run 41).
                  over the limit: 2.64% in the
                  block and 1.42% in such a chip
                  grid.
   K2   serious   No release has spare cells, so   Closed by the base's 456     Runs 41 and 42.
                  any fix after tape-out needs     spares in 38 clusters and
                  every mask again.                the metal-only stage (H2,
                                                   H3).
   K3   minor     The locked bench holds rst_n     Closed by runs outside the   make grade-hazard and
                  low for 11 cycles, 8.8 ns at     locked bench. Revision 2's   make grade-hazard-fails,
                  800 ps, shorter than the         hazard testbench at 800 ps   in CI (run 109).
                  grade's stated 13-cycle          passes on releases 1.2 and
                  minimum, and every run passes.   1.3 with rst_n at 13 and at
                  No run tests reset at the        12 cycles, in functional
                  minimum length, nor shows what   and test mode, and fails at
                  the shorter pulse would break.   11 with reads and writes
                                                   served after ERROR. Its
                                                   synchronizers never lose a
                                                   cycle of the pulse, a real
                                                   one can, and the 13-cycle
                                                   minimum keeps that cycle.
                                                   The runs found row Y3.
   ===  ========  ===============================  ===========================  ========================


Release 1.4 is revision 2 of the base, made by a metal-only change. Two
findings from a reading of release 1.3, N1 and N2, led to its plan, and the
plan's review added P1 to P5. All seven changed the plan. With revision 2
the locked bench's 11-cycle reset lies above the 10-cycle minimum, which
closes K3 for release 1.4. Run 109 later closed it for releases 1.2 and
1.3. The runs are those of the run record Release 1.4: the hazard runs come
from ``make rev2-hazard`` and ``make rev2-hazard-fails``, and sign-off run
52 holds the frozen, equivalence and fault results.

.. table:: Findings of release 1.4

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   N1   serious   The revision-2 trial of release  The stage keeps the wires    Frozen check of
                  1.3 routed its two bit nets      of every touched net,        rabaul_hdm_1g25_rev2,
                  again whole, from the ties to    strips only what served a    layers V4 to M9, and the
                  the read logic, on M1 to M6,     lost pin and never on a      wire per layer of each
                  while the proof holds every      held mask, and routes only   touched net in the run
                  mask from V4 up.                 the new connections, each    record of release 1.4.
                                                   to an anchor whose port is
                                                   the kept wire. The splice
                                                   compares held masks by
                                                   geometry.
   N2   serious   The grade needs 13 reset         Revision 2 serves no         Hazard runs: release 1.3
                  cycles where release 1.1 needed  request after a compute      fails at 11 cycles (58
                  11, and below 13 a write that    reset until a low sample of  of 696 cases) and passes
                  the master saw end with ERROR    reg_req taken after it has   at 13; revision 2 passes
                  can take effect. Release 1.3     come through, and ID reads   at 10 and 11. The four-
                  reads the ID of releases 1.1     0x48442104.                  state check reads ID
                  and 1.2.                                                      0x48442104.
   P1   serious   With rst_n low for 5 cycles the  The minimum is set by the    Hazard runs: revision 2
                  bridge raises a request after    last request that the        passes at 10 cycles (680
                  the register file has taken a    bridge can raise before it   cases) and fails at 5 (58
                  valid low sample; the write is   acts on the reset: 1.875 +   of 600), kept as a case
                  served and the bridge answers    5.0 + 0.8 ns, about 7.8 ns,  that must fail.
                  ERROR.                           so 10 cycles at 800 ps.
   P2   serious   In test mode rst_n may be one    The test-mode row gets the   Hazard runs test_mode (a
                  clk edge long, which the bridge  same 8.0 ns. The interface   read and a write waiting
                  can miss; a read waiting for     states that a shorter        at the minimum, watchdog
                  its acknowledge is then never    compute reset can hold       on ahb_hreadyout, 648
                  served and the bus hangs until   ahb_hreadyout low until      cases) and one_edge (the
                  ahb_hresetn.                     ahb_hresetn.                 stall, ended by
                                                                                ahb_hresetn).
   P3   serious   The nearest clock leaf may sit   The flop joins               make rev2-clock-leaf, and
                  behind a clock gate or be an     clknet_leaf_69_clk, named    rev2-clock-leaf-fails on
                  SRAM clock; on a gated leaf the  in the change description,   a gated leaf; the fault
                  new flop never clears in reset   which also clocks reg_ack.   rev2_gated_leaf fails
                  and every transfer can hang.     A project check traces it    equivalence in sign-off.
                                                   to clk through buffers and
                                                   inverters only.
   P4   serious   A forced late resolution adds    The hazard run delays the    Hazard runs with the
                  no time beyond the worst phase,  compute reset into the       count of cases each
                  and forces on hierarchical       bridge by 1.875 ns and       covered, on the RTL and
                  synchronizers do not bind in     reg_req into the register    on the final netlist
                  the flat netlist.                file by 0.8 ns, by forces    (make
                                                   on the first synchronizer    rev2-hazard-netlist, run
                                                   stages. On the final         110).
                                                   netlist a stand-in top
                                                   gives those stages from the
                                                   netlist's own flops and
                                                   checks that each forced pin
                                                   holds.
   P5   minor     With the layout's own netlist    The configuration's          Equivalence of
                  as reference, equivalence        synthesis netlist is a       rabaul_hdm_1g25_rev2, and
                  compares the layout with         fresh synthesis of the       its faults
                  itself.                          revision's sources. Faults   ``rev2_gated_leaf`` and
                                                   that clock the flop from a   ``rev2_no_gate``.
                                                   gated leaf or leave out its
                                                   gate must fail sign-off.
   ===  ========  ===============================  ===========================  ========================

Release 1.4 was reviewed as landed and accepted with two findings, and the
plan of the six-lane derivative was reviewed by one independent reader
against the statement of work, the released sources and records and the
macro's size. Runs 59 to 73 cover them.

.. table:: Findings of release 1.4.1 and release 2.0

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   Q1   serious   Mutant 14 of revision 2's draw   The bench cannot see it:     make rev2-mutant-fails:
                  leaves the compute reset out of  with its crossings free of   the hazard run at 10
                  the first flop of the bus reset  delay, the stale request is  cycles fails 130 of 680
                  synchronizer, and every bench    gone before the first        cases on the mutant's
                  run passes on it (29 of 30       sample after any rst_n of    sources and passes on
                  caught).                         10 cycles or more, and a     revision 2. Sign-off's
                                                   lockstep run of 365,821      mutants check still
                                                   resets found no difference.  counts 29 of 30, within
                                                   The hazard run, with the     its bar; the run record
                                                   crossings at their bounds,   Release 1.4.1 says why.
                                                   catches it, and the
                                                   mutant's sources are kept
                                                   as a case that must fail.
   Q2   minor     The README listed release 1.4    The Releases table lists     Reading of the README.
                  before 1.3, named only run 59    every release in order,
                  for it, and named the tags and   with both runs of each and
                  make targets of releases 1.0 to  a row for 1.4.1, and the
                  1.3 only.                        paragraph under it names
                                                   every tag and target.
   D1   serious   A chip planned on 3.2 GBd a      The specification and the    Specification, section
                  polarization overruns every      interface state 3 x 1.0625   Six-lane derivative; the
                  build slot: three lanes at       x 63 / 64 = 3.14 GBd as the  workload run at the
                  1.0625 GHz with one idle cycle   most that the derivative     minimum idle rate, 24
                  in 64 carry 3.14 GBd at most.    serves.                      LLRs per valid cycle.
   D2   serious   At six lanes a 5:4 core at 46%   The four-lane block keeps    Sign-off goals on die
                  is 176.5 x 141.2 um, while the   5:4; the derivative keeps    width (locked) and die
                  SRAM row needs 209.76 um, and    46% and takes its width      area (26,209.7 um2), and
                  the floorplan check compared     from the SRAM row. The       make l6-outline-fails,
                  the core only with the flow's    floorplan check holds the    where the check fails a
                  own aspect setting.              die to the specification's   5:4 die of the same
                                                   211.95 x 123.66 um.          area; run 63.
   D3   minor     Release 1.4's hazard cases are   The derivative's minimum     make l6-hazard: 9 and 11
                  for 800 ps; at 941 ps the rule   is 9 cycles (8.47 ns), the   cycles and test mode at
                  without the block passes at 11   same in test mode.           9 pass (695, 733, 656
                  cycles.                                                       cases); make
                                                                                l6-hazard-fails: 5
                                                                                cycles (44 of 620) and
                                                                                the rule without the
                                                                                block at 9 (90 of 695)
                                                                                fail.
   D4   minor     The derivative's bench, built    The bench is built from the  make l6-config-check-
                  from the locked bench and its    chain of patches of its      fails: the case with
                  own patch alone, would lack the  RTL, those of releases 1.1   lane 5's shift taken at
                  check that the configuration is  and 1.4 included, and its    edge 7 fails the vectors
                  carried with each sample.        CFG check switches CFG_Y as  run on six mixed samples
                                                   well as CFG_X and judges     of lane 5.
                                                   each lane.
   ===  ========  ===============================  ===========================  ========================



Release 2.0 was reviewed as landed and accepted with one finding, and the
plan of its power recovery was reviewed by one independent reader against
the statement of work, release 2.0's RTL, bench, run record and integration
notes, the SRAM model and the locked limits. Runs 74 to 88 cover them.

.. table:: Findings of release 2.0 and release 2.1

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   T1   minor     Release 2.0's histogram run      A case,                      make
                  fails when fewer than 32 point   l6_carry_short.patch in      l6-carry-guard-fails, in
                  totals of its carry build pass   tests/cases, gives point 0   make signoff-l6 and CI:
                  4095, which is how it catches    of the carry build 4,080 in  "only 30 of 32 point
                  mutant 19, but that guard was    both builders, and the       totals above 4095 for
                  never seen to fail.              histogram run must then      the carry build".
                                                   fail on that guard alone.
   U1   serious   A goal on total power could be   The goal is on logic power,  Sign-off goal
                  met by gating the SRAM clocks,   power_mw - macro_power_mw,   logic_power_mw (14.877
                  which the SRAM model charges on  at most 15.1 mW. The SRAM    mW, run 78); the SRAMs
                  every edge (about 2.9 mW a       clocks stay free-running     of both releases side by
                  SRAM), with no logic recovered   with their drivers ahead of  side in the run record
                  and the SRAMs' hold lead lost.   their flops, as in release   Release 2.1.
                                                   2.0.
   U2   serious   Most of the workload is the      No gate depends on a         Power check with the
                  first build, with no valid       start-up state. Each gate    streaming window on both
                  table: a gate on that state      is open when its registers'  releases: 19.91 and
                  saves power on the bench and     next value can differ, in    18.34 mW (runs 74 and
                  none in service.                 service too. Both releases'  79).
                                                   logic power over the 4,000
                                                   streaming cycles is
                                                   recorded.
   U3   serious   Limits that named no workload,   The locked limits set the    The configuration
                  mode, corner or window let a     functional mode, TT, the     rabaul_hdm_l6_lp;
                  configuration take power on a    workload run and a window    sign-off goal
                  lighter run or a short window.   of at least 25,600 ns. The   workload_ns (25,637.7
                                                   configuration sets no        ns, run 78).
                                                   window of its own.
   U4   serious   A tree rebuilt for power that    The insertion means stay     make lp-clock-figures
                  moves the insertion by some ps   within 5 ps of release       (largest gap 2.1 ps);
                  passes sign-off while the chip,  2.0's at SS, TT and FF. The  make l6-insertion-fails,
                  balanced to release 2.0, sees    compute tree is padded at    in CI, fails a log with
                  the outputs late and the         its root when short, and     clk 10 ps late.
                  inputs' hold eaten.              the fabric tree is built in
                                                   release 2.0's two levels.
   U5   minor     Leakage is 0.10 mW, so moving    No threshold voltage was     Analysis tables by
                  cells to another threshold       changed for power; the       threshold voltage in the
                  voltage recovers little and      analysis by threshold        run record Release 2.1.
                  costs slack and insertion.       voltage shows why.
   ===  ========  ===============================  ===========================  ========================

Release 2.1 was then read as landed, its record with it, and accepted; two
findings stayed open. They are not release 1.0's V1 to V3 of the second
table. Runs 95 to 102 cover them (run record Release 2.1, section
Findings V1 and V2 of the review of release 2.1).

.. table:: Findings of the review of release 2.1

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   V1   serious   The SRAM model's power rose by   The rise is the switching    make sram-pins (runs 96,
                  0.272 mW while logic fell by     of the lane SRAMs' read      95 and 98;
                  1.899 mW, all in the six lane    data nets, 13.8 to 18.3 fF   runs/sram_pins_l6_lp.txt
                  SRAMs, with no cause in the      a pin at the same 0.29       and the run record);
                  record: a lever might have       toggles a cycle: release     make sram-pins-fails, in
                  moved energy from the logic      2.1's synthesis grouped the  CI; corrected lever
                  into the SRAMs, where the goal   table read-back's gates      table from make -j2
                  does not count it.               across lanes at opposite     lp-levers (run 97); make
                                                   ends, and the placer put     lp-readback-trial (run
                                                   them by the register file.   101) and make
                                                   Clock, address, enable and   lp-readback-equivalence,
                                                   data-in power are equal. No  INCONCLUSIVE (run 102).
                                                   lever loses net: the layout
                                                   levers change the SRAM
                                                   model by 0.000 mW, the RTL
                                                   gates' netlist by +0.295 mW
                                                   against -1.231 mW of logic.
                                                   The read paths lost 0.180
                                                   mW net, 0.092 mW of the
                                                   logic fall being a shift.
                                                   No release 2.1.1: a trial
                                                   that takes the loss off
                                                   draws 0.206 mW less in all,
                                                   but its proof gives no
                                                   verdict.
   V2   minor     The fabric tree's registers      The 32 registers behind the  make lp-tree-hclk and
                  spread by 18.8 ps at SS against  bridge's read gate come 9    make l6-tree-hclk
                  1.6 ps in release 2.0, with no   to 10 ps later than release  (runs/tree_hclk.txt, run
                  cause in the record.             2.0's: the placer put the    98); the trial's tree
                                                   gate 10.4 um from the root   report (run 101).
                                                   with them, and the hand
                                                   tree held the mean with a
                                                   faster free branch, which
                                                   the root's resizing after
                                                   routing moved alone. With
                                                   no release 2.1.1 the tree
                                                   stands; the trial's tree,
                                                   with the gate sized,
                                                   spreads 2.9 ps.
   ===  ========  ===============================  ===========================  ========================

The hand-off's front page was then reviewed as landed and accepted with two
findings, Y1 and Y2. The gaps in the tests that its open items list were
closed where a test or a run could close them, outside the locked benches
and with no change to the RTL. The runs are 103 to 111 (run record Tests of
the open items). They found Y3, a minimum reset length that the interface
stated too short for releases 1.0 to 1.3.

.. table:: Findings of the hand-off and its tests

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   Y1   minor     The README's Releases table      The table gives the          README, section
                  gave the passed checks and the   verdict, the count of        Releases.
                  runs in one cell ("PASS 29, 13   passed checks and the runs
                  and 14"), so a reader could not  in columns of their own.
                  tell which number is a run.
   Y2   minor     Release 1.0's 2,666 taps, clock  No log of the runs that      Runs 103, 104 and 111.
                  skews and 42 of 208 DRC          gave them was kept. New
                  windows, release 1.2's coverage  runs give each figure
                  and mutants and release 2.1's    again, and the run record
                  43.5-minute build stood in the   quotes their lines. The
                  release notes with a run but in  skew and port skew of
                  no run record.                   releases 1.0 and 1.2 are
                                                   sign-off's clock figures,
                                                   taken over the corners, and
                                                   the release notes no longer
                                                   say TT for them.
   Y3   serious   The interface gave one edge of   No RTL change in this job.   make test-mode-reset-miss,
                  clk as the least rst_n in test   The interface now gives the  in CI, must keep failing
                  mode for releases 1.0 to 1.3. A  functional minimum in test   with those counts; make
                  pulse that short lets a read     mode too, 11 cycles and 13   grade-hazard, test mode
                  and a write be served after the  in releases 1.2 and 1.3,     at 13 and 12 cycles (run
                  bridge answered them with        because the bypass skips     109).
                  ERROR, and the write takes       only the compute reset's
                  effect: 77 of 866 cases at 941   synchronizer, and the
                  ps (releases 1.0 and 1.1) and    bridge still needs the same
                  62 of 912 at 800 ps (1.2 and     time to see the reset and
                  1.3) in revision 2's hazard      withdraw its request. The
                  testbench.                       testbench passes in test
                                                   mode from 10 cycles at 941
                                                   ps and from 12 at 800 ps.
                                                   Release 1.4 and the
                                                   derivatives wait for the
                                                   withdrawal and already
                                                   state 10 edges.
   ===  ========  ===============================  ===========================  ========================

Release 1.4.2 and release 2.1.1 answer the findings of the hand-off's
review below. Z1 is the bus hang after both resets, and Z6 the interface's
false statements and gaps. Z2 to Z5 came up while the mend was built: the
fate of mutant 14's case and three defects of the derivative's flow that a
netlist of another size exposed. Runs 112 to 124 cover them (run record
Releases 1.4.2 and 2.1.1).

.. table:: Findings of releases 1.4.2 and 2.1.1

   ===  ========  ===============================  ===========================  ========================
   ID   Severity  Failing case                     Fix, or reason for none      Test or run
   ===  ========  ===============================  ===========================  ========================
   Z1   serious   After both resets, with rst_n    The request crosses          Hazard test
                  released first, a read at the    low-active, so the           late_bus_reset: make
                  first ahb_hclk edge that         synchronizer's reset value   rev2-hazard, l6-hazard
                  samples ahb_hresetn high hangs   reads as a request and a     and lp-hazard pass;
                  the bus when ahb_hresetn         low sample alone clears the  rev2-late-fails,
                  reaches the register file        block                        l6-hazard-fails and
                  within one clk edge of the       (revision2/open.patch).      lp-late-fails (CI) and
                  request, as the constraints      Release 1.4.2 is the metal   rev2-late-netlist-fails
                  allow: the block cleared only    change made again on the     hang the old rule (runs
                  with bus_running high and        base with one more spare     118 and 119).
                  request_seen low, both rose      inverter, release 2.1.1
                  together, and ahb_hreadyout      release 2.1 built again.
                  stayed low until a reset
                  (releases 1.4 to 2.1; 1 of 8
                  phases at 800 ps, 15 of 38 at
                  941 ps).
   Z2   minor     Mutant 14's case, make           Sign-off's mutants check     Runs 118, 120 and 122.
                  rev2-mutant-fails, passed on     proves the mutant
                  the mended RTL: the early        equivalent and draws
                  bus_running falls while the      another, 30 of 30 caught on
                  block is shut.                   releases 1.4.2 and 2.1.1.
                                                   The case becomes make
                                                   rev2-mutant14 and
                                                   l6-mutant14, which must
                                                   pass.
   Z3   serious   Release 2.0's ports were placed  flow/pins_l6.tsv holds the   Run 115; sign-off's
                  by the pin placer, whose choice  374 signal pins of releases  frozen check of release
                  follows the netlist. On the      2.0 and 2.1, and both flows  2.1.1 against release
                  mended netlist they moved        copy them.                   2.0's layout (run 122).
                  (ahb_haddr[10] by 11.4 um), and
                  release 2.1, which copies them,
                  would have left its place in
                  the chip.
   Z4   minor     Scan stitch stopped when the     The last chain takes the     Run 114; scan checks and
                  last chain's column held no      nearest such flop of an      scan flush of run 122.
                  flop that the compute reset      earlier chain, short of
                  clears, since only a later       that chain's end; layouts
                  chain could trade.               that stitched before stitch
                                                   the same.
   Z5   minor     Release 2.1's lane regions       Release 2.1's settings size  Run 116; make
                  followed the netlist's           the regions at its own       lp-check-spare-table in
                  utilization, and a netlist 6.7   utilization (0.4547).        run 122.
                  um2 smaller moved a spare
                  cluster off the committed
                  table.
   Z6   minor     The interface stated that        Documents only: the          None: the behaviour is
                  llr_data holds outside           interface's Samples and      the RTL's, unchanged.
                  llr_valid and that a transfer    LLRs, Outcomes, Resets,
                  served before the reset never    fields of BUILD and Memory
                  ends with ERROR, both false at   commands, and the
                  a compute reset, and left seven  specification's Counting
                  edges and timings open.          and Table writes, state
                                                   them.
   ===  ========  ===============================  ===========================  ========================
