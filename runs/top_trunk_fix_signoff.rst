Sign-off on the trunk cell fix
==============================

This record gives the ``signoff`` runs and the project's own checks on
build B of the record Top trunk cells in the global route, the first build
of the top's global route stage that holds the trunk cells; build C, a
``make signoff`` from a new clone into an empty build folder that its
machine's shutdown ended; and build D, the same on a later commit, which is
the run of record. Times are UTC (builds B and C on 2026-12-25), on 15
cores, with every flow stage at four threads (eight in detailed routing)
and ``signoff`` at ``-j 8``. Timing is at SS (setup) and FF (hold) with 5%
derates.

How build B was made
--------------------

Build B is one build folder, filled by three ``make`` runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start to end
     - Result
   * - ``make signoff`` on a new checkout, ``build/`` empty
     - ``cf81a40``
     - 09:45 to 13:33
     - engine built from synthesis to GDS and views; stopped by hand once
       the engine's views were written
   * - ``make signoff`` in the same folder
     - ``ec2790f``
     - 13:33 to 15:55
     - every engine stage kept by its digest (the fix changes no input of an
       engine stage); top built from synthesis to GDS; stopped by the end of
       the session in the hand-off step
   * - ``make signoff`` in the same folder
     - ``3b325b6``
     - 16:58 to 19:52
     - every stage of both levels kept by its digest (the commits after
       ``ec2790f`` change documents and ``signoff/pending`` only); hand-off,
       ``signoff`` whole on each level and every own check
   * - ``make lzm_engine-picture lzm_top-picture``
     - ``3b325b6``
     - 19:52 to 19:54
     - ``build/<level>/reports/final.png`` (``flow/picture.tcl``), copied
       to ``runs/lzm_engine_routed.png`` and ``runs/lzm_top_routed.png``

So build B is not one ``make signoff`` run of one commit from an empty
folder: its engine was built on ``cf81a40`` and its top on ``ec2790f``,
and ``make`` kept both by digest on ``3b325b6``. Each stage's digest covers
its command and the content of its inputs, so ``3b325b6`` would build the
same stages where the flow repeats exactly; builds C and D below make that
run, and build D's top routes came out otherwise.

Build B: ``signoff`` verdicts
-----------------------------

``make signoff`` on ``3b325b6`` ran ``signoff run signoff/<level>.toml
--out build/signoff/<level> -j 8`` on each level (no ``--record``, no
``--release``):

.. list-table::
   :header-rows: 1

   * - Level
     - Start to end
     - Verdict
     - Checks
   * - ``lzm_engine``
     - 17:00 to 17:18
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``lzm_top``
     - 17:18 to 19:08
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two items of the clean ``cf81a40`` build and the rest of the top's
``drc``:

- ``lzm_top:drc:rule/M5.S.1``: no marker. ``drc`` passed its 3 items
  (``gds/wires``, ``gds/cells``, ``deck``: "ran 258 rules", 0 judged
  markers). The deck ran on 289 of the die's 1,445 windows of about 10 um
  (the default draw); the window at x 327.9 to 337.8 um, y 19.8 to 29.6 um,
  which holds both former places at (331.27, 24.22) and (331.29, 24.22) um,
  was among them (``drc/violations.txt`` lists 1,039 stock-rule markers in
  it). 575,227 markers lie in 17 rules that stock blocks break too, which
  ``signoff`` does not judge (V7.M8.AUX.2 444,882, V4.M5.AUX.2 65,419,
  V2.M3.AUX.2 30,844, V5.M6.AUX.2 14,399, and 13 more).
- ``lzm_top:routing:rules/Metal_Spacing/M5``: ``routing`` passed its 6
  items, ``rules`` at "0 violations", with 0 shorts, 0 of 29,899 signal
  nets open, 0 nets above M7 and 446,107 um of wire.
- M3.S.6: no marker. The windows that held the two M3.S.6 markers of the
  top of record Trunk closure trials, at (128.55, 118.50) and (772.95,
  99.55) um, were both among the 289 (4,531 and 4,855 stock-rule markers
  listed in them).

