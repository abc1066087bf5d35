# Kariba-RXDEC

Kariba-RXDEC is an inline receive decryptor for QUIC short-header packets and
DTLS 1.3 records, built for ASAP7 at 1.125 GHz. The top level `rxdec_top`
parses each datagram, removes header protection, expands the packet number and
checks a 128-bit replay window, and four hardened lane partitions
`rxdec_lane` run AES-128-GCM or AES-256-GCM on the packets. Records leave in
arrival order on a 128-bit AXI4-Stream, and flows are installed over
AXI4-Lite. The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst).

![Top of run 12 after placement: flow memories under the north strip, number and window memories in the west third, four lanes in a row, merge in the east column](runs/rxdec_top_place.png)

![Top of run 12 after routing and fill: flow memories in the north-west, number and window memories beside the lanes, four lanes with their channels](runs/rxdec_top_route.png)

## Status

The design is **not signed off** at the top. The RTL was frozen at commit
9a3a012. Four commits changed the RTL after it, each for a failing check:
aa8395a and 250a69c (top, earlier), 9e7e908 (the lane's round unit registers
its selects, for the lane's setup miss of 73.9 ps) and 69ae2d5 (the parser's
beat checks take their inputs as arguments); e049328 keeps the round unit's
decode assertions off until the first reset.

The lane is **signed off**: its fifth run (`build/lane5`, made by make from
an empty folder with the flow of commit 8749f5a) gave SIGNOFF PASS in
`signoff run signoff/rxdec_lane.toml -D lane=build/lane5 --record`, with
setup +5.7 ps at SS, hold +8.2 ps at FF and clock pin slew 44.1 ps at TT
(runs/2026-12-27-lane5-top11.rst, section 3).

The top is not signed off. Its run 12 (`build/top12`) was made by make from
an empty folder with the fifth lane's views and the flow of commit 6c2f0f6,
and signed (`signoff run signoff/rxdec_top.toml -D top=build/top12 -D
lane=build/lane5`): 27 checks pass, among them DRC, LVS, routing, the grid,
gate-level simulation, equivalence and the static drop (0.76% VDD, 0.73%
VSS). Hold passes at every corner in both modes, since the tree now sets the
lanes' clock by the registers' true mean (run 11's lanes were clocked about
130 ps late). Open in run 12: setup -146.1 ps at SS (243 endpoints, the
merge's front end in the south channel against its egress queue in the east
column), port register skew 59.8 ps at SS (egress registers early), slew
0.416 ns on 3 signal pins; the record check fails, since run 12's figures
were not recorded (runs/2026-12-27-top12.rst, section 8). Run 11 remains the
database with the best setup (-19.7 ps), but misses hold, slew and port
skew by more and is not a clean build (runs/2026-12-27-lane5-top11.rst).

