===============================================================================
Lane scan order, routed ECO stage and second sign-off run
===============================================================================

1. Flow
=======

The lane was run again from synthesis to sign-off in its own build folder
with ``make LANE_OUT=build/lane2 PNR_THREADS=4 lane-abstract lane-cts`` and
``make LANE_OUT=build/lane2 PNR_THREADS=4 lane-final lane-views``, both with
``PNR_IMAGE`` and ``PNR_ROUTE_IMAGE`` pointed into the build folder. Every
OpenROAD stage used 4 threads. The netlist was synthesized again
(``SYNTH_OUT=build/lane2/synth``) after the RTL change of section 3. Its
floorplan came out as before, and ``build/lane2/rxdec_lane.lef`` is
identical to ``build/rxdec_lane/rxdec_lane.lef`` (``diff`` reports nothing),
so the top's floorplan still fits the lane.

Three changes to the flow were made for this run:

* ``flow/pnr/scan_stitch.tcl`` orders each chain by clock gate (section 2).
* ``flow/pnr/eco.tcl`` is a new stage on the routed database (section 5).
* The lane's part of ``flow/pnr/backend.mk`` runs the detailed route into
  ``LANE_OUT/route/`` and the ECO from there into ``LANE_OUT/5_2_route.odb``,
  which ``finish.tcl`` reads.

The first attempt at the clock tree stage stopped in its report section,
on a copy of ``cts.tcl`` that was being edited at the time, and left no
checkpoint. ``setup.tcl`` had changed in the meantime by a procedure that
returns at once without block views, which is the case in the lane. The
stamps of the stages up to ``3_place`` were therefore written again for the
new ``setup.tcl`` instead of running those stages again, and the clock tree
stage was run again in full. It gave the same figures as the first attempt.

2. Scan order
=============

In the first routed run, hold repair after the tree inserted 3,157 buffers,
and 1,855 of them drove an SI pin. The chains were stitched by location
only, so consecutive flops often hung on different clock gates. The lane
has 31 clock nets at the scan stage, one free and 30 gated, and the gated
branches reach their flops up to about 60 ps apart.

The chains are now ordered by the net on the flops' CLK pin. Each group of
flops on one clock net is taken as a serpentine of its own, and the groups
follow the old west-to-east path by their centres. The order is then cut
into two equal chains, so one group can span both. The rule that no chain
ends on a synchronizer's first stage is kept, and the report gives the old
order's figures beside the new ones::

    chain 0  length  1708  true      wire   5860.4 um  gate changes   14  ...
    chain 1  length  1708  true      wire   5342.4 um  gate changes   16  ...
    by location alone        wire   5591.9 um  gate changes 2011
    by clock gate, stitched  wire  11202.8 um  gate changes   30
    clock nets               31 over 3416 flops

The groups overlap on the die, so the chain wire doubles. The effect on
hold repair is given in the next table, with the hold buffers after the
clock tree counted by the pin that each one drives.

=============================== ============ ============
Figure                          First run    This run
=============================== ============ ============
chain wire (um)                 5,633        11,203
clock net changes along chains  1,921        30
hold buffers after the tree     3,157        1,058
of which drive an SI pin        1,855        245
of which drive a D pin          133          141
of which drive a hold buffer    855          309
hold buffers after global route 3,373        1,101
utilization after global route  55.4%        54.0%
=============================== ============ ============

The top runs the same script. Its placement in ``build/rxdec_top`` already
used it and reported 5,352 gate changes by location and 232 by clock gate,
with the chain wire going from 25.4 mm to 57.0 mm.

3. Key select register
======================

The worst path of the first run ran from ``u_ctl.front_left`` through its
compare with zero into the key and block selects of the round units.
``front_active`` in ``rtl/lane/lane_ctl.sv`` is now a register of its own,
loaded together with ``front_left`` with the result of the same compare on
the next value, so that it always equals ``front_left != 0`` and the
compare leaves the path. The following were run on the changed RTL:

=================================================================== ========================================
Check                                                               Result
=================================================================== ========================================
``tests/lane/run_lane_tests.sh all`` (Icarus and Verilator)         ``run_lane_tests: PASS``
top bench, twelve runs of ``tb/README.rst`` section 2 (Verilator)   12 of 12 ``BENCH PASS``
``make lint``                                                       no warning
``signoff run ... --only design,bench,mutants -j 4``                design, bench and mutants pass
mutants                                                             27 of 30 (90%), control 19 of 20 (95%)
=================================================================== ========================================

The mutant score is the same as in the first sign-off run. The bench
reports ``packet_cycles`` 31, against 30 in the first sign-off run. The
unchanged RTL gives 31 in the same bench today, and ``cycles256`` and
``workload128`` print the same lines with both versions of ``lane_ctl.sv``,
so the difference comes from earlier changes.

