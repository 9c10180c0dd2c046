====================
Rabaul-HDM interface
====================

Rabaul-HDM has three interfaces. Samples arrive from carrier recovery and LLRs
leave for the FEC decoder, both on the compute clock ``clk``. An AHB-Lite slave
on the fabric clock ``ahb_hclk`` gives you configuration, status and access to
every table and histogram word. The arithmetic behind the LLRs and the tables
is given in the Rabaul-HDM Specification, section Function.

Ports
-----

.. table:: Ports

   ====================  ===  ====  ============  ============================
   Port                  Dir  Bits  Clock         Function
   ====================  ===  ====  ============  ============================
   ``clk``               in   1                   compute clock, 941 ps
                                                  (800 ps in release 1.2)
   ``rst_n``             in   1     none          compute reset, low-active,
                                                  asynchronous
   ``smp_valid``         in   1     ``clk``       four samples present
   ``smp_data``          in   64    ``clk``       I and Q of each lane
   ``smp_dec``           in   16    ``clk``       decision of each lane
   ``llr_valid``         out  1     ``clk``       16 LLRs present
   ``llr_data``          out  96    ``clk``       four 6-bit LLRs per lane
   ``ahb_hclk``          in   1                   fabric clock, 2.5 ns,
                                                  asynchronous to ``clk``
   ``ahb_hresetn``       in   1     ``ahb_hclk``  fabric reset, low-active,
                                                  released on a rising edge
   ``ahb_hsel``          in   1     ``ahb_hclk``  AHB-Lite slave select
   ``ahb_haddr``         in   12    ``ahb_hclk``  byte address
   ``ahb_htrans``        in   2     ``ahb_hclk``  transfer type
   ``ahb_hwrite``        in   1     ``ahb_hclk``  write
   ``ahb_hsize``         in   3     ``ahb_hclk``  transfer size
   ``ahb_hwdata``        in   32    ``ahb_hclk``  write data
   ``ahb_hready``        in   1     ``ahb_hclk``  previous transfer done
   ``ahb_hreadyout``     out  1     ``ahb_hclk``  this slave done
   ``ahb_hrdata``        out  32    ``ahb_hclk``  read data
   ``ahb_hresp``         out  1     ``ahb_hclk``  ERROR response
   ``scan_en``           in   1     none          scan shift enable, 0 in
                                                  functional mode
   ``test_mode``         in   1     none          1 in scan, bypasses the
                                                  ``rst_n`` synchronizer
   ``scan_in``           in   8     both          scan chain inputs
   ``scan_out``          out  8     both          scan chain outputs, 0 until
                                                  scan is inserted
   ====================  ===  ====  ============  ============================

Samples and LLRs
----------------

Lanes 0 and 1 belong to polarization X and lanes 2 and 3 to polarization Y.
For lane k (0 to 3) and label bit b (0 to 3) the fields are placed as follows.

.. table:: Lane fields

   ==========================================  ===============================
   Field                                       Bits
   ==========================================  ===============================
   I, 8-bit two's complement                   ``smp_data[16k+7:16k]``
   Q, 8-bit two's complement                   ``smp_data[16k+15:16k+8]``
   decision ``{i_level, q_level}``             ``smp_dec[4k+3:4k]``
   LLR of label bit b, 6-bit two's complement  ``llr_data[24k+6b+5:24k+6b]``
   ==========================================  ===============================

The sample port has no backpressure. Every rising edge of ``clk`` at which
``smp_valid`` is high takes a sample on all four lanes, outside reset. If
``smp_valid`` is sampled high at edge n, ``llr_valid`` and the LLRs of that
sample are sampled at edge n + 8, so the latency is exactly 8 cycles and
``llr_valid`` is ``smp_valid`` delayed by 8 cycles. ``llr_data`` has meaning
only while ``llr_valid`` is high. Otherwise it holds its last value, except
that the edge at which a compute reset takes effect can load the LLRs of the
sample that the reset drops, and it is unknown after power-up until the
first LLRs leave.

The builders and the bus reach the lane tables only in idle cycles, the
cycles with ``smp_valid`` low. You must leave at least one idle cycle in
every 64 consecutive cycles. If the stream breaks that rule the LLRs stay
correct, but a running build overruns and a table command waits.

Bus
---

The slave follows AHB-Lite with a 32-bit data bus and a 4 KB window. It takes a
transfer at a rising edge of ``ahb_hclk`` with ``ahb_hsel`` and ``ahb_hready``
high. ``ahb_haddr[1:0]`` are ignored.

.. table:: Bus responses

   =====================================================  ====================
   Transfer                                               Response
   =====================================================  ====================
   IDLE or BUSY                                           OKAY, no wait state
   NONSEQ or SEQ, size other than 32 bits                 ERROR, no effect
   NONSEQ or SEQ while the bridge sees the compute reset  ERROR, no effect
   NONSEQ or SEQ to an unmapped address                   OKAY after wait
                                                          states, reads 0,
                                                          writes ignored
   NONSEQ or SEQ to a register                            OKAY after wait
                                                          states
   =====================================================  ====================

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
the second with it high, ``ahb_hresp`` high in both. Every 32-bit transfer
crosses to the compute domain by a four-phase request and acknowledge, and
the bridge holds ``ahb_hreadyout`` low until the acknowledge returns.

