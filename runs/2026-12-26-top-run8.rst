===============================================================================
Top run 8: fixed RTL, lane edges, window bank spacing and the top's ECO
===============================================================================

1. Inputs
=========

Run 8 places and routes the top from the RTL of commit 250a69c, which holds
the fixes of aa8395a and a registered counter increment (section 4), with
the lane of ``build/lane2`` and the flow of the same commit::

    make top-place top-final LANE_OUT=build/lane2 PNR_THREADS=8
    make top-short LANE_OUT=build/lane2 PNR_THREADS=7

The two revisions ran side by side, the base with 8 threads and the
shorter revision with 7. Each of the changes below answers a failing item
of run 7's sign-off (runs/2026-12-26-top-route.rst, section 9).

2. Floorplan
============

Run 7's router kept three M4 spacing markers where the window banks abut,
each between a bank's lowest pin and the bank below::

    inst:u_replay.u_win_ram0.u_mem and u_replay.u_win_ram1.rdata[0] at 137.820 36.744 um

``top_floorplan.tcl`` now leaves one 2.16 um row between the banks, under a
hard placement blockage, and the window column ends at 108.0 um in place of
101.5 um.

LVS of run 7 found two shorts (``net15702 to the inside of u_lane0``). The
lane's abstract obstructs M1 to M5 from x = 0.432 to 57.024 um and up to
y = 197.663 um of its 57.456 x 198.72 um outline, and the top's router ran
M5 in the free strips, where the lane's GDS has M5. The floorplan now adds
obstructions on M1 to M5 over the two side strips and the top strip of each
lane (60 in all). No lane pin lies in them: the signal pins span x = 0.72
to 45.19 um on the south edge.

3. Scan chains through the lanes first
======================================

Equivalence of run 7 failed on the lanes' ``scan_in`` pins, which the RTL
ties to the ``scan_in`` ports and the stitching moved behind the top's
flops. ``scan_stitch.tcl`` now leaves each lane's input on its port, starts
the top's share of the chain at the lane's ``scan_out`` and moves the
``scan_out`` port to the last top flop. The lane's own stitch takes the
other branch. Its stage was run again on the lane's placement in a scratch
folder with the new script, and its chain files and written netlist are
identical to those of ``build/lane2``, so that stage's stamp was written
again without a rebuild.

4. Clock gate enables and the status counters
=============================================

Run 7's worst setup paths at sign-off ended at clock gate enables::

    setup/func/SS -0.10195 ns, u_merge.verdict_state[1]_reg/QN to _92267_/ENA

Each of the seven worst such gates (``_92267_``, ``_92314_``, ``_92345_``,
``_92358_``, ``_92364_``, ``_92365_``, ``_92368_``) clocks one byte of a
status counter (``cnt_header``, ``cnt_tag``, ``cnt_flow``, ``cnt_replay``),
with 8 or 9 flops. The enable is the merge's status decode, ANDed with the
byte carry, and the gate's clock pin saw the edge 189 ps before the flop
that launched the enable (0.355 ns against 0.544 ns on the worst path).

A first attempt gated only groups of 16 flops or more at the top (235 gates
to 63), so that such bytes took their enable through the D input. It was
stopped at placement: the repair reached -81.2 ps on the base
(``hp_result[127]_reg``) and -66.8 ps on the shorter revision, which placed
at -146.3 ps in func with the counter on the worst path::

    Startpoint: u_merge.credits_out[0]_reg
    Endpoint: cnt_header[6]_reg (rising edge-triggered flip-flop clocked by clk)
                                -146.3   slack (VIOLATED)

The counters sit near the AXI4-Lite read-out in the north-west and their
increment comes from the merge in the east column, so the long path stays
whichever pin it enters. ``rxdec_counter`` now registers the increment
(commit 250a69c, after the RTL freeze, with this report line as its reason),
and an event is counted one core cycle after it (interface, section 6). The
synthesis threshold went back to 8 flops. Lint, the top's unit benches
(13 of 13) and the top bench (15 of 15 items, figures 52.86, 39.00 and
31.00 unchanged) pass on the changed RTL.

