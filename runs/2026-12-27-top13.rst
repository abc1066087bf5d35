===============================================================================
Top run 13: the merge's metadata stage, early port registers and the ECO
===============================================================================

1. Inputs
=========

Run 13 of the top (``build/top13``) was made by make from an empty folder
with the fifth lane's views. Its netlist is the synthesis of commit 78ebe37
(the merge's metadata stage, section 2), and its stages are those of commit
e8f2a2d::

    make synth-top top-place top-final TOP_OUT=build/top13 LANE_OUT=build/lane5 \
      TOP_LANE_LEF=build/lane5v/rxdec_lane.lef TOP_LANE_SLOW=build/lane5v/rxdec_lane_SS.lib \
      TOP_LANE_FAST=build/lane5v/rxdec_lane_FF.lib TOP_LANE_GDS=build/lane5v/6_final.gds

The lane's views were read from copies of ``build/lane5``'s files, so that
a change to a script that the lane shares (the ECO) does not send the lane's
own stages round again under the top. The global route stage was stopped
once by mistake during its repair and started again by make from a checkout
of e8f2a2d, which found every earlier stage up to date. The first ECO pass
failed (section 4), and the ECO passes and the final stage were made by make
from commit 47f3920 with the tree's checkpoint kept
(``make -o build/top13/4_cts.odb top-final ...``), since 90a0ade had changed
the tree script in the meantime. Run 13 is therefore a build of e8f2a2d up
to its detailed route and of 47f3920 after it; the scripts of the stages
after the tree are the same in both commits but for the ECO.

The shorter revision's run 14 (``build/short14``) was made by make from the
base floorplan and netlist of run 13 with commit 90a0ade (its tree) and
47f3920 (its ECO passes, which were started again after the fault of
section 4); the stages between them have the same scripts in both commits::

    make top-short-place top-short TOP_OUT=build/top13 TOP_SHORT_OUT=build/short14 LANE_OUT=build/lane5 \
      TOP_LANE_LEF=build/lane5v/rxdec_lane.lef TOP_LANE_SLOW=build/lane5v/rxdec_lane_SS.lib \
      TOP_LANE_FAST=build/lane5v/rxdec_lane_FF.lib TOP_LANE_GDS=build/lane5v/6_final.gds

2. Merge: the metadata beat from its own registers
==================================================

Run 12's sign-off failed setup by 146.1 ps at SS on 243 endpoints. The
five paths of its report all end at the merge's egress queue or its front
register and start at the verdict state or the queue count::

    Startpoint: u_merge.verdict_state[1]_reg
    Endpoint: u_merge.front_data[7]_reg
                                           -0.1461   slack (VIOLATED)
    Startpoint: u_merge.queue_count[0]_reg
    Endpoint: u_merge.front_data[12]_reg
                                           -0.1368   slack (VIOLATED)

The handoff decision (the verdict state, the queue room from the count and
the credits) selected the 128-bit push data between the metadata beat and
the lane's beat, and drove the queue's write enables, in the same cycle.
The front end stands beside the lanes, and the queue in the east column.
The metadata beat now enters the queue one cycle after the handoff from
registers of its own (``meta_push``, ``meta_data``, ``meta_last``), and the
queue room counts it in that cycle. The lane's first beat comes back at
least three cycles after the handoff, so the two pushes never meet, which
the assertion ``one_push_a_cycle`` checks in every bench run. The bench
passed with unchanged figures (52.86 and 39 Gb/s, 31 cycles), the mutant
check scored 26 of 30 and 18 of 20 (the same as before), and the top
synthesizes to 53,560 cells (98 flops and 86 other cells more).

3. Clock tree
=============

The tree script of e8f2a2d puts every port register that stands over
20 ps before its target (the mean, or 20 ps before it for the ingress
registers) behind a chain of its own, since run 12's egress registers stood
35 ps early on placement parasitics and 60 ps early on the routed clock.
In run 13's tree none stood that early, so the step added nothing::

    early port registers: 0 leaves, 0 pads
    port registers of clk at slow: 772, mean of all registers 597.6 ps, worst 27.9 ps off, 0 early and 0 late by over 44.4 ps

The shorter revision's tree on the same script (``build/short13``, from run
12's base) read 121.3 ps of clock pin slew at SS on placement parasitics,
against 60 ps at TT in sign-off. Its worst pins were the ``commit_pn``
registers in the south channel, on part buffers of 7 to 12 registers that
the split had set halfway to their driver, so each drove about 120 um of
wire::

    commit_pn[17]_reg/CLK 121.3 ps  clknet_3_2_0__50477__part0 (BUFx12 at (243.8, 3.0) um, 12 pins)
    commit_pn[23]_reg/CLK  98.5 ps  clknet_3_0_0__50477__part0 (BUFx12 at (241.5, 2.7) um, 7 pins)

Commit 90a0ade keeps a part buffer at its part's centre and feeds a part
over 60 um from its driver through a chain of buffers at most 100 um
apart. The shorter revision's run 14 (section 8) was built with it.
Run 13's base tree came from e8f2a2d and kept the halfway rule.

4. ECO: slew repeaters and the undone size rounds
=================================================

Commit e8f2a2d gave the ECO two steps. A signal pin still over the slew
limit after its driver has been sized up gets a repeater halfway between
the driver and the loads that stand over 30 um from it (run 12 left
0.416 ns at two loads 140 um from a BUFx24). A setup round that only
resizes keeps a copy of every cell's master and is taken back when it
loses worst slack, and the second rounds of the first pass no longer swap
pins, so that they only resize (run 12's second pass went from -111.5 to
-130.9 ps in one round and kept it).

Run 13's first ECO pass read the detailed route at -42.1 ps (TNS -0.3 ns),
against run 12's -229.7 ps (TNS -28.7 ns)::

    before    slow setup  -42.1 ps (TNS  -300.6 ps) hold   10.5 ps ... fast ... hold  -16.5 ps (TNS -1293.3 ps)
    slew: 9 pins over the limit, 12 drivers sized up, 4 repeaters, 0 pins left
    repaired  slow setup  -44.4 ps (TNS   -44.4 ps) hold   19.8 ps ... fast ... hold   10.0 ps

Two faults of the new step showed. The pins of one net were taken one at a
time, and a pin whose net had just been given a repeater then sat on the
repeater's net, so net11194 got a chain of three (fixed in fc26354). And
the route of the edits stopped::

    Error: eco_route.tcl, 18 eco_route.tcl: 5_2_1_eco.odb holds no global routes

The saved block held guides on 72,846 of its 73,324 nets: the 478 nets that
the pass created had none, where run 12's saved block had guides on every
net but 23. The repeaters had been inserted before the setup repair, which
then reported no parasitics for their nets (EST-0027, absent from run 12's
log). A session that loaded the routed block, inserted one buffer and saved
it gave a block that reloaded without routes; the same session saving
without the buffer reloaded with them. A third session that ran the hold
repair first (124 buffers) and then inserted the buffer reloaded with its
routes. The repeaters now follow the hold repair (47f3920), and the pass
was run again by make from that commit.
It then read::

    first setup round 0: worst slack -42.1 to -42.1 ps
    slew repeater 0 on net11194 at (302.5, 8.9) um for 3 loads
    slew repeater 1 on net11546 at (356.8, 20.4) um for 1 loads
    repaired  slow setup  -42.1 ps (TNS  -187.4 ps) hold   19.8 ps ... fast ... hold    8.9 ps

The flow's figure of -42.1 ps is a ``ctl_clk`` path read with both corners
loaded (``s_axil_arready_reg``), which mixes the control clock's latencies;
the flow's own report of ``clk`` paths read +5.6 ps at the final stage, and
sign-off +5.6 ps (section 6). The second, size-only pass found no round to
take back (-40.7 to -40.7 ps).

5. Stages of run 13
===================

The next table compares the stages of runs 12 and 13 (the flow's own
figures at SS; setup after the stage's repairs, with the worst ``clk`` path
of the stage's report where the figure is a ``ctl_clk`` path read with both
corners loaded).

=============================== ======================= ===========================================
Figure                          run 12                  run 13
=============================== ======================= ===========================================
placed setup, func              -5.3 ps                 -64.7 ps (``rst_n`` to ``egress_hold_reg``)
tree stage, setup               -131.4 ps               -191.4 ps; worst ``clk`` path -134.2 ps
                                                        (``rst_n`` to ``egress_hold_reg``)
tree stage, hold buffers        6,855                   8,411
port registers after the tree   64.7 ps worst, 8 over   27.9 ps worst, 0 over
clock pin slew after the tree   (not kept)              58.1 ps
global route overflow           0                       0
guides before repair, setup     -251.4 ps               -143.8 ps
guides before repair, hold      -36.6 ps (FF)           -13.6 ps (FF)
global route stage, setup       -267.9 ps               -129.4 ps; worst ``clk`` path -38.7 ps
                                                        (``merge_rst_n_reg`` to clock gate ``_94102_``)
detailed route                  0 violations            0 violations
ECO input (extracted), setup    -229.7 ps (TNS -28.7 ns) -42.1 ps (TNS -0.30 ns)
final stage, setup / hold FF    -146.1 ps / (sign-off)  -40.7 ps (``ctl_clk``), +5.6 ps on ``clk`` / +8.2 ps
hold buffers, final             8,216                   9,706
=============================== ======================= ===========================================

The merge's paths are gone from every stage's report. Placement now reads
its worst paths from the reset port, whose budget is half a period: ``rst_n``
enters on the south edge and reaches ``egress_hold_reg`` beside the egress
pins through two wires of about 100 ps each. The repairs after the tree
bring them inside the period (+93.9 ps at TT in sign-off).

6. Sign-off of run 13
=====================

Run 13 was signed with the fifth lane and its figures recorded::

    signoff run signoff/rxdec_top.toml -D top=build/top13 -D lane=build/lane5 -j 8 --record --out build/signoff/top13

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row rxdec_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row rxdec_top:slack: remove the row
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 76.123 ps (at most 60), commit_pn[17]_reg/CLK; 9 of 10002 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.2973 % (at most 1), 9.08 mV at wire19305 (127.548, 159.03)
            fail drop/VSS: 1.2546 % (at most 1), 8.78 mV at wire19305 (127.548, 158.76)
    FAIL  levels       0 of 1 items passed
            fail rxdec_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rxdec_top:record: remove the row
    SIGNOFF FAIL rxdec_top (not signed off): 25 passed; failed: ir, slack, electrical, levels, record; open: clocks

Setup and hold now pass at every corner in both modes, and so do slew,
capacitance and the port register skew, so the pending rows of slack,
electrical and the record were taken out. The levels check failed because
the lane's passing run (``build/signoff/lane5b``) had been deleted from the
build folder; it was run again on the same GDS (section 9). The next table
compares the sign-off runs of runs 12 and 13 with the same lane.

=============================== =============================== ===============================
Item                            run 12                          run 13
=============================== =============================== ===============================
setup, SS func                  -146.1 ps, 243 endpoints        +5.6 ps (``record_lane[0]`` to
                                                                ``u_merge.tx_data_q[10]``)
hold, every corner and mode     passes (+9.4 ps at FF)          passes (+8.2 ps at FF)
slew, SS                        0.416 ns on 3 pins              0.319 ns (passes)
port register skew, SS          59.8 ps, 164 of 772 over        40.0 ps, none over
clock pin slew, TT              49.1 ps                         76.1 ps on 9 of 10,002 pins
static drop VDD / VSS           0.76% / 0.73%                   1.30% / 1.25%
wire length                     946,540 um                      912,050 um
DRC, LVS, routing               pass                            pass
=============================== =============================== ===============================

The clock pins over the limit are the ``commit_pn`` registers in the south
channel, on the part buffers that the tree of e8f2a2d set halfway to their
driver (section 3). The static drop peaks at ``wire19305``, a BUFx16f of
the clock tree's long-wire repair, placed on the first site of a row at
(126.95, 158.76) um, against the east edge of the third flow memory. All 24
nodes that drop more than 7 mV lie on that row within 2 um of it, so the
drop comes from one high-current cell at the end of a rail that the memory
cuts, and not from the grid at large. Keeping the tree's buffers a few
sites off the rows' ends beside the memories, or a strap at the memories'
edges, is the next step; neither is tried.

With the pending rows of slack, electrical and the record taken out, and
rows for the clock pin slew and the static drop, the same layout was signed
again::

    signoff run signoff/rxdec_top.toml -D top=build/top13 -D lane=build/lane5 -j 8 --out build/signoff/top13b

    OPEN  clocks       11 of 13 items passed
    OPEN  ir           0 of 2 items passed
    FAIL  record       20 of 21 items passed
            fail power_mw: 141.85, recorded as 53.973 (within 1.08)
    SIGNOFF FAIL rxdec_top (not signed off): 28 passed; failed: record; open: ir, clocks

The first run had read 53.97 mW of workload power at TT, the second
141.85 mW on the same layout, against 141.98 mW for run 12 and 141.56 mW
for run 14. The power check counts each lane with the power of the lane's
own sign-off run, and in the first run that run was missing from the build
folder (the cause of its levels failure), so the lanes counted with none:
the second run's note reads ``each rxdec_lane counts with the 21.97 mW of
its own run``, and 4 x 21.97 mW is the 87.9 mW between the figures. The
first run passed its power check all the same. The figure was recorded
again from a run of the power check alone (``--only power --record``,
``build/signoff/top13p``: PASS, 141.85 mW).

7. Own checks on run 13
=======================

The project's own scripts were run on run 13's final layout with the fifth
lane. The next table gives their results.

=============================== ============================================================ ======
Script                          Result                                                       Verdict
=============================== ============================================================ ======
``scripts/slvt_share.tcl``      3.3% of cells (2.7% of area), limit 25%                      PASS
``scripts/check_floorplan.tcl`` every one of 10,002 flops on a chain, floorplan targets met   PASS
``scripts/scan_shift_sim``      8 chains of 2,954 to 2,961 flops, 128 bits each              PASS
``scripts/four_state_sim``      top netlist of 78ebe37 with the lane's: control outputs      PASS
                                known from core cycle 4
``scripts/idle_power``          4.90% of full-load standard-cell power (estimate)            PASS
``scripts/ir_combined.py``      1.44% VDD, 1.42% VSS (lane 0.14% / 0.16%, top 1.30% / 1.25%) PASS
``make check-pins``             442 pin boxes unchanged against the shorter revision's run 14 PASS
``scripts/flat_timing``         setup -8.3 ps at SS in func, hold -3.2 ps at FF in shift     FAIL
=============================== ============================================================ ======

Flat timing reads the two levels' netlists and SPEF together, and times the
ports from the mean clock arrival of every register, the lanes' included.
Its setup miss is the output ``scan_out[3]`` (+5.9 ps in the block's own
sign-off), and its hold miss is ``scan_en`` into the SE pin of
``u_merge.packet_payload_bytes[9]_reg`` at FF in shift. Both are port
paths whose margin moves with the mean, and the flat mean differs from the
block's by the lanes' registers. Run 12 missed by -146.1 ps (the merge) and
-0.7 ps of hold.

8. Shorter revision, run 14
===========================

Run 14 of the shorter revision took run 13's base floorplan and netlist,
the tree of 90a0ade with its feed buffers, M6 and M7 whole in the global
route (28b0651) and the ECO of 47f3920. It reached a final layout by make
with no stage run by hand, where run 12 stopped at its global route's hold
guard at -398.5 ps. The next table gives its stages (the flow's figures at
SS, hold at FF).

=============================== ===========================================
Figure                          run 14
=============================== ===========================================
placed setup, func              -11.8 ps
tree stage                      clock pin slew 49.1 ps (run 13's tree of
                                the shorter revision: 121.3 ps); port
                                registers 39.4 ps worst, none over 44.4 ps
global route overflow           0 (wire length 959,188 um)
guides before repair            setup -183.4 ps, hold -52.5 ps at FF
                                (run 12: -856.5 ps and -418.4 ps)
detailed route                  0 violations
final stage                     setup -24.3 ps (``in_tvalid`` into clock gate
                                ``_94099_``), hold -1.1 ps at FF, clock pin
                                slew 52.6 ps
=============================== ===========================================

Its first sign-off run ended without a verdict after 620 s, when the
kernel's out-of-memory handler stopped a Python process of 15.6 GB while
the top's sign-off and flat timing ran beside it; it had
passed frozen, placement, parasitics, electrical, the grid and gate-level
simulation, and failed slack by 14.5 ps on one endpoint::

    fail setup/func/SS: -0.014468 ns (at least 0), in_tvalid to _94099_/ENA; 1 of 21995 endpoints miss, by 0.01447 ns in all

The input arrives 360 ps after the registers' mean (544.6 ps), and the
gate's clock 259 ps before the mean, so the enable logic (two gates and
four buffers, 208 ps) has 194 ps. The base meets the same path.
The run was started again with the miss in the pending list::

    signoff run signoff/rxdec_top_short.toml -D top=build/short14 -D base=build/top13 -D lane=build/lane5 -j 6 --record --out build/signoff/short14b

    OPEN  slack        35 of 36 items passed
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk: 0.050249 ns (at most 0.044445), u_parse.buf_data[0][31]_reg/CLK at 0.4607, mean 0.5109; 63 of 771 port registers over
    SIGNOFF FAIL rxdec_top_short (not signed off): 28 passed; failed: clocks; open: slack

