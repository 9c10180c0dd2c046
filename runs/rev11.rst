Release 1.1
===========

Release 1.1 carries the shift in force when a sample is quantized with the
sample to its LLR stage, so that one ``CFG`` write changes gain and shift
from the same sample on, and gives ``ID`` a revision field (Rabaul-HDM
Interface, section Differences between revisions). It is made as a
functional ECO on the routed database of release 1.0, which stays as it
was: ``make signoff`` still builds and signs off release 1.0 from the same
checkout.

How the ECO is built
--------------------

``make signoff-rev11`` runs these steps from a clean checkout, each
redone only when its inputs' content changes.

1. Release 1.0 from the RTL to its final layout, as ``make gds``.
2. ``make rev11-source`` copies ``rtl/`` and ``tb/`` to
   ``build/rev11/src`` and applies ``eco/rtl.patch`` and
   ``eco/bench.patch``. ``make rev11-synth`` synthesizes the copy with the
   release 1.0 synthesis script (35,937 cells, 5,255 flops: the 5,207 of
   release 1.0 and 48 new ones).
3. ``scripts/rev11_edits.py`` compares the release 1.0 netlist with that
   synthesis and writes the edits as calls of the ECO stage's procedures,
   with a summary and the ``[frozen]`` exceptions:

   * 48 scan flops ``g_lane[k].u_lane.shift1`` to ``shift6`` (two bits each),
     under the names that synthesis gives them. Each takes the clock leaf
     and the scan enable of the lane's table-valid flop of the same stage
     (of stage 2 for ``shift1``); the generator stops unless that leaf
     comes from ``clk`` through buffers only, with no gate on the way and
     no SRAM on the net.
   * 44 cells of the new flops' input cones, copied from the synthesis,
     with their leaves on the release 1.0 registers of the same names.
   * 38 cells that form each lane's shift functions from its own
     ``shift6``. The generator finds the nets of release 1.0 that are pure
     functions of the configured shift, moves 632 lane loads from them to
     the lane's copy and removes the 43 cells that lose every load.
   * 5 cells that put ``REVISION`` into ``ID`` bit 12 beside
     ``u_regs.reg_rdata[12]``.
   * 48 scan link buffers: six new flops go into each of the eight chains,
     in front of the nearest flop of the compute domain, so the chains
     keep their ends and grow to 656 and 657 flops.

4. ``flow/rev11_eco.tcl`` applies the edits to the routed database under
   incremental global routing, places the new cells in free sites with
   every release 1.0 cell locked (the farthest 5.5 um from its place in
   the edits), repairs setup and hold at SS and FF with every release 1.0
   cell and net marked untouchable (10 buffers, on new nets only),
   takes up the wires of the 314 touched nets, routes them and times the
   result on extracted wires.
5. ``flow/rev11_timing.tcl`` times scan shift in the same way and repairs
   only if something misses; nothing did. Fill, the GDS merge, the views
   (``make rev11-views``), the per-corner timing, the scan items of the
   floorplan check, the scan flush and the four-state check on the ECO
   netlist follow, then ``signoff run signoff/rabaul_hdm_eco.toml``.

The ECO configuration includes the locked limits unchanged and the
generated ``signoff/rabaul_hdm_eco.frozen.toml``, which freezes the release
1.0 final layout and lists every change under its exceptions. A
``[[rebuilt]]`` entry requires the committed copy to equal the one that
the edits just wrote. Its goals are the ECO's targets.

Runs
----

Runs 15 to 22 of the table of runs.

* Run 15 (``5ea93c9``, the first full sign-off of the ECO, on a build
  that is gone) passed 22 checks. The bench checks failed because the
  release 1.0 bench expected the old ``ID``, which ``eco/bench.patch``
  then changed. Parasitics, power and drop failed because the new flops
  had been created with bare brackets in their names, while the netlist
  reader stores escaped ones, so the sign-off extraction wrote names that
  its own reader then did not find (155 nets with no or partial
  parasitics, and "net ... not found" in the power run). Hold missed by up
  to 1.4 ps at FF on two new scan links, on those broken parasitics.
