.. ============================================================================
.. 32_release_1_4.rst
.. Release 1.4 of Spree-OC
.. ============================================================================

Run 32: release 1.4
===================

Release 1.4 is commit ``7523bc3``, tagged ``v1.4``. It replaces the 32-warp
database of release 1.3 (``v1.3``, ``85a9776``) by its base-layer revision
with spare cells (runs 30 and 31), and makes ``make signoff`` run whole
sign-off runs side by side. The 16-warp databases are unchanged. The commits
after it change documents and the order of CI's steps, not the flow or the
configurations.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--release`` ran once, as one command, on a fresh
clone of the release commit beside the working folder, with its own empty
build folder. It rebuilt the four layouts and the ECO database from the RTL,
ran the eight whole sign-off runs two at a time on 7 cores each, and then the
project's 26 own checks, and ended with status 0.

.. code-block:: text

   26 passed, 0 failed

   real    178m23.868s
   wall_s        10702.8
   cpu_s         132362.2
   mean_cores    12.37
   peak_rss_gib  34.09

Every run ended with SIGNOFF PASS under the release bars, with every
recorded figure within 2% of ``runs/signoff.csv`` and the lock check passing.
Each run's processor time and peak memory were measured by
``scripts/measure_run.py``.

===========================  ======  ========  ========  ==========  =====  ========
Configuration                Checks  Record    Wall      Processor   Cores  Peak
===========================  ======  ========  ========  ==========  =====  ========
``spree_oc``                 29      17 of 17  2,461 s   16,782 s    6.82   21.8 GiB
``spree_oc_eco``             30      18 of 18  2,610 s   17,693 s    6.78   20.1 GiB
``spree_oc_938``             30      17 of 17  2,449 s   17,308 s    7.07   21.3 GiB
``spree_oc_938_at_800``      29      17 of 17  2,397 s   16,513 s    6.89   18.3 GiB
``spree_oc_compact``         30      17 of 17  2,068 s   14,632 s    7.08   19.1 GiB
``spree_oc_compact_at_800``  29      17 of 17  2,148 s   15,262 s    7.11   16.0 GiB
``spree_oc_w32``             29      17 of 17  2,164 s   14,475 s    6.69   16.3 GiB
``spree_oc_w32_at_800``      29      17 of 17  2,031 s   13,897 s    6.84   16.4 GiB
===========================  ======  ========  ========  ==========  =====  ========

The runs with a frozen table (ECO, grade and compact) pass 30 checks, the
others 29. The grade's and the compact outline's frozen start is now the ECO
database's DEF, so that their runs need not wait for the ECO's run. Their
frozen figures equal release 1.3's (for the grade 10,558 cells added, 9,221
removed, 25,985 resized, 52,521 moved and 71,613 nets rerouted), as a run of
the frozen check alone had shown before the release.

The peak of the whole command, 34.1 GiB, came with two runs at once. Three
runs on 5 cores each had been judged too close to the machine's 47 GiB
(run 31). The eight runs took 132,000 processor seconds in all, so the
command kept 12.4 of the 15 cores busy on average.

Figures
-------

The main figures came out as the README gives them:

===========================  ========  ========  ========  =========  =========
Configuration                Setup SS  Hold FF   Power TT  Drop       Cells
===========================  ========  ========  ========  =========  =========
``spree_oc``                 +152.9    +10.2     58.61 mW  0.85%      61,752
``spree_oc_eco``             +151.2    +10.4     58.96 mW  0.86%      61,752
``spree_oc_938``             +103.2    +10.3     69.78 mW  1.04%      63,089
``spree_oc_938_at_800``      +187.2    +10.3     59.60 mW  0.88%      63,089
``spree_oc_compact``         +97.5     +8.4      69.00 mW  0.61%      63,017
``spree_oc_compact_at_800``  +181.5    +8.4      58.94 mW  0.52%      63,017
``spree_oc_w32``             +98.3     +10.4     56.98 mW  0.63%      61,927
``spree_oc_w32_at_800``      +182.3    +10.4     48.72 mW  0.54%      61,927
===========================  ========  ========  ========  =========  =========

Slack is in ps. The dispatch rates are 0.7478 at 1.25 ns, 0.7516 for the
16-warp databases at 1.066 ns and 0.7474 for the 32-warp one.

Released layouts
----------------

The released DEFs of this rebuild were compared with release 1.3's rebuild
(run 29), which equals release 1.2's. The frozen floorplan, placement and
routed DEFs, the ECO DEF, and the grade's and compact outline's floorplan and
routed DEFs are equal byte for byte, as are the synthesized netlists of all
four levels, the 32-warp one among them. The 32-warp floorplan DEF equals
release 1.3's too, and the 32-warp placed and routed DEFs equal those of
runs 30 and 31 byte for byte. Release 1.3's 32-warp layout stays buildable
from ``v1.3``, as run 29 rebuilt it.

Not run
-------

The protocol models (``make model``) were not run, because neither the RTL
nor the models changed since run 29. At the release commit, the Makefile
ordered CI's 32-warp bench, coverage and mutants steps before the kit update
whose Liberty their configuration reads. A CI run on a clean clone of
the release commit (at 6 threads, beside the release run) failed those three
steps, 38 passed. The order was mended in the next commit, and CI's figures
below are from a clean clone of the commit after it.

CI
--

CI (``bash .ci/run``) ran on a clean clone of commit ``b60d6d0`` with an
empty home, alone on the machine, with its 41 steps in five lanes within 15
pinned threads:

.. code-block:: text

   41 steps in 632 s
   41 passed, 0 failed
   ci exit 0 in 635 s

That is 10.6 minutes, against 29 minutes for the same steps one after another
on a clean clone of ``247ea0f`` (run 29), and within the 20-minute aim. The
commits after ``b60d6d0`` change only documents.
