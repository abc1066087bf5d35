===============================================================================
Top run 15 and shorter revision run 16: row ends, early ingress, gate enables
===============================================================================

1. Inputs
=========

Run 15 of the top (``build/top15``) and run 16 of the shorter revision
(``build/short15``) were both made by make from empty folders, side by
side, the base on 8 threads and the shorter revision on 6. The base's
synthesis, floorplan, placement and tree ran with the scripts of commit
bb46261, and every stage from the global route on with those of commit
6e9a52e, which changed only the ECO script before any ECO pass had
started. The shorter revision starts from the base's floorplan, as make
has it::

    make top-place top-final TOP_OUT=build/top15 LANE_OUT=build/lane5 \
      TOP_LANE_LEF=build/lane5v/rxdec_lane.lef TOP_LANE_SLOW=build/lane5v/rxdec_lane_SS.lib \
      TOP_LANE_FAST=build/lane5v/rxdec_lane_FF.lib TOP_LANE_GDS=build/lane5v/6_final.gds
    make top-short-place top-short TOP_OUT=build/top15 TOP_SHORT_OUT=build/short15 (same lane views)

The lane is the fifth lane run (``build/lane5``, SIGNOFF PASS in
``build/signoff/lane5b``), read through copies of its views.

2. Tree buffers at the rows' macro ends
=======================================

Run 13's static drop peaked at 1.30% on VDD at ``wire19305``, a BUFx16f of
the tree's long-wire repair at (126.954, 158.76) um. The rows beside the
third flow memory start at x = 126.846 um, 2 um clear of its east edge.
The nearest M5 pair stands at x = 126.600 (VSS) and 126.792 um (VDD),
so the VSS strap misses the rails and the VDD strap overlaps them by
66 nm, too little for a via stack: the layout held only M5 to M6 vias
there, and no M2 to M5 via. The first cells of those rows draw their
current along the M1 and M2 rails from the next strap at 132.192 um, one
side only, where a cell in the middle of a row is fed from both sides at
most 2.7 um away.

The tree now moves each of its buffers that stands within one strap pitch
(5.4 um) of a row end beside a macro inward by that pitch, before the
stage's last legalisation (``keep_tree_off_row_ends`` in the tree script).
Tried on run 13's final layout, the rule took 194 buffers. In run 15 it
moved 16 and in run 16 nine, since the tree script had already moved
many of them for its own reasons by then.

3. Early ingress registers
==========================

Run 14's port register skew was 50.2 ps at SS against 44.4 ps: the worst,
``u_parse.buf_data[0][31]_reg``, stood 50 ps before the mean. The tree
holds the ingress registers 20 ps before the mean and padded only those
over 20 ps before that target; they stood 39.4 ps before the mean on
placement parasitics, inside the band, and 10 ps further on the routed
clock. A port register more than 30 ps before the mean now gets at least
one pad, whatever its target::

    run 14  early port registers: 0 leaves, 0 pads
    run 16  early port registers: 41 leaves, 41 pads
            port registers of clk at slow: 771, mean of all registers 556.5 ps, worst 40.5 ps off

4. Clock gate enables in SLVT
=============================

Run 14's one setup miss was the enable of the parser's clock gate
``_94099_``: ``in_tvalid`` arrives 360 ps after the registers' mean and
the gate's clock 259 ps before it, so the enable logic had 194 ps. The
gates are RVT, whose enable setup at SS is about 57 ps, against about
36 ps in SLVT. The ECO now gives a gate whose enable misses setup its SLVT
twin, which shares the footprint and needs no new routing, and keeps the
swap only where the enable's slack gains, the worst setup slack does not
fall and the worst hold at both corners holds. A trial on run 14's second
ECO input::

    gate _94099_ to SLVT: enable slack -24.2 to -7.4 ps, worst hold -1.1 to -1.1 ps, kept
    gate _94084_ to SLVT: enable slack -9.6 to 7.1 ps, worst hold -1.1 to -1.1 ps, kept
    gate _94098_ to SLVT: enable slack -7.1 to 9.4 ps, worst hold -1.1 to -1.1 ps, kept
    gate _94097_ to SLVT: enable slack -1.5 to 14.3 ps, worst hold -1.1 to -1.1 ps, kept

The first version kept the timing paths across the swaps, and the timer
freed them with the first swap: the session stopped on signal 11 in
``sta::Properties::getProperty``. The endpoints are now read before the
first swap.

5. Stages
=========

Both runs met their trees' port targets and routed globally without
overflow. The next table gives the flow's figures at SS on the stage's own
parasitics; the flow reads the control clock's paths with both corners
loaded, which misjudges them, so the ECO figures also name the worst path
of ``clk``.

