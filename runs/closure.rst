Closure on the frozen outline
=============================

The outline frozen at RTL freeze became a goal of the limits (die area 20,407
to 20,409 um2). ``make signoff`` from a clean checkout of ``5e952b5``, with
nothing else changed, met it at 20,408 um2 and ended with
``SIGNOFF PASS rabaul_hdm: 29 passed`` (run 9). The layout review of that
design then raised four findings, which were fixed or answered as below. The
closing run is ``make signoff`` from a clean checkout of ``63a8006`` (run 11),
followed by a recording run on the same build (run 12).

.. table:: Closing run against the first sign-off

   ==========================  ==================  ===================
   Figure                      Run 8, ``a5a3766``  Run 11, ``63a8006``
   ==========================  ==================  ===================
   setup, func SS              +33.5 ps            +33.5 ps
   hold, func FF               +9.4 ps             +9.4 ps
   hold, shift FF              +8.2 ps             +9.4 ps
   setup, shift SS             +2,866.6 ps         +4,850.9 ps
   excepted endpoints          1,089               1,083
   static drop                 1.59%               1.59%
   placed cells                39,463              39,465
   coverage, lines/branches    99.0%, 97.9%        98.7%, 97.2%
   ==========================  ==================  ===================

Scan shift crossing
-------------------

The shift constraints set a hold false path and a 7.5 ns bound on the whole
pair of clocks, so the step of chain 3 from its 85 fabric flops through
``scan_lockup_3_85`` to the compute flops was not checked for hold. The
exceptions now name only the crossing registers of the sign-off
configuration (``u_bridge.reg_req``, ``reg_addr``, ``reg_wdata``,
``reg_write``, ``u_regs.reg_ack``, ``reg_rdata``, ``u_reset_sync.stage3``)
and the fabric reset into its synchronizer. With the old file an STA of the
run 8 layout showed one new path once the pair exception was narrowed, the
fabric reset into ``u_regs.u_bus_reset_sync.stage[0]`` at -65.0 ps of hold,
which is an asynchronous reset and got its own exception. The shift ECO then
repaired hold to +7.1 ps in the flow's timing. The lockup latch is open while
``hclk`` is low, so it passes the fabric bit half a period after the fabric
edge, and the compute flop takes it at the next rising edge.

.. table:: Lockup latch paths in run 11 (signed-off layout and parasitics)

   ======================================  ===========  ============
   Path                                    Setup, SS    Hold, FF
   ======================================  ===========  ============
   ``u_bridge.ahb_hrdata[21]`` to latch    +4,850.9 ps  +23.0 ps
   latch to ``smoothed[9]`` of builder Y   +4,906.3 ps  +4,946.7 ps
   ======================================  ===========  ============

A latch open while ``hclk`` is high would pass the bit within the same edge,
and the second path's hold margin would shrink to the latch's delay less the
clock skew. The latch path now sets the worst setup slack of the shift mode.

Worst paths
-----------

From the sign-off reports of run 11. In both modes the five worst hold paths
at FF are the same paths, because the functional D inputs keep their timing
arcs in shift.

.. table:: Five worst setup paths at SS, func

   ==========  ============================================  ============================================
   Slack (ps)  Start and end                                 What dominates
   ==========  ============================================  ============================================
   +33.5       lane 2 ``level1[135]`` to ``level2[69]``      min* level 2, compare and select in 22 cells
                                                             of about 35 ps each, with 18 ps of clock
                                                             skew against it
   +34.5       lane 3 ``word[72]`` to ``level1[97]``         min* level 1 from the table word, the word
                                                             gate branch 36 ps later than the level gate
                                                             branch (18 ps after CRPR)
   +34.7       builder Y ``operand_smoothed[1][0]`` to       the builder -log threshold compare
               ``low_nonzero[1]``
   +36.0       lane 2 ``word[104]`` to ``level1[106]``       min* level 1
   +36.8       lane 1 ``level2[90]`` to ``level3[53]``       min* level 3
   ==========  ============================================  ============================================

The two paths read in full carry no load above 6 fF. The
crossing bound (``reg_addr[6]`` to ``reg_rdata[16]``, +88.4 ps against its
705.8 ps bound) and the port budgets have more margin.

.. table:: Five worst setup paths at SS, shift

   ==========  ============================================  ============================================
   Slack (ps)  Start and end                                 What dominates
   ==========  ============================================  ============================================
   +4,850.9    ``u_bridge.ahb_hrdata[21]`` to the lockup     half a period to the latch
               latch
   +4,906.3    lockup latch to builder Y ``smoothed[9]``     the other half period
   +5,196.0    ``rst_n`` to ``u_regs.g_data[2].word[22]``    port budget of 4 ns in 10 ns
   +5,199.1    ``rst_n`` to ``u_regs.g_data[2].word[21]``    port budget
   +5,203.7    ``rst_n`` to ``u_regs.g_data[1].word[27]``    port budget
   ==========  ============================================  ============================================

