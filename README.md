# Kariba-RXDEC

Kariba-RXDEC is an inline receive decryptor for QUIC short-header packets and
DTLS 1.3 records, built for ASAP7 at 1.125 GHz. The top level `rxdec_top`
parses each datagram, removes header protection, expands the packet number and
checks a 128-bit replay window, and four hardened lane partitions
`rxdec_lane` run AES-128-GCM or AES-256-GCM on the packets. Records leave in
arrival order on a 128-bit AXI4-Stream, and flows are installed over
AXI4-Lite. The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst).

![Top of run 44 after placement (commit 809408c, the same as runs 38, 40 and 46): the north strip without rows, flow memories under it, the west logic beside the number and window memories, four lanes in a row, merge in the east column](runs/rxdec_top_place.png)

![Top of run 20 after routing and fill: flow memories in the north-west, number and window memories beside the lanes, four lanes with their channels](runs/rxdec_top_route.png)

## Status

The RTL was frozen at commit 9a3a012 and has changed since only for
failing checks. The latest changes mend five faults found at the ports: a
datagram cut after exactly 16 bytes of a longer header, a late header
verdict after a DTLS record whose length ends it before its sample, an
install that ended while records of its flow still waited at the egress,
a length overrun with a refused number leaving as REPLAY, and CONFIG bits
31:16 in the DTLS nonce (659ff24, afd845d, 09d59b4, eb0d135, with the
timing changes fe38235, 51f8b6a, 55ac8ec and 9a1445c). Each has a case in
the testbench that fails on the earlier RTL (runs/2026-12-29-faults.rst),
and wider probes of all five passed (runs/2027-01-01-top44.rst, section 1).
The bench, mutants and coverage pass at both levels on commit 809408c.

The lane is **signed off**. Lane run 11 (`build/rxdec_lane`, made by make
from an empty folder on commit d236be0, whose lane inputs are those of
every commit since c8fae46) gave SIGNOFF PASS, 31 checks, in `make
signoff-lane` on 809408c, and its own steps of make signoff passed on its
final layout (runs/2027-01-01-top44.rst, section 2). Its flow figures equal
those of lane runs 6 and 8 to 10.

Neither revision of the top is signed off on the mended RTL, and no
layout of it has reached its final stage. The build folder of runs 44 and
45 was lost, so runs 46 (base) and 47 (shorter revision) and lane run 12
were made by make from an empty folder on 74aa8c8, whose design and flow
inputs are those of 809408c. Lane run 12 repeats lane run 11 exactly. Both
top runs routed with no violation. After the first routed ECO pass the
shorter revision read +5.3 ps of setup at SS and +10.0 ps of hold, and the
base -34.1 ps on `u_parse.head_avail[0]_reg`. Both were in their routed
ECOs when this work ended, so no sign-off, own check on a final layout or
pin comparison of the top has run on the mended RTL
(runs/2027-01-01-top46.rst). From an empty folder the base took 4 hours
41 minutes on this machine to the end of its first routed ECO pass, beside
the shorter revision and the lane. Its later stages include three more
routes of changed nets, of which the first took 41 and 49 minutes in
the two runs, so a layout of the base and its sign-off do not fit into one working
session from an empty folder.

The last finished layouts of the top, and its last sign-offs, are of the
RTL before the mends and carry all five faults: the base's runs 17 and 20
(commit 04d6d1b, fifth lane) and the shorter revision's run 21 (commit
c391562, with the sixth lane). Their build folders were lost with the
machine they were made on, and `make` from this commit rebuilds neither.

## Targets and results

