.. ============================================================================
.. 03_macro_seam.rst
.. Seam gap between the two macros of a bank
.. ============================================================================

Run 3: seam gap of the macro pairs
==================================

The two macros of a bank are mirrored about their seam so that their read-data
pins meet there. The macros' M4 pins lie on a 0.048 um pitch and the macro is
975 pitches high, so the seam must be 0.024 um plus a whole number of pitches
for both macros' pins to be on track.

With the least seam of 0.024 um, detailed routing ended with 4 violations of
the wide-M4 spacing rule (0.072 um): the 0.096 um M4 supply straps at the two
macros' facing edges stood 0.024 um apart. The seam is now 0.072 um, which is
0.024 um plus one pitch, so the pins stay on track and the straps stand
0.072 um apart.

=======================  ========  ========
Figure                   0.024 um  0.072 um
=======================  ========  ========
Router violations        4         0
Macro M4 pins on track   all       all
=======================  ========  ========

The floorplan check measures the seam of every pair and the track of every
macro pin.
