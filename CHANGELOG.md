# Changelog

## Unreleased

Work towards release 1.1 on the open items of 1.0 (run record Trunk routing build). Not released. `make signoff`
on commit `5b46a14` from an empty build folder (run record Sign-off on the trunk cell fix, build D) gives SIGNOFF
PASS on the engine and SIGNOFF FAIL on the top, on slew at one net after the ECO (`signoff/pending`); the top's
`drc` and `routing` pass.

- Trunk clock routing: a stage of its own (`flow/route_trunk.tcl`) routes the trunk clock nets in detail first and
  alone, with the layers below the clock layers blocked outside their cells, and the signal routing and the ECO
  hold them as special wires. Rule (a) fell from 466 to 5 segments on the engine and from 22 to 0 on the top.
- The top's `clk` pin is on M7 (track 7874, x 503.952 um).
- A net that feeds only clock gates counts as trunk in the flow, as in the rule check.
- The top drop check's failure on the release top came from the check: `analyze_power_grid` added the timer's own
  power of every cell with a Liberty view. The check now reads no cell library, and passes on a routed top at
  0.41% VDD and 0.38% VSS with a study's cell power.
- The tree stages mirror cells in a session of their own, since the mirroring moved one cell more or less from run
  to run in the session that repaired timing.
- The ECO and the Vt swap stage read their constraints after their parasitics, so that both pick the same port
  reference register as a new session does. The ECO's reading after its routes and the next stage's now agree.
- Hand-off constraints of each mode and corner with the port delays as numbers (`flow/handoff_sdc.tcl`), and
  `make handoff-timing`, which times each level with them alone.
- `make signoff` goes on past a failing level and lists every step; the four-state check fails on a missing
  netlist.
- Trunk cells off the M5 straps (`flow/trunk_place.tcl`), at both tree stages: a top rebuilt from its tree stage
  then passed `lvs` and `routing` (run record Trunk closure trials).
- The engine's tree stage moves each leaf buffer with no register within 12 um to its registers' centre, so that the
  ECO no longer splits such leaves into nets above the last buffer level.
- The ECO splits a signal net whose far loads read over the slew limit less its margin on the routed parasitics,
  ahead of `repair_design`, and runs `repair_design` a second time on the routed parasitics read again.
- Held trunk shapes are grown by the layer's end-of-line keep-out reach (14 nm on M2 and M3), so that signal wires
  keep the keep-out from a trunk wire's real line end.
- The engine's trunk cell test counts M5 tracks of the grid at the trunk rule's spacing from the straps.
- `route.guide` is an output of the engine's global route stage and an input of the trunk stage.
- The trunk stage blocks M2 36 nm around the pins of its cells that are on no trunk net, so that the trunk ends clear
  of the signal wires' line ends there (run record Engine closure fixes).
- An engine built with these changes (trial T2, scratch folder) passes `routing`, `drc` and `electrical` and rules
  0 / 0 / 0; the engine's rows in `signoff/pending` are removed.
- The top's global route stage holds the trunk cells while each repair round legalizes, and moves any trunk cell
  on an M5 strap off it, so that no trunk via stack stands between two M5 straps (run record Top trunk cells in
  the global route).

## 1.0

Release commit: the commit that adds this section. Its figures come from the builds and runs of the run record
Release 1.0: the engine as `make signoff` built it from an empty build folder on commit `1a4f288`, the top as built
on the flow of commit `853cca1`, and `make signoff` and the `signoff` runs with `--record` and `--release` on
`853cca1`. The hand-off views of the top were written after `flow/views.tcl` changed (same record).

### What the release contains

- RTL of `lzm_top` and the hardened partition `lzm_engine` (four copies, 80 register file macros), frozen since
  the RTL freeze apart from the changes for timing reports listed in the README (RTL freeze).
- The reference model, its generated bench cases, and the benches of both levels with mutants and coverage.
- Constraints of both modes per level, the flow scripts (`flow/`) from synthesis to GDS with the scripted timing
  ECO and Vt swap stages, and the digest-based build (`make`), documented in `doc/flow.rst`.
- Hand-off views from `make handoff` in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
  the SDC of each mode for each level, with a manifest naming each file, its generator and the commit
  (integration notes, section Hand-off views).
- The specification (`doc/plan.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`),
  flow notes (`doc/flow.rst`) and integration notes (`doc/integration.rst`).
- The sign-off configuration (`signoff/`) with its recorded figures (`runs/signoff.csv`), the project's own checks
  (`scripts/`), and the run records (`runs/`).

### Verdicts

- `lzm_engine`: SIGNOFF PASS (29 checks) in `make signoff` and with `--release`; setup +6.4 ps at SS, hold +4.3 ps
  at FF, IR 0.385%, utilization 47.0%, SLVT 6.7%, die 21,033 um2.
- `lzm_top`: SIGNOFF PASS (30 checks) in `make signoff`, and SIGNOFF PASS (30 checks) with `--release`; setup +21.1 ps at
  SS, hold +11.9 ps at FF on the engines' views, flat +9.4 ps / +4.3 ps, flat skew 80.5 ps (`clk`) and 71.9 ps
  (`axil_clk`) at SS, IR 2.39%, SLVT 10.4%, die 141,835 um2.

### What stands open

- Rule (a) of the manufacturability rules: 466 engine and 22 top clock segments below their layers
  (`signoff/pending`, rows check-rules-lzm_engine and check-rules-lzm_top). The detailed router has no layer range
  per net and leaves jogs and guides below the clock layers.
- The project's own top drop check (`make check-top-drop`), which feeds each engine along its pins, fails on the
  routed top at 32.44% VDD and 31.31% VSS in the southmost row near the middle, while `signoff` ir passes at 2.39%;
  the cause was not found (`signoff/pending`, row check-top-drop).
- Paths through the register files, the power and the drop rest on the register files' typical-only views.
