.. ============================================================================
.. 39_power_trials.rst
.. Trials of the low-power layout against the breakdown
.. ============================================================================

Run 39: trials of the low-power layout
======================================

Each trial was a whole layout of the ``lp`` outline (the compact core and
pins with the spare islands), routed with hold repaired, judged by
sign-off's power check alone at 1.066 ns on the compact configuration with
its layout and synthesis replaced (``-D layout=... -D synth=...``). The flow
took about 4 minutes a layout and the power check about 4.5 minutes, on 6 and
4 threads, two or three trials side by side. The trials are listed below.
Setup is the flow's own worst slack at SS after hold repair on the extracted
wires. On the layout taken, the flow read +63.5 ps and sign-off +54.1 ps.

=====  ==========================================  =========  ======  ======  =====  ========  ======
Trial  Change                                      Std cells  Clock   Seq.    Comb.  Setup     Cells
=====  ==========================================  =========  ======  ======  =====  ========  ======
       compact layout (run 38)                     19.366     2.308   6.498   10.560  +95.6    63,017
t0     spare islands, frozen RTL                   19.659     2.323   6.510   10.826  +61.5    64,984
t1     t0, cells made smaller above 150 ps         n.m.       n.m.    n.m.    n.m.    +33.8    64,914
t2     slot inputs held by next collector          19.881     2.360   6.737   10.784  +70.9    63,598
t3     t2, clock leaves at 50 ps                   19.768     2.203   6.740   10.825  +63.2    63,669
t4     slot inputs held by the slot's write,       18.521     2.233   6.098   10.190  +96.9    63,928
       entries fed by writes to their bank
t5     t4, clock leaves at 50 ps                   18.637     2.107   6.114   10.416  +104.1   64,570
t6     t4, each macro's write data held            18.586     2.343   6.131   10.112  +56.6    68,704
t7     t6, gates on register values and window     18.685     2.426   5.998   10.262  +80.6    67,468
t9     t4, placement and repair priced by power    18.570     2.342   6.178   10.050  +62.4    65,846
=====  ==========================================  =========  ======  ======  =====  ========  ======

Figures are mW at TT on the workload, n.m. not measured. The macros drew
49.63 to 49.64 mW in every trial.

Findings
--------

The spare islands alone moved the standard cells from 19.37 to 19.66 mW, of
which the spares draw 0.05 mW. Their 40 registers pull the root of the tree
to every island, and the rest is the spread of one layout to the next, so a
difference under about 0.3 mW was not taken as a gain. The islands also cost
about 34 ps of the flow's setup, on the path from ``load_valid`` to the load
buffer's gate enables, which the deeper tree reaches later.

Holding each slot input at zero unless the slot is written, and feeding each
write queue entry only with writes to its bank, gained 1.14 mW (t4 against
t0). The entries' registers fell from 0.853 to 0.555 mW, the repair buffers
by 0.33 mW and the slots' registers by 0.08 mW. Holding the inputs with the
collector that a grant would take (t2) lost 0.22 mW, because that collector
changes in most cycles.

Holding each macro's write data at zero unless a write would go to it (t6)
cut the other logic by 0.66 mW, but its 2,048 gates and their buffers added
0.52 mW of repair buffers and 0.10 mW of hold cells, with 4,776 more cells.
The gates on the register values and window totals (t7) cut the ungated
registers by 0.086 mW. Clock leaves at 50 ps (t3, t5) cut the tree by 0.13 to
0.16 mW, but the registers' internal power rose with the slower edges. The
router's power pricing of placement and repair, from a dump of the workload's
ports, gave nothing measurable (t9). Making cells smaller wherever setup
allowed (t1) took the flow's setup from +61.5 to +33.8 ps, and was dropped on
that alone.

The layout taken is t4 with the gates of t7 (run 40). The target needed
2.9 mW, and the changes that the breakdown pointed to gave about 1.2 mW. The
rest is data that the block must move (the bank output registers to fifteen
slots, the ALU bus to sixteen entries, 768 bits of dispatch data to the
ports), the port buffers fed by the bench's random port data, and the clock
tree.