* Run 16 (``cd467d6``) reran parasitics, power, drop and slack after the
  new cells and nets were named as the reader names them: all four passed,
  hold +5.7 ps at FF.
* Run 17 (``54b3933``) was the first full sign-off with the bench patch:
  30 checks passed and only the record failed, since
  ``runs/signoff.csv`` had no rows for the ECO configuration.
* Run 18 (same build) wrote them with ``--record`` (commit ``f19d32a``)
  and ended ``SIGNOFF PASS rabaul_hdm_eco: 30 passed``.
* Run 19 (``9f612a2``) ran the release 1.1 bench on the release 1.0 RTL
  (``make rev11-config-check-fails``). It failed, as it must, on the first
  mixed sample of the ``vectors`` run::

     ERROR 132676.650 ns CFG_X write during the stream: mixed sample taken at edge 140988, LLRs of the old gain 48 with the new shift 2

  followed by the same line for the five next edges, six mixed samples in
  all. On release 1.1 the same check reports ``CFG_X written between
  edges 140985 and 141002: 46 samples old up to edge 140993, 154 new from
  edge 140994, 0 mixed``. CI repeats both at every run.
* Runs 20 to 22 are the release runs on one clean checkout of ``1dc40ad``
  with an empty build folder: ``make signoff`` for release 1.0 (run 20),
  then ``make signoff-rev11`` (run 21) and ``signoff run
  signoff/rabaul_hdm_eco.toml --release`` on the same build (run 22).
  Their verdict lines are in ``runs/signoff_excerpt_rev11.txt``.
  ``make signoff`` took 13 minutes and ``make signoff-rev11`` 27 more,
  about 14 of them in the two scan checks of the ECO layout, whose chain
  walk counted the 200,000 cells of the filled layout at every step; since
  ``f795946`` it counts them once and each check takes 7 s.
* Runs 23 and 24 repeated both on a clean checkout of ``a7586ca``, with
  the faster scan check: ``SIGNOFF PASS rabaul_hdm: 29 passed`` in 13
  minutes, then ``SIGNOFF PASS rabaul_hdm_eco: 31 passed`` in 12.5 more.
  CI passed on a clean checkout of the same commit with an empty home
  folder in 11 minutes.

Frozen check
------------

From the sign-off frozen and goals checks of run 21.

=====================  =======  =======  ==========================================
Figure                 Value    Goal     What it counts
=====================  =======  =======  ==========================================
cells added            193      <= 250   183 cells of the edits and 10 hold buffers
cells removed          43       <= 60    release 1.0 cells left without loads
cells resized          0        0
cells moved            0        0
nets rerouted          341      <= 450   nets whose wires differ from release 1.0
=====================  =======  =======  ==========================================

The frozen check's exceptions allow 641 netlist changes (193 added, 43
removed and 405 rewired cells), 48 clock-tree changes (the new flops on
existing leaves) and 43 placement changes (the removed cells). Pins, pin
order and the outline have no exception and did not change. The
exceptions that match no change are checked too: there are none.

Slack before and after
----------------------

Sign-off slack per mode and corner, release 1.0 from run 20 and release
1.1 from run 21, in ps.

=====  ======  ============  ============  ==========  ==========
Mode   Corner  Setup 1.0     Setup 1.1     Hold 1.0    Hold 1.1
=====  ======  ============  ============  ==========  ==========
func   SS      +33.5         +33.3         +30.3       +23.1
func   TT      +145.5        +145.4        +17.5       +11.5
func   FF      +179.1        +179.3        +9.4        +5.7
shift  SS      +4,850.9      +4,850.9      +30.3       +23.1
shift  TT      +4,870.8      +4,870.8      +17.5       +11.5
shift  FF      +4,883.2      +4,883.2      +9.4        +5.7
=====  ======  ============  ============  ==========  ==========

