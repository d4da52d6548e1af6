.. ============================================================================
.. 34_rev1_bench.rst
.. Identification reads, write data and twin-warp latency in the bench
.. ============================================================================

Run 34: testbench and model for the identification registers
============================================================

The testbench and the register-port model were changed for every build, and
revision 1 of the 32-warp derivative takes its own values through
``eco/rev1/bench.patch`` and ``eco/rev1/model.patch``. No layout was built.

Changes
-------

Every run reads addresses 6 and 7, all 16 bits, while it fills the register
file, and the ``cfg`` run writes ones to them among its other values. From
the first read on, every register write is checked to return the data of the
last read, as the interface specification, Section 3.3, states. A read
abandoned by a port reset may still have been performed unseen, so the check
resumes at the next read. The reads add no cycle to any run.

The model gained the register map, with ``IDENT`` and ``REVISION`` as
constants, and three tests: reset values and clamping, identification read
and written with ones, and a write returning the last read.

Results
-------

Each configuration was run with sign-off's bench, coverage and mutants
checks. The figures are listed below.

=====================  ========  ============  ===========  ===========  =============  =======
Configuration          Period    Bench         ``ipc``      Lines        Branches       Mutants
=====================  ========  ============  ===========  ===========  =============  =======
``spree_oc``           1.25 ns   10 runs pass  0.7478       653 of 653   228 of 228     50 of 50
``spree_oc_w32``       1.066 ns  10 runs pass  0.7474       652 of 652   226 of 226     50 of 50
``spree_oc_w32_rev1``  1.066 ns  10 runs pass  0.7474       653 of 653   227 of 227     50 of 50
=====================  ========  ============  ===========  ===========  =============  =======

``spree_oc_w32_rev1_at_800`` passed its bench at 1.25 ns (``ipc`` 0.7508).
The 16-warp bench at 1.066 ns and both 32-warp benches at 1.25 ns passed all
ten runs in the simulator with sign-off's settings. ``make model-test`` and
``make model-test-rev1`` each passed 42 tests, and each failed its
identification test with ``IDENT`` changed to 4 or ``REVISION`` to 0.

Revision 1's planted faults all failed the bench (``make faults-rev1``,
faults 3 of 3, 271 s):

.. code-block:: text

   rev1_ident_4         register 6 read 0004, expected 0005
   rev1_revision_0      register 7 read 0000, expected 0001
   read_data_on_writes  write to register 1 returned 0007, expected 0001 from the last read

With ``read_data`` loaded on writes, six runs failed, every one of their 57
error lines from the new check. The bench as it was before this run passed
all ten runs with that fault on the base 32-warp RTL.

Twin-warp case
--------------

Run 25 left open that the twin-warp case catches a wrong bypass but not a
wrong hold on the twin register. Four mutants of the 32-warp RTL that drop
warp bit 4 from a hold compare were written, and all four passed the old
bench at 1.066 ns. The case now requires each read's exact latency and also
issues the read one cycle before the write's handshake. It catches each of
them.

======  ===========================================  ===========================================
Mutant  Compare without warp bit 4                   New bench
======  ===========================================  ===========================================
1       bus arrival, operand collector               latency 8 cycles, expected exactly 6
2       load arrival, operand collector              latency 7 cycles, expected exactly 6
3       pending write, operand collector             latency 9 cycles, expected exactly 7
4       pending write at allocation, scoreboard      latency 7 cycles, expected exactly 6
======  ===========================================  ===========================================

Mutants 1 and 2 are caught only by the read issued one cycle early. Mutant 3
is planted in ``signoff/spree_oc_w32.toml`` (``tests/faults/w32_twin_hold.patch``),
and sign-off's faults check passed it (1 of 1, 195 s).

Ignore window
-------------

Run 25 also left open that dropped results reach cycles A-1 to R+1 of the
ignore window, not R+2 and R+3. On a scratch copy of the bench, with the
short-pulse check turned off, the ignore-window case was swept over leads of
1 to 6 cycles and pulses of 1 to 8 edges. Dropped results landed in R-1 to
R+1 with 3-edge pulses, R-1 to R+0 with 4, R-1 with 5 and none after the
rise with 6 to 8. They reached R+2 only with pulses of 2 and 1 edges, which
the interface forbids, and R+3 never. The specification, Section 16.1, now
shows why no legal sequence reaches them, and the item is closed as
unreachable.

Not run: the mutants at 1.066 ns for the 16-warp level and at 1.25 ns for
the 32-warp levels, which release 1.3 ran (run 29), and the other
configurations' whole runs with the new bench, which the release run repeats.
