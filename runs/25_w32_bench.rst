.. ============================================================================
.. 25_w32_bench.rst
.. Testbench of the 32-warp derivative, mutant 5 and the reset pulses
.. ============================================================================

Run 25: testbench at 32 warps
=============================

The testbench was unlocked for the derivative and changed in three ways: it
reaches the 32-warp block through the define ``SPREE_OC_W32``, its
ignore-window case was rewritten after mutant 5 was traced, and its reset
pulses were held to the interface's three edges. The RTL of the derivative is
the frozen RTL with ``w32/rtl.patch``.

Diff against release 1.2's bench
--------------------------------

``git diff v1.2 -- tb/`` touches four files. Nothing was removed from a
check, and without the define seven of the ten runs print the same output as
release 1.2's bench at both periods (compared by hash). The changes are listed
below.

==============================  ==============================================================
Change                          Where
==============================  ==============================================================
Warp count, warp width and      ``spree_oc_tb_pkg.sv``: ``WARPS`` 16 or 32 by the define, the
register count from the define  register number type, the instruction and write-return records
32-warp DUT and ports           ``spree_oc_tb.sv``: ``spree_oc_w32`` and 5-bit warp ports under
                                the define; the bench's register file, prefill and final
                                read-back over every warp
Warps 16 to 31 in the directed  ``directed_warp``: the 32-warp bench moves each odd warp of the
cases                           hazard, bypass, read-merge-write and reset cases to the upper
                                half; the random draws take all 32 warps
Twin-warp case (32 warps only)  ``twin_warp_case``: an ALU result, then a load, to one warp meet
                                a read of the same register in the warp 16 apart, in the
                                write's handshake cycle
Ignore-window case rewritten    ``results_in_ignore_window``: writes the registers that it reads
                                back, drops six ALU instructions with a reset of 3 or 4 edges,
                                and fails unless a dropped result lands at or after R
Reset pulses of 3 edges or more ``pulse_core_reset``, ``pulse_cfg_reset`` and
                                ``reset_during_cfg`` take 3 to 12 edges, and a run that drives
                                a reset pin low for fewer than 3 edges fails
Four-state and scan benches     ``reset_xcheck_tb.sv``, ``scan_shift_tb.sv``: the warp ports'
                                width and the DUT under the define
==============================  ==============================================================

No run was added, so every level keeps ten runs. The design files of the
derivative (``designs/spree_oc_w32.json``, ``designs/spree_oc_w32_at_800.json``)
give the define.

Mutant 5
--------

At 1.066 ns the mutant check of release 1.2 missed mutant 5
(``rtl/alu_wb_register.sv`` line 47, ``ignore_count == 3'd0`` stuck at 1, so
that the ALU bus takes results in the ignore window after a core reset), and
caught it at 1.25 ns.

The cause was in the bench. Its ignore-window case read back registers whose
values the bench no longer knew: each earlier core reset of the run marks
every register written in the last 256 cycles as unknown, and by then the
random traffic had written nearly all of them. The case never rewrote its
registers, so no lane was compared and the case checked nothing at either
period. The catch at 1.25 ns came from the random part of the run, at cycle
1,407. The bench draws random numbers every core cycle while it waits on the
fixed 10 ns ``clk_cfg``, for example through the start-up port reset of 6
``clk_cfg`` cycles, which is 48 core cycles at 1.25 ns and 56 at 1.066 ns. All
later random stimulus therefore differs between the periods, and at 1.066 ns no
dropped result happened to land in the window.

The rewritten case writes all 24 registers that it reads back, waits until the
reset keeps their values known, issues six ALU-destination instructions,
drops the pin after 1, 2 or 3 of their dispatches for 3 or 4 edges, and fails
unless at least one dropped result lands at or after R. On a build that runs
this case alone, the mutant failed in its first case at both periods and both
warp counts. On a 5-edge reset the case's own check failed, as it must,
because no dropped result can land after R then.

Reset pulses
------------

The bench applied core and port reset pulses of one and two cycles. The
interface asks for three edges at an asynchronous pin, and a shorter pulse can
fall inside a synchronizer's setup window and be seen or missed, so the
specification cannot state an outcome for it. The pulses were removed: every
reset now lasts 3 to 12 edges, and the bench fails a run that drives a
shorter one. The check failed, as it must, on a copy that still drove 1- and
2-cycle pulses. With legal pulses, dropped results reach cycles A-1 to R+1 of
the ignore window, not R+2 and R+3, which cover a pin change that a
synchronizer takes one edge late (specification, Section 16.1).

Results
-------

Each level was run with ``--only lock,design,bench,coverage,mutants -j 4``.
All passed, as listed below.

========================  =========  ==============  ===========  ================  ==========
Configuration             Period     dispatch_ipc    Latency      Lines, branches   Mutants
========================  =========  ==============  ===========  ================  ==========
``spree_oc``              1.25 ns    0.7478          6 cycles     100%, 100%        50 of 50
``spree_oc_938``          1.066 ns   0.7516          6 cycles     100%, 100%        50 of 50
``spree_oc_w32``          1.066 ns   0.7474          6 cycles     100%, 100%        50 of 50
``spree_oc_w32_at_800``   1.25 ns    0.7508          6 cycles     100%, 100%        50 of 50
========================  =========  ==============  ===========  ================  ==========

Mutants are 30 of the default draw and 20 in control logic. No mutant
survived, so ``tb/pending`` was not needed.

The twin-warp case was seen to fail on two scratch copies of the 32-warp RTL
in which bit 4 of the warp was left out of the bypass compare, one for the
ALU bus and one for the load bus.

Weaknesses
----------

- ``twin_warp_case`` assumes that the writer dispatches in the uncontended
  6 cycles. It catches a wrong bypass, but a wrong hold on the twin register
  would only add latency, which it does not check.
- Cycles R+2 and R+3 of the ignore window are no longer reached.
- The specification's former note that the ``cfg_reset`` run catches a mutant
  that leaves the ``clk_cfg`` side without reset was not in the mutant draw
  and was not checked again with the 3-edge pulses; it was removed.
