========================
Rabaul-HDM specification
========================

Rabaul-HDM is the 16-QAM demapper slice of a coherent optical DSP. It turns
received samples into bit log-likelihood ratios (LLRs) for the FEC decoder.
Four lanes run side by side, two for each polarization, so every valid cycle
takes four samples and gives 16 LLRs, without stalls. Each lane quantizes its
sample onto a 16 x 16 grid of bins, reads one 128-bit word of 16 point
likelihoods from its own table, and reduces them to four LLRs with a network of
min* operators. The tables are learnt on line. Each polarization counts
carrier-recovery decisions per bin in a histogram, and a table builder smooths
and normalizes that histogram and writes it back as -log tables while the
stream is idle. The block is one flat level, ``rabaul_hdm``, in ASAP7 with a
941 ps compute clock.

The ports, the registers and the outcome of every request are given in the
Rabaul-HDM Interface. This document describes how the block works and derives
its main sizes and margins.

The function described here is that of release 1.1. The layout figures
(cell counts, slack, drop, chain lengths) are those of release 1.0, from the
runs that each section names. Release 1.1 changes the routed layout of
release 1.0 by a functional ECO; its figures are in the run record Release
1.1, and section Differences between revisions below gives what it changes
in the function. Release 1.2 is a speed grade of release 1.1 at 1.25 GHz,
built again from synthesis; section Speed grade 1.25 GHz gives how it
differs, and its figures are in the run record Release 1.2. Release 1.3 is
that grade built again as the tape-out base, with a stronger grid, spare
cells and a revision field set by tie cells; section Tape-out base (release
1.3) gives how, and its figures are in the run record Release 1.3. Release
1.4 is revision 2 of that base, made on its metal alone (section Metal
revision 2). Release 2.0 is a six-lane derivative of release 1.4, a block
of its own with the width that its SRAM row sets; section Six-lane
derivative (release 2.0) gives its size and outline, and its figures are in
the run record Release 2.0. Releases 1.4.2 and 2.1.1 are releases 1.4.1 and
2.1 with the handshake rule of section Clocks, resets and modes; their
figures are in the run record Releases 1.4.2 and 2.1.1.

Sizing
------

The parameter ``LANES`` sets the size, and it is 4. It must be even, because
both polarizations carry the same symbol rate. Lanes 0 to LANES/2-1 belong to
polarization X and the rest to Y. Each lane adds one 256 x 128 SRAM, 16 sample
bits with a 4-bit decision, and 24 LLR bits. Two lanes cannot give 16 LLRs a
cycle.

The first synthesis at four lanes gave 36,256 cells and 5,207 flops, with
4,664 um2 of standard cells beside 8,427 um2 of SRAM. Placement gave 37,528
standard cells, 2,670 taps and the 6 SRAMs. A trial synthesis at six lanes
gave 46,692 cells and would come nearer the estimate of 48,000 placed cells.
Eight SRAM columns and four streets of at least 14 um need a core 190 um
wide, however, while 46% utilization at 5:4 gives about 177 um. LANES
therefore stays at 4 in this block, which keeps its 5:4 outline, and the
planned size is corrected to about 37,500 placed cells. The six-lane
derivative takes its width from the SRAM row instead (section Six-lane
derivative). The counts per unit are given in the run records Trial size
and lane count and Trial placement. Every width below is given for 4 lanes.

.. table:: Units

   =====================  ===========  =======================================
   Module                 Count        Function
   =====================  ===========  =======================================
   ``rabaul_hdm``         1            top, clock gates, reset synchronizers
   ``hdm_ingress``        1            port registers, one ``hdm_quantizer``
                                       per lane, bin registers
   ``hdm_lane``           4            table SRAM, ``hdm_minstar_network``,
                                       ``hdm_llr_scale``, output register
   ``hdm_minstar``        36 per lane  one min* operator, compare on a
                                       Han-Carlson adder (``hdm_hc_adder``)
   ``hdm_histogram``      2            read-modify-write counting, bin-written
                                       bitmap
   ``hdm_table_builder``  2            totals, 3 x 3 smoothing,
                                       ``hdm_neglog``, table writes
   ``hdm_regs``           1            register file, memory command engine
   ``hdm_ahb_bridge``     1            AHB-Lite slave on the fabric clock
   wrappers                            ``hdm_sram_256x128``,
                                       ``hdm_clock_gate``, ``hdm_sync``,
                                       ``hdm_reset_sync``
   =====================  ===========  =======================================

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``dcca3c4``, the last change to ``rtl/``. At
that point the testbench covered 99.0% of the RTL's lines and 97.9% of its
branches over its twelve runs and caught every mutant drawn, and the first
full sign-off had been made on the routed block. The outline frozen with it
is the one that 46% starting utilization gives for the scan netlist of that
RTL: a die of 159.462 x 127.980 um (20,408 um2) around a core of 157.302 x
125.820 um. It stands in the sign-off limits as a goal on the die area. From
the freeze on, a change to the RTL needs a reason from a
report, a review or a failing test, and a change asked for as an ECO is made
by a script on the frozen design's database.

Function
--------

A sample is an I and Q pair of 8-bit two's complement values with a 4-bit
decision ``d``, the point that carrier recovery chose. Each axis is quantized
with the 8-bit unsigned gain ``g`` of the lane's polarization::

   bin(x) = clamp(floor(x * g / 256) + 8, 0, 15)

The product is shifted right arithmetically, so negative values round towards
minus infinity. The table and histogram address is ``16 * bin(I) + bin(Q)``.

A point index is ``p = 4 * i_level + q_level``, with levels 0 to 3 for the
amplitudes -3, -1, +1 and +3. Its label is ``{gray(i_level), gray(q_level)}``
with the Gray code 0 to 00, 1 to 01, 2 to 11 and 3 to 10, so label bits 3 and
2 come from I. The decision ``d`` uses the same point index. Bits ``8p+7:8p``
of a table word hold the entry of point p, an unsigned -log likelihood.

