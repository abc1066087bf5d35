===============================================================================
Top clock tree, first runs
===============================================================================

1. Tree structure
=================

The top has one clock port. Its tree feeds about 9,600 registers, 108
clock gates that Yosys inserted in the ``clk`` domain and 125 in the
``ctl_clk`` domain (mostly 8-flop AXI4-Lite staging bytes), the eight SRAM
clock pins, the four lane gates (``u_lane_cg0`` to ``u_lane_cg3``) and the
control clock divider's gate (``u_ctl_div.u_icg``). The tree is built by
``flow/pnr/top_cts.tcl`` on the placement of commit 31c3e98's netlist, with
the lane views of the routed lane (``build/lane_r1``, copies of the lane
views of the first lane run).

2. What the stock tree did
==========================

The first attempts used the lane's ``cts.tcl``. The builder split the sinks
into a tree of gates ("macros") and a tree of free registers, and balanced
the two with chains of 7 to 28 delay buffers at their roots::

    [INFO CTS-0011]  Clock net "clk" for macros has 107 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 633 sinks.

The chains went on the wrong side. Free registers arrived at about 655 ps
at SS and most gated ones at about 400 ps, and the control divider's gate
got 28 delay buffers, which put every ``ctl_clk`` register 500 ps after the
``clk`` registers (setup -580 ps on ``cmd_req`` into a ``clk`` gate). The
SRAM clock pins, hung back after the tree, landed on the port net, because
the search for register leaves stopped at the port's repeater (a
``BUFx12f``), and hold at the flow memories read -789 ps.

3. Changes
==========

The next table lists the changes to the tree, each tried on a copy of the
placement and judged by the arrival spread of the registers at SS.

======================================= =========================================
Change                                  Reason
======================================= =========================================
SRAM leaf search follows any buffer     the port's repeater stopped it
``-no_insertion_delay``                 the builder's delay chains were on the
                                        wrong side
lane and divider gates off the tree,    each heads a branch of 280 to 500 ps;
hung after it where the branch lands    on the tree's leaves they were clocked
on the registers' mean                  150 to 250 ps late
lane gates moved under the lane's       the placer left them 100 um away and
clock pin, with a BUFx12 driver each    the wire cost 150 ps
early gated groups and free leaves      brings each to the median register
padded, late gates moved up the tree    arrival of its clock
======================================= =========================================

The spread of register arrivals at SS (ps, percentiles 1, 5, 50, 95 and 99)
is given in the next table for the configurations tried on the placement.

========================================= ===== ===== ===== ===== =====
Configuration                             1%    5%    50%   95%   99%
========================================= ===== ===== ===== ===== =====
stock balance, SRAMs fixed                n/a   n/a   600   n/a   1,396
no balance, branch gates hung             n/a   508   594   n/a   747
padding to the 90th percentile            419   n/a   650   n/a   708
padding and moving to the median          577   587   616   671   707
========================================= ===== ===== ===== ===== =====

