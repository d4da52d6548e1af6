.. ============================================================================
.. 29_release_1_3.rst
.. Release 1.3 of Spree-OC
.. ============================================================================

Run 29: release 1.3
===================

Release 1.3 is commit ``85a9776``, tagged ``v1.3``. It adds the 32-warp
derivative, ``spree_oc_w32``, to release 1.2 (``v1.2``, ``89c85b5``). The
commits after it change only documents.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--release`` was started on a fresh clone of the
release commit, beside the working folder so that the lock check could read
the locked files, with its own empty build folder. It rebuilt the frozen
database, judged it, built and judged the ECO database and built the
937.5 MHz grade's layout. A whole sign-off run took 32 to 39 minutes on this
machine, so that the eight runs in ``make signoff``'s order would not have
ended in the time available. The
command was stopped as the grade's run began, and its remaining steps ran by
their own make targets, one whole run at a time, with the 32-warp derivative
first: ``finish-w32``, ``signoff-w32-run``, ``signoff-w32-800-run``,
``signoff-938-run``, ``signoff-938-800-run``, ``finish-compact``,
``signoff-compact-run`` and ``signoff-compact-800-run``, each with
``SIGNOFF_FLAGS=--release``. The compact layout was built beside the 32-warp
run, and the project's own checks ran beside the later whole runs as soon as
their inputs existed; none of them is a sign-off run. Each step reads only its
own inputs, so the order changes no result. From the start to the last
verdict took 309 minutes.

Every run ended with SIGNOFF PASS, with every recorded figure within 2% of
``runs/signoff.csv`` and the lock check passing:

===============================  ==========  ========  ==============================
Configuration                    Checks      Record    Not applicable
===============================  ==========  ========  ==============================
``spree_oc`` (frozen, 800 MHz)   29 passed   17 of 17  frozen, antenna, rebuilt,
                                                       levels, faults
``spree_oc_eco`` (ECO)           30 passed   18 of 18  antenna, rebuilt, levels,
                                                       faults
``spree_oc_938`` (grade)         30 passed   17 of 17  antenna, rebuilt, levels,
                                                       faults
``spree_oc_938_at_800``          29 passed   17 of 17  frozen, antenna, rebuilt,
                                                       levels, faults
``spree_oc_compact``             30 passed   17 of 17  antenna, rebuilt, levels,
                                                       faults
``spree_oc_compact_at_800``      29 passed   17 of 17  frozen, antenna, rebuilt,
                                                       levels, faults
``spree_oc_w32``                 29 passed   17 of 17  frozen, antenna, rebuilt,
                                                       levels, faults
``spree_oc_w32_at_800``          29 passed   17 of 17  frozen, antenna, rebuilt,
                                                       levels, faults
===============================  ==========  ========  ==============================

The 32-warp configurations pass 29 checks here, against 28 in runs 26 and 27,
because their record check now had the recorded figures to compare.

Figures
-------

The main figures came out as the README gives them:

==========================  ==========  ==========  ==========  ==========
Figure                      Frozen      ECO         Grade       Grade at
                                                                800 MHz
==========================  ==========  ==========  ==========  ==========
Period                      1.25 ns     1.25 ns     1.066 ns    1.25 ns
Setup at SS                 +152.9 ps   +151.2 ps   +103.2 ps   +187.2 ps
Hold at FF                  +10.2 ps    +10.4 ps    +10.3 ps    +10.3 ps
Power, workload at TT       58.6 mW     59.0 mW     69.8 mW     59.6 mW
Static drop                 0.85%       0.86%       1.04%       0.88%
Dispatch rate               0.7478      0.7478      0.7516      0.7478
Cells after synthesis       50,325      50,325      50,340      50,340
Cells placed                61,752      61,752      63,089      63,089
Standard-cell area (um2)    8,716.5     8,716.5     8,911.9     8,911.9
Die area (um2)              42,769      42,769      42,769      42,769
==========================  ==========  ==========  ==========  ==========

==========================  ==========  ==========  ==========  ==========
Figure                      Compact     Compact at  32-warp     32-warp at
                                        800 MHz                 800 MHz
==========================  ==========  ==========  ==========  ==========
Period                      1.066 ns    1.25 ns     1.066 ns    1.25 ns
Setup at SS                 +97.5 ps    +181.5 ps   +74.2 ps    +158.2 ps
Hold at FF                  +8.4 ps     +8.4 ps     +10.2 ps    +10.2 ps
Power, workload at TT       69.0 mW     58.9 mW     56.9 mW     48.7 mW
Static drop                 0.61%       0.52%       0.58%       0.50%
Dispatch rate               0.7516      0.7478      0.7474      0.7508
Cells after synthesis       50,340      50,340      48,584      48,584
Cells placed                63,017      63,017      62,203      62,203
Standard-cell area (um2)    8,825.0     8,825.0     8,754.2     8,754.2
Die area (um2)              31,722      31,722      29,559      29,559
==========================  ==========  ==========  ==========  ==========

Own checks
----------

All 26 own checks passed on the clone's databases: the 19 of release 1.2,
and for the 32-warp derivative its floorplan check, pin-order check (1,506
signal pins), banned-cell count, clock report, four-state reset simulation,
scan shift through every chain of the routed netlist and view check (its SLVT
share, 0.64%, is in the shared SLVT check).

Rebuilt layouts
---------------

The working folder's layouts of runs 26 to 28 were not kept on this machine,
so the released layouts were compared with a rebuild of release 1.2 on a
clone of ``v1.2`` (``make finish``, ``eco``, ``finish-938`` and
``finish-compact``, 37 minutes). The release's frozen, ECO, grade and compact
DEFs, final and floorplan, equal that rebuild's byte for byte, and the ECO
DEF equals the frozen one (the ECO changed no instance). The GDS files differ
only in the time stamps of their library and structure headers.

The 32-warp DEFs after the floorplan and after placement equal those of the
CI run on the same commit, byte for byte, and every figure of the 32-warp
runs equals that of runs 26 and 27 (setup, hold, power, drop, cells, area and
dispatch rate above). Its routed DEF was not compared byte for byte with run
26's, which was not kept.

Models and CI
-------------

``make model`` (both protocol models) ran in the clone. Its first attempt
failed: the bank model was stopped by the five-minute limit at 1.65 million
states while the compact layout and a whole run shared the machine. Run again
beside one whole run, it passed: the register port model in 188,854 states
and the bank model in 1,892,142 states, in 182 s, with no error.

CI (``bash .ci/run``, 41 steps) passed on a clean clone of the release commit
with an empty home folder, in 35 minutes beside the release run.
