Releases 1.4.2 and 2.1.1
========================

Revision 2's register file could hang the bus after both resets. This
record follows the case, the mend of releases 1.4.1 and 2.1 into releases
1.4.2 and 2.1.1, the test that drives the case, the three defects of the
derivative's flow that the rebuild met, and the sign-off runs. Releases 1.4,
1.4.1, 2.0 and 2.1 carry the old rule and stay as tagged.

The case
--------

Revision 2 (release 1.4) holds the register file's handshake shut after a
compute reset until a low sample of ``reg_req`` taken after the reset has
come through the request synchronizer. Releases 1.4 to 2.1 cleared the
block in a cycle with ``bus_running`` high and ``request_seen`` low, and
relied on ``bus_running`` rising at least one ``clk`` edge before
``request_seen``. That holds after a compute reset alone, where both
synchronizers leave reset together. After both resets, with ``rst_n``
released first, it rests on the routed delay of ``ahb_hresetn``: the
integration notes give it 1.0 ns of input delay, and the constraints of
releases 1.4 to 2.1 bound it into the compute domain at one ``clk`` period
more, so it may reach ``u_regs.u_bus_reset_sync`` up to 1.941 ns (941 ps)
or 1.8 ns (800 ps) after its ``ahb_hclk`` edge. A read whose address phase
falls at the first edge that samples ``ahb_hresetn`` high raises
``reg_req`` right after that edge. With no ``clk`` edge between the two
arrivals, ``bus_running`` and ``request_seen`` rise together,
``request_seen`` stays high while the bridge waits for its acknowledge,
the block never opens, and ``ahb_hreadyout`` stays low until a reset is
asserted again. A write raises its request a cycle later and is not caught.

The mend
--------

``revision2/open.patch``, applied after revision 2's patch, takes the
request into its synchronizer low-active (``d`` is ``!reg_req``, ``q`` is
``request_idle``). The synchronizer's reset value then reads as a request,
and the block clears on ``request_idle`` alone, which only a low sample of
``reg_req`` taken after the compute reset sets, whether or not the fabric
reset has ended. ``hdm_sync`` is unchanged, and the rule after a compute
reset alone is as before. The derivative's sources take the patch through
release 1.4's, so releases 2.0 and 2.1 get it too.

Release 1.4.2 is the metal change made again on the base
(``revision2/change_open.tcl``). ``revision2/change.tcl``, the change of
releases 1.4 and 1.4.1, stays in the tree, outside the build and CI, and
runs at ``a7369e6``; ``make rev2-late-netlist-fails`` builds it in a folder
of its own to show its netlist hanging.

.. table:: Spares of release 1.4.2, all of cluster bridge (LVT)

   ==========================  =========================================================
   Spare                       Function
   ==========================  =========================================================
   ``spare_bridge_inv_1``      ``reg_req`` from ``_0695_`` (the bridge flop's QN), into
                               the request synchronizer's first reset gate
                               ``u_regs.u_req_sync._05_`` in place of ``_0695_``
   ``spare_bridge_inv_0``      ``request_idle`` from ``u_regs._0242_``, which now reads
                               ``request_seen``
   ``spare_bridge_aoi22_0``    next blocked state, with the compute reset ``net1340``
                               (low-active) on A1 and B1 and ``request_idle`` on B2
   ``spare_bridge_flop_0``     blocked state, as in release 1.4
   ``spare_bridge_nand2_0``    ``!(request_seen & armed)`` to the three OR gates of the
                               service logic, as in release 1.4
   ==========================  =========================================================

The NOR2 of release 1.4, which combined ``bus_running`` with the request,
stays a spare. The stage found the change's 14 cells and 8 nets in the
base, touched 17 nets (5 new) with 70.00 um of wire and 83 vias on M2 to
M4, and the whole layout's check after the splice gave 0 markers (the
router's own count during the change, 149, includes the anchors' ports as
in release 1.4). ``make rev2-leaf`` times the change at SS: +90.6 ps
through the NAND2 to the write-data registers (release 1.4: +81.0 ps),
+625.9 ps from the bridge's request flop through the new inverter to the
synchronizer under its crossing bound.

Sign-off's fault cases of revision 2 now patch the change in use, and a
third, ``tests/cases/rev2_request_high.patch``, leaves the first reset gate
on the bridge flop's QN; equivalence with a fresh synthesis must fail on
each.

The test
--------