.. table:: Data phase length

   =========================  ==================  ===========================
   Transfer                   ``ahb_hclk``        With a late synchronizer
                              cycles
   =========================  ==================  ===========================
   read                       4 or 5 (3 or 4      6
                              wait states)
   write                      5 or 6              7
   =========================  ==================  ===========================

The phase of the two clocks decides between the shorter lengths. A transfer
that follows another at once also waits for the previous handshake to return
to zero, and its data phase was measured at 6 cycles. The bus never waits on
an SRAM, because memory access is posted.

Registers
---------

Addresses are byte offsets. Registers are 32 bits wide and little endian. Bits
not listed read 0 and ignore writes, and the three counters wrap at 16 bits.

.. table:: Register map

   ==============  =============  =========  ==========  =====================
   Offset          Name           Access     Reset       Contents
   ==============  =============  =========  ==========  =====================
   0x000           ``ID``         RO         0x48441104  0x48440100 ORed with
                                                         ``REVISION`` and
                                                         LANES
   0x004           ``CTRL``       RW         0           counting, automatic
                                                         builds, window
   0x008           ``BUILD``      WO                     build requests, table
                                                         valid, reads 0
   0x00C           ``STATUS``     RO, W1C    0           tables, builders,
                                                         memory command
   0x010           ``CFG_X``      RW         0x020       gain and shift of X
   0x014           ``CFG_Y``      RW         0x020       gain and shift of Y
   0x018           ``BUILDS``     RO         0           [15:0] builds
                                                         completed by X,
                                                         [31:16] by Y
   0x01C           ``IGNORED``    RO         0           [15:0] build requests
                                                         ignored for X,
                                                         [31:16] for Y
   0x020           ``OVERRUNS``   RO         0           [15:0] overrun events
                                                         of X, [31:16] of Y
   0x030           ``MEM_ADDR``   RW         0           word and target
   0x034           ``MEM_CMD``    WO                     starts a command,
                                                         reads 0
   0x040 to 0x04C  ``MEM_DATA0``  RW         0           word bits 31:0 up to
                   to 3                                  127:96
   ==============  =============  =========  ==========  =====================

.. table:: Fields

   ====================  ======  =============================================
   Register              Bits    Field
   ====================  ======  =============================================
   ``ID``                15:12   ``REVISION``: 1 in release 1.1, 0 in release
                                 1.0
   ``CTRL``              0, 1    ``COUNT_X``, ``COUNT_Y``: the histogram
                                 counts
   ``CTRL``              2, 3    ``AUTO_X``, ``AUTO_Y``: build whenever the
                                 window is reached
   ``CTRL``              11:8    ``WINDOW``: a window is 2^(WINDOW+8) counted
                                 samples, for both polarizations
   ``BUILD``             0, 1    ``FRESH_X``, ``FRESH_Y``: clear the histogram
                                 and build after one window
   ``BUILD``             4, 5    ``NOW_X``, ``NOW_Y``: build at once
   ``BUILD``             8, 9    ``VALID_X``, ``VALID_Y``: declare the tables
                                 complete
   ``BUILD``             12, 13  ``INVALID_X``, ``INVALID_Y``: declare the
                                 tables invalid
   ``STATUS``            0, 1    ``TABLE_VALID_X``, ``TABLE_VALID_Y``
   ``STATUS``            2, 3    ``BUSY_X``, ``BUSY_Y``: a build runs
   ``STATUS``            4, 5    ``ARMED_X``, ``ARMED_Y``: a fresh build waits
                                 for its window
   ``STATUS``            6, 7    ``OVERRUN_X``, ``OVERRUN_Y``: sticky, write 1
                                 to clear
   ``STATUS``            8, 9,   ``MEM_BUSY``, ``MEM_DONE``, ``MEM_REFUSED``
                         10
   ``CFG_X``, ``CFG_Y``  7:0     ``GAIN``, the quantizer gain g
   ``CFG_X``, ``CFG_Y``  9:8     ``SHIFT``, the LLR shift
   ``MEM_ADDR``          7:0     ``WORD``, the bin address
   ``MEM_ADDR``          11:8    ``TARGET``: 0 to 3 lane table, 8 histogram X,
                                 9 histogram Y
   ``MEM_CMD``           0       1 write, 0 read
   ====================  ======  =============================================

A ``BUILD`` bit acts only when written as 1. All bits of one ``BUILD`` write
act at the same edge, so ``VALID`` and ``INVALID`` change table-valid at the
edge at which ``BUSY`` rises for ``NOW`` or ``ARMED`` for ``FRESH``. ``STATUS``
bits other than the two overrun flags ignore writes.

Memory commands
---------------

To read a word, write ``MEM_ADDR`` and then ``MEM_CMD`` with bit 0 clear, poll
``STATUS`` until ``MEM_BUSY`` is 0, and read ``MEM_DATA0`` to ``MEM_DATA3`` if
``MEM_DONE`` is 1. To write a word, write ``MEM_ADDR`` and the four
``MEM_DATA`` registers first, then ``MEM_CMD`` with bit 0 set. In both words
byte p holds point p.

