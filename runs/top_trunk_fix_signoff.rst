Sign-off on the trunk cell fix
==============================

This record gives the ``signoff`` runs and the project's own checks on
build B of the record Top trunk cells in the global route, the first build
of the top's global route stage that holds the trunk cells, and the state
of build C, ``make signoff`` from a new clone into an empty build folder.
Times are UTC on 2026-12-25, on 15 cores, with every flow stage at four
threads (eight in detailed routing) and ``signoff`` at ``-j 8``. Timing is
at SS (setup) and FF (hold) with 5% derates.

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
its command and the content of its inputs, so the same stages would be
built on ``3b325b6``; build C below makes that run.

``signoff`` verdicts
--------------------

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

Own checks
----------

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
from 16:58, beside build B's steps. At 20:00 it was in the engine's
signal routing stage (its trunk routing stage ended at 18:40). Build B's engine
took 3 h 48 min from synthesis to views and its top 1 h 45 min to GDS, and
build B's sign-off steps 2 h 54 min, so build C cannot finish inside this
session; it had given no result when this record was written.