5. ECO stage at the top
=======================

The top now routes into ``route/`` and runs the lane's ECO stage on the
result, with a hook (``top_eco.tcl``) that repairs slew first and holds the
AXI4-Lite inputs to 30 ps more hold than func's budget, for the shift-mode
hold misses of run 7 (``s_axil_awvalid to s_axil_awready_reg/D``, -16.0 ps
at FF). A trial of the stage without the hook on run 7's routed database
(4 threads) read::

    before    slow setup -102.0 ps (TNS -2530.3 ps)   fast hold -14.5 ps (TNS -632.0 ps)
    first setup round 0: worst slack -102.0 to -101.7 ps
    second setup round 0: worst slack -101.7 to -55.7 ps
    repaired  slow setup  -53.0 ps (TNS -1070.7 ps)   fast hold -18.5 ps (TNS  -39.2 ps)
    SLVT recovery: 3000 of 4730 candidates to LVT, SLVT cells 9.6% to 5.4%

The trial stopped before its detailed route, because its script was edited
while it ran (``STA-0341 incomplete command at end of file``), so its
routing time and routed figures are unknown.

6. Stamps of the lane's stages
==============================

Edits to scripts that the lane shares left its stamps stale, and each was
settled as follows, without a rebuild of the lane's layout:

============================== ==================================================================
Stage                          Settlement
============================== ==================================================================
3_2_scan_stitch                rerun in a scratch folder: identical chains and netlist; restamped
5_2_route (ECO)                ``eco.tcl`` gained the hook and the marker setting, both unused by
                               the lane; restamped, not rerun
rxdec_lane_SS.lib, _FF.lib     rebuilt by the top's make after the ``views.tcl`` edit; both hash
                               as the views that run 7's sign-off read (its report's inputs)
synthesis                      ``map.tcl`` changed and changed back; a scratch synthesis with the
                               changed script gave a byte-identical netlist; restamped
============================== ==================================================================

7. Placement, clock tree and global route
=========================================

The base placed with its first repair round at 0.0 ps on the flow SDC::

    repair round 0: worst slack -169.9 to 0.0 ps

and at -3.6 ps in func after detailed placement (TNS -8.2 ps), from
``u_parse.offset[1]_reg`` to ``u_parse.sample_tail[12]_reg``. That meets the
placement goal of -44 ps, which run 7 missed by 0.8 ps. The clock tree and
its repair left -16.3 ps of setup at SS on placement parasitics. Hold at FF
was -12.0 ps in the core clock's group but -264.7 ps in the control clock's,
from ``rst_n`` into the AXI4-Lite readies (section 9 gives the cause).
Global routing ended without overflow after six extra iterations, at
-50.6 ps of setup (``out_tready`` into ``merge_out_tvalid_reg``) and
-124.3 ps of hold at FF on those paths, after 1,123 hold buffers.

The next table compares the base with run 7 (SS for setup, FF for hold).

================================ ================ ================
Figure                           run 7            run 8
================================ ================ ================
placed, func WNS                 -44.8 ps         -3.6 ps
placed cells                     57,676           57,899
clock tree setup / hold          -70.7 / -15.5 ps -16.3 / -264.7 ps
global route setup / hold        -176.3 / -7.9 ps -50.6 / -124.3 ps
global route overflow            0 (11 passes)    0 (6 passes)
detailed route markers           3                1
================================ ================ ================

The shorter revision placed at -181.6 ps in func (``rst_n`` to
``egress_hold_reg``, section 8), its tree left -287.2 ps of setup, and its
global route's hold repair found 2,897 endpoints at up to -102.7 ps at FF::

    [INFO RSZ-0046] Found 2897 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -102.729 | -52778.938 | u_dispatch.entry_pn[0][318]_reg/D

