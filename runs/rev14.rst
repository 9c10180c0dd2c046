Release 1.4
===========

Release 1.4 is revision 2 of the tape-out base: release 1.3's routed layout,
as built from its sources, changed on masks M1 to M4 and the vias V1 to V3
alone. Its function differs in one rule. After a compute reset the register
file serves no request until its request synchronizer has delivered a low
sample of ``reg_req`` taken after the reset ended, and ``ID`` reads
0x48442104. ``make signoff-rev2`` builds the base from its sources, a fresh
synthesis of the revision's sources, the metal change and the project's
checks, and signs the revision off under
``signoff/rabaul_hdm_1g25_rev2.toml``.

Sources
-------

``revision2/rtl.patch`` adds the rule to ``hdm_regs.sv`` on top of the
base's patches: a flop ``request_blocked``, set by the compute reset and
cleared when ``bus_running`` is high and ``request_seen`` low, masks
``request_seen`` ahead of the service logic and the acknowledge. The bus
synchronizer keeps its reset value for exactly as long as the request
synchronizer does, so the request synchronizer's reset value never clears
the flop. ``REVISION`` is 2. ``revision2/bench.patch`` sets the bench's
``ID`` and adds the hazard testbench ``tb/hdm_hazard_tb.sv``. The locked
bench's twelve runs pass on the revision's RTL at 800 ps (sign-off bench
check, 16 of 16 items).

Minimum reset
-------------

The constraints bound the compute reset into the bridge at 0.75 of a fabric
period (1.875 ns) and ``reg_req`` into the register file at one compute
period (0.8 ns). The bridge's synchronizer takes up to two fabric edges (5.0
ns) to deliver the reset.

.. table:: Minimum compute reset at 800 ps

   ============  ==============================================  ==========  =============
   Release       What the reset must cover                        Arrival     Minimum
   ============  ==============================================  ==========  =============
   1.3           the withdrawal, one fabric edge after the        10.2 ns     13 cycles
                 bridge sees the reset: 1.875 + 5.0 + 2.5 + 0.8                (10.4 ns)
   1.4           the last request that the bridge raises before   7.7 ns      10 cycles
                 it acts on the reset: 1.875 + 5.0 + 0.8                       (8.0 ns)
   ============  ==============================================  ==========  =============

Each arrival gains about 0.1 ns of clock to output. The minimum counts the
reset itself against the arrival, and not the first sample one period later,
because ``rst_n``'s synchronizer can shorten the internal reset by a cycle.
The hazard runs have no such shortening and pass one cycle below each
minimum: release 1.3 passes at 12 cycles (712 cases) and revision 2 at 9
(664 cases); release 1.3 fails at 11, 10 and 9 cycles and revision 2 at 8.

Hazard runs
-----------

``make rev2-hazard`` and ``make rev2-hazard-fails`` run the hazard testbench
in the simulator, at RTL only. It forces the first stage of the bridge's
reset synchronizer and of the register file's request synchronizer to
samples that it takes itself from copies of the compute reset delayed 1.875
ns and of ``reg_req`` delayed 0.8 ns, and checks between edges that the
forces hold. For each of 25 phases of the ``rst_n`` fall against
``ahb_hclk`` (100 ps apart) it places the address phase of a read and of a
write of ``CFG_X`` on every fabric edge from five before the reset to the
first transfer that ends OKAY after the refusals. A case fails when a
transfer that ended with ERROR was served after the reset or took effect,
when one that ended OKAY was lost, or when ``ahb_hreadyout`` stays low over
24 cycles.

.. table:: Hazard runs (runs 52 and 59)

   ============================================  =======  ======  ==================
   Run                                           Cases    Failed  Verdict
   ============================================  =======  ======  ==================
   revision 2, 10 cycles                         680      0       pass
   revision 2, 11 cycles                         696      0       pass
   revision 2, test mode, 10 cycles              648      0       pass
   revision 2, one-edge test-mode pulse          1        0       pass (the stall)
   release 1.3, 13 cycles                        728      0       pass
   release 1.3, 11 cycles                        696      58      fails, as it must
   revision 2, 5 cycles                          600      58      fails, as it must
   ============================================  =======  ======  ==================

On release 1.3 at 11 cycles the failing cases lie at phases 1500 to 2000 ps:
a request raised up to 3.65 ns before the reset is withdrawn at 9.35 ns, but
the reset ends at 8.8 ns, the first sample at 9.6 ns still takes the
request, and it is served at 11.2 ns although the master saw ERROR. On
revision 2 at 5 cycles the bridge raises a request at 5.85 to 6.85 ns, after
the register file has armed on a low sample, and it is served at 8.8 ns
before the withdrawal arrives. The one-edge pulse is missed by the bridge;
``ahb_hreadyout`` then stays low for 125 fabric cycles until the testbench
asserts ``ahb_hresetn``, after which a read, a write and a read-back work.