For each label bit b and value v, the eight points whose bit b equals v are
taken in ascending p and reduced by a tree of seven min* operators. Level 1
pairs the first and second, third and fourth, and so on, level 2 pairs the
results, and level 3 gives ``M(b, v)``. The operator is::

   min*(a, b) = min(a, b) - f(|a - b|)

where ``f`` is 3 for a difference of 0, 2 for 1 to 3, 1 for 4 to 8 and 0
above 8. This is ``round(4 * ln(1 + exp(-d / 4)))``. Table entries are 0 to 255
and each level subtracts at most 3, so every value stays within -9 to 255 and
9-bit signed arithmetic cannot overflow.

The LLR of bit b is ``M(b=1) - M(b=0)``, within -264 to 264, and it is positive
when 0 is the likelier value. It is scaled by the polarization's ``shift`` (0 to
3), the one in force when the sample was quantized, with rounding half away
from zero and saturated::

   y = sign(x) * ((|x| + (shift ? 2^(shift-1) : 0)) >> shift)
   llr = clamp(y, -31, 31)

The result is a 6-bit two's complement value. A sample that read its table
while that polarization's table-valid bit was 0 leaves with all four LLRs at 0.

.. table:: Number formats

   =====================  ==============================  ====================
   Quantity               Format                          Range
   =====================  ==============================  ====================
   I, Q                   8-bit two's complement          -128 to 127
   gain                   8-bit unsigned                  0 to 255
   bin                    4-bit unsigned                  0 to 15
   decision, point index  4-bit ``{i_level, q_level}``    0 to 15
   table entry            8-bit unsigned                  0 to 255, a built
                                                          table 3 to 55 or 255
   min* value             9-bit two's complement          -9 to 255
   LLR before scaling     10-bit two's complement         -264 to 264
   LLR                    6-bit two's complement          -31 to 31
   histogram count        8-bit unsigned, saturating      0 to 255
   =====================  ==============================  ====================

The reference model fixes every case bit for bit.

The min* network
----------------

The eight trees hold 32 first-level and 16 second-level operators, but with
ascending pairs and Gray labels many of them repeat. The pairs (2j, 2j+1)
serve label bits 1, 2 and 3 alike, and the four second-level operators of
bits 2 and 3 each serve both bits. The network therefore holds 36 distinct
operators per lane. Each is written once in ``hdm_minstar_network`` and read
by every tree that uses it, so synthesis has nothing to merge.

.. table:: Operators per lane

   =====  =========  ========  ===============================================
   Level  In trees   Distinct  Sharing
   =====  =========  ========  ===============================================
   1      32         16        pairs (2j, 2j+1) serve bits 1, 2 and 3, and
                               pairs such as (0, 3) and (1, 2) serve bit 0
   2      16         12        four serve bits 2 and 3, eight serve bits 0
                               and 1
   3      8          8         one root ``M(b, v)`` per bit and value
   =====  =========  ========  ===============================================

Every likelihood feeds four trees. Each operator forms ``a - b`` on a
Han-Carlson prefix adder, whose sign picks the minimum and whose magnitude
picks ``f``. A level needs about 300 ps, which fits one stage.

Pipeline and latency
--------------------

Edges are numbered from the port. A sample is at the port in the cycle before
edge 0.

.. table:: Pipeline

   =======  ===========================================  =====================
   Edge     Register                                     Placed
   =======  ===========================================  =====================
   0        port registers ``smp_valid``, ``smp_data``,  west ends of the
            ``smp_dec``                                  bands
   1        bin address, decision, ``bin_valid``, after  west ends of the
            the quantizer, and ``shift1`` in each lane   bands
   2        SRAM captures the address (lane read,        macro
            histogram take)
   3        128-bit table word                           street, at the read
                                                         pins
   4, 5, 6  min* levels 1, 2 and 3 (16, 12 and 8 values  street, then the band
            of 9 bits)                                   beside the read pins
   7        LLR output register (``llr_data``,           band
            ``llr_valid``)
   =======  ===========================================  =====================

The receiver samples the LLRs at edge 8, so the latency is 8 cycles, one less
than the nine allowed. The testbench's workload run measures that latency and
16 LLRs in every valid cycle. The spare cycle is kept for an egress register
in case routed timing needs one.

An idle cycle is an edge 2 with no lane read, that is, with ``bin_valid``
low. Only in an idle cycle may a builder or the bus use a lane SRAM. The data
registers of each stage are clock-gated by that stage's valid bit, so an idle
cycle's SRAM output never enters the pipeline. The SRAMs themselves run on the
free-running clock and every access is selected by its chip and write enables.

Each polarization has a table-valid bit. The compute reset clears it, and it is
set when a build writes its last word or when software declares a table that
it loaded complete. The bit is sampled with the SRAM read and carried with the
sample to the LLR stage.

The shift is sampled at edge 1, together with the bin address that the gain
gave, and carried with the sample through ``shift1`` to ``shift6`` in each lane
to the LLR stage. Like the table-valid flops, these run free, which is safe
because the stream never stalls. A ``CFG`` write therefore changes the gain and
the shift from the same sample on, the one taken at the edge at which the
register changes.

Differences between revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This document describes release 1.1. In release 1.0 the LLR stage read the
shift of ``CFG`` directly at edge 7, so after a ``CFG`` write the samples
taken at the six edges before the change combined the old gain with the new
shift. Its ``ID`` reads 0x48440104, with 0 in the ``REVISION`` field where
release 1.1 has 1. Both differences are listed in the Rabaul-HDM Interface,
section Differences between revisions.

Histogram and table builder
---------------------------

Counting
~~~~~~~~

Each polarization has a histogram of 256 words, one per bin, whose byte p is
the 8-bit saturating count of decision p in that bin. A phase bit alternates
take cycles and write cycles. It resets to 0 and toggles every cycle, so the
sample taken at port edge n (n = 0 at the first edge after the reset ends) can
be counted only when n is even. A take happens at edge 2 of such a sample when
the polarization's ``COUNT`` bit is set and its builder is not reading. It
reads the bin of the next lane of the polarization in round-robin order. The
pointer moves on each take, and only the compute reset returns it to the
first lane of the polarization. At the following edge the word is written back with byte ``d`` incremented,
saturating at 255.

