.. ============================================================================
.. 01_trial_synthesis.rst
.. First synthesis, cell count and collector count
.. ============================================================================

Run 1: first synthesis and the collector count
==============================================

The full RTL was synthesized at the slow corner with the flow's settings
(registers kept, scan-less flops with a scan twin, SLVT kept out of sequential
cells, the lowest drive of every AOI and OAI family barred). The estimate
before layout uses ideal clocks and a fan-out wire model.

=============  ======  =========  ======================
COLLECTORS     Cells   Registers  Rate (reference model)
=============  ======  =========  ======================
3              36,696  11,030     0.589
4              40,749  11,896     0.695 to 0.701
5              47,520  12,725     0.749
=============  ======  =========  ======================

The counts for 3 and 4 collectors come from a synthesis without the kept
registers and barred cells, so they are about 7% low against the row for 5.
The rates are the reference model's (mixed workload, WINDOW 13, BUDGET 7,
mean of three seeds).

Only 5 collectors reach the required 0.7 with margin, so COLLECTORS = 5. It
also comes nearest the estimated 50,000 cells of the counts that reach the rate.
After layout the block holds about 60,000 cells, above the estimate, and
nothing was added or removed to move the count.

The worst setup slack by the synthesis estimate was -181 ps, with a TNS of
-34.7 ns, on three groups of paths:

- the grant path from ``u_cfg_registers.window`` (fan-out 18) through the
  window compares into ``u_scoreboard.count``,
- the issue buffer, whose pop fanned out to the load multiplexers of 70 entry
  bits,
- ``load_valid`` into ``u_load_buffer.head_age`` through nine cells.

The RTL was changed: the window decodes are registered beside WINDOW, the
window count is kept as registered terms whose update candidates are formed
ahead of the grant, the issue buffer's entries sit behind clock gates that the
pop enables, and every input goes straight into its port register. The
estimate then read -130 to -225 ps between runs, TNS -4.5 to -17 ns, and the
placed design met timing with +293 ps (run 5).
