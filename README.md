# Kariba-RXDEC

Kariba-RXDEC is an inline receive decryptor for QUIC short-header packets and
DTLS 1.3 records, built for ASAP7 at 1.125 GHz. The top level `rxdec_top`
parses each datagram, removes header protection, expands the packet number and
checks a 128-bit replay window, and four hardened lane partitions
`rxdec_lane` run AES-128-GCM or AES-256-GCM on the packets. Records leave in
arrival order on a 128-bit AXI4-Stream, and flows are installed over
AXI4-Lite. The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst).

![Top of runs 13 and 15 after placement (the same placement): flow memories under the north strip, number and window memories in the west third, four lanes in a row, merge in the east column](runs/rxdec_top_place.png)

![Top of run 20 after routing and fill: flow memories in the north-west, number and window memories beside the lanes, four lanes with their channels](runs/rxdec_top_route.png)

## Status

Both levels and both revisions have passed sign-off, each in a run of its
own, but the release's clean `make signoff` has not run, and flat timing
fails (open items). The RTL was frozen at commit
9a3a012. Five commits changed the RTL after it, each for a failing check:
aa8395a and 250a69c (top, earlier), 9e7e908 (the lane's round unit registers
its selects, for the lane's setup miss of 73.9 ps), 69ae2d5 (the parser's
beat checks take their inputs as arguments) and 78ebe37 (the merge pushes
its metadata beat from registers of its own, for run 12's setup miss of
146.1 ps); e049328 keeps the round unit's decode assertions off until the
first reset.

The lane is **signed off**: its fifth run (`build/lane5`, made by make from
an empty folder with the flow of commit 8749f5a) gave SIGNOFF PASS in
`signoff run signoff/rxdec_lane.toml -D lane=build/lane5 --record`, with
setup +5.7 ps at SS, hold +8.2 ps at FF and clock pin slew 44.1 ps at TT
(runs/2026-12-27-lane5-top11.rst, section 3). The same GDS was signed again
on commit 47f3920 (`build/signoff/lane5b`): SIGNOFF PASS, 30 checks.

The base top is **signed off**: run 17 (`build/top15`, run 15's folder
made again by make from the tree stage with the tree script of 23254eb,
the ECO passes of 2e1dd97 and the late clock stage and final stage of
5edbeed, fifth lane) gave SIGNOFF PASS in `signoff run
signoff/rxdec_top.toml -D top=build/top15 -D lane=build/lane5 --record`
(`build/signoff/top17b`, 30 checks): setup +5.2 ps at SS, hold +10.0 ps
at FF, static drop 0.72% / 0.74% (run 15: 1.29% / 1.24%), port register
skew 34.4 ps at SS (runs/2026-12-28-top17.rst). Run 20, the same folder
made again from the late clock stage with commit 04d6d1b, passed 29
checks and ended with an error in the fault check, whose copies of the
project filled the disk (`build/signoff/top20`); signed a third time,
after commit ce62cb4 made the fault entries read the signed build, it
gave SIGNOFF PASS (`build/signoff/top20c`, 30 checks): setup +3.9 ps at
SS, hold +10.0 ps at FF, port register skew 34.4 ps.

The shorter revision is **signed off**: run 19 (`build/short15`, run
18's folder made again by make from the late clock stage with commit
04d6d1b, whose launch search also moves `record_lane[1]` and whose hold
pads are judged in each sign-off mode one corner a session; final layout
copied to `build/short19`) gave SIGNOFF PASS in `signoff run
signoff/rxdec_top_short.toml -D top=build/short19 -D base=build/top15 -D
lane=build/lane5 --record` (`build/signoff/short19b`, 30 checks): setup
+5.1 ps at SS, hold +9.9 ps at FF, port register skew 29.1 ps, static
drop 0.73% / 0.78%, die area 99,655.7 um2 (runs/2026-12-28-short19.rst).
Run 18 missed setup by 9.5 ps and hold by 6.5 ps there. Run 21, made
again from the late stage with the hold judge's fix (3ca305d, c391562),
passes flat hold, but was not signed off.