The increment runs from the SRAM's read data straight back to its write data in
one cycle. A take on the next take cycle therefore always sees the write, and
no forwarding is needed. A 256-bit bin-written bitmap replaces clearing the
SRAM. A bin whose bit is clear reads as zero, and every write-back or bus write
sets its bit. The compute reset and the builder's clear empty the whole
histogram in one cycle.

A clear wins over a write at the same edge. A clear in a take cycle still
counts that sample, into the cleared histogram, and the take counter restarts
at 1. A clear in a write-back cycle loses that sample, and a bus write in the
cycle of a clear leaves its bin reading zero.

Builds
~~~~~~

A build starts in one of three ways. ``NOW`` starts it at once from the
histogram as it stands. ``FRESH`` clears the histogram and the take counter,
arms the builder and starts the build when the counter reaches the window of
``2^(WINDOW+8)`` takes. With ``AUTO`` set, a build starts whenever the counter
reaches the window. The take counter is 24 bits wide and saturates, and it is
compared every cycle with the ``WINDOW`` in force. A request while a build
runs is counted and ignored.

The first pass reads every histogram word and sums each point's total
``S_p = sum h_p(bin) * m(bin)``, where m is 16 for inner bins, 12 for edge bins
and 9 for corner bins, because the 3 x 3 kernel ``[1 2 1] x [1 2 1]`` is
zero-padded. The second pass forms the smoothed count ``s_p`` of each bin from
its 3 x 3 neighbourhood, with weights 1, 2, 1 along each axis and zero outside
the grid, and computes its entry::

   entry = round(-4 * ln(s_p / S_p))     255 where s_p = 0 or S_p = 0

The reference model shows that ``S_p >= 2.25 * s_p`` for every reachable pair,
and ``S_p <= 980,220``, so every finite entry is 3 to 55. ``hdm_neglog``
computes it exactly by binary search as the number of k in 0 to 62 with
``S_p * 2^F >= s_p * C_k``, where ``C_k = round(exp((k + 0.5) / 4) * 2^F)``.
A ratio never meets a rounding boundary exactly, because e raised to a nonzero
rational power is irrational. F is 25, which gives 63 thresholds of 48 bits.
The model's exhaustive proof over the reachable set of (s_p, S_p) shows that
25 is the smallest exact fraction. At F = 24 the pair s_p = 3151,
S_p = 26383 gives 8 where the exact entry is 9.

Counting stops while the builder reads the histogram, which is nearly the
whole build, because the second pass reads each word's neighbourhood during
the build. At the builder's last histogram read the bitmap and the take
counter are cleared, and counting resumes in the next cycle.

Table writes
~~~~~~~~~~~~

The builder writes each finished word into both lane tables of its polarization
together. Cycles are counted from B, the first cycle with ``BUSY`` high. B is
the cycle after a ``NOW`` pulse, or two cycles after the take that fills the
window.

.. table:: Build schedule

   ==============================  ===========================================
   Cycle                           Step
   ==============================  ===========================================
   B+1 to B+256                    pass 1 reads bins 0 to 255
   B+257+64n to B+265+64n          pass 2 reads the neighbours of word n
   B+267+64n to B+316+64n          entry search of word n
   B+321+64n to B+384+64n          slot of word n
   B+16581                         last histogram read, histogram and take
                                   counter cleared
   B+16582                         reading low, counting resumes
   B+16641 at the earliest         write of word 255
   ==============================  ===========================================

Each word is written in the first idle cycle of its slot. The stream has at
least one idle cycle in every 64, so each word is written before the next is
ready. A slot with no idle cycle pulses overrun in the cycle after it, and
the whole builder waits for the next idle cycle, its histogram reads
included, so every later slot, the last histogram read and the restart of
counting move by the wait. If you hold ``smp_valid`` high for longer than a
slot, the build falls behind but no word is lost. ``BUSY`` falls and
``TABLE_VALID`` rises at the edge that writes the last word, so the first
sample read after it uses the finished table. Done pulses in the next
cycle. At one idle cycle in 64 a build keeps ``BUSY`` high for 16,642 to
16,705 cycles (15.7 us).

While a build runs, the table holds new words up to the last one written and
old words above it, and samples read whichever word is there.

Memories
--------

The block contains six single-port 256 x 128 SRAMs (``fakeram_256x128``), one
table per lane and one histogram per polarization. Read data is valid in the
cycle after the edge that captured the address, and a read during a write
returns the old word.

.. table:: Memory use by cycle

   ==========  ===============  =====================  =======================
   Memory      User             Cycle                  Condition
   ==========  ===============  =====================  =======================
   table       lane read        edge 2 of every valid  ``bin_valid`` high
                                sample
   table       builder write    first idle cycle in    build running
                                or after the word's
                                slot
   table       bus command      next idle cycle after  builder idle until
                                the command starts     service
   histogram   take             take cycle (phase 0)   ``bin_valid``,
                                                       ``COUNT`` set, builder
                                                       not reading
   histogram   write-back       cycle after a take
   histogram   builder read     any cycle while        no write-back pending
                                reading
   histogram   bus command      cycle after the        ``COUNT`` clear,
                                command starts         builder idle, no take
                                                       in progress
   ==========  ===============  =====================  =======================

A lane read has priority at the SRAM port, then a builder write, then the bus.
The conditions keep every pair of users apart, so the priority never decides
an outcome.

Clocks, resets and modes
------------------------

The compute clock ``clk`` (941 ps) runs everything but the bus slave, which
runs on the fabric clock ``ahb_hclk`` (2.5 ns, asynchronous, named ``hclk`` in
the constraints). Both clocks run at 10 ns in scan shift. No clock is divided,
and the half-rate histogram uses its phase bit as an enable. Every flop has a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset.

``rst_n`` is asynchronous and low-active. Three flops in ``hdm_reset_sync``
bring it into the compute domain as the active-high ``reset``, and
``test_mode`` bypasses them. ``ahb_hresetn`` follows AMBA and is released on a
rising edge of ``ahb_hclk``. The bridge uses it directly as a synchronous
reset, so the bridge can take a transfer in the first cycle after release.
Each reset also enters the other domain through a two-flop synchronizer.

