Runs
====

Each run that decided something is listed here, newest last, with a record
of its own. Timing is setup and hold WNS and TNS at SS (hold also at FF),
with 5% derates; before the clock tree it uses ideal clocks and placement
parasitics. Area is standard-cell area with taps, macros excluded. The rule
counts are those of ``scripts/check_rules.tcl`` for clock layers (a),
padding (b) and reserved M7 tracks (c); before routing (a) cannot be checked
and (c) counts supply shapes only. A dash means the stage was not reached.
The table Manufacturability rule counts gives each check run with its
database and commit.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Level
     - Stage reached
     - WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Rules a / b / c
   * - B = 6, 8, 10 (Trial synthesis of the bank count)
     - ``lzm_engine``
     - synthesis
     - -
     - -
     - -
     - -
     - 3,033 / 3,477 / 3,876
     - -
   * - 190 x 95, first statistics counters (Engine first placement)
     - ``lzm_engine``
     - detailed placement
     - -499.8 / -61,380
     - -7.2 / -11.9
     - -
     - -
     - 3,842
     - not run
   * - 190 x 95 (Engine first placement)
     - ``lzm_engine``
     - detailed placement
     - +14.5 / 0
     - +11.3 / -11.6
     - -
     - -
     - 4,108
     - not run
   * - 190 x 106 (Engine first placement)
     - ``lzm_engine``
     - detailed placement
     - -4.6 / -4.6
     - +8.5 / -11.7
     - -
     - -
     - 4,132
     - not run
   * - 190 x 106, 350 ps control budgets (Engine first placement)
     - ``lzm_engine``
     - detailed placement
     - +28.2 / 0
     - +9.7 / -11.9
     - -
     - -
     - 4,128
     - - / 0 / 0
   * - 190 x 106, scan enable tree (Engine first placement)
     - ``lzm_engine``
     - detailed placement
     - +27.5 / 0
     - +9.7 / -11.9
     - -
     - -
     - 4,160
     - - / 0 / 0
   * - Clock tree, global route at 0.1 (Engine first clock tree and global route)
     - ``lzm_engine``
     - global route
     - -347.5 / -19,164
     - +15.0 / +6.2 after the tree; -357.8 / -351.9 routed
     - 0 at 0.1; 13,769 at 0.25
     - -
     - about 4,370
     - not run
   * - Rows 9.6 um apart, gated FIFO (Engine routed)
     - ``lzm_engine``
     - global route (probe)
     - +28.3 / 0 placed; -109.8 on global routes
     - +11.2 / -11.7
     - 0 at 0.25 before the tree; 10,715 after it, not converging
     - -
     - 4,191
     - - / 0 / 0
   * - FIFO write enables, clock tree (Engine routed)
     - ``lzm_engine``
     - clock tree
     - +7.0 / 0
     - +7.6 / +0.4
     - 8,154 first pass at 0.25; 0 at 0.15
     - -
     - 4,457 placed, with 3,100 hold buffers after the tree
     - - / 0 / 0
   * - Global routing with two repair rounds (Engine routed)
     - ``lzm_engine``
     - global route
     - +13.9 / 0
     - +16.1 / -7.8
     - 0 at 0.15
     - -
     - see the routed row
     - - / 0 / 0
   * - Routed, filled and streamed (Engine routed; signoff whole)
     - ``lzm_engine``
     - GDS
     - -7.2 / -8.3
     - SS met / -8.4 (12 endpoints)
     - 0 at 0.15
     - 0 router markers; signoff drc pass
     - 5,085 (35,129 cells, 3,863 taps), utilization 49.2%
     - 914 / 0 / 0
   * - On the 190 x 95 engine (Top first placement)
     - ``lzm_top``
     - detailed placement
     - +7.7 / 0
     - +7.4 / -7.2
     - -
     - -
     - 2,880
     - not run
   * - On the 190 x 106 engine (Top first placement)
     - ``lzm_top``
     - detailed placement
     - -38.9 / -81.7
     - +11.4 / -1.2
     - -
     - -
     - 2,918
     - - / 0 / 0
   * - 350 ps engine control budgets (Top first placement)
     - ``lzm_top``
     - detailed placement
     - -16.6 / -28.2
     - +11.6 / -5.4
     - -
     - -
     - 2,903
     - not run
   * - Scan enable tree at both levels (Top first placement)
     - ``lzm_top``
     - detailed placement
     - -34.3 / -75.1
     - +11.7 / -6.0
     - -
     - -
     - 2,926
     - - / 0 / 0
   * - Clock tree and routing on the views of the engine's clock tree, RTL before the freeze (Top first clock tree and routing)
     - ``lzm_top``
     - GDS, from a copy of the routing script without its timing check
     - -286.1 / -4,611 after the tree; -435.1 / -10,284 global; -447.2 / -3,983 extracted
     - +11.3 / +2.6 after the tree; -30.3 / -33.3 extracted
     - 0 at 0.25
     - 0 router markers
     - 3,593 (36,032 cells, 9,964 taps)
     - 81 / 0 / 0
   * - Clock tree and global route on the frozen RTL, same engine views (Top first clock tree and routing)
     - ``lzm_top``
     - global route, stopped (GRT-0229 in the clock-net pass)
     - -246.1 / -1,990 after the tree; -2,824.6 / -174,324 global
     - +6.5 / +6.9 after the tree; -504.2 / -437.4 global
     - 0 in the first pass
     - -
     - 2,996 placed
     - not run
   * - Engine ECO on the routed database (Engine routed)
     - ``lzm_engine``
     - GDS and views, from the ECO database
     - -7.2 / -8.3 routed; +7.4 / 0 after the ECO (extracted)
     - +3.5 / -8.4 routed; +22.5 / +6.8 after the ECO
     - -
     - 0 router markers; signoff drc pass
     - 5,092 (35,231 cells, 3,863 taps), utilization 49.2%
     - not run
   * - Trial 1: scan chains through top flops, engine clock-tree views (Top routed)
     - ``lzm_top``
     - global route with repair, stopped on its hold floor
     - +0.7 / 0 after the tree; -182.9 / -2,597 global; -28.1 / -147 after two rounds
     - -5.9 / -20.2 after the tree; -55.9 FF global; +12.1 / -25.8 after two rounds
     - 0 at 0.25
     - -
     - -
     - not run
   * - Trial 2: leaf buffers for clock gates (Top routed)
     - ``lzm_top``
     - global route, hold round stopped by hand after 25 minutes
     - -4.0 / -4.0 after the tree; -126.4 / -3,710 global
     - +1.7 / -25.3 after the tree; -37.5 / -51.5 global (TNS -8,766 at FF)
     - 0 at 0.25
     - -
     - -
     - not run
   * - Trial 3: no leaf buffers for clock gates, final engine views (Top routed)
     - ``lzm_top``
     - global route, hold round stopped by hand after 10 minutes
     - -4.7 / -4.7 after the tree; -95.3 / -1,339 global
     - +1.8 / -24.3 after the tree; -134.3 / -149.9 global (TNS -2,392 at FF)
     - 0 at 0.25
     - -
     - -
     - not run
   * - Build of record on the final engine views (Top routed)
     - ``lzm_top``
     - GDS, with whole sign-off
     - -4.7 / -4.7 after the tree; -29.3 / -52.8 after two rounds; -69.1 / -181.2 extracted; flat -38.2 / -63.7
     - -24.3 FF after the tree; -149.9 FF global; -98.5 SS extracted; flat -98.5 SS / -101.5 FF
     - 0 at 0.25
     - 0 router markers; signoff drc 42 (V7.M7.EN.1), SIGNOFF FAIL
     - 4,100 (28,521 cells, 9,964 taps), utilization 65.9% with the macros
     - 103 / 0 / 0
   * - Dense M7 over the whole outline (Top grid and timing ECO)
     - ``lzm_top``
     - global route, stopped after 50 rounds of overflow repair
     - -
     - -
     - not cleared
     - -
     - -
     - not run
   * - Grid, leaf buffers and timing ECO (Top grid and timing ECO)
     - ``lzm_top``
     - GDS, with sign-off
     - -2.2 / -2.2 after the tree; -34.3 / -54.8 after two rounds; -41.6 / -117.7 after the ECO; flat -53.9 / -179.8
     - -11.3 FF after the tree; -133.6 FF global; +11.2 SS / -68.2 FF after the ECO; flat -2.0 SS / -54.3 FF
     - 0 at 0.25
     - 0 router markers; signoff drc 731 (M7.S.2 574, V7.M7.EN.1 126, M9.W.5 31)
     - 4,227 (30,199 cells, 9,964 taps), utilization 66.0% with the macros
     - 116 / 0 / 0
   * - Scan pipeline in the RTL, trial on placed engine views (Top scan pipeline)
     - ``lzm_top``
     - detailed placement, with the M7 reservation check reporting only
     - +17.4 / 0 (ideal clocks)
     - +11.3 / -4.5 (TNS -11.0 at FF)
     - -
     - -
     - 3,198 (31,255 cells, 10,242 taps), utilization 65.2% with the macros
     - not run
   * - Grid rules and drop on the floorplan (Top grid rules and drop)
     - ``lzm_top``
     - floorplan, grid only
     - -
     - -
     - -
     - signoff drc 0 beyond stock in 289 of 1,445 windows (grid, taps and macros only)
     - -
     - not run (the rules script found no supply shape on a reserved track)
   * - Designed clock tree, trial 3, stand-in engine views (Top designed clock tree)
     - ``lzm_top``
     - global route
     - +6.9 / 0 after the tree; +11.4 / 0 after two rounds
     - +19.2 / -2.8 after the tree; +4.9 / -12.2 global
     - 0 at 0.25
     - -
     - 3,847 (35,372 cells, 10,242 taps)
     - not run
   * - New outline, lifted gates, chains by clock leaf, cut trunk guides, second ECO (Engine closure build)
     - ``lzm_engine``
     - GDS and views
     - +2.2 / 0
     - +18.8 / +2.9
     - 0 at 0.15
     - 0 router markers; signoff drc passes
     - 4,969 (34,179 cells, 3,863 taps), utilization 47.0% with the macros
     - 449 / 0 / 0
   * - Token skid and scan pipeline RTL, designed tree on final engine views (Top closure build)
     - ``lzm_top``
     - global route, stopped before detailed routing
     - -59.0 after the tree; -75.5 / -403.5 after two rounds
     - +20.9 / +8.5 after the tree; +5.7 / -10.6 global
     - 0 at 0.25
     - -
     - 25,081 cells after the tree (10,242 taps)
     - not run
   * - Register files' clock buffers over the M5 straps, ECO keeps idle clock buffers (Engine tree and drop trial)
     - ``lzm_engine``
     - detailed route; ECO not finished
     - +20.1 / 0 global after two rounds; -20.5 / -32.6 extracted before the ECO
     - +21.7 / +6.8 global; +18.1 / -1.6 extracted before the ECO
     - 0 at 0.15
     - 0 router markers
     - -
     - 451 / - / -
   * - M8 over the engine pin pairs and pad columns placed for the engines (Top grid rules and drop)
     - ``lzm_top``
     - floorplan, grid only
     - -
     - -
     - -
     - signoff drc 0 beyond stock in 289 of 1,445 windows (grid, taps and macros only)
     - -
     - not run (the rules script found no supply shape on a reserved track)
   * - Input skid without gates, pipeline stages in the tree, ECO clock balance (Top routed closure build)
     - ``lzm_top``
     - ECO and stream
     - -0.0 / -0.0 after the ECO (+20.0 / 0 global after two rounds)
     - +17.0 / +7.5 after the ECO
     - 0
     - 9 router markers after the ECO (0 before it)
     - 26,803 cells routed (10,242 taps)
     - 41 / 0 / 0
   * - M5 pairs every 2.7 um in the bands and channels (Top grid rules and drop)
     - ``lzm_top``
     - floorplan, grid only
     - -
     - -
     - -
     - signoff drc 0 beyond stock in 289 of 1,445 windows (grid, taps and macros only)
     - -
     - not run (the rules script found no supply shape on a reserved track)
   * - Register leaves split from 60 ps, every net routed again in the ECO, Vt swap stage (Closure rebuild)
     - ``lzm_engine``
     - Vt swap ECO, stream and views; signoff whole: SIGNOFF PASS
     - +5.3 / 0.0 after the Vt swaps (-20.5 / -32.6 routed, -10.8 / -10.8 after the ECO)
     - +19.3 / +5.1 after the ECO
     - 0
     - 0 router markers; signoff drc 0 beyond stock in 44 of 220 windows
     - 4,964.4 (cells), 34,178 cells routed (3,863 taps)
     - 480 / 0 / 0
   * - Reset registers fixed in the south rows, M5 every 2.7 um, ground M9 beside the pad columns (Closure rebuild)
     - ``lzm_top``
     - Vt swap ECO and stream
     - +8.1 / 0.0 after the Vt swaps (+5.4 routed, -1.9 after the ECO); flat -22.7 at SS
     - +16.8 / +2.7 after the ECO
     - 0
     - 0 router markers after the ECO
     - 26,906 cells routed (10,242 taps)
     - 23 / 0 / 0 (20 before the ECO)
   * - Whole ``signoff`` on the closure rebuild's top (Top rebuild on derated views)
     - ``lzm_top``
     - sign-off
     - +8.1 / 0 on the views before their derates (-31.0 on the derated views); flat -22.7
     - +16.8 / +2.7 (-0.6 at FF on the derated views)
     - 0
     - signoff drc 0 beyond stock in 289 of 1,445 windows; IR 2.39%; every group passed bar its stale pending rows
     - 26,886 cells placed, utilization 65.8%
     - 23 / 0 / 0
   * - Derated views, statistics clear register (Top rebuild on derated views, commit ``7583b33``)
     - ``lzm_top``
     - global route, stopped at the stage's floor
     - -198.8 / -71,672 global; -184.2 / -127,283 after two rounds
     - -82.3 at FF after two rounds
     - 0
     - -
     - -
     - trunk on M2 to M5 (the cause)
   * - Trunk routed first on M6 and M7 (Top rebuild on derated views, commit ``0bd4b5a``)
     - ``lzm_top``
     - global route, stopped in the second round for the next change
     - -223.4 / -19,322 global; -154.1 / -36,810 after one round
     - +6.7 / -23.7 after one round
     - 0
     - -
     - -
     - trunk on M6 and M7 after each pass
   * - Statistics read registers beside the engines (Top rebuild on derated views, commit ``2488a58``)
     - ``lzm_top``
     - global route, stopped at the stage's floor
     - +7.4 / 0 after the tree; -146.7 / -30,729 global; -59.6 / -1,464 after two rounds
     - +22.6 / +7.8 after the tree; +11.2 / -1.2 after two rounds
     - 0
     - -
     - 733 clock buffers (214 delay stages)
     - trunk on M6 and M7 after each pass
   * - Release build of the engine (Release 1.0)
     - ``lzm_engine``
     - GDS and views, ``make signoff`` from an empty build folder
     - -22.5 / -38.7 routed; +9.4 / 0 after the ECO and 28 Vt swaps; ``signoff`` +6.4
     - +18.3 / +4.3 after the ECO; ``signoff`` +22.8 / +4.3
     - 0
     - 0 router markers; ``signoff`` drc pass
     - 34,164 cells placed, utilization 47.0%
     - 466 / 0 / 0
   * - First top of the release run (Release 1.0, commit ``1a4f288``)
     - ``lzm_top``
     - GDS, replaced
     - -38.0 / -473.5 after two rounds; -19.0 / -21.8 extracted; -4.9 / -4.9 after the ECO and 13 Vt swaps
     - -10.2 at FF after two rounds; +3.8 at FF after the ECO
     - 0
     - 0 router markers
     - -
     - 26 before the ECO
   * - Release top, register number fixed halfway and hold margin of 18 ps (Release 1.0, commit ``853cca1``)
     - ``lzm_top``
     - GDS; ``signoff`` whole
     - +2.9 / 0 after the tree; -158.0 / -4,288 global; +1.1 / 0 after two rounds; +25.9 / 0 extracted; +23.8 / 0 after the ECO; ``signoff`` +21.1
     - +9.3 after the tree; +0.8 after two rounds; -14.2 / -104.3 extracted; +8.2 after the ECO; ``signoff`` +31.1 / +11.9
     - 0
     - 0 router markers; ``signoff`` drc pass
     - 27,469 cells placed, utilization 65.8%
     - 22 / 0 / 0
   * - Trunk routing build, engine (Trunk routing build, commit ``1d28af7``)
     - ``lzm_engine``
     - GDS and views; ``signoff`` whole
     - +7.4 / 0 after two rounds; -22.5 / -63.2 routed; +2.3 / 0 after the ECO; +5.1 / 0 after 5 Vt swaps; ``signoff`` +5.2
     - +4.9 at FF after two rounds; +1.4 routed; +7.6 after the ECO; ``signoff`` +21.6 / +7.6
     - 0
     - 0 router markers; ``signoff`` routing 12 and drc 1 corner spacing markers
     - 34,188 cells placed, utilization 47.0%
     - 5 / 0 / 0
   * - Trunk routing build, top (Trunk routing build, commit ``ddddbc1``)
     - ``lzm_top``
     - GDS; ``signoff`` whole
     - +5.7 / 0 after two rounds; +30.1 / 0 extracted; +19.5 / 0 after the ECO
     - +2.7 at FF after two rounds; -4.4 / -20.1 extracted; +17.0 after the ECO
     - 0
     - 0 router markers; ``signoff`` lvs one short (VDD to a spine net)
     - 27,608 cells placed, utilization 65.9%
     - 0 / 0 / 0
   * - Trunk closure trials, top T1 (Trunk closure trials)
     - ``lzm_top``
     - GDS; ``signoff`` lvs, routing, drc, slack and electrical only
     - +25.2 / 0 routed; +24.9 / 0 after the ECO
     - -4.6 at FF routed; +16.4 after the ECO
     - 0
     - 0 router markers; ``signoff`` drc 2 M3.S.6 markers, lvs and routing clean
     - -
     - 0 / 0 / 0
   * - Trunk closure trials, engine E1 (Trunk closure trials)
     - ``lzm_engine``
     - GDS and views; ``signoff`` whole
     - -28.5 / -52.9 routed; +4.3 / 0 after the ECO
     - +1.3 at FF routed; +7.9 after the ECO
     - 0
     - ``signoff`` routing 4 markers on M2, drc clean
     - -
     - 1 / 0 / 0
   * - Engine closure fixes, build B0 (Engine closure fixes, commit ``8b1fe5d``)
     - ``lzm_engine``
     - ECO started; stopped
     - -24.9 / -56.3 routed
     - +1.3 at FF routed
     - 0
     - route stage: rule (a) 1 segment
     - -
     - 1 / - / - (route stage)
   * - Engine closure fixes, build B1 (Engine closure fixes, commit ``de96917``)
     - ``lzm_engine``
     - ECO's detailed routing; stopped
     - -23.8 / -39.3 routed
     - +1.4 at FF routed
     - 0
     - route stage: 1 router marker (M2 short at the token FIFO's output gate)
     - -
     - 0 / - / - (route stage)
   * - Engine closure fixes, trial T2 (Engine closure fixes, commit ``be3d030``)
     - ``lzm_engine``
     - GDS and views; ``signoff`` whole
     - -25.8 / -33.0 routed; -0.0 / 0 after the ECO; +9.5 / 0 after 2 Vt swaps; ``signoff`` +9.5
     - +1.3 at FF routed; +8.0 after the ECO; ``signoff`` +8.0
     - 0
     - 0 router markers; ``signoff`` routing, drc, electrical pass (only their stale pending rows failed)
     - 24,923 cells
     - 0 / 0 / 0
   * - Top trunk cells in the global route, trial X1 (Top trunk cells in the global route, commit ``cf81a40``; engine views from its global route)
     - ``lzm_top``
     - trunk stage
     - -16.9 / -23.3 global route
     - -10.1 at FF global route
     - 0
     - trunk stage: 2 M5 Metal Spacing markers, ``VDD`` and ``VSS`` against ``clock_spine_branch_west_net``
     - -
     - -
   * - Top trunk cells in the global route, trial X2 (Top trunk cells in the global route, commit ``d86b4d8``; engine views from its global route)
     - ``lzm_top``
     - trunk stage
     - -8.6 / -12.6 global route
     - -10.7 at FF global route
     - 0
     - trunk stage: 0 markers
     - -
     - -
   * - Top trunk cells in the global route, build B (Top trunk cells in the global route, ``make signoff`` on commit ``ec2790f``)
     - ``lzm_top``
     - GDS and views (``signoff`` in the rows below)
     - -31.7 / -62.6 global route; +20.9 / 0 routed; +22.4 / 0 after the ECO
     - +1.3 at FF global route; -0.9 routed; +13.6 after the ECO
     - 0
     - trunk stage 0 markers; route stage 0 router markers; ECO 0
     - -
     - 0 / - / - (route stage)
   * - Sign-off on the trunk cell fix, build B engine (``make signoff`` on commit ``3b325b6``; engine stages of ``cf81a40``)
     - ``lzm_engine``
     - ``signoff`` whole: SIGNOFF PASS, 29 checks
     - +9.5 / 0
     - +19.7 / +8.0
     - 0
     - ``signoff`` drc 0 judged markers in 44 of 220 windows; routing 0
     - 4,970.0 + 112.6 taps
     - 0 / 0 / 0
   * - Sign-off on the trunk cell fix, build B top (``make signoff`` on commit ``3b325b6``; top stages of ``ec2790f``)
     - ``lzm_top``
     - ``signoff`` whole: SIGNOFF PASS, 30 checks; every own check passes
     - +22.4 / 0 (flat +10.0 / 0)
     - +35.6 / +13.6 (flat +23.8 / +8.0)
     - 0
     - ``signoff`` drc 0 judged markers in 289 of 1,445 windows; routing 0
     - 3,792.6 + 298.7 taps
     - 0 / 0 / 0
   * - Sign-off on the trunk cell fix, build C (``make signoff`` on commit ``3b325b6`` from an empty folder)
     - both
     - top ECO stage; ended by the machine's shutdown, no verdict (its stage files as far as the top's route stage equal build B's)
     - -
     - -
     - -
     - -
     - -
     - -
   * - Sign-off on the trunk cell fix, build D engine (``make signoff`` on commit ``5b46a14`` from an empty folder)
     - ``lzm_engine``
     - ``signoff`` whole: SIGNOFF PASS, 29 checks (the same layout and figures as build B)
     - +9.5 / 0
     - +19.7 / +8.0
     - 0
     - ``signoff`` drc 0 judged markers in 44 of 220 windows; routing 0
     - 4,970.0 + 112.6 taps
     - 0 / 0 / 0
   * - Sign-off on the trunk cell fix, build D top (``make signoff`` on commit ``5b46a14`` from an empty folder)
     - ``lzm_top``
     - ``signoff`` whole: SIGNOFF FAIL, 29 passed, electrical failed (slew on ``net6675``, 0.346 ns at SS against 0.32)
     - +17.8 / 0 (flat +10.0 / 0)
     - +34.4 / +13.6 (flat +23.8 / +8.0)
     - 0
     - ``signoff`` drc 0 judged markers in 289 of 1,445 windows, none M5.S.1 or M3.S.6; routing 0
     - 3,792.9 + 298.7 taps
     - 0 / 0 / 0
