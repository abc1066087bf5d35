===============================================================================
Top run 12: the lanes' clock balance, their gate feed and the port registers
===============================================================================

1. Inputs
=========

Run 12 of the top was made by make from an empty folder with the fifth lane's
views, the synthesized netlist of run 11 (same RTL, linked) and the flow of
commit 6c2f0f6::

    make top-place top-final LANE_OUT=build/lane5 TOP_OUT=build/top12

The shorter revision's run 12 (``build/short12``) was placed by make from the
base floorplan of ``build/top12`` with the same lane, on 6 threads::

    make top-short-place top-short TOP_OUT=build/top12 TOP_SHORT_OUT=build/short12 LANE_OUT=build/lane5

Its tree stage ran with the tree script of 6c2f0f6 plus the settling of late
port registers (section 4), before the last changes of commit 99524d2, so it
is not a build of any one commit.

2. Lane clock balance
=====================

Run 11's routed lanes were clocked about 130 ps after the top's registers.
The lanes' clock pins arrived at 364 to 386 ps at SS on the final layout,
the lane view gives 270 ps of insertion inside (the mean of its minimum and
maximum clock tree paths), and the top's registers had a mean of 492 ps. The
cause is in the tree script. It measured the registers' mean while the four
lane gate drivers and the divider's driver hung on the root net for the
measurement of their branches, and their inputs and wires slowed every
register::

    u_lane_cg3.u_icg_driver on clknet_1_1_0_clk and 0 buffers: branch 385.0 ps, target 235.0 ps, arrival 286.3 ps
    port registers of clk at slow: 764, mean of all registers 565.0 ps, ...

The lanes were set by a mean of 620 ps, which fell to 565 ps once the
drivers hung on their own nets, and to 533 ps in the checkpoint's figures.
Every path into a lane then needed that much hold: run 11's final layout held
7,632 hold buffers, 2,007 of them in the south channel at the lanes' inputs,
and the ``scan_in`` ports reached the lanes through chains of 13 hold buffers
(455 ps at SS), which left setup at -26.4 ps in the second ECO pass.

The mean is now taken with those drivers off the root, the divider hangs
first, and the lanes are set by the mean taken again after it. The next table
gives the lane gate drivers' inputs against their targets at the end of the
tree, on placement parasitics at SS.

=============================== ================ ===================== ===========================
Tree                            mean used        lane drivers' inputs  against the final mean
=============================== ================ ===================== ===========================
run 11                          620.0 ps         262 to 286 ps         +28 to +51 ps (mean 565 ps)
run 12 (6c2f0f6)                519.2 ps         154 to 162 ps         -11 to -25 ps (mean 561 ps)
shorter revision, 99524d2 trial 524.7 ps         130 to 146 ps         -5 to +8 ps (mean 529 ps)
=============================== ================ ===================== ===========================

The hold buffers at the lanes' inputs fell with it. The next table counts
hold buffers in the tree stage's checkpoint by region (south channel below
y = 14 um, the west edge below x = 30 um).

=============================== ========== ============== ============ ========
Checkpoint                      all        south channel  west edge    other
=============================== ========== ============== ============ ========
run 11, 4_cts                   5,115      941            484          3,690
run 12, 4_cts                   6,855      258            538          6,059
=============================== ========== ============== ============ ========

Most of run 12's others stand at the three flow memories in the north-west
(their write data takes 641 first-level hold buffers) and in the parser; why
they rose from run 11 has not been traced.

3. Lane gate drivers' slew
==========================

Run 11's four lane gate drivers hung directly on ``clknet_1_1_0_clk``, whose
BUFx24 stood 107 um north of the south channel, and sign-off read 0.413 ns of
slew at their inputs. They now hang behind one BUFx24 (``lane_clock_feed``)
at their centre in the south channel, whose input takes a tree net within
150 um, or the clock port's own net where none of those arrives early
enough. On run 12's tree the drivers' inputs read 54 to 72 ps of slew, and
the feed's input 60 ps, on placement parasitics.

4. Port registers
=================

Sign-off counts the chains' last registers as port registers, since they
drive ``scan_out``: run 11's worst port register, ``u_merge.queue_data[7][32]``
at 90 ps after the mean, was one of them, and the tree had not counted it.
The tree now counts every port but ``clk``, ``scan_en`` and ``test_mode``
(772 registers in run 12).