The bridge and the register file exchange a four-phase request and
acknowledge. Address, write data and read data are held stable while the
request is up, so they cross as qualified data and need no synchronizer of
their own. The bridge's address and write-data registers have no reset and do
not load during a fabric reset, which keeps a write in flight whole. What each
reset does, its minimum length and the first edge at which a sample or a
transfer is taken are given in the Rabaul-HDM Interface, section Resets.

In release 1.4 (revision 2) the register file also holds the handshake shut
after a compute reset. A flop that the reset sets stays set until the
request synchronizer delivers a low ``reg_req`` sampled after the reset, and
while it is set the synchronized request is masked ahead of the service
logic. The request crosses low-active, so the synchronizer's reset value
reads as a request and never clears the flop, whether or not the fabric
reset has ended (releases 1.4.2 and 2.1.1). Releases 1.4, 1.4.1, 2.0 and 2.1
clear it only while the bus synchronizer shows the fabric out of reset, and
can then hang the bus after both resets (Rabaul-HDM Interface, section Metal
revision 2 (release 1.4)). The minimum ``rst_n`` is
then 10 cycles (8.0 ns) at 800 ps, set by the last request that the bridge
can raise before it acts on the reset, and the same 8.0 ns in test mode.
Releases 1.2 and 1.3 need 13 cycles (10.4 ns). The derivation of both from
the crossing bounds is in the Rabaul-HDM Interface, section Metal revision 2
(release 1.4).

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are both 1. Every flop is a scan flop (SDFH) in one of eight
chains of 650 or 651 flops from ``scan_in[7:0]`` to ``scan_out[7:0]``. The
chains are stitched by location after global placement. One chain starts
with the 85 flops of the fabric domain and crosses to ``clk`` through a
``DLLx1`` lockup latch clocked by ``hclk``. The others stay in the compute
domain, and no chain ends on a synchronizer flop. Clock gates take
``scan_en`` as their test enable, and ``scan_en`` is buffered as a tree.

Floorplan
---------

Outline
~~~~~~~

The outline is a 5:4 rectangle. Utilization is the standard-cell area of the
scan netlist over the core area outside the macros, and it starts at 46%. The
outline is set from the measured cell area of the scan netlist.

.. table:: Outline as built

   =====================  ====================================================
   Quantity               Value
   =====================  ====================================================
   standard cells         5,215 um2, scan netlist
   SRAMs                  6 x 16.72 um x 84.0 um = 8,427 um2
   core area at 46%       8,427 + 5,215 / 0.46 = 19,764 um2
   core at 5:4            157.302 um wide, 125.820 um tall, on whole sites
                          and rows
   die                    159.462 um x 127.980 um, a 1.08 um margin
   utilization            45.9% at the floorplan, 48.7% in the final
                          layout (5,535 um2 of standard cells, run 11)
   three streets          (157.302 - 6 x 16.72) / 3 = 18.99 um each
   two bands              20.79 um (south) and 21.03 um (north), because the
                          SRAM row sits on a row boundary
   =====================  ====================================================

Rows narrower than 14 um beside a macro get no taps, so no street or band may
be narrower. A street loses the 2.16 um keep-out on both of its pin edges,
which leaves rows of about 14.6 um.

Columns
~~~~~~~

One 84 um macro fits the core height, so the six SRAMs stand in one row across
the middle with a band above and below. Each macro has all its pins on one long
side, read data first (37 um), then write data, address and clock. The macros
face the streets in pairs and abut back to back. M5 to M7 route over them.

.. table:: Columns as built

   ================  ===========================================  ===========
   x (um)            Column                                       Orientation
   ================  ===========================================  ===========
   0.00 to 16.72     lane 0 SRAM, pins east, read data at top     R180
   16.72 to 35.71    street A, first levels of lanes 0 and 1
   35.71 to 52.43    lane 1 SRAM, pins west, read data at bottom  R0
   52.43 to 69.15    histogram X SRAM                             R180
   69.15 to 88.15    street H, both histogram units
   88.15 to 104.87   histogram Y SRAM                             R0
   104.87 to 121.59  lane 2 SRAM                                  R180
   121.59 to 140.58  street B, first levels of lanes 2 and 3
   140.58 to 157.30  lane 3 SRAM                                  R0
   ================  ===========================================  ===========

The x positions are taken from the west edge of the core. A street cannot
hold two lanes at 46%, so each lane keeps its table word register and first
level at its read pins, and its later levels, LLR stage and output register
extend into the band beside those pins. That is the north band for lanes 0
and 2 and the south band for lanes 1 and 3. Each lane is held in a placement
region made of the read half of its street and part of the band beyond its
read end, sized at 46% of the lane's cell area. Without the regions the
placer drew lanes 0 and 1 towards their LLR pins and builder X took street A,
as the run record Trial placement shows.

The west 17 um of both bands hold the port registers and quantizers, with the
sample pins on the west edge within the bands. The LLR pins sit on the east
edge within the bands. Builder X sits in the north band over street H and
builder Y in the south band. Builder X is about 100 um of route from lane 0's
write pins and crosses lane 1's SRAM on M5 to M7, and builder Y mirrors it.
The register file and the bridge sit in the north band under the bus pins.

Clock tree
~~~~~~~~~~

The compute clock enters on the south edge. The tree is built of BUFx8 to
BUFx16 buffers on M5 estimates, 24 sinks and 30 um to a leaf cluster. The
SRAM clock pins are taken off the tree before it is built, and each SRAM
then gets its own driver on a tap of the tree chosen so that the SRAM is
clocked about 40 ps ahead of the flops that drive it. The reason is hold at FF. The
SRAM model has typical figures only, so it takes a 10% derate, which gives a 55
ps hold (estimate). With the 8 ps hold uncertainty an SRAM input needs 63 ps
after the clock, while a scan flop's clock to output at FF is 33 to 45 ps, 31
ps at the low end after the 5% derate. That leaves 32 ps short on every one of
the 138 inputs of each SRAM, which would otherwise take hold buffers in crowded
streets. The 40 ps offset turns that into 8 ps of slack (estimate) before any
wire delay. The setup paths into the SRAMs pay for it (see Timing budgets), and
the paths out of the SRAMs gain the same 40 ps.

