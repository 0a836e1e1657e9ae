Engine closure fixes
====================

Runs on the engine's open items of the run record Trunk closure trials: the
rule (a) segment at the dummy load ``clkload16``, the M2 end-of-line markers
between ``clknet_1_1__leaf_clk`` and ``u_token_fifo.out_load``, and the slew
of ``u_front.g_bank[4].u_arbiter.select1[6]``. Times are UTC on 2026-12-23
and 2026-12-24, on 15 cores, with every flow stage at four threads (eight in
detailed routing). Timing is at SS (setup) and FF (hold).

Build B0: ``make signoff`` on commit ``8b1fe5d``
------------------------------------------------

``make signoff`` from a new checkout into an empty build folder (22:44),
stopped in the engine's ECO at 00:48 once its cause below was found, to free
the cores for B1. The stages up to the trunk stage took 20 minutes.

- Tree stage: 20 leaf buffers moved to their registers; ``clkload16`` moved
  0.054 um off the M5 straps.
- Trunk stage: 8 nets outside their own cells after round 1, 4 after round
  2, 1 after round 3 (``clknet_5_22_0_clk_regs``).
- Route stage: rule (a) 1 segment, 0.306 um of M3 of
  ``clknet_5_22_0_clk_regs`` at (131.256, 60.786) um, across the row edge
  from ``clkload16`` to its driver's via stack. After the move the cell
  spans x 131.220 to 131.544 um, under the VSS strap at 131.295 to 131.415;
  its only M5 track inside the outline (131.244) lies 39 nm from the strap,
  under the trunk rule's 48 nm on M5. The tree stage's test had kept the
  layer's own spacing and counted a track in any free span, on or off the
  grid.
- ECO (from 23:55): setup -24.9 / -56.3 ps at SS and hold +1.3 ps at FF
  before it; 7 signal nets split. Not finished.

Build B1: ``make signoff`` on commit ``de96917``
------------------------------------------------

``make signoff`` on the commit with the first three fixes (held shapes grown
by the end-of-line reach, the trunk cell test on grid tracks at the trunk
rule's spacing, ``repair_design`` again on the routed parasitics), from a
new checkout into an empty build folder (23:33), stopped at 02:35 in the
engine's ECO.

- Tree stage: ``clkload16`` moved 0.108 um, to x 131.166 um, where the M5
  track at 131.196 um lies 87 nm from the strap. No other trunk cell moved.
- Trunk stage: 7 nets outside their own cells after round 1, 3 after round
  2, 0 after round 3.
- Route stage (00:13 to 00:47): rule (a) 0. The detailed router ended with
  one short on M2 between ``u_token_fifo.out_load`` and
  ``clknet_1_1__leaf_clk`` at (84.954 to 84.983, 103.824 to 103.842) um, at
  the clock gate ``u_token_fifo.u_out_gate.u_icg`` (``ICGx1_ASAP7_75t_R`` at
  x 84.888 um). The trunk stage had put the gate's clock via stack at
  x 85.005 um, between the enable pin (M1 at x 84.960 to 84.978 um) and the
  clock pin's M2 (from x 85.117 um), and ran M2 from 84.996 um to the clock
  pin. The enable net's M2 ends at 84.978 um on the same track: 18 nm end
  to end, where M2 asks 31 nm. With the held shapes 10 nm wider (engine E1
  of the record Trunk closure trials) the router passed this spot and
  ``signoff`` found the end-of-line markers; with them grown by the
  keep-out's reach the router sees a short and cannot mend it, since the
  trunk is held.
- ECO (from 00:47): setup -23.8 / -39.3 ps at SS and hold +1.4 ps at FF
  before it; 0 clock nets and 9 signal nets split (``_03600_`` 317.7 ps,
  ``_03731_`` 307.2, ``_07289_`` 307.0, ``_10184_`` 312.6, ``_11029_``
  309.9, ``_13104_`` 354.8, ``_13787_`` 330.5, ``_14482_`` 307.6,
  ``_16094_`` 324.6); 36 new or resized cells, 124 nets routed again. Its
  detailed routing held 2 to 4 markers from the 40th iteration on, and
  wrote nothing to its log from 01:55 while it ran; it was stopped at 02:35.
  No ``signoff`` run.

The fix for the short (commit of this record): the trunk stage blocks M2
inside the trunk cells 36 nm around the M1 shapes of every pin on no trunk
net (the clock gates' enable and test enable, the leaf buffers' outputs),
so that the trunk ends at least 54 nm from such a pin (flow notes, section
Trunk clock routing).

Trial T2: the M2 pin blockage
-----------------------------

The engine from B1's global route (its stages up to there kept by their
digests) with the trunk stage of the commit of this record, in a scratch
build folder (from 02:16):

- Trunk stage: 8,618 blockage rectangles in the first round (7,141 without
  the pin blockage); 6 nets outside their own cells after round 1, 3 after
  round 2, 0 after round 3.
- Route stage (02:42 to 03:15): the detailed router reached 0 markers in its
  25th iteration (2 on M3 from the 17th to the 24th); rule (a) 0.
- ECO (03:16 to 03:54): setup -25.8 / -33.0 ps at SS and hold
  +1.3 ps at FF before it; 0 clock nets and 8 signal nets split (``_03600_``
  318.9 ps, ``_07289_`` 305.2, ``_10184_`` 312.0, ``_11029_`` 312.7,
  ``_13104_`` 356.7, ``_13787_`` 348.9, ``_14482_`` 308.5, ``_16094_``
  321.0). The first ``repair_design`` found 9 slew violations (2 resized,
  4 buffers in 11 nets); the second, on the routed parasitics read again,
  found 6 and changed no cell. Detailed routing reached 0 markers; setup
  -0.0 ps at SS and hold +8.0 ps at FF after it, and +9.5 ps at SS after 2 Vt
  swaps.
- ``scripts/check_rules.tcl`` on ``final.odb``: 0 / 0 / 0 (104 trunk nets,
  2,142 pin access segments).
- ``signoff run signoff/lzm_engine.toml`` on it (04:04 to 04:11, from the
  scratch checkout, so ``lock`` read no locked limits): SIGNOFF FAIL, 26
  checks passed, ``routing`` and ``electrical`` failed only on their pending
  rows (``lzm_engine:routing:rules/*/M2``, ``lzm_engine:electrical:slew/*/SS``),
  under which nothing failed; every other item of both checks passed, as
  did ``drc`` (44 of 220 windows), ``lvs``, ``slack``, ``clocks``, ``ir`` and
  ``record`` (16 of 16). Figures: setup +9.5 ps at SS, hold +8.0 ps at FF,
  wire 421,770 um, power 151.06 mW, die 21,033 um2, 24,923 cells. The rows
  and the rule check's row are removed with this record.

Not run
-------

- ``make signoff`` whole on any commit of this record: B0 and B1 were
  stopped in the engine's ECO, and T2 was made in a scratch folder from B1's
  global route.
- A top on T2's engine, its ``signoff`` run and the own checks at the top
  (flat timing, top drop, scan shift).
- ``signoff run --release``.