The change
----------

``revision2/change.tcl`` names 13 cells and 8 nets, which the stage finds in
the base before it changes anything, and uses five spares of cluster
``bridge``:

.. table:: Spares used, all of cluster bridge (LVT)

   ==========================  =========================================================
   Spare                       Function
   ==========================  =========================================================
   ``spare_bridge_inv_0``      ``request_seen`` from ``u_regs._0242_`` (!request_seen)
   ``spare_bridge_nor2_0``     ``bus_running & !request_seen``, from ``u_regs._0241_``
   ``spare_bridge_aoi22_0``    next blocked state, with the compute reset ``net1340``
                               (low-active) on A1 and B1
   ``spare_bridge_flop_0``     blocked state; QN is armed. Clock ``clknet_leaf_69_clk``,
                               scan enable ``scan_enable_0_216``, on chain 2 between
                               ``hold4596`` and ``overrun_count[5]``
   ``spare_bridge_nand2_0``    ``!(request_seen & armed)`` to the three OR gates of the
                               service logic, in place of ``u_regs._0242_``
   ==========================  =========================================================

Revision bits 0 and 1 move to their twin ties. 451 of the 456 spares stay
unused, with 75 of the 76 flops; ``make rev2-check-spares`` holds them to the
base's table and the five used ones to the change's nets, and fails on a
used pin moved to another net.

Two changes on the SLVT clusters of the centre street came first. The first
(run 49) put the flop and the gating in cluster ``centre_3``, 51 um from the
synchronizers: the request path to the write-data registers lost 169 ps and
ended at -32.7 ps at SS in the stage's extracted timing. The second (run 50)
masked the service logic through the OR inputs with slack, with gates of
``centre_3`` and ``centre_2``, and the write strobe from ``reg_write``
ended at -96.1 ps. The bridge cluster stands 7 um from the synchronizers and
left the request path +81.0 ps (run 52).

The stage keeps the wires of every touched net. It strips only the shapes
that served a lost pin, never on a held mask, and joins each new pin to the
kept wire through an anchor net whose port is the kept metal within 3 um.
The first layout of the bridge change (run 51) offered the whole kept wire
as the port, and the revision bits then joined their M5 runs at the far end
with 15 um of new M3 each. Run 52 keeps the port near the new pins and the
bits join beside the ties.

.. table:: Wire of the touched nets (um), base and revision 2, run 52

   ===============================  ======  ======  ======  ======  ======  ======
   Net                              M2      M3      M4      M5      M6      M7
   ===============================  ======  ======  ======  ======  ======  ======
   ``clknet_leaf_69_clk``           10.0    8.6     4.0
                                    10.5    13.5    9.4
   ``net1340`` (reset)              11.8    27.7    28.4    5.8
                                    12.2    28.6    30.7    5.8
   ``scan_enable_0_216``            4.8     7.4     9.9     2.8     3.5     5.5
                                    5.3     9.3     9.9     2.8     3.5     5.5
   ``u_regs._0241_``                0.7     1.8     0.0
                                    0.7     3.4     6.7
   ``u_regs._0242_``                2.2     0.7     0.0
                                    3.7     1.5     5.7
   ``net4043`` (chain)              0.1     0.2     0.0
                                    0.0     2.6     0.8
   ``u_regs.revision[0]``           0.0     1.8     2.2     14.3
                                    0.1     1.8     4.0     14.3
   ``u_regs.revision[1]``           0.0     0.0     0.8     15.3
                                    0.2     0.0     1.7     15.3
   five new nets                    0.9     4.3     10.7
   ===============================  ======  ======  ======  ======  ======  ======

The tie nets of the cluster lose 3.0 um of M2 to M4. In all 17 nets are
touched, 5 of them new, with 57.3 um of new wire and 86 vias; the splice
finds the masks M1 to M4 and V1 to V3 changed and every other mask of every
net equal to the base by geometry. Sign-off's frozen check against the base
gives:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
         base_layers 0 changes; pins, pin_order, outline 0 changes
         layer/V4 ... layer/M9 0 changes each
   figures: cells_added 0, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 15

The two cells counted as removed are the tie cells that the revision bits
left, ``g_bit[0].u_high`` and ``g_bit[1].u_low``, which now drive no net and
stand in the netlist written from the layout with no connection; the
``base_layers`` item shows every cell in its place.

.. image:: ../doc/images/rev2_change.png
   :width: 880

Sign-off
--------

