===============================================================================
Top run 9: control clock, window gap, the top's ECO and the shorter rows
===============================================================================

1. Inputs
=========

Run 9 places and routes the top from the same RTL and synthesis as run 8
(commit 250a69c, 53,316 cells), with the lane of ``build/lane2`` and the
flow of commits 6b97e33 and 5a2023d::

    make top-final LANE_OUT=build/lane2                  (8 threads)
    make top-short LANE_OUT=build/lane2 PNR_THREADS=6

The scan stitch's ``scan_out`` rename (commit 6d3ffb0) reaches a layout for
the first time. Each change below answers an item of run 8's sign-off
(runs/2026-12-26-top-run8.rst, sections 9 and 10).

2. Window bank gap
==================

Run 8's router kept one M4 spacing marker between window banks 0 and 1,
and its layout showed why: the banks still abutted (bank 1 at y = 36.72 um,
bank 0's top edge). ``top_floorplan.tcl`` asked for one 2.16 um row between
them, but ``place_facing`` rounds down to the grid, and the floating-point
sum 36.72 + 2.16 fell just under 38.88. The bank is now placed half a row
higher before the rounding, and run 9's floorplan has the banks at 15.12,
38.88, 62.64 and 86.40 um with the hard blockages between them.

3. Control clock
================

In run 8 the divider's clock gate stood at (84.5, 202.2) um and its driver,
which the tree script creates beside the gate, at (255.6, 3.5) um: the tree
builder moves the gate towards its loads after the driver is made. The
370 um net between them was then split as a wide leaf, and its part buffer
took 218 ps at FF and set 433 ps of slew at SS. ``top_cts.tcl`` now puts
each branch gate's driver back beside its gate after the tree.

The control clock is generated at the divider's gate, and with both corners
loaded OpenSTA mixes their latencies up to the gate. Run 9's clock tree
report shows it: the capture path of ``ctl_clk`` at the slow corner runs at
fast-corner delays from the port to the gate (16.5 ps at the port against
34.0 ps on the launch side), so that ``rst_n`` into ``s_axil_rvalid_reg``
reads -86.3 ps of setup there, and run 8's flow read hold into the same
registers about 100 ps worse than sign-off at FF. The divider's gate now
hangs on the nearest tree net that arrives early enough and makes up the
rest of its branch's share with buffers behind the gate, which the timer
sees at each corner's own delay. In run 9 it hung on ``clknet_1_0_0_clk``
(125 um away, 241.7 ps at its driver's input) with one buffer behind it.

=================================== ================ ================
Clock tree, placement parasitics    run 8            run 9
=================================== ================ ================
setup WNS at slow                   -16.3 ps         -86.3 ps (ctl_clk,
                                                     mixed latency)
hold WNS at fast                    -264.7 ps        -6.4 ps
clk insertion mean, slow / fast     538.3 / 353.1 ps 546.6 / 359.8 ps
ctl_clk insertion mean, slow / fast 628.0 / 533.0 ps 499.3 / 397.6 ps
=================================== ================ ================

4. Port registers
=================

Sign-off holds the registers on port paths within 5% of the period of the
mean clock arrival (44.4 ps on ``clk``). Run 8 had 171 of 772 further, up
to 61.8 ps. ``top_cts.tcl`` now reports their spread after the tree. On run
9's tree (slow corner, placement parasitics) 764 port registers of ``clk``
were counted against a mean of 575.5 ps over 8,836 registers; none was
early by more than 44.4 ps and 168 were late by more, up to 51.9 ps.

The arrivals fall in two groups, one 20 to 50 ps under the mean (4,700
registers) and one 30 to 60 ps over it (1,900), and the late port
registers belong to about a dozen gated groups of 130 to 160 registers
each (``_93880_``, ``_93873_``, ``_93862_``, ``_93791_`` to ``_93797_``,
``_93762_``, ``_93887_``). The gated groups are balanced against the median
arrival, and a late gate moves up the tree only to a net within 150 um;
why these gates were not moved has not been traced. A trial on run 8's tree that moved single port
registers to earlier leaves or behind buffers left 168 over, and was not
kept. The fix to try next is a wider reach, or a target at the mean, for
the late groups' gates.

5. Detailed route
=================

With the banks a row apart, the base's detailed route ended without a
marker (0 violations after its fifth pass; run 8 kept one).

6. ECO at the top
=================

Run 8's ECO left every net of its 936 new cells without a route
(ODB-0232). The global router of that session had loaded its nets before
the repair, and the nets that the repair created were not among them. The
ECO now runs in two sessions: ``eco.tcl`` repairs, legalizes and saves the
edited block (``5_2_1_eco``), and ``eco_route.tcl`` loads it, takes every
signal net without wires as changed in an incremental global route, and
routes them. A trial on run 8's routed top (4 threads) repaired setup from
-70.2 to -1.6 ps at SS, and every net was routed, with run 8's one marker
kept; its detailed route took 30 minutes.

Hold into the control registers is judged outside the repair session,
since the timer mixes the corners' latencies up to the divider there
(section 3). ``hold_judge.tcl`` loads one corner's libraries, as sign-off
does, and lists the endpoints under the 10 ps margin; ``eco.tcl`` pads
each with BUFx2 cells at its pin, as many as the worse corner needs and no
more than its setup slack at SS allows. On run 8's routed top the judge
found 8 endpoints at SS (worst -19.7 ps, ``s_axil_arready_reg/D``) and 325
at FF (worst -35.7 ps), which took 338 buffers.

7. The base's stages
====================

============================== ================== ==================
Figure                         run 8              run 9
============================== ================== ==================
placed, func WNS (TNS)         -3.6 ps (-0.01 ns) -9.9 ps (-0.02 ns)
placed cells                   57,899             57,798
clock tree setup / hold        -16.3 / -264.7 ps  -86.3 / -6.4 ps
global route setup / hold      -50.6 / -124.3 ps  -45.3 / -1.4 ps
global route overflow          0 (6 passes)       0 (5 passes)
detailed route markers         1                  0
ECO, extracted: setup before   none               -37.2 ps
ECO, extracted: setup after    none               -20.7 ps
final cells                    65,873             69,809
SLVT share of cells            8.4%               3.5%
============================== ================== ==================

Setup is at SS and hold at FF, both with the two corners loaded in one
session; the clock tree's -86.3 ps is the control clock's mixed latency of
section 3, on ``rst_n`` into the AXI4-Lite readies. The ECO's setup rounds
stopped at ``u_merge.front_data`` and the clock gate ``_93800_`` (its
enable). Its hold judge found no endpoint under the margin at SS (worst
25.3 ps) and three at FF (worst 8.7 ps), which took two buffers. The SLVT
recovery took the share from 7.0% to 3.5% of cells. The ECO's route
rebuilt 923 nets without wires in 25 minutes on 8 threads and ended with
no marker.

8. The shorter revision
=======================

The shorter revision's first attempt of run 9 read hold at -416 ps at SS on
its global route's guides, on the scan enables of ``u_dispatch``, and its
hold repair over 5,013 endpoints had printed nothing after half an hour, as
in run 8. Its clock root buffer stood at (222.9, 12.7) um, in the channel
south of the lanes, where the base has it at (220.8, 119.3) um, and the
root net was routed over 982 um of guides on M1 to M7 (about 530 um in
the base), with 323 ps of wire to ``clkbuf_1_1_0_clk``.

The cause was the floorplan: the shorter revision's rows had none in the
channels between the lanes. ``top_short.tcl`` reads the base floorplan,
soft channel blockages included, and makes the rows again, and
``initialize_floorplan`` cut the rows at those blockages; the tap stage's
2 um halo took the rest. The script now takes the blockages off while the
rows are made and puts them back after (commit 5a2023d), and the new
floorplan has the base's 786 rows in full. The second attempt placed at
-2.1 ps in func (run 8: -181.6 ps), and its clock tree left -24.6 ps of
setup at SS and -18.7 ps of hold at FF (run 8: -287.2 ps of setup).

Its global route ended without overflow after 40 extra iterations (the
base needed 5), but its guides read
-1,675.2 ps of setup and -600.4 ps of hold at SS. ``global_route.tcl`` now
stops when hold on the guides is under -250 ps, in place of a repair that
does not end, and the stage stopped there. A session that routed the tree's
checkpoint again to report those paths ran past its 40-minute limit before
its reports, so the nets behind the figure are not known. The shorter
revision has no layout in run 9; its run 7 layout was moved out of the
build folder so that nothing reads it as current.

9. Sign-off with make signoff
=============================

``make signoff`` ran once as one command, on the working tree of commit
77fd586 with the layouts above already built::

    make signoff LANE_OUT=build/lane2 THREADS=8 SIGNOFF_RECORD=--record

Its steps found every stage of both levels up to date, so the run rebuilt
nothing before the shorter revision. The shorter revision's own build was
running beside it (6 threads) until it stopped at its global route, and the
run's step for it then ran that stage again. Before the top's sign-off
started, the rows ``rxdec_top:structure`` and ``rxdec_top:routing`` were
taken out of ``tb/pending``, for a scan stitch and a detailed route that
were expected to pass both checks; both passed. The run took 167 minutes.

The lane's sign-off run (the layout of runs 2026-12-26-lane-eco.rst) is
SIGNOFF OPEN as before: 26 checks pass and setup slack is open (-73.9 ps).
The top's run 9 is SIGNOFF OPEN: 24 checks pass, and ir, slack, clocks,
electrical and levels are open, each on the pending list.

============ ===================================== =====================================
Check        run 8                                 run 9
============ ===================================== =====================================
structure    8 nets with two drivers (scan_out)    passes
routing      1 M4 spacing marker                   passes
slack        setup -71.9 ps, hold -27.1 ps at FF   setup -18.8 ps in func; hold passes in
                                                   func, -3.4 ps at FF in shift
electrical   1 pin at SS, 7 at FF (part buffer)    5 pins at SS (0.363 ns worst)
clocks       port skew 61.8 ps (171 registers)     port skew 64.8 ps at SS (33 registers;
                                                   TT and FF pass)
ir           1.76% VDD, 1.68% VSS                  1.76% VDD, 1.68% VSS
levels       the lane is OPEN                      the lane is OPEN
============ ===================================== =====================================

The worst setup path runs from ``fm_config_n[1]_reg`` into
``u_parse.head_bytes[3]_reg`` (22 endpoints miss, 0.166 ns in all). The
hold misses in shift run from AXI4-Lite inputs into the control registers,
which the shift mode clocks from ``clk`` through the divider's gate
(``s_axil_awaddr[6]`` into ``u_axil.write_word[4]_reg``, -3.4 ps at FF); the
ECO's hold judge reads the flow SDC only. Its figures are now in
``runs/signoff.csv``.

The own checks on the final layouts:

=========================== ======== ==============================================================
Check                       Result   Figure
=========================== ======== ==============================================================
floorplan, lane and top     pass
SLVT share                  pass     lane 24.9%, top 3.5% of cells
lane utilization            pass     54.39%
scan shift, lane            pass     2 chains of 1,708 flops
scan shift, top             pass     8 chains of 2,946 flops, 1,708 of them in a lane
four-state, RTL and netlist pass     control outputs known from core cycle 4
flat timing                 fail     setup -73.9 ps at SS in func (the lane's path); hold 25.3 ps
                                     at SS and 1.8 ps at FF in func, -6.0 ps at FF in shift
                                     (``u_axil.write_word[4]_reg``); 19 drivers without annotation
idle power                  pass     4.18% (estimate)
combined static drop        pass     1.92% VDD, 1.80% VSS
shorter revision            fail     its global route stopped: hold -600.4 ps at SS on the guides
pin comparison              fail     ``build/rxdec_top_short/6_final.odb does not exist``
=========================== ======== ==============================================================

The run's last line read ``13 passed, 3 failed`` (flat timing, the
shorter revision and the pin comparison). The two sign-off steps count as
passed there, since ``signoff run`` exits 0 on SIGNOFF OPEN; their verdicts
are the ones above.

10. Next
========

- The shorter revision: report the worst paths on its guides (a session of
  its own with a longer limit) to find the nets behind -600 ps of hold,
  then route it.
- The top's ECO: judge hold in the shift SDC too, and repair slew
  (``repair_design``) on the extracted wires.
- The clock tree: move the late gated groups' gates up the tree to the
  mean arrival (section 4), for the port register skew.
- The top's grid, for the 1% share of the static drop.
- The lane's setup miss of 73.9 ps, which keeps both levels OPEN.