The ingress registers capture inputs that arrive at the mean with a minimum
delay of 0, so their leaves are lifted to 20 ps short of the others'
target. Run 12's tree left 8 port registers over 44.4 ps (the parser's
``buf_flow`` registers, up to 64.7 ps): they sit in gated groups whose own
tree, built by the tree builder below the gate, spreads over 50 ps. A
settling step now moves each such gate up the tree by its latest port
register's lateness against the final mean, and pads the group's leaves
that then stand early back to the mean. Trials of the tree stage alone gave
the next figures (placement parasitics, SS).

=============================================== ========= ================= =======
Tree                                            worst     over 44.4 ps      early
=============================================== ========= ================= =======
run 12, base                                    64.7 ps   8                 0
base placement, gates moved only                72.0 ps   3                 133
base placement, gates moved, leaves padded      51.0 ps   3                 0
shorter revision's placement (99524d2)          35.3 ps   0                 0
=============================================== ========= ================= =======

5. Base: tree, global route and detailed route
==============================================

The next table compares the stages of runs 11 and 12 (the flow's own figures
at SS, setup after the stage's repairs).

=============================== ======================= =======================
Figure                          run 11                  run 12
=============================== ======================= =======================
placed setup, func              (not kept)              -5.3 ps (TNS -9.4 ps)
tree stage, setup               -65.4 ps                -131.4 ps
tree stage, hold endpoints      2,837                   2,758
global route overflow           0                       0
guides before repair, setup     -89.1 ps                -251.4 ps
guides before repair, hold      -74.8 ps (FF)           -36.6 ps (FF)
global route stage, setup       -74.8 ps                -267.9 ps (TNS -54.9 ns)
hold buffers after it           (not counted)           8,006
detailed route                  0 violations            0 violations, 33 min
ECO input (extracted), setup    (not kept)              -229.7 ps (TNS -28.7 ns)
=============================== ======================= =======================

Run 12's worst paths start at the merge's ``verdict_state[1]`` register,
which the placer put in the south channel at (190.2, 10.8) um beside lane 0,
while its loads stand in the east column: the path goes east to x = 390 um,
back to x = 267 um and on to ``u_merge.front_data[7]`` at (451.7, 134.2) um,
with wires of 142 ps and 102 ps on the guides. Run 11's placement kept the
merge together in the east column (the two placement pictures differ there).
The two runs' placements differ only by the lane views that the
timing-driven placer reads (fourth and fifth lane). In run 12 the merge's
front end (``verdict_state``, ``head_good_seen``, ``metadata[103:100]``)
stands in the south channel at x = 170 to 197 um, beside lane 0's outputs,
while the egress queue and ``front_data`` stand in the east column.

A trial placement kept the merge's 1,750 registers in the east column (a
region from x = 422 um to the east edge). Its repair started at -633.7 ps
with 3,477 failing endpoints, against -84.4 ps in run 12, since the lanes'
records then crossed the die into the merge's front end, and the trial was
stopped in its repair. The merge's front end belongs beside the lanes; the
cross from it to the egress queue is the path to pipeline or to place. The path from the reset
port ``rst_n`` (half a period of input budget) to ``port_rst_n_reg`` also
misses in the tree stage (-119.8 ps), through 400 ps of wire and buffers.

6. Shorter revision: global route stopped on the tree's wires
=============================================================

The shorter revision's run 12 placed without overflow problems (setup
-47.5 ps on placement parasitics), and its tree met the port registers
(worst 35.4 ps) with the lanes 54 ps after their target. Its global route
stage then stopped at its hold guard::

    routed guides, slow: setup -856.5 ps, hold -398.5 ps
    Error: global_route.tcl, 58 global_route.tcl: hold -398.5 ps at slow on the routed guides, under -250 ps; the clock tree's routes need a fix first