.. table:: Sign-off slack per mode and corner, base (run 46) and revision 2 (run 52), ps

   =====  ======  ============  ============  ==========  ==========
   Mode   Corner  Setup 1.3     Setup 1.4     Hold 1.3    Hold 1.4
   =====  ======  ============  ============  ==========  ==========
   func   SS      +8.5          +7.3          +21.9       +21.9
   func   TT      +55.9         +56.0         +12.1       +12.1
   func   FF      +78.9         +78.4         +5.2        +5.2
   shift  SS      +4,841.6      +4,841.6      +21.9       +21.9
   shift  TT      +4,864.6      +4,864.6      +12.1       +12.1
   shift  FF      +4,878.0      +4,878.0      +5.2        +5.2
   =====  ======  ============  ============  ==========  ==========

The worst setup path is the base's, ``smp_data[59]`` to its port register,
whose cells and wires the change does not touch. Its budget counts from a
reference register that the constraints' port procedure picks from the
clock tree, and that pick moved with the new flop on ``clknet_leaf_69_clk``:
1.2 ps at SS.

.. table:: Slack through the change (make rev2-leaf, stage timing of run 52), ps

   ============================================  ========  =======  ========  =======
   Through                                       Setup SS  Hold SS  Setup FF  Hold FF
   ============================================  ========  =======  ========  =======
   ``u_regs._1383_/B``, base                     +136.4    +143.3   +406.1    +73.3
   ``spare_bridge_nand2_0/Y`` (request gate)     +81.0     +105.5   +378.1    +47.4
   ``spare_bridge_flop_0/D`` (reset and idle)    +462.5    +66.9    +599.5    +28.7
   ``spare_bridge_flop_0/QN`` (armed, chain)     +93.8     +49.4    +385.6    +20.2
   ============================================  ========  =======  ========  =======

.. table:: Clock leaf clknet_leaf_69_clk (make rev2-leaf)

   ======  =======  =====================  =====================
   Corner  Sinks    Arrival base (ps)      Arrival revision 2 (ps)
   ======  =======  =====================  =====================
   SS      22 / 23  185.2 to 185.7         186.3 to 186.7
   FF      22 / 23  121.1 to 121.7         121.7 to 122.2
   ======  =======  =====================  =====================

The whole tree keeps release 1.3's sign-off figures to 0.1 ps: skew 22.6
ps, port skew 11.2 ps, slew 23.6 ps at TT, mean insertion 188.1/143.1/119.1
ps at SS/TT/FF. ``make rev2-clock-leaf`` traces the leaf to ``clk`` through six
buffers and fails on the gated leaf of the read data. Chain 2 grows from
657 to 658 flops, so the chains are 657 x 6 and 658 x 2, and the scan flush
passes through all eight. The four-state check reads ``ID`` 0x48442104 and
fails on the old value. Power is 65.75 mW on the workload and the static
drop 0.71% on each rail, both as release 1.3 (estimates).

Run 52 (``make signoff-rev2``) ended with ``SIGNOFF FAIL
rabaul_hdm_1g25_rev2: 30 passed; failed: record``, as a first run of a
configuration must, and run 53 recorded the figures on the same build.
Equivalence proves all 5,258 registers, outputs, clocks and resets of the
layout against the fresh synthesis of the revision's sources; the RTL
comparison leaves 16 of 16,739 compare points to random cycles, as the base
does. The faults ``rev2_gated_leaf`` and ``rev2_no_gate`` each fail
equivalence (356 registers' next states differ). Mutants are caught 29 of
30 and 20 of 20 in control; the survivor, number 14, holds the input of the
first stage of a synchronizer at 0, and no test that catches it was written.
Coverage is 98.3% of lines and 97.0% of branches.

Clean checkouts
---------------

A clean checkout of ``9461dbc`` on an empty build folder signed off
releases 1.0 to 1.3 and the metal-only proof again with their recorded
figures (runs 54 to 58), and one of ``696fe1d`` signed off release 1.4
(run 59, ``SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed``, the record
compared) and passed ``--release`` on the same build (run 60). The verdict
lines are in ``runs/signoff_excerpt_rev2.txt``. CI passed on a clean
checkout of ``696fe1d`` with an empty home folder in 11.4 minutes.

Open
----

* The hazard runs are RTL only: their forces name the synchronizers'
  first stages, which the flat netlist does not keep.
* Mutant 14 survives.
* The router's own count of markers during the change (141) includes the
  anchors' ports, whose pieces it sees apart; the whole layout's check after
  the splice (0 markers), the metal trace of every touched net and sign-off's
  routing and DRC judge the layout.
* SRAM paths, power and drop rest on the typical-only SRAM view.
