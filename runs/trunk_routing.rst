Trunk routing build
===================

This record covers the work after release 1.0 on the open items of that
release: rule (a) of the manufacturability rules at both levels, the top drop
check, the repeatability of the flow, the ECO's own timing and the hand-off
constraints. It gives the trials on the engine that led to the trunk routing
stage, the repeatability checks, and the engine and top built with the new
stages. Times are UTC on 2026-12-23, on 15 cores, with every flow stage at
four threads and detailed routing at eight.

A build of release 1.0's commit
-------------------------------

``make signoff`` on a new clone of ``676429d`` into an empty build folder
(2026-12-22 21:23 to 2026-12-23 03:27) gave the engine SIGNOFF PASS at setup
+5.3 ps (SS) and hold +5.1 ps (FF), where the release build read +6.4 and
+4.3 ps, and the top SIGNOFF FAIL on the check ``record`` alone: wire length
450,770 um against the recorded 440,970 um (8,820 allowed), with setup
+6.3 ps and hold +13.1 ps. ``make signoff`` then stopped in its
``signoff_level`` recipe, so no own check ran and no status list was
printed: the ``grep`` for the verdict found no PASS or OPEN line, and under
``pipefail`` the failed assignment ended the recipe. The recipe now keeps
FAIL and goes on. With both levels made to fail by configurations that do
not exist and every own check pointed at a database stage that does not
exist::

    make signoff-checks SIGNOFF_CHECKS=build/checks/signoff_case/checks \
      SIGNOFF_OUT=build/checks/signoff_case/out \
      SIGNOFF_CONFIGS=build/checks/signoff_case/missing SIGNOFF_STAGE=missing

the run went through all 14 steps, listed each, and ended in ``make signoff:
10 steps failed`` (the levels and seven own checks FAIL, the rule checks
and the top drop check OPEN on their pending rows, the four-state check
PASS).

Repeatability
-------------

Two builds of ``676429d`` side by side in two checkouts wrote the same
synthesis, floorplan, placement and detailed placement byte for byte, and
parted at the engine's tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - ``optimize_mirroring`` after the tree's repair
     - ``cts.odb``
   * - Build in ``/work/main``
     - 11,824 cells mirrored
     - differs from the next
   * - Build in a second checkout
     - 11,823 cells mirrored
     -
   * - Two tree stages with ``setarch -R``
     - 11,823 and 11,824
     - differ
   * - Four new sessions on the saved legalized database, one or four
       threads
     - 11,823 each
     -
   * - Two tree stages with the mirroring in its own session (``setarch -R``)
     - 11,823 each
     - same

The mirroring now runs in a session of its own (``flow/mirror.tcl``). On the
engine of this record, the global routing stage run a second time from the
same ``cts.odb`` wrote the same ``global_route.odb`` and ``route.guide``.
The signal routing stage ran twice on the same ``route_trunk.odb`` (the
second time because its digest had gone with a change to a script it reads,
which was then taken back) and wrote the same ``route_unfilled.odb`` and
``route.odb`` byte for byte. The trunk routing stage and the ECO were not
run twice.

Trunk routing trials
--------------------

The trials ran on the engine's global routes. Each routed the trunk nets in
detail alone, with every other signal net set aside as special, and counted
rule (a) with ``scripts/check_rules.tcl`` on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router markers left
     - Rule (a) segments (trunk alone)
     - What it showed
   * - Blockages flush with the trunk cells on M2 to M4, two iterations
     - 394, 374 of them spacing to a blockage
     - 56
     - the router keeps a blockage's spacing, so a wire inside a cell near its
       edge is a marker
   * - Blockages kept one spacing from each cell, five iterations
     - 10
     - 63
     - 49 segments are M3 jogs across the row edge between two stacked clock
       cells, most of the rest jogs into an abutting cell of another net;
       four engine nets that feed only clock gates were routed as signals,
       since the flow did not count them as trunk
   * - Thin blockages on cell edges within the spacing of another open cell
     - 15
     - 13
     - 10 segments on M4 inside another net's open cell
   * - The same within a wire and two spacings
     - 16
     - 12
     - 9 nets outside their own cells
   * - Passes of nets whose cells lie apart, in one session
     - stopped
     - -
     - the second pass stopped on ``DRT-0218`` (guides not connected)
   * - A second round in a new session, with only the 9 nets' cells open and
       the other trunk nets held as special wires
     - 2
     - 2
     - the router crashed while writing its access points back
       (``updateDbAccessPoints``); with the held nets' preferred access
       points cleared it wrote its database and crashed on exit in
       ``FlexPA``'s destructor
   * - The stage as it stands, on this record's engine: round 1, then rounds
       in new sessions that first take off all pin access
     - 12 after round 1
     - 6 nets after round 1, 1 after rounds 2 and 3
     - no crash; the last segment is 0.213 um on M3 at ``clkload16``
       (``INVx4``, 0.324 x 0.27 um), whose via stack leaves the row

