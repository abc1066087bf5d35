=============================================================================
Top runs 22 to 27: the tree's lift, clock gate enables and two route stops
=============================================================================

Runs 22 and 23 were made by make from an empty folder on commit 42c4146
against the sixth lane (``build/rxdec_lane``, one clock buffer at its
``clk`` pin). Both stopped, and both read worse than runs 20 and 21, which
had been balanced against the fifth lane. This record gives the causes,
the fixes and the runs made with them. Figures are the flow's own, at SS
for setup and at FF for hold, unless a sign-off run is named.

1. Run 22 of the base
=====================

Run 22 (``build/rxdec_top``) stopped in its late clock stage
(``flow/pnr/eco_launch.tcl``): the route of the second session ended on
``[ERROR DRT-0222] Pin clknet_3_5__leaf__50628__part0/Y is not visited by
any guide``. That session had moved ``fm_config_n[1]_reg`` and
``fm_config_n[2]_reg`` up their clock leaf, and with them the last loads of
the part buffer ``clknet_3_5__leaf__50628__part0``, which was left driving
an empty net. The first session already removed such buffers after its
port register lifts; the launch moves did not. Commit 6e56961 makes both
use one procedure (``drop_idle_chain``), and run 22's late stage then ran
to its end (49 minutes, "buffers left driving nothing and removed: 1").

Its figures against run 20 (``build/top15``, fifth lane, signed off with
setup +3.9 ps):

=================================== ================ ================
Stage                               Run 20           Run 22
=================================== ================ ================
tree, clk mean insertion            572.0 ps         613.3 ps
tree, clock buffers                 2,640            2,807
global route, setup                 -75.0 ps         -110.5 ps
first ECO, setup before repair      -45.1 ps         -96.5 ps
second ECO, setup                   -43.6 ps         -65.8 ps
final, worst path of ``clk``        -6.3 ps          -43.3 ps
=================================== ================ ================

The final ``clk`` figures of run 22 were ``in_tvalid`` into the parser
(-43.3 ps), ``out_tready`` (-33.7 ps) and ``merge_rst_n_reg`` into clock
gate enables (-33.7 ps). Run 20's flow figure of -6.3 ps had signed off at
+3.9 ps, so run 22 was not taken to sign-off.

2. Cause: the tree's lift and the gating checks
===============================================

The worst paths of run 22 before its ECO all ended at clock gate enables
(``_94143_``, ``_94163_``, ``_94096_`` and others) and started at
``merge_rst_n_reg``, ``fm_config_n[1..2]_reg`` and ``pay_lane[0]_reg``. A
gate's clock pin stands a branch's depth before the registers it feeds, so
a gating check loses every pad that the tree puts on the launching
register's leaf.

The tree script was run again on run 22's placement up to the lift
(``lift_early_groups``) with a dump of every register's arrival (a session
of its own, ``build/liftdiag``). The arrivals after the balance of the
gated groups were:

=========== =====================================================
Figure      Value
=========== =====================================================
registers   8,934 of ``clk``
mean        705.0 ps
median      696.9 ps
85th pct.   744.1 ps (39.1 ps over the mean; run 20: 12.3 ps)
hump        1,437 registers at 740 to 760 ps
=========== =====================================================

The hump is seven large gated groups (``_94166_`` 401 registers,
``_94107_`` and ``_94114_`` 256 each, ``_94158_`` 153, ``_94095_``,
``_94111_``, ``_94112_``) whose gates hang on leaf nets at 513 to 597 ps
and whose own branches take 150 to 230 ps. The lift pads every early leaf
to the 85th percentile, so run 22 took 997 pads there (run 20: 624) and
41 ps more mean insertion than run 20, and ``merge_rst_n_reg``'s leaf went
from 677.8 to 744.1 ps.

3. Fixes in the tree script
===========================

