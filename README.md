# Kariba-RXDEC

Kariba-RXDEC is an inline receive decryptor for QUIC short-header packets and
DTLS 1.3 records, built for ASAP7 at 1.125 GHz. The top level `rxdec_top`
parses each datagram, removes header protection, expands the packet number and
checks a 128-bit replay window, and four hardened lane partitions
`rxdec_lane` run AES-128-GCM or AES-256-GCM on the packets. Records leave in
arrival order on a 128-bit AXI4-Stream, and flows are installed over
AXI4-Lite. The specification is in [doc/spec.rst](doc/spec.rst) and
[doc/interface.rst](doc/interface.rst).

![Top after placement: flow memories under the north strip, number and window memories in the west third, four lanes in a row, merge in the east column](runs/rxdec_top_place.png)

![Top of run 9 after routing and fill: window memories a row apart, lanes with their channels](runs/rxdec_top_route.png)

## Status

The design is **not signed off**. The RTL was frozen at commit 9a3a012.
Two commits changed the top's RTL after it, each for a failing check:
aa8395a (a length select that synthesis and the RTL bench read differently,
an expression Icarus refused, a response register without reset) and
250a69c (the status counters register their increment, for clock gate
enables that missed setup by 102 ps). The bench, its mutants and its
coverage pass at both levels.