As built (run 11, run record Closure on the frozen outline), the compute clock reaches its
5,122 registers 206 to 233 ps after the port at SS, a skew of 27 ps, and
120 to 136 ps at FF, a skew of 17 ps. The port registers lie within 12 ps of
the mean at SS. The SRAMs are clocked 33 to 45 ps ahead of their drivers at
FF, and none of their 834 input pins carries a hold buffer. The fabric clock
reaches its 85 registers 37 to 44 ps after the port at FF.

Power grid
~~~~~~~~~~

The rails are followpins on M1 and M2. The block's straps are on M9, one of
each net a third and two thirds across every SRAM column and every street,
nine of each net in all, with via stacks down to the rails and to the SRAMs'
M4 supply pins. The stacks keep clear of the SRAM pin edges, where the pin
wires come in on M4 to M6. The straps are the block's supply pins, and the
chip feeds them from above (Rabaul-HDM Integration Notes, section Power).
Signals stay on M2 to M7.

Static drop must stay within 3% per rail, 21 mV at 0.7 V. Each SRAM is taken
to draw 4 mW, as the statement of work assumes, which is 5.7 mA at 0.7 V. The
macro model is typical only, so every drop figure below is an estimate. The
six SRAMs draw 34 mA, so with their current alone the grid may present at
most 0.6 ohm from the block's pins to the furthest SRAM pin. The logic's
current is added from the activity of the sustained workload run.

.. figure:: images/ir_drop.png

   Static drop of both rails in run 11, SRAM outlines in white

.. table:: Drop and stack current, run 11 (estimates)

   ==========================  ==============================================
   Figure                      Value
   ==========================  ==============================================
   VSS drop                    11.1 mV (1.59%), at the west end of the south
                               band, 10.8 um of rail from the nearest strap
   VDD drop                    8.6 mV (1.23%), in street A
   current per rail            78.3 mA at 54.8 mW
   stacks per rail             1,794 (VDD) and 1,806 (VSS), 43 uA mean,
                               94 uA largest, over the SRAMs of lane 3
   current per strap           1.9 to 12.3 mA, the most over SRAM columns
   ==========================  ==============================================

The drop is set by the M1 and M2 rails between the stacks. Every point lies
within about 11 um of rail from a stack, and the straps themselves are fed
over their whole length. M8 therefore carries no straps of the block. M8
runs horizontally like the rails, so a strap there could only lie over rails
of its own net, and it would join M9 straps that the chip already feeds
without adding a stack to any rail. M8 and the Pad layer are left to the chip
grid. The stacks pass the DRC deck in every window that sign-off draws, with
the V6 and V8 cuts at a 114 nm pitch. The straps are 0.456 um wide. With
0.544 um straps every via stack left a 480 nm M5 pad, an even multiple of the
M5 minimum width that the DRC deck forbids. The kit gives no current-density
limit, so the 94 uA per stack is recorded but not judged.

Timing budgets
--------------

At SS (0.63 V, 100 C) a stage has 941 ps less 28 ps setup uncertainty, the scan
flop's clock to output of 73 to 120 ps and about 24 ps setup, and the rest
loses 5% to derate. Paths at an SRAM use its derated model, 240 ps clock to
output and 55 ps setup (estimates).

.. table:: Stage budgets at SS

   ===================================  ===========================  =========
   Path                                 Derivation (ps)              Logic and
                                                                     wire (ps)
   ===================================  ===========================  =========
   flop to flop                         (913 - 120..73 - 24) x 0.95  730 to
                                                                     775
   bin register to SRAM address         (913 - 120 - 55 - 40)        663
                                        x 0.95                       (est.)
   SRAM read data to table word         (913 - 240 + 40 - 24)        655
                                        x 0.95                       (est.)
   histogram increment, SRAM to SRAM    (913 - 240 - 55) x 0.95      587
                                                                     (est.)
   sample pin to port register          (941 - 612 - 28 - 24)        263
                                        x 0.95
   output register to LLR pin           (941 - 376 - 28 - 120)       396
                                        x 0.95
   ===================================  ===========================  =========

In the first row 913 is the period less the setup uncertainty, and the clock
to output runs from 120 ps down to 73 ps. The 40 ps terms are the SRAM clock
offset. A min* level and the quantizer each need about 300 ps. The quantizer's
bin register drives the SRAM addresses in a cycle of its own because the far
lane's SRAM is up to 150 um away. The histogram increment keeps about 450 ps of
its budget for the 16-to-1 byte select, the increment and the write mux, and
leaves the rest for the wire between the pins and street H. The LLR outputs of
lanes 0 and 1 travel about 110 um to the east edge. That is the route that
would take the spare ninth cycle if routed timing needs it.

LVT is the base flavour and SLVT is used only where repair needs it, counted by
a project script against the limit of 35% of cells.

At placement, with ideal clocks at SS, 5% OCV and the SRAM's 10% derate, the
worst slack is +59.8 ps after repair and +57.5 ps on global routes, and SLVT
is 10.9% of cells (run record Trial placement). After the clock trees,
routing and extraction, sign-off gives +33.5 ps of setup slack at SS and
+9.4 ps of hold slack at FF in both modes, and SLVT is 1.9% of cells (run 11,
run record Closure on the frozen outline). The worst setup paths are min*
levels and the builder's -log compare, each a chain of about 22 cells with
up to 18 ps of clock skew against it. The worst hold paths are a bus input at
its 0 ps hold budget and direct flop-to-flop steps in the builders. In scan
shift the lockup latch path sets setup at +4,850.9 ps and has +23.0 ps of
hold at FF.

Speed grade 1.25 GHz
--------------------

Release 1.2 runs the function of release 1.1 at an 800 ps compute clock
(1.25 GHz at SS), which takes up to 2.46 GBd per polarization with one idle
cycle in 64, so fewer instances carry a given stream. Ports, pin places and
order, outline, layers, the six SRAMs, latency and the neighbours' budgets in
picoseconds are those of release 1.1. Everything inside the outline is built
again from the sources of release 1.1 with the grade's own patch
(``grade/rtl.patch``), which changes no port's cycle behaviour and not the
histogram's take timing:

