.. ============================================================================
.. 31_w32_spares_signoff.rst
.. Sign-off of the 32-warp base-layer revision
.. ============================================================================

Run 31: sign-off of the revision with spares
============================================

The fenced layout of run 30 (``build/flow_w32``, flow of commit ``ef0b55b``)
was judged by whole sign-off runs of ``signoff/spree_oc_w32.toml`` and
``signoff/spree_oc_w32_at_800.toml``. Each run was measured by
``scripts/measure_run.py``.

Result
------

The first run of ``spree_oc_w32`` (``build/signoff/w32``, 10 cores) passed
28 checks and failed one:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.098263, recorded as 0.074236 (within 0.0213)
   SIGNOFF FAIL spree_oc_w32 (not signed off): 28 passed; failed: record

The recorded figures were run 26's, of the layout without spares, so the
record was written again by a second whole run with ``--record``, which gave
the same figures:

.. code-block:: text

   SIGNOFF PASS spree_oc_w32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spree_oc_w32_at_800: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spares passed the structure, equivalence, RTL, crossings and scan checks
as they are. The spare registers are scan flops that the RTL does not have,
and were compared with the scan enable held low, as the configuration's
``[[inserted]]`` entry already holds every scan flop. The logic spares drive
nothing, and no check needed them listed. The configurations now say so.

========================================  =================  =================
Figure                                    Revision (run 31)  Run 26, no spares
========================================  =================  =================
Setup at SS, 937.5 MHz limits             +98.3 ps           +74.2 ps
Setup at SS, 800 MHz limits               +182.3 ps          +158.2 ps
Hold at FF, both modes                    +10.4 ps           +10.2 ps
Clock skew at SS (sign-off)               30.2 ps            23.5 ps
Port register skew at SS                  11.8 ps            8.5 ps
Power, workload at TT, 937.5 MHz          56.98 mW           56.94 mW
Power, workload at TT, 800 MHz            48.72 mW           48.69 mW
Static drop, VSS and VDD, 937.5 MHz       0.63%, 0.51%       0.58%, 0.55%
Static drop, VSS and VDD, 800 MHz         0.54%, 0.43%       0.50%, 0.47%
Placed cells (sign-off's count)           61,927             62,203
Standard-cell area                        8,792.2 um2        8,754.2 um2
Signal wire length                        681,687 um         678,132 um
Register clock pins, clk_core, clk_cfg    13,015 and 34      12,975 and 31
========================================  =================  =================

The worst setup path is the same kind as in run 26, ``load_valid`` into the
clock gate of the load buffer's head, with 24 ps more. The spares cost none
of it. Hold is +10.4 ps at FF, on a register-to-register link of the
dispatch stage's skid buffer, the same in both modes. The worst drop moved to
a leaf buffer of the macro tree at the north edge (107.7, 201.4 um).

Own checks, margins and views
-----------------------------

On the routed layout: the floorplan check passed with the spares (43
islands, farthest point 18.28 um), the pin-order check counted 1,506 signal
pins in the released order, no cell is banned, 0.60% of the cells are SLVT,
and the scan shift passed through all nine chains of the routed netlist
(1,626 or 1,627 registers on ``clk_core`` and 34 on ``clk_cfg``, the spare
registers among them). The clock report now expects each level's own
register count. It passed here with 13,015 and 34, and failed as it should
when given the count without spares:

.. code-block:: text

   Error: clock_report.tcl, 79 clock clk_core reaches 13015 registers, not the level's 12975

The margins by class (``make margins-w32``, ``make margins-w32-800``) and the
port timing by group (``make port-timing-w32``) were read from the runs. The
worst setup by class at SS is listed below.

==========================  ===============  ===============
Class                       937.5 MHz        800 MHz
==========================  ===============  ===============
Register to register        +136.4 ps        +320.4 ps
Input port to register      +133.0 ps        +217.0 ps
Register to output port     +194.4 ps        +278.4 ps
Macro read                  +793.0 ps        +977.0 ps
Macro write                 +141.9 ps        +325.9 ps
Clock-gate enable           +98.3 ps         +182.3 ps
==========================  ===============  ===============

Hold at FF keeps +13.8 ps on the macro write data and +15.1 ps at the
inputs, where the first link of the register port's chain is now a spare
register. The hand-off views at SS, TT and FF (``make views-w32``, each
corner's model written in a session of its own) passed their check. The
delay from ``clk_core`` to ``dispatch_valid`` is 464.0 ps at SS, against
542.3 ps in run 28.

Processor time and memory
-------------------------

``scripts/measure_run.py`` sampled each run's process tree every 5 s. The
two runs on 10 cores ran beside other work, the first beside a run on 5
cores for most of its time and a power check on 3 cores at its start.

==================================  ========  =========  ==========  ========
Run                                 Wall      Processor  Mean cores  Peak
==================================  ========  =========  ==========  ========
spree_oc_w32, 10 cores              2,112 s   14,825 s   7.02        20.0 GiB
spree_oc_w32, 10 cores, recording   2,127 s   14,890 s   7.00        23.9 GiB
spree_oc_w32_at_800, 5 cores        3,017 s   14,712 s   4.88        15.5 GiB
==================================  ========  =========  ==========  ========

A whole run takes about 14,800 processor seconds, so eight take at least
2.2 hours of the 15 cores. Three runs at once on 5 cores each could reach
46.5 GiB when their peaks meet, against the machine's 47 GiB, so
``make signoff`` runs two at a time on 7 cores each.
