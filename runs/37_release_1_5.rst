.. ============================================================================
.. 37_release_1_5.rst
.. Release 1.5 of Spree-OC
.. ============================================================================

Run 37: release 1.5
===================

Release 1.5 is commit ``e8f9689``, tagged ``v1.5``. It adds metal revision 1
of the 32-warp derivative (runs 33 to 35), which reads ``IDENT`` = 5 and
``REVISION`` = 1 at the register port's addresses 6 and 7. The 16-warp
layouts and release 1.4's 32-warp layout are unchanged. The commit after it
adds revision 1's resynthesized netlist to the released sums and to CI, and
the later ones change documents.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--release`` ran once, as one command, on a fresh
clone of the release commit beside the working folder, with its own empty
build folder. It rebuilt the four layouts, the ECO database and revision 1
from the RTL, ran the ten whole sign-off runs two at a time on 7 cores each,
and then the project's 34 own checks, and ended with status 0.

.. code-block:: text

   34 passed, 0 failed
   measure_run: 5330 s, 67483 processor s, 12.66 cores on average and 15.0 at most, 31.65 GiB at most
   exit 0

The whole command took 89 minutes and at most 31.7 GiB, within the six hours
that it is allowed. An earlier attempt of this run, on the same commit,
was ended by a shutdown of the machine after its first two whole runs had
passed; it left no record beyond those two verdicts, and this run repeats it
whole.

The machine had been restarted with empty caches since run 36. It has the
same 15 cores and 47 GiB, but each whole run took 840 to 1,050 s and about 6,500 processor
seconds, against 2,030 to 2,630 s and about 15,000 s in runs 32 and 36, so
the wall times of this record are not comparable with theirs. For 39 of the
89 minutes, a rebuild of release 1.4's layouts from ``v1.4`` (one make job at
the lowest priority, for the comparison below) ran beside it.

Every run ended with SIGNOFF PASS under the release bars, with every
recorded figure within 2% of ``runs/signoff.csv`` and the lock check passing.
Each run's processor time and peak memory were measured by
``scripts/measure_run.py``.

============================  ======  ========  ========  ==========  =====  ========
Configuration                 Checks  Record    Wall      Processor   Cores  Peak
============================  ======  ========  ========  ==========  =====  ========
``spree_oc``                  29      17 of 17  990 s     6,806 s     6.88   21.0 GiB
``spree_oc_eco``              30      18 of 18  1,011 s   6,877 s     6.80   20.1 GiB
``spree_oc_938``              30      17 of 17  1,051 s   7,231 s     6.88   20.6 GiB
``spree_oc_938_at_800``       29      17 of 17  999 s     6,822 s     6.83   17.9 GiB
``spree_oc_compact``          30      17 of 17  933 s     6,445 s     6.91   19.3 GiB
``spree_oc_compact_at_800``   29      17 of 17  844 s     5,861 s     6.95   16.5 GiB
``spree_oc_w32``              30      17 of 17  918 s     6,045 s     6.59   16.6 GiB
``spree_oc_w32_at_800``       29      17 of 17  870 s     5,929 s     6.81   16.9 GiB
``spree_oc_w32_rev1``         31      17 of 17  1,031 s   6,705 s     6.50   19.7 GiB
``spree_oc_w32_rev1_at_800``  30      17 of 17  899 s     6,268 s     6.97   17.1 GiB
============================  ======  ========  ========  ==========  =====  ========

Checks counts the passed checks; the rest of the 34 were not applicable
(antenna, rebuilt and levels in every run, frozen in the four without a
frozen table, faults in the six without planted faults). ``spree_oc_w32``
failed its planted twin-warp fault and ``spree_oc_w32_rev1`` its three planted
faults, as they must. Revision 1's runs pass one check more than in run 35,
the record, whose figures run 35 wrote. The frozen table of revision 1 held
7 of 7 items, with 0 cells added, removed, resized or moved.

Figures
-------