That repair had printed nothing more after 95 minutes, and the run was
stopped there. The shorter revision's layout in ``build/rxdec_top_short``
after global placement is therefore still run 7's, on the netlist of
9a3a012.

8. The reset net of the shorter revision
========================================

The shorter revision's placement buffered ``rst_n`` as one tree from the
south pin at x = 232 um through the north-west corner, where the AXI4-Lite
readies sit, and on to the east column::

    wire14571 (214.3, 14.8) -> wire14570 (151.3, 110.7) -> wire1944 (85.1, 213.3)
      -> place13934 (214.3, 213.8) -> rebuffer14573 (283.4, 213.8)
      -> rebuffer14572 (421.6, 167.1) -> port_rst_n_reg (427.5, 139.3)

``reset_star.tcl`` cuts the reset's loads into groups of at most 60 um and
gives each a branch of its own. Tried on that placement with a slew repair
(placement parasitics, func, SS), every ``rst_n`` path met:

=============================== ============ ============
Endpoint                        tree         branches
=============================== ============ ============
``egress_hold_reg``             -181.6 ps    +12.4 ps
``port_rst_n_reg``              -168.3 ps    +24.8 ps
``ingress_hold_reg``            -71.4 ps     +71.7 ps
``s_axil_rvalid_reg`` (ctl_clk) -22.8 ps     +57.3 ps or more
=============================== ============ ============

With groups of 100 um the west loads took one branch and
``ingress_hold_reg`` kept -13.6 ps. The step runs in the top's ECO hook, so
the placed figures above predate it.

9. Detailed route and ECO
=========================

The detailed route of the base took 26.5 minutes on 8 threads and kept one
marker of the three::

    violation type: Metal Spacing
      srcs: inst:u_replay.u_win_ram0.u_mem net:u_replay.u_win_ram1.rdata\[0\]
      bbox = (137.8080, 36.7200) - (137.8320, 36.7680) on Layer M4

Bank 1's lowest pin is now reached through the row between the banks, and
the wire passes bank 0's top edge. An M4 obstruction along the lower part of
that row, or a wider gap, is the next fix.

The first ECO of run 8 stopped in the clock gate step (``invalid command
name "NULL"``): a failing path from an input port named the port's first
cell as its startpoint, which has no clock pin. The step now skips such
paths (commit a1ec2c8). The second attempt, with the reset branches of
section 8 in its hook, read::

    before    slow setup  -70.2 ps (TNS  -258.5 ps)   fast hold -128.9 ps (TNS -2437.4 ps)
    repaired  slow setup   -2.7 ps (TNS    -6.5 ps)   fast hold -177.7 ps (TNS  -878.9 ps)
    SLVT recovery: 1500 of 4878 candidates to LVT, SLVT cells 8.4% to 6.1%
    cells added 946, resized 6, removed 6, moved or changed 952

and then stopped with ``nets are left unrouted``. It was run again, and a
third attempt without the reset branches ran beside it (8 threads each).
The second copy ran out of memory in its detailed route (about 24 GB
each). The third repaired as far (setup -2.7 ps, hold -125.8 ps at FF,
TNS -0.61 ns) and stopped the same way, naming every net of its 936 new
cells::

    [WARNING ODB-0232] Net net23891 is not routed.
    ...
    detailed route: 1 violations left
    Error: eco.tcl, 432 eco.tcl: nets are left unrouted

The incremental global route gave the nets of the new cells no guides,
which the lane's ECO (253 new cells) did not show; the cause is not found.
The top therefore has no ECO stage in this run: its checkpoint 5_2_route is
the detailed route, which was written into ``route/`` by the stage that
make now runs directly, at the same thread count, and its stamp was
written again. The top ECO hook and the reset branches were taken out of
the flow (commit 45bf5de).

