=============================================================================
Top runs 32 and 33 on the mended RTL
=============================================================================

Runs 30 and 31 (commit eb0d135) were stopped at global route at -160.8 and
-292.0 ps of setup at SS, on paths that the mends of the five RTL faults
had made (runs/2026-12-29-faults.rst, section 5). The RTL was changed for
timing alone in two commits, and both revisions were laid out again by make
against lane run 8's views.

1. Causes and RTL changes
=========================

The next table gives each failing path of runs 30 and 31, its cause and the
change. None of the changes alters what is seen at the ports, apart from
the install and removal taking two cycles more in their drain.

=============================== ====================================== ==========================================
Path (run, stage, slack)        Cause                                  Change (commit)
=============================== ====================================== ==========================================
``u_merge.packet_status`` to    the record's beat count was summed     a good packet's count is summed during its
``record_done`` (30, global     behind the status compare in the       commit, which takes seven cycles or more,
route, -160.8 ps)               handoff cycle, and ``record_done``     and the handoff only selects between two
                                now loads the egress queue             registered counts (fe38235)
``u_parse.fresh_flow`` to       the parser's and the dispatch's        both answers are registered where they are
``u_flow_table.drained`` (31,   pending answers were combinational     formed, and the flow table reads them from
placement, -260.1 ps)           into the flow table, across the die    its third drain cycle on (fe38235 and
                                                                       51f8b6a)
``u_dispatch.last_lane`` to     ``last_lane`` shared the grant's       the top's synthesis keeps ``last_lane`` off
``choice_entry`` (31, global    clock gate with the allocation         the clock gates (``gate_excluded``), and the
route, -292.0 ps)               registers beside the parser and was    search runs from every start lane, so that
                                placed with them, 330 um from the      ``last_lane`` only selects (fe38235)
                                search it feeds
``u_dispatch.slot_pending``     the slot compares read the flow        the slot part compares the dispatch's
(first start of 33, placement   table's ``op_flow`` across the die     registered copy of the queried flow, like
repair, -51.0 ps)                                                      the egress part, and the dispatch no longer
                                                                       forces pending on a changed query
                                                                       (51f8b6a)
``pay_lane`` to ``rx_valid``    ``pay_ready`` tested the credit        ``pay_ready`` selects between two flags
and the parser's payload queue  counter of the payload's lane, and the registered from the counters before the
(second start of 33, placement  placer put the counters beside the     last cycle's take (one credit, two
-272.4 ps, 611 endpoints)       east lanes, 300 um from the parser     credits) by a flag of that take, which is
                                                                       exactly the counter's test (55ac8ec)
=============================== ====================================== ==========================================

Runs 32 and 33 were started three times. The first start (fe38235) was
stopped in placement repair when the shorter revision showed the
``slot_pending`` path. The second (51f8b6a) reached the base's clock tree
with -99.3 ps after placement (``rst_n`` into ``egress_hold_reg``, as in
earlier runs), but the shorter revision read -272.4 ps on the credit path
and both were stopped. The third start is on the credit change. A first
form of it kept only the two-credit flag, which cost a streaming lane one
credit and lowered the bench figures to 52.75 and 38.92 Gb/s, so it was
not kept.

The lane's netlist is byte-identical with the new synthesis script. The
unit benches and the twelve bench runs pass on every commit, and the bench
figures are unchanged (52.86 / 39.00 / 31.00).

2. Runs 32 and 33
=================

Both runs were made by make in ``build/rxdec_top`` (8 threads) and
``build/rxdec_top_short`` (6 threads), side by side, from synthesis of
55ac8ec (54,219 cells, 49,305 of them judged by the size check). Their flow
figures are in the next table (setup at SS, hold at FF; placement with
ideal clocks after its repairs).

=================== ================ ================ ================ ================
Stage               Run 32, setup    Run 32, hold     Run 33, setup    Run 33, hold
=================== ================ ================ ================ ================
placement repair    -61.5 ps         n/a              -31.0 ps         n/a
clock tree          -94.0 ps         -17.8 ps         -155.3 ps        -17.7 ps
global route        see below        see below        -160.3 ps        -14.1 ps
=================== ================ ================ ================ ================

The worst setup paths after the tree and after global route are on the
``ctl_clk`` side, from ``rst_n`` into the AXI4-Lite ready and valid
registers, which the flow's two-corner sessions misjudge by up to about
100 ps while sign-off reads them one corner a session. In ``clk`` the base
read -55.5 ps after the tree (``rst_n`` into ``egress_hold_reg``), and the
shorter revision -112.5 ps after global route (``merge_rst_n_reg`` into a
clock gate's enable), then -52.0 ps (``packet_payload_bytes`` into
``packet_plain_bytes``) and about -25 ps on a few parser and merge paths.
The paths of runs 30 and 31 no longer appear in the first 100 of either
run. The floorplan check passes on both placements
(``make check-floorplan-top``, ``make short-check-floorplan-top``).