Run 15 and run 16 are described in runs/2026-12-27-top15.rst.
Runs 13 and 14, the previous base and shorter revision, are described in
runs/2026-12-27-top13.rst. Run 13 met setup (+5.6 ps) and hold and missed
the clock pin slew (76.1 ps at TT) and the static drop (1.30%); run 14
missed setup by 14.5 ps and the port register skew (50.2 ps).

## Targets and results

Each figure names the run that produced it; the run records are in `runs/`.
Bench figures come from the twelve bench runs on commit 9a3a012 (Verilator,
RTL). Placement figures are at SS (0.63 V, 100 C) in the functional mode
with scan flops, clock gates, 5% derates and uncertainty, on placement
parasitics with ideal clocks; the routed lane figures are on extracted
parasitics with its clock tree built.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `aes128_gbps` | at least 52 | 52.86 | bench `case=workload128,idle_window=5000`, 9a3a012 |
| `aes256_gbps` | at least 38 | 39.00 | bench `case=workload256`, 9a3a012 |
| `packet_cycles` | at most 32 | 31.00 | bench `case=cycles256`, 9a3a012 |
| header verdict | 33 / 41 cycles | assertion silent in every run (worst case L+30 / L+38 by design) | every bench run |
| mutants, top (all / control) | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | `make ci-top-function` on commit 78ebe37; `make ci` from a fresh clone of 90a0ade |
| mutants, lane (all / control) | 85% / 70% | 90% / 95% | `make ci` from a fresh clone of commit 394a7d3 |
| coverage, top (lines / branches) | 90% / 90% | 99.15% / 98.58% | `make ci` from a fresh clone of commit 394a7d3 |
| coverage, lane (lines / branches) | 90% / 90% | 98.03% / 97.67% | `make ci` from a fresh clone of commit 394a7d3 |
| lane cells (synthesis, `SBOX_COUNT` 16) | 44,000 planned limit | 28,223 (sign-off's count) | synthesis of 9e7e908, build/lane5 |
| top cells (synthesis) | 36,000 planned, 54,000 size check | 53,560 (53,548 in sign-off's count) | synthesis of 78ebe37 (run 13) |
| lane placed WNS at SS | at least -44 ps | -2.5 ps | lane run 4, runs/2026-12-27-closure.rst |
| top placed WNS at SS, func | at least -44 ps | **-64.7 ps** (TNS -0.12 ns; `rst_n` into `egress_hold_reg`, half a period of input budget; met after the later repairs); run 12: -5.3 ps | placement of runs 13 and 15 (the same), runs/2026-12-27-top13.rst, section 5 |
| lane routed setup / hold | 0 / 0 | +5.7 ps at SS / +8.2 ps at FF, in func and shift | sign-off run of lane run 5 (build/lane5, SIGNOFF PASS), runs/2026-12-27-lane5-top11.rst |
| lane utilization, final | 53% within 2 points | 53.88% | `scripts/utilization.tcl` on build/lane5 |
| lane clock pin slew at TT | at most 60 ps | 44.1 ps | sign-off run of lane run 5 |
| SLVT share | at most 25% | lane 17.4%, top 4.3%, shorter revision 2.3% | `scripts/slvt_share.tcl` on build/lane5, run 20 and run 19 |
| top clock tree, setup at SS / hold at FF | 0 / 0 | -162.3 ps / -20.6 ps, on placement parasitics after the stage's repairs (run 13: -191.4 / -8.9 ps) | run 15, runs/2026-12-27-top15.rst, section 5 |
| top port registers after the tree | within 44.4 ps | 0 of 772 over, 27.5 ps worst (placement parasitics); shorter revision: 0 of 771 over, 40.5 ps worst | trees of runs 15 and 16, runs/2026-12-27-top15.rst, sections 3 and 5 |
| top global route | no overflow | 0 gcells; -94.9 ps setup at SS and -6.7 ps hold at FF after repair (run 13: -129.4 / -2.4 ps); shorter revision 0 gcells, -113.6 / -17.6 ps | runs 15 and 16, runs/2026-12-27-top15.rst, section 5 |
| top outline, base / short | about 2:1 | 463.968 x 244.080 um (1.90:1) / 463.968 x 214.790 um (2.16:1) | runs/2026-12-26-outline.rst |
| lane die area | at most 11,418 um2 | 11,417.7 um2 (57.456 x 198.720 um) | sign-off run of lane run 5 |
| top channels | at most 12 um | 11.664 um | runs/2026-12-25-top-floorplan.rst |
| lane static IR drop | 1% (lane share) | 0.14% VDD / 0.16% VSS | sign-off run of lane run 5 |
| top routed setup at SS / hold | 0 / 0 | +5.2 ps in func (`u_parse.job_dtls_reg` into `post_head[22]`) / +10.0 ps at FF, both modes; run 20: +3.9 / +10.0 ps | sign-off of run 17 (build/signoff/top17b, SIGNOFF PASS); run 20 (build/signoff/top20c, SIGNOFF PASS) |
| top DRC / LVS / routing | clean | all three pass | sign-off runs of runs 13 and 15 |
| top static IR drop | 1% (top share) | 0.72% VDD / 0.74% VSS (at `wire19302`); run 15: 1.29% / 1.24% | sign-off of run 17 |
| combined static IR drop | 2% | 0.86% VDD / 0.90% VSS (lane 0.14% / 0.16%) | `scripts/ir_combined.py` on build/signoff/lane5b and build/signoff/top17 |
| top clock pin slew at TT | at most 60 ps | 46.1 ps (run 13: 76.1 ps on 9 pins) | sign-off run of run 15 |
| top slew | at most 0.32 ns | 0.316 ns at SS (`place15543/Y`) | sign-off run of run 15 |
| top port register skew | 5% of the period (44.4 ps) | 34.4 ps at SS, 25.1 ps at TT, 21.4 ps at FF, none of 772 over; run 15: 42.4 ps | sign-off of run 17 |
| flat timing, both levels | 0 / 0 | setup **-3.6 ps** at SS in func inside lane 1 (`u_lane1/u_ctl.enc_j0[1][87]_reg/D`, met by the lane alone); every other corner and mode passes (hold +2.2 ps at FF); every net annotated; run 17: also hold -0.5 ps at FF in shift on `s_axil_aresetn`, which run 20's pads removed | `scripts/flat_timing` on run 20 and build/lane5 (build/checkstop20) |
| idle power | at most 15% | 4.94% (estimate: activity from an RTL run of the bench) | `scripts/idle_power` on runs 17 and 20 and build/lane5 |
| scan shift through all chains | no broken or inverted bit | passes: 8 chains of 2,954 to 2,961 flops (1,709 or 1,710 in a lane), 128 bits each | `scripts/scan_shift_sim` on runs 13, 15 and 20 and build/lane5 |
| four-state reset | no control output unknown after reset | passes on the RTL and on both synthesized netlists (250a69c), and on run 15's synthesized top netlist (78ebe37) | `scripts/four_state_sim` |
| top gate-level simulation, equivalence, structure, LVS | pass | pass on runs 13 and 15 | sign-off runs of runs 13 and 15 |
| shorter revision pins | unchanged W/E/S, AXI4-Lite x and order | passes: 442 pin boxes (159 east, 107 north, 21 south, 155 west) on both revisions' final layouts | `make check-pins` on runs 17 and 18, and on runs 20 and 19 |
| shorter revision setup at SS / hold | 0 / 0 | +5.1 ps in func / +9.9 ps at FF, both modes (+19.7 ps at SS); run 18: -9.5 / -6.5 ps | sign-off of run 19 (build/signoff/short19b, SIGNOFF PASS) |
| shorter revision port register skew | 44.4 ps | 29.1 ps at SS, 21.3 ps at TT, 16.9 ps at FF, none of 771 over | sign-off of run 19 |
| shorter revision clock pin slew at TT | at most 60 ps | 49.3 ps; slew 0.313 ns at SS (`place16451/A`) | sign-off of run 19 |
| shorter revision static IR drop | 1% (top share), 2% combined | 0.73% VDD / 0.78% VSS (at `clkbuf_0_clk`); combined with the lane 0.88% / 0.94% | sign-off of run 19; `scripts/ir_combined.py` on build/signoff/lane5b and short19b |
| shorter revision die area | at most 99,656 um2 | 99,655.7 um2 (463.968 x 214.790 um) | sign-off runs of runs 14, 16 and 19 |
| shorter revision scan shift | no broken or inverted bit | passes: 8 chains of 2,954 to 2,961 flops, 128 bits each | `scripts/scan_shift_sim` on runs 16 and 19 and build/lane5 |
| shorter revision idle power / flat timing | 15% / 0 | 5.00% (estimate) / **-4.1 ps** setup at SS inside lane 3 (`enc_j0`, met by the lane alone) and **-6.6 ps** hold at FF in shift on `u_parse.buf_data[3][96]_reg/D` from `in_tdata[96]`, which the late stage's hold judge did not list (commit 3ca305d) | `scripts/idle_power`, `scripts/flat_timing` on run 19 and build/lane5 (build/checksshort19b) |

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
A run from a fresh clone with an empty HOME passed its 8 steps in 16
minutes on this machine (commits 99524d2 and 0782671), in 15 minutes on
commit 90a0ade, in 13 minutes on commit 13b9f19, in 14 minutes on
commit 32f9199 and in 17 minutes on commit e332e8a, beside production runs
(later commits change the late clock stage's hold pads, the fault entries
of the top's sign-off configuration, which CI does not run, and documents).
Every target takes `LANE_OUT` and `TOP_OUT`; the results in this README come
from `LANE_OUT=build/lane5`, the lane's fifth run, the top of
`build/top15` (runs 17 and 20) and the shorter revision of `build/short15`
(run 19, copied to `build/short19`), with earlier runs where named. Other targets:

| Target | Action |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make vectors` | regenerate `tests/cases/` from the reference model |
| `make model` | run the Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis |
| `make lane-route`, `make lane-final`, `make lane-views` | lane clock tree, routing, ECO stage, fill, GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, with the lane's views; `top-route` routes into `route/`, then runs the ECO on its extracted wires and routes the changed nets in a session of their own; `top-final` adds a second, size-only ECO pass and the late clock stage before fill and GDS: on the routed clock it pads port registers that stand over 30 ps before the mean arrival and gates whose enable fails, gives late gated groups SLVT gates or lifts them up their leaf (with the registers that start their tightest paths), routes those edits, then moves registers that start the last failing paths up their leaf, repairs hold and routes again |
| `make top-views` | the top's Liberty views at SS, TT and FF, each in a session of its own, and its LEF abstract |
| `make top-short-place`, `make top-short-cts`, `make top-short-route`, `make top-short` | the shorter revision's stages, from the base floorplan, in `build/rxdec_top_short`, on 6 threads and with M6 and M7 unadjusted in the global route |
| `make signoff-top-short`, `make check-pins` | `signoff run signoff/rxdec_top_short.toml` on the shorter revision, and the comparison of both revisions' pins on their final layouts |
| `make signoff` | both levels from a clean checkout to GDS with `signoff run` on each, then the own checks: floorplan, SLVT share, lane utilization, scan shift through every chain, four-state reset, flat timing, idle power and combined IR drop, and last the shorter revision and its pin comparison; the last line counts the steps that passed and failed. It ran once to its end on commit 77fd586 (runs/2026-12-26-top-run9.rst, section 9). `SIGNOFF_RECORD=--record` writes the figures into `runs/signoff.csv`. |
| `make check-flat-timing-trial`, `make check-idle-power-trial` | the two scripts on the placed top; they never print PASS |

`build/` holds every result and is not committed.

## Open items

Each miss below is also listed, with its figure, in `tb/pending`.

- Flat timing fails on run 20 by 3.6 ps of setup at SS inside lane 1
  (`enc_j0`, from the lane's ungated clock branch into a gated one), a
  path that the lane's own sign-off meets by 5.7 ps, and on run 19 by
  4.1 ps on the same path in lane 3. The cause is in the lane's
  constraints: they give the lane's `clk` port the BUFx4 driving cell of
  every input, and the lane alone times that port at 37.6 ps on the launch
  clock and 49.8 ps on the capture clock with no reconvergence credit,
  12.2 ps that the top's tree does not give (inside the lane, flat timing
  reads the two branches 2.9 ps closer than the lane alone). The lane
  needs its clock port timed without a driving cell and its paths closed
  again on that, which changes the lane GDS that both revisions reuse; not
  done.
- Flat timing of run 19 also misses hold at FF by 6.6 ps (shift) and
  6.1 ps (func) from `in_tdata[96]` into `u_parse.buf_data[3][96]_reg`:
  flat timing hangs the port budgets on a reference about 21 ps earlier
  than the top's sign-off, the late stage pads inputs to 40 ps for that,
  and its hold judge lists at most 5,000 endpoints a path group, which
  left this register unlisted. Commit 3ca305d judges the paths from inputs
  in a group of their own; run 21 of the shorter revision, made with it,
  passes flat hold (+0.6 ps at FF in shift) and is not signed off. Run 20
  of the base passes flat hold (+2.2 ps at FF).
- Release 1.0 is not made: no `make signoff` has run from a clean checkout
  since commit 77fd586, and flat timing fails. Runs 17 to 20 were made by
  make in their folders from the stages named in the status above.
- The late stage repeats a few procs of the tree and ECO scripts, and its
  hold pads repeat the ECO's listing reader (`duplicates` lists them);
  they move into shared files when those stages next run.
- Placement reads -64.7 ps at SS on `rst_n` into `egress_hold_reg` and
  `port_rst_n_reg`: the reset port has half a period of input budget and
  enters at x = 232 um on the south edge, about 370 um (Manhattan) from
  both registers at (450, 151) and (433, 166) um. The later repairs meet
  it (+4.9 ps at SS in sign-off), but it sets the placement figure past
  the -44 ps target.
- The start bound of the parser's `push_safe` (its `Start` case) is false
  for every legal input, as a mutant survivor showed (tb/README.rst,
  section 7), so that logic serves no function. The RTL is unchanged.
- `make handoff-lane`, `make handoff-base` and `make handoff-compare`
  ran on build/lane5 and run 17 (the lane's LEF differs from the copy that
  the top read only in the outline boxes of the device layers, which the
  current views script draws from x = 0.277 um and on the SLVT layers
  too); the comparison's largest difference is -40.5 ps on `scan_in[0]`
  at SS (doc/integration.rst, section 9). `make handoff-short` and its
  comparison ran on run 19 (largest difference -40.4 ps on `scan_in[4]`).
- The flow's two-corner sessions mix the control clock's latencies up to its
  divider (runs/2026-12-26-top-run9.rst, section 3), so the flow's own
  figures on `ctl_clk` paths are off by up to about 100 ps (run 15: -34.5 ps
  in the flow, where sign-off passes); the ECO's hold judge and sign-off read
  them one corner a session, and the late launch stage leaves them out.
- A mutant of the dispatch's `last_lane` (its third candidate only)
  survives the top bench, which checks the lane order at the ports; the
  candidate is reached only when every lane is full.
- Flat timing's fault entry cannot pass while the script fails on the real
  layouts.
