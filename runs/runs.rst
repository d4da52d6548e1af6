.. ============================================================================
.. runs.rst
.. Table of the Spree-OC implementation runs
.. ============================================================================

Spree-OC runs
=============

Every run that decided something is listed below, failed ones too, with the
stage it reached. Runs 11, 13 to 24, 26 to 33 and 35 are timed with the kit
update's Liberty and its 10% higher capacitance of M2 to M5. Runs 13, 14, 16,
18, 19, 21, 23, 24, 26, 28, 30, 31, 33 and 35 are timed at the 937.5 MHz grade's
1.066 ns and its port budgets, the others at 1.25 ns. Runs 18 to 23 are the compact
outline, and run 18's row gives its chosen aspect, 1.4, through hold repair in
the flow's own timing. Runs 24 to 28 are the 32-warp derivative, and run 24's
row gives its chosen outline, with the output register fence, likewise. Runs
30 and 31 are its base-layer revision with spare cells, and run 30's row
gives the fenced layout in the flow's own timing. Runs 33 and 35 are its
metal revision 1, patched from run 32's routed layout. Runs 25 and 34
changed the testbench and built no layout. Run 36 failed when the disk ran
full, and its row gives the four whole runs that passed. Run 37 is release
1.5, and its row gives the worst over its ten whole runs. Runs 38 to 41 are
the low-power layout of the 16-warp part in the compact outline, at 1.066 ns,
and run 42 is release 1.6, its row giving the low-power layout's setup and
area and the worst hold over its twelve whole runs. Run 43 rebuilt every
layout on the mended RTL, and its row gives the same figures for those
layouts. Run 44 rebuilt every layout on the register port's reset mend, and
its row gives the same figures for those layouts. Setup figures are at SS (0.63 V, 100 C) with 5% OCV, 10% on
the macros, and 35 ps uncertainty. Hold is the worst over SS and FF in both
modes. Cells exclude taps and fill. Area is the standard-cell area. Figures
that touch the register file macros rest on its typical-only Liberty and are
estimates.