The same route, run again in a session of its own, gives the worst hold path
from ``u_lane3`` to ``u_dispatch.verdict_valid_q[3]``: its capture clock
passes two wires of the tree that cross the lane row. The root's wire from
``wire18127`` (a BUFx6f in the channel between lanes 1 and 2, at (283.4,
45.9) um) to ``clkbuf_0_clk`` in the channel between lanes 0 and 1 takes
249 ps, and a leaf's wire from ``wire18131`` (in the channel between lanes 2
and 3) to ``clkbuf_leaf_73_clk`` in the east column takes 407 ps, where a
straight 90 um wire would take a few tens of ps. Without the north strip,
the top's tree has to cross the lane row, where only M6 and M7 are free, and
its buffers stand in the channels between the lanes. Keeping the tree's
buffers out of those channels, and routing the clock nets ahead of the
others, are the next steps; neither is tried.

The first ECO pass on run 12's detailed route read the following (its own
session, extracted wires, SS and FF)::

    before    slow setup -229.7 ps (TNS -28718.9 ps) hold    2.2 ps ...
    repaired  slow setup -113.6 ps (TNS -2793.8 ps) hold   10.1 ps ... fast ... hold    2.2 ps
    hold pads judged at SS and FF alone in each mode: 6 endpoints, 6 buffers, 0 short of setup room, 0 output ports left unpadded

Run 11's judge listed lane inputs among its pads (``u_lane0/rx_data[0]``,
``u_lane0/rx_count[2]``), and its final layout missed hold by 15.0 ps at FF
at ``u_lane0/rx_data``. Run 12's judge found 6 endpoints under its 10 ps
margin, none of them at a lane.

The same tree was routed again in a session of its own with the adjustment
of M6 and M7 set to 0 (the rest as the flow has it). Over the lanes the
router already halves M6 for the wide VIA67 enclosure on the M6 pitch, and
the 15% adjustment took more of the tracks that the tree's wires need to
cross the lane row.