`make signoff` ran once as one command to its end on commit 77fd586
(runs/2026-12-26-top-run9.rst, section 9). The lane (run 2,
`build/lane2`) is SIGNOFF OPEN with setup slack alone open (-73.9 ps). The
top's run 9 is SIGNOFF OPEN: 24 checks pass, among them structure, routing,
DRC, LVS, equivalence and gate-level simulation, and ir, slack (setup
-18.8 ps at SS in func; hold -3.4 ps at FF in shift), clocks (port register
skew 64.8 ps at SS), electrical (5 slew pins) and levels (the lane) are
open. The shorter revision has no layout in run 9: its global route stopped
on a tree that read -600 ps of hold on the guides, after its rows in the
lane channels were restored.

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
| mutants, top (all / control) | 85% / 70% | 90% / 90% | `make ci` from a fresh clone of commit dc39c82 |
| mutants, lane (all / control) | 85% / 70% | 90% / 95% | `make ci` from a fresh clone of commit dc39c82 |
| coverage, top (lines / branches) | 90% / 90% | 99.14% / 98.57% | `make ci` from a fresh clone of commit dc39c82 |
| coverage, lane (lines / branches) | 90% / 90% | 97.95% / 97.62% | `make ci` from a fresh clone of commit dc39c82 |
| lane cells (synthesis, `SBOX_COUNT` 16) | 44,000 planned limit | 27,537 | lane sign-off run, build/lane2 |
| top cells (synthesis) | 36,000 planned, 54,000 size check | 53,316 | synthesis of 250a69c (run 8) |
| lane placed WNS at SS | at least -44 ps | -10.2 ps | runs/2026-12-26-lane-eco.rst |
| top placed WNS at SS, func | at least -44 ps | -9.9 ps (TNS -0.02 ns) | placement run 9, runs/2026-12-26-top-run9.rst |
| lane routed setup / hold | 0 / 0 | **-73.9 ps** (miss) / +7.1 ps at FF | runs/2026-12-26-lane-eco.rst |
| lane utilization, final | 53% within 2 points | 54.4% | `scripts/utilization.tcl` on build/lane2 |
| SLVT share | at most 25% | lane 24.9% (routed), top 3.5% (final, run 9) | `scripts/slvt_share.tcl` on both final layouts, `make signoff` of 77fd586 |
| top clock tree, setup at SS / hold at FF | 0 / 0 | -86.3 ps (ctl_clk, the timer's mixed corners) / -6.4 ps on placement parasitics | run 9, runs/2026-12-26-top-run9.rst |
| top global route | no overflow | 0 gcells after 5 iterations; setup -45.3 ps at SS, hold -1.4 ps at FF on the guides | run 9, runs/2026-12-26-top-run9.rst |
| top outline, base / short | about 2:1 | 463.968 x 244.080 um (1.90:1) / 463.968 x 214.790 um (2.16:1) | runs/2026-12-26-outline.rst |
| top channels | at most 12 um | 11.664 um | runs/2026-12-25-top-floorplan.rst |
| lane static IR drop | 1% (lane share) | 0.16% | lane sign-off run |
| top routed setup at SS / hold | 0 / 0 | **-18.8 ps** in func (miss; `fm_config_n[1]_reg` into `u_parse.head_bytes[3]_reg`, 22 endpoints) / passes in func at every corner, **-3.4 ps** at FF in shift (14 AXI4-Lite input endpoints) | sign-off run of run 9 (`make signoff`, 77fd586) |
| top DRC / LVS / routing | clean | all three pass; no marker | sign-off run of run 9 |
| top static IR drop | 1% (top share) | **1.76%** VDD / 1.68% VSS (miss) | sign-off run of run 9 (grid unchanged since run 7) |
| combined static IR drop | 2% | 1.92% VDD / 1.80% VSS (lane 0.16%, top 1.76%) | `scripts/ir_combined.py` on the sign-off runs of build/lane2 and run 9 |
| top clock pin slew at TT | at most 60 ps | passes (59.8 ps) | sign-off run of run 9 |
| top port register skew | 5% of the period (44.4 ps) | **64.8 ps** at SS (miss; 33 of 772 port registers; TT and FF pass) | sign-off run of run 9 |
| flat timing, both levels | 0 / 0 | **-73.9 ps** setup at SS (the lane's path); hold passes in func (1.8 ps at FF), **-6.0 ps** at FF in shift | `scripts/flat_timing` on run 9 and build/lane2 |
| idle power | at most 15% | 4.18% (estimate: activity from an RTL run of the bench) | `scripts/idle_power` on run 9 and build/lane2 |
| scan shift through all chains | no broken or inverted bit | passes on both final layouts (top: 8 chains of 2,946 flops, 1,708 in the lanes) | `scripts/scan_shift_sim` on run 9 and build/lane2 |
| four-state reset | no control output unknown after reset | passes on the RTL and on both synthesized netlists (250a69c) | `scripts/four_state_sim` |
| top gate-level simulation, equivalence, structure, LVS | pass | pass on run 9 | sign-off run of run 9 |
| shorter revision pins | unchanged W/E/S, AXI4-Lite x and order | **not judged** in run 9: the shorter revision has no final layout (442 pin boxes matched between run 8's base and run 7's shorter revision) | `make check-pins` |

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
minutes on this machine (commit 77fd586).
Every target takes `LANE_OUT` and `TOP_OUT`; the results in this README come
from `LANE_OUT=build/lane2`, the lane's second run. Other targets:

| Target | Action |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make vectors` | regenerate `tests/cases/` from the reference model |
| `make model` | run the Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis |
| `make lane-route`, `make lane-final`, `make lane-views` | lane clock tree, routing, ECO stage, fill, GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, with the lane's views; `top-route` routes into `route/`, then runs the ECO on its extracted wires and routes the changed nets in a session of their own |
| `make top-views` | the top's Liberty views at SS, TT and FF, each in a session of its own, and its LEF abstract |
| `make top-short-place`, `make top-short-cts`, `make top-short-route`, `make top-short` | the shorter revision's stages, from the base floorplan, in `build/rxdec_top_short` |
| `make signoff-top-short`, `make check-pins` | `signoff run` on the shorter revision, and the comparison of both revisions' pins on their final layouts |
| `make signoff` | both levels from a clean checkout to GDS with `signoff run` on each, then the own checks: floorplan, SLVT share, lane utilization, scan shift through every chain, four-state reset, flat timing, idle power and combined IR drop, and last the shorter revision and its pin comparison; the last line counts the steps that passed and failed. It ran once to its end on commit 77fd586 (runs/2026-12-26-top-run9.rst, section 9). `SIGNOFF_RECORD=--record` writes the figures into `runs/signoff.csv`. |
| `make check-flat-timing-trial`, `make check-idle-power-trial` | the two scripts on the placed top; they never print PASS |

`build/` holds every result and is not committed.

## Open items

Each item below is also listed, with its figure, in `tb/pending`.

- The top's setup misses by 18.8 ps at SS in func (22 endpoints, from
  `fm_config_n[1]_reg`), where the ECO's setup rounds stopped. Hold passes
  in func at every corner, but misses by up to 3.4 ps at FF in shift on 14
  AXI4-Lite input endpoints, since the ECO's single-corner hold judge reads
  only the flow SDC; flat timing shows the same miss (-6.0 ps).
- Port register skew is 64.8 ps at SS against 44.4 ps (33 of 772 port
  registers; TT and FF pass). The late ones sit in about a dozen large
  gated groups that the tree's balance leaves about 45 ps after the mean.
- Five pins exceed the 0.32 ns slew limit at SS (the worst a scan input at
  0.363 ns); no stage after the tree repairs slew on the routed top.
- The top's static drop (1.76%) exceeds its 1% share; the grid has not been
  changed since run 7. The combined drop of both levels passes (1.92%).
- The routed lane misses setup by 73.9 ps after its ECO stage, so the lane
  is OPEN and the top's levels check is open with it.
- The shorter revision has no layout in run 9. Its rows in the lane
  channels were missing (the cause of its earlier failures, now fixed), and
  with them restored it places at -2.1 ps, but its global route reads
  -600 ps of hold on the guides without overflow, and the stage stops
  there; the nets behind it are not yet known. Its sign-off run and the
  pin comparison therefore fail in `make signoff`.
- The control clock is generated at a divider, and the flow's sessions,
  which load two corners, mix their latencies up to it (runs/2026-12-26-top-run9.rst,
  section 3). The flow's own figures on `ctl_clk` paths are therefore off
  by up to about 100 ps; the ECO judges hold one corner at a time, as
  sign-off does, but the earlier stages do not.
- The stage stamps of `build/lane2` were written again for edits to common
  scripts that do not change what the lane's stages do; the run records
  list each, with the check that backs it.
- `top_cts.tcl` repeats parts of the lane's `cts.tcl` (SRAM clock pins,
  repair, reports); the lane has not been run with the top's script.
- The dispatch's round-robin order is not observed by the top-level bench,
  so a mutant of `last_lane` survives there (the dispatch unit bench sees
  it).
- Two parser functions read module state and are correct only because their
  callers sit in `always_comb`; passing their inputs as arguments would
  remove that hazard.
