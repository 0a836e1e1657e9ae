# Fanworm-LZM

Fanworm-LZM is the LZ77 match finder of a storage compression accelerator, built in ASAP7 for 1.1 GHz.
One 256-bit AXI4-Stream beat per cycle is steered by TDEST to one of four engines. Each engine hashes
every byte position into a dictionary of eight banks held twice in 1R1W 128x64 register files, turns the
candidates into matches of three to six bytes within 32 KB, and returns one 128-bit token word per input
qword on its own valid/ready stream. The block sustains 32 bytes per cycle. The engine `lzm_engine` is a
hardened partition placed four times under `lzm_top`, with 80 register file macros in all.

![lzm_top routed](runs/lzm_top_routed.png)

The routed top of build D, the run of record (run record Sign-off on the trunk cell fix): four engines in a row over the
south band, which holds the input steering, the sixteen staging register files and their control; the token skid
buffers sit in the north band under the token pins, and the AXI4-Lite registers and scan pins on the west edge. The
routed engine is pictured in `runs/lzm_engine_routed.png` (same record).

## Targets and results

The figures below come from build D (run record Sign-off on the trunk cell fix): `make signoff` on commit `5b46a14`
from a new clone into an empty build folder gave SIGNOFF PASS on the engine (29 checks) and SIGNOFF FAIL on the top
(29 checks pass, `electrical` fails on slew; see Status). The bench, mutant and coverage figures come from the same
`signoff` runs. Paths that touch the register files rest on their typical-only view, so those figures and the power
are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Engine throughput (bench, at the token port) | at least 8 bytes per cycle | 8.0 | engine `signoff` bench |
| Engine latency (bench) | at most 13 cycles | 9 | engine `signoff` bench |
| Top throughput (bench, at the token ports) | at least 32 bytes per cycle | 32.0 | top `signoff` bench |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor explained in the specification) | engine `signoff` mutants |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control (survivors explained in the specification) | top `signoff` mutants |
| Line and branch coverage | 90% (from RTL freeze) | 100% at both levels | `signoff` coverage |
| Engine cells | about 28,000 (ceiling 56,000) | 27,608 synthesised; 34,226 placed and routed without taps and fill (3,863 taps) | `signoff` size, `scripts/check_vt_mix.tcl` |
| Top cells of its own | about 15,000 (ceiling 30,000) | 16,963 synthesised; 27,474 placed and routed without taps and fill (10,242 taps) | `signoff` size, `scripts/check_vt_mix.tcl` |
| Engine setup / hold, routed | 0 ps | +9.5 ps at SS / +8.0 ps at FF | engine `signoff` slack |
| Top setup / hold, routed (engines through their views) | 0 ps | +17.8 ps at SS / +13.6 ps at FF | top `signoff` slack |
| Flat setup / hold across the hierarchy | 0 ps | +10.0 ps at SS / +8.0 ps at FF (hold +23.8 ps at SS, setup +146.4 ps at FF) | `scripts/check_flat_timing.tcl` |
| Clock skew across the hierarchy | at most 100 ps | `clk` 80.6 ps at SS, 67.3 ps at FF; `axil_clk` 75.4 / 13.3 ps | `scripts/check_flat_timing.tcl` |
| Engine clock skew | about 40 ps inside the engine (plan) | 56.7 ps (`signoff` clocks, SS); port skew 42.5 ps against 45.45 ps | engine `signoff` clocks |
| Top port skew | 45.45 ps (`clk`), 90.9 ps (`axil_clk`) | 18.1 ps / 64.1 ps at SS | top `signoff` clocks |
| Clock arrival at the registers, SS / TT / FF | (for the chip's tree) | engine 292.8 / 212.3 / 167.2 ps; top `clk` 477.6 / 365.1 / 300.0 ps | `signoff` clocks |
| Clock-pin slew at TT | at most 60 ps | engine 52.1 ps, top 47.6 ps | `signoff` clocks |
| Slew, every pin | at most 0.32 ns (60 ps at the engine inputs, the views' limit) | engine pass (worst 0.3169 ns at SS); top fails: `net6675`, 58 pins over at SS, worst 0.346 ns at SS and 0.355 ns at FF (listed in `signoff/pending`); worst engine input 59.2 ps at SS | `signoff` electrical |
| Engine IR drop | at most 0.5% | 0.370% VDD, 0.385% VSS | engine `signoff` ir |
| Top IR drop | at most 2.5% | 2.22% VDD, 2.40% VSS (16.8 mV), each engine fed at its 19 M6 pins | top `signoff` ir |
| Top drop, engines fed along their pins (own check) | at most 2.5% | 1.53% VDD, 1.74% VSS (12.16 mV), with `signoff`'s power | `scripts/check_top_drop.tcl` |
| DRC, LVS, routing | clean | pass at both levels (DRC 0 beyond the stock rules in 44 of 220 engine windows and 289 of 1,445 top windows; LVS traces metal and vias, since the kit has no deck) | `signoff` drc, lvs, routing |
| Power at TT | (estimate) | engine 151.1 mW, top 747.0 mW (730.0 mW in the macros) | `signoff` power |
| Manufacturability rules (a) / (b) / (c) | 0 / 0 / 0 | 0 / 0 / 0 at both levels | `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | engine 6.8%, top 10.0% | `scripts/check_vt_mix.tcl` |
| Engine utilization, routed | 46%, one point either way | 47.0% | `scripts/check_utilization.tcl` |
| Engine die area | 20,300 to 22,000 um2 | 21,033 um2 (198.72 x 105.84 um) | `signoff` goals |
| Top die area | at most 148,000 um2 | 141,835 um2 (844.56 x 167.94 um, 5.03:1) | `signoff` goals |
| Channels between engines | at most 12 um | 10.368 um | `scripts/check_utilization.tcl` |
| Scan shift through every chain | all chains | 24 of 24: the top's 20 (2,994 scan flops) and the engine's 4 (4,837) | `scripts/check_scan_shift.sh` |

## Status

The design is not signed off. In `make signoff` on commit `5b46a14` from a new clone into an empty build folder
(build D, run record Sign-off on the trunk cell fix) the engine gives SIGNOFF PASS and the top SIGNOFF FAIL: 29 of
its checks pass and `electrical` fails on slew. One net, `net6675` (a BUFx10 placement buffer with 152 loads in the
south band under engine 3), reads up to 0.346 ns at SS and 0.355 ns at FF against 0.32 ns, at 58 and 70 pins. The
cause lies in the ECO that both levels run: it routes every signal net again and reads no slew on the routes that
it makes, while its slew repair read the route stage's routes, on which the net reads 250.8 ps. The engine passes
on the same ECO with 3.1 ps of slew to spare (0.3169 ns). The item stands in `signoff/pending` until the ECO reads
the slews of its own routes and the design is built and signed off again.

On the same build the top's `drc` (no M5.S.1 or M3.S.6 marker, in a draw of windows that includes the places of the
earlier markers) and `routing` (0 violations) pass, and every own check of the run passes.

Build D's engine repeats build B's (the same `signoff` figures and the same layout picture), but build D's top routes
differ from build B's from the route stage on, with the same stage inputs and thread counts on another machine; the
cause is not known.

Release 1.0 (commit `676429d`, run record Release 1.0) is the last release. Build D is not a release: `signoff`
has not run on it with `--release` or `--record`, and its figures are not in `runs/signoff.csv`.

Also open: paths through the register files, the power and the drop rest on the register files' typical-only
views.

## RTL freeze

The RTL is frozen from the commit that adds this section. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit message. The last changes before the freeze came from the
layout runs (token FIFO write enables, reset copies, the STATUS register) and from a review of the plan
(empty TLAST beats). Since the freeze the top has changed for timing reports only: the skid buffers' write
enables, the scan pipeline stages, and the statistics clear and read registers beside each engine.

## Using it

The tools come with the machine: the `signoff` command (the project's sign-off, which judges what the
project builds; only a SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
Python 3.11 with `pytest` (installed by `.ci/run`). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make -j4 ci` | the test command: model tests; benches, mutants and coverage at both levels; the engine through global placement with its constraint, macro, supply and floorplan checks; both levels through detailed placement with `signoff --early`; the project's own four-state, Vt-mix, utilization and rule checks, each also run on a bad case that it must fail |
| `make` | both levels through detailed placement, with timing, density and a picture in `build/<level>/reports/` |
| `make lzm_engine-gds lzm_engine-abstract` | the engine through the clock tree, global routing with repair, detailed routing and fill, the timing ECO and its Vt swaps, extraction, GDS and its views for the top |
| `make lzm_top-gds` | the top through its clock tree, global routing with repair, the clock-net pass, detailed routing and fill, the timing ECO and its Vt swaps, extraction and GDS (after the engine's views) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` whole on each level and every own check, and lists each step's status (hours) |
| `make handoff` | gathers GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/`, with constraints of each mode and corner whose port delays are numbers |
| `make handoff-timing` | times each level with its hand-off constraints alone, one mode and corner a session |
| `make check-scan-shift` | the scan shift simulation through every chain of both levels (about eight minutes; `make check-scan-shift-cases` shows it failing on its bad cases) |
| `make check-top-drop` | the top's static drop with each engine's current fed along its pins, from the top's routed database and the power of both levels' `signoff` runs; `signoff` ir feeds each engine at the middles of its pins instead (see Status) |
| `python3 model/gen_cases.py` | writes the bench cases in `tests/cases/` from the reference model |
| `signoff run signoff/lzm_engine.toml` | sign-off of a level (the engine before the top) |

`build/` may be a link to a cache folder. Documents are in `doc/`: the specification (`plan.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the flow (`flow.rst`). Run
records are in `runs/`.
