Release 2.1
===========

Release 2.1 recovers logic power in the six-lane derivative and takes
release 2.0's place in the chip: the same outline, pins, pin order,
function, register map, ``ID`` 0x48442106, 8-cycle latency and clock
insertion. It is built again from synthesis and signed off as
``rabaul_hdm_l6_lp``. Its goal is at most 15.1 mW of logic power
(``power_mw - macro_power_mw``) on the workload at TT, 10% below release
2.0's 16.78 mW, and it aims at 14.3 mW.

Analysis of release 2.0
-----------------------

The tables come from release 2.0's sign-off run (run 64, the layout of run
63) by ``make power-classes``, which splits each instance's power from
``power/instances.tsv`` into classes, units and threshold voltages, and
splits every register's power at its clock pin in a timing session of its
own (the same libraries, SPEF and activity, with every register pin but
the clock at zero activity). The streaming figures come from a power-only
run of the same layout over the 4,000 streaming cycles through valid
tables (``signoff/rabaul_hdm_l6_stream.toml``, 16,397.7 to 20,161.7 ns).
The whole tables are ``runs/power_l6.txt`` and
``runs/power_l6_stream.txt``. ``make power-classes-fails`` shows the script
failing on an instance that no stage of the layout holds.

============================================  =========  =========
Class (mW)                                    workload   streaming
============================================  =========  =========
Clock buffers and SRAM clock drivers (430)    3.359      3.582
Clock gates (52)                              0.068      0.069
Registers' clock pins (6,326)                 4.004      4.357
Registers' data                               3.119      3.659
Combinational logic of synthesis (38,269)     5.269      6.893
Hold repair (1,803)                           0.382      0.405
Electrical repair (1,899)                     0.388      0.645
Timing repair (723)                           0.182      0.298
Scan enable tree, spares, ties                0.006      0.006
Logic                                         16.776     19.913
SRAM model, apart                             24.723     24.797
SRAM allowance, apart                         32.000     32.000
============================================  =========  =========

==========================  =========  =========
Unit, logic (mW)            workload   streaming
==========================  =========  =========
Six lanes                   10.687     14.089
``u_ingress``               1.171      1.224
Top-level cells             1.054      1.507
Clock tree, shared          0.845      0.845
Two builders                1.412      0.334
Two histograms              1.064      1.338
``u_regs``                  0.490      0.527
``u_bridge``, reset         0.053      0.050
==========================  =========  =========

By threshold voltage, LVT cells draw 12.45 mW (0.054 mW leakage) and SLVT
cells 4.33 mW (0.043 mW leakage), most of that in the SLVT clock buffers.
There is no RVT cell. The 50 largest consumers, the SRAMs left aside, are
all clock buffers, led by the leaf buffers of the free-running tree
(BUFx12f and BUFx16f at 19 to 33 uW each).

The lanes' five clock gates are open on 77.1% of the workload's cycles and
98.4% of the streaming cycles, and their registers take a new sample on
each of them. The builders' gates are open on 0.9 to 45.1% of the workload
and not at all in the streaming window, and the histograms' take gate on
8.5% and 48.4%. Of the 6,326 registers, 1,162 run on the free clock and
draw 1.663 mW, 1.219 mW of it at the clock pin. 910 of them change their
output in fewer than 1 cycle in 100, with 0.953 mW at the clock pin:

=====================================  ======  ========  ==========
Free-running register                  count   clock mW  Q per cycle
=====================================  ======  ========  ==========
Histograms' ``written[*]``             512     0.552     0.000
``u_regs`` event counters              96      0.105     0.000
Builders' ``takes[*]``                 48      0.052     0.007
``u_regs.gain``, shift, window, words  40      0.049     0.000
Lanes' ``shift1`` to ``shift6``,
``table_valid2`` to ``table_valid6``   102     0.11      0.000
Builders' pass counters                30      0.03      0.002
``u_ingress.port_data``, ``port_dec``  120     0.130     0.500
=====================================  ======  ========  ==========

Levers and expected gains
-------------------------

* RTL clock gates on the idle free-running registers, each enabled exactly
  when the register's next state can differ from its value: the
  histograms' written bitmaps (reset, clear or write), the register file's
  configuration, event counters and command target, the builders' take
  counters and pass counters, and the lanes' shift and table-valid stages
  (clocked while one stage differs from the one before it). These hold in
  service, since the bitmaps, configuration and counters change only on
  writes and events. Expected: most of their 0.95 mW at the clock pin and
  their share of the leaf buffers' load, about 1.0 mW. The sample input
  registers stay free, because their data moves on half the cycles.
* Clock tree: the free-running tree's leaves are BUFx8 to BUFx16f with
  24 ps edges, far sharper than the 60 ps that the clock check allows.
  Smaller leaf drivers (BUFx4 and BUFx6f) on edges of up to 45 ps at the
  registers, with the insertion held within 5 ps of release 2.0's.
  Expected: 10 to 15% of the 3.36 mW in clock buffers, 0.3 to 0.5 mW.
* Hold repair with the platform's delay cells (HB1xp67 to HB4xp67), which
  give two to three times a BUFx2's delay for a third of its internal
  power. Expected: about half of the 0.38 mW of hold buffers.
* Sizing: setup repair already sizes every cell together before routing.
  Power recovery on paths with slack beyond a margin is tried for the
  combinational 5.3 mW and the 0.57 mW of repair buffers. Expected: a few
  percent of them, 0.1 to 0.3 mW.

Not chosen: gating the SRAM clocks (the SRAM model's share is no measure of
a recovery, and they run ahead of their drivers for hold), moving clock
buffers to LVT (0.10 mW of leakage in all, and the insertion would grow
beyond 5 ps), and the lanes' data registers, which take new data on every
valid cycle in service.