Commit 6e56961 held the launchers of gate enables (registers with under
100 ps into an enable as the tree was built) 25 ps short of their target
and stopped the lift at 15 ps over the mean. On run 22's placement the
lift's pads fell from 997 to 604, the clock buffers from 2,807 to 2,582 and
the mean insertion from 613.3 to 595.8 ps, and ``merge_rst_n_reg`` into the
gates went from -141.7 to -90.1 ps at the tree stage. Run 24 of the base
(``build/rxdec_top24``) was made with it and stopped by hand after its
first ECO read -142.9 ps before repair (``merge_rst_n_reg``, -146.1 ps at
global route), worse than run 22. Run 25 of the shorter revision read
-174.4 ps after the tree on ``merge_rst_n_reg`` into ``_94161_``: the 25 ps
left the register behind four of its leaf's five pads (120 ps).

``merge_rst_n_reg`` is the merge's own reset stage, three registers from
``rst_n`` and no port register, so no port skew binds it. Commit 7e29ef1
gives a launcher that is no port register no pad at all, neither on its
leaf nor ahead of a gate above it; the other registers of its leaf get a
chain of their own. A launcher that is a port register stays 25 ps short.
Launchers are found as every register in the fan-in of each enable with
under 400 ps, each by its own worst path into the enable less its distance
before the mean: the endpoint's worst paths alone all came from
``merge_rst_n_reg`` and missed ``u_merge.u_cnt_replay.increment_q_reg`` on
the same leaf, which the balance then padded by five buffers (-153.7 ps).
The first try of that search read the timer inside the loop over its paths
and crashed in ``getProperty`` (the paths are now read out first).

Run 26 (base, ``build/rxdec_top24``, 7e29ef1) read -134.6 ps after its
tree and -156.1 ps at global route, on ``fm_config_n[2]_reg`` into
``u_parse.seg_left[1]_reg``: the launchers that got no pad included
registers whose own captures need the pads, and ``u_parse.seg_left[1]_reg``
captured at 393 ps. Run 26 was stopped in its first detailed route, and run
27 of the shorter revision (same commit, -98.5 ps after its tree) in its
global route.

Commit 18f77e9 holds each launcher back from its target by half the
difference between its capture slack and its enable slack, both as they
would stand at the mean, by no more than brings the enable to 100 ps, and
by 25 ps at most for a port register; it is padded on a chain of its own.
``fm_config_n[1]_reg``, whose capture has 462.5 ps, is held back 314.9 ps,
and ``u_parse.offset[0]_reg``, whose capture has -152.1 ps, is padded
fully. On run 22's placement (a session of its own, ``build/liftdiag``) 48
of 89 launchers were held back.

After the tree, the worst path of ``clk`` (paths from ``rst_n`` into
``ctl_clk`` registers, which the flow misjudges with both corners loaded,
left out), on the same placement for the base:

=============================== ========== ========== ========== ==========
Figure                          run 22     run 24     run 26     18f77e9
=============================== ========== ========== ========== ==========
worst path of ``clk``           -141.7 ps  -90.1 ps   -134.6 ps  -84.9 ps
total negative slack            -2.1 ns    -1.8 ns    -3.4 ns    -1.7 ns
clk mean insertion              613.3 ps   595.8 ps   583.7 ps   584.8 ps
=============================== ========== ========== ========== ==========

For the shorter revision, run 21's tree had read -138.2 ps, run 25's
-174.4 ps and run 27's -98.5 ps.

4. Run 23 of the shorter revision
=================================

Run 23 stopped in the route of its first ECO: ``grt::have_routes`` threw
``map::at`` on ``5_2_1_eco.odb``, while the base's equivalent loaded. A
debugger catch on the throw put it in ``GlobalRouter::ensurePinsPositions``
on net ``_14893_``, the D net of ``u_dispatch.entry_pn[0][146]_reg``, which
the ECO had resized to SDFHx2, mirrored and moved 9.8 um east. Guides added
over every pin that had left its old guides (908 nets) did not help; after
``pin_access`` the same checkpoint loaded its guides. Commit df2677a runs
``pin_access`` first in ``flow/pnr/eco_route.tcl``. The lane's ECO routes
read the same script, so a clean make rebuilds the lane from its first ECO
route.