The engine
----------

``make lzm_engine-route lzm_engine-final lzm_engine-gds lzm_engine-abstract``
built the engine from synthesis in ``build/`` on the scripts of commit
``1d28af7`` (the stages up to the clock tree at 04:27 to 04:41, the trunk
stage at 05:57 to 06:15, the signal routing twice, the last at 06:38 to
07:00, the ECO to the views at 07:00 to 07:23). ``signoff run
signoff/lzm_engine.toml --record`` then ran on it (07:23 to 07:35) and
replaced the engine's figures in ``runs/signoff.csv`` (release 1.0's are in
that file's history), so that the next build of this flow is compared with
this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This build
   * - ``signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: 25 passed, ``routing``, ``drc`` and ``electrical``
       failed
   * - Setup at SS / hold at FF (``signoff`` slack)
     - +6.4 / +4.3 ps
     - +5.2 / +7.6 ps
   * - ECO: before, after, after the Vt swaps (setup at SS)
     - -22.5, +9.4, +6.4 ps
     - -22.5, +2.3, +5.1 ps (5 swaps)
   * - Clock arrival at SS, skew, port skew, clock-pin slew at TT
     - 301, 56.4, 40.3, 51.9 ps
     - 329.4, 50.8, 34.3, 51.2 ps
   * - IR drop
     - 0.370% VDD, 0.385% VSS
     - 0.385% (2.70 mV)
   * - Cells placed and routed (taps), clock-net buffers, hold-named cells
     - 34,164 (3,863), 586, 3,179
     - 34,188 (3,863), 584, 3,218
   * - Wire length, power at TT
     - -
     - 419,346 um, 151.1 mW
   * - Rules (a) / (b) / (c) on ``final.odb``
     - 466 / 0 / 0
     - 5 / 0 / 0
   * - Utilization, SLVT share
     - 47.0%, 6.7%
     - 47.0%, 6.8%

The three failures come from holding the trunk as special wires while the
other nets route. ``signoff``'s ``routing`` check found 12 corner spacing
markers on M2 and M3, each between a trunk wire and a signal wire (for
example ``_00968_`` and ``clknet_5_8_0_clk_regs`` at (28.956, 70.263) um), and
``drc`` one M3.S.6 marker (corner to corner) at (84.30, 80.38) um. The
detailed router's own report was empty, since it does not check corner
spacing against a special wire. ``electrical`` found 16 pins over the
0.32 ns slew limit, all on ``net3723`` (``BUFx5_ASAP7_75t_L``, 24 loads),
worst 0.4003 ns at SS at ``_33528_/A2``. The ECO repairs slews before it
routes every net again, and this net came out longer. The clock arrives
28 ps later than in release 1.0, which was not looked into.

Two trials against the corner spacing did not land. Keeping the trunk nets
as routed regular nets during the signal routing (no special wires) left no
marker but let the router move them, and rule (a) rose to 111 segments on
``route_unfilled.odb``. Drawing the held shapes 10 nm wider on M2 and above, with
the metal of each held via, made the signal routing slower to converge (11
markers after its 12th iteration, 0 after its 16th, 08:16 to 08:47), and
``signoff run --only routing`` on its ``route.odb``, taken as the final
database, passed all 6 items, where the same run on this build's
``route.odb`` found 14 corner spacing markers (1 on M2, 12 on M3, 1 on M5).
Rule (a) on it read 1 segment. This margin is in the flow since commit ``c1a7653``, after
this record's builds; the ECO, Vt swaps and a whole ``signoff`` have not run
with it.

The ECO's reading now agrees with a new session's: the ECO read setup
+2.3 ps at SS and hold +7.6 ps at FF after its routes, and the Vt swap stage,
a new session on the same database and parasitics, read +2.5 ps and
+7.6 ps before its swaps. On the engine's routed database and its SPEF, two
sessions that differed only in the order of SDC and SPEF picked different
reference registers (``e5_distance[106]`` with the SDC first,
``u_token_fifo.g_entry[12].word[53]`` with the SPEF first) and read hold at
FF at -2.6 and +1.4 ps. ``signoff`` reads +7.6 ps on the final database, as
the flow's stages now do.

