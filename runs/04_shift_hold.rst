.. ============================================================================
.. 04_shift_hold.rst
.. Hold in the scan shift mode
.. ============================================================================

Run 4: hold in the shift mode
=============================

Sign-off's timing check on an earlier routed layout failed hold in the shift
mode only, from ``scan_in[2]`` to the first flop of chain 2, by 22 ps at the
fast corner. The flow repaired hold in the functional mode alone, so the
scan-in paths, which carry an input delay of 0 in shift, were never padded.

From the clock tree on, every stage now times both modes at SS and FF (four
scenes) and repairs hold in all of them. On the next routed layout sign-off's
slack check passed all 36 items, with a worst hold slack of +4.3 ps (run 5).
