=============================================================================
Top runs 46 and 47 and lane run 12 on the mended RTL
=============================================================================

The build folder of runs 44 and 45 did not survive into this work, so every
level was made again by make from an empty folder on commit 74aa8c8, whose
RTL, constraints and flow scripts are those of 809408c. Lane run 12 and the
base (run 46) ran on 8 threads and the shorter revision (run 47) on 6,
side by side, with the lane's processes at a lower priority. Synthesis of
both levels took 4 minutes (14:02 to 14:06), and the top netlist has 54,100
cells, as before.

1. Lane run 12
==============

Lane run 12 went from its floorplan (14:04) to its views (about 18:00) and
ended with no routing violation. Its SS and FF views are byte for byte
those released in ``flow/pnr/lane_models``, and its layout pictures are
those of lane run 11, so the run repeats lane run 11, which is signed off.
Its final flow figures are those of run 11 (setup +2.2 ps at SS, hold
+6.8 ps at FF). The lane's sign-off and own checks were not run again on
it, since the top's ECOs ran beside it.

2. Runs 46 and 47 to global route
=================================

Placement and the clock tree repeat runs 44 and 45 exactly, and the
placement pictures are unchanged. The shorter revision's global route gave
run 45's result again. The base's global route did not give run 44's: it
gave the figures of runs 38 and 40, so the base's global route also gives
one of two results at a fixed thread count on the same inputs:

=================== ============ ============ ============ ============
Stage               Run 46 setup Run 46 hold  Run 47 setup Run 47 hold
=================== ============ ============ ============ ============
placement repair    -31.0 ps     n/a          -31.0 ps     n/a
clock tree          -79.7 ps     -3.7 ps      -66.3 ps     -20.8 ps
global route        -150.3 ps    +7.2 ps      -80.1 ps     -32.2 ps
=================== ============ ============ ============ ============

================== ============== ============== =============
Base global route  Runs 38, 40,   Runs 42, 44    Difference
                   46
================== ============== ============== =============
wire length        761,596 um     761,637 um     41 um
cells after repair 68,961         69,165         204
setup at SS        -150.3 ps      -151.8 ps      1.5 ps
hold at FF         +7.2 ps        +3.2 ps        4.0 ps
================== ============== ============== =============

The wire length differs already in the router's own report, before the
repair that follows it, so the difference starts inside the global router
and not in the repair. Runs 42 and 44 read the released lane models, and
run 46 reads the same models, so the lane's views are not the cause.

Both detailed routes ended with no violation: the shorter revision's from
16:10 to 17:49, and the base's from 16:47 to 18:00. The shorter revision's
first two iterations took 36 minutes each (18,946 and then 2,261
violations), longer than at the last session, since three runs shared the
15 cores until the lane ended.

3. First routed ECO pass
========================

Each pass prints its own summary (``reports/eco_5_2_1_eco.rpt``), with
setup and hold at SS and FF in its two-corner session:

========================= ==================== ====================
Figure                    Run 46 (base)        Run 47 (shorter)
========================= ==================== ====================
before the repair         -73.9 ps             -42.8 ps
clock gates to SLVT       8                    1
after setup repair        -34.1 ps             +5.3 ps
hold after padding, FF    -17.7 ps (two-       +10.0 ps
                          corner session)
cells added / resized     404 / 147            569 / 8
SLVT share after recovery 3.3%                 2.9%
checkpoint written        18:43                18:22
========================= ==================== ====================

The base's worst endpoint after the pass is ``u_parse.head_avail[0]_reg/D``
(-34.1 ps, 43 endpoints failing), a ``clk`` path, whereas run 44's pass
ended at -29.3 ps on the ``ctl_clk`` endpoint ``s_axil_bvalid_reg``. The
hold pads, judged one corner a session in each mode, padded 32 endpoints
and left none short of setup room. The second, size-only pass and the late
clock stage follow.

4. State at the end of this work
================================

The shorter revision's route of its 1,174 changed nets ended with no
violation at 19:11 (49 minutes), and its second, size-only pass began. Its
log shows where the time of such a route goes: pin access ran twice (5
minutes in the script's own ``pin_access``, which run 23 needed, and 5
minutes again inside the detailed router), and the router's first two
iterations went over the whole die (17 and 20 minutes, 1,372 and then 63
violations) before the last ones cleared the rest in under a minute. No
change to that stage was tried.

The base's route of its 1,955 changed nets ended with no violation at
19:24 (41 minutes). Each second pass then read its input on the extracted
wires of that route:

========================= ==================== ====================
Second pass, before       Run 46 (base)        Run 47 (shorter)
========================= ==================== ====================
setup at SS               -80.5 ps (TNS        -60.7 ps (TNS
                          -2.68 ns)            -0.36 ns)
hold at FF                +9.5 ps              +3.2 ps
========================= ==================== ====================

Both read worse than their first pass had left them (-34.1 and +5.3 ps),
and the base worse than before its first pass (-73.9 ps). Whether the
whole-die iterations of the route moved wires of nets that the pass did
not touch, or the pass's figures rested on estimates for the nets it
changed, was not examined. The shorter revision's second pass repaired
setup to +5.3 ps with hold at +10.0 ps at FF after padding one endpoint,
and saved ``5_3_1_eco.odb`` at 19:40. The base's size-only pass had
reached -64.8 ps (TNS -0.34 ns) at 19:47, with hold at +10.0 ps (SS) and
+9.9 ps (FF).

What each run had written last when this record was committed (19:48):

=================== ==================================== =====================================
Run                 last checkpoint                      stage in progress
=================== ==================================== =====================================
46 (base)           ``5_2_route.odb`` (first ECO pass    second, size-only pass
                    routed, no violation, 19:24)         (``5_3_1_eco``)
47 (shorter)        ``5_3_1_eco.odb`` (second pass,      route of the changed nets
                    +5.3 ps / +10.0 ps, 19:40)           (``5_3_route``)
=================== ==================================== =====================================

Sign-off, the own checks of the top on a final layout (the six
``short-check-*`` steps among them), the pin comparison and the hand-off
views have not run on the mended RTL. The lane's sign-off and own checks
were not run on lane run 12. The end of this work stops both top runs, and
``make top-final`` and ``make top-short`` take each on from its last
checkpoint if the build folder is kept, since every stage's stamp holds the
content of its inputs.