* The sample port registers load on every edge. In release 1.1 they sit
  behind a clock gate on ``smp_valid``, whose clock pin arrives about 124 ps
  ahead of the registers at SS, so its enable would miss the 160 ps that the
  612 ps input budget leaves. Only the bin registers, which load on
  ``port_valid``, read the port registers.
* Each min* operator subtracts its correction beside the select: the low two
  bits directly, the upper seven from the smaller operand or a copy one less,
  made during the compare and picked by the low bits' borrow.
* The table builder registers its pass-one take, so the gate of the 352 total
  operands starts at a flop.

At 800 ps a flop-to-flop stage has (772 - 120..73 - 24) x 0.95, 597 to 641
ps, for logic and wire. A sample input has 800 - 612 - 28 = 160 ps for the
wire, its register's setup and the derate on the clock, and so the grade
places each input register beside its pin. The clock tree is built from
SLVT buffers, which shortens the insertion at SS from 218 to 186 ps and the
5% derate on it with it. SLVT makes up 22.1% of the grade's cells against
the limit of 35%. The crossing from ``hclk`` to ``clk`` is bounded to one
compute period, since the register file takes the bus's address and data
two compute periods after its first synchronizer flop caught the request.

The minimum compute reset is 13 cycles, the same 10.4 ns as release 1.1's 11
cycles, because it must cover the bridge's withdrawal of a request over more
than four fabric cycles. Sign-off gives +3.6 ps of setup slack at SS, on the
sample inputs, and +6.0 ps of hold slack at FF (run 32). The grade takes
65.6 mW on the workload and drops 2.64% with each SRAM at 4.71 mW (estimates),
with the split of the 3% between block and chip in the Rabaul-HDM
Integration Notes, section Release 1.2.


Tape-out base (release 1.3)
---------------------------

Release 1.3 is the speed grade built again as the base from which the chip
is taped out. It keeps the function, ``ID`` (0x48441104), bench, 800 ps
clock, ports, pin places and order, outline, layers and six SRAMs of release
1.2, and the M9 supply pins of release 1.0. Three things change inside the
outline: the grid below M9, spare cells, and the source of the ``REVISION``
field.

The grid is sized by the chip's share of the drop. A chip grid built to
release 1.1's share keeps 1.19% (8.3 mV) at 78.3 mA a rail, and its drop
grows with the current, to 1.42% at the grade's 93.7 mA. The block may then
take 3% - 1.42% = 1.58% on each rail, counted as the static drop plus the
drop along an M9 pin between chip feeds 12 um apart (about 0.26% at 14.6
mA a pin), so its static drop must stay under about 1.31%. Release 1.2
dropped 2.64% on VSS, almost all of it on the 18 nm M1 and M2 rails
between stacks 17 um apart, and most at the west end of the south band,
11 um from the nearest VSS strap. The base adds paths to the rails below
M9: narrow M8 straps (0.36 um) centred on rails of their own net join the
M9 pins across the rows, every third row pair, and one-track M7 straps at
most 6 um apart between the M9 pins, near both core edges and at least 3
um from every SRAM pin edge, stack down to every rail of their net. The
rails then have a stack of their net at most about 6 um apart. M8 carries
no signal in the block, and the M7 straps take 2.7% of the routing capacity
of M2 to M7.

A metal-only change can rewire cells but not add them, so the base holds
456 spare cells in 38 clusters of twelve: two inverters, NAND2, NOR2,
XOR2, AOI22, two buffers, two flops, a tie-high and a tie-low cell. The
clusters stand on a grid of eight columns along each band and four rows up
each street, with ten more at the ingress, the register file, the bridge,
the two builders and the four LLR stages, so that no logic cell lies more
than 13.9 um from one. A fix at the ingress, the streets or the LLR stages
must replace logic rather than add a level, because those paths keep 15 to
25 ps at SS and one LVT gate costs about 35 ps. Their clusters are SLVT, the
others LVT. Inputs are tied, outputs open, and the flops' clocks are tied
low, so the spares draw only leakage (about 3 uW) and stay off the chains.

The four ``REVISION`` bits come from a wrapper with a tie-high and a
tie-low cell for each bit, one driving the bit and the other left open, so
that a metal change moves a bit net to the other cell. The value stays 1.

The sample inputs hold the grade's thinnest margin: 160 ps at SS for wire,
setup and the derate, against hold at FF from a launch at the mean clock
arrival. Hold repair brings them to 1 ps instead of 5, scan shift's hold
repair leaves them alone (their registers take scan data in that mode), and
a last stage swaps their LVT buffers to SLVT while hold at FF keeps 1 ps.
That stage times each corner alone, as sign-off does, because with both
corners in one session the port budgets count from another reference
register and the sample inputs read about 14 ps better at SS.

Sign-off gives +8.5 ps of setup slack at SS, on the sample inputs, and +5.2
ps of hold slack at FF (run 41). The base takes 65.7 mW on the workload and
drops 0.71% on each rail (estimates). SLVT makes up 23.1% of its 41,940
cells. The split of the 3% with the chip, the spare table and the way a
metal change sets the revision are in the Rabaul-HDM Integration Notes,
section Release 1.3.


Metal revision 2 (release 1.4)
------------------------------

Release 1.4 is revision 2 of the base, made on release 1.3's routed layout
as built from its sources by a change of masks M1 to M4 and the vias V1 to
V3 alone. Its RTL is release 1.3's with the handshake rule of section
Clocks, resets and modes and ``REVISION`` 2, so ``ID`` reads 0x48442104.

