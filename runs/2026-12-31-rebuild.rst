=============================================================================
Lane run 9 and top runs 40 and 41 from an empty build folder
=============================================================================

The build folder of runs 38 and 39 was lost with the machine that held it,
so every level was made again by make from an empty folder on commit
d70a699. The lane's inputs and the base's are those of lane run 8 and
top run 38. Commit d70a699 changes only the shorter revision, whose global
placement is back at the lane's target density (the cells' share of the
rows plus 0.10, 0.340 here), as in run 35.

1. Bench, mutants and coverage on the commit that is laid out
=============================================================

``make ci-top-function`` and ``make ci-lane-function`` (4 threads each)
passed on d70a699 with the figures of the earlier commits:

=============== ================== ================== ==================
Level           Mutants, all       Mutants, control   Lines / branches
=============== ================== ================== ==================
top             93.3%              90%                99.18% / 98.62%
lane            90%                95%                98.03% / 97.67%
=============== ================== ================== ==================

The bench gave 52.86 and 39.00 Gb/s and 31.00 cycles a packet.

2. Lane run 9
=============

Lane run 9 (``build/rxdec_lane``, 8 threads) took 2 hours 20 minutes from
synthesis to its views. Each flow figure equals that of runs 6 and 8:

============================== ============ ============ ============
Stage                          Setup at SS  Hold at FF   Cells
============================== ============ ============ ============
placement                      -4.5 ps      0.0 ps       32,981
clock tree                     -6.4 ps      +10.3 ps     35,049
global route                   -30.1 ps     +10.3 ps     35,314
final (flow)                   +2.2 ps      +6.8 ps      35,335
============================== ============ ============ ============

``signoff run signoff/rxdec_lane.toml -D lane=build/rxdec_lane -j 1``
(``build/signoff/rxdec_lane``, 2 hours 13 minutes beside the top runs)
gave::

    PASS  drc          3 of 3 items passed, 7176 s
    PASS  gatesim      24 of 24 items passed, 7227 s
    PASS  mutants      2 of 2 items passed, 7707 s
    SIGNOFF PASS rxdec_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with setup +2.2 ps at SS, hold +6.8 ps at FF, clock pin slew 46.4 ps at
TT and static drop 0.172% on VDD and 0.177% on VSS. The own checks of the
lane (``make check-floorplan check-slvt check-utilization-lane
check-scan-shift check-four-state``, scan shift and SLVT share on
``6_final.odb``) passed: SLVT 16.5% of cells, utilization 54.02%, two
chains of 1,710 and 1,709 flops shifted 128 bits each, and the four-state
reset on the RTL of both levels. ``make check-four-state-netlist`` passed on
both synthesized netlists.

3. Runs 40 and 41
=================

Run 40 (base, 8 threads) and run 41 (shorter revision, 6 threads) started
from the lane's views at 00:48. The base repeats run 38 exactly, and the
shorter revision repeats run 35 (commit 9a1445c, the same netlist at the
same density) through global route:

=================== ================ ================ ================ ================
Stage               Run 40, setup    Run 40, hold     Run 41, setup    Run 41, hold
=================== ================ ================ ================ ================
placement repair    -31.0 ps         n/a              -31.0 ps         n/a
clock tree          -79.7 ps         -3.7 ps          -66.3 ps         -20.8 ps
global route        -150.3 ps        +7.2 ps          -80.1 ps         -32.2 ps
=================== ================ ================ ================ ================

Both placements' worst path after repair is the scan input of lane 0, and
the shorter revision's TNS at SS stays at 0.3 to 0.4 ns through global
route (run 39: 3.5 ns after the tree), with no overflow (16.0% of the
resources used, 882 mm of wire).

The floorplan check passed on both placements (``make check-floorplan-top``
and ``make short-check-floorplan-top``, which holds the shorter revision's
die, lanes and macros to the base's floorplan).

The shorter revision's detailed route ended with no violation after 77
minutes. Its routed ECO, on the extracted wires, brought setup at SS to
+6.0 ps in its own session (``u_parse.job_raw[2]_reg/D``, against a margin
of 5 ps) and padded hold with 132 buffers, and was in its per-corner hold
judge when this was written. The base's detailed route also ended with no
violation (62 minutes), and its routed ECO had begun. Neither
has had its late clock stage, fill, GDS, sign-off or own checks on a final
layout. Both runs go on from their last saved stage in the same folders,
since the stamps of their stages hold the content of their inputs.

