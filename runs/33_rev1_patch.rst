.. ============================================================================
.. 33_rev1_patch.rst
.. Revision 1 patch from spares and metal-only route
.. ============================================================================

Run 33: metal revision 1, patch and layout
==========================================

Revision 1 of the 32-warp derivative reads ``IDENT`` = 5 at address 6 and
``REVISION`` = 1 at address 7 (specification, Section 22). Its layout was
patched from release 1.4's routed database, rebuilt by ``make finish-w32``,
with ``make rev1-layout`` into ``build/rev1``. Its synthesized netlist is the
resynthesis of the patched RTL (``make synth-rev1``).

Derivation
----------

In release 1.4's netlist each bit of ``read_data`` loads through an
``OAI22xp5`` in front of its D pin. A1 takes the inverted load enable
(``_043671_``, a performed read), B1 and B2 the register's own QN and the
enable, and A2 the inverted read value. The resynthesis of the patched RTL
keeps exactly that multiplexer for bits 0 and 2 and changes only the cone
of the read value, so the patch changes only what reaches A2. The enable is
untouched.

The read values are computed beside the window and budget registers, near
(38, 168) um, and repair carried them to the multiplexers beside the port,
near (5, 115) um, through a buffer (bit 0) and an inverter pair (bit 2).

First attempt
-------------

The first patch changed the net at A2 itself. Bit 0's net there is the repair
buffer's output, routed 80 um down the gap beside bank 0's macro on M4 to
M6. Routing it again with the other changed nets (top layer M3, no
violation) took its old wiring off the upper layers, and the layer
comparison listed ten masks:

.. code-block:: text

   masks changed               M2 V1 V2 M3 V3 M4 V4 M5 V5 M6

Second attempt
--------------

The patch stage now traces each bit's data leg back from A2 through buffers
and inverter pairs, and enters it at the gate's end, where the gate's own
short net meets the first repair cell. Every repair wire stays as routed. The
decode of the address, from the port registers' QN, is the one wire that now
runs from the port to the read logic (about 90 um on M2 and M3).

.. code-block:: text

   patch: enable _043671_, multiplexers _079297_ and _079311_
   patch: bit 0 enters its data leg at rebuffer10850/A
   patch: bit 2 enters its data leg at rebuffer4343/A
   patch: 731 spare cells
   patch: 5 spares used, 10 tie pins cut, 12 nets to route
   route: 63075 nets held as special wiring (1484255 shapes), 12 to route up to M3
   route: up to M3, 0 routing violations, 0 antenna violations
   splice: 12 nets spliced into build/rev1/spliced.def

.. image:: spree_oc_w32_rev1_patch.png
   :width: 340
   :alt: Changed nets of revision 1, highlighted, along the east edge of bank 0's macro

The picture (``make rev1-picture``, from ``eco/rev1/picture.tcl``) shows the
changed nets highlighted, from 0 to 48 um in x and 105 to 180 um in y: the
decode and the address bit 0 leave the port at the lower left and run up the
gap beside bank 0's macro to the read logic at the top.

Each spare is the free one of its type nearest to what it joins, estimated
as the sum of distances to the nearest cell of each net that it reads and of
the pin that it drives.

=========  =======  ==========================  ==================
Function   Cell     Spare                       Estimated wire um
=========  =======  ==========================  ==================
decode     NOR2x1   spare_c0_r06_nor2x1_1       19.44
bit0_in    INVx2    spare_c2_r09a_invx2_2       6.83
bit0_out   NOR2x1   spare_c2_r09a_nor2x1_0      98.90
bit2_in    INVx2    spare_c2_r09a_invx2_3       4.67
bit2_out   AOI22x1  spare_c2_r09a_aoi22x1_0     100.63
=========  =======  ==========================  ==================

The twelve nets routed again are the five new ones, the three address QN
nets, the two gate nets that now feed the inverters, and the tie nets of the
two islands. Every other net was held as special wiring in the scratch
session, and the first top layer tried, M3, routed them with no violation
and no antenna.

Layers and clocks
-----------------

``make check-layers-rev1`` compared the two layouts:

.. code-block:: text

   cell references             135396 base, 135396 revision, 0 added, 0 removed
   cell layouts                178 compared, 178 equal
   masks changed               M2 V1 V2 M3
   masks changed under M2      none
   shapes changed, mask equal  M1
   pin and label layers        equal
   DEF header and sections     equal: header NONDEFAULTRULES REGIONS COMPONENTS PINS SPECIALNETS GROUPS
   clock nets                  873 compared (873 USE CLOCK, 632 on clock pins, 0 more upstream of clock buffers), 873 equal
   signal nets changed         12 (5 new, 0 gone) of 63097
   PASS

The M1 shapes that changed are the landing pads of the V1 vias, inside the
cell pins, and the M1 mask is unchanged. The revision therefore needs four
new masks, against ten in the first attempt.

=========================  ===============  ===============
Figure                     First attempt    Second attempt
=========================  ===============  ===============
Masks changed              10 (M2 to M6)    4 (V1 to M3)
Nets routed again          11               12
Islands used               1                2
Top layer of new wiring    M3               M3
=========================  ===============  ===============

Spares and timing near the patch
--------------------------------

``make check-floorplan-rev1`` counted the used spares and the reach of the
islands still whole:

.. code-block:: text

   spare_used                   5 of 731
   spare_used_types             AOI22x1_ASAP7_75t_L=1 INVx2_ASAP7_75t_L=2 NOR2x1_ASAP7_75t_L=2
   spare_islands_whole          41 of 43, used spares in spare_c0_r06 spare_c2_r09a
   spare_farthest_um            26.61 at 15.08 116.77 from a whole island, not held to 20.0 um
   PASS

Both used islands keep most of their cells free, so a later change near them
still has spares within the 20 um reach.

The patch stage's finish session timed the paths through each changed net on
its own extraction (``build/rev1/near_patch.txt``), in ps:

========================  ============  ============
Net                       Hold at FF    Setup at SS
========================  ============  ============
``rev1_decode``           none (1)      +715.2
``rev1_bit0_out``         +76.6         +535.8
``rev1_bit2_out``         +85.2         +494.8
address bit 2 QN          +41.3         +541.8
address bit 1 QN          +42.1         +501.1
address bit 0 QN          +64.7         +494.8
========================  ============  ============

(1) The decode starts in ``clk_cfg`` and ends in ``clk_core``, whose crossing
has no hold check.

Checks
------

The patch stage's failing cases (``make rev1-patch-cases``) ran on the placed
32-warp database. They refused a missing spare, an ``INVx2`` named for a
``NOR2x1``, and the spares that the stage itself had used in the database
that it had just patched. Sign-off's logic checks passed on both attempts:
frozen 7 of 7, with cells added, removed, resized and moved all 0 and 11
nets rerouted in the first attempt, 12 in the second, equiv 6 of 6 (141 s
on the first), crossings and structure. The whole runs are run 35.

Not checked here: the masks of a patch that kept the address nets' old
wiring and added only the new branches, which the router can't do on a net
that it routes whole.
