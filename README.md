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

## Status

The design is **not signed off**. The RTL was frozen at commit 9a3a012.
Two commits changed the top's RTL after it, each for a failing check:
aa8395a (a length select that synthesis and the RTL bench read differently,
an expression Icarus refused, a response register without reset) and
250a69c (the status counters register their increment, for clock gate
enables that missed setup by 102 ps). The bench, its mutants and its
coverage pass at both levels.

The lane (run 2, `build/lane2`) is routed, repaired by a scripted ECO stage
and given its LEF and Liberty views; its `signoff run` passes 26 checks,
with setup slack open (-73.9 ps), and its figures are recorded in
`runs/signoff.csv`. The top's run 8 (commit 45bf5de, RTL of 250a69c) places
at -3.6 ps, inside the placement goal, and is routed with one spacing marker
left; the record is runs/2026-12-26-top-run8.rst. The shorter revision's
run 8 was stopped in its global route's hold repair, so its layout is still
that of run 7 (netlist of 9a3a012). `make signoff` has not yet run as one
command.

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
| top placed WNS at SS, func | at least -44 ps | -3.6 ps (TNS -0.01 ns), `u_parse.offset` into `u_parse.sample_tail` | placement run 8, runs/2026-12-26-top-run8.rst |
| lane routed setup / hold | 0 / 0 | **-73.9 ps** (miss) / +7.1 ps at FF | runs/2026-12-26-lane-eco.rst |
| lane utilization, final | 53% within 2 points | 54.4% | `scripts/utilization.tcl` on build/lane2 |
| SLVT share | at most 25% | lane 24.9% (routed), top 8.4% (final, run 8) | `scripts/slvt_share.tcl` on both final layouts |
| top clock tree, setup at SS / hold at FF | 0 / 0 | -16.3 ps / **-264.7 ps** (ctl_clk group; -12.0 ps for clk) on placement parasitics | run 8, runs/2026-12-26-top-run8.rst |
| top global route | no overflow | 0 gcells after 6 iterations; setup -50.6 ps at SS, hold -124.3 ps at FF on the guides | run 8, runs/2026-12-26-top-run8.rst |
| top outline, base / short | about 2:1 | 463.968 x 244.080 um (1.90:1) / 463.968 x 214.790 um (2.16:1) | runs/2026-12-26-outline.rst |
| top channels | at most 12 um | 11.664 um | runs/2026-12-25-top-floorplan.rst |
| lane static IR drop | 1% (lane share) | 0.16% | lane sign-off run |
| top routed setup at SS / hold at FF | 0 / 0 | **-71.9 ps / -27.1 ps** (miss; `out_tready` into the egress valid, `rst_n` into the AXI4-Lite readies) | sign-off run of run 8 |
| top DRC / LVS | clean | DRC and LVS pass; 1 M4 spacing marker at the window memories in the routing check | sign-off run of run 8 |
| top static IR drop | 1% (top share) | **1.76%** VDD / 1.68% VSS (miss) | sign-off run of run 8 |
| combined static IR drop | 2% | 1.92% VDD / 1.80% VSS (lane 0.16%, top 1.76%) | `scripts/ir_combined.py` on the sign-off runs of build/lane2 and run 8 |
| top clock pin slew at TT | at most 60 ps | passes (59.5 ps worst in the flow's final report) | sign-off run of run 8 |
| top port register skew | 5% of the period (44.4 ps) | **61.8 ps** at SS (miss; 171 of 772 port registers) | sign-off run of run 8 |
| flat timing, both levels | 0 / 0 | **-73.9 ps** setup at SS (the lane's path), **-33.7 ps** hold at FF in func, **-135.3 ps** in shift | `scripts/flat_timing` on run 8 and build/lane2 |
| idle power | at most 15% | 4.37% (estimate: activity from an RTL run of the bench) | `scripts/idle_power` on run 8 and build/lane2 |
| scan shift through all chains | no broken or inverted bit | **fails** on run 8's final top (chains split at the `scan_out` nets); passes on its global placement with commit 6d3ffb0 | `scripts/scan_shift_sim` |
| four-state reset | no control output unknown after reset | passes on the RTL and on both synthesized netlists (250a69c) | `scripts/four_state_sim` |
| top gate-level simulation, equivalence, LVS | pass | pass on run 8 | sign-off run of run 8 |
| shorter revision pins | unchanged W/E/S, AXI4-Lite x and order | 442 pin boxes match (base of run 8, shorter revision of run 7) | `make check-pins` on both final layouts |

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
A run from a fresh clone with an empty HOME passed its 8 steps in 13
minutes on this machine (commit 6d3ffb0).
Every target takes `LANE_OUT` and `TOP_OUT`; the results in this README come
from `LANE_OUT=build/lane2`, the lane's second run. Other targets:

| Target | Action |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make vectors` | regenerate `tests/cases/` from the reference model |
| `make model` | run the Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis |
| `make lane-route`, `make lane-final`, `make lane-views` | lane clock tree, routing, ECO stage, fill, GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, with the lane's views; `top-route` ends with the ECO stage on the detailed route |
| `make top-views` | the top's Liberty views at SS, TT and FF, each in a session of its own, and its LEF abstract |
| `make top-short-place`, `make top-short-cts`, `make top-short-route`, `make top-short` | the shorter revision's stages, from the base floorplan, in `build/rxdec_top_short` |
| `make signoff-top-short`, `make check-pins` | `signoff run` on the shorter revision, and the comparison of both revisions' pins on their final layouts |
| `make signoff` | both levels from a clean checkout to GDS with `signoff run` on each, then the own checks: floorplan, SLVT share, lane utilization, scan shift through every chain, four-state reset, flat timing, idle power and combined IR drop; the last line counts the steps that passed and failed. It has not run as one command to its end; its steps were run one by one on the final layouts (runs/2026-12-26-top-run8.rst, section 10). `SIGNOFF_RECORD=--record` writes the figures into `runs/signoff.csv`. |
| `make check-flat-timing-trial`, `make check-idle-power-trial` | the two scripts on the placed top; they never print PASS |

`build/` holds every result and is not committed.

## Open items

Each item below is also listed, with its figure, in `tb/pending`.

- The top's sign-off run on run 8 passes gatesim, equivalence, the RTL
  comparison, LVS, DRC and crossings, which failed or were not reached on
  run 7. It fails structure: the lanes' `scan_out` nets kept the ports'
  names after the ports moved to the last top flops, so the written netlist
  has two drivers on `scan_out[0..7]`, and the own scan shift check fails
  there too. Commit 6d3ffb0 renames the net; it is not yet in a layout.
- Setup misses by 71.9 ps at SS (`out_tready` into the egress valid) and
  hold by 27.1 ps at FF (`rst_n` into the AXI4-Lite readies). The control
  clock arrives about 90 ps after the core clock, because the divider
  gate's driver stood 370 um from the gate and the tree script split that
  net with a part buffer of 218 ps; that buffer is also the electrical
  check's one slew miss. Port register skew is 61.8 ps against 44.4 ps.
- The lane's ECO stage, run on the top's detailed route, repaired setup to
  -2.7 ps but left every net of its new cells without a route, so the top
  has no ECO stage; the cause is not found.
- One M4 spacing marker is left at the window memories after they were set
  one row apart (three in run 7).
- The top's static drop (1.76% in run 7) exceeds its 1% share; the grid has
  not been changed.
- The shorter revision's run 8 was stopped in its global route's hold
  repair, so its layout and sign-off are still run 7's (netlist of
  9a3a012). Its placement showed that `rst_n` could be buffered as one tree
  through the north-west corner (-181.6 ps); a branch per group of loads
  met timing in a trial and is not in the flow.
- The routed lane misses setup by 73.9 ps after its ECO stage, so the lane
  is OPEN and the top's levels check fails with it.
- `make signoff` has not run as one command to its end. Its steps were run
  one by one on the final layouts of run 8 and build/lane2 (run record,
  section 10).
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