The main figures came out as the README gives them:

============================  ========  ========  ========  =========  =========
Configuration                 Setup SS  Hold FF   Power TT  Drop       Cells
============================  ========  ========  ========  =========  =========
``spree_oc``                  +152.9    +10.2     58.61 mW  0.85%      61,752
``spree_oc_eco``              +151.2    +10.4     58.96 mW  0.86%      61,752
``spree_oc_938``              +103.2    +10.3     69.78 mW  1.04%      63,089
``spree_oc_938_at_800``       +187.2    +10.3     59.60 mW  0.88%      63,089
``spree_oc_compact``          +97.5     +8.4      69.00 mW  0.61%      63,017
``spree_oc_compact_at_800``   +181.5    +8.4      58.94 mW  0.52%      63,017
``spree_oc_w32``              +98.3     +10.4     56.98 mW  0.63%      61,927
``spree_oc_w32_at_800``       +182.3    +10.4     48.72 mW  0.54%      61,927
``spree_oc_w32_rev1``         +98.3     +10.4     56.98 mW  0.63%      61,927
``spree_oc_w32_rev1_at_800``  +182.3    +10.4     48.72 mW  0.54%      61,927
============================  ========  ========  ========  =========  =========

Slack is in ps. The dispatch rates are 0.7478 at 1.25 ns for the 16-warp
databases, 0.7516 for them at 1.066 ns, 0.7474 for the 32-warp ones at
1.066 ns and 0.7508 at 1.25 ns; issue to dispatch is 6 cycles in every run.

Revision 1's own checks gave the figures of runs 33 and 35: masks V1, M2, V2
and M3 changed, 873 of 873 clock nets' wiring equal, 12 of 63,097 signal nets
changed (5 new), 0 cells added or removed; the changed nets routed with M3 as
top layer; five spares used (a NOR2x1 in ``spare_c0_r06``, and two INVx2, a
NOR2x1 and an AOI22x1 in ``spare_c2_r09a``), 41 of 43 islands whole, farthest
point 26.61 um from a whole island; clock report 13,015 and 34 register
clock pins, 30.8 ps over the registers and 2.9 ps over the macros at SS; hold
at FF of +76.6 and +85.2 ps on the nets entering the data legs.

Released layouts
----------------

Release 1.4 was rebuilt from ``v1.4`` on this machine (``make finish
eco-layout finish-938 finish-compact finish-w32``) and every DEF and netlist
of both rebuilds was compared by sha256: all 135 DEF and Verilog files that
both hold are equal, among them the floorplan, placed, clock tree, routed and
final DEFs of the 800 MHz, 937.5 MHz, compact and 32-warp flows, the ECO DEF
and every synthesized and placed netlist. The five GDS files differ only in
the creation and modification times of their library and structure headers:
their records are otherwise equal, record for record.

The synthesized netlists of the four released levels equal the sums in
``tests/releases/netlists.sha256``; revision 1's resynthesized netlist is
added to them from this rebuild (``make released-netlists``), so CI now
checks five sums.

Revision 1's layout in this rebuild was judged by its sign-off runs and own
checks above. It was not compared byte for byte with the working build of
runs 33 and 35, which the restart of the machine took away.

Not run
-------

The protocol models (``make model``) were not run, because neither the RTL
nor the models changed since run 29; revision 1's model patch is tested by
``make model-test-rev1`` in CI.

CI
--

CI (``bash .ci/run``) ran on a clean clone of commit ``ba7c2c2`` with an
empty home, alone on the machine, with its 51 steps in six lanes within 15
pinned threads:

.. code-block:: text

   51 steps in 341 s
   51 passed, 0 failed
   exit 0 in 344 s

That is 5.7 minutes, against 15.3 minutes for 50 of the steps before the
machine's restart (run 35). The new step resynthesizes revision 1 (20 s)
before the released netlists are compared.
The commits after ``ba7c2c2`` change only documents.