The ECO stage alone, run again on the same routed database with the
cut guides for the two trunk nets that it routes again (commit
``ddddbc1``), left rule (a) at 4 on ``eco.odb``; the final engine of this
record, routed on their global-route guides, has 5.

The top
-------

``make lzm_top-route lzm_top-final lzm_top-gds`` built the top on that
engine's views (07:23 to 08:25), with the scripts of commit ``ddddbc1`` for
its trunk stage and ECO. Its ``clk`` pin lies on M7 track 7874 at
x 503.952 um. The trunk stage routed its 11 trunk nets alone (336
blockage rectangles on M2 to M5 around 23 openings), and none left its own
cells. The ECO routed no trunk net again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This build
   * - Global routes after two rounds, setup at SS / hold at FF
     - +1.1 / +0.8 ps
     - +5.7 / +2.7 ps
   * - ECO before and after, and the Vt swap stage's new session (setup SS /
       hold FF)
     - after +23.8 / +8.2 ps (its own session +5.3 ps hold)
     - before +30.1 / -4.4 ps, after +19.5 / +17.0 ps, new session
       +19.5 / +17.0 ps (no swap)
   * - Flat timing at SS (``scripts/check_flat_timing.tcl``)
     - setup +9.4, hold +23.0 ps; skew ``clk`` 80.5, ``axil_clk`` 71.9 ps
     - setup +7.6, hold +21.7 ps; skew ``clk`` 76.8, ``axil_clk`` 47.0 ps
   * - Rules (a) / (b) / (c) on ``final.odb``
     - 22 / 0 / 0
     - 0 / 0 / 0
   * - Top drop check
     - 32.44% VDD, 31.31% VSS (old network)
     - on ``route.odb`` with the engines at 151.1 mW and 16.9 mW spread over
       25,810 cells: 2.84 mV (0.41%) VDD at ``clkload94``, 2.65 mV (0.38%)
       VSS; engines 0.31% and 0.27%; pass
   * - Cells placed and routed (taps), clock-net buffers (delay-named),
       hold-named cells
     - 27,469 (10,242), 808 (276), 4,141
     - 27,608 (10,242), 858 (331), 4,202
   * - Utilization, channels, SLVT share
     - 65.8%, 10.368 um, 10.4%
     - 65.9%, 10.368 um, 11.1%

The top drop check on ``final.odb`` with ``signoff``'s instance power passed
at 10.72 mV (1.53%) VDD and 12.16 mV (1.74%) VSS, both at staging register
files, with the engines at 0.31% and 0.27%.

``signoff run signoff/lzm_top.toml`` (08:25 on) found a short between VDD and
``clock_spine_branch_west_net`` (``lvs``). The trunk stage's first round had
left it at (331.39, 24.69) um on M5, at the via stack over the spine's west
branch buffer under an M5 supply strap, with a spacing marker of
``clock_spine_branch_east_net`` at (485.1, 23.0) um in the same place on the
east side. Held through the signal routing, the short reached the final top.
A second round on the top's global routes (commit ``50d4b7b``) routed both
nets again alone and kept both markers. Placing the branch buffers so that
their pins lie between the M5 straps was not tried. Its ``routing`` check
also failed on the short, the two spacing markers at the east branch buffer,
and two corner spacing markers on M3 between the held trunk and signal wires
(for example ``_11600_`` and ``clock_engine_1_net`` at (322.443, 42.901) um).
Its verdict was SIGNOFF FAIL with 26 checks passed and
``routing``, ``drc``, ``lvs`` and ``levels`` failed (09:14). ``drc`` found
four M3.S.6 corner markers of the held trunk, the M5 bend of the short
(M5.AUX.3) and the two M5.S.1 markers at the east branch buffer; ``levels``
failed on the engine's own FAIL. ``record`` passed (15 of 15 items against
release 1.0's recorded top), as did ``slack``, ``clocks``, ``electrical``,
``ir`` and ``power``. Flat timing at FF read setup +145.6 ps and hold
+7.6 ps, with skew 67.1 ps on ``clk`` and 15.1 ps on ``axil_clk``.

Not run
-------

- ``make signoff`` whole, on any commit of this record; the run records and
  figures above come from the stages run one by one in one build folder.
- The ECO, Vt swaps and ``signoff`` on an engine built with the 10 nm wider
  held shapes or with the regular trunk nets.
- The scan shift simulation, the views against flat timing and ``make
  handoff`` on this build.