``revision2/hazard.patch`` adds test ``late_bus_reset`` to the hazard
testbench (revision 2's bench patch is locked). Each case asserts both
resets, releases ``rst_n`` while ``ahb_hresetn`` stays low, then releases
``ahb_hresetn`` 1.0 ns after a fabric edge, forces the first flop of the
bus reset synchronizer to a copy of it delayed by one ``clk`` period, lets
the request cross with no delay, and reads ``ID`` with its address phase at
the next fabric edge. The cases step the phase of ``clk`` after that edge
by 25 ps over one period; at 800 ps only 8 phases occur, as the two clocks'
periods share a factor of 100 ps. Every read must end OKAY with the ``ID``
value within six cycles of data phase. The request crossing's force now
follows the synchronizer's own input, so the testbench serves either
polarity, and the netlist view takes the polarity from the source's RTL.

.. table:: late_bus_reset (run 118; netlists run 119)

   =======================================  ======  ==============  ==========================
   Sources                                  clk     Phases failed   Make target
   =======================================  ======  ==============  ==========================
   revision 2 before the mend               800 ps  1 of 8          ``rev2-late-fails``
   release 2.0 before the mend              941 ps  15 of 38        ``l6-hazard-fails``
   release 2.1 before the mend              941 ps  15 of 38        ``lp-late-fails``
   release 1.4.1's final netlist            800 ps  1 of 8          ``rev2-late-netlist-fails``
   revision 2, mended                       800 ps  0 of 8          ``rev2-hazard``
   releases 2.0 and 2.1, mended             941 ps  0 of 38         ``l6-hazard``, ``lp-hazard``
   release 1.4.2's final netlist            800 ps  0 of 8          ``rev2-hazard-netlist``
   =======================================  ======  ==============  ==========================

A failing phase leaves ``ahb_hreadyout`` low past the testbench's limit of
24 fabric cycles. The copies before the mend apply
``tests/cases/rev2_open_on_bus.patch``, which puts the old rule back. The
passing reads end after 4 cycles of data phase at 800 ps and 4 or 5 at 941
ps. On the mended sources the other hazard runs of revision 2 keep their
recorded counts: 680, 696 and 648 cases and the one-edge stall pass, 728
pass on release 1.3 with revision 2's testbench, and 58 of 696 (release 1.3
at 11 cycles) and 58 of 600 (revision 2 at 5) fail as they must, on the RTL
and on the final netlists of releases 1.4.2 and 1.3. Release 2.0's pass with 695, 733, 656 cases and the stall,
release 2.1's with 695 and 656, and release 2.0's below the minimum fail
with 44 of 620 (5 cycles) and 90 of 695 (the copy without the block).

Mutant 14
---------

Mutant 14 of the draws of releases 1.4 and 2.0 leaves the compute reset out
of the first flop of the bus reset synchronizer, so that ``bus_running``
rises one edge early after a compute reset. With the block opened by
``request_idle`` alone, that edge falls while the block is still shut, and
the mutant serves nothing the design does not. Sign-off's mutants check now
proves it equivalent and draws another in its place: 30 of 30 and 20 of 20
caught on release 1.4.2 (release 1.4.1: 29 of 30), 30 of 30 and 20 of 20 on
release 2.1.1. ``make rev2-mutant14`` and ``make l6-mutant14`` (recorded
runs, outside CI) run the hazard sweeps and ``late_bus_reset`` on the
mutant's sources, and all pass (680, 648 and 8 cases; 695, 656 and 38).
``make rev2-mutant-fails`` and ``l6-mutant-fails``, which needed the hazard
run to fail on the mutant, run at ``a7369e6`` and ``fcd086c``.

Three defects of the derivative's flow
--------------------------------------

The first builds of releases 2.0 and 2.1 on the mended sources stopped
three times, each on a defect of the flow that a netlist of another size
exposed.

* Scan stitch (run 114): each chain ends on a flop that the compute reset
  clears, and a chain whose column holds none trades with a later chain.
  Release 2.0's new placement left chain 7, the last, with none. The last
  chain now takes the nearest such flop of an earlier chain, short of that
  chain's end; the search runs only where the stitch used to stop, so
  every layout that stitched before stitches the same.
