First full sign-off
===================

The block was taken from synthesis to a merged GDS by ``make gds`` and then
run through the whole sign-off in both modes (func and shift) at the SS, TT
and FF corners. Three runs were made on the same RTL. Each one's failures
were read, mended in the flow, the testbench or the configuration, and the
layout was rebuilt before the next.

First run
---------

Eighteen checks passed, among them slack, clocks, electrical, routing, LVS
and the bench, with setup +56.6 ps at SS and hold +6.8 ps. Ten failed:

::

    ERROR rtl  ... Cannot add cell `\scan_enable_0_0' because a signal with the
                   same name was already created
    FAIL  parasitics  236 of 44593 loaded nets have no or partial parasitics:
                   scan_enable_0_0, scan_enable_0_1, ...
    ERROR coverage  error: '__Vfork_2__sync' was not declared in this scope
    FAIL  drc  rule/M5.W.3: 1605 of 'M5 horizontal width may not be an even
                   integer multiple of its minimum width' at (48.00, 113.37)

Two causes covered nine of them. The scan-enable buffers, the lockup latch
and the SRAM clock drivers had been given the names of their own output
nets, 236 pairs in all. The netlist reader of sign-off refused the netlist,
so rtl, equiv, structure, crossings, power, ir and the gate-level runs could
not start, and the extraction could not match those nets. The inserted
cells now take a suffix. The coverage and gate-level builds of the
testbench also stopped on a fork that joined both reset releases in the
main initial block, which the simulator's split build does not keep; the
fabric reset is now released from a process of its own.

The DRC failure came from the power grid. Every stack from an M9 strap down
to the rails left a 480 nm M5 pad, an even multiple of the 24 nm minimum
width, which the deck forbids. The straps were narrowed from 0.544 um to
0.456 um, which gives 366 nm pads.

Second run
----------

Twenty-four checks passed, now including DRC, power, IR drop (2.23%), the
gate-level runs and equivalence. Four failed:

::

    FAIL  structure  latch: scan_lockup_3_85; unread_input: ahb_haddr[0],
                     ahb_haddr[1], ahb_htrans[0]; drivers: scan_out[0] ...
    FAIL  crossings  unlisted/func: 2737 crossings with no [[crossing]] entry
    FAIL  rtl        registers: 288 of 5208 registers' next states differ
                     from the RTL: g_pol[0].u_builder.total_carry[0] ...
    FAIL  coverage   branches: 89.895 % (at least 90)

The scan stitch had freed each scan_out port from its tie cell but left
the buffer that synthesis had put behind the tie, so every scan_out net had
two drivers. The stitch now removes the whole tie chain. The lockup latch
and the three bus bits that carry nothing (byte address bits and HTRANS[0])
are listed with their reasons, and each crossing now has its scheme: the
handshake request and acknowledge as synchronizers, address, data and read
data as qualified, and the three resets. Synthesis folds the registered
carry of the builder's pass-one totals into their high part, so those
registers do not pair with the RTL. The equivalence check with free
registers proves the placed netlist equal to the RTL, and they are listed
as retimed. Branch coverage is raised by the testbench (see the bench
records).

.. csv-table:: Sign-off runs on the first layout
   :header: "Run", "Passed", "Failed", "Setup SS (ps)", "Hold (ps)", "IR drop", "DRC markers judged"

   1, 18, 10, +56.6, +6.8, not run, "1,605"
   2, 24, 4, +50.2, +6.6, 2.23%, 0

Third run and release run
-------------------------

The third run, on the layout with those fixes, passed 27 checks and failed
only branch coverage, at 89.9%: no run built a table from a histogram whose
point totals passed 4,096, so the entry search never probed thresholds 32 to
60, and no count saturated at 255. The same gap let mutants 18, 29 and 101
in the builder's totals survive. The histogram run now saturates one bin and
builds both polarizations from bus-loaded histograms with totals up to
744,614, the directed run builds from large random counts, and the reset
run takes a sample in test mode. Coverage rose to 99.0% of lines and 97.9%
of branches and every mutant drawn was caught. The layout was unchanged.

``make signoff`` was then run from a clean checkout of commit ``1e6efe5``.
It rebuilt the same layout (39,463 cells, setup +33.5 ps at SS, hold +8.2
ps), passed the scan flush, the four-state check and the SLVT count (1.9%),
and the sign-off run ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rabaul_hdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The testbench was then brought to the specified minimum reset lengths (11
compute cycles and 3 fabric edges) with a bound of 8 fabric cycles on
HREADYOUT low, and ``make signoff`` was run again from a clean checkout of
commit ``a5a3766``. It gave the same layout and figures and again ended
with ``SIGNOFF PASS rabaul_hdm: 29 passed``.

.. csv-table:: Third and release runs
   :header: "Run", "Passed", "Failed", "Setup SS (ps)", "Hold (ps)", "IR drop", "Coverage (lines, branches)"

   3, 27, 1, +33.5, +8.2, 1.59%, "95.5%, 89.9%"
   "release, 1e6efe5", 29, 0, +33.5, +8.2, 1.59%, "99.0%, 97.9%"
   "release, a5a3766", 29, 0, +33.5, +8.2, 1.59%, "99.0%, 97.9%"