The worst setup path stays where it was in release 1.0,
``g_lane[2].u_lane.u_network.level1[135]`` to ``level2[69]``, 0.2 ps
slower with the new loads on the lane's clock leaves. The worst hold at
every corner moves to a new scan link, ``g_lane[3].u_lane.shift5[1]`` to
the scan input of ``g_lane[3].u_lane.word[39]``: 3.7 ps less than release
1.0 at FF, and still above the 5 ps margin that the ECO stage repairs to.
The project's own timing on the same layouts (``make timing`` and ``make
rev11-timing``) reads func setup +26.9 and +26.7 ps at SS and hold +7.1
and +5.6 ps at FF.

New paths
---------

``make rev11-paths`` times the paths through the ECO's 193 cells, one
corner a session on that corner's extracted wires. It ran on the build of
runs 17 and 18, whose final DEFs of both releases are byte for byte those
of runs 20 and 21. Worst at SS and FF:

=====  ======  ======  ==========  =============================================================
Mode   Corner  Check   Slack (ps)  Path
=====  ======  ======  ==========  =============================================================
func   SS      setup   +63.1       ``u_bridge.reg_addr[6]`` to ``u_regs.reg_rdata[12]``, the
                                   ``ID`` revision read
func   SS      hold    +22.9       ``g_lane[3].u_lane.shift5[1]`` to ``word[39]`` scan input
func   FF      setup   +350.2      ``u_bridge.reg_addr[5]`` to ``u_regs.reg_rdata[12]``
func   FF      hold    +5.6        ``g_lane[3].u_lane.shift5[1]`` to ``word[39]`` scan input
shift  SS      setup   +6,857.3    ``u_bridge.reg_addr[6]`` to ``u_regs.reg_rdata[12]``
shift  FF      hold    +5.6        ``g_lane[3].u_lane.shift5[1]`` to ``word[39]`` scan input
=====  ======  ======  ==========  =============================================================

The carried shift itself has room: at SS the paths from ``shift6`` into
the LLR registers start at +237.1 ps (``g_lane[0].u_lane.shift6[1]`` to
``llr[1]``). At FF the next new hold paths after the worst are scan links
into table-valid flops and table words at +15.8 ps and more.

Scan chains
-----------

The scan flush through the ECO netlist passed all eight chains: chain 0
holds 656 flops and chains 1 to 7 hold 657, against 650 and 651 in release
1.0. The scan items of the floorplan check on the ECO layout
(``make check-scan-rev11``) passed: 8 chains, each in one domain or
crossing with a lockup latch, 5,255 of 5,255 flops chained, lengths 656 and
657, no flop without scan, and the scan-enable tree of 230 buffers. The
floorplan item ``lane_regions`` is not judged there, because a routed DEF
holds no placement regions (the release 1.0 final DEF reads the same). The
check fails as it must on the ECO layout with one new flop cut from its
chain (``make check-scan-rev11-fails``).

Picture
-------

.. image:: ../doc/images/rev11_eco.png

The ECO's cells on the final layout, drawn by ``make picture-rev11`` from
the final DEFs of both releases: the shift flops and their input cones
beside each lane's table-valid flops near the lane's SRAM, the lane shift
functions along the LLR logic, the scan links beside the flops they follow,
the ``ID`` cells in the register file, the ten repair buffers, and in white
the places of the 43 removed cells.

Power
-----

Sign-off power on the workload at TT is 54.88 mW for release 1.1 against
54.79 mW for release 1.0; the split into its parts is in the Rabaul-HDM
Integration Notes, section Power in parts. The static drop is 1.59% in
both.

Open
----

The figures at the SRAMs rest on their typical-only view, as in release
1.0. The sign-off comparison of the layout netlist with the patched RTL
leaves 23 of 16,731 compare points (bits of ``u_ingress.bin_addr`` and
others) to 20,000 random cycles rather than a proof, against 24 of 16,587
for release 1.0 (sign-off rtl notes of runs 21 and 20); the equivalence
check of the ECO netlist with the synthesis of the patch is a full proof.
Nothing is in ``signoff/pending``.