After the tree, the compare was gone from the worst path, but the path from
``u_ctl.front_active`` into the round key still read -19.3 ps, because the
key schedule behind the select is most of the cycle. After routing, the
worst paths start at ``u_aes.round`` and run through the same key schedule
(section 6).

4. Clock tree and global route
==============================

The placement read -10.2 ps at SS with ideal clocks (first run -4.1 ps).
The tree stage logged::

    after the tree, slow: setup -76.3 ps (TNS -17.8 ns), hold -49.6 ps (TNS -5.1 ns)
    setup round 0: worst slack -76.3 to -26.3 ps
    setup round 1: worst slack -26.3 to -22.9 ps
    setup round 2: worst slack -22.9 to -21.9 ps
    [INFO RSZ-0032] Inserted 1058 hold buffers.

Global routing ended without overflow, with M2 at 41.4%, M3 at 62.5%, M4 at
11.4% and M5 at 35.1% (first run 39.6%, 61.0%, 10.7% and 32.7%). Repair on
the guides took setup from -37.9 to -33.2 ps and added 43 hold buffers. The
stage figures are compared with the first run in the next table.

=============================== ============ ============ ============ ============
Figure                          Tree, first  Tree, this   GRT, first   GRT, this
=============================== ============ ============ ============ ============
setup WNS at SS (ps)            -5.2         -19.3        -27.8        -38.5
setup TNS at SS (ns)            -0.0         -0.2         -1.0         -3.9
hold WNS at SS (ps)             27.0         17.5         28.7         29.9
hold WNS at FF (ps)             10.3         9.6          9.6          8.0
cells                           36,936       34,755       37,302       34,938
hold buffers                    3,157        1,058        3,373        1,101
SLVT cells                      19.7%        21.9%        22.0%        25.5%
=============================== ============ ============ ============ ============

Detailed routing took 32 iterations to reach no violations (11 in the first
run). The extraction at the start of the ECO stage read -51.6 ps at SS and
1.9 ps of hold at FF, with 346 endpoints failing setup.

5. ECO stage
============

``flow/pnr/eco.tcl`` reads the routed checkpoint, extracts it in a session
of its own, since extraction drops the router's patches from the block,
and reads the SPEF into both corners. It then moves the clock pin of a
clock gate whose registers start failing paths up past one of the tree's
delay buffers, if worst slack holds and total slack gains. Setup is repaired
at SS with a margin of 5 ps in rounds, hold with a margin of 6 ps, and
setup and hold once more, with the SPEF read again after each call. SLVT
cells with 25 ps of slack go back to LVT in batches. New and resized cells
are legalized with all others locked. The wires of nets whose pins changed,
or whose cells are new, resized or moved, are destroyed, the global route
is finished incrementally for them, and the block is routed in detail.

Three tool problems shaped the stage, each seen on a copy of the first
run's routed lane:

* ``repair_timing`` inside ``global_route -start_incremental`` stopped with
  RSZ-0074 on a net whose old guides did not reach all of its pins.
* Without the global router loaded, the first resize crashed (signal 11 in
  ``GRouteDbCbk``). ``grt::have_routes`` before any edit avoids it.
* A full ``global_route`` with the other wires kept failed with GRT-0116.
  The touched nets are now disconnected from one pin and joined again
  inside the incremental route, so that it takes them as changed.

On this run, buffer removal during repair stopped with GRT-0013 when two
nets were merged, so the repair runs with ``-skip_buffer_removal``.

The copy of the first run gives an idea of the stage. Its ECO added 28
cells, rerouted 91 nets and routed clean in 15 minutes. The repair read
+4.6 ps in the session, but the extraction afterwards read -14.9 ps at SS
and 3.2 ps of hold at FF, against -25.1 and -1.1 before. The session was
flattered because each resized or swapped cell dropped its nets' SPEF,
which is why the SPEF is now read again after every call.

On this run the stage logged the following ``reports/eco.rpt``::

    before    slow setup  -51.6 ps (TNS -3099.3 ps) ... fast ... hold    1.9 ps
    gate _50608_ past delaybuf_1_clk: worst -51.6 to -51.6 ps, total -3099.3 to -3013.8 ps, kept
    first setup round 0: worst slack -51.6 to -25.8 ps
    first setup round 1: worst slack -25.8 to -26.0 ps
    second setup round 0: worst slack -26.0 to -47.5 ps
    SLVT recovery: 1000 of 2571 candidates to LVT, SLVT cells 27.7% to 24.9%
    cells added 253, resized 324, removed 0, moved or changed 577
    nets touched 2054, wires destroyed 2
    detailed route: 0 violations left

