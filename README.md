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

The design is **not signed off**. The RTL was frozen at commit 9a3a012, and
commit aa8395a changed the top's RTL after it for three failing checks
(a length select that synthesis and the RTL bench read differently, an
expression Icarus refused, and a response register without reset). The
bench, its mutants and its coverage pass at both levels.

Both levels have now been taken through every stage once. The lane (run 2,
`build/lane2`) is routed, repaired by a scripted ECO stage, streamed to GDS
and given its LEF and Liberty views; its `signoff run` passes 26 checks,
with setup slack and the record open. The top (run 7, netlist of 9a3a012)
is placed at -44.8 ps, its clock tree keeps every clock pin under 60 ps of
slew, its global route ends without overflow, and it is routed, filled and
streamed to GDS with the lanes merged in. Its `signoff run` passes 18
checks and fails gatesim, equiv, rtl, structure, LVS (2 shorts), electrical,
slack, clocks, routing (three spacing markers), levels and record; each
has its cause and fix in `tb/pending`. The
shorter revision is placed and routed from the base floorplan with the same
flow, and its pins match the base's. The layout of the top predates the RTL
fix of aa8395a.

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
| top cells (synthesis) | 36,000 planned, 54,000 size check | 52,574 | trial synthesis of 9a3a012 |
| lane placed WNS at SS | at least -44 ps | -10.2 ps | runs/2026-12-26-lane-eco.rst |
| top placed WNS at SS, func | at least -44 ps | **-44.8 ps** (miss by 0.8 ps; TNS -0.12 ns), `rst_n` into the east column | placement run 7, runs/2026-12-26-top-route.rst |
| lane routed setup / hold | 0 / 0 | **-73.9 ps** (miss) / +7.1 ps at FF | runs/2026-12-26-lane-eco.rst |
| lane utilization, final | 53% within 2 points | 54.4% | `scripts/utilization.tcl` on build/lane2 |
| SLVT share | at most 25% | lane 24.9% (routed), top 9.4% (global route, run 7) | lane and top records |
| top clock tree, setup at SS / hold at FF | 0 / 0 | -70.7 ps / -15.5 ps on placement parasitics; clock pin slew at most 44.0 ps at SS | run 7, runs/2026-12-26-top-route.rst |
| top global route | no overflow | 0 gcells after 11 iterations; setup -176.3 ps at SS, hold -7.9 ps at FF on the guides | run 7, runs/2026-12-26-top-route.rst |
| top outline, base / short | about 2:1 | 463.968 x 244.080 um (1.90:1) / 463.968 x 214.790 um (2.16:1) | runs/2026-12-26-outline.rst |
| top channels | at most 12 um | 11.664 um | runs/2026-12-25-top-floorplan.rst |
| lane static IR drop | 1% (lane share) | 0.16% | lane sign-off run |
| top routed setup at SS / hold at FF | 0 / 0 | **-102.0 ps / -14.5 ps** (miss) | sign-off run of run 7 |
| top DRC / LVS | clean | DRC passes; **LVS 2 shorts** where top M5 enters the lanes' unobstructed edges; 3 M4 spacing markers at the window memories | sign-off run of run 7 |
| top static IR drop | 1% (top share) | **1.76%** VDD / 1.68% VSS (miss) | sign-off run of run 7 |
| combined static IR drop | 2% | 1.92% VDD / 1.80% VSS (lane 0.16%, top 1.76%) | `scripts/ir_combined.py` on both sign-off runs |
| top clock pin slew at TT | at most 60 ps | passes (50.6 ps at SS in the flow's timing) | sign-off run of run 7 |
| top port register skew | 5% of the period (44.4 ps) | **53.6 ps** at SS (miss; 3 of 772 port registers, `fm_key[78]_reg` the worst) | sign-off run of run 7 |
| flat timing, both levels | 0 / 0 | **-102.0 ps** setup at SS, **-16.5 ps** hold at FF | `scripts/flat_timing` on run 7 and build/lane2 |
| idle power | at most 15% | 4.19% (estimate: activity from an RTL run of the bench) | `scripts/idle_power` on run 7 and build/lane2 |
| scan shift through all chains | no broken or inverted bit | passes, 8 chains through the lanes | `scripts/scan_shift_sim` on run 7 |
| shorter revision pins | unchanged W/E/S, AXI4-Lite x and order | 442 pin boxes match | `make check-pins` on both final layouts |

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
A run from a fresh clone with an empty HOME passed its 8 steps in 17
minutes on this machine (commit da16410).
Every target takes `LANE_OUT` and `TOP_OUT`; the results in this README come
from `LANE_OUT=build/lane2`, the lane's second run. Other targets:

| Target | Action |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make vectors` | regenerate `tests/cases/` from the reference model |
| `make model` | run the Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis |
| `make lane-route`, `make lane-final`, `make lane-views` | lane clock tree, routing, ECO stage, fill, GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, with the lane's views |
| `make top-short-place`, `make top-short-cts`, `make top-short-route`, `make top-short` | the shorter revision's stages, from the base floorplan, in `build/rxdec_top_short` |
| `make signoff-top-short`, `make check-pins` | `signoff run` on the shorter revision, and the comparison of both revisions' pins on their final layouts |
| `make signoff` | both levels from a clean checkout to GDS with `signoff run` on each, then the own checks: floorplan, SLVT share, lane utilization, scan shift through every chain, four-state reset, flat timing, idle power and combined IR drop; the last line counts the steps that passed and failed. It has not run as one command to its end; its steps were run one by one on the final layouts (runs/2026-12-26-top-route.rst). |
| `make check-flat-timing-trial`, `make check-idle-power-trial` | the two scripts on the placed top; they never print PASS |

`build/` holds every result and is not committed.

## Open items

- The top's sign-off run on its final layout (placement run 7) fails; the
  checks and their causes are listed in `tb/pending` under `rxdec_top:`
  and in runs/2026-12-26-top-route.rst. The main ones:
  - Gate-level simulation of the synthesized and of the final netlist
    fails three of the bench's random cases (a packet that the RTL passes
    leaves with status HEADER), so the netlist does not yet do what the
    RTL does in those cases. The cause is being traced.
  - LVS finds two shorts where top wires enter the lanes: the lane's LEF
    abstract leaves a strip of 0.432 um on each side and about 1 um at the
    top free of its M5 obstruction, and the top's router used it. Routing
    blockages on M1 to M5 over each whole lane in the top's floorplan, or a
    fuller abstract, are the fix.
  - Equivalence fails on the lanes' scan inputs, which the RTL ties to the
    top's scan ports and the stitching moves behind top flops. Stitching
    each top chain through its lane first keeps them on the ports.
  - The router keeps three M4 spacing markers where the window memories
    abut; one grid step between the memories is the fix.
  - Setup misses at SS (-102.0 ps in the flow's timing, clock gate enables
    from `u_merge`), and hold at FF (-14.5 ps).
- The top misses its placement goal by 0.8 ps (-44.8 ps against -44 ps):
  `rst_n` enters on the south edge with half a period spent and feeds
  registers in the east column and in the north-west corner, 360 um apart
  each way. A register stage at the pin, or an earlier budget for `rst_n`,
  would remove it; neither is done.
- Clock gate enables lose the branch depth below their gates (186 ps on the
  worst), so they lead the routed top's setup misses. Cloning each gate
  next to its registers would let the tree reach gates and registers at
  the same depth.
- The four-state reset check fails: Icarus does not compile
  `rxdec_parse.sv` (an enum-typed conditional at line 1256 needs a cast),
  and on the netlist `s_axil_bresp` is unknown after reset, since the
  AXI4-Lite response registers have had no reset since commit 31c3e98.
  Both fixes change the netlist, so they wait for the next top run.
- The routed lane misses setup by 73.9 ps after its ECO stage (51.6 ps
  before it). The ECO stage's timing in the session does not predict the
  routed result, and its setup repair made the lane worse; it should be
  limited to hold repair until that is solved.
- `make signoff` has not run as one command to its end. Each of its steps
  was run on the final layouts (lane of build/lane2, top and shorter
  revision of run 7), as listed in runs/2026-12-26-top-route.rst.
- The shorter revision is placed and routed and its pins match the base's,
  but it carries the base's open items, and its own hold at SS is -41.1 ps.
- The top's own hand-off views (LEF abstract and Liberty models for chip
  integration) have no make target yet; its GDS, netlist, SPEF and SDC
  are built. `views.tcl` reads no block's Liberty, which the top needs.
- The stage stamps of `build/lane2` were written again three times for
  edits to shared scripts that do not change what the lane's stages do
  (block clock procedures, the route stage's marker setting, the flow SDC
  in the hash); the records say which. The lane has not been rebuilt with
  the current scripts.
- `top_cts.tcl` repeats parts of the lane's `cts.tcl` (SRAM clock pins,
  repair, reports); the lane has not been run with the top's script.
- The dispatch's round-robin order is not observed by the top-level bench,
  so a mutant of `last_lane` survives there (the dispatch unit bench sees
  it).
- Two parser functions read module state and are correct only because their
  callers sit in `always_comb`; passing their inputs as arguments would
  remove that hazard.
