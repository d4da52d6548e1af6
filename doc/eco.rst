.. ============================================================================
.. eco.rst
.. Kit update and the ECO that applies it
.. ============================================================================

================================
Spree-OC Kit-Update ECO
================================

1. Kit update
=============

The foundry's late release of the ASAP7 kit bans two classes of cells and
raises the wire capacitance of M2 to M5 by 10%. The block takes it as an ECO
on the frozen routed layout, as the Spree-OC specification, Section 15,
requires. The frozen RTL, constraints and flow stay as they are, and
``make finish`` still rebuilds the frozen layout that the ECO starts from.

``make kit-update`` (``scripts/kit_update.py``) writes the update under
``build/kit/`` from the installed platform. Nothing of the kit is committed.
The files written are listed below.

=========================  ====================================================
File                       Content
=========================  ====================================================
``lib/*.lib[.gz]``         Liberty of SS, TT and FF for the SEQ, INVBUF, SIMPLE,
                           AO and OA libraries of LVT, SLVT and RVT, each banned
                           cell marked ``dont_use``, and the register file
                           macro's view
``libs_SS.txt`` and so on  the Liberty files of each corner
``banned.txt``             class and name of every banned cell
``replacements.tsv``       what takes the place of each banned cell
``setRC.tcl``              the router's layer RC, M2 to M5 capacitance raised
``rcx_patterns.rules``     extraction rules, M2 to M5 capacitance raised
=========================  ====================================================

1.1 Banned cells
----------------

The banned cells are found in the Liberty, not listed by hand. A cell of an
SLVT library is banned if it holds a flip-flop, a latch or an integrated clock
gate. Clock gates are banned with the latches, because each holds a latch and
has the same hold exposure at FF. The lowest drive of each AOI and OAI family
is banned in every flavour. The family is read from the cell name, its drive
from the name's suffix (xp33 is 0.33), and the script stops if the members of
a family differ in function. The classes are listed below.

=====================  =====  ===============================================
Class                  Cells  Examples
=====================  =====  ===============================================
``slvt_flop``          17     DFFHQNx1, SDFHx1, DFFASRHQNx1 (SLVT)
``slvt_latch``         6      DHLx1, DLLx1 (SLVT)
``slvt_clock_gate``    10     ICGx1, ICGx2p67DC (SLVT)
``weakest_aoi``        42     AOI21xp33, AOI211xp5, AOI333xp33 (each flavour)
``weakest_oai``        42     OAI21xp33, OAI211xp5, OAI333xp33 (each flavour)
=====================  =====  ===============================================

Of the 28 AOI and OAI families, 20 have a single drive and are banned whole.
The banned cells stay in the update's Liberty, each marked ``dont_use``, so
that synthesis and every repair step pass them over. Removing them would also
stop a banned cell at sign-off, but sign-off reads the frozen start with the
update's Liberty too. A start that held a banned cell then failed to link, and
the frozen comparison of a start with eight planted banned cells read 6,037
changed cells where eight had been swapped. That the result holds no banned
cell is therefore the own check of Section 4.

1.2 Replacements
----------------

Each banned cell has one replacement, chosen in the order below and proved in
the script against the banned cell's function, row by row of the truth table.

1. A sequential cell takes its LVT twin of the same name and pins, which has
   the same footprint.
2. A gate takes an allowed gate of the same function and flavour and the same
   footprint (AOI21xp33 to AOI21xp5), or else the next drive up (AOI31xp33 to
   AOI31xp67).
3. A gate whose family has no other drive is rebuilt from allowed gates of its
   flavour: its non-inverting twin and an inverter (AOI222xp33 to AO222x2 and
   INVx1), or, where the kit has no twin, one AND or OR gate for each group of
   inputs and a NOR or NAND (AOI311xp33 to AND3x1 and NOR3xp33).

A rebuilt cell therefore counts as two to four changed instances.

1.3 Wire capacitance
--------------------

In the extraction rules, the coupling and fringe capacitance of every table of
M2 to M5 is multiplied by 1.1, and every other figure, resistance included, is
copied unchanged. The script checks both, and stops with a message and a
non-zero exit if a table is short or any of M2 to M5 lacks its capacitance or
resistance tables. The router's layer RC takes the same factor on the
capacitance of M2 to M5. Its averaged wire values stay as the kit gives them,
because every timing figure of the ECO comes from extraction.

2. ECO stage
============

``make eco`` runs ``eco/eco.tcl`` in the router, with six threads, on the DEF
of the frozen routed layout. The make variable ``ECO_START_DIR`` (default
``build/flow/final``) names its folder. The stage reruns when its inputs
change by content, as the flow's stages do. It reads the update's Liberty in
place of the kit's, the same constraints of both modes with the clock tree
marked as built, and the flow's settings. The steps are listed below.

1. Every instance of a banned master is found by query and replaced as
   Section 1.2 gives. The stage stops if a banned cell has no replacement or
   is left after the step.
2. The layout is extracted with the kit's rules, then with the update's, and
   both modes are timed at SS and FF each time.
3. Slew and load misses are repaired, then setup to 25 ps at SS by sizing
   alone and, for what is left, with buffers, then hold to 10 ps at FF with
   delay cells. Each step runs only where its target is missed.
4. Cells that kept their master and place are locked, and the detailed
   placer legalizes the new and resized cells alone.
5. The wires of every net on a new, resized or moved cell are removed, the
   incremental global route is closed, fill is put back, supplies are
   connected, and the detailed router routes the open nets.
6. The DEF is written, the layout is extracted again with the update's rules
   and both modes are timed. ``make eco`` then merges the GDS.

The macros, pins, power grid and outline are not edited by any step. The
results lie in ``build/eco/``, and the reports listed below in
``build/eco/reports/``.

================  ==============================================================
Report            Content
================  ==============================================================
``timing.txt``    worst setup and hold slack of each mode at SS and FF, on the
                  old and the new capacitance before repair and after it
``limits.txt``    slew and load misses at the same three points
``banned.txt``    banned cells found, with their class and replacement
``changes.txt``   changed instances by class, and their share of the start
================  ==============================================================

3. Sign-off configuration
=========================

``signoff/spree_oc_eco.toml`` includes the specification's locked limits and
copies the design, modes, macro, scan, crossing, structure and power entries
of the block's own configuration. Its differences are listed below.

==================  ============================================================
Entry               Setting
==================  ============================================================
Files               the ECO's DEF and GDS, and the frozen synthesized netlist
Corners             SS, TT and FF with the update's Liberty and extraction rules
Frozen              start at the frozen layout's database as the frozen
                    design's whole sign-off run wrote it, keeping ports, logic,
                    clock tree, placement, pins, pin order and outline
Goal                at most 4% of the start's cells added, removed, resized or
                    moved
==================  ============================================================

The goal is a formula on sign-off's own counts of the frozen check, which leave
fill and taps out. A rebuilt banned cell is a removed start cell, which the
placement item of the frozen check fails, and a swapped SLVT clock gate is a
changed cell of the clock tree, which its clock_tree item fails (seen on a
start with one planted). Such cells must then be listed under ``except`` with
their reason. Where the ECO has nothing to change, its DEF equals the frozen DEF byte for
byte, and sign-off does not take a start that is the same file as the final
layout. The start is therefore the database that the frozen design's whole
sign-off run writes from the frozen DEF, which holds the same cells, places,
pins and wires, and ``make signoff`` runs that sign-off first. A whole run of
this configuration is ``make eco-signoff-run``. ``make eco-signoff`` runs only
the timing, frozen, placement, routing, bench and goals checks, for trials.
The bench run is included because the locked goals read its figures.

4. Own checks
=============

Two properties have no sign-off figure and are held by checks of the project.
Each was seen to fail on a planted fault, as listed below.

=====================  ================================  =========================
Check                  Holds                             Planted fault
=====================  ================================  =========================
Banned cells           no component of a banned master   an SLVT flop, a weakest
                       in the ECO's DEF                  AOI (``banned_flop``,
                                                         ``banned_aoi``)
Power grid             every special wire and via of     one M5 strap moved
                       the start's DEF, none added       (``moved_strap``)
Kit-update rules       every table read, M2 to M5 found  rules without M3
                                                         (``rules_without_m3``)
=====================  ================================  =========================

``make eco-checks`` runs the first two on the ECO's layout, and
``make eco-check-cases`` and ``make kit-update-cases`` show each check
passing its clean case and failing its faults. The cases lie in
``tests/cases/eco/``.
