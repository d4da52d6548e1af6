.. ============================================================================
.. 13_baseline_938.rst
.. The released 800 MHz ECO database at the 937.5 MHz constraints
.. ============================================================================

Run 13: cost of the 937.5 MHz grade
===================================

Before any change for the new grade, the released ECO database of the 800 MHz
grade (run 11, the layout of release 1.0) was judged at the 937.5 MHz grade's
constraints, timing only:

::

   signoff run signoff/spree_oc_938.toml --only timing -j 8 --out build/signoff/base_938 \
       -D synth=build/flow/synth -D layout=build/eco

(``make baseline-938`` runs the same, into ``build/signoff/baseline_938``.)
The corners are the kit update's, as for the grade itself. The margins by
class then came from ``make margins`` on that folder (``scripts/
margins_by_class.py``, 3 minutes).

Result: the ``slack`` check failed on setup at SS in the ``func`` mode, by
24.7 ps at worst, with 11 of 28,082 endpoints missing and 170 ps missed in
all. Hold, the ``shift`` mode and the other timing checks (``corners``,
``parasitics``, ``electrical``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``) passed. Hold stayed at +10.4 ps at FF, as at 800 MHz, because
the minimum delays do not change with the period.

The worst slack of each class in the ``func`` mode, in ps:

=======================  ===========================  ========================
Class                    Setup SS / TT / FF           Hold SS / TT / FF
=======================  ===========================  ========================
Register to register     +15.2 / +324.7 / +484.9      +33.9 / +19.3 / +10.4
Input port to register   +160.8 / +242.4 / +285.3     +34.4 / +23.9 / +13.0
Register to output port  +195.5 / +273.8 / +317.3     +89.8 / +59.1 / +40.8
Macro read               (+502.1) / +715.1 / +645.7   +97.8 / +121.4 / +133.6
Macro write              **-24.7** / +267.7 / +432.3  +134.7 / +71.4 / +32.1
Clock-gate enable        **-10.0** / +174.2 / +234.4  +208.9 / +141.7 / +104.2
Register port crossing   +471.2 / +659.0 / +766.6     not checked
=======================  ===========================  ========================

The figure in parentheses is an own re-timing of the whole class, which no
endpoint's worst path falls in.

The 11 misses all start at the load buffer's bank fields:

- 10 are macro writes from ``u_load_buffer.fresh_bank[1]`` to the address
  and ``ce_in`` pins of five macros (banks 0, 2 and 3), from -24.7 to
  -2.4 ps. The path leaves a flop with a fanout of 16 through a node of 17
  loads, and reaches the macro pins through an OR5 that drives 7 loads. The
  same start gives the worst register-to-register path, to the scoreboard's
  ``headroom[5]``, at +15.2 ps.
- 1 is the clock-gate enable of the issue buffer's head (``u_gate_head``)
  from ``u_load_buffer.second_bank[1]``, at -10.0 ps, through an SLVT
  A2O1A1 that drives 10 fF.

These are the limiters that run 10 named at 800 MHz (the grant path through
the load buffer's bank fields, the macro's ``ce_in`` and a clock-gate enable
at the head of a buffer). The macro read into ``fill_data`` keeps over 500 ps
at SS, because the port budgets that shrink with the period do not touch it.

The cost of the grade is therefore small: 25 ps on one cone of the load
buffer and 10 ps on one clock-gate enable, on a layout that was placed and
repaired for a period 184 ps longer. Every other class keeps 15 ps or more.
The grade was built from synthesis on at the new period with the flow as it
stands (run 14), before any layout means or RTL change were tried.

The re-timing of the classes whose paths sign-off's reports leave out first
ran in the router's timer. It read two port paths at FF 16 to 17 ps below
sign-off, so the re-timing runs in openroad with sign-off's own library list
(``tools/README.rst``, Section 3).