A command starts when ``MEM_CMD`` is written. It copies ``MEM_ADDR`` and
``MEM_DATA`` and sets ``MEM_BUSY`` to 1 and ``MEM_DONE`` and ``MEM_REFUSED`` to
0. It ends with ``MEM_BUSY`` at 0 and either ``MEM_DONE`` (served) or
``MEM_REFUSED`` at 1, and a served read loads the word into ``MEM_DATA``. A
command that is refused as it starts goes straight to ``MEM_REFUSED`` without
showing ``MEM_BUSY``. A write to ``MEM_CMD`` while ``MEM_BUSY`` is 1 is
ignored, also one that lands at the edge at which the command ends.

.. table:: Command rules

   ==============  ======================  ===================================
   Target          Served                  Refused
   ==============  ======================  ===================================
   lane table      at the next idle cycle  if that polarization's builder is
                                           busy when the command starts or at
                                           any time before service
   histogram       in the cycle after the  unless that ``COUNT`` bit is 0,
                   command starts          that builder is idle and no take is
                                           in progress
   any other                               always
   ==============  ======================  ===================================

A table command waits for an idle cycle with ``MEM_BUSY`` at 1 for as long as
the stream has none. A histogram read returns 0 for a bin that has not been
written since the histogram was last cleared, and a histogram write marks its
bin as written. A table write reaches one lane only. To load a polarization's
tables by hand, write the same words into both of its lanes and then set
``VALID``.

Builds
------

``FRESH`` clears the histogram and its count of samples, sets ``ARMED`` and
starts a build once one window of samples has been counted, which needs
``COUNT`` set. ``NOW``
starts a build at once from the histogram as it stands. With ``AUTO`` set, a
build starts whenever the count reaches the window, which it compares every
cycle. ``ARMED`` clears when the build starts, ``BUSY`` is 1 from the start to
the last table write, and ``BUILDS`` counts up when it ends. ``TABLE_VALID`` is
set by the write of the last word.

A build reads the histogram from its start to its last histogram read, and
counting pauses for that time. The histogram and the sample count are then
cleared and counting resumes in the next cycle. The schedule of the table
writes and the length of a build are given in the Rabaul-HDM Specification,
section Table writes. Each word whose slot passes without an idle cycle sets
``OVERRUN`` and adds one to ``OVERRUNS``.

Requests that meet
------------------

Where two requests can meet on one register, memory or unit, the outcome is as
follows. Bus transfers are served one at a time and in order, so two register
accesses never meet, and a histogram command is served before the next
transfer can land. The edge at which a bus write lands is not aligned to the
stream, so the order between a register write and a given sample is free.

The Test column names the testbench run (its ``+test`` name) and the check in
it that covers the row. From the bus a write cannot be placed in one given
cycle of ``clk``, so the rows that need such a write are covered by the tests
of ``make meet-test``. Their testbench replaces the bridge by a driver of the
register handshake, which has a write served in a chosen cycle, and each test
fails unless the write and the event that it meets fall in that cycle.

