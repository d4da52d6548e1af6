.. ============================================================================
.. 10_margins.rst
.. Setup and hold margins by path class
.. ============================================================================

Run 10: margins by class
========================

The whole sign-off run of run 9 (``build/signoff/full``, made from the layout
of commit a4f482f, with the hold repair after routing) was read again to see
where each kind of path stands.
Every endpoint's sign-off row, in both modes at SS, TT and FF, was put in the
class of its worst path by the endpoint and startpoint names and the cell
masters of the routed DEF, and the worst row of each class was kept. The
clock of each register, macro and clock gate was traced through the tree in
the DEF, so that a path between clk_cfg and clk_core counts as a crossing
whatever it ends at. The lines of each path come from sign-off's own path
report where it holds that path (25 of 78), and otherwise from a re-timing of
the one endpoint in openroad with the same DEF, SPEF and constraints. All 51
re-timed endpoints gave sign-off's slack to the report's 0.1 ps.

``python3 scripts/margins_by_class.py build/signoff/full`` redoes all of this
in about four minutes, with two timer sessions of one thread each, and writes
``build/margins/margins.txt`` and ``margins.tsv``. It reads sign-off's figures
and judges none of them. It stops on a missing report and on any line of the
timing table or the path reports that it cannot read, which was seen on a
copy of the run without one hold report, with one unreadable slack, with the
table cut short and with a garbled path line.

The worst slack of each class in functional mode is given below, in ps.

========================  ==========  ========  ========  =======  =======  =======
Class                     Setup SS    Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
========================  ==========  ========  ========  =======  =======  =======
Register to register      +211.7      +516.9    +675.9    +33.8    +19.3    +10.2
Input port to register    +245.6      +327.8    +370.1    +32.4    +21.9    +13.4
Register to output port   +284.6      +360.3    +403.2    +90.6    +58.8    +40.8
Macro read                +701.8 (1)  +902.9    +837.5    +98.5    +121.9   +133.9
Macro write               +174.4      +463.6    +624.6    +131.5   +68.6    +29.9
Clock-gate enable         +152.9      +260.2    +319.7    +205.5   +139.2   +102.5
Register port crossing    +675.3      +856.3    +959.8    n/a      n/a      n/a
========================  ==========  ========  ========  =======  =======  =======

(1) No endpoint's worst setup path at SS starts at a macro, so the figure is
the worst path from the eight macros, re-timed. Hold is not checked across the
two clocks, which every crossing resamples.

In shift mode every setup margin is above 5.4 ns (10 ns clocks, 4 ns port
budgets), and hold is that of functional mode in every class.

The thinnest margins are hold at FF. The register to register one is a scan
link with nothing on it but wire, between chain neighbours on two branches of
one gated clock, whose capture leaf comes later than the launch:

.. code-block:: text

                        0.0190    0.0026    0.1715 ^ u_bank1.g_entry[0].data_value[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.6433    0.0213    0.0343    0.2059 v u_bank1.g_entry[0].data_value[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0215    0.0008    0.2067 v u_bank1.g_entry[0].zero_value$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                        0.0165    0.0032    0.1997 ^ u_bank1.g_entry[0].zero_value$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0060    0.1965   library hold time

The hold repair after routing (run 9) leaves every such link at 12 ps or more
in its own timing, and sign-off reads them up to 1.8 ps lower. The input one
runs from ``alu_wb_data[232]`` through its port buffer and a delay cell into
the ALU bus register. Its minimum input delay of 0 counts from the mean
register arrival (170.8 ps at FF), and that register's clock comes 29 ps
later.

The setup worst of the design is the clock gate of the load buffer's head,
whose enable comes from load_valid. The port buffer at the die edge drives a
wire 126 um long to an OAI21 (remap15127), which drives about 85 um back to
the gate, and the gate's clock arrives 166 ps ahead of the mean register tap
because it sits above its own registers in the tree.

What limits each class and what would be tried next on it is given below.

=======================  =====  ============================================  ========================================
Class                    Check  Limited by                                    Tried next
=======================  =====  ============================================  ========================================
Register to register     Setup  The grant path, 20 cells from the load        Upsize the fanout nodes (an INVx1 drives
                                buffer's fresh_bank[1] to the scoreboard's    16 loads at 137 ps slew), and a later
                                headroom count, which the read grant selects  leaf for the scoreboard's count
                                through nodes of 27 and 17 loads. The         registers
                                capture clock is 49 ps early at SS.
Register to register     Hold   Scan SI wiring, chain neighbours on two       Stitching by clock leaf, which would
                                branches with the capture leaf late, after    take the delay cells off these links
                                the delay cells of run 9
Input port to register   Setup  load_valid's 680 ps budget, then the port     Nothing needed
                                buffer and five gates
Input port to register   Hold   A port buffer and a delay cell behind a zero  Placing the port registers of the ALU
                                minimum delay at the mean arrival, into a     and load ports on earlier clock leaves
                                register clocked 29 ps after that mean
Register to output port  Setup  load_ready's 680 ps budget, reached through   Nothing needed
                                three inverters and the BUFx4 port buffer
                                into 10 fF
Register to output port  Hold   The port buffer alone                         Nothing needed
Macro read               Setup  The macro clock-to-output (240 ps, typical    Nothing needed
                                view) and an INVxp33 at 120 ps slew into
                                fill_data
Macro read               Hold   The macro clock-to-output (196 ps) against    Judge again on a characterized SS view
                                register taps 111 ps later than the macro's
Macro write              Setup  The grant path again, a NOR2x1 driving 21 fF  A buffer at ce_in, and a later macro tap
                                to ce_in (216 ps slew), and the macro clock   traded against the macro write hold
                                112 ps ahead of the launching register
Macro write              Hold   The macro's derated 55 ps hold on wd_in,      Keep, because it bounds any later macro
                                with the macro tap 10 ps ahead at FF          tap
Clock-gate enable        Setup  A long wire through a distant OAI21 and the   Place the OAI21 between port and gate,
                                gate's early clock, behind the port budget    or clone it
Clock-gate enable        Hold   Nothing close, because the gate's clock is    Nothing needed
                                early
Register port crossing   Setup  The address decode of u_cfg_port (INVxp33     Nothing needed
                                drivers with 6 loads) inside the 1250 ps
                                bound
=======================  =====  ============================================  ========================================

Sign-off lists only the worst path of each endpoint, so a class is seen only
at the endpoints where it is the worst, and a path hidden behind a worse one
at the same endpoint is not counted. Figures that touch the macros rest on
their typical-only Liberty and are estimates. The whole record is redone on a later sign-off
run by the same command.
