Release 1.4.1
=============

Release 1.4's sign-off caught 29 of its 30 drawn mutants. This record
follows the survivor, number 14, and adds a check that fails on it. The
design, its bench and its layout are those of release 1.4.

Mutant 14
---------

Sign-off describes the survivor as follows.

.. code-block:: text

   14,all,survived,,"hdm_sync.sv:19: u_bridge.u_reset_sync.d stuck at 0 in 'stage[0] <= d',
   in the logic of u_regs.u_bus_reset_sync.stage"

The net named is the compute reset ``reset``, which also feeds the bridge's
synchronizer. The mutant takes that reset out of the first flop of
``u_regs.u_bus_reset_sync``, the two-flop synchronizer that brings
``ahb_hresetn`` into the compute domain as ``bus_running``. The first flop
keeps sampling ``ahb_hresetn`` through a compute reset while the second is
still reset, so ``bus_running`` rises at the first edge after the reset
instead of the second.

Revision 2 clears ``request_blocked`` when ``bus_running`` is high and
``request_seen`` low, and relies on the two synchronizers leaving reset
together. With the mutant, ``request_seen`` still holds its reset value when
``bus_running`` rises, and the handshake opens on that value. A request that
the bridge raised before it saw the reset, and that is still up at the first
sample after the reset, is then served two edges later, although the bridge
answers it with ERROR. A write served this way takes effect, which the
Rabaul-HDM Interface, section Resets, rules out.

``tests/cases/rev2_mutant14.patch`` reproduces the mutant on the revision's
sources. It gives ``hdm_sync`` a parameter ``RESET_FIRST``, whose default
keeps the first flop in the reset, and sets it to 0 on
``u_bus_reset_sync`` alone.

Where the mutant differs
------------------------

In the bench both crossings are free of delay. The bridge then acts on a
compute reset at the third fabric edge after the internal reset rises, at
most 7.5 ns later, and withdraws its request at that edge. The first sample
after an internal reset of N cycles is taken (N + 1) x 0.8 ns after the
rise, so a stale request can still be up at that sample only for N of 8 or
less. Two runs bear this out. A copy of the hazard testbench without its
forces sweeps the same phases and edges with both crossings free of delay,
and a lockstep run drives revision 2 and the mutant side by side with
random bus traffic, random compute resets in functional and test mode and
random fabric resets, and compares every output at every edge of both
clocks. Both are scratch runs in the simulator and are not kept in the
project.

.. table:: Revision 2 and mutant 14, failed cases or mismatched output samples

   ==============================================  ===========  ===========  ==========
   Run                                             Cases        Revision 2   Mutant 14
   ==============================================  ===========  ===========  ==========
   hazard sweep, crossings at their bounds, 11     696          0            58
   hazard sweep, crossings at their bounds, 10     680          0            130
   sweep without delay, 10 cycles                  642          0            0
   sweep without delay, 9 cycles                   626          0            0
   sweep without delay, 8 cycles                   610          0            18
   sweep without delay, test mode, 10 cycles       610          0            0
   sweep without delay, test mode, 9 cycles        594          0            0
   lockstep, ``rst_n`` 8.0 to 10.0 ns, 24 ms       365,821      reference    0
   lockstep, ``rst_n`` 7.2 to 9.2 ns, 0.2 ms       3,025        reference    0
   lockstep, ``rst_n`` 6.4 to 8.4 ns, 0.2 ms       3,055        reference    140
   ==============================================  ===========  ===========  ==========

The lockstep runs at the minimum also held 52,050 test-mode resets of 10 to
12 edges, 209,154 fabric resets, some of them overlapping a compute reset,
and 1.85 million transfers, of which 698,531 ended with ERROR. At the
minimum ``rst_n`` of release 1.4 the mutant therefore changes no output of
the block while the crossings have no delay. It differs only below that
minimum. The first mismatch of the shortest lockstep run followed a pulse of
6.5 ns, after which ``CFG_X`` read 0x00000263 from the mutant and
0x00000020 from revision 2.

With the crossings at their constraint bounds the withdrawal reaches the
register file up to 10.2 ns after the rise, and the hazard testbench catches
the mutant at 10 and 11 cycles. At 11 cycles it fails the same 58 cases as
release 1.3 does, because the mutant undoes what revision 2 adds. The first
case that fails at 10 cycles is a read of ``CFG_X`` whose address phase lies
one fabric edge before the reset, at phase 0 ps.

.. code-block:: text

   ERROR   482.500 ns reset 10 cycles, phase 0 ps, edge -1, read: ended with ERROR but was served
   after the reset (from the reset rise: request raised at -4.150 ns, withdrawn at 8.350 ns,
   reset over at 8.000 ns, seen by the bridge at 5.850 ns, first request sample after the reset
   at 8.800 ns, served at -1.600 ns and again at 10.400 ns, CFG_X 0x00000020)

