=============================================================================
Lane run 10, released lane models, and top runs 42 and 43
=============================================================================

The build folder of runs 40 and 41 was lost with its machine again, so
every level was made once more by make from an empty folder. The top had
waited 2 hours 20 minutes for the lane's views in each such rebuild.

1. Released lane models
=======================

Commit a425c90 copies the lane's SS and FF timing models into
``flow/pnr/lane_models`` (``make lane-release``), and the top's stages
read those copies, so that a rebuild can start the top beside the lane.
The top's views, GDS and sign-off still read the lane's build folder, and
the lane's sign-off holds the copies to the views that it has just built
(``[[rebuilt]]`` in its configuration). The copies are those of lane run 10.

2. Lane run 10 and its sign-off
===============================

Lane run 10 was made by make from an empty folder on 6f60bc4 (8 threads,
2 hours 5 minutes from synthesis to its views). Its flow figures equal
those of runs 6, 8 and 9: +2.2 ps setup at SS and +6.8 ps hold at FF on
the final layout, mean clock arrival 306.7 ps at SS and 191.2 ps at FF.
``signoff run signoff/rxdec_lane.toml -D lane=build/rxdec_lane -j 1``
(``build/signoff/rxdec_lane``, 2 hours 6 minutes beside the top runs) gave::

    PASS  rebuilt      2 of 2 items passed, 0 s
    SIGNOFF PASS rxdec_lane: 31 passed; not applicable: frozen, antenna, levels

with setup_slack_ns=0.002181 and hold_slack_ns=0.006823. The lane's own
checks passed on ``6_final.odb`` (floorplan, SLVT 16.5% of cells,
utilization 54.02%, scan shift of two chains of 1,710 and 1,709 flops,
four-state reset on the RTL and on both synthesized netlists).

``make ci-top-function`` and ``make ci-lane-function`` (3 threads each)
passed on 6f60bc4, whose RTL and bench are those of d70a699: top mutants
93.3% / 90%, coverage 99.18% / 98.62%; lane mutants 90% / 95%, coverage
98.03% / 97.67%; bench 52.86 / 39.00 Gb/s and 31.00 cycles.

3. Runs 42 and 43
=================

Runs 42 (base, 8 threads) and 43 (shorter revision, 6 threads) started at
08:28 on a425c90, against the released models, whose content equals the
views that runs 40 and 41 read. Both repeat runs 40 and 41 through the
clock tree, but not through global route:

=================== ================ ================ ================ ================
Stage               Run 42, setup    Run 42, hold     Run 43, setup    Run 43, hold
=================== ================ ================ ================ ================
placement repair    -31.0 ps         n/a              -31.0 ps         n/a
clock tree          -79.7 ps         -3.7 ps          -66.3 ps         -20.8 ps
global route        -151.8 ps        +3.2 ps          -186.5 ps        -22.5 ps
=================== ================ ================ ================ ================

In the shorter revision the global route itself differs from run 41's
(880,554 um of wire against 882 mm, no overflow, 16.01% of the resources
used). Its routed guides read -133.4 ps, the repair's first round went to
-238.4 ps on ``head_slot_reg/D`` and ended at -183.7 ps with 14 endpoints
failing, and 1,434 hold buffers followed. The base's guides read -187.7 ps
before repair (761,636 um of wire). The cause of the difference was not
found in this session. The only changed input is the path of the lane
models, whose content is unchanged; whether the global route is repeatable
at a fixed thread count was not tested.

The base's detailed route ended with no violation at 11:25 (58 minutes),
and its routed ECO began. The shorter revision was in its detailed route
when this was written. Neither has had its ECO passes, late clock stage,
fill, GDS, sign-off, own checks on a final layout or pin comparison.
