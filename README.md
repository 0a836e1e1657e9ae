# Fanworm-LZM

Fanworm-LZM is the LZ77 match finder of a storage compression accelerator, built in ASAP7 for 1.1 GHz.
One 256-bit AXI4-Stream beat per cycle is steered by TDEST to one of four engines. Each engine hashes
every byte position into a dictionary of eight banks held twice in 1R1W 128x64 register files, turns the
candidates into matches of three to six bytes within 32 KB, and returns one 128-bit token word per input
qword on its own valid/ready stream. The block sustains 32 bytes per cycle. The engine `lzm_engine` is a
hardened partition placed four times under `lzm_top`, with 80 register file macros in all.

![lzm_engine routed](runs/lzm_engine_routed.png)

The routed engine (run record Engine routed): sixteen register files in two rows of four bank pairs, each pair
facing its 25 um channel, with a 9.6 um passage between the rows that carries the east-west crossbar wires.

## Targets and results

The RTL, model, bench and CI figures come from commit `ca2eef5` and its CI run on a clean checkout. The
routed engine figures come from the runs in the record Engine routed, made with the scripts of that commit,
and from the whole `signoff` run of the engine on that database. Paths that touch the register files rest on
their typical-only view, so those timing figures are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Engine throughput (bench, at the token port) | at least 8 bytes per cycle | 8.0 | engine bench `workload` |
| Engine latency (bench) | at most 13 cycles | 9 | engine bench `workload` |
| Top throughput (bench, at the token ports) | at least 32 bytes per cycle | 32.0 | top bench `workload` |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI, `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI, `signoff --only mutants` |
| Line and branch coverage | 90% (from RTL freeze) | 100% at both levels | CI, `signoff --only coverage` |
| Engine cells | about 28,000 (ceiling 56,000) | 27,608 synthesised; 35,129 routed without taps and fill (3,863 taps) | Engine routed |
| Top cells of its own | about 15,000 (ceiling 30,000) | 14,577 synthesised; not routed | top synthesis of this commit |
| Engine setup, routed, SS | 0 ps | -7.2 ps, 2 endpoints | `signoff` whole on the engine |
| Engine hold, routed, FF | 0 ps | -8.4 ps, 12 scan-input endpoints | `signoff` whole on the engine |
| Engine utilization, routed | 46% | 49.2% (within the 4-point tolerance) | `scripts/check_utilization.tcl` |
| Engine clock skew | at most 100 ps | 120 to 126 ps with derates (global routes) | Engine routed |
| Engine clock-pin slew at TT | at most 60 ps | 80.9 ps at 15 of 4,837 pins | `signoff` whole on the engine |
| Engine IR drop | at most 0.5% | 1.75% VDD, 1.84% VSS | `signoff` whole on the engine |
| Engine DRC, LVS, routing | clean | pass (LVS traces metal and vias, since the kit has no deck) | `signoff` whole on the engine |
| Manufacturability rules (a) / (b) / (c), engine | 0 / 0 / 0 | 914 / 0 / 0 | `scripts/check_rules.tcl` on the routed engine |
| SLVT share | at most 25% of cells | 6.8% engine (routed) | `scripts/check_vt_mix.tcl` |
| Top outline | about 5:1 (4.7 to 5.3) | 810.0 x 167.9 um, 4.82:1 | Top first placement |
| Channels between engines | at most 12 um | 10.4 um | Top first placement |
| Top timing, IR drop, DRC, LVS, flat timing | statement of work | not routed yet | Top first clock tree and routing |

## Status

The design is at full size and is **not signed off**. The engine is routed to GDS with no router marker and
has had a whole `signoff` run, whose verdict is SIGNOFF FAIL on setup and hold by under 9 ps, clock-pin slew,
slew on the scan enable tree, and IR drop. The top has a clock tree but does not route yet: its global routes
leave the statistics and scan wires across the 810 um strip far too slow, and the router overflows when the
clock nets into the engines are held to M6 and M7. Every open item stands in `signoff/pending` with its
figure. Of the project's own checks, the scan shift simulation passes through the four chains of the routed
engine, utilization and the Vt mix pass, the four-state simulation passes in CI, and the rule check fails on
rule (a) (914 clock wire segments below M5 near their pins). Flat timing across the hierarchy has not run,
because it needs the routed top. The RTL is frozen (below).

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
| `make lzm_engine-route lzm_engine-final lzm_engine-gds lzm_engine-abstract` | the engine through the clock tree, global routing with repair, detailed routing and fill, extraction, GDS and its views for the top |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` whole on each level and every own check, and lists each step's status (hours) |
| `make handoff` | gathers GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make check-scan-shift` | the scan shift simulation through every chain of both levels (about eight minutes; `make check-scan-shift-cases` shows it failing on its bad cases) |
| `python3 model/gen_cases.py` | writes the bench cases in `tests/cases/` from the reference model |
| `signoff run signoff/lzm_engine.toml` | sign-off of a level (the engine before the top) |

`build/` may be a link to a cache folder. Documents are in `doc/`: the specification (`plan.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the flow (`flow.rst`). Run
records are in `runs/`.
