.. ============================================================================
.. 17_release_1_1.rst
.. Release 1.1 of Spree-OC
.. ============================================================================

Run 17: release 1.1
===================

Release 1.1 is commit ``9d14317``, tagged ``v1.1``. It adds the 937.5 MHz
speed grade to release 1.0 (``v1.0``, ``b862cb8``).

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of the
release commit, beside the working folder so that the lock check could read
the locked files. It rebuilt every database from the RTL, ran the whole
sign-off of each configuration with the release bars, one at a time, and then
the project's own checks. It took 98 minutes. Every run ended with SIGNOFF
PASS, with every recorded figure within 2% of ``runs/signoff.csv`` and the
lock check passing:

==============================  ==========  ========  ==============================
Configuration                   Checks      Record    Not applicable
==============================  ==========  ========  ==============================
``spree_oc`` (frozen, 800 MHz)  29 passed   17 of 17  frozen, antenna, rebuilt,
                                                      levels, faults
``spree_oc_eco`` (ECO)          30 passed   18 of 18  antenna, rebuilt, levels,
                                                      faults
``spree_oc_938`` (grade)        30 passed   17 of 17  antenna, rebuilt, levels,
                                                      faults
``spree_oc_938_at_800``         29 passed   17 of 17  frozen, antenna, rebuilt,
                                                      levels, faults
==============================  ==========  ========  ==============================

The main figures came out as the README gives them:

==========================  ==========  ==========  ==========  ====================
Figure                      Frozen      ECO         Grade       Grade at 800 MHz
==========================  ==========  ==========  ==========  ====================
Period                      1.25 ns     1.25 ns     1.066 ns    1.25 ns
Setup at SS                 +152.9 ps   +151.2 ps   +103.2 ps   +187.2 ps
Hold at FF                  +10.2 ps    +10.4 ps    +10.3 ps    +10.3 ps
Power, workload at TT       58.6 mW     59.0 mW     69.8 mW     59.6 mW
Dispatch rate               0.7478      0.7478      0.7516      0.7478
Cells after synthesis       50,325      50,325      50,340      50,340
Standard-cell area          8,716.5     8,716.5     8,911.9     8,911.9
                            um2         um2         um2         um2
Die area                    42,769 um2  42,769 um2  42,769 um2  42,769 um2
ECO changed instances       --          0%          --          --
==========================  ==========  ==========  ==========  ====================

All 13 own checks passed: the clock report, floorplan check, four-state reset
simulation, scan shift on the routed and the ECO netlist, banned cells and
grid of the ECO, the view check, and for the grade the outline and grid
against the ECO database, the SLVT share of all three databases, its clock
report, floorplan check, scan shift and view check.

The rebuilt DEFs equal the working folder's byte for byte: the frozen one
also equals release 1.0's, the ECO one equals the frozen one (the ECO changed
no instance), and the grade's equals the one of runs 14 to 16. Release 1.0
therefore stays buildable and signed off from this commit.

``make model`` (both protocol models) passed in the working folder on the
release's model files: the register port model in 188,854 states and the bank
model in 1,892,142 states, with no error. CI (``bash .ci/run``, 23 steps)
passed on a clean clone of the release commit in 8.8 minutes, with an empty
home folder, and on commit ``b61b79d``, which recorded this release.