The change uses one cluster, the one beside the bridge and the register
file's synchronizers: its flop holds the blocked state, an inverter, the
AOI22 and the NAND2 make the flop's next state and mask the request, and a
second inverter gives the request synchronizer's first reset gate
``reg_req`` in place of the bridge flop's QN, so that both stages hold the
request low-active (release 1.4.2; releases 1.4 and 1.4.1 used the NOR2 in
place of that inverter, for the rule that needs the fabric out of reset). The
flop is clocked from ``clknet_leaf_69_clk``, a leaf of the free-running
compute tree that also clocks ``reg_ack``, takes the compute reset through
the AOI22 as the register file's other flops do, and stands on a scan chain
between ``hold4596`` and ``overrun_count[5]``, which grows to 658 flops.
Revision bits 0 and 1 move to their twin tie cells. The centre-street and
register-file clusters, which are SLVT, lie 50 um or more from the
synchronizers, and two changes that used them missed setup at SS on the
write strobe, by 33 and 96 ps in the extracted timing of the change, so the
LVT bridge cluster, 7 um away, was used. 451 of the 456
spares stay unused, among them 75 of the 76 flops.

The metal-only stage keeps the wires of every net that the change touches
and routes only the new connections, so no wire from V4 up moves and the
revision bits keep their M5 and M6 runs to the read multiplexer. Sign-off's
frozen check compares the layout with the base's on its cells, pins, pin
order, outline and every mask from V4 up.


Six-lane derivative (release 2.0)
---------------------------------

Release 2.0 is a block of its own, ``rabaul_hdm_l6``, for a chip that
carries fewer, faster demapper instances. It has six lanes, three for each
polarization, at the block's 941 ps clock, and takes 6 samples and gives 24
LLRs on every valid cycle. With one idle cycle in 64 that is at most 3 x
1.0625 x 63 / 64 = 3.14 GBd a polarization, so a chip plans on about 3.1
GBd. The function is release 1.4's. Its sources are release 1.0's RTL with
the RTL patches of releases 1.1 to 1.4 and ``lanes6/rtl.patch``, which sets
``LANES`` to 6. Nothing else needs to change, because every unit of the
release 1.4 RTL already follows the parameter: the ingress and the top split
the lanes by ``LANES/2``, each histogram turns over its ``LANES/2`` lanes,
each lane takes its builder's write enable by polarization, so one builder
write reaches three tables, and the register file treats a ``TARGET`` below
``LANES`` as a lane table, 8 and 9 as the histograms and every other code
as refused. ``ID`` reads 0x48442106, and ``REVISION`` still comes from tie
cells.

Size
~~~~

The first synthesis at six lanes gave 45,007 cells and 6,325 flops, against
46,692 cells in the plan. The scan netlist measures 6,462 um2 of standard
cells, against the planned 6,300, and the 50 spare clusters add 77 um2. The
lanes came out larger than planned (497 um2 each in the scan netlist, against
the 425 um2 that the plan added for each new lane) and the register file
smaller (13 um2 more than the four-lane base, against 40). The planned size
is therefore corrected to 6,540 um2 of scan-netlist cells with the spares,
about 47,700 placed cells after repair and about 50,500 in the final layout.

.. table:: Scan netlist by unit, derivative beside the four-lane base

   ==============================  ==============  =================
   Unit                            Release 2.0     Release 1.3
   ==============================  ==============  =================
   lanes                           6 x 497 um2     4 x 501 um2
   table builders                  2,294 um2       2,309 um2
   histogram units                 508 um2         509 um2
   ingress                         264 um2         183 um2
   register file                   311 um2         298 um2
   bridge, top and reset           104 um2         132 um2
   scan netlist                    6,462 um2       5,433 um2
   spares                          77 um2 (600     57 um2 (456 cells)
                                   cells)
   ==============================  ==============  =================

Outline
~~~~~~~

The four-lane block keeps its 5:4 outline. The derivative cannot: a 5:4
core at 46% would be about 176.5 x 141.2 um, while eight SRAM columns with
four streets whose rows get taps need about 210 um. The network is limited
by routing, so the derivative keeps 46% and takes its width from the SRAM
row, and its height follows.

.. table:: Outline of the derivative

   =====================  ====================================================
   Quantity               Value
   =====================  ====================================================
   SRAMs                  8 x 16.72 um x 84.0 um = 11,236 um2
   core width             8 x 16.72 + 4 x 19.0 = 209.76 um, 209.79 um on
                          whole sites
   core area at 46%       11,236 + (6,462 + 77) / 0.46 = 25,452 um2
   core height            25,452 / 209.79 = 121.3 um, 121.5 um on whole rows
   die                    211.95 x 123.66 um (26,209.7 um2), 1.08 um margins,
                          an aspect of about 7:4
   utilization            45.9% at the floorplan with the spares, 47.4% after
                          repair
   four streets           (209.79 - 8 x 16.72) / 4 = 19.01 um, rows of
                          14.63 um after the keep-outs
   two bands              18.63 um (south) and 18.87 um (north)
   =====================  ====================================================

The outline was fixed at the RTL freeze, which was declared after the first
placement of the six-lane netlist, since that placement met timing and
needed no RTL change. The floorplan check holds the die to these figures,
not to a ratio of the flow's settings, and fails a 5:4 die of the same area.
A core under about 112 um tall would leave a band under 14 um, which gets no
taps, so the height would stay at 112 um with a lower utilization. The
measured netlist gives 121.5 um.

Columns
~~~~~~~

The SRAMs stand in one row, backs abutting in pairs, pins facing the four
streets.

.. table:: Columns of the derivative

   ==================  ================================================  ===========
   x (um)              Column                                            Orientation
   ==================  ================================================  ===========
   0.00 to 16.72       lane 0 SRAM, pins east, read data at the top      R180
   16.72 to 35.73      street A, first levels of lanes 0 and 1
   35.73 to 52.45      lane 1 SRAM, pins west, read data at the bottom   R0
   52.45 to 69.17      lane 2 SRAM                                       R180
   69.17 to 88.18      street B, first level of lane 2, histogram X
   88.18 to 104.90     histogram X SRAM                                  R0
   104.90 to 121.62    histogram Y SRAM                                  R180
   121.62 to 140.62    street C, histogram Y, first level of lane 3
   140.62 to 157.34    lane 3 SRAM                                       R0
   157.34 to 174.06    lane 4 SRAM                                       R180
   174.06 to 193.07    street D, first levels of lanes 4 and 5
   193.07 to 209.79    lane 5 SRAM                                       R0
   ==================  ================================================  ===========