=================== ==================================== ====================================
Stage               run 15 (base)                        run 16 (shorter revision)
=================== ==================================== ====================================
placement           -64.7 ps (``rst_n``), 58,388 cells   -11.8 ps, 56,850 cells
tree, port registers 772, worst 27.5 ps from the mean,   771, worst 40.5 ps, 41 early leaves
                    no early leaf padded                 padded
tree, after repair  -162.3 ps, hold -20.6 ps at FF       -138.2 ps, hold -26.1 ps at FF
global route        -94.9 ps (``merge_rst_n_reg`` into   -113.6 ps, hold -17.6 ps, no overflow
                    gate enables), hold -6.7 ps, no
                    overflow
first ECO pass      -54.6 to -31.5 ps (the rest a        -37.4 to -15.7 ps, hold -5.1 ps at FF
                    control clock path), hold 10.0 ps
second ECO pass     -34.5 ps, no change                  -58.9 to -22.8 ps
final, ``clk``      -13.2 ps, 6 endpoints, all from      -16.0 ps, 3 endpoints, all from
                    ``merge_rst_n_reg``                  ``in_tvalid`` into gate enables
=================== ==================================== ====================================

The first ECO pass of run 15 put eight gates into SLVT (``_94096_`` from
-54.6 to -33.8 ps, ``_94102_`` from -46.8 to -29.6 ps). In the first build
of the passes, the SLVT recovery later in the same pass took them to LVT,
since it judged each cell by the slack at its output, which for a gate is
a clock: that build's final stage read -4.0 ps at ``_94102_``. The recovery
now leaves every cell that drives a clock net alone (commit c231fcb), and
the setup rounds go on while total slack still gains, since the worst
path was a control clock path that no round moves. Both ECO passes of both
runs were then made again from their detailed routes.

6. Late launch stage
====================

After both passes, run 15's six failing ``clk`` endpoints (-13.2 ps) all
started at ``merge_rst_n_reg``, the register that takes ``rst_n`` for the
merge. It is a port register, so the tree had padded its leaf (five pads
and a lift pad, 521 ps against a mean of 506 ps at SS), and its reset
fans out through nine buffers to gate enables and reset inputs in the
east. A new stage after the second pass (``flow/pnr/eco_launch.tcl``,
commits b5acb71 and d33dc4d) moves such a register's clock pin from its
leaf buffer's output to its input, keeps the move where the failing
endpoints gain, total slack does not fall and the register stays within
40 ps of the mean at both corners, repairs hold after it, and routes the
edits through the ECO's route script in a session of its own::

    failing endpoints at SS: 6, 6 of them from 1 registers
    merge_rst_n_reg from clknet_leaf_71_clk to clkbuf_leaf_71_clk_lift0_pad0_clk: failing endpoints -13.2 to 15.6 ps,
      total -140.4 to -92.6 ps, hold 10.0 to -4.6 ps, 39.9 ps off the mean, kept
    registers moved: 1
    hold repair: worst hold -4.6 to 3.3 ps, setup of the failing endpoints 15.6 ps

The first version also required hold to hold, and undid this move. In the
shorter revision the three failing endpoints start at ``in_tvalid``, an
input port, so the stage moved nothing there (its report counts the port
as one start, though it is not a register).

7. Sign-off of run 15 (base)
============================

::

    signoff run signoff/rxdec_top.toml -D top=build/top15 -D lane=build/lane5 -j 8 --record --out build/signoff/top15

    PASS  slack        36 of 36 items passed
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row rxdec_top:clocks: remove the row
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.2879 % (at most 1), 9.01 mV at wire19305 (127.548, 159.03)
            fail drop/VSS: 1.2444 % (at most 1), 8.71 mV at wire19305 (127.548, 158.76)
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL rxdec_top (not signed off): 28 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, record

Setup, hold, slew, the clock pin slew and the port register skew all pass,
and so do DRC, LVS, routing, the grid, equivalence and gate-level
simulation. The clocks check failed only on its pending row, which was
removed after the run. The next table compares the sign-off runs of runs
13 and 15.

=============================== =============================== ===============================
Item                            run 13                          run 15
=============================== =============================== ===============================
setup, SS func                  +5.6 ps                         +4.9 ps (``rst_n`` into
                                                                ``egress_hold_reg``)
hold, FF                        +8.2 ps                         +10.0 ps
slew, SS                        0.319 ns                        0.316 ns
clock pin slew, TT              76.1 ps on 9 pins               46.1 ps
port register skew, SS / TT /   40.0 / 35.4 / 32.4 ps           42.4 / 37.7 / 34.4 ps
FF
static drop VDD / VSS           1.30% / 1.25%                   1.29% / 1.24%
workload power, TT              141.85 mW                       142 mW
=============================== =============================== ===============================

