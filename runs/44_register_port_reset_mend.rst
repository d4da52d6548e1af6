.. ============================================================================
.. 44_register_port_reset_mend.rst
.. Every layout rebuilt on the register port's reset mend
.. ============================================================================

Run 44: the register port's reset mend, every layout rebuilt
============================================================

``cfg_rdata`` still took the data of a read that was never acknowledged, in
two cases at a register port reset. A pin that falls late in a ``clk_cfg``
cycle lets the acknowledge synchronizer take the core's acknowledge before
the core side's own reset clears it, and the load at the edge that begins
cycle A was not qualified by the port's reset. The field register ``write``
followed ``cfg_write`` at every edge, so after the requester's reset had
dropped the fields, a write acknowledged in A-1 was taken for a read.

Commit ``814651b`` holds the port's field registers while its request
register is high, keeps the kind of the last request taken in
``taken_write``, and loads ``cfg_rdata`` under
``rst_n && ack_synced && !cfg_ack && !taken_write``, the edge at which
``cfg_ack`` rises for a read. One file serves every configuration. Every
layout was rebuilt from commit ``3fb9b21`` and judged by
``make signoff SIGNOFF_FLAGS=--record``.

Before the layout
-----------------

The bench of commit ``3fb9b21`` resets its requester with the pin, which can
fall at a chosen time inside a ``clk_cfg`` cycle, watches ``cfg_rdata`` in
every cycle, and adds both cases to the ``cfg_reset`` run. On the RTL of
``9b826c6`` both fail.

.. code-block:: text

   cfg_rdata changed from 0000 to 000b in clk_cfg cycle 1079, where cfg_ack is low (rst_cfg_n fell in 1076)
   write to register 6 returned 000b, expected 0000, the data of the last acknowledged read
   cfg_rdata changed from 0000 to 0008 in clk_cfg cycle 1171, where cfg_ack rose for no read (rst_cfg_n fell in 1169)