.. table:: Outcomes

   +----------------------------+--------------------------------------------------+--------------------------------------+
   | Requests                   | Outcome                                          | Test                                 |
   +============================+==================================================+======================================+
   | table command, stream      | The command waits with ``MEM_BUSY`` at 1 for an  | build_requests: a table write waits  |
   |                            | idle cycle, because lane reads take every valid  | for an idle cycle                    |
   |                            | cycle.                                           |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``MEM_CMD`` write while a  | The write is ignored, and the waiting command is | build_requests: a second command is  |
   | command waits              | served as it was started.                        | ignored while the first waits        |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``MEM_ADDR`` or            | The command keeps the values it copied when it   | build_requests: ``MEM_ADDR`` and     |
   | ``MEM_DATA`` write during  | started. A read's completion loads ``MEM_DATA``, | ``MEM_DATA0`` written while a table  |
   | a command                  | but a bus write to the same register in the same | write waits. ``make meet-test``,     |
   |                            | cycle wins.                                      | data_completion: ``MEM_DATA1`` and   |
   |                            |                                                  | ``MEM_ADDR`` written in the cycle a  |
   |                            |                                                  | read completes, and ``MEM_DATA0`` in |
   |                            |                                                  | the cycle a table write is served,   |
   |                            |                                                  | on every release.                    |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | table command, build of    | The command is refused if the build runs when    | idle_phase: table commands during a  |
   | that polarization          | ``MEM_CMD`` is written or starts before the      | build are refused, and a word        |
   |                            | command is served. A command served before the   | written before the builds reads back |
   |                            | build starts lands first, and the build later    | as built. build_requests: a pending  |
   |                            | overwrites the word.                             | table command is refused when its    |
   |                            |                                                  | builder starts.                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | table command, build of    | Both are served, in the same idle cycle if it    | build_requests: table Y read and     |
   | the other polarization     | falls so.                                        | written during build X               |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | histogram command,         | Refused while ``COUNT`` is set or a take is in   | idle_phase: histogram commands while |
   | counting                   | progress. Counting cannot start before service,  | counting are refused. A take in      |
   |                            | because setting ``COUNT`` takes another bus      | progress after ``COUNT`` is cleared  |
   |                            | transfer.                                        | cannot meet a command: the take ends |
   |                            |                                                  | two cycles later, and the            |
   |                            |                                                  | ``MEM_CMD`` transfer lands at least  |
   |                            |                                                  | six cycles of ``clk`` after the      |
   |                            |                                                  | ``CTRL`` write, so no input reaches  |
   |                            |                                                  | that case.                           |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | histogram command, build   | Refused for the whole build, from its start to   | idle_phase: histogram commands       |
   | of that polarization       | its last table write, and not only while it      | during a build and late in it are    |
   |                            | reads the histogram. A build cannot start before | refused. build_requests: histogram X |
   |                            | service, because nothing is counted while        | during build X.                      |
   |                            | ``COUNT`` is 0.                                  |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | histogram command, build   | Served, because each builder reads only its own  | build_requests: histogram Y read     |
   | of the other polarization  | histogram.                                       | during build X                       |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``STATUS`` or ``BUILDS``   | A read returns the register as it stood at one   | histogram: ``STATUS`` and ``BUILDS`` |
   | read while a build ends    | edge of ``clk``. ``BUSY`` falls and              | read back to back while both builds  |
   |                            | ``TABLE_VALID`` rises at the same edge, and      | end                                  |
   |                            | ``BUILDS`` counts the build one cycle later. A   |                                      |
   |                            | read of ``BUILDS`` that follows a read of        |                                      |
   |                            | ``STATUS`` with ``BUSY`` at 0 therefore includes |                                      |
   |                            | the build.                                       |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``VALID`` or ``INVALID``   | Takes effect at once. The build still sets the   | protocol: ``VALID_X`` and            |
   | during a build             | bit with its last word. An ``INVALID`` in the    | ``INVALID_X`` during build X, table  |
   |                            | cycle of the last word wins, and the bit stays   | valid after it. ``make meet-test``,  |
   |                            | clear.                                           | valid_last_word: ``INVALID_X`` in    |
   |                            |                                                  | the cycle before the last word, and  |
   |                            |                                                  | ``INVALID_Y`` alone in the cycle of  |
   |                            |                                                  | the last word, which leaves the bit  |
   |                            |                                                  | clear, on every release.             |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``VALID`` and ``INVALID``  | The table-valid bit is cleared. ``INVALID`` also | directed: ``VALID_Y`` with           |
   | in one write               | wins in the cycle of a build's last word.        | ``INVALID_Y``. ``make meet-test``,   |
   |                            |                                                  | valid_last_word: both bits of X in   |
   |                            |                                                  | the cycle of the last word, and both |
   |                            |                                                  | bits of Y in the cycle after it, on  |
   |                            |                                                  | every release.                       |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``FRESH`` or ``NOW``       | No effect, and ``IGNORED`` counts one for each   | build_requests: requests while busy  |
   | during a build             | such ``BUILD`` write.                            |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``FRESH`` and ``NOW`` in   | ``NOW`` wins, and the build starts at once       | build_requests: ``FRESH`` with       |
   | one write                  | without clearing, and nothing is counted as      | ``NOW`` while idle, and both bits of |
   |                            | ignored. During a build such a write counts one  | both polarizations in one write      |
   |                            | in ``IGNORED``.                                  | while busy                           |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``FRESH`` while armed      | The histogram and the count are cleared again    | build_requests: ``FRESH`` twice      |
   |                            | and the window restarts.                         | restarts the count                   |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``NOW`` while armed        | The build starts at once and ``ARMED`` clears.   | build_requests: ``NOW`` while armed  |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``FRESH`` in the cycle the | ``FRESH`` wins. The histogram and the count are  | ``make meet-test``, fresh_window:    |
   | count reaches the window   | cleared and the window restarts, and no build    | ``FRESH_X`` in the cycle the count   |
   |                            | starts.                                          | reaches the window, armed and with   |
   |                            |                                                  | ``AUTO_X``, then an empty histogram  |
   |                            |                                                  | and a build only after 256 more      |
   |                            |                                                  | takes, on every release.             |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``CTRL`` write while       | ``COUNT`` acts at the next take cycle. ``AUTO``  | build_requests: ``WINDOW`` lowered   |
   | samples stream             | and ``WINDOW`` act at the next comparison, so    | below the count of armed builders,   |
   |                            | lowering ``WINDOW`` below the count starts an    | with the stream stopped.             |
   |                            | automatic or armed build at once.                | ``make meet-test``, ctrl_stream:     |
   |                            |                                                  | writes in take cycles that set and   |
   |                            |                                                  | clear ``COUNT_X`` (histogram read    |
   |                            |                                                  | back), lower ``WINDOW`` for armed X  |
   |                            |                                                  | and automatic Y, and set ``AUTO_X``, |
   |                            |                                                  | with each build starting in the next |
   |                            |                                                  | cycle, on every release.             |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``CFG`` write while        | A sample uses the gain and the shift in force    | vectors: ``CFG_X`` written once      |
   | samples stream             | when it is quantized (before edge 1) and the     | during a stream without idle cycles, |
   |                            | table-valid bit in force at its SRAM read        | every sample's LLRs those of the old |
   |                            | (edge 2). The sample taken at the edge at which  | or the new value, with one switch    |
   |                            | ``CFG`` changes is the first to use the new gain | and no mixed sample                  |
   |                            | and shift, and every earlier sample uses both    |                                      |
   |                            | old fields, so no sample combines an old field   |                                      |
   |                            | with a new one. Release 1.0 differs, see section |                                      |
   |                            | Differences between revisions.                   |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | overrun clear and a new    | The flag stays set.                              | ``make meet-test``, overrun_clear:   |
   | overrun in one cycle       |                                                  | both flags cleared in the cycle of a |
   |                            |                                                  | second overrun of X and Y, on        |
   |                            |                                                  | every release.                       |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | build, counting            | A take in progress finishes its write-back       | histogram: counting through a build, |
   |                            | before the builder's first histogram read.       | histogram read back after it.        |
   |                            | Samples offered while the builder reads are not  | build_requests: counting resumes at  |
   |                            | counted.                                         | the builder's last histogram read.   |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | window reached with        | The running build is not started again. The      | histogram: ``AUTO`` set through      |
   | ``AUTO`` during a build    | count holds while the builder reads and is       | builds started by ``NOW`` over more  |
   |                            | cleared at its last histogram read, so the next  | than a window. ``make meet-test``,   |
   |                            | automatic build needs a new window. A new window | auto_last_word: a window counted     |
   |                            | can only be counted while the last words wait    | while the last word waits,           |
   |                            | for idle cycles, and that build then starts as   | ``STATUS`` read with ``BUSY_X`` low  |
   |                            | soon as ``BUSY`` falls, which leaves ``BUSY``    | in the one cycle between the builds, |
   |                            | low for one cycle. Nothing is counted as         | ``IGNORED`` at 0 and one overrun of  |
   |                            | ignored. Such a window takes at least 256        | the waiting word, on every release.  |
   |                            | samples with no idle cycle, so the waiting word  |                                      |
   |                            | also overruns its slot.                          |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | build, samples of that     | Samples never wait. A table write waits for an   | workload, first_build: LLRs checked  |
   | polarization               | idle cycle, and a sample reads the word as it    | against the partly written tables.   |
   |                            | stands, old or new. A slot that passes without   | build_requests: overrun when the     |
   |                            | an idle cycle sets ``OVERRUN`` and adds one to   | stream stalls.                       |
   |                            | ``OVERRUNS``.                                    |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | builds of X and Y at once  | Each builder reads its own histogram and writes  | idle_phase: builds of both at once   |
   |                            | its own two lane tables, so both write in the    | from counted histograms              |
   |                            | same idle cycle and neither waits for the other. |                                      |
   |                            | ``WINDOW`` is shared.                            |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | builds of X and Y ending   | Builds started by one ``BUILD`` write keep one   | histogram: one stall of both builds, |
   | in one cycle               | schedule and end in one cycle. Each polarization | ``BUILDS``, ``OVERRUNS`` and         |
   |                            | has its own fields in ``BUILDS``, ``IGNORED``    | ``STATUS`` after them                |
   |                            | and ``OVERRUNS`` and its own ``STATUS`` bits, so |                                      |
   |                            | both count, a stall sets both overrun flags, and |                                      |
   |                            | one ``STATUS`` write can clear both.             |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``rst_n`` during a bus     | The transfer ends with ERROR unless the bridge   | resets: compute reset in each cycle  |
   | transfer                   | saw its acknowledge before the reset. A transfer | of a transfer. reset_access: reads   |
   |                            | served less than one ``ahb_hclk`` period before  | and writes through a compute reset.  |
   |                            | the reset takes effect can end with either       | No test drives a table write kept    |
   |                            | response. A register write served first is       | under ERROR.                         |
   |                            | undone by the reset, but a table write command   |                                      |
   |                            | keeps its word even when the transfer ends with  |                                      |
   |                            | ERROR.                                           |                                      |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``ahb_hresetn`` during a   | The transfer gets no response. A write that has  | resets: fabric reset in each cycle   |
   | bus transfer               | not passed its first data cycle is dropped, and  | of a write. reset_access: a transfer |
   |                            | a later one takes effect whole or not at all.    | presented during ``ahb_hresetn``.    |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``rst_n`` during a table   | The command is dropped and the word keeps its    | resets: a compute reset drops a      |
   | command                    | contents. ``STATUS`` reads 0 after the reset.    | pending table command                |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``ahb_hresetn`` during a   | The command carries on and is served at the next | resets: table command pending after  |
   | table command              | idle cycle.                                      | a fabric reset                       |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``rst_n`` during a build   | The build stops, an armed builder disarms and    | resets: a compute reset disarms and  |
   |                            | the table-valid bit clears.                      | stops a build                        |
   +----------------------------+--------------------------------------------------+--------------------------------------+
   | ``ahb_hresetn`` during a   | The build carries on and is counted in           | resets: a build carries on through   |
   | build                      | ``BUILDS``.                                      | fabric resets                        |
   +----------------------------+--------------------------------------------------+--------------------------------------+