With the last configuration the lanes' registers land at 587 to 601 ps
(their clock pins at 311 to 325 ps plus the view's 276 ps) and the
``ctl_clk`` registers at a median of 622 ps.

4. The stale lane latency
=========================

Placement models the lanes' insertion with a latency of -276 ps on their
clock pins. The clock tree stage loads the placed database with that
latency, and it stayed in force on the propagated clock, so hold at SS read
-474 ps and hold repair inserted 17,914 buffers (20,056 in all). The
latency is now removed as soon as the tree is built
(``drop_block_clock_model``). Without it the worst hold after the tree was
-109 ps at SS and -171 ps at FF, and hold repair took 2,158 buffers. The
fix changed ``setup.tcl``, which every stage reads, but not what any stage
before the tree does, so the stamps of the top's placement stages were
written again for the new file instead of running those stages again.

5. Results
==========

The stage logged, on the database of commit d572ad9's scripts::

    after the tree, slow: setup -483.4 ps (TNS -104.9 ns), hold -108.8 ps (TNS -28.7 ns)
    after the tree, fast: setup 102.6 ps (TNS 0.0 ns), hold -170.6 ps (TNS -33.3 ns)
    setup round 0: worst slack -393.7 to -189.1 ps
    setup round 1: worst slack -189.1 to -149.5 ps
    setup round 2: worst slack -149.5 to -123.2 ps
    [INFO RSZ-0032] Inserted 2158 hold buffers.

Setup repair takes the worst paths only, in at most 20 passes a round,
because with ``-repair_tns 100`` its first pass had not ended after 25
minutes at 2,800 failing endpoints. The figures after the stage, on
placement parasitics with propagated clocks and the flow SDC, are given in
the next table.

=============================== ============ ============
Figure                          SS           FF
=============================== ============ ============
setup WNS (ps)                  -107.7       132.1
setup TNS (ns)                  -4.3         0.0
hold WNS (ps)                   -39.2        -26.4
hold TNS (ns)                   -1.4         -0.6
``clk`` insertion, min (ps)     448.6        284.6
``clk`` insertion, mean (ps)    544.3        348.8
``clk`` insertion, max (ps)     662.6        432.9
``ctl_clk`` insertion, mean     533.8        430.1
=============================== ============ ============

The stage ended with 65,977 cells, 2,192 clock buffers, 4,432 hold buffers
and 11.5% SLVT cells. Before the repair the worst setup endpoints were the
clock gates' enables (63 endpoints, -483 ps). A gate is clocked ahead of
the registers below it by the depth of its own branch, so an enable path
that starts at a free register loses that depth. The next groups were the
AXI4-Lite handshake registers (-240 ps), ``u_merge`` (415 endpoints,
-235 ps) and ``u_dispatch`` (-209 ps).

6. Open
=======

* The worst clock-pin slew after the stage is 210 ps at SS, and 768 of
  9,645 register clock pins are over 60 ps at SS. The worst are on leaves
  whose buffer stands far from its registers. Sign-off judges the slew at
  TT, which was not run.
* ``ctl_clk`` lands 80 ps after ``clk`` at FF while it lands 10 ps before
  it at SS, because the divider's branch scales differently with the
  corner. Hold repair covers the difference, but the branch is balanced at
  SS only.
* Global routing of this tree needed all of its 50 overflow iterations
  (section 7).
* The stage's script (``top_cts.tcl``) repeats the lane's ``cts.tcl`` for
  the SRAM pins, the repair and the reports. The lane was not run with the
  new script, so the two stand apart for now.

7. Global route of this tree
============================

``make top-route`` global routed the tree's database on M2 to M7 with the
adjustments of ``backend.mk``. At the third iteration (a separate run with
``-allow_congestion``) 802 gcells overflowed, all horizontal and with at
most 3 tracks each, while every layer was under a third used::

    M2             1459390        422439           28.95%             2 /  0 / 307
    M4             1548909        289501           18.69%             1 /  0 / 325
    M6             1596890        237539           14.88%             1 /  0 / 157
    Total         10328627       1600354           15.49%             5 /  6 / 802

The overflowing gcells lay in rows across the lanes, at y of about 35, 53,
89 and 103 um. Over a lane only M6 runs horizontally, and the M6 supply
straps (a VDD and VSS pair 0.672 um wide every 5.4 um) leave no track in a
0.57 um gcell row that they cover. The nets in those rows join logic that
the placer put in the 11.7 um channels between the lanes, for instance
``hdr_status[2]_reg`` at x = 287.6 um with its driver at x = 217.8 um. The
full stage removed the overflow only after 50 iterations (about 55
minutes), and timing on its guides then read -2,142 ps setup at SS and
-831 ps hold at FF, against -125 ps and -78 ps on the guides of the third
iteration. The wire grew from 1,052 mm to 1,228 mm over those iterations,
which points to long detours, but the paths on the final guides were not
read. The stage was stopped during its repair.

The channels between the lanes are now soft placement blockages
(``top_floorplan.tcl``), so that the top's logic stays in the west third,
the north strip, the south channel and the east column, and only nets
between those regions cross the lanes.

8. Tree and global route on placement run 5
===========================================

The tree was built again, with the same script, on placement run 5 (the
same netlist, channels between the lanes blocked). The stage logged::

    after the tree, slow: setup -534.0 ps (TNS -99.3 ns), hold -84.6 ps (TNS -15.2 ns)
    after the tree, fast: setup 70.9 ps (TNS 0.0 ns), hold -203.5 ps (TNS -22.3 ns)
    setup round 0: worst slack -406.5 to -184.9 ps
    setup round 1: worst slack -184.9 to -128.8 ps
    setup round 2: worst slack -128.8 to -114.7 ps
    [INFO RSZ-0032] Inserted 3451 hold buffers.

The two trees are compared in the next table, on placement parasitics with
the flow SDC.

=============================== ============ ============
Figure                          Run 4 tree   Run 5 tree
=============================== ============ ============
setup WNS at SS (ps)            -107.7       -116.6
setup TNS at SS (ns)            -4.3         -2.9
hold WNS at SS (ps)             -39.2        -7.7
hold WNS at FF (ps)             -26.4        -80.9
``clk`` insertion mean, SS      544.3        534.1
``ctl_clk`` insertion mean, SS  533.8        565.2
``ctl_clk`` insertion mean, FF  430.1        470.3
clock pin slew, worst (ps)      210.1        220.0
cells                           65,977       64,765
hold buffers                    4,432        3,451
SLVT cells                      11.5%        12.2%
=============================== ============ ============

The control divider's branch (530 ps) was longer than the time to the
earliest tree net near its gate allowed, so ``ctl_clk`` lands 31 ps after
``clk`` at SS and 127 ps after it at FF.

A global route with three congestion iterations on this tree overflowed in
212 gcells, against 802 on the first tree::

    M2             1459412        430362           29.49%             3 /  0 / 32
    M4             1548909        327312           21.13%             2 /  0 / 125
    M6             1596890        152954            9.58%             1 /  0 / 24
    Total         10328649       1533374           14.85%             6 /  7 / 212

The rows over the lanes are clear. Of the 142 reported gcells, 134 lie at
x = 140 to 160 um and y below 16 um, the west mouth of the south channel.
The number memory (x = 109.3 um) and the window memories (x = 137.8 um)
stand on the south edge of the core, so every net from the west third to
the south channel passes the 11.7 um gap between the window memories and
lane 0. Starting the memory column above the south channel would open its
mouth. The full stage's result is given below.

The full stage (``make build/rxdec_top/5_1_grt.odb``) ran its 50 overflow
iterations in 38 minutes and ended with 122 gcells still overflowing, so it
stopped with GRT-0116 and wrote no checkpoint::

    M4             1548909        329949           21.30%             4 /  0 / 44
    M6             1596890        143059            8.96%             4 /  0 / 59
    Total         10328649       1603923           15.53%             9 /  8 / 122
    [ERROR GRT-0116] Global routing finished with congestion.

The locations of the last 122 gcells were not read. The top has no global
route, detailed route, GDS, views or sign-off run. The next floorplan
change is to start the number and window memories above the south channel.
