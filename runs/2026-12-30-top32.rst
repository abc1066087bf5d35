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
