.. ============================================================================
.. 12_release.rst
.. Release 1.0 of Spree-OC
.. ============================================================================

Run 12: release 1.0
===================

Release 1.0 is commit ``b862cb8``, tagged ``v1.0``. Three runs were made on
it, one at a time.

``signoff run --release`` judged each configuration on the databases built in
the working folder, with the release bars and the comparison with
``runs/signoff.csv``. Both ended with SIGNOFF PASS, as listed below.

==========================  ==========  ========  ==========================
Configuration               Checks      Record    Not applicable
==========================  ==========  ========  ==========================
``spree_oc`` (frozen)       29 passed   17 of 17  frozen, antenna, rebuilt,
                                                  levels, faults
``spree_oc_eco`` (ECO)      30 passed   18 of 18  antenna, rebuilt, levels,
                                                  faults
==========================  ==========  ========  ==========================

``make signoff`` then ran once on a fresh clone of the release commit. It
rebuilt the frozen database from the RTL, signed it off, built the kit
update and the ECO database, signed that off, and ran the project's own
checks on both. It took 57 minutes and at most 10 GB. Both whole runs ended
with SIGNOFF PASS (28 and 29 checks), with every recorded figure within 2% of
``runs/signoff.csv``. All seven own checks passed: the clock report, the
floorplan check, the four-state reset simulation, the scan shift through the
routed and through the ECO netlist, the banned-cell and power-grid checks of
the ECO, and the hand-off views with the pin order. The check of the lock
had nothing to judge in the clone, because it compares the project with the
locked files that lie beside the working folder only.

The rebuilt frozen DEF equals the one of run 9 byte for byte, and the main
figures of both sign-off runs equal those of runs 9 and 11, as listed below.

================================  ==============  ==============
Figure                            Frozen          ECO
================================  ==============  ==============
Setup slack, SS                   +152.9 ps       +151.2 ps
Hold slack, FF                    +10.2 ps        +10.4 ps
Static IR drop                    0.85%           0.86%
Power, workload                   58.6 mW         59.0 mW
Placed cells                      61,752          61,752
Changed instances                 --              0 (0.00%)
Router violations, DRC            0, 0            0, 0
================================  ==============  ==============

CI (``bash .ci/run``, 17 steps) passed on a clean clone of commit
``8b8e39a`` in 7.5 minutes. The commits from there to the release changed the
sign-off and picture targets of make, and documents. The protocol models (``make model``) were not run for the
release, because neither the RTL nor the models changed since they last ran.
CI passed again on commit ``24494f1``, which recorded this release.