.. table:: Five worst hold paths at FF, func and shift

   ==========  ============================================  ============================================
   Slack (ps)  Start and end                                 What dominates
   ==========  ============================================  ============================================
   +9.4        ``ahb_hwdata[9]`` to                          port budget, input delay of 0 ps at the mean
               ``u_bridge.reg_wdata[9]``                     clock arrival
   +10.4       builder Y ``out_entry[21]`` to                direct flop to flop in the output shift
               ``out_entry[71]``
   +10.5       builder Y ``out_entry[54]`` to                direct flop to flop
               ``out_entry[6]``
   +10.5       builder Y ``high_sum[0][1]`` to               one adder cell
               ``high_carry[0][2]``
   +10.7       builder X ``out_entry[81]`` to                direct flop to flop
               ``out_entry[26]``
   ==========  ============================================  ============================================

No SRAM path is among them. Each SRAM is clocked 33 to 45 ps ahead of its
drivers (estimate, typical-only SRAM view).

Step from the second to the third first-sign-off run
----------------------------------------------------

Setup fell from +50.2 ps to +33.5 ps between commits ``484675a`` and
``d3f9cfb``. The only change to the flow between them takes out the tie cell
and the buffer that synthesis put behind each ``scan_out``. Commit
``484675a`` was rebuilt to timing (run 10) to compare the two layouts with
the flow's own STA at SS, which reads 7 to 8 ps below sign-off.

.. table:: Network endpoints of both layouts at SS (flow STA)

   ======================  =============  ==============  ==============
   Endpoints               Worst, run 10  Worst, run 11   Under 60 ps,
                                                          run 10 / 11
   ======================  =============  ==============  ==============
   min* level 1 (576)      +54.9 ps       +30.3 ps        4 / 59
   min* level 2 (432)      +44.9 ps       +26.9 ps        16 / 96
   min* level 3 (288)      +55.8 ps       +31.8 ps        4 / 43
   LLR registers (97)      +42.3 ps       +38.5 ps        7 / 32
   builders (2,101)        +48.6 ps       +30.2 ps        3 / 9
   histograms (638)        +60.7 ps       +66.1 ps        0 / 0
   ======================  =============  ==============  ==============

Both layouts repair to the same slack at placement (+52.6 and +52.9 ps). The
split comes at the clock tree: the tree builder made 79 nets for one netlist
and 93 for the other, and setup after the tree read +38.1 against +27.5 ps
before repair. At the worst endpoint (lane 2 ``level2[69]``) the clock skew is
within 2 ps in both layouts, while the data path is 38 ps slower in run 11,
so the loss lies in the placement and sizing of the min* network around the
new tree. It is spread over every lane rather than on one path. No constraint
changed, and the third run's paths are the same min* levels as the second's.

Bench checks
------------

The OVERRUNS bound after one stall of build X (1 or 2 on X, 0 on Y) and the
first counted sample after a window-started build (the take at B+16582 of
the build schedule) landed in ``8787c96``. Both pass on the RTL, and mutants
and coverage still pass (30 of 30 and 20 of 20 caught, 98.7% of lines and
97.2% of branches). Line and branch coverage fell from 99.0% and 97.9%, and
the branches lost were not traced. Both stay above the limits. The later bench checks of the
interface table were checked with the bench, coverage and mutant checks
alone and enter the release run.

Power grid
----------

M8 stays free of the block's own straps. The drop is set by the M1 and M2
rails between the stacks, not by the M9 straps, which sign-off feeds over
their whole length. An M8 strap over own-net rails would only join the M9
straps of its net to each other, and every stack already lands on one. The
map (``make picture-drop``) shows the worst drop at the west end of the
south band for VSS and in street A for VDD.

.. code-block:: text

   drop_map: VDD worst 8.61 mV (1.23%) at clkbuf_leaf_6_clk (33.8, 90.5) street between g_lane[0] and g_lane[1]
   drop_map: VSS worst 11.13 mV (1.59%) at FILLER_70_7 (1.5, 20.0) south band
   drop_map: VDD 1794 stacks on 9 straps carry 78.3 mA, mean 43.6 uA, largest 94.0 uA at (147.2, 105.3) over g_lane[3]
   drop_map: VSS strap at x   12.3: 184 stacks, 12.25 mA, largest 93.1 uA

The stacks from M2 to M9 pass the DRC deck on every window that sign-off
draws (0 markers), with the V6 and V8 cuts at 114 nm pitch against the deck's
spacing. ASAP7 gives no current-density limit, so the 94 uA per stack is
recorded but not judged. M8 is left to the chip grid, which must feed each
M9 pin from above at points at most 12 um apart (Rabaul-HDM Integration
Notes, section Power).

Closing run
-----------

Run 11 passed every check but the record, which compares the figures with
``runs/signoff.csv`` and saw the narrower shift exceptions:

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
           fail excepted_endpoints: 1083, recorded as 1089 (within 0.02)
           fail exceptions: 17, recorded as 15 (within 0.02)
           fail max_delays_ns: 23.757, recorded as 12.257 (within 0.245)
   SIGNOFF FAIL rabaul_hdm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The change was intended, so run 12 wrote the new figures on the same build
and ``runs/signoff.csv`` was committed in ``298fc19``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rabaul_hdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan flush (8 chains of 650 and 651 flops), the four-state check after
reset and the SLVT count (769 of 39,465 cells, 1.9%) passed on the final
netlist in run 11. The release run repeats the whole from a clean checkout
with the record in place.

Not checked
-----------

The drop and the SRAM paths rest on the typical-only SRAM view and are
estimates. The drop of the chip grid above the M9 pins is not part of this
block's analysis.