Resets
------

Both clocks must run while either reset is asserted.

.. table:: A reset of one domain

   ===============  ==========================================================
   Reset            Effect
   ===============  ==========================================================
   ``rst_n``        Every sample in the pipeline is dropped and ``llr_valid``
                    is 0. All registers take their reset values. Both
                    histograms are emptied, both builders stop and disarm, and
                    both table-valid bits clear, so LLRs are 0 until a build
                    completes or ``VALID`` is written. A pending memory
                    command is dropped. SRAM contents are kept, including a
                    word written at the edge at which the reset takes effect.
                    The bridge is not reset. From the cycle it sees the
                    compute reset until it sees it end, it answers every
                    NONSEQ or SEQ transfer with ERROR, and a transfer still
                    waiting for its acknowledge ends with ERROR.
   ``ahb_hresetn``  The bridge returns to idle with ``ahb_hreadyout`` high and
                    takes no transfer. A transfer in progress gets no
                    response. A write in flight is dropped if it has not yet
                    passed its first data cycle. Otherwise it takes effect
                    whole or not at all, because the bridge's address and
                    write-data registers have no reset and do not load during
                    the reset. The compute side drops its acknowledge. The
                    stream, the registers, counting, builds and a pending
                    memory command carry on.
   both             Both effects. After both releases the bridge answers ERROR
                    until it sees the compute reset end.
   ===============  ==========================================================