It passed frozen (no port or pin order changed against run 13's final
database), the die goal (99,655.7 um2 against 99,656 um2), DRC, LVS,
routing, equivalence, levels and the static drop. The next table gives
its figures beside run 13's.

=============================== =========================== ===========================
Item                            base, run 13                shorter, run 14
=============================== =========================== ===========================
setup, SS func                  +5.6 ps                     -14.5 ps (1 endpoint)
hold, FF                        +8.2 ps                     +10.0 ps
port register skew, SS          40.0 ps                     50.2 ps (63 of 771 over)
clock pin slew, TT              76.1 ps (9 pins over)       48.9 ps
static drop VDD / VSS           1.30% / 1.25%               0.71% / 0.76%
combined drop with the lane     1.44% / 1.42%               0.85% / 0.92%
wire length                     912,054 um                  834,155 um
die area                        113,245 um2                 99,655.7 um2
=============================== =========================== ===========================

The worst of the shorter revision's port registers over the limit is an
ingress register, 50 ps before the mean on the routed clock; the others
were not listed. The tree
lifts the ingress leaves to 20 ps before the mean, and the new padding of
early port registers counts from that target, so it padded 22 leaves and
left the ingress leaves that stood up to 39.4 ps off on placement
parasitics. The feed buffers of 90a0ade keep the clock pin slew at
48.9 ps.

9. Not done
===========

Run 13 is not a build of one commit (section 1), and ``make signoff`` has
not run from a clean checkout. The first sign-off run of run 14 was lost to
the out-of-memory handler, and the lane's passing run of build/lane5 had
been deleted from the build folder and was run again
(``build/signoff/lane5b``, SIGNOFF PASS, 30 checks). ``make handoff`` and
``make handoff-compare`` did not run on runs 13 and 14, so the timing
models' AXI4-Lite arcs were tried only on run 12 at SS. On run 14 the scan
shift simulation passed (8 chains of 2,954 to 2,961 flops, 128 bits each)
and idle power passed at 4.99% (estimate). Flat timing of run 14 with the
fifth lane fails: setup -4.2 ps at SS in func inside lane 2
(``u_lane2/u_ctl.enc_j0[1][87]_reg/D``) and hold -5.0 ps at FF in shift at
the ingress register ``u_parse.buf_data[0][33]_reg/D``. The four-state
check did not run on it.

