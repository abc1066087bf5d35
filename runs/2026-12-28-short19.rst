=============================================================================
Shorter revision run 19 and top run 20: launch search, hold judged per mode
=============================================================================

1. Inputs
=========

Run 19 of the shorter revision is run 18's folder (``build/short15``) made
again by make from the late clock stage (``5_4_route``) with commit
04d6d1b, and run 20 of the base is run 17's folder (``build/top15``) made
again the same way. Nothing before the late stage changed, so their trees,
routes and both ECO passes are those of runs 18 and 17 (scripts of
2e1dd97). Run 17's and run 19's final layouts were copied aside
(``build/top17_keep``, ``build/short19``) before the next runs::

    make top-short TOP_OUT=build/top15 TOP_SHORT_OUT=build/short15 LANE_OUT=build/lane5 (fifth lane's views)
    make top-final TOP_OUT=build/top15 LANE_OUT=build/lane5 (same views)

2. Causes in run 18
===================

Run 18's sign-off (``build/signoff/short18``) missed setup by 9.5 ps from
``record_lane[1]_reg`` into ``u_dispatch.gate_hold[0][0]_reg`` and
``[0][2]``, and hold by up to 6.5 ps from ingress inputs into parser
registers. Both came from the late stage:

- The failing-launch step took one path per endpoint. It moved
  ``record_lane[0]_reg`` up its clock leaf, which made ``record_lane[1]``,
  on the same leaf, the worst start of the same endpoints, and the step
  did not look again.
- The second session repaired hold with the flow constraints and both
  corners loaded. It read -1.4 to +10.0 ps, took 7.3 ps of setup from the
  failing endpoints, and did not see the shift mode's misses on the
  ingress registers, whose clocks the first session had padded later.

Flat timing of run 18 (``build/scripts18/flat_timing``) read the same
ingress hold at -31.5 ps at SS and -21.3 ps at FF. The flat run chooses
the register nearest the mean arrival among every register, the lanes'
included, and the lanes' clocks arrive early. Its reference therefore lay
27.9 ps (SS) and 21.2 ps (FF) before the top's sign-off reference
(450.9 against 478.8 ps at SS). In run 17 the gap was 8.5 ps at SS.

3. Changes
==========

Commit 04d6d1b:

- The failing-launch search repeats until it finds no register that was
  not tried (at most four rounds).
- Hold in the second session is padded, not repaired: each sign-off mode's
  constraints are judged at SS and at FF in a session of their own
  (``flow/pnr/hold_pads.tcl`` on ``hold_judge.tcl``), with a 10 ps margin
  and a 40 ps margin on endpoints that an input reaches, which covers flat
  timing's earlier reference. Endpoints on one net share a chain, and a
  chain stops where the endpoint's setup at SS would fall under 5 ps.

A trial of the second session on run 18's edited block (``build/dev18``)
gave::

    round 1, failing endpoints at SS: 6, 6 of them from 4 registers not yet tried
    record_lane[0]_reg ... failing endpoints -9.2 to -6.9 ps ... kept
    round 2, failing endpoints at SS: 5, 1 of them from 1 registers not yet tried
    record_lane[1]_reg ... failing endpoints -6.9 to 22.8 ps ... kept
    hold at SS: 5 endpoints under 10.0 ps, worst -3.6 ps        (func)
    hold at SS: 7 endpoints under 10.0 ps, worst -6.5 ps        (shift)

The judge's worst figures equal sign-off's of run 18. The other three
starts of round 1 are input ports, which the flow misjudges and which
pass in sign-off.

4. Late stage of runs 19 and 20
===============================

The stage's summaries (``reports/eco_launch.rpt``) read:

=============================== =================== ===================
Step                            Run 19 (short)      Run 20 (base)
=============================== =================== ===================
port register pads, 1st session 11                  38
registers moved                 2 (``record_lane``) 0
endpoints padded / buffers      281 / 430           89 / 134
short of setup room             1                   6
route of the edits              0 violations        0 violations
=============================== =================== ===================

5. Sign-off
===========

``signoff run signoff/rxdec_top_short.toml -D top=build/short15 -D
base=build/top15 -D lane=build/lane5`` on run 19 passed every timing item
and failed only on its pending row, which had nothing left under it. The
row was removed, the run stopped, and the same layout (copied to
``build/short19``) was signed again (``build/signoff/short19b``)::

    PASS  slack        36 of 36 items passed, 696 s
    SIGNOFF PASS rxdec_top_short: 30 passed; not applicable: antenna, rebuilt, faults, record

The base's run 20 (``build/signoff/top20``) passed 29 checks and ended
with an error in the fault check: its copies of the project filled the
disk (``[Errno 28] No space left on device``), no fault was judged, and
the verdict was SIGNOFF FAIL. Old build folders were deleted and the whole
configuration is run again (``build/signoff/top20b``, section 6).

The figures of the runs against the previous ones are given in the next
table.

============================ ================= ================= ================= =================
Figure                       Run 17 (base)     Run 20 (base)     Run 18 (short)    Run 19 (short)
============================ ================= ================= ================= =================
setup at SS, func            +5.2 ps           +3.9 ps           **-9.5 ps**       +5.1 ps
hold, worst corner and mode  +10.0 ps (FF)     +10.0 ps (FF)     **-6.5 ps** (SS)  +9.9 ps (FF)
hold at SS                   +19.9 ps          +19.9 ps          -6.5 ps           +19.7 ps
port register skew at SS     34.4 ps           34.4 ps           29.4 ps           29.1 ps
clock pin slew at TT         45.2 ps           45.2 ps           n/a               49.3 ps
static drop VDD / VSS        0.72% / 0.74%     0.72% / 0.74%     0.73% / 0.78%     0.73% / 0.78%
power at TT                  142.0 mW          142.0 mW          n/a               141.6 mW
cell area                    9,604 um2         9,612 um2         n/a               9,507 um2
verdict                      PASS              FAIL (disk)       FAIL              PASS
============================ ================= ================= ================= =================

6. Own checks
=============

Flat timing (``scripts/flat_timing``) with the fifth lane:

============ ====================== ====================== =========================
Corner, mode Run 17 (base)          Run 20 (base)          Run 19 (short)
============ ====================== ====================== =========================
SS func      setup **-3.6**, hold   setup **-3.6**, hold   setup **-4.1**, hold
             +7.6                   +19.9                  +13.0
SS shift     hold +4.5              hold +19.9             hold +11.8
FF func      hold +0.6              hold +2.2              hold **-6.1**
FF shift     hold **-0.5**          hold +2.2              hold **-6.6**
============ ====================== ====================== =========================

Every setup miss lies inside a lane (``u_ctl.enc_j0[1][87]_reg/D`` of lane
1 or 3), the lane clock port cause of the pending list. Run 20's pads took
run 17's port hold miss (``s_axil_aresetn`` into ``s_axil_arready_reg``)
away. Run 19's FF miss is ``u_parse.buf_data[3][96]_reg/D`` from
``in_tdata[96]``: the hold judge lists at most 5,000 endpoints a path
group, which at FF ended at 17.4 ps, and this register stood at +14.3 ps
at the top's reference, unlisted, so its 40 ps margin was never applied.
Commit 3ca305d puts the paths from inputs in a path group of their own in
the judged constraints; on run 19's final layout the FF func session then
lists the register at 14.28 ps. Run 21 of the shorter revision is made
with it (section 8).

Run 20: idle power 4.94% (pass, estimate), SLVT share 4.3% (pass), scan
shift through all 8 chains (pass),
floorplan and scan targets pass.

Run 19: idle power 5.00% (pass, estimate), SLVT share 2.3% (pass), scan
shift through all 8 chains (pass), combined drop 0.88% / 0.94% (pass); the
pin comparison of runs 20 and 19 passes. Its floorplan and four-state
checks were not run again (the late stage does not move macros or change
logic).

7. Run 20 signed again, and the fault entries
=============================================

Old build folders were deleted to free the disk, ``build/rxdec_top``
among them, and the second sign-off of run 20 (``build/signoff/top20b``)
passed 29 checks and failed the fault check on its two floorplan faults::

    error macro_off_grid: the command fails without the fault: make: *** [scripts/checks.mk:22: check-floorplan-top] Error 1
    FAIL: check could not run: build/rxdec_top/3_2_scan_stitch.odb does not exist

The top's fault entries named the default build, ``build/rxdec_top``,
whatever build the run signed, so run 17's fault check had planted its
floorplan faults in an older placement. Commit ce62cb4 makes every entry
take ``$top``, as the shorter revision's entries do, and run 20 is signed
a third time (``build/signoff/top20c``).

8. Run 21 of the shorter revision
=================================

Run 21 is run 19's folder made again from the late clock stage with
commits 3ca305d and c391562. Its first try stopped in the second session
(``integer value too large to represent``): with the paths from inputs in
their own group, the shift mode lists 26 SE pins, whose setup slack in
the functional mode reads ``inf``, and the setup room computed from it
overflowed. Commit c391562 gives such pins the whole chain. The second try
padded 663 endpoints with 579 buffers (run 19: 281 and 430), 9 of them
short of setup room.
Its routes ended with no violation, and its final layout
(``runs/rxdec_top_short_route.png`` is now run 21's) reads in flat timing
(``build/checksshort21``)::

    flat_timing SS func: setup worst slack      -4.1 ps  at u_lane3/u_ctl.enc_j0[1][87]_reg/D
    flat_timing SS func: hold  worst slack      19.7 ps  at u_replay.head_ones[1]_reg/D
    flat_timing FF func: hold  worst slack       1.7 ps  at u_lane3/u_aes.round_key[113]_reg/D
    flat_timing FF shift: hold  worst slack       0.6 ps  at u_parse.buf_data[3][1]_reg/D

so run 19's ingress hold miss is gone and only the lane's setup miss is
left. Run 21 was not signed off: its sign-off (about 45 minutes) was not
started before the work stopped, so the shorter revision of record stays
run 19 (``build/short19``). Run 20 signed a third time gave::

    PASS  faults       4 of 4 items passed, 33 s
    SIGNOFF PASS rxdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
