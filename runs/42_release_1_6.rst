.. ============================================================================
.. 42_release_1_6.rst
.. Release 1.6 of Spree-OC
.. ============================================================================

Run 42: release 1.6
===================

Release 1.6 is commit ``823bd58``, tagged ``v1.6``. It adds the low-power
layout ``spree_oc_lp`` of the 16-warp part (runs 38 to 41). The released
layouts, their RTL and the 32-warp revisions are unchanged.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--release`` ran once, as one command, on a fresh
clone of the release commit with its own empty build folder. It rebuilt the
five layouts, the ECO database and revision 1 from the RTL, ran the twelve
whole sign-off runs two at a time on 7 cores each, and then the project's own
checks.

.. code-block:: text

   ten SIGNOFF PASS, spree_oc_lp and spree_oc_lp_at_800 SIGNOFF FAIL (goals)
   34 passed, 9 failed (the nine own checks of the low-power layout did not run)
   measure_run: 7450 s, 94272 processor s, 12.65 cores on average and 15.0 at most, 33.83 GiB at most
   exit 2

The whole command took 124 minutes and at most 33.8 GiB, within the six hours
that it is allowed. It ended with status 2, because the two low-power runs
fail under the release bars and make then left out the own checks that wait
for them. Those nine checks were run after it, on the same build, with
``make own-checks-lp``: 9 passed, 0 failed, in 87 s. With them, all 43
own checks pass.

The ten configurations of release 1.5 passed under the release bars. The two
low-power configurations failed only on their standard-cell power goal,
because the release bars allow no pending row, and passed every other check,
the record among them. Every setup, hold, power, drop, cell count and dispatch
rate equals the README's.

============================  ========  ========  ======  ======  ======  ======  =======
Configuration                 Verdict   Setup SS  Hold    Power   Std     Drop    Wall   
============================  ========  ========  ======  ======  ======  ======  =======
``spree_oc``                  PASS      +152.9    +10.2   58.61   16.16   0.85%   1201 s 
``spree_oc_eco``              PASS      +151.2    +10.4   58.96   16.49   0.86%   1172 s 
``spree_oc_938``              PASS      +103.2    +10.3   69.78   20.15   1.04%   1353 s 
``spree_oc_938_at_800``       PASS      +187.2    +10.3   59.60   17.14   0.88%   1172 s 
``spree_oc_compact``          PASS      +97.5     +8.4    69.00   19.37   0.61%   1080 s 
``spree_oc_compact_at_800``   PASS      +181.5    +8.4    58.94   16.48   0.52%   984 s  
``spree_oc_w32``              PASS      +98.3     +10.4   56.98   18.01   0.63%   1152 s 
``spree_oc_w32_at_800``       PASS      +182.3    +10.4   48.72   15.43   0.54%   1007 s 
``spree_oc_w32_rev1``         PASS      +98.3     +10.4   56.98   18.01   0.63%   1086 s 
``spree_oc_w32_rev1_at_800``  PASS      +182.3    +10.4   48.72   15.43   0.54%   985 s  
``spree_oc_lp``               FAIL (1)  +54.1     +9.9    68.26   18.63   0.57%   1087 s 
``spree_oc_lp_at_800``        FAIL (1)  +138.1    +9.9    58.31   15.85   0.48%   1082 s 
============================  ========  ========  ======  ======  ======  ======  =======

(1) Failed only its standard-cell power goal, which the release bars do not
let stand as pending.

Power and standard-cell power (Std) are mW at TT on the workload.

Rebuilt layouts
---------------

The 800 MHz, ECO and compact DEFs and synthesized netlists of this run equal
by sha256 those that make built from commit ``9356954`` (release 1.5's
documents) at the start of this work, before any flow script changed, and
CI's comparison of the released netlists with release 1.5's sums passed on
``a6efdd6``. The low-power DEF and netlist equal those of run 40.

CI on a clean clone of ``a6efdd6`` with an empty home ran 59 steps in seven
lanes, 59 passed, in 517 s (8.7 minutes); the later commit changes only the
README.