The hold misses before the ECO ran from ``rst_n`` into the AXI4-Lite
readies on ``ctl_clk`` (-128.9 ps at FF). The control clock reaches its
registers about 90 ps after the core clock's mean. In the tree's checkpoint
the divider gate stands at (84.5, 202.2) um and its own driver, which the
tree script creates beside it, at (255.6, 3.5) um near the clock pin, so
``split_wide_nets`` took the 370 um net between them for a wide leaf, and
its part buffer at the gate took 218 ps at FF
(``u_ctl_div.u_icg_driver_clk_part0``). Where the driver moved has not been
traced. Keeping each branch gate's driver beside it, and its net out of the
split, is the fix for the next run.

10. Sign-off and own checks
===========================

The base of run 8 was judged on its final layout with the lane of
``build/lane2``::

    make signoff-lane LANE_OUT=build/lane2 SIGNOFF_RECORD=--record THREADS=4
    make signoff-top LANE_OUT=build/lane2 SIGNOFF_RECORD=--record THREADS=10

The lane's run passes 26 checks with setup slack open (-73.9 ps), and its
figures are now in ``runs/signoff.csv``. The top's checks compare with run
7 in the next table.

============ ===================================== =====================================
Check        run 7                                 run 8
============ ===================================== =====================================
gatesim      fails 6 of 24 runs (length select)    passes
equiv        lanes' scan_in pins differ            passes
rtl          2,541 registers differ                passes
structure    passes (after its [[allow]] entries)  8 nets with two drivers (scan_out)
lvs          2 shorts at the lanes' edges          passes
drc          passes                                passes
routing      3 M4 spacing markers                  1 M4 spacing marker
slack        setup -102.0 ps, hold -14.5 ps at FF  setup -71.9 ps, hold -27.1 ps at FF
electrical   22 pins over 0.32 ns at SS            1 pin at SS, 7 at FF (the part buffer)
clocks       port skew 53.6 ps (3 registers)       port skew 61.8 ps (171 registers)
ir           1.76% VDD, 1.68% VSS                  1.76% VDD, 1.68% VSS
============ ===================================== =====================================

The worst setup path runs from ``out_tready``, with half the period spent
outside, into ``merge_out_tvalid_reg``. The hold misses run from ``rst_n``
into the AXI4-Lite readies (``rst_n to s_axil_bvalid_reg/D``, -27.1 ps at
FF), the control clock's late branch of section 9.

The top's run passes 18 checks, and its 19 figures are now in
``runs/signoff.csv``. It also reported gatesim, equiv, rtl, lvs and record
as failed only because their rows were still on the pending list, where
nothing failed; the rows were removed.

The own checks on the final layouts read as follows. Four-state reset (RTL
and synthesized netlist), the top's floorplan checks, the SLVT share (top
8.4% of cells), idle power (4.37%, an estimate from an RTL run of the
bench), the combined static drop (1.92% on VDD, lane 0.16% and top 1.76%)
and the pin comparison pass. The pin comparison set the base of run 8
against the shorter revision of run 7. Flat timing fails (setup -73.9 ps,
the lane's own path; hold -33.7 ps at FF in func and -135.3 ps at SS in
shift; 16 drivers only partly annotated). The scan shift check fails on the
final top::

    FAIL: chain from scan_in[0] splits or breaks at net scan_out[0] (port, flop) after 1708 flops

The lane's ``scan_out`` net kept the port's name after the port moved to the
last top flop, so the written netlist joined them again; sign-off's
structure check finds the same two drivers. ``scan_stitch.tcl`` now renames
that net (commit 6d3ffb0), and the stage run again on run 8's global
placement passes the check (8 chains of 2,946 flops, 1,708 of them in the
lane). A new top run is needed to bring it into a layout.

``make signoff`` did not run as one command: the top's run was started when
its layout was ready, and the shorter revision was not rebuilt.
