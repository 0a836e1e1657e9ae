# Fanworm-LZM

Fanworm-LZM is the LZ77 match finder of a storage compression accelerator, built in ASAP7 for 1.1 GHz.
One 256-bit AXI4-Stream beat per cycle is steered by TDEST to one of four engines. Each engine hashes
every byte position into a dictionary of eight banks held twice in 1R1W 128x64 register files, turns the
candidates into matches of three to six bytes within 32 KB, and returns one 128-bit token word per input
qword on its own valid/ready stream. The block sustains 32 bytes per cycle. The engine `lzm_engine` is a
hardened partition placed four times under `lzm_top`, with 80 register file macros in all.

![lzm_top routed](runs/lzm_top_routed.png)

The routed top (run record Top routed): four engines in a row over the south band, which holds the input
steering, the sixteen staging register files and their control; the token skid buffers sit in the north band under the
token pins, and the AXI4-Lite registers and scan pins on the west edge. The routed engine is pictured in
`runs/lzm_engine_routed.png` (record Engine routed).

## Targets and results

The RTL, model, bench and CI figures come from commit `0711654` and its CI run on a clean checkout (the RTL has
not changed since commit `ca2eef5`). The engine's routed figures come from its build of record (record Engine
routed, flow scripts of commit `c9952bd`) and its whole `signoff` run. The top's routed figures come from its second
build (record Top grid and timing ECO, flow scripts of commit `0711654`), the project's own checks on it and a
`signoff` run of every check on it, with DRC in a run of its own; the first routed top and its whole `signoff` run
are in the record Top routed.
Paths that touch the register files rest on their typical-only view, and the top reads the engines through
their timing views, so those figures are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Engine throughput (bench, at the token port) | at least 8 bytes per cycle | 8.0 | engine bench `workload` |
| Engine latency (bench) | at most 13 cycles | 9 | engine bench `workload` |
| Top throughput (bench, at the token ports) | at least 32 bytes per cycle | 32.0 | top bench `workload` |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI, `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is shown equivalent in the plan) | CI, `signoff --only mutants` |
| Line and branch coverage | 90% (from RTL freeze) | 100% at both levels | CI, `signoff --only coverage` |
| Engine cells | about 28,000 (ceiling 56,000) | 27,608 synthesised; 35,231 routed without taps and fill (3,863 taps) | Engine routed |
| Top cells of its own | about 15,000 (ceiling 30,000) | 14,577 synthesised; 30,199 routed without taps and fill (9,964 taps) | Top grid and timing ECO |
| Engine setup, routed, SS | 0 ps | +7.4 ps after the ECO | `signoff` whole on the engine |
| Engine hold, routed, FF | 0 ps | +6.8 ps after the ECO | `signoff` whole on the engine |
| Engine utilization, routed | 46% | 49.2% (within the 4-point tolerance) | `scripts/check_utilization.tcl` |
| Engine clock skew | at most 100 ps | 120 to 126 ps with derates (global routes) | Engine routed |
| Engine clock-pin slew at TT | at most 60 ps | 80.9 ps at 15 of 4,837 pins | `signoff` whole on the engine |
| Engine slew, scan enable tree | at most 0.32 ns | 0.357 ns at 10 to 23 pins a corner | `signoff` whole on the engine |
| Engine IR drop | at most 0.5% | 1.75% VDD, 1.84% VSS | `signoff` whole on the engine |
| Engine DRC, LVS, routing | clean | pass (LVS traces metal and vias, since the kit has no deck) | `signoff` whole on the engine |
| Manufacturability rules (a) / (b) / (c), engine | 0 / 0 / 0 | 914 / 0 / 0 | `scripts/check_rules.tcl` on the routed engine |
| SLVT share | at most 25% of cells | 6.8% engine, 4.0% top (routed) | `scripts/check_vt_mix.tcl` |
| Top setup / hold after the ECO, extracted (engines from their views) | 0 ps | -41.6 ps at SS / -68.2 ps at FF | `flow/eco.tcl` on the routed top |
| Flat setup / hold across the hierarchy | 0 ps | -53.9 ps at SS / -54.3 ps at FF | `scripts/check_flat_timing.tcl` |
| Clock skew across the hierarchy | at most 100 ps | up to 458.2 ps (`clk`, SS) | `scripts/check_flat_timing.tcl` |
| Manufacturability rules (a) / (b) / (c), top | 0 / 0 / 0 | 116 / 0 / 0 | `scripts/check_rules.tcl` on the routed top |
| Scan shift through every chain | all chains | 24 of 24 | `scripts/check_scan_shift.sh` on both routed levels |
| Top setup / hold, routed (`signoff` slack) | 0 ps | -47.9 ps at SS (5 endpoints) / -65.7 ps at FF (3 endpoints); first build -19.3 / -101.5 ps (673 endpoints) | `signoff` on the top's second build |
| Top DRC, LVS, routing | clean | DRC 731 markers in 3 rules (M9.W.5, M7.S.2, V7.M7.EN.1; first build 42 of V7.M7.EN.1); LVS and routing pass | `signoff` on both top builds |
| Top IR drop | at most 2.5% | 3.75% VDD, 3.03% VSS (first build 28.7%, 18.9%) | `signoff` on the top's second build |
| Top clock-pin slew at TT / port skew | at most 60 ps / 45.5 ps | pass / 103.1 ps at SS (first build 77.9 ps at 25 pins / 72.7 ps) | `signoff` on the top's second build |
| Top slew, capacitance, fanout | at most 0.32 ns slew | 0.418 ns at one leaf buffer input | `signoff` on the top's second build |
| Top outline | about 5:1 (4.7 to 5.3) | 810.0 x 167.9 um, 4.82:1 | Top first placement |
| Channels between engines | at most 12 um | 10.4 um | Top first placement |

## Status

The design is at full size and is **not signed off**. Both levels are routed to GDS with no router marker.
`signoff` has run whole on both levels (both modes, every corner; figures in `runs/signoff.csv`), and every check
again on the top's second build.

- Engine: SIGNOFF OPEN after its timing ECO. Setup and hold are met (+7.4 ps at SS, +6.8 ps at FF); open are
  clock-pin slew (80.9 ps against 60 at 15 pins), slew on the scan enable tree (0.357 ns against 0.32) and IR
  drop (1.75% and 1.84% against 0.5%). Studies on its routed database put its drop at 0.66% with M5 straps
  every 2.7 um and M6 straps every 5.4 um, which also routed globally without overflow (record Top grid and
  timing ECO); that grid is the engine's next build.
- Top, second build (record Top grid and timing ECO): the new grid, leaf buffers behind clock gates and on
  `axil_clk`, and the timing ECO (1,359 hold buffers). Passed: clock-pin slew, scan shift through all 24
  chains, and the checks that passed before. Failed: electrical (0.418 ns of slew against 0.32 at one far leaf
  buffer's input). Open: slack (setup -47.9 ps at SS on the skid clock gate enable from `tok0_ready`, 5
  endpoints; hold -65.7 ps at FF from `tok0_ready`, 3 endpoints), port skew (103.1 ps against 45.5), IR
  drop (3.75% VDD, 3.03% VSS against 2.5%, from 28.7% and 18.9%), equivalence and RTL on the engines'
  rewired scan inputs, and levels; verdict SIGNOFF FAIL on electrical. DRC, run apart, fails on the new grid:
  M9 straps over the deck's 2 um width limit (31 markers) and the ends of the M7 straps over the engines
  (M7.S.2 574, V7.M7.EN.1 126).
- Top, first build: SIGNOFF FAIL, 22 checks passed; DRC failed on 42 markers of V7.M7.EN.1 where the M7
  straps end under an M8 strap at the core's top edge, which the second build's grid avoids; its hold was
  -101.5 ps at FF (record Top routed).
- The top's clock tree is the main open item: it is balanced on placement estimates, and its routed leaf nets
  over the engines leave clocks up to 180 ps apart (flat skew up to 458.2 ps). A second balance on the global
  routes did not converge, since routing a long leaf net again moved its delay by 100 to 300 ps. The clock
  gates of the token skid buffers are clocked about 270 ps before their registers, which is the setup miss.
- Where `signoff` cannot serve the design: its equivalence and RTL checks compare the engines' scan inputs as
  macro inputs, and `[[inserted]]` takes ports only, so the 12 scan inputs of engines 1 to 3, which the top's
  chains now reach through top flops, stand as `tool:` rows in `signoff/pending`; the scan shift simulation
  through those chains stands in for them.

Every open item stands in `signoff/pending` with its figure. Of the project's own checks, the four-state
simulation passes in CI; on the routed databases the Vt mix and utilization pass at both levels, the scan shift
passes 23 of 24 chains, flat timing fails at both corners, and the rule check fails rule (a) at both levels
(914 engine and 103 top clock segments below their clock layers) with rules (b) and (c) at zero.

## RTL freeze

The RTL is frozen from the commit that adds this section. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit message. The last changes before the freeze came from the
layout runs (token FIFO write enables, reset copies, the STATUS register) and from a review of the plan
(empty TLAST beats).

## Using it

The tools come with the machine: the `signoff` command (the project's sign-off, which judges what the
project builds; only a SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
Python 3.11 with `pytest` (installed by `.ci/run`). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make -j4 ci` | the test command: model tests; benches, mutants and coverage at both levels; the engine through global placement with its constraint, macro, supply and floorplan checks; both levels through detailed placement with `signoff --early`; the project's own four-state, Vt-mix, utilization and rule checks, each also run on a bad case that it must fail |
| `make` | both levels through detailed placement, with timing, density and a picture in `build/<level>/reports/` |
| `make lzm_engine-gds lzm_engine-abstract` | the engine through the clock tree, global routing with repair, detailed routing and fill, the timing ECO, extraction, GDS and its views for the top |
| `make lzm_top-gds` | the top through its clock tree, global routing with repair, the clock-net pass, detailed routing and fill, extraction and GDS (after the engine's views) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` whole on each level and every own check, and lists each step's status (hours) |
| `make handoff` | gathers GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make check-scan-shift` | the scan shift simulation through every chain of both levels (about eight minutes; `make check-scan-shift-cases` shows it failing on its bad cases) |
| `python3 model/gen_cases.py` | writes the bench cases in `tests/cases/` from the reference model |
| `signoff run signoff/lzm_engine.toml` | sign-off of a level (the engine before the top) |

`build/` may be a link to a cache folder. Documents are in `doc/`: the specification (`plan.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the flow (`flow.rst`). Run
records are in `runs/`.
