.. ============================================================================
.. 36_release_1_5_attempt.rst
.. First release run of release 1.5, stopped by a full disk
.. ============================================================================

Run 36: release 1.5, first attempt
==================================

``make signoff SIGNOFF_FLAGS=--release`` was started as one command on a
fresh clone of commit ``aa5301e``, with its own empty build folder. It
failed after 116 minutes, when the disk ran full, and release 1.5 was not
tagged.

What ran
--------

The command rebuilt every layout from the RTL, revision 1 among them, and
four whole runs passed under the release bars before the disk filled:

==========================  ======  ========  ========  ========
Configuration               Checks  Status    Wall      Peak
==========================  ======  ========  ========  ========
``spree_oc``                29      PASS      2,483 s   19.0 GiB
``spree_oc_w32``            30      PASS      2,304 s   16.7 GiB
``spree_oc_w32_at_800``     29      PASS      2,325 s   16.5 GiB
``spree_oc_938_at_800``     29      PASS      2,632 s   18.7 GiB
==========================  ======  ========  ========  ========

These are the first whole runs with the bench of run 34 on configurations
other than revision 1's, and each recorded figure was within 2% of
``runs/signoff.csv``. ``spree_oc_w32`` passed its planted twin-warp fault.

The runs of ``spree_oc_eco``, ``spree_oc_938``, ``spree_oc_compact`` and
``spree_oc_compact_at_800`` then stopped with tracebacks and empty
measurement files, and the log ended with:

.. code-block:: text

   make[1]: write error: stdout
   measure_run: 6945 s, 83267 processor s, 11.99 cores on average and 15.0 at most, 35.29 GiB at most
   14 passed, 20 failed

The disk, with about 132 GiB usable, held the working build (41 GiB), the
rebuilds of releases 1.2, 1.3 and 1.4 (47 GiB), five CI clones (at least
5.5 GiB) and 6 GiB of scratch files, so 17 GiB of the new build filled it. Those folders, all but
the working build and release 1.4's rebuild, were removed, which left
40 GiB free.

Rebuilt layouts
---------------

Before the disk filled, the clone had rebuilt every layout. Each equals
its counterpart byte for byte:

======================================  ==========================================
File                                    Equal to
======================================  ==========================================
routed DEFs of the 800 MHz, ECO,        release 1.4's rebuild (run 32)
937.5 MHz, compact and 32-warp layouts
synthesized netlists of the four        release 1.4's rebuild
released levels
revision 1's resynthesized netlist      the working build's (runs 33 and 35)
revision 1's DEF and routed netlist     the working build's (runs 33 and 35)
======================================  ==========================================

The patch stage and the route of the changed nets behaved as in run 33
(12 nets, M3 with no violation).

After the disk was cleared, the four configurations whose runs had failed
were run in the working build with the checks that the bench of run 34 can
move (``--only bench,gatesim,power,record``). All passed, with the figures
that the README gives:

.. code-block:: text

   spree_oc_eco             bench_dispatch_ipc=0.7478 bench_uncontended_latency_cycles=6 power_mw=58.957
   spree_oc_938             bench_dispatch_ipc=0.7516 bench_uncontended_latency_cycles=6 power_mw=69.779
   spree_oc_compact         bench_dispatch_ipc=0.7516 bench_uncontended_latency_cycles=6 power_mw=69.002
   spree_oc_compact_at_800  bench_dispatch_ipc=0.7478 bench_uncontended_latency_cycles=6 power_mw=58.943

Fix
---

``make signoff`` now refuses to start with less than ``SIGNOFF_DISK_GIB``
(40) GiB free under ``build/``, and was seen to refuse with the bound set
above the disk. A whole run writes about 2 GiB and the rebuilt layouts about
8 GiB more, so ten runs need about 30 GiB.

Open
----

The release run was not repeated in this session, because it takes about
3.6 hours, so release 1.5 is not tagged and the README lists no release
line for it. Of the 34 own checks that the command runs, the 800 MHz, ECO
and 32-warp groups passed (14), and the 937.5 MHz, compact and revision 1
groups did not run, because their whole runs had failed.
