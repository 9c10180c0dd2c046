Release 1.0
===========

Release 1.0 is commit ``9338043``. From a clean checkout of it, ``make
signoff`` rebuilt the block from the RTL to GDS and the hand-off views,
passed the scan flush (8 chains), the four-state check after reset and the
SLVT count (1.9%), and ended with the sign-off verdict (run 13):

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rabaul_hdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rabaul_hdm.toml --release`` then ran on the same build
with its own output folder and passed with nothing open (run 14):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rabaul_hdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout and every figure equal those of run 11: setup +33.5 ps at SS,
hold +9.4 ps at FF in both modes, 39,465 placed cells, 1.59% static drop
(estimate) and 54.8 mW on the workload (estimate). The record check found
every figure within 2% of ``runs/signoff.csv``. Both runs' verdict lines
are in ``runs/signoff_excerpt.txt``. CI (``.ci/run``) passed on a clean
checkout of the same commit with an empty home folder in 16 minutes.

What stays open is listed in the Rabaul-HDM release notes, section
Release 1.0. The SRAM figures rest on a typical-only view and are
estimates, six meetings of requests that need a bus write in one exact
cycle have no test, and eight branches of the -log unit stay uncovered.