The shorter revision has its own sign-off configuration
(`signoff/rxdec_top_short.toml`, with the base's final database as its
frozen start and its die goal of 99,656 um2). Its run 12 (`build/short12`)
routes with M6 and M7 unadjusted, which took its global route from hold
-398.5 ps to -51.8 ps on the guides; it was taken on by hand to a final
layout (detailed route without violations, one ECO pass, setup -103.7 ps at
SS in the flow's final figures), and the pin comparison of both revisions'
final layouts passes (`make check-pins`). A partial sign-off run on it
passed frozen (ports and pin order unchanged), placement and electrical,
and read setup -72.1 ps at SS, port register skew 57.8 ps and clock pin
slew 142.0 ps at TT (build/signoff/short12). Its stages ran by hand from a tree
of no single commit, so it is a trial, not the revision's release layout
(run record, sections 6 and 10).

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
| mutants, top (all / control) | 85% / 70% | 86.7% / 90% | `make ci` from a fresh clone of commit 394a7d3 |
| mutants, lane (all / control) | 85% / 70% | 90% / 95% | `make ci` from a fresh clone of commit 394a7d3 |
| coverage, top (lines / branches) | 90% / 90% | 99.15% / 98.58% | `make ci` from a fresh clone of commit 394a7d3 |
| coverage, lane (lines / branches) | 90% / 90% | 98.03% / 97.67% | `make ci` from a fresh clone of commit 394a7d3 |
| lane cells (synthesis, `SBOX_COUNT` 16) | 44,000 planned limit | 28,223 (sign-off's count) | synthesis of 9e7e908, build/lane5 |
| top cells (synthesis) | 36,000 planned, 54,000 size check | 53,376 | synthesis of 69ae2d5 (runs 10 and 11) |
| lane placed WNS at SS | at least -44 ps | -2.5 ps | lane run 4, runs/2026-12-27-closure.rst |
| top placed WNS at SS, func | at least -44 ps | -5.3 ps (TNS -0.01 ns) | placement of run 12, runs/2026-12-27-top12.rst |
| lane routed setup / hold | 0 / 0 | +5.7 ps at SS / +8.2 ps at FF, in func and shift | sign-off run of lane run 5 (build/lane5, SIGNOFF PASS), runs/2026-12-27-lane5-top11.rst |
| lane utilization, final | 53% within 2 points | 53.88% | `scripts/utilization.tcl` on build/lane5 |
| lane clock pin slew at TT | at most 60 ps | 44.1 ps | sign-off run of lane run 5 |
| SLVT share | at most 25% | lane 17.4%, top 5.4% (flow's count) | `scripts/slvt_share.tcl` on build/lane5; run 11's final report |
| top clock tree, setup at SS / hold at FF | 0 / 0 | -121.5 ps / +0.6 ps on placement parasitics, after the stage's repairs | run 12, runs/2026-12-27-top12.rst |
| top port registers after the tree | within 44.4 ps | 8 of 772 over, 64.7 ps worst (placement parasitics); 0 over, 35.3 ps worst in a trial of the tree of 99524d2 on the shorter revision's placement | run 12's tree; runs/2026-12-27-top12.rst, section 4 |
| top global route | no overflow | 0 gcells; guides before repair -251.4 ps setup at SS, -36.6 ps hold at FF; after repair -267.9 ps (TNS -54.9 ns) / -5.5 ps; run 11: -74.8 ps / -53.0 ps after repair | run 12, runs/2026-12-27-top12.rst |
| top outline, base / short | about 2:1 | 463.968 x 244.080 um (1.90:1) / 463.968 x 214.790 um (2.16:1) | runs/2026-12-26-outline.rst |
| lane die area | at most 11,418 um2 | 11,417.7 um2 (57.456 x 198.720 um) | sign-off run of lane run 5 |
| top channels | at most 12 um | 11.664 um | runs/2026-12-25-top-floorplan.rst |
| lane static IR drop | 1% (lane share) | 0.14% VDD / 0.16% VSS | sign-off run of lane run 5 |
| top routed setup at SS / hold | 0 / 0 | **-146.1 ps** in func (miss; 243 endpoints, `u_merge.verdict_state[1]` into `u_merge.front_data[7]`) / passes at every corner in both modes (+9.4 ps at FF); run 11: **-19.7 ps** / **-15.0 ps** at FF | sign-off run of run 12 with lane run 5 (build/signoff/top12); run 11's (build/signoff/top_r11) |
| top DRC / LVS / routing | clean | all three pass | sign-off runs of runs 11 and 12 |
| top static IR drop | 1% (top share) | 0.76% VDD / 0.73% VSS (run 11: 0.78% / 0.83%) | sign-off run of run 12 |
| combined static IR drop | 2% | 0.90% VDD / 0.89% VSS (lane 0.14% / 0.16%, top 0.76% / 0.73%) | `scripts/ir_combined.py` on the sign-off runs of lane run 5 and run 12 |
| top clock pin slew at TT | at most 60 ps | 49.1 ps | sign-off run of run 12 |
| top slew | at most 0.32 ns | **0.416 ns** on 3 signal pins at SS (miss; `_77841_/B`, `_78520_/B`, which the ECO's slew step left); the lane gate drivers' inputs, 0.413 ns in run 11, now pass behind their feed buffer | sign-off run of run 12 |
| top port register skew | 5% of the period (44.4 ps) | **59.8 ps** at SS, 55.0 ps at TT, 51.9 ps at FF (miss; 164 of 772 at SS, egress registers such as `out_tkeep[10]_reg` 60 ps before the mean); run 11: 90.3 ps, late | sign-off run of run 12 |
| flat timing, both levels | 0 / 0 | **-146.1 ps** setup at SS in func (the top's own path); hold **-0.6 ps** at FF in func and **-0.7 ps** in shift (`u_parse.buf_flow[0][1]_reg`); every net annotated; run 11's `scan_in` miss (-98.3 ps) is gone | `scripts/flat_timing` on run 12 and build/lane5 |
| idle power | at most 15% | 4.64% (estimate: activity from an RTL run of the bench) | `scripts/idle_power` on run 12 and build/lane5 |
| scan shift through all chains | no broken or inverted bit | passes: 8 chains of 2,947 or 2,948 flops (1,709 or 1,710 in a lane), 128 bits each | `scripts/scan_shift_sim` on run 12 and build/lane5 |
| four-state reset | no control output unknown after reset | passes on the RTL and on both synthesized netlists (250a69c) | `scripts/four_state_sim` |
| top gate-level simulation, equivalence, structure, LVS | pass | pass on runs 11 and 12 | sign-off runs of runs 11 and 12 |
| shorter revision pins | unchanged W/E/S, AXI4-Lite x and order | passes: 442 pin boxes (159 east, 107 north, 21 south, 155 west) on both revisions' final layouts | `make check-pins` on build/top12 and build/short12 (a trial layout, stages by hand) |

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
minutes on this machine (commits 99524d2 and 0782671).
Every target takes `LANE_OUT` and `TOP_OUT`; the results in this README come
from `LANE_OUT=build/lane5`, the lane's fifth run, and the top of
`build/top12` (run 12), with run 11 (`build/rxdec_top`) where named. Other targets:

| Target | Action |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make vectors` | regenerate `tests/cases/` from the reference model |
| `make model` | run the Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis |
| `make lane-route`, `make lane-final`, `make lane-views` | lane clock tree, routing, ECO stage, fill, GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, with the lane's views; `top-route` routes into `route/`, then runs the ECO on its extracted wires and routes the changed nets in a session of their own |
| `make top-views` | the top's Liberty views at SS, TT and FF, each in a session of its own, and its LEF abstract |
| `make top-short-place`, `make top-short-cts`, `make top-short-route`, `make top-short` | the shorter revision's stages, from the base floorplan, in `build/rxdec_top_short`, on 6 threads and with M6 and M7 unadjusted in the global route |
| `make signoff-top-short`, `make check-pins` | `signoff run signoff/rxdec_top_short.toml` on the shorter revision, and the comparison of both revisions' pins on their final layouts |
| `make signoff` | both levels from a clean checkout to GDS with `signoff run` on each, then the own checks: floorplan, SLVT share, lane utilization, scan shift through every chain, four-state reset, flat timing, idle power and combined IR drop, and last the shorter revision and its pin comparison; the last line counts the steps that passed and failed. It ran once to its end on commit 77fd586 (runs/2026-12-26-top-run9.rst, section 9). `SIGNOFF_RECORD=--record` writes the figures into `runs/signoff.csv`. |
| `make check-flat-timing-trial`, `make check-idle-power-trial` | the two scripts on the placed top; they never print PASS |

`build/` holds every result and is not committed.

## Open items

Each item below is also listed, with its figure, in `tb/pending`.

- The top's setup misses by 146.1 ps at SS in run 12 (243 endpoints). The
  placer put the merge's front end (`verdict_state`, `metadata`) in the
  south channel beside lane 0, and its paths to `front_data` in the east
  column run over 260 um with long wires; run 11's placement, with the
  fourth lane's views, kept the merge together and missed by 19.7 ps. A
  trial that kept the merge's registers in the east column started its
  repair at -633.7 ps and was stopped. A register stage between the merge's
  front end and its egress queue, with the routed report as its reason, is
  the next step.
- Port register skew is 59.8 ps at SS in run 12: the egress registers stood
  35 ps before the mean on the tree's placement parasitics and 60 ps before
  it on the final layout. The tree's settling of late port registers
  (commit 99524d2) met 35.3 ps on the shorter revision's placement but has
  not been routed; a balance on routed or global-route clock wires is still
  missing.
- Three signal pins of run 12 read 0.416 ns of slew (limit 0.32 ns), which
  the ECO's slew step left after sizing their drivers.
- The ECO's second setup round can make the worst slack worse (run 12's
  second pass: -111.5 to -130.9 ps), since a round cannot be undone.
- Flat timing fails on the top's setup path and by 0.7 ps of hold at FF at
  an ingress register.
- `make signoff`'s record check fails on run 12, whose figures were not
  recorded, since run 11 has the better setup.
- The shorter revision has no layout of a clean build and no whole sign-off
  run. Its run 12, taken by hand to a final layout after M6 and M7 were
  left whole in the global route, reads setup -103.7 ps at SS in the flow's
  figures, and the pin comparison passes on it.
- Run 11 and the shorter revision's run 12 are not clean builds (stages run
  by hand with make's commands).
- The hand-off's timing models carry no arc for the AXI4-Lite ports, whose
  clock is generated inside, so `make handoff-compare` fails; its figures on
  run 9 are in doc/integration.rst.
- The flow's two-corner sessions mix the control clock's latencies up to its
  divider (runs/2026-12-26-top-run9.rst, section 3), so the flow's own
  figures on `ctl_clk` paths are off by up to about 100 ps; the ECO's hold
  judge and sign-off read them one corner a session.
- A mutant of the dispatch's `last_lane` (its third candidate only)
  survives the top bench, which checks the lane order at the ports; the
  candidate is reached only when every lane is full.
- Flat timing's fault entry cannot pass while the script fails on the real
  layouts.