Measured from the rise of the internal reset, the request is withdrawn at
8.35 ns and reaches the register file at 9.15 ns, after the first sample at
8.8 ns. The mutant's ``bus_running`` rises at that sample, the handshake
opens at 9.6 ns and the stale request is served at 10.4 ns. Revision 2 keeps
the handshake shut until the withdrawal arrives and never serves it. The
bus sees the read end with ERROR. Of the 130 failed cases, 65 are writes
that ended with ERROR and whose data the read-back then finds in ``CFG_X``.

The check
---------

No bench check was added. Every stimulus that makes the mutant visible in
the bench holds ``rst_n`` below the 10 cycles that release 1.4 needs, and
the interface makes no promise about ERROR for such a pulse. Revision 2
itself serves an ERROR transfer there in the hazard runs, from 8 cycles
down. ``revision2/bench.patch`` and the bench's twelve runs are unchanged,
and so is their simulation time, 7.8 s over the twelve runs at RTL.

``make rev2-mutant-fails`` instead runs the hazard testbench, which puts both
crossings at their bounds, on the mutant. It copies ``build/rev2/src`` to
``build/rev2/mutant14``, applies the case, runs the sweep at 10 cycles and
requires a read and a write that ended with ERROR and were served after the
reset. It fails if the sweep passes, as it does on an unpatched copy of
the revision.

.. table:: Runs

   =========================================================  ============================================
   Run                                                        Verdict
   =========================================================  ============================================
   sign-off lock, design and bench on revision 2              PASS bench 16 of 16 items passed, 81 s
   sign-off bench on the mutant (``-D source=mutant14``)      PASS bench 16 of 16 items passed, 80 s
   sign-off mutants on revision 2                             29 of 30 and 20 of 20 caught, survivor 14
   ``make rev2-mutant-fails``                                 130 of 680 cases failed, "failed as it
                                                              should"
   ``make rev2-mutant-fails`` on an unpatched copy            "mutant 14 at 10 cycles passed", exit 2
   =========================================================  ============================================

``signoff/rabaul_hdm_1g25_rev2.toml`` takes its sources from
``build/rev2/$source`` with ``source = "src"``, so you can run its bench on
the mutant with ``-D source=mutant14``.

Sign-off of release 1.4.1
-------------------------

Release 1.4.1 is commit ``a7369e6``. A clean checkout of it on an empty
build folder ran ``make signoff-rev2``, which now also runs ``make
rev2-mutant-fails``, and then ``--release`` on the same build.

.. code-block:: text

   hazard: 680 cases covered, 130 failed
   hazard: mutant 14 at 10 cycles failed as it should
   SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed; not applicable: antenna, rebuilt, levels   (run 70)
   SIGNOFF PASS rabaul_hdm_1g25_rev2: 31 passed; not applicable: antenna, rebuilt, levels   (run 71, --release)

Every figure equals release 1.4's: setup +7.3 ps at SS, hold +5.2 ps at
FF, 41,940 placed cells, and the frozen check against the base with 0 cells
added, moved or resized and no change from V4 up. Sign-off's mutants check
reads 29 of 30 and 20 of 20, not the 30 of 30 that the release aimed for,
because the survivor is caught only by the hazard run. The same checkout
signed off releases 1.0 to 1.3 and the metal-only proof again with their
recorded figures (runs 65 to 69).

Releases 1.0 to 1.3
-------------------

Releases 1.0 to 1.3 have the same synchronizers, and their register file
uses ``bus_running`` only in the service condition and in the clearing of
``reg_ack``. At the one edge where the mutant's ``bus_running`` differs,
``request_seen`` and ``reg_ack`` still hold their reset values, so nothing is
served and the acknowledge stays low. The mutant changes no output of those
releases at any reset length. Sign-off's draws of release 1.2
(``rabaul_hdm_1g25``) and release 1.3 (``rabaul_hdm_1g25_base``, and the
metal-only proof) hold it as number 14 and prove it equivalent, so another
mutant took its place. Draws of release 1.0 (``rabaul_hdm``) and release 1.1
(``rabaul_hdm_eco``) were not in the build folder, and a mutants run of each
gives the same result.

.. table:: Mutant 14 in the draws of releases 1.0 to 1.4

   =======  =========================  ===========  ========================
   Release  Configuration              Verdict      Caught
   =======  =========================  ===========  ========================
   1.0      ``rabaul_hdm``             equivalent   30 of 30, 20 of 20
   1.1      ``rabaul_hdm_eco``         equivalent   30 of 30, 20 of 20
   1.2      ``rabaul_hdm_1g25``        equivalent   30 of 30, 20 of 20
   1.3      ``rabaul_hdm_1g25_base``   equivalent   30 of 30, 20 of 20
   1.4      ``rabaul_hdm_1g25_rev2``   survived     29 of 30, 20 of 20
   =======  =========================  ===========  ========================

Open
----

* Sign-off's mutants check still counts 14 as a survivor, within the bar of
  26 of 30. The bench cannot reach the synchronizers, and only the hazard
  runs, which force them, give the crossings their delay.
* Gate-level runs were repeated only as part of runs 70 and 71, with the
  unchanged bench.