5. The lane made again, and runs 28 and 29
==========================================

Run 26 and the first try of run 27 were started while the ECO route
script had just changed (df2677a), and make, in both top runs at once,
began to rebuild the lane from its first ECO route, since that script is
an input of the lane's stages too. Both were stopped; make deleted the
lane's ``5_2_route.odb`` and ``5_3_1_eco.odb``, and the stale stamp of the
first was removed by hand so that make would build it again (no stamp was
written by hand). ``make lane-final lane-views`` then rebuilt the lane from
its first ECO route on df2677a (23 minutes, 8 threads, run 7 of the lane,
``build/rxdec_lane``). Against copies of the sixth run's files taken before the rebuild: ``6_final.def``, ``6_final.v`` and the
three timing models are identical byte for byte; ``6_final.odb``,
``6_final.spef`` and ``6_final.gds`` differ. The DEF holds every cell,
wire and via, so the layouts are the same; where the other three files
differ was not looked into. The seventh lane has not been signed off; the
sixth lane's sign-off (``build/signoff/rxdec_lane``) stands for the same
layout and models.

Run 28 of the base (``build/rxdec_top24``) and run 29 of the shorter
revision (``build/rxdec_top_short``) were started by make from their tree
stage on commit 18f77e9, the base first and the shorter revision once the
base's make had found the lane up to date. Their trees gave:

=============================== ==================== ====================
Figure                          run 28 (base)        run 29 (shorter)
=============================== ==================== ====================
worst path of ``clk``           -84.9 ps             -74.8 ps
                                ``fm_config_n[2]``   ``merge_rst_n_reg``
total negative slack            -1.7 ns              -0.7 ns
clk mean insertion              584.8 ps             534.0 ps
hold at FF                      -34.9 ps             -13.9 ps
clock pin slew                  53.0 ps              52.2 ps
launchers held back             48 of 89             52 of 87
=============================== ==================== ====================

Run 28's tree is identical, figure for figure, to the session on run 22's
placement above. Run 21's tree had read -138.2 ps. Both runs were in
their global route at the last commit of this session; their later stages
are not in this record.

6. Hand-off views on the sixth lane
===================================

``make handoff-lane`` wrote the sixth lane's views (``build/handoff/rxdec_lane``,
7 files, 2 minutes). ``make handoff-short TOP_SHORT_OUT=build/short21l6``
wrote the shorter revision's views from run 21's final layout with the
sixth lane's GDS (14 files), and ``make handoff-compare
COMPARE_REVISION=short`` compared its models with flat timing:

============================ ====== ========== ========== ==========================
Arcs                         Corner Median     Largest    Where
============================ ====== ========== ========== ==========================
input setup (454)            SS     0.0 ps     -5.0 ps    ``scan_in[6]``, rise
input hold (454)             SS     0.0 ps     +3.7 ps    ``scan_in[6]``, rise
clock to output, late (410)  SS     +21.8 ps   +26.8 ps   ``out_tdata[13]``, rise
clock to output, early (410) SS     +45.9 ps   +104.3 ps  ``in_tready``, rise
input setup (454)            FF     0.0 ps     -1.7 ps    ``scan_in[6]``, rise
input hold (454)             FF     0.0 ps     +1.1 ps    ``scan_in[4]``, rise
clock to output, late (410)  FF     +11.4 ps   +12.2 ps   ``scan_out[6]``, rise
clock to output, early (410) FF     +25.0 ps   +64.4 ps   ``in_tready``, rise
============================ ====== ========== ========== ==========================

With the fifth lane the ``scan_in`` setup arcs had differed by up to
40.4 ps (run 19): their first flop is in a lane, and the fifth lane's tree
parted at its ``clk`` port, which its model counted with the port's
driving cell. With the sixth lane they differ by 5.0 ps at most.
