Top trunk cells in the global route
===================================

Runs on the top's two M5 spacing misses of ``make signoff`` on commit
``cf81a40`` from a clean checkout: ``lzm_top:drc:rule/M5.S.1`` (2 markers
at (331.27, 24.22) and (331.29, 24.22) um) and
``lzm_top:routing:rules/Metal_Spacing/M5`` (``VDD`` and ``VSS`` against
``clock_spine_branch_west_net`` at (331.279, 24.223) and (331.231, 24.223)
um). Times are UTC on 2026-12-25, on 15 cores, with every flow stage at
four threads (eight in detailed routing).

Trials X1 and X2: the top on the engine's global route
------------------------------------------------------

The top needs the routed engine's views, which take about three hours to
build, so the cause was found on a stand-in: the engine of commit
``cf81a40`` built to its global route (build B below), with its views
written from ``global_route.odb`` with the built tree propagated and global
route parasitics (a scratch change to ``flow/abstract.tcl``, not committed;
the layout abstract from the same database). Each top was made stage by
stage as ``make`` runs them, in a scratch build folder. Both trials share
the top's stages up to its tree stage.

- Tree stage: 12 of the 18 trunk cells moved off the M5 straps, among them
  the delay stage ``clock_delay11090`` (``BUFx2_ASAP7_75t_L``) on the spine's
  west branch, left at x 331.506 to 331.776 um, y 23.490 um, 0.099 um east
  of the ``VDD`` strap at 331.287 to 331.407 um. All 18 clear after the
  stage.
- X1, global route stage of ``cf81a40``: after the two repair rounds the
  delay stage stood at x 331.128 to 331.398 um, y 24.030 um, under the strap
  pair (``VSS`` at 331.095 to 331.215 um, ``VDD`` at 331.287 to 331.407 um),
  the one trunk cell of 18 on a strap: the trunk cells were not held while
  each round's ``detailed_placement`` legalized the new and resized cells
  around them, and it moved this one. The trunk
  stage's first round left two Metal Spacing markers on M5, ``VDD`` and
  ``VSS`` against ``clock_spine_branch_west_net``, at (331.272, 24.147) to
  (331.287, 24.235) um and (331.215, 24.147) to (331.248, 24.235) um: the
  net's M5 (24 nm wide at 331.248 to 331.272 um) lies in the 72 nm gap
  between the straps, 33 nm from ``VSS`` and 15 nm from ``VDD``, where the
  technology's spacing table asks 72 nm next to a 0.12 um strap. Round 2
  routed the net again alone and kept the markers, so round 1's routes stood.
  These are the places and the nets of the two misses of the clean
  ``cf81a40`` build.
- X2, global route stage of this record's commit (the trunk cells locked
  while each repair round legalizes, then any trunk cell on an M5 strap
  moved off it): 18 trunk cells held in each round, 0 moved. The trunk
  stage's first round: 0 markers, 0 nets outside their own cells.

The fix is in the top's global route stage alone; the engine's stages and
their inputs are unchanged, so an engine built on ``cf81a40`` is kept by
digest.

Build B: ``make signoff`` on the fix
------------------------------------

The engine was built from an empty build folder on commit ``cf81a40``
(09:45 to 13:33: synthesis to GDS and views), into the folder in which
``make signoff`` then ran on commit ``ec2790f`` (from 13:33). The fix
changes no input of an engine stage, so ``make signoff`` kept every engine
stage by digest; the top was built from synthesis.

- Engine (the same figures as trial T2 of the run record Engine closure
  fixes): ECO from setup -25.8 / -33.0 ps at SS and hold +1.3 ps at FF to
  -0.0 ps and +8.0 ps, +9.5 ps at SS after the Vt swaps. ``signoff run
  signoff/lzm_engine.toml`` on it in a folder of its own (13:34 to 13:53):
  SIGNOFF PASS, 29 checks; setup +9.5 ps SS, hold +8.0 ps FF, IR 0.385%,
  clock skew 56.7 ps, port skew 42.5 ps, die 21,033 um2, 24,923 cells.
- Top tree stage: 11 of 18 trunk cells moved off the M5 straps; the west
  branch's delay stage ``clock_delay11101`` stands at x 331.506 to 331.776
  um, y 24.030 um.
- Top global route stage: 18 trunk cells held in each of the two repair
  rounds, 0 moved; all 18 clear of the straps after the stage (the delay
  stage where the tree stage put it). Setup -31.7 ps at SS and hold +1.3 ps
  at FF after round 2.
- Top trunk stage: 0 markers and 0 nets outside their own cells after round
  1.
- Top route stage: 0 router markers; rule (a) 0 on ``route_unfilled.odb``.
- Top ECO: from setup +20.9 ps at SS and hold -0.9 ps at FF to +22.4 ps and
  +13.6 ps; its detailed routing ended at 0 markers.

The ``signoff`` runs and the own checks of this build, made when
``make signoff`` went on in the same folder, are in the record Sign-off on
the trunk cell fix.
