Top routed closure build
========================

This build took ``lzm_top`` from the RTL with the input skid change
(``14c524c``) through synthesis, the floorplan, placement, the designed
clock tree, global and detailed routing, the timing ECO and the stream, by
``make`` in ``build/`` on commit ``9927c29``, on the engine of record (its
stages all kept, views of the engine closure build). The tree stage counts
the scan pipeline stages, which are plain flops, as registers
(``368d51b``), and the ECO balances the clock again on the extracted
parasitics (``9927c29``). Timing is at SS (setup) and FF (hold) with 5%
derates; the engines are timed through their views unless flat timing is
named.

Tree and global routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Closure build (``9333c3d``), placement estimate
     - This build, placement estimate
   * - ``clk`` register latency
     - 532.6 to 590.2 ps
     - 548.5 to 574.9 ps, mean 561.6 ps
   * - ``axil_clk`` register latency
     - 566.4 to 584.1 ps
     - 568.4 to 577.6 ps
   * - Engine pin arrival plus insertion (251.5 ps)
     - 557.1 to 570.9 ps
     - 551.0, 562.4, 568.9 and 553.5 ps
   * - Clock buffers (delay stages)
     - 710 (161)
     - 771 (261)

After the tree's repair, setup read +6.9 ps at SS and hold +8.9 ps at FF.
Global routing had no overflow. Its two repair rounds took setup at SS from
-75.9 ps to +20.0 ps (TNS 0); hold is left to the ECO and read -27.8 ps at
FF (TNS -6,851.8 ps), mostly at the input skid registers, whose clock
arrives about 40 ps after the mean at FF. On the global routes the
``clk`` registers spread from 523.8 to 598.2 ps at SS (the scan pipeline
stages now within it), and after detailed routing from 477.0 to 546.1 ps:
the routed spine and risers on M6 and M7 are faster than the M5 estimate
the tree is balanced on, by 25 to 59 ps depending on the branch, and the
token registers in the north band came out earliest. Detailed routing ended
with no marker, and the rule check counted 41 trunk segments off M6/M7
(116 on the second build).

ECO
---

Three ECOs ran on the same routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup SS / hold FF (ps)
     - Router markers
     - Flat skew of ``clk`` at SS
   * - Timing repair only (``368d51b``)
     - +4.7 / +7.5
     - not recorded
     - 101.4 ps
   * - Clock balance at 10 ps, register files included: 107 delay buffers
     - +10.0 / -12.2 (staging register file write data)
     - 12 shorts on M2
     - not run
   * - Clock balance at 20 ps, register files left alone: 44 delay buffers (build of record)
     - -0.0 / +7.5
     - 9
     - 88.5 ps

The first ECO met the views' timing, but flat timing read the skew of
``clk`` at 101.4 ps at SS, from ``tok2_data[16]`` at 477.0 ps to a register
file's clock in engine 1 at 578.4 ps. The second delayed every leaf more
than 10 ps early to the engines' register mean (514.5 ps) and the staging
register files with them; their write data then missed hold, and the router
left 12 shorts. The third delays only leaves more than 20 ps early and no
register file: 44 delay buffers took the top's registers to 492.9 to
546.0 ps at SS (on the trial's estimate for the new nets). Its router
stopped once on DRT-1231 (``tok0_data[15]``, the scan enable net routed
again) and ended with 9 markers, 8 shorts on M2 and one cut spacing on V3,
at the same spots in every pass; the step that routes the nets of the
markers again ran three times without change::

    after      setup  SS  WNS      -0.0 ps  TNS        -0.0 ps
    after      hold   FF  WNS       7.5 ps  TNS         0.0 ps

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
   * - Cells synthesized
     - 17,002
   * - Cells routed, without taps and fill
     - 26,803 (10,242 taps)
   * - Clock buffers (delay stages)
     - 815 (305, of which 44 from the ECO)
   * - Hold buffers
     - 2,605
   * - Rule check (a) / (b) / (c)
     - 41 / 0 / 0
   * - Utilization, channels
     - 65.8% of the core (no target at this level), 10.4 um between engines
   * - SLVT share
     - 8.7%

Flat timing
-----------

``scripts/check_flat_timing.tcl`` on the final netlists and parasitics of
both levels. Skew is now the spread of each clock's late arrival over every
register and register-file clock pin it reaches in both levels, since
``report_clock_skew`` counted the clock gates' enable checks as skew and
took CRPR off its hold figure (-154.4 ps on a register's own feedback path).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Skew ``clk``
     - Skew ``axil_clk``
     - Verdict
   * - SS
     - -4.3 ps
     - +17.0 ps
     - 88.5 ps (489.9 to 578.4 ps)
     - 18.1 ps
     - fail
   * - FF
     - +148.3 ps
     - +3.0 ps
     - 84.9 ps (301.2 to 386.1 ps)
     - 14.5 ps
     - pass

The setup miss is the input ``rst_n`` into ``g_reset_copy[1].token_reset_n``
(-4.3 ps). Flat timing counts the port budgets from the mean of every
register in both levels (518 ps at SS), the views' timing from the top's
registers alone, so the same path reads about 4 ps better there. The
widest spread of ``clk`` now lies inside the engines: engine 3's earliest
register (489.9 ps) and engine 1's register-file clock (578.4 ps), whose
engine pins arrive 18 ps apart.

Sign-off checks
---------------

``signoff run signoff/lzm_top.toml --only slack,clocks,electrical,ir,routing``
ran on the final database; it is no sign-off run. Slack missed setup at SS
by 1.1 ps on the same ``rst_n`` path (1 of 7,580 endpoints) and met hold at
both corners; electrical passed (the second build's slew miss is gone); ir
stopped on the delay stages below. Clocks and routing had not reported when
this record was written. The scan shift simulation
(``scripts/check_scan_shift.sh`` on the final databases) passed through all
20 chains of the top and the 4 of the engine.

Open
----

- Supplies: the 44 delay stages of the ECO's clock balance have their
  supply pins on no net. ``signoff`` ir stopped on them ("their supply pins
  are on no supply net"), since the ECO kept them from repair before its
  supply connection, which skips such cells. The script now connects them
  first; this build's database keeps the fault.
- Routing: 9 markers from the ECO's router. The routed database before the
  ECO had none.
- Flat setup at SS: -4.3 ps on ``rst_n``.
- Rule (a): 41 trunk segments off M6/M7.
- Not run on this build: ``signoff`` DRC, LVS and the whole run, and the comparison of the engine's views with flat
  timing. The drop on both rails is over 2.5% (run record Top grid rules
  and drop, and the supply study there), and the top grid and the engines'
  feed need the changes that study names.
- The grid of the later commits (M8 at 3.6 um over the engines' pin pairs,
  pad columns placed for the engines, new bump sources) and the engine's new
  tree stage came after this build, so ``make`` on them builds both levels
  again.