=================================== =============== =============== ===============
M6 / M7 adjustment                  setup at SS     hold at SS      hold at FF
=================================== =============== =============== ===============
0.15 / 0.15 (the base's)            -856.5 ps       -398.5 ps       -418.4 ps
0.00 / 0.00                         -237.0 ps       -51.8 ps        -58.8 ps
=================================== =============== =============== ===============

The shorter revision now routes with M6 and M7 whole (``TOP_ROUTE_ADJUST`` in
its settings, commit 28b0651). Its run 12 was taken on from this tree by
hand with those settings (global route, detailed route, one ECO pass and its
route, the final stage), with the commands that make gives for them.

7. Base: ECO passes and final layout
====================================

The second, size-only pass read the routed first pass at -138.9 ps (TNS
-11.9 ns), since the first pass's new buffers had no wires in its session,
and left -130.9 ps; its second setup round made the worst slack worse
(-111.5 to -130.9 ps), and a round cannot be undone. The final stage read
-146.1 ps (TNS -8.8 ns) at SS with 8,216 hold buffers and clock pin slew
56.9 ps. The ECO routes ended with 0 and 4 markers, which sign-off's DRC
passes.

8. Sign-off and own checks of run 12
====================================

Run 12 was signed with the fifth lane::

    signoff run signoff/rxdec_top.toml -D top=build/top12 -D lane=build/lane5 -j 8 --out build/signoff/top12

It passed 27 checks, among them equivalence, gate-level simulation, LVS,
DRC, routing, the grid, macros, placement, levels and the static drop::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        35 of 36 items passed
    OPEN  clocks       10 of 13 items passed
    FAIL  record       19 of 21 items passed
    SIGNOFF FAIL rxdec_top (not signed off): 27 passed; failed: record; open: slack, clocks, electrical; ...

The next table compares the sign-off runs of runs 11 and 12 with the same
lane.

=============================== =============================== ===============================
Item                            run 11                          run 12
=============================== =============================== ===============================
setup, SS func                  -19.7 ps, 2 endpoints           -146.1 ps, 243 endpoints (TNS
                                                                -8.7 ns), ``u_merge.front_data``
hold, every corner and mode     -15.0 ps at FF (lane inputs)    passes
slew                            0.413 ns on the 4 lane gate     0.416 ns on 3 signal pins
                                drivers' inputs                 (``_77841_/B``, ``_78520_/B``)
port register skew, SS          90.3 ps, 12 of 771 over, late   59.8 ps, 164 of 772 over, early
                                                                (``out_tkeep[10]`` 417.5 ps
                                                                against a mean of 477.3 ps)
static drop VDD / VSS           0.78% / 0.83%                   0.76% / 0.73%
DRC, LVS, routing               pass                            pass
record                          (recorded)                      fails: setup and wire length
                                                                moved (not recorded)
=============================== =============================== ===============================

The own checks on run 12 and the fifth lane: scan shift through the eight
chains passes (``scripts/scan_shift_sim``), idle power passes at 4.64%
(estimate, activity from an RTL run), the combined drop passes at 0.90% VDD
and 0.89% VSS. Flat timing fails on the same setup path (-146.1 ps at SS in
func) and on hold by 0.6 ps at FF in func and 0.7 ps in shift at
``u_parse.buf_flow[0][1]`` (an ingress register, the flat mean counting the
lanes' registers); the ``scan_in`` setup miss of run 11 (-98.3 ps) and its
shift hold miss at ``s_axil_arready`` (-21.2 ps) are gone with the lanes'
balance.

The tree's port registers stood within 44.4 ps on placement parasitics
(worst 64.7 ps in the settling's absence, section 4), and the egress
registers, at -35 ps there, came out at -60 ps on the final layout, where the
mean fell from 561 ps to 477 ps. The tree's figures on placement parasitics
do not carry to the routed clock within the 20 ps that the limit leaves.

9. What was not run
===================

The base's tree of commit 99524d2 (settling, divider first, lane feed on the
port's net) has not been taken through a route of the base; its figures
come from trials of the tree stage alone. No base run of this landing is a
SIGNOFF PASS. The handoff views of run 12 were not built.

10. Shorter revision: final layout and pin comparison
=====================================================

The shorter revision's run 12 continued by hand from its tree (global route
with M6 and M7 whole, detailed route, one ECO pass and its route, the final
stage from that route, the GDS merge with the fifth lane); the second,
size-only ECO pass was left out for time. The figures, at SS from the flow's
own stages:

=============================== =========================================
Stage                           Figure
=============================== =========================================
global route, after repair      setup -132.2 ps (TNS -2.3 ns), hold -32.8 ps at FF, no overflow
detailed route                  0 violations
ECO pass, routed input          setup -103.1 ps (TNS -0.78 ns), hold -43.2 ps at FF
ECO pass, repaired              setup -102.7 ps, hold +11.0 / +9.7 ps; 12 hold pads
final layout                    setup -103.7 ps (TNS -0.7 ns), hold +11.0 / +7.5 ps,
                                7,606 hold buffers, clock pin slew 143.3 ps (worst, flow's)
=============================== =========================================

The pin comparison of both final layouts passes::

    make check-pins TOP_OUT=build/top12 TOP_SHORT_OUT=build/short12 CHECKS_OUT=build/checks_r12
    pins compared: 159 east, 107 north, 21 south, 155 west; base 244.080 um high, short 214.790 um
    compare_pins: PASS

The shorter revision's layout is not a build of one commit (its tree came
from the tree script between 6c2f0f6 and 99524d2, its later stages ran by
hand), so it stands as a trial of the route settings and the pin
comparison, not as the revision's release layout.

A partial sign-off run on the trial layout read the following::

    signoff run signoff/rxdec_top_short.toml -D top=build/short12 -D base=build/top12 -D lane=build/lane5 \
      --only parasitics,slack,clocks,electrical,frozen,placement,goals -j 8 --out build/signoff/short12

=============================== =================================================
Item                            Figure
=============================== =================================================
frozen (ports, pin order)       pass, 0 changes against build/top12
placement, parasitics           pass
electrical                      pass (13 of 13)
setup, SS func                  -72.1 ps, 4 endpoints (``core_rst_n_reg`` into
                                the enable of clock gate ``_93954_``)
hold, every corner and mode     passes
port register skew              57.8 ps at SS (103 of 772 over), 45.2 ps at TT,
                                47.2 ps at FF
clock pin slew at TT            142.0 ps on 73 pins (``commit_pn[23]_reg``)
die area                        99,655.7 um2 (goal at most 99,656)
=============================== =================================================

The run's goals check failed only because ``--only`` left out the bench,
whose throughput figures the locked goals read. The clock pin slew comes
from this trial's tree; the tree of d2764d2 has not been routed on the
shorter revision.
