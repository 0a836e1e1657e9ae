# Fanworm-LZM

Fanworm-LZM is the LZ77 match finder of a storage compression accelerator, built in ASAP7 for 1.1 GHz.
One 256-bit AXI4-Stream beat per cycle is steered by TDEST to one of four engines. Each engine hashes
every byte position into a dictionary of eight banks held twice in 1R1W 128x64 register files, turns the
candidates into matches of three to six bytes within 32 KB, and returns one 128-bit token word per input
qword on its own valid/ready stream. The block sustains 32 bytes per cycle. The engine `lzm_engine` is a
hardened partition placed four times under `lzm_top`, with 80 register file macros in all.

![lzm_top routed](runs/lzm_top_routed.png)

The routed top of release 1.0 (run record Release 1.0): four engines in a row over the south band, which holds the
input steering, the sixteen staging register files and their control; the token skid buffers sit in the north band
under the token pins, and the AXI4-Lite registers and scan pins on the west edge. The routed engine is pictured in
`runs/lzm_engine_routed.png` (same record).

## Targets and results

Release 1.0: both levels give SIGNOFF PASS. The engine was built by `make signoff` from a new checkout into an empty
build folder (commit `1a4f288`, flow unchanged since for the engine); the top was built again from its floorplan on
the two fixes of commits `bf32d8f` and `853cca1`, and `make signoff` on commit `853cca1` kept both levels by their
digests and ran `signoff` whole on each and every own check. The routed figures below come from those runs (record
Release 1.0); the bench, mutant and coverage figures from the same `signoff` runs, and CI passed on `853cca1`.
Paths that touch the register files rest on their typical-only view, so those figures and the power are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Engine throughput (bench, at the token port) | at least 8 bytes per cycle | 8.0 | engine `signoff` bench |
| Engine latency (bench) | at most 13 cycles | 9 | engine `signoff` bench |
| Top throughput (bench, at the token ports) | at least 32 bytes per cycle | 32.0 | top `signoff` bench |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI, `signoff` mutants |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control (survivors explained in the plan) | top `signoff` mutants |
| Line and branch coverage | 90% (from RTL freeze) | 100% at both levels | `signoff` coverage |
| Engine cells | about 28,000 (ceiling 56,000) | 27,608 synthesised; 34,164 placed and routed without taps and fill (3,863 taps) | Release 1.0 |
| Top cells of its own | about 15,000 (ceiling 30,000) | 16,963 synthesised; 27,469 placed and routed without taps and fill (10,242 taps) | Release 1.0 |
| Engine setup / hold, routed | 0 ps | +6.4 ps at SS / +4.3 ps at FF | engine `signoff` slack |
| Top setup / hold, routed (engines through their views) | 0 ps | +21.1 ps at SS / +11.9 ps at FF | top `signoff` slack |
| Flat setup / hold across the hierarchy | 0 ps | +9.4 ps at SS / +4.3 ps at FF (hold +23.0 ps at SS, setup +147.5 ps at FF) | `scripts/check_flat_timing.tcl` |
| Clock skew across the hierarchy | at most 100 ps | `clk` 80.5 ps at SS, 66.0 ps at FF; `axil_clk` 71.9 / 10.2 ps | `scripts/check_flat_timing.tcl` |
| Engine clock skew | about 40 ps inside the engine (plan) | 56.4 ps (`signoff` clocks, SS); port skew 40.3 ps against 45.5 ps | engine `signoff` clocks |
| Top port skew | 45.5 ps (`clk`), 90.9 ps (`axil_clk`) | 28.3 ps / 61.7 ps at SS | top `signoff` clocks |
| Clock arrival at the registers, SS / TT / FF | (for the chip's tree) | engine 301 / 218 / 171 ps; top `clk` 460.2 / 349.5 / 285.6 ps | `signoff` clocks |
| Clock-pin slew at TT | at most 60 ps | engine 51.9 ps, top 44.3 ps | `signoff` clocks |
| Slew, every pin | at most 0.32 ns (60 ps at the engine inputs, the views' limit) | pass at both levels; worst engine input 56.6 ps at SS | `signoff` electrical |
| Engine IR drop | at most 0.5% | 0.370% VDD, 0.385% VSS | engine `signoff` ir |
| Top IR drop | at most 2.5% | 2.22% VDD, 2.39% VSS (16.8 mV), each engine fed at its 19 M6 pins | top `signoff` ir |
| Top drop, engines fed along their pins (own check) | at most 2.5% | fails: 32.44% VDD, 31.31% VSS in the southmost row near the middle (the check's own network at fault; passes since, see Status) | `scripts/check_top_drop.tcl` |
| DRC, LVS, routing | clean | pass at both levels (DRC 0 beyond the stock rules in 44 of 220 engine windows and 289 of 1,445 top windows; LVS traces metal and vias, since the kit has no deck) | `signoff` drc, lvs, routing |
| Power at TT | (estimate) | engine 151.0 mW, top 746.8 mW (729.9 mW in the macros) | `signoff` power |
| Manufacturability rules (a) / (b) / (c) | 0 / 0 / 0 | engine 466 / 0 / 0, top 22 / 0 / 0 (rule (a) open; 5 and 0 since, see Status) | `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | engine 6.7%, top 10.4% | `scripts/check_vt_mix.tcl` |
| Engine utilization, routed | 46%, one point either way | 47.0% | `scripts/check_utilization.tcl` |
| Engine die area | 20,300 to 22,000 um2 | 21,033 um2 (198.72 x 105.84 um) | `signoff` goals |
| Top die area | at most 148,000 um2 | 141,835 um2 (844.56 x 167.94 um, 5.03:1) | `signoff` goals |
| Channels between engines | at most 12 um | 10.368 um | `scripts/check_utilization.tcl` |
| Scan shift through every chain | all chains | 24 of 24: the top's 20 (2,994 scan flops) and the engine's 4 | `scripts/check_scan_shift.sh` |

## Status

Release 1.0 is signed off: `signoff` whole gives SIGNOFF PASS on the engine (29 checks) and on the top (30 checks),
and the release bars pass on both (record Release 1.0). The table above gives its figures. Release 1.0's commit
`676429d` does not rebuild to its own top record, though. `make signoff` on a new clone of it into an empty build
folder (2026-12-22 21:23 to 2026-12-23 03:27 UTC, 6 h 04 min) gave the engine SIGNOFF PASS (29 checks) at setup
+5.3 ps at SS and hold +5.1 ps at FF, where the table gives +6.4 and +4.3, and the top SIGNOFF FAIL on the check
`record` alone (wire length 450,770 um against the recorded 440,970 um, 8,820 allowed; setup +6.3 ps at SS, hold
+13.1 ps at FF). `make signoff` then stopped at that level, so no own check ran. The table's figures come from the
release build, which was made in steps (engine at `1a4f288`, top rebuilt from its floorplan at `853cca1`), not from
one `make signoff` of the release commit. The first stage found to differ from run to run was the tree stage's
cell mirroring (flow notes, section Rebuilds).

Since release 1.0 the flow routes the trunk clock nets first and alone and holds them through the signal routing
and the ECO (flow notes, section Trunk clock routing). The build of record Trunk routing build, made stage by stage
in one build folder and not by one `make signoff`, reads:

- Rule (a) at 5 segments on the engine (466 in release 1.0) and 0 on the top (22); rules (b) and (c) at 0. The
  engine's row stays open in `signoff/pending`.
- The top drop check passes. Its failure on the release top came from the check's own network, which counted the
  timer's default power of every cell on top of the power that it set.
- The engine's `signoff` run gives SIGNOFF FAIL on three checks that release 1.0 passed. The router keeps no
  corner-to-corner spacing to the special wires that hold the trunk while the other nets route (`routing`: 12
  places on M2 and M3 between a trunk wire and a signal wire; `drc`: one M3.S.6 marker), and one signal net
  (`net3723`, 24 loads) came out 0.400 ns at SS against the 0.32 ns slew limit (`electrical`). Setup reads
  +5.2 ps at SS and hold +7.6 ps at FF. The held shapes are now drawn 10 nm wider: on the engine's signal routing
  stage that left no corner spacing marker (`signoff` routing passes on its `route.odb`, against 14 markers
  without), with rule (a) at 1. That change has not yet run through the ECO and a whole `signoff`.
- The top built on that engine reads setup +19.5 ps at SS and hold +17.0 ps at FF after its ECO, the same as a new
  session on its database reads. Flat timing passes at SS (setup +7.6 ps, hold +21.7 ps, `clk` skew 76.8 ps) and
  at FF (+145.6 ps, +7.6 ps, 67.1 ps). Its `signoff` run gives SIGNOFF FAIL with 26 checks passed. `lvs` fails on
  a short between VDD and the spine net `clock_spine_branch_west_net` on M5, at the via stack over a branch buffer
  under an M5 supply strap, which the trunk stage left and held. `routing` and `drc` fail on that short, on two
  spacing markers at the east branch buffer and on corner spacing markers of the held trunk, and `levels` on the
  engine's FAIL. The top drop check passes on its final database with `signoff`'s instance power at 1.53% VDD and
  1.74% VSS.
- These failures stood in `signoff/pending` with their causes, so a run of that state gives SIGNOFF OPEN at best,
  and the release bars fail. The last flow that signs off is that of release 1.0.

The trials of record Trunk closure trials, each made stage by stage in a scratch folder, took on those failures:

- Both tree stages move the trunk cells off the M5 supply straps. The top rebuilt from its tree stage on the same
  engine passed `lvs` and `routing`, with rules 0 / 0 / 0 and ECO timing +24.9 ps at SS and +16.4 ps hold at FF;
  `drc` read 2 M3.S.6 corner markers (7 markers and the short before).
- The engine rebuilt from its tree stage, with its leaf buffers moved to their registers and the ECO's new split of
  slow signal nets, read SIGNOFF FAIL with 25 checks passed: `drc` passed, `routing` read 4 markers on M2 between a
  trunk net and a signal net, `electrical` 2 pins at 0.3216 ns against 0.32, and rule (a) 1 segment (at the dummy
  load `clkload16` under an M5 strap; the engine's tree stage now moves it). Setup +7.2 ps at SS, hold +7.9 ps at
  FF (`signoff` figures).
- Top T1's 2 M3.S.6 markers lie inside the outlines of engines 0 and 3, which hold the Trunk routing build's
  engine.

Record Engine closure fixes: `make signoff` from an empty build folder, on commit `8b1fe5d` and then on `de96917`,
each stopped in the engine's ECO; neither reached a `signoff` run.

- On `8b1fe5d` rule (a) stayed at 1 segment at `clkload16`, whose one M5 track lay 39 nm from a strap, under the
  trunk rule's 48 nm. The tree stage's test now counts grid tracks at the trunk rule's spacing: on `de96917` the
  trunk stage and the route stage read rule (a) 0.
- The held trunk shapes are now grown by the end-of-line keep-out's reach (14 nm on M2). The signal router on
  `de96917` then kept one M2 short where the engine E1 markers had been: the trunk's via stack at the token FIFO's
  output clock gate ended 18 nm from the gate enable's M2 on the same track. The trunk stage now blocks M2 around
  the pins of its cells that are on no trunk net.
- The ECO now runs `repair_design` a second time on the routed parasitics read again (for `select1[6]`).
- Engine trial T2, from `de96917`'s global route with `be3d030`'s trunk stage, in a scratch folder: rules 0 / 0 / 0
  on `final.odb`, and `signoff` whole passed 26 checks and failed only on the rows of `signoff/pending` that no
  longer had a miss under them (now removed): `routing`, `drc` and `electrical` pass, setup +9.5 ps at SS, hold
  +8.0 ps at FF.
- Built from an empty folder on `cf81a40`, the same engine passes `signoff` whole (SIGNOFF PASS, 29 checks; record
  Top trunk cells in the global route).

Record Top trunk cells in the global route: a top built on `cf81a40` failed `drc` (M5.S.1) and `routing` (M5
spacing) at (331.27, 24.22) um, where the global route's repair rounds had legalized a delay stage of the spine's
west branch back under an M5 strap pair and the trunk stage put its via stack between the two straps. The global
route stage now holds the trunk cells while it legalizes and moves any trunk cell on a strap off it. On the top of
`make signoff` on `ec2790f` the trunk, route and ECO stages read 0 router markers, rule (a) 0, and setup +22.4 ps
at SS and hold +13.6 ps at FF after the ECO. That run had not finished when the record was written: the fixed top
has no `signoff` verdict yet, and no build of one commit has finished `make signoff` since release 1.0.
`signoff/pending` holds no row: the top's `levels` row outlived its miss once the engine passed, and its M3.S.6 row
named markers inside the outlines of an engine that no build holds now; the top's `drc` has not yet run on this
engine.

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