====  ==========================  ===========  ========  ========  =========  ========  ==========  =====  =========  ======  ====================================
Run   What                        Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Busiest GR  DRC    Area um2   Cells   Record
====  ==========================  ===========  ========  ========  =========  ========  ==========  =====  =========  ======  ====================================
1     first synthesis, C = 5      synthesis    -181      -34.7     n/a        n/a       n/a         n/a    6,595      47,520  ``01_trial_synthesis.rst``
2     first layout trial          clock tree   +117 (1)  0         n/a        n/a       n/a         n/a    9,065      67,178  ``02_scan_order_and_hold.rst``
3     seam of 0.024 um            detailed     n.r.      n.r.      n.r.       0         n.r.        4      n.r.       n.r.    ``03_macro_seam.rst``
4     shift-mode hold             sign-off     n.r.      n.r.      -22        0         n.r.        0      n.r.       n.r.    ``04_shift_hold.rst``
5     RTL of 17:30, final flow    detailed     +203 (1)  0         +5.5       0         n.r.        0      8,605      60,357  ``05_first_routed.rst``
6     scan_en tree, port buffers  sign-off     +152 (1)  0         +5.5       0         n.r.        0      8,683      61,178  ``06_scan_enable_and_ports.rst``
7     whole sign-off              sign-off     +152 (1)  0         +5.5       0         n.r.        0      8,683      61,178  ``07_signoff.rst``
9     hold repair after routing   sign-off     +153 (1)  0         +10.2      0         M3 28.4%    0      8,716      61,752  ``09_hold_repair.rst``
10    margins by class, run 9     sign-off     +153 (1)  0         +10.2      0         M3 28.4%    0      8,716      61,752  ``10_margins.rst``
11    kit-update ECO              sign-off     +151 (1)  0         +10.4      0         M3 28.4%    0      8,716      61,752  ``11_eco.rst``
12    release 1.0, both levels    sign-off     +151 (1)  0         +10.2      0         M3 28.4%    0      8,716      61,752  ``12_release.rst``
13    ECO database at 1.066 ns    sign-off     -25       -0.17     +10.4      0         M3 28.4%    0      8,716      61,752  ``13_baseline_938.rst``
14    937.5 MHz grade             sign-off     +103 (1)  0         +10.3      0         M3 28.2%    0      8,912      63,089  ``14_grade_938.rst``
15    run 14 at the 800 MHz bars  sign-off     +187 (1)  0         +10.3      0         M3 28.2%    0      8,912      63,089  ``15_grade_938_at_800.rst``
16    own checks of the grade     own checks   +103 (1)  0         +10.3      0         M3 28.2%    0      8,912      63,089  ``16_grade_938_checks.rst``
17    release 1.1, all four       sign-off     +103 (1)  0         +10.2      0         M3 28.2%    0      8,912      63,089  ``17_release_1_1.rst``
18    compact outline trial       detailed     +96 (1)   0         +11.9      0         M3 41.4%    0      8,825      63,017  ``18_compact_outline.rst``
19    compact outline             sign-off     +97 (1)   0         +8.4       0         M3 41.4%    0      8,825      63,017  ``19_compact_signoff.rst``
20    run 19 at the 800 MHz bars  sign-off     +181 (1)  0         +8.4       0         M3 41.4%    0      8,825      63,017  ``20_compact_at_800.rst``
21    own checks of the outline   own checks   +97 (1)   0         +8.4       0         M3 41.4%    0      8,825      63,017  ``21_compact_checks.rst``
22    release 1.2, all six        sign-off     +97 (1)   0         +8.4       0         M3 41.4%    0      8,825      63,017  ``22_release_1_2.rst``
23    compact outline at 70%      sign-off     +89 (1)   0         +11.1      0         M3 46.2%    0      8,784      62,567  ``23_compact_denser.rst``
24    32-warp outline trial       detailed     +78 (1)   0         +12.0      0         M3 41.1%    0      8,754      62,203  ``24_w32_outline.rst``
25    testbench at 32 warps       bench        n/a       n/a       n/a        n/a       n/a         n/a    n/a        n/a     ``25_w32_bench.rst``
26    32-warp derivative          sign-off     +74 (1)   0         +10.2      0         M3 41.1%    0      8,754      62,203  ``26_w32_signoff.rst``
27    run 26 at the 800 MHz bars  sign-off     +158 (1)  0         +10.2      0         M3 41.1%    0      8,754      62,203  ``27_w32_at_800.rst``
28    own checks of the 32 warps  own checks   +74 (1)   0         +10.2      0         M3 41.1%    0      8,754      62,203  ``28_w32_checks.rst``
29    release 1.3, all eight      sign-off     +74 (1)   0         +8.4       0         M3 41.1%    0      8,754      62,203  ``29_release_1_3.rst``
30    32-warp spare islands       detailed     +104 (1)  0         +11.6      1 (2)     M3 40.5%    0      8,792      61,927  ``30_w32_spares.rst``
31    revision with spares        sign-off     +98 (1)   0         +10.4      1 (2)     M3 40.5%    0      8,792      61,927  ``31_w32_spares_signoff.rst``
32    release 1.4, all eight      sign-off     +98 (1)   0         +8.4       1 (2)     M3 40.5%    0      8,792      61,927  ``32_release_1_4.rst``
33    revision 1, metal patch     detailed     n.r.      n.r.      n.r.       n/a (3)   n/a (3)     0      8,792      61,927  ``33_rev1_patch.rst``
34    identification in bench     bench        n/a       n/a       n/a        n/a       n/a         n/a    n/a        n/a     ``34_rev1_bench.rst``
35    revision 1, both limits     sign-off     +98 (1)   0         +10.4      n/a (3)   n/a (3)     0      8,792      61,927  ``35_rev1_signoff.rst``
36    release 1.5, disk full      sign-off     +98 (1)   0         +10.2      1 (2)     M3 40.5%    0      8,792      61,927  ``36_release_1_5_attempt.rst``
37    release 1.5, all ten        sign-off     +98 (1)   0         +8.4       1 (2)     M3 40.5%    0      8,792      61,927  ``37_release_1_5.rst``
38    compact power breakdown     power check  n/a       n/a       n/a        n/a       n/a         n/a    8,825      63,017  ``38_power_breakdown.rst``
39    low-power trials            detailed     +97 (4)   0         +12.0 (4)  0         n.r.        n.r.   8,852      63,928  ``39_power_trials.rst``
40    low-power, both limits      sign-off     +54 (1)   0         +9.9       0         M3 41.3%    0      9,007      64,883  ``40_lp_signoff.rst``
41    low-power own checks        own checks   +54 (1)   0         +9.9       0         M3 41.3%    0      9,007      64,883  ``41_lp_checks.rst``
42    release 1.6, all twelve     sign-off     +54 (1)   0         +8.4       0         M3 41.3%    0      9,007      64,883  ``42_release_1_6.rst``
43    mended RTL, all twelve      sign-off     +70 (1)   0         +9.2       0         M3 41.5%    0      8,973      63,840  ``43_register_port_mend.rst``
44    reset mend, all twelve      sign-off     +93 (1)   0         +9.4       n.r.      n.r.        0      8,966      64,297  ``44_register_port_reset_mend.rst``
====  ==========================  ===========  ========  ========  =========  ========  ==========  =====  =========  ======  ====================================

(1) No failing endpoint. The figure is the worst setup slack.

(2) The first global routing left one M5 edge one track over its adjusted
capacity, with tracks free, and detailed routing ended with no violation.

(3) Revision 1 routes only its twelve changed nets, around every other net
held as special wiring, so no global routing of the whole layout was run.

(4) The trial taken, t4, in the flow's own timing after hold repair on
the extracted wires.

Busiest GR is the usage of the busiest routing layer in the router's report of
the first global routing, with its layer adjustments counted. For runs 9 to 29
it was read from layouts rebuilt later, byte for byte those of the runs. The
earlier runs' kept reports do not hold it.

Run 17's row gives the 937.5 MHz grade's setup, area and cells, and the
worst hold over its four sign-off runs. Run 22's row gives the compact
outline's, and the worst hold over its six sign-off runs. Runs 29 and 32 give the
32-warp derivative's, and the worst hold over their eight sign-off runs, and run 37
over its ten.

n.r. marks a figure that the run's kept reports do not hold.