* Pins (run 115): release 2.0's ports were placed by the pin placer, whose
  choice follows the netlist, and release 2.1 copied them from release
  2.0's final layout. On the mended netlist the placer moved them
  (``ahb_haddr[10]`` by 11.4 um, and so on), so release 2.1.1 would not
  have taken release 2.1's place. ``flow/pins_l6.tsv`` now holds the 374
  signal pins of releases 2.0 and 2.1, written by ``scripts/pin_table.py``
  from ``make l6-floorplan`` at ``fcd086c`` (the flow places no pin after
  the floorplan; the new build's floorplan and final pins are identical),
  and both flows copy every pin from it. Release 2.1's flow builds release
  2.0's layout first as the start of its frozen check.
* Lane regions (run 116): the lanes' placement regions follow the
  netlist's utilization in the fixed outline. Release 2.1.1's scan netlist
  measures 6,474.2 um2 against release 2.1's 6,480.9, the regions' band
  grew from 14.5 to 14.6 um, and the spare table's generator moved cluster
  ``ingress_north`` a row, so ``flow/spares_l6.tsv`` no longer matched.
  Release 2.1's settings now size the regions at its own utilization
  (``region_utilization`` 0.4547), and the generator gives the table again.

Sign-off
--------

.. table:: Runs of this record

   ===  ===========  ============================================================  ====================================
   Run  Commit       What ran                                                      Result
   ===  ===========  ============================================================  ====================================
   112  ``3e84f75``  ``make signoff-rev2``                                         SIGNOFF FAIL: lock (revision 2's
                                                                                   locked bench patch edited) and
                                                                                   faults (the cases patched the old
                                                                                   change)
   113  ``18a0404``  ``make signoff-rev2`` with the fault cases of ``4b2110a``     SIGNOFF PASS, 31 passed
   114  ``3e84f75``  ``make signoff-l6-lp``                                        stopped: scan stitch, chain 7
   115  ``6dc5d51``  ``make signoff-l6-lp``                                        stopped: spare table (pins moved)
   116  ``4b3ae3a``  ``make signoff-l6-lp``                                        stopped: spare table (regions)
   117  ``4857b32``  ``make signoff-l6-lp``                                        SIGNOFF PASS, 30 passed
   118  ``04fafc1``  hazard runs on the RTL (``rev2-hazard``, ``rev2-hazard-       pass, fail as they should
                     fails``, ``rev2-late-fails``, ``rev2-mutant14``, ``l6-
                     hazard``, ``l6-hazard-fails``, ``l6-mutant14``, ``lp-
                     hazard``, ``lp-late-fails``)
   119  ``04fafc1``  ``make rev2-hazard-netlist`` and ``rev2-late-netlist-fails``  pass, fails as it should
   120  ``04fafc1``  ``make signoff-rev2``, clean checkout (release 1.4.2)         SIGNOFF PASS, 31 passed, 1,051 s
   121  ``04fafc1``  sign-off with ``--release``, same build                       SIGNOFF PASS, 31 passed
   122  ``04fafc1``  ``make signoff-l6-lp``, clean checkout (release 2.1.1)        SIGNOFF PASS, 30 passed
   123  ``04fafc1``  sign-off with ``--release``, same build                       SIGNOFF PASS, 30 passed
   124  ``04fafc1``  ``make signoff-l6``, same checkout (release 2.0's flow on     SIGNOFF PASS, 29 passed
                     the mended sources, no release)
   ===  ===========  ============================================================  ====================================

Releases 1.4.2 and 2.1.1 are commit ``04fafc1``, tags ``v1.4.2`` and
``v2.1.1``; the commits after it change only records, documents, comments
and the picture target. The verdict lines are in
``runs/signoff_excerpt_request_open.txt``.

Release 1.4.2 (run 120): setup +8.2 ps at SS, +56.0 at TT, +78.4 at FF
(release 1.4.1: +7.3, on the same sample-input path); hold +5.2 ps at FF
and +21.9 at SS; 65.748 mW on the workload at TT; static drop 0.71% on
both rails; 41,940 placed cells, SLVT 23.1%; the frozen check finds no
change to the base's cells, pins, pin order, outline or any mask from V4
up; equivalence with a fresh synthesis of the mended sources holds, and all
three fault cases break it; coverage 98.3% of lines and 97.0% of branches.
The clock tree, scan chains (657 x 6 and 658 x 2) and spares left (451 of
456, 75 of 76 flops) are release 1.4.1's.

Release 2.1.1 (run 122): setup +17.8 ps at SS, +158.7 at TT, +195.2 at FF
(release 2.1: +29.9, +144.3, +183.6), the worst at SS on a lane network
path; hold +6.3 ps at FF, +15.2 at TT, +25.0 at SS; logic power 14.951 mW
on the workload at TT (release 2.1: 14.877; goal 15.1) and 18.498 mW over
the streaming window (18.34), 71.964 mW in all (71.871); mean insertion of ``clk`` 198.2/151.3/126.5 ps and of
``ahb_hclk`` 59.6/44.2/35.6 ps at SS/TT/FF, within 2.4 ps of release
2.0's; the fabric registers spread 14.0 ps at SS (18.8); port skew 9.1 ps,
clock slew 24.3 ps; static drop 0.66% VDD and 0.57% VSS, block share 0.89%
and 0.81% at 102.8 mA; 50,220 placed cells, SLVT 9.1%; coverage 98.8% of
lines and 96.3% of branches; 0 routing violations, 0 judged DRC markers.
The pins, pin order and outline equal release 2.0's layout's (frozen
check), and the spare table is release 2.1's.

Release 2.0's flow on the mended sources (run 124), which is no release
and which release 2.1.1's frozen check starts from: setup +30.7 ps at SS,
hold +6.2 ps at FF, 73.452 mW on the workload (release 2.0: +25.5, +4.2
and 73.499), with release 2.0's pins from ``flow/pins_l6.tsv``.

Open
----

* Releases 1.4, 1.4.1, 2.0 and 2.1 keep the old rule; the interface gives
  the way around it (leave the first fabric cycle after the ``ahb_hresetn``
  release idle, or release ``ahb_hresetn`` before ``rst_n``).
* Release 1.4.2 reads ``ID`` 0x48442104, as releases 1.4 and 1.4.1 do.
* ``late_bus_reset`` reaches only 8 phases at 800 ps, and models the
  synchronizers as resolving within the edge; a flop that resolves late
  moves an arrival by one edge, which the old rule could not bear and the
  new one does not need.
* The netlist hazard runs have no cell or wire delays, and
  ``rev2-late-netlist-fails``, ``rev2-mutant14``, ``l6-mutant14`` and the
  netlist runs are recorded runs, not CI.
* Release 2.1.1 keeps 14.951 mW of logic power against the aim of 14.3 mW.