No port takes a transfer while the logic behind it is in reset. Samples are
ignored during the compute reset, the bridge takes nothing during its own
reset, and it answers ERROR while it sees the compute reset.

The minimum lengths below come from the synchronizers and the handshake. The
compute domain itself clears in one edge of its synchronous reset.

.. table:: Minimum reset lengths

   +-----------------+----------------+------------------------------------------+
   | Reset           | Minimum        | Reason                                   |
   +=================+================+==========================================+
   | ``rst_n``       | 11 ``clk``     | The bridge sees the compute reset        |
   |                 | cycles (10.4   | through its two-flop synchronizer and    |
   |                 | ns), 13 in     | withdraws a pending request. The         |
   |                 | releases 1.2   | withdrawal must reach the compute side   |
   |                 | and 1.3, 10    | before that side leaves reset, or it     |
   |                 | (8.0 ns) in    | would serve the stale request. This      |
   |                 | release 1.4    | needs more than four ``ahb_hclk``        |
   |                 |                | cycles (10 ns). Release 1.4 waits for    |
   |                 |                | the withdrawal itself; see below.        |
   +-----------------+----------------+------------------------------------------+
   | ``ahb_hresetn`` | sampled low at | The request falls at the first edge of   |
   |                 | 3 rising edges | the reset. The compute side sees it fall |
   |                 | of             | through its synchronizer and drops its   |
   |                 | ``ahb_hclk``   | acknowledge, and the acknowledge's fall  |
   |                 | (7.5 ns)       | returns through the bridge's             |
   |                 |                | synchronizer. Three edges cover that     |
   |                 |                | chain, so the first transfer after       |
   |                 |                | release sees no stale acknowledge.       |
   +-----------------+----------------+------------------------------------------+
   | ``rst_n`` in    | as without     | ``test_mode`` bypasses the synchronizer, |
   | test mode       | test mode: 11  | so ``rst_n`` must then be driven         |
   |                 | ``clk`` edges, | synchronously to ``clk``. The bridge     |
   |                 | 13 in releases | must still see the reset and withdraw a  |
   |                 | 1.2 and 1.3,   | pending request, which takes the same    |
   |                 | 10 in release  | time as without the bypass. A single     |
   |                 | 1.4            | edge, which this table gave for releases |
   |                 |                | 1.0 to 1.3 before, can let a transfer be |
   |                 |                | served after it ended with ERROR (design |
   |                 |                | review row Y3).                          |
   +-----------------+----------------+------------------------------------------+