On the mended RTL the bench passes at 16 and 32 warps, for revision 1 and for
the low-power patch, with coverage at 669 of 669 lines and 238 of 238
branches and 30 of 30 and 20 of 20 mutants caught. The planted fault of
``cfg_rdata`` loaded at a write's acknowledge, regenerated against the new
condition, fails the ``cfg_reset`` run first at the watch ("cfg_rdata changed
from 0000 to 000c ... where cfg_ack rose for no read"). Case 2 rests on the
core side performing the abandoned read, which the bench does not see
inside the block. It is shown only by the RTL before the mend.

The register port's protocol model holds its tag register while the request
register is high, as the RTL does, and passes (188,854 states). The
synthesized netlists change, and ``tests/releases/netlists.sha256`` holds
the new sums.

Revision 1 on the rebuilt base
------------------------------

Synthesis of the mended 32-warp base built ``read_data[0]``'s load enable as
an ``OAI21`` of QN and the enable with a ``NAND2`` of the enable and the true
read value, and the patch stage stopped.

.. code-block:: text

   patch: FAIL read_data[0] loads through OAI21xp5_ASAP7_75t_L, not an OAI22

Commit ``d3e9b71`` recognises both forms and builds each bit's OR in the
polarity of its form. The nearest free spares now route the twelve changed
nets cleanly, so the build names none, and ``eco/rev1/spares.txt`` stays in
the tree for the base of ``9b826c6``.

.. code-block:: text

   patch: bit 0 reads its true value at _081050_/A, enable _044545_
   patch: bit 2 reads its inverted value at _081057_/A2, enable _044545_
   route: 64779 nets held as special wiring (1486751 shapes), 12 to route up to M3
   route: up to M3, 0 routing violations, 0 antenna violations

``make check-layers-rev1`` passed: masks M2, V1, V2, M3, V3, M4, V4, M5, V5 and
M6 changed, none under M2, 0 cells added or removed, 1,064 clock nets equal,
12 signal nets changed (5 new).

Sign-off
--------

The twelve runs went two at a time on 7 cores each after the layouts had
been built, at 34 to 48 minutes a run, against 16 to 24 minutes in run 43.
Ten runs SIGNOFF PASS and the low-power pair SIGNOFF OPEN on its pending
goal alone. The 32-warp base and revision 1 lost 28.2 ps of setup at SS
against run 43 and still pass, which was not traced; the low-power layout
gained 22.7 ps and the compact layout 5.1 ps, and the 800 MHz and ECO
databases lost 13.6 and 15.1 ps, with the flow unchanged. The low-power
layout's standard cells draw 2.5% less than the compact layout's at 1.066 ns
(18.64 against 19.11 mW).

============================  ==========  ================  ==============  ======  ======  ======  ======
Configuration                 Verdict     Setup SS (43)     Hold (43)       Power   Std     Drop    Wall
============================  ==========  ================  ==============  ======  ======  ======  ======
``spree_oc``                  PASS        +150.7 (+164.3)   +9.7 (+9.7)     58.87   16.41   0.81%   2435 s
``spree_oc_eco``              PASS        +148.1 (+163.2)   +10.6 (+10.1)   59.21   16.74   0.82%   2567 s
``spree_oc_938``              PASS        +99.4 (+98.7)     +10.3 (+10.7)   69.38   19.74   0.96%   3082 s
``spree_oc_938_at_800``       PASS        +183.4 (+187.6)   +10.3 (+10.7)   59.26   16.80   0.81%   2874 s
``spree_oc_compact``          PASS        +80.1 (+75.0)     +10.7 (+9.3)    68.75   19.11   0.59%   2462 s
``spree_oc_compact_at_800``   PASS        +175.4 (+159.0)   +10.7 (+9.3)    58.72   16.25   0.50%   2376 s
``spree_oc_w32``              PASS        +68.9 (+97.1)     +9.4 (+9.2)     56.81   17.81   0.51%   2064 s
``spree_oc_w32_at_800``       PASS        +162.9 (+181.1)   +9.4 (+9.2)     48.58   15.26   0.44%   2719 s
``spree_oc_w32_rev1``         PASS        +68.9 (+97.1)     +9.4 (+9.2)     56.81   17.81   0.51%   2394 s
``spree_oc_w32_rev1_at_800``  PASS        +163.5 (+181.1)   +9.4 (+9.2)     48.58   15.26   0.44%   2046 s
``spree_oc_lp``               OPEN (1)    +92.6 (+69.9)     +10.5 (+9.4)    68.27   18.64   0.57%   2321 s
``spree_oc_lp_at_800``        OPEN (1)    +176.6 (+153.9)   +10.5 (+9.4)    58.32   15.86   0.49%   2486 s
============================  ==========  ================  ==============  ======  ======  ======  ======

(1) Open only on the standard-cell power goal, which stands in
``signoff/pending``.

Setup and hold are ps, with run 43's figures in parentheses. Power and
standard-cell power (Std) are mW at TT on the workload. The dispatch rates
(0.7478, 0.7516 and, at 32 warps, 0.7474 and 0.7508) and the latency of 6
cycles are unchanged.

Own checks
----------

The clock report stopped on the changed register count, as it should.

.. code-block:: text

   Error: clock_report.tcl, 79 clock clk_cfg reaches 32 registers, not the level's 31

``taken_write`` adds one ``clk_cfg`` register in every level, and commit
``c80f403`` sets the counts to 32, 35 at 32 warps and 34 in the low-power
layout. With the counts set, the own checks of the 800 MHz, ECO, 32-warp and
revision 1 groups passed, run again by group after the whole runs. Revision
1's views compare with the base's within 1.47 ps (``clk_core`` to
``scan_out[6]``), and its spares leave 41 of 43 islands whole, farthest point
26.99 um. The clock reports give, at SS, a mean register latency of 303.1 ps
and a skew of 33.9 ps in the 800 MHz database, and 292.0 ps and 31.1 ps (1.9
ps over the macros) at 32 warps. The views' delay from ``clk_core`` to
``dispatch_valid`` at SS is 472.2 ps for the ECO database and 450.1 ps at 32
warps and for revision 1.

Not run
-------

All 44 own checks passed, ``clock-report-rev1`` after its count was set.
SLVT shares are 0.24% (800 MHz and ECO) to 0.65% (low-power), the low-power
spare reach 18.06 um. The margins by class and the port timing by group were
not run.
``runs/signoff.csv`` holds run 44's rows for all twelve runs.
The integration notes and the specification outside the register port's
sections keep run 43's figures. No release run on a fresh clone followed.

Documents
---------

The machine that held run 44's databases and reports was replaced before the
documents took its figures, and no layout was built again for them. The
specification, the integration notes and the results and history now give
run 44's figures as this record and ``runs/signoff.csv`` keep them. Where a
document gave a figure that this record does not keep (the clock arrival at
TT and FF and on the grade, compact and low-power layouts, the ECO
database's own clock report, port timing by group, margins by class, the
grade's and compact views' ``clk_core`` to ``dispatch_valid`` delay, each
rail's drop, leakage of the grade and the grade's placed cells), it now says
that the figure was not kept or not run and names the script that measures
it. The macro power of each database is the workload power less the
standard cells' power of the table above, good to 0.01 mW.
