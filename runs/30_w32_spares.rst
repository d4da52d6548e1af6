.. ============================================================================
.. 30_w32_spares.rst
.. Spare cell islands and the output register fence
.. ============================================================================

Run 30: spare cells in the 32-warp derivative
=============================================

The 32-warp derivative was built again with spare cell islands in its base
layers (``make finish-w32``, ``build/flow_w32``). The islands are placed by
``flow/spares.tcl``, which the placement stage sources ahead of global
placement whenever the outline's settings ask for spares. The outline, pins,
macros, grid and synthesized netlist are those of run 26: the synthesized
netlist equals release 1.3's byte for byte, and the pin-order check passed on
the placed layout. The specification, Section 21, gives the mix, the reach
and the grid.

Islands
-------

The first build kept each island 12 um of wire from the point of the rows
nearest each pin, where run 26 had placed the port buffers up to 10 um deep
along the north and south edges. The floorplan check then failed:

.. code-block:: text

   spare_farthest_um            24.06 at 108.22 1.21
   FAIL spares: the point 108.22 1.21 of the rows is 24.06 um from the nearest island, over 20.0 um

The point is the channel's south-east corner, with the load pins to the west
and the east pins above it. A 12 um keep-out on both sides leaves no place for
an island within 20 um of it. The keep-out was set to 8 um, and each tile
whose rows are still beyond the reach now takes its next island as near its
farthest point as fits, instead of at its centre. The second build passed:

.. code-block:: text

   spares: island of 17 cells, 3 rows of 42 sites, 2.268 x 0.810 um
   spares: 8 x 11 tiles of 17.928 x 18.262 um
   spares: 43 islands, 731 cells
   spare_islands                43
   spare_farthest_um            18.28 at 37.37 57.64
   scan_chains                  1626 1627 1627 1627 1627 1627 1627 1627 34
   PASS

Of the 43 islands, 28 stand on the checkerboard and 15 were added near the
macros and the pins. Three islands in the west gap, near the register port,
are clocked by ``clk_cfg``. The floorplan check's case with the island
nearest the die's centre taken out fails at 33.14 um from the nearest island.

Output register fence
---------------------

Run 24 kept the fence in front of each read field on the plan's reason
alone, although it cost 21 ps of routed setup there. The revision was
therefore built twice from the same islands, with the fence and without it
(``FLOW_FENCE=off``, in ``build/flow_w32_nofence``). Both hold 43 islands.
Without the fences, which no island may enter, 10 of them stood nearer their
tile centres, and the farthest point of the rows was 17.13 um from an island.
The figures below are the flow's own timing, at SS for setup and
FF for hold, and the workload power of sign-off's power check at TT.

==============================  ===============  ===============
Stage                           Fence            No fence
==============================  ===============  ===============
Placement, setup                +156.0 ps        +170.6 ps
Clock tree, setup / hold        +39.1 / +9.7 ps  +59.2 / +5.2 ps
Global route, setup / hold      +85.1 / +10.0    +40.9 / +10.0
Routed and extracted, setup /   +104.1 / +11.6   +70.3 / +12.0
hold
Read data wire (1,024 nets)     16,166 um        23,043 um
Signal wire                     681,683 um       681,112 um
Router violations               0                0
Workload power at TT            56.98 mW         57.05 mW
==============================  ===============  ===============

Without the fence the placer again drew the output registers toward the gap
between a column's macros, and each bank's 256 read wires grew by 43% on
average. The lead without the fence at placement and after the clock tree
was lost once the wires were routed, and the fenced layout kept 34 ps more
setup after routing and took 0.07 mW less on the workload (the fenced
figure is run 31's). The fence therefore stays, with this measurement as its
reason (the specification, Section 20.4).

The first global routing of the fenced layout left one M5 edge one track
over its adjusted capacity, with tracks free (at 90.1, 88.9 um), where run 26
had none, and detailed routing ended with no violation.

Unchecked here
--------------

The no-fence layout was not given a whole sign-off run; only its power was
read by sign-off's power check (``--only power``).