Each figure names the run that produced it; the run records are in `runs/`.
Bench figures come from the bench runs of `make ci-top-function` on
commit 809408c (Verilator, RTL, with the RTL's assertions active); eb0d135
and 55ac8ec gave the same. The rows of the top's layout after placement are
of the RTL before the mends (runs 13 to 21, commits as named) and are not
signed off for the current RTL; runs 30 to 45 did not reach a final layout.
Placement figures are at SS (0.63 V, 100 C) in the functional mode
with scan flops, clock gates, 5% derates and uncertainty, on placement
parasitics with ideal clocks; the routed lane figures are on extracted
parasitics with its clock tree built.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `aes128_gbps` | at least 52 | 52.86 | bench `case=workload128,idle_window=5000`, 809408c (eb0d135 and 55ac8ec gave the same) |
| `aes256_gbps` | at least 38 | 39.00 | bench `case=workload256`, 809408c (eb0d135 and 55ac8ec gave the same) |
| `packet_cycles` | at most 32 | 31.00 | bench `case=cycles256`, 809408c (eb0d135 and 55ac8ec gave the same) |
| header verdict | 33 / 41 cycles | assertion silent in every run, the `short_length` case included (worst case L+30 / L+38 by design) | the bench runs on 809408c, eb0d135 and 55ac8ec |
| mutants, top (all / control) | 85% / 70% | 93.3% / 90% (28 of 30, 18 of 20; the four survivors, all in the lanes, are listed in tb/README.rst, section 7) | `make ci-top-function FUNCTION_THREADS=3` on commit 809408c, runs/2027-01-01-top44.rst (d70a699 and 55ac8ec gave the same) |
| mutants, lane (all / control) | 85% / 70% | 90% / 95% | `make signoff-lane` on commit 809408c (build/signoff/rxdec_lane), runs/2027-01-01-top44.rst |
| coverage, top (lines / branches) | 90% / 90% | 99.18% / 98.62% | `make ci-top-function` on commit 809408c (d70a699 and 55ac8ec gave the same) |
| coverage, lane (lines / branches) | 90% / 90% | 98.03% / 97.67% | `make signoff-lane` on commit 809408c |
| lane cells (synthesis, `SBOX_COUNT` 16) | 44,000 planned limit | 28,223 (sign-off's count) | synthesis of 9e7e908, build/lane5 |
| top cells (synthesis) | 36,000 planned, 54,000 size check (buffers and ties aside) | 54,100 synthesized (9a1445c to 809408c, runs 34 to 45); 54,219 synthesized and 49,305 judged by the size check on 55ac8ec | synthesis of 9a1445c, 55ac8ec and 809408c, `signoff run --only size` on 55ac8ec (build/signoff/size-top) |
| lane placed WNS at SS | at least -44 ps | -2.5 ps | lane run 4, runs/2026-12-27-closure.rst |
| top placed WNS at SS, func | at least -44 ps | base -31.0 ps (the scan input of lane 0; then `rst_n` into `egress_hold_reg` at -35.6 ps); shorter revision -31.0 ps (the scan input of lane 0) | placement repair of runs 44 and 45 (commit 809408c), runs/2027-01-01-top44.rst; runs 38, 40, 41, 46 and 47 gave the same |
| lane routed setup / hold | 0 / 0 | +2.2 ps at SS / +6.8 ps at FF, in func and shift | sign-off of lane run 11 in `make signoff-lane` on 809408c (build/signoff/rxdec_lane, SIGNOFF PASS), runs/2027-01-01-top44.rst; lane runs 6 and 8 to 10 gave the same |
| lane utilization, final | 53% within 2 points | 54.02% | `make check-utilization-lane` on lane run 11 (and runs 6 and 8 to 10) |
| lane clock pin slew at TT | at most 60 ps | 46.4 ps | sign-off of lane run 11 (and runs 6 and 8 to 10) |
| SLVT share | at most 25% | lane 16.5%; top 4.3% and shorter revision 2.3% before the mends | `make check-slvt` on lane run 11 (809408c), `scripts/slvt_share.tcl` on run 20 and run 21 |
| top clock tree, setup at SS / hold at FF | 0 / 0 | -162.3 ps / -20.6 ps, on placement parasitics after the stage's repairs (run 13: -191.4 / -8.9 ps) | run 15, runs/2026-12-27-top15.rst, section 5 |
| top port registers after the tree | within 44.4 ps | 0 of 772 over, 27.5 ps worst (placement parasitics); shorter revision: 0 of 771 over, 40.5 ps worst | trees of runs 15 and 16, runs/2026-12-27-top15.rst, sections 3 and 5 |
| top global route | no overflow | 0 gcells; -94.9 ps setup at SS and -6.7 ps hold at FF after repair (run 13: -129.4 / -2.4 ps); shorter revision 0 gcells, -113.6 / -17.6 ps | runs 15 and 16, runs/2026-12-27-top15.rst, section 5 |
| top outline, base / short | about 2:1 | 463.968 x 244.080 um (1.90:1) / 463.968 x 214.790 um (2.16:1) | runs/2026-12-26-outline.rst |
| lane die area | at most 11,418 um2 | 11,417.7 um2 (57.456 x 198.720 um) | sign-off of lane runs 6 and 8 to 11 |
| top channels | at most 12 um | 11.664 um | runs/2026-12-25-top-floorplan.rst |
| lane static IR drop | 1% (lane share) | 0.17% VDD / 0.18% VSS | sign-off of lane run 11 (and runs 6 and 8 to 10) |
| top routed setup at SS / hold | 0 / 0 | +5.2 ps in func (`u_parse.job_dtls_reg` into `post_head[22]`) / +10.0 ps at FF, both modes; run 20: +3.9 / +10.0 ps | sign-off of run 17 (build/signoff/top17b, SIGNOFF PASS); run 20 (build/signoff/top20c, SIGNOFF PASS) |
| top DRC / LVS / routing | clean | all three pass | sign-off runs of runs 13 and 15 |
| top static IR drop | 1% (top share) | 0.72% VDD / 0.74% VSS (at `wire19302`); run 15: 1.29% / 1.24% | sign-off of run 17 |
| combined static IR drop | 2% | 0.86% VDD / 0.90% VSS (lane 0.14% / 0.16%) | `scripts/ir_combined.py` on build/signoff/lane5b and build/signoff/top17 |
| top clock pin slew at TT | at most 60 ps | 46.1 ps (run 13: 76.1 ps on 9 pins) | sign-off run of run 15 |
| top slew | at most 0.32 ns | 0.316 ns at SS (`place15543/Y`) | sign-off run of run 15 |
| top port register skew | 5% of the period (44.4 ps) | 34.4 ps at SS, 25.1 ps at TT, 21.4 ps at FF, none of 772 over; run 15: 42.4 ps | sign-off of run 17 |
| flat timing, both levels | 0 / 0 | base: **-18.8 ps** setup at SS from `rst_n` into `s_axil_bvalid_reg` with lane run 6 (run 20's tree was balanced against lane run 5's views); **-3.6 ps** inside lane 1 with lane run 5; hold passes with both (+6.8 / +2.2 ps at FF); every net annotated | `scripts/flat_timing` on run 20 with build/rxdec_lane (build/trial/flat_top20_lane6) and with build/lane5 (build/checkstop20) |
| idle power | at most 15% | 4.94% (estimate: activity from an RTL run of the bench) | `scripts/idle_power` on runs 17 and 20 and build/lane5 |
| scan shift through all chains | no broken or inverted bit | passes: 8 chains of 2,954 to 2,961 flops (1,709 or 1,710 in a lane), 128 bits each | `scripts/scan_shift_sim` on runs 13, 15 and 20 and build/lane5 |
| four-state reset | no control output unknown after reset | passes on the RTL and on both synthesized netlists of 809408c | `make check-four-state check-four-state-netlist` on 809408c, runs/2027-01-01-top44.rst |
| top gate-level simulation, equivalence, structure, LVS | pass | pass on runs 13 and 15 | sign-off runs of runs 13 and 15 |
| shorter revision pins | unchanged W/E/S, AXI4-Lite x and order | passes: 442 pin boxes (159 east, 107 north, 21 south, 155 west) on both revisions' final layouts | `make check-pins` on runs 20 and 21, and on earlier pairs |
| shorter revision setup at SS / hold | 0 / 0 | +4.3 ps in func / +9.9 ps at FF, both modes, with lane run 6 and with lane run 5; run 19: +5.1 / +9.9 ps | sign-off of run 21 (build/signoff/short21l6 and short21, SIGNOFF PASS) |
| shorter revision port register skew | 44.4 ps | 29.3 ps at SS, 21.5 ps at TT, 17.0 ps at FF, none of 771 over | sign-off of run 21 with lane run 6 |
| shorter revision clock pin slew at TT | at most 60 ps | 49.3 ps; slew 0.318 ns at SS (`place15001/Y`) | sign-off of run 21 with lane run 6 |
| shorter revision static IR drop | 1% (top share), 2% combined | 0.73% VDD / 0.78% VSS; combined with lane run 6 0.90% / 0.96% | sign-off of run 21 with lane run 6; `scripts/ir_combined.py` on build/signoff/rxdec_lane and short21l6 |
| shorter revision die area | at most 99,656 um2 | 99,655.7 um2 (463.968 x 214.790 um) | sign-off runs of runs 14, 16 and 19 |
| shorter revision scan shift | no broken or inverted bit | passes: 8 chains of 2,954 to 2,961 flops, 128 bits each | `scripts/scan_shift_sim` on run 21 with lane run 6's netlist (build/checks21l6), and on runs 16 and 19 |
| shorter revision idle power / flat timing | 15% / 0 | 4.99% (estimate) / passes: setup +2.2 ps at SS and hold +6.8 ps at FF, both inside a lane, as the lane reads alone; with lane run 5 it failed by 4.1 ps inside lane 3 | `scripts/idle_power` (build/checks21l6), `scripts/flat_timing` on run 21 with build/rxdec_lane (build/trial/flat_short21_lane6) |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `lane/`, and `common/` (S-box, SRAM wrappers) |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the self-checking top-level testbench and its pending list |
| `tests/` | unit benches (`lane/`, `top/`) and the bench's vector cases (`cases/`) |
| `model/` | the Python reference model, its known-answer tests, the vector generator and the Murphi models (`murphi/`) |
| `constraints/` | SDC files by level and mode |
| `flow/` | Yosys synthesis (`synth/`) and OpenROAD place-and-route (`pnr/`) scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the machine's own tools: `signoff` (the sign-off command,
which judges every check), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform in
`$FLOW_HOME`. `make model` needs `rumur` (Debian package rumur) and a C
compiler. Python 3 runs the reference model with its standard library alone.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels in the background while it synthesizes both levels, takes the lane
through global placement, runs `signoff run --early` at both levels and
checks the lane's floorplan and scan targets (`scripts/check_floorplan.tcl`).
A run from a fresh clone with an empty HOME passes its 8 steps in 13 to
17 minutes on this machine, last on commit 809408c. Every target takes
`LANE_OUT` and `TOP_OUT`. The lane's results in this README come from
`build/rxdec_lane` (lane run 11, which lane run 12 repeats), and the top's
runs 46 and 47 are made in `build/rxdec_top` and `build/rxdec_top_short`. A lane run from synthesis
to its views takes about 2 hours 10 minutes on 8 threads, and its
sign-off at `-j 4` 35 minutes. The top's routed ECO holds up to 20 GB and
the shorter revision's ECO route 14 GB, so on this machine's 48 GB nothing
else runs beside the two revisions' ECOs. Other targets:

| Target | Action |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make vectors` | regenerate `tests/cases/` from the reference model |
| `make model` | run the Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis |
| `make lane-route`, `make lane-final`, `make lane-views` | lane clock tree, routing, ECO stage, fill, GDS and its LEF and Liberty views |
| `make lane-release` | copies the lane's SS and FF models into `flow/pnr/lane_models`, which the top's stages read, so that the top can be laid out while the lane is made again; the lane's sign-off compares the copies with the views it has just built |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, with the lane's LEF abstract and released models; `top-route` routes into `route/`, then runs the ECO on its extracted wires and routes the changed nets in a session of their own; `top-final` adds a second, size-only ECO pass and the late clock stage before fill and GDS: on the routed clock it pads port registers that stand over 30 ps before the mean arrival and gates whose enable fails, gives late gated groups SLVT gates or lifts them up their leaf (with the registers that start their tightest paths), routes those edits, then moves registers that start the last failing paths up their leaf, repairs hold and routes again |
| `make top-views` | the top's Liberty views at SS, TT and FF, each in a session of its own, and its LEF abstract |
| `make top-short-place`, `make top-short-cts`, `make top-short-route`, `make top-short` | the shorter revision's stages, from the base floorplan, in `build/rxdec_top_short`, on 6 threads and with M6 and M7 unadjusted in the global route |
| `make signoff-top-short`, `make check-pins` | `signoff run signoff/rxdec_top_short.toml` on the shorter revision, and the comparison of both revisions' pins on their final layouts |
| `make signoff` | both levels from a clean checkout to GDS with `signoff run` on each, then the own checks: floorplan, SLVT share, lane utilization, scan shift through every chain, four-state reset, flat timing, idle power and combined IR drop, and last the shorter revision, its pin comparison and its own checks (`short-check-*`: floorplan, SLVT share, scan shift, flat timing, idle power and combined IR drop on its own layout and sign-off report); the last line counts the steps that passed and failed. It ran once to its end on commit 77fd586 (runs/2026-12-26-top-run9.rst, section 9). `SIGNOFF_RECORD=--record` writes the figures into `runs/signoff.csv`. |
| `make check-flat-timing-trial`, `make check-idle-power-trial` | the two scripts on the placed top; they never print PASS |

`build/` holds every result and is not committed.

## Open items

Each miss of the project's own scripts below is also listed, with its
figure, in `tb/pending`.

- Neither revision of the top is signed off on the mended RTL, and
  neither has a final layout of it. Runs 46 and 47 on 74aa8c8 routed with
  no violation and were in their routed ECOs when this work ended
  (runs/2027-01-01-top46.rst, section 4). Sign-off, the own checks of both
  revisions on their final layouts (the six `short-check-*` steps among
  them), the pin comparison and the hand-off views have not run on the
  mended RTL. The floorplan checks of both revisions passed on the
  placements of runs 40 and 41, whose placements runs 44 to 47 repeat.
- The base's first routed ECO pass ends at -34.1 ps of setup at SS in the
  flow in run 46, on `u_parse.head_avail[0]_reg` (43 endpoints), and ended
  at -29.3 ps on `s_axil_bvalid_reg` in run 44. On the extracted wires of
  the route of its changes, run 46's second pass read -80.5 ps before its
  repair, worse than before the first pass (-73.9 ps), and the shorter
  revision's read -60.7 ps after the first pass had left +5.3 ps. The cause
  was not examined. The shorter revision's second pass repaired it to
  +5.3 ps, and the base's size-only pass stood at -64.8 ps when this work
  ended.
- The global route of both revisions gives one of two results at a fixed
  thread count on the same inputs. The base gave -150.3 ps after repair in
  runs 38, 40 and 46 and -151.8 ps in runs 42 and 44, and the shorter
  revision -80.1 ps in runs 41, 45 and 47 and -186.5 ps in run 43. The
  router's own wire length already differs, and the cause is not known.
- With CONFIG bits 12:8 above 20, which the interface specification does
  not allow and for which it states no outcome, the RTL gives HEADER for
  every datagram of the flow, while the reference model decodes them
  (runs/2027-01-01-top44.rst, section 1).
- Flat timing of the base has not passed on any layout. On the RTL before
  the mends, run 20 failed it by 3.6 ps inside a lane with the fifth lane
  and by 18.8 ps on the input path from `rst_n` into `s_axil_bvalid_reg`
  with the sixth, whose views it was not balanced against. Runs 22 to 29
  changed the tree for the sixth lane (runs/2026-12-29-top-tree.rst); none
  reached sign-off.
- Release 1.0 is not made: `make signoff` has not run to its end from a
  clean checkout since commit 77fd586. On commit 809408c its lane steps
  passed (signoff-lane and the lane's own checks); the top's steps and the
  six `short-check-*` steps have not run.
- The hand-off views were built on the earlier machine, of the sixth lane
  (`make handoff-lane`) and of the shorter revision's run 21 with it
  (`make handoff-short TOP_SHORT_OUT=build/short21l6`), and none has been
  built of runs 30 to 45. The comparison of run 21's models with flat
  timing (`make handoff-compare COMPARE_REVISION=short`) gave a largest difference of +26.8 ps (late
  clock to output, `out_tdata[13]`, SS) against -40.4 ps with the fifth
  lane, and an early output 104.3 ps before the model's delay on
  `in_tready` at SS, which a chip's hold check reads optimistically. The
  base's views are still those of run 17 with the fifth lane, and
  doc/integration.rst gives the figures of both.
- The flow's two-corner sessions mix the control clock's latencies up to its
  divider (runs/2026-12-26-top-run9.rst, section 3), so the flow's own
  figures on `ctl_clk` paths are off by up to about 100 ps (run 15: -34.5 ps
  in the flow, where sign-off passes); the ECO's hold judge and sign-off read
  them one corner a session, and the late launch stage leaves them out.
- A mutant of the dispatch's `last_lane` (its third candidate only)
  survives the top bench, which checks the lane order at the ports; the
  candidate is reached only when every lane is full.
- Two parser mutants (`sample_owned` held at 0 in `Pay`, and the start
  bound of `push_safe`) are caught at the ports only by the bench's sample
  spacing check and the `sample_edge` case (tb/README.rst, section 3.7);
  before those, only the RTL's header verdict assertion caught them.
- Flat timing's fault entry cannot pass while the script fails on the base's
  real layouts.