The static drop did not move: ``wire19305`` still stands on the first site
of its row at (126.954, 158.76) um in the tree's checkpoint, in the final
layout and in the drop map. The tree stage's new step reported 16 moves
in the stage. Run on the saved tree checkpoint in a session of its own,
the same procedure moves 183 buffers, this one among them, and the
legalization that follows keeps it at (132.246, 158.76) um::

    tree buffers moved off row ends beside macros: 183
    after move 132246 158760
    after dpl 132246 158760

The tree's own checkpoint before its repairs (``4_1_tree.odb``) shows
why: there ``wire19305`` stands at (112.541, 158.627) um, unlegalized and
over the third flow memory, where no row holds it. The step found no row
for it and left it, and the stage's last legalization then put it on the
first free site beside the memory, the row end. The tree script now
legalizes before the step and again after it (commit after this run); no
run has that yet.

8. Sign-off of run 16 (shorter revision)
========================================

::

    signoff run signoff/rxdec_top_short.toml -D top=build/short15 -D base=build/top15 -D lane=build/lane5 -j 6 --record --out build/signoff/short15

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.01665 ns (at least 0), in_tvalid to _94099_/ENA; 3 of 21995 endpoints miss, by 0.02938 ns in all
    OPEN  clocks       10 of 13 items passed
            fail port_skew/func/SS/clk: 0.096624 ns (at most 0.044445), u_parse.buf_data[0][5]_reg/CLK at 0.4001, mean 0.4968; 582 of 771 port registers over
            fail port_skew/func/TT/clk: 0.071895 ns ..., 194 of 771 port registers over
            fail port_skew/func/FF/clk: 0.056985 ns ..., 169 of 771 port registers over
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN rxdec_top_short (not signed off): 28 passed; open: slack, clocks; not applicable: antenna, rebuilt, faults, record

Every other check passed, among them frozen (ports and pin order against
run 15's final layout), the die goal, DRC, LVS, routing, equivalence,
gate-level simulation, hold at every corner in both modes, the clock pin
slew (46.2 ps at TT), the static drop (0.71% on VDD, 0.68% on VSS) and the
workload power (141.6 mW). The verdict is OPEN rather than FAIL because
both misses were already listed.

The setup miss is the one of run 14, on three gates now: with SLVT gates
the enables still lack 17 ps, since ``in_tvalid`` passes a hold buffer on
its way in and the enable net ends on a long wire to each gate. The port
register skew grew from 50.2 to 96.6 ps. The worst registers are the
ingress registers below ``_94099_``, whose leaves hang two buffers below
the gate with no pad; the tree read every port register within 40.5 ps of
the mean on placement parasitics, but the routed clock put these 97 ps
before the mean, where the mean itself fell 59 ps from the tree's
estimate. Neither miss is fixed in this run. The tree judges the port
registers on placement parasitics that misjudge these branches by more
than the budget, so the next step is to pad the early port registers'
leaves again on the routed clock, in the late launch stage, and to move
the enable logic of the parser's gates next to the gates.

9. Own checks
=============

The project's own scripts were run on the final layouts of runs 15 and 16
with the fifth lane (``build/checks15``, ``build/checks16``,
``build/scripts15``, ``build/scripts16``).

=========================== ==================================== ====================================
Check                       run 15 (base)                        run 16 (shorter revision)
=========================== ==================================== ====================================
floorplan and scan targets  PASS (placed database)               not run
SLVT share                  PASS, 2.9% of cells                  PASS, 2.3% of cells
four-state reset, netlists  PASS (synthesized netlists)          same netlist as the base
scan shift, 8 chains        PASS, 2,954 to 2,961 flops a chain   PASS, 2,954 to 2,961 flops a chain
idle power                  PASS, 4.92% (estimate)               PASS, 4.99% (estimate)
combined static drop        PASS, 1.43% / 1.41%                  PASS, 0.85% / 0.84%
flat timing                 FAIL, setup -3.7 ps at SS in lane 0  FAIL, setup -4.1 ps at SS in lane 2
pin comparison              PASS, 442 pin boxes on both final layouts
=========================== ==================================== ====================================

Flat timing on run 15 fails only inside lane 0, on the ``enc_j0`` path
that the lane's own sign-off meets: in the flat session it is launched
529.4 ps and captured 456.0 ps after the clock edge, and the lane's own
run sees the same tree behind a model of its clock pin. Every other
corner and mode passes, the port paths included, which failed on run 13.
On run 16 it fails on the same path in lane 2 by 4.1 ps, and every other
corner and mode passes there too (hold +1.8 ps at FF).