The repair resized 839 cells (519 of them to another Vt) and inserted 124
buffers in its first round. The second setup round, after hold repair,
read 21 ps worse once the SPEF was read again, and the stage kept it,
since ``repair_timing`` cannot be undone from the script. Reading the SPEF
again is pessimistic for a net that the repair split, because the old RC
tree then still hangs on the driver. Neither reading matched the result,
as section 6 shows. The detailed route of the 2,054 touched nets started
from 6,833 violations and needed 32 iterations to reach none, and the whole
stage took 49 minutes.

6. Final layout and sign-off
============================

``finish.tcl`` filled, connected and wrote the final views, ``gds.py``
streamed ``6_final.gds``, and ``views.tcl`` wrote the three timing models,
all from ``make``. Timing on the final extraction is compared with the
first run in the next table.

=============================== ============ ============ ============
Figure                          First run    Before ECO   Final
=============================== ============ ============ ============
setup WNS at SS (ps)            -25.1        -51.6        -73.9
setup TNS at SS (ns)            -0.8         -3.1         -3.5
hold WNS at SS (ps)             6.0          14.9         25.7
hold WNS at FF (ps)             -1.1         1.9          7.1
mean insertion at SS (ps)       323.0        n/a          306.8
cells                           37,302       34,938       35,191
hold buffers                    3,373        1,101        1,104
SLVT cells                      22.0%        25.5%        24.9%
utilization (cells, taps, SRAM) 55.4%        54.0%        54.4%
=============================== ============ ============ ============

The worst path runs from ``u_aes.round[2]`` through the busy decode and the
round unit's key schedule (key select, S-box and word XORs) into
``u_aes.next_key[125]``, as the paths before the ECO did. Several cells on
it were swapped to LVT by the recovery, which was judged on the SPEF read
again after each batch.

``signoff run build/lane2/rxdec_lane.toml -j 4 --out build/lane2/signoff``
ran on a copy of ``signoff/rxdec_lane.toml`` whose ``[files]`` point into
``build/lane2``. It took 19 minutes and ended ``SIGNOFF FAIL`` with 25
checks passed, one failed and two open::

    OPEN  slack        35 of 36 items passed, 520 s
            fail setup/func/SS: -0.073899 ns (at least 0), u_aes.round[2]_reg/QN to u_aes.next_key[125]_reg/D; 181 of 7000 endpoints miss, by 3.46 ns in all
    FAIL  gatesim      24 of 25 items passed, 992 s
            fail pending/*: nothing fails under the pending row rxdec_lane:gatesim: remove the row

Every gate-level run now passes, on the synthesized and on the final
netlist, and gatesim fails only on the stale row in ``tb/pending``. Record
is open, since ``runs/signoff.csv`` has no row for the lane. Hold passes in
both modes at every corner (7.1 ps at FF, 25.7 ps at SS). The other
verdicts are given in the next table.

=============================== ========= =====================================
Check                           Verdict   Figure
=============================== ========= =====================================
drc, lvs, routing, placement    pass      0 DRC violations, 35,191 cells
grid, macros, structure, size   pass
clocks                          pass      latency 306.8 ps, skew 59.9 ps, port skew 34.4 ps, clock-pin slew at TT 36.5 ps
electrical, corners, parasitics pass
sdc, constrained, exceptions    pass
power, ir                       pass      22.4 mW, static drop 0.16%
design, bench, coverage         pass      lines 97.95%, branches 97.62%
mutants                         pass      90%, control 95%
rtl, equiv, crossings, lock     pass
frozen, antenna, rebuilt,       n/a
levels, goals, faults
=============================== ========= =====================================

The signal wire is 267 mm (M2 47 mm, M3 130 mm, M4 32 mm, M5 57 mm) with
381,503 vias.

7. Open
=======

The lane is routed clean, within its utilization and SLVT limits and with
positive hold, but it misses setup at SS by 73.9 ps, three times the first
run's miss. The hold buffers fell by two thirds with the new scan order, as
intended.

Setup got worse at every stage of this run (placement -10.2 ps, tree
-19.3 ps, global route -38.5 ps, routed -51.6 ps), and the ECO made it
worse again. How much of the loss at placement and routing comes from the
new netlist and how much from the doubled chain wire was not separated. The
worst paths are now the round unit's key schedule from ``u_aes.round``,
which no RTL change of this run touched.

The ECO stage runs from ``make`` and routes clean, but its timing in the
session does not predict the routed result. Reading the extracted SPEF
without re-reading misses the wires of resized cells, and re-reading it
keeps the old wires on split nets. A repair round that loses slack is kept.
Until that is solved, the stage should be limited to hold repair and
small setup fixes, or repair on parasitics estimated from the global route.

Not checked: flat timing at the top, the new views against the top, the
abstract written from the final layout (``rxdec_lane_final.lef``), and the
scan chains by simulation.
