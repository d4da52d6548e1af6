.. ============================================================================
.. 22_release_1_2.rst
.. Release 1.2 of Spree-OC
.. ============================================================================

Run 22: release 1.2
===================

Release 1.2 is commit ``89c85b5``, tagged ``v1.2``. It adds the compact
outline to release 1.1 (``v1.1``, ``9d14317``).

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of the
release commit, beside the working folder so that the lock check could read
the locked files. It rebuilt every database from the RTL, ran the whole
sign-off of each of the six configurations with the release bars, one at a
time, and then the project's own checks. It took 139 minutes. Every run ended
with SIGNOFF PASS, with every recorded figure within 2% of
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
===============================  ==========  ========  ==============================

The main figures came out as the README gives them:

==========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                      Frozen      ECO         Grade       Grade at    Compact     Compact at
                                                                800 MHz                 800 MHz
==========================  ==========  ==========  ==========  ==========  ==========  ==========
Period                      1.25 ns     1.25 ns     1.066 ns    1.25 ns     1.066 ns    1.25 ns
Setup at SS                 +152.9 ps   +151.2 ps   +103.2 ps   +187.2 ps   +97.5 ps    +181.5 ps
Hold at FF                  +10.2 ps    +10.4 ps    +10.3 ps    +10.3 ps    +8.4 ps     +8.4 ps
Power, workload at TT       58.6 mW     59.0 mW     69.8 mW     59.6 mW     69.0 mW     58.9 mW
Dispatch rate               0.7478      0.7478      0.7516      0.7478      0.7516      0.7478
Cells after synthesis       50,325      50,325      50,340      50,340      50,340      50,340
Standard-cell area (um2)    8,716.5     8,716.5     8,911.9     8,911.9     8,825.0     8,825.0
Die area (um2)              42,769      42,769      42,769      42,769      31,722      31,722
ECO changed instances       --          0%          --          --          --          --
==========================  ==========  ==========  ==========  ==========  ==========  ==========

All 19 own checks passed: the 13 of release 1.1, and for the compact outline
its floorplan check, pin-order check against the ECO database, banned-cell
count, clock report, scan shift through every chain of the routed netlist and
view check (its SLVT share is in the shared SLVT check).

The rebuilt DEFs equal the working folder's byte for byte: the frozen one
also equals release 1.0's, the ECO one equals the frozen one, the grade's
equals the one of runs 14 to 17, and the compact one equals the one of runs 19
to 21. Releases 1.0 and 1.1 therefore stay buildable and signed off from this
commit.

``make model`` (both protocol models) passed in the working folder on the
release's model files: the register port model in 188,854 states and the bank
model in 1,892,142 states, with no error. CI (``bash .ci/run``,
29 steps) passed on a clean clone of commit ``e84e4aa``, from which the
release commit differs only in documents and in the make target of the path
classes, in about 11 minutes with an empty home folder, and on this record's
commit.