Each lane keeps its placement region of the four-lane block: the read half
of its street and part of the band beyond its read end, found by the lane's
name. Lanes 0, 2 and 4 extend into the north band and lanes 1, 3 and 5 into
the south band. The trial placement, with no other region, put builder X in
the south band from the ingress to street B and in the lower half of street
B, builder Y in the north band from street C to street D and in the upper
half of street C, the register file in the north band over the histogram
SRAMs under the bus pins, and the bridge at the north edge above it. Its
densest 4 um square held 84% cells, and the worst placed path kept 68.8 ps
at SS, so these places were kept and no other region was written. The map
is in the run record Release 2.0.

The compute clock enters at the centre of the south edge. The revision tie
cells stand in one row of street C, a quarter of the way up the SRAMs. The
sample pins of each lane lie on the west edge in the band of its address
end, and its LLR pins on the east edge in the band of its read end.

Grid, spares and drop
~~~~~~~~~~~~~~~~~~~~~

The grid is the base's: an M9 pin of each net a third and two thirds across
every column and street, twelve of each net, narrow M8 straps on rails of
their own net and one-track M7 straps at most 6 um apart down to every rail.
The 600 spare cells stand in 50 clusters, 11 columns along each band, 4 rows
up each of the four streets, and 12 more at the ingress, the six LLR stages,
the register file, the bridge and the builders; no row lies more than 13.4
um from a cluster centre. The clusters of the streets, the ingress and the
LLR stages are SLVT, 444 of the 600 cells.

A chip grid built as for release 1.1 keeps 1.19% at 78.3 mA a rail, so at
the derivative's current I it keeps 1.19% x I / 78.3. At the planned 105 mA
that is 1.60%, which leaves the block about 1.40% of the 3% on each rail,
counted as its static drop plus the drop along an M9 pin between chip feeds
12 um apart. The Rabaul-HDM Integration Notes, section Release 2.0, give the
measured split.

Power recovery (release 2.1)
----------------------------

Release 2.1, signed off as ``rabaul_hdm_l6_lp``, is release 2.0 built
again from synthesis with less logic power, and takes release 2.0's place
in the chip. Its target is at most 15.1 mW of logic power on the workload
at TT in the functional mode, 10% below release 2.0's 16.78 mW, with 14.3 mW
(15% below) as the aim. Logic power is the whole block's power less the
SRAMs' (``power_mw - macro_power_mw``): the SRAM model charges most of its
energy on every clock edge, enabled or not, so gating an SRAM clock would
save power in the model that a real SRAM hardly draws, and would delay the
SRAM clocks that run ahead of their drivers for hold. The SRAM clocks stay
free-running. A saving counts only if it holds in service, over the 4,000
cycles that stream through valid tables, and not only in the first build.

Release 2.1 keeps the outline, pins and pin order (held to release 2.0's
layout by sign-off's frozen check; both flows take the pins from
``flow/pins_l6.tsv``, and release 2.1's lane regions are sized at its own
utilization of 45.47%), the function, register map, ``ID``
0x48442106 and 8-cycle latency, eight scan chains, the 600 spares and their
table, the revision ties, the grid and the SLVT bound. The chip balances its
clocks to release 2.0's insertion, so the mean insertion of ``clk`` and
``ahb_hclk`` stays within 5 ps of release 2.0's at SS, TT and FF (195.9,
149.1 and 124.1 ps; 59.8, 44.6 and 36.3 ps).

Its sources are release 2.0's with ``lp/rtl.patch``, which puts clock gates
on registers that the analysis of release 2.0 found clocked in service
without new data. Each gate is open exactly when its registers' next value
can differ from their present one, so every output stays the same bit for
bit and cycle for cycle.

.. table:: Clock gates of release 2.1

   ===========================  ==================================  ==============================
   Registers                    Gate open on                        Why it holds in service
   ===========================  ==================================  ==============================
   histograms' written bitmaps  reset, the clear of a build or a    the bitmap changes only then
   (512)                        write of the histogram SRAM
   register file configuration  reset, or a write of CTRL, CFG_X,   configuration changes only on
   (40)                         CFG_Y or MEM_ADDR                   writes
   register file event          reset, a done, ignored or overrun   the counters change only then
   counters (96)                event, or a status write
   register file command        reset or a command issue            the target changes only then
   target
   builders' take counters      reset, a count clear or a take      they count takes
   (48)
   builders' pass counters      reset, the start of a build and     they step only in a build
   (30)                         through it
   lanes' shift and             reset, or while one stage differs   configuration and validity
   table-valid stages (102)     from the stage before it            hold for long stretches
   ===========================  ==================================  ==============================

The layout takes three levers:

* a lighter compute clock tree, BUFx6f to BUFx16f with edges of up to 55
  ps at the registers and 32 registers a leaf (release 2.0: BUFx8 to
  BUFx16f, 24 ps, 24 a leaf), within the clock check's 60 ps slew;
* hold repair with the platform's delay cells (HB1xp67 to HB4xp67), which
  give two to three times a small buffer's delay for a third of its
  internal power, free in hold repair alone;
* power recovery on paths with more than 10 ps of setup slack before
  routing.

The insertion is held in three steps. The tree stage tries up to eleven
cluster and edge settings for the compute tree and keeps the first whose
mean at SS comes within 1.5 ps of 203.0 ps, and builds the fabric tree by
hand in two levels, as release 2.0's was, from the cells nearest 60.3 ps.
After routing, the root buffer of each tree is sized again, or padded,
where that brings its routed mean nearer release 2.0's.

Measured (run 78): logic power 14.877 mW on the workload
(11.3% below release 2.0) and 18.340 mW over the streaming window
(release 2.0: 19.91 mW, 7.9% below). The aim of 14.3 mW is not
reached: what remains is mostly in the lanes' registers and logic, which
take new data on every valid cycle in service (run record Release 2.1).
The routed insertion means lie within 2.1 ps of release 2.0's at every corner. Setup slack +29.9 ps at SS and hold +7.6 ps at FF,
against release 2.0's +25.5 and +4.2 ps.