The engine's ``drc`` ran on 44 of its 220 windows with 0 judged markers
(30,088 stock-rule markers in 16 rules), and its ``routing`` read 0
violations.

Figures of the two runs (``signoff``'s own lines):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lzm_engine``
     - ``lzm_top``
   * - Setup WNS, func SS
     - +9.5 ps (``rst_n`` to ``u_front.u_scrubber.live[1]``)
     - +22.4 ps (``g_stat_read[3].value[1]`` to ``s_axil_rdata[1]``)
   * - Hold WNS, func FF
     - +8.0 ps (a bank's copy-1 read row to its macro)
     - +13.6 ps (``u_regs.scratch[11]`` to ``scratch[17]``, scan in)
   * - Hold WNS, func SS
     - +19.7 ps
     - +35.6 ps
   * - Clock skew / port skew (SS)
     - 56.7 ps / 42.5 ps (limit 45.45)
     - 69.1 ps / ``clk`` 18.0 ps, ``axil_clk`` 64.3 ps (limits 45.45, 90.9)
   * - Clock arrival at the registers, SS / TT / FF
     - 292.8 / 212.3 / 167.2 ps
     - ``clk`` 477.8 / 365.3 / 300.1 ps; ``axil_clk`` 506.0 / 365.4 / 283.5 ps
   * - Clock-pin slew at TT
     - 52.1 ps
     - 47.4 ps
   * - Worst slew
     - 0.3169 ns at SS (limit 0.32)
     - 59.2 ps at an engine input at SS (limit 60 ps there), 0.3065 ns at FF
   * - IR drop
     - 0.370% VDD, 0.385% VSS (2.70 mV)
     - 2.22% VDD, 2.40% VSS (16.8 mV)
   * - Power at TT
     - 151.1 mW (126.3 mW in the macros)
     - 747.0 mW (730.0 mW in the macros, each engine at its 151.1 mW)
   * - Cells (``size``)
     - 27,608 synthesised; 24,923 logic cells
     - 16,963 synthesised; 14,605 logic cells; 114,297 at all levels
   * - Die area
     - 21,033 um2 (198.72 x 105.84 um)
     - 141,835 um2 (844.56 x 167.94 um)
   * - Bench
     - 12 runs pass; 8.0 bytes a cycle, latency 9 cycles
     - 11 runs pass; 32.0 bytes a cycle
   * - Mutants
     - 30 of 30, 19 of 20 in control
     - 28 of 30, 20 of 20 in control
   * - Line / branch coverage
     - 100% / 100%
     - 100% / 100%

The surviving mutants are those that the specification's section Mutants
that no test can catch lists: the engine's copy-1 read enable stuck at 1
(survivor 109, control), and at the top a bank's scrub grant bit stuck at 1
(survivor 3) and a scan pipeline stage bit stuck at 1 (survivor 24). The
``record`` check passed against ``runs/signoff.csv`` at both levels.

Build B: own checks
-------------------

``make signoff``'s own checks on the two ``final.odb`` databases, 19:08 to
19:52, every one PASS:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``check-flat-timing-SS``
     - setup +10.0 ps, hold +23.8 ps, TNS 0; skew ``clk`` 80.3 ps (22,414
       clock pins), ``axil_clk`` 75.6 ps
   * - ``check-flat-timing-FF``
     - setup +146.1 ps, hold +8.0 ps, TNS 0; skew ``clk`` 67.0 ps,
       ``axil_clk`` 13.4 ps
   * - ``check-four-state``
     - 0 unknown outputs over 611 cycles at both levels, RTL and netlist;
       every engine's ``stat_init_done`` high at cycle 144 (engine) and 145
       (top)
   * - ``check-scan-shift``
     - 24 chains: the engine's 4 (4,837 scan flops) and the top's 20 (2,994
       scan flops; chains 0 to 15 through the engines and their 0, 2, 6 and
       10 pipeline stages)
   * - ``check-top-drop``
     - 1.53% VDD (10.72 mV), 1.74% VSS (12.16 mV), worst at staging macros;
       engines 0.31% and 0.27%
   * - ``check-rules-lzm_engine`` / ``check-rules-lzm_top``
     - (a) / (b) / (c): 0 / 0 / 0 at both levels
   * - ``check-utilization-lzm_engine``
     - 47.0% (target 46%, +1.0 point)
   * - ``check-utilization-lzm_top``
     - 65.9% (no target); channels between engines 10.368 um (limit 12)
   * - ``check-vt-mix-lzm_engine`` / ``check-vt-mix-lzm_top``
     - SLVT 6.8% of 34,226 cells / 10.0% of 27,471 cells (limit 25%)
   * - ``handoff``
     - 30 files, manifest at commit ``3b325b6`` (clean)

``make signoff`` ended with "every step passed or is open" and no step
open, since ``signoff/pending`` holds no row.

Build C: ``make signoff`` from a new clone
------------------------------------------

A new clone of ``3b325b6`` with an empty build folder ran ``make signoff``
from 16:58, beside build B's sign-off steps. Its engine was built from
synthesis to its views by 21:40, and by 23:13 its top was in the ECO
stage. The run ended there, before 23:31, when its machine was shut
down; the build folder was lost with it, so build C gave no verdict and no
own check.

Before it ended, build C's stage files were compared with build B's by
MD5:

- Engine: the synthesis netlist and the place, clock tree and global route
  databases are the same files. The trunk, route, ECO and final databases
  differ as files, but ``final.def`` is the same and ``final.spef`` differs
  only in its ``*DATE`` line; the hand-off netlist ``final.v``, the
  abstract ``lzm_engine.lef`` and the views ``lzm_engine_SS.lib``,
  ``lzm_engine_TT.lib`` and ``lzm_engine_FF.lib`` are the same files.
- Top: the synthesis, place, clock tree, global route, trunk and route
  databases are the same files.

So, as far as it went, the run from an empty folder on ``3b325b6`` rebuilt
build B's engine layout and its top up to the route stage unchanged. The
top's ECO, final and GDS stages, the hand-off and the sign-off steps were
not reached, so this does not stand in for build D below.

Build D: ``make signoff`` on ``5b46a14`` from a new clone
---------------------------------------------------------

A new clone of ``5b46a14`` (the commits after ``3b325b6`` change documents
only) ran ``make signoff`` into an empty build folder, alone on a replaced
machine (15 cores), from 23:41 on 2026-12-25; times after midnight are on
2026-12-26. This is the run of record of this flow: one ``make signoff`` of
one commit from an empty folder.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Start to end
     - Result
   * - engine, synthesis to GDS and the abstract for the top
     - 23:41 to 01:45
     - trunk, route and ECO stages 0 router markers; after the ECO and Vt
       swaps setup +9.5 ps at SS, hold +8.0 ps at FF (the flow's own
       figures)
   * - top, synthesis to GDS
     - 01:45 to 02:50
     - trunk, route and ECO stages 0 router markers; after the ECO and Vt
       swaps setup +17.8 ps at SS, hold +13.6 ps at FF (the flow's own
       figures)
   * - hand-off and bump sources
     - 02:50 to 03:06
     - 30 files, manifest at commit ``5b46a14`` (clean); bump sources equal
       to ``signoff/lzm_top.bumps.toml``
   * - ``signoff`` on ``lzm_engine``
     - 03:06 to 03:15
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``signoff`` on ``lzm_top``
     - 03:15 to 04:16
     - SIGNOFF FAIL: 29 passed; failed: electrical; not applicable: frozen,
       antenna, rebuilt, faults
   * - own checks
     - 04:16 to 04:51
     - every one PASS; the run ended with "make signoff: 1 steps failed"
       (``signoff-lzm_top``)

While the top was being built, ``signoff run signoff/lzm_engine.toml`` ran
on the same engine into a folder of its own (``-j 6``, 01:58 to 02:09) and
gave SIGNOFF PASS with the same 29 checks and figures; it is not part of the
run of record.

The two items and the top's ``drc``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``lzm_top:drc:rule/M5.S.1``: no marker. ``drc`` passed its 3 items
  (``gds/wires``, ``gds/cells``, ``deck``: "ran 258 rules", 0 judged
  markers) on 289 of the die's 1,445 windows (the default draw). The window
  at x 327.9 to 337.8 um, y 19.8 to 29.6 um, which holds both places of the
  ``cf81a40`` markers, was among them (1,055 stock-rule markers listed in
  it). 579,194 markers lie in 17 rules that stock blocks break too, which
  ``signoff`` does not judge (V7.M8.AUX.2 448,539, V4.M5.AUX.2 65,637,
  V2.M3.AUX.2 30,992, V5.M6.AUX.2 14,377, and 13 more); none is M5.S.1 or
  M3.S.6.
- ``lzm_top:routing:rules/Metal_Spacing/M5``: ``routing`` passed its 6
  items, ``rules`` at "0 violations", with 0 shorts, 0 of 29,902 signal nets
  open and 446,153 um of wire.
- M3.S.6: no marker. The windows of the two markers of top T1 (run record
  Trunk closure trials), at (128.55, 118.50) and (772.95, 99.55) um, were
  both drawn (4,609 and 4,855 stock-rule markers listed in them).

The engine's ``drc`` ran on 44 of its 220 windows with 0 judged markers
(30,088 stock-rule markers in 16 rules), and its ``routing`` read 0
violations, 0 shorts and 0 of 34,965 nets open.

Own checks
~~~~~~~~~~

``make signoff``'s own checks on build D's two ``final.odb`` databases,
04:16 to 04:51, every one PASS (the same commands, run beside it from 03:53
to 04:28 in a second clone whose build folder links to build D's level
folders, gave the same figures):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``check-flat-timing-SS``
     - setup +10.0 ps, hold +23.8 ps, TNS 0; skew ``clk`` 80.6 ps (22,414
       clock pins), ``axil_clk`` 75.4 ps
   * - ``check-flat-timing-FF``
     - setup +146.4 ps, hold +8.0 ps, TNS 0; skew ``clk`` 67.3 ps,
       ``axil_clk`` 13.3 ps
   * - ``check-four-state``
     - 0 unknown outputs over 611 cycles at both levels, RTL and netlist;
       every engine's ``stat_init_done`` high at cycle 144 (engine) and 145
       (top)
   * - ``check-scan-shift``
     - 24 chains: the engine's 4 (4,837 scan flops) and the top's 20 (2,994
       scan flops)
   * - ``check-top-drop``
     - 1.53% VDD (10.72 mV), 1.74% VSS (12.16 mV), worst at staging macros;
       engines 0.31% and 0.27%
   * - ``check-rules-lzm_engine`` / ``check-rules-lzm_top``
     - (a) / (b) / (c): 0 / 0 / 0 at both levels
   * - ``check-utilization-lzm_engine``
     - 47.0% (target 46%, +1.0 point)
   * - ``check-utilization-lzm_top``
     - 65.9% (no target); channels between engines 10.368 um (limit 12)
   * - ``check-vt-mix-lzm_engine`` / ``check-vt-mix-lzm_top``
     - SLVT 6.8% of 34,226 cells / 10.0% of 27,474 cells (limit 25%)

``make signoff`` on ``5b46a14`` took 5 h 10 min from the empty folder to its
list of steps (23:41 to 04:51).

The top's miss: slew on ``net6675``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``electrical`` failed its six slew items (both modes, each corner), all on
one net:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins over 0.32 ns
     - Worst
   * - SS
     - 58
     - ``_26274_/A1`` 0.346 ns
   * - TT
     - 41
     - ``_26274_/A1`` 0.3398 ns
   * - FF
     - 70
     - ``_26274_/A1`` 0.3548 ns

``net6675`` is driven by the placement buffer ``place6675`` (BUFx10, LVT),
itself behind ``_25530_`` (INVx1), and has 152 loads (OA211, NAND2 and AO21
inputs) within 10 x 11 um at x 746 to 756 um, y 8 to 20 um, in the south
band under engine 3. Read in a session of the flow's own (``load_stage``,
the SS view, the flow's SDC, the stage's SPEF):

.. list-table::
   :header-rows: 1

   * - Database
     - Driver output slew
     - Wire capacitance, total resistance of the net
     - Slew at ``_26274_/A1``, SS
   * - ``route.odb`` with ``route.spef``
     - 156.4 ps
     - 16.56 fF, 10,367 ohm in 367 segments
     - 250.2 ps (worst load 250.8 ps)
   * - ``final.odb`` with ``final.spef``
     - 151.7 ps
     - 16.72 fF, 10,546 ohm in 376 segments
     - 346.0 ps (``signoff`` reads 0.346 ns)

The net's 153 pins are the same instances, masters and places in the route,
ECO and final databases. The ECO (``flow/eco.tcl``, which the top's
``flow/eco_top.tcl`` runs) takes up every signal wire and routes the whole
level again in detail on its guides; its signal net split and
``repair_design`` read the route stage's parasitics, on which the net read
250.8 ps, and nothing reads slews on the routes that the ECO itself makes.
The ECO's new tree of this 152-load net put its far loads about 95 ps further
out. The same ECO serves the engine, whose worst slew in this build is
0.3169 ns at SS against 0.32 ns: the engine passes, with 3.1 ps to spare,
on the same weakness.

The miss stands in ``signoff/pending`` as ``lzm_top:electrical:slew/*``
with its figure and cause. It is not yet mended: the mend belongs in the ECO
(read the slews of the routes that it makes, and split and route again any
net over the limit less its margin), at both levels, and needs a new build of
both levels and a new ``make signoff``.

Build D against build B
~~~~~~~~~~~~~~~~~~~~~~~

- Engine: the same layout as build B. Every ``signoff`` figure is the same
  (setup +9.485 ps SS, hold +8.042 ps FF, 24,923 cells, 421,767 um of wire,
  151.06 mW, IR 0.385%), and ``flow/picture.tcl`` on build D's
  ``final.odb`` gives the same file as ``runs/lzm_engine_routed.png``.
- Top: the same up to its global route stage (after repair round 2 setup
  -31.7 / -62.6 ps at SS and hold +1.3 ps at FF in both builds, and 11 of
  18 trunk cells moved off the M5 straps at the tree stage in both), and different from the route stage on: the ECO started from
  setup +22.6 ps at SS and hold -0.8 ps at FF (build B: +20.9 and -0.9).
  Build C, on the machine of build B, had given the same top route database
  as build B. Why build D's top routes differ is not known; the commits, the
  stage inputs and the thread counts were the same, and the machine was not.
- Top ``signoff`` figures of build D: setup +17.8 ps at SS (``s_axis_tvalid``
  to ``u_stream_in.head_keep[21]``; build B +22.4), hold +13.6 ps at FF
  (``beat_data[155]`` to a staging register file's ``wdata_in[27]``; build B
  +13.6) and +34.4 ps at SS, clock skew 68.9 ps, port skew ``clk`` 18.1 ps
  and ``axil_clk`` 64.1 ps, clock-pin slew 47.6 ps at TT, IR 2.22% VDD and
  2.40% VSS (16.8 mV), 747.0 mW (730.0 mW in the macros), 16,963 cells
  synthesised, 14,605 logic cells, 27,474 placed, 141,835 um2, mutants 28
  of 30 (survivors 3 and 24, as in build B) and 20 of 20 in control,
  line and branch coverage 100%.
- The top picture ``runs/lzm_top_routed.png`` is now build D's
  (``flow/picture.tcl`` on its ``final.odb``).