.. table:: First edge after a reset

   +-----------------+--------------------------+-------------------------------+
   | Reset released  | First sample taken       | First bus transfer served     |
   +=================+==========================+===============================+
   | ``rst_n``       | the fourth rising edge   | address phase at the third    |
   |                 | of ``clk`` after         | rising edge of ``ahb_hclk``   |
   |                 | ``rst_n`` rises (the     | after the internal compute    |
   |                 | fifth if the release     | reset falls (the fourth if    |
   |                 | falls in the first       | the synchronizer resolves     |
   |                 | flop's setup or hold     | late). Earlier transfers end  |
   |                 | window)                  | with ERROR.                   |
   +-----------------+--------------------------+-------------------------------+
   | ``rst_n`` in    | the first rising edge of | as above                      |
   | test mode       | ``clk`` after ``rst_n``  |                               |
   |                 | rises                    |                               |
   +-----------------+--------------------------+-------------------------------+
   | ``ahb_hresetn`` | not affected             | address phase at the first    |
   |                 |                          | rising edge of ``ahb_hclk``   |
   |                 |                          | after the release             |
   +-----------------+--------------------------+-------------------------------+

The internal compute reset falls at the third rising edge of ``clk`` after
``rst_n`` rises. A falling ``rst_n`` takes effect at the fourth rising edge
of ``clk`` after it falls, the first in test mode, so up to three more LLR
sets can leave after the fall. Software that starts after both resets can read ``ID`` until
it gets OKAY.

Differences between revisions
-----------------------------

This document describes release 1.1. Release 1.0 differs in its ``ID`` and
in the edge at which a sample's shift is taken. You can tell the revisions
apart by the ``REVISION`` field of ``ID``.

.. table:: Differences between revisions

   =====================  ==========================  ==========================
   Behaviour              Release 1.1                 Release 1.0
   =====================  ==========================  ==========================
   ``ID``                 0x48441104, ``REVISION``    0x48440104, ``REVISION``
                          1                           0
   shift of a sample      in force when the sample    in force at its LLR
                          is quantized (before edge   register (edge 7)
                          1), as its gain
   ``CFG`` write while    no mixed sample             the samples taken at the
   samples stream                                     six edges before the
                                                      change combine the old
                                                      gain with the new shift
   =====================  ==========================  ==========================

Speed grade 1.25 GHz
--------------------

Release 1.2 is a speed grade of release 1.1 and replaces it in the same
place in the chip. Its function, ``ID`` (0x48441104), registers, ports, pin
places and pin order, outline and port budgets in picoseconds are those of
release 1.1. You cannot tell it from release 1.1 by ``ID``, so the chip's
own records must say which grade it holds. It differs only where the faster
clock reaches the interface.

.. table:: Differences of the speed grade

   =========================  ==========================  ==========================
   Behaviour                  Release 1.2                 Release 1.1
   =========================  ==========================  ==========================
   ``clk`` period             800 ps (1.25 GHz)           941 ps (1.0625 GHz)
   samples per polarization   up to 2.46 GBd with one     about 2 GBd
                              idle cycle in 64
   minimum ``rst_n`` length   13 ``clk`` cycles (10.4     11 ``clk`` cycles (10.4
                              ns)                         ns)
   =========================  ==========================  ==========================

The reset minimum stays at 10.4 ns, because it must cover the bridge's
withdrawal of a request, which takes more than four ``ahb_hclk`` cycles
whatever the compute clock. At 800 ps that is 13 cycles. A pulse of 11
cycles (8.8 ns) can let the compute side leave reset before the withdrawal
arrives and serve a stale request. The 400 MHz fabric clock, scan shift at
100 MHz, latency (8 cycles) and throughput (16 LLRs a valid cycle) are
unchanged. The clock insertion, power and drop of the grade are given in
the Rabaul-HDM Integration Notes, section Release 1.2.

Release 1.3, the tape-out base of the grade, has the interface of release
1.2 in every row above, including the 13-cycle minimum ``rst_n``. Its
``REVISION`` field reads 1. Each of its four bits is driven by a tie cell,
so a metal-only revision of the chip can set a new value in ``ID`` and
remake only masks from M1 up.

Metal revision 2 (release 1.4)
------------------------------

Release 1.4 is revision 2 of the tape-out base, made by changing only masks
M1 to M4 and the vias between them. It replaces release 1.3 in the same
place, with the same ports, pins, clocks, port budgets, latency, throughput
and first edges after a reset. It differs in ``ID`` and in what the register
file does right after a compute reset.

.. table:: Differences of revision 2

   =========================  ==========================  ==========================
   Behaviour                  Release 1.4                 Release 1.3
   =========================  ==========================  ==========================
   ``ID``                     0x48442104, ``REVISION``    0x48441104, ``REVISION``
                              2                           1
   a request still up when    not served until the        served
   the compute reset ends     register file has seen
                              ``reg_req`` low after the
                              reset
   minimum ``rst_n`` length   10 ``clk`` cycles (8.0      13 ``clk`` cycles (10.4
                              ns)                         ns)
   minimum ``rst_n`` in test  10 ``clk`` edges (8.0 ns)   13 ``clk`` edges (10.4
   mode                                                   ns), stated as one edge
                                                          before row Y3 of the
                                                          design review
   shorter compute reset      ``ahb_hreadyout`` can stay  the transfer is served
   with a transfer in flight  low until ``ahb_hresetn``
   =========================  ==========================  ==========================

After a compute reset the register file serves no request until its request
synchronizer has delivered a low sample of ``reg_req`` taken after the reset
ended. The synchronizer's reset value does not count. A request that the
bridge raised before it saw the reset, and that it answers with ERROR, is
therefore never served, and a request raised after the bridge has seen the
reset end is served as before.

Releases 1.4.2 and 2.1.1 take that sample whether or not ``ahb_hresetn`` has
ended. Releases 1.4, 1.4.1, 2.0 and 2.1 take it only while the register file
sees ``ahb_hresetn`` high. After both resets, with ``rst_n`` released first,
a transfer whose address phase falls at the first rising edge of
``ahb_hclk`` after the ``ahb_hresetn`` release can then hang the bus: when
``ahb_hresetn`` reaches the register file less than one ``clk`` edge ahead
of the request, as the constraints allow, both are first seen at one edge,
no low sample follows while the bridge waits, and ``ahb_hreadyout`` stays
low until a reset is asserted again (design review row Z1). With those
releases, leave the first ``ahb_hclk`` cycle after the ``ahb_hresetn``
release idle, or release ``ahb_hresetn`` before ``rst_n``.

Both minima follow from the bounds that the constraints put on the two
crossings: the compute reset reaches the bridge within 0.75 of a fabric
period (1.875 ns), and ``reg_req`` reaches the register file within one
compute period (0.8 ns). The bridge's synchronizer then needs up to two
fabric edges (5.0 ns) to deliver the reset.

.. table:: Minimum compute reset at 800 ps

   =============  ==========================================  ===============  ===============
   Release        Event that the reset must cover             Arrival          Minimum
   =============  ==========================================  ===============  ===============
   1.2 and 1.3    the withdrawal of a request, at the fabric  1.875 + 5.0 +    13 cycles
                  edge after the bridge sees the reset        2.5 + 0.8 =      (10.4 ns)
                                                              10.2 ns, about
                                                              10.3 with clock
                                                              to output
   1.4            the last request that the bridge can raise  1.875 + 5.0 +    10 cycles
                  before it acts on the reset                 0.8 = 7.7 ns,    (8.0 ns)
                                                              about 7.8 with
                                                              clock to output
   =============  ==========================================  ===============  ===============

The reset must last at least as long as the arrival, and not only until the
first sample after it, because ``rst_n``'s own synchronizer can shorten the
internal reset by a cycle when both edges of the pulse fall in its first
flop's window. In test mode ``rst_n`` drives the reset directly, but the
bridge still needs the same 8.0 ns to act on it. A compute reset shorter
than that, with a transfer in flight, can pass unseen by the bridge: the
transfer then keeps ``reg_req`` up, the register file waits for it to fall,
and ``ahb_hreadyout`` stays low until ``ahb_hresetn`` is asserted. Release
1.3 served such a transfer. With a reset of at least the minimum, the
bridge always answers ERROR or OKAY as in release 1.3.

Six-lane derivative (release 2.0)
---------------------------------

Release 2.0 is a block of its own, ``rabaul_hdm_l6``, for a chip that carries
fewer, faster demapper instances. It has six lanes, three for each
polarization, and otherwise the function of release 1.4: the configuration
carried with each sample, the reset rule of revision 2, the number formats,
the bus, the 941 ps compute clock, the port budgets and the scan ports. It
has pins and an outline of its own.

.. table:: Differences of the derivative

   =========================  ==============================  ==========================
   Item                       Release 2.0                     Release 1.4
   =========================  ==============================  ==========================
   lanes                      6: lanes 0 to 2 polarization    4: lanes 0 and 1 X, 2 and
                              X, 3 to 5 Y                     3 Y
   sample port                ``smp_data[95:0]``,             ``smp_data[63:0]``,
                              ``smp_dec[23:0]``,              ``smp_dec[15:0]``,
                              ``smp_valid`` (121 pins, west)  ``smp_valid``
   LLR port                   ``llr_data[143:0]``,            ``llr_data[95:0]``,
                              ``llr_valid`` (145 pins, east)  ``llr_valid``
   throughput                 24 LLRs per valid cycle         16
   capacity per polarization  at most 3 x 1.0625 x 63 / 64    2 lanes a polarization
                              = 3.14 GBd at the minimum idle  at the block's clock
                              rate; plan on about 3.1 GBd
   compute clock              941 ps                          800 ps
   ``ID``                     0x48442106 (``REVISION`` 2,     0x48442104
                              lane field 6)
   ``TARGET`` of a memory     0 to 5 lane tables, 8 and 9     0 to 3 lane tables, 8
   command                    histograms X and Y; 6, 7 and    and 9 histograms; 4 to 7
                              10 to 15 refused                and 10 to 15 refused
   histogram takes            each histogram takes its three  its two lanes in turn
                              lanes in turn, one every other
                              cycle, so each lane once in
                              six cycles
   table writes of a build    one finished word into the      into both tables of the
                              three tables of the             polarization
                              polarization in one idle cycle
   minimum ``rst_n`` length   9 ``clk`` cycles (8.47 ns)      10 ``clk`` cycles (8.0
                                                              ns)
   minimum ``rst_n`` in test  8.47 ns                         8.0 ns
   mode
   latency                    8 cycles, fixed                 8 cycles, fixed
   =========================  ==============================  ==========================

The capacity rests on the stream's promise of an idle cycle in every 64
(section Builds), which the builders need for their table writes. A chip
that plans on more than 3.14 GBd a polarization on one instance overruns
every build slot.

The minimum ``rst_n`` follows release 1.4's derivation at 941 ps: the last
request that the bridge can raise before it acts on the reset arrives 1.875
+ 5.0 + 0.941 ns after the reset rises, about 7.9 ns with clock to output, so
the reset must last 9 cycles (8.47 ns). The hazard runs of the derivative at
941 ps pass at 9 and 11 cycles and in test mode at 9 cycles, and fail at 5
cycles and on the handshake without revision 2's block at 9 cycles (make
l6-hazard and l6-hazard-fails). Without that block the derivative would need
11 cycles.

Power-recovery release (release 2.1)
------------------------------------

Release 2.1 replaces release 2.0 in its place in the chip and draws less
power. Nothing that software or the chip's logic can see changes: the
ports, the register map, every field and its reset value, ``ID``
(0x48442106, ``REVISION`` 2, lane field 6), the memory commands and their
targets, the histogram takes, the builds, the 8-cycle latency, the minimum
``rst_n`` of 9 ``clk`` cycles and every meeting of requests are those of
release 2.0, section Six-lane derivative (release 2.0). Software cannot
tell the two releases apart and needs no change.

The saving comes from clock gates on registers that hold their value in
service, each gate open exactly when the register's next value can differ
from its present one, and from a lighter clock tree and delay cells in
hold repair. Every output is the same bit for bit and cycle for cycle:
release 2.1's synthesized netlist is proven equivalent to release 2.0's
RTL, and it passes release 2.0's bench. The outline, pins and pin order are
release 2.0's, and the clock insertion stays within 5 ps of release 2.0's
at each corner, so the port budgets and the chip's balance carry over. The
Rabaul-HDM Integration Notes, section Release 2.1, give the figures.