After detailed routing and the routed ECO the shorter revision read -37.9 ps
of setup at SS and +11.0 / +10.0 ps of hold at SS / FF (``eco_5_3_1_eco.rpt``),
and was in its late clock stage when the working session ended. The base
read -281.7 ps (``ctl_clk``) and -128.2 ps (``clk``) of setup and -111.4 ps of
hold at FF after global route, with 8,652 hold buffers. Its hold misses run
from the slot table into the merge's commit number and flow: these shared a
clock gate with the merge's other packet registers, the group spanned 379 um
from the replay unit to the east column, and its subtree clocked them 227 ps
after their launch. The base was in its routed ECO at the end of the session.
Commit 9a1445c keeps ``commit_pn`` and ``commit_flow`` off the clock gates
(synthesis passes, 54,100 cells); no layout of it has run. Nothing of runs
32 and 33 is signed off, and no own check ran on their routed layouts.

3. Runs 34 to 37: the header AES in the base's placement
=========================================================

Runs 34 (base) and 35 (shorter revision) were made by make from synthesis
of 9a1445c (54,100 cells). The shorter revision placed as run 33 had, with
-31.0 ps after placement repair, -66.3 ps after the tree, and -80.1 ps of
setup and -32.2 ps of hold at FF after global route, and routed with no
violation. The base placed the header AES in its north strip, a band 29 um
high along the die (the unit's registers centred at x 98, y 227 um). Its
round loop then read -42.6 ps after placement repair and -127.7 ps after
the tree, with 76.7 and 62.9 ps of wire in two hops of one path:

.. code-block:: text

   Startpoint: u_hp_aes.data_sbox_in[51]_reg
   Endpoint: u_hp_aes.data_sbox_in[52]_reg
                  233.0   76.7  556.0 v _64304_/B (XNOR2x2_ASAP7_75t_SL)
                  191.0   62.9  867.1 v u_hp_aes.data_sbox_in[52]_reg/D (SDFHx1_ASAP7_75t_L)
                              -127.7   slack (VIOLATED)

The base was stopped in global route. Two floorplan changes were tried on
it, each judged after placement repair:

========== ========================================= ==================================================
Run        Change (commit)                           Result after placement repair
========== ========================================= ==================================================
36         soft blockage over the strip (c7d6ddc)    -1091.3 ps at the start, -793.0 ps after the first
                                                     round: the strip's rows stayed in the density
                                                     target, which spread the west logic over the die
37         the strip's rows taken out (a672a8f)      -492.3 ps at the start, -252.0 ps at the end: an
                                                     S-box group of the header AES was placed in the
                                                     east column (x 430 to 445 um), 380 um from its
                                                     registers, with 124.5 ps of wire on one net
========== ========================================= ==================================================

The common cause is the density target of the global placement, the cells'
share of the rows plus 0.10 (0.327 in the base, 0.340 in the shorter
revision), under which a group with few nets to the rest can drift far from
the registers that it serves. Commit 113a70c gives the top a global
placement script of its own with a fixed target of 0.50; the lane keeps its
script. Run 35 was stopped in its routed ECO, since its floorplan and
placement were no longer those of the tree.

4. Runs 38 and 39 at a placement density of 0.50
================================================

Runs 38 (base, 8 threads) and 39 (shorter revision, 6 threads) were made by
make from commit 113a70c, side by side, on the netlist of 9a1445c and lane
run 8. Their flow figures are in the next table (setup at SS, hold at FF;
placement with ideal clocks after its repairs).

=================== ================ ================ ================ ================
Stage               Run 38, setup    Run 38, hold     Run 39, setup    Run 39, hold
=================== ================ ================ ================ ================
placement repair    -31.0 ps         n/a              -189.8 ps        n/a
clock tree          -79.7 ps         -3.7 ps          -260.5 ps        see below
global route        -150.3 ps        +7.2 ps          see below        see below
=================== ================ ================ ================ ================

The base's header AES stays in the west third at this density, and the
base's placement meets the -44 ps target for the first time since run 12.
Its worst placement path is the scan input of lane 0 (-31.0 ps, the figure
of runs 33 and 35 too), then ``rst_n`` into ``egress_hold_reg`` at -35.6 ps.
After the tree and after global route the base's worst paths run in the
merge, from ``meta_push_reg`` into every entry of the beat queue (1,024
loads of one select) and from ``tx_valid_q`` into the queue's clock gate
enables, with 26.3 ns of TNS at global route. Hold at FF passes after global
route (+7.2 ps), where run 32 read -111.4 ps before ``commit_pn`` and
``commit_flow`` were kept off the clock gates.

The shorter revision is worse at this density than at the old one (run 35:
-66.3 ps after the tree). Its reset input, which enters at x = 232 um on
the south edge, is buffered west to the parser and back east across the
lane row to ``egress_hold_reg`` (-256.2 ps after the tree, 111.2 ps of wire
on the last hop over the lanes, where no buffer can stand), and the record
buses from lanes 0 and 1 reach ``tx_data_q`` in the merge at -213.3 ps.

The base routed with no violation, read -79.6 ps of setup at SS on its
extracted wires, and -30.1 ps (TNS -0.48 ns) after the routed ECO's first
pass (``eco_5_2_1_eco.rpt``: 12 merge and parser clock gates to SLVT,
three setup rounds, 35 hold buffers on 33 endpoints judged at SS and FF
alone), and was routing that ECO when this was written. The shorter
revision was still in its global route repair. No sign-off or own check
has run on either.

