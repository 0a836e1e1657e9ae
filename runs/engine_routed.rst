Engine routed
=============

These runs took ``lzm_engine`` from a new floorplan through placement, the
clock tree, global routing with repair and detailed routing. Timing is at SS
(setup) and FF (hold) with 5% derates, 10% on the register files, and
propagated clocks from the clock tree on. Before detailed routing the
parasitics are estimated (placement, then global routes), so those figures
are estimates. The register files have a typical view only.

Passage between the macro rows
------------------------------

The last run before these (record Engine first clock tree and global route)
overflowed global routing by 13,769 before the clock tree. Counting the nets
whose pins lie on both sides of a register-file column, all inside the macro
rows, gave 700, 687 and 465 for the three inner columns. Over a column only
M6 runs east to west, at about 6 tracks a 0.57 um routing cell, so the 67 um
of abutting rows offered about 700 tracks against that demand. The rows now
stand 9.6 um apart, which keeps the upper row's pins on the M4 grid, and the
bands gave up the height (south 16.2 to 11.88 um, north 20.28 to 15.0 um;
placement had filled them to only 18% and 29%).

.. list-table::
   :header-rows: 1

   * - Placed database, global route at 0.25
     - Rows abutting
     - Rows 9.6 um apart
   * - Overflow after the rip-up rounds
     - 13,769 (not converging)
     - 0 (9 rounds)
   * - Setup WNS at SS on the global routes, ideal clocks
     - not timed
     - -109.8 ps
   * - Placed setup WNS at SS (placement estimate)
     - +27.5 ps
     - +28.3 ps

Token FIFO clock gates
----------------------

After the clock tree, global routing still overflowed: 10,715 before the
rip-up rounds, and the rounds did not converge in 37 passes. The overflow sat
in the north band, and the congestion report named the trunk nets of the
token FIFO's fifteen gated clocks in most of its entries there. Each of these
trees reached flops along the whole band::

    [INFO CTS-0010]  Clock net "u_token_fifo.g_entry\[9\].entry_clk" has 93 sinks.
    [INFO CTS-0024]  Normalized sink region: [(14.6719, 67.7037), (102.152, 77.3037)].

The entries now take a write enable and hang on the ungated tree (1,395
multiplexers, 27,624 synthesized cells against 24,818). The first pass of
global routing after the tree then overflowed by 8,154, now at the mouths of
the passage, and at the kit's 0.25 adjustment it still had overflow after 33
rounds. At 0.15 it clears in eight rounds with 28.5% of the tracks used, and
global routing now runs at 0.15.

Clock tree rule and detailed routing
------------------------------------

The first detailed route kept 2,850 rectangles-only markers on M5 through
three passes (2,845, 2,850, 2,850) while the rest fell from 23,095 to 7,709.
The clock rule doubled the wire width, and the kit's width tables allow
nothing between one and five times the minimum on M4 to M7, so every place
where a clock wire narrowed to a pin broke the rule. The rule now doubles only
the spacing, at the kit's width, and the first pass of the next route had no
such marker.

Global routing with repair
--------------------------

Routed wires run longer than the placement estimate. Two rounds of repair on
the global-route parasitics, each followed by incremental global routing,
brought timing back:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - After the clock tree (placement estimate)
     - +7.0 / 0
     - +0.4 / 0
   * - Global route, before repair
     - -101.9 / -20,950
     - -22.2 / -770
   * - After round 1
     - +6.0 / 0
     - -18.9 / -160
   * - After round 2
     - +13.9 / 0
     - -7.8 / -60

The clock tree added 3,100 hold buffers and the two rounds 1,390 more. Skew
with derates is 120 to 126 ps at SS on the global routes, against the 100 ps
target: the gated front-end branches arrive about 120 ps before the flops of
the ungated tree (``u_front.e2_window`` at 289 ps, ``e4_entry`` at 409 ps).
The remaining hold misses are on scan inputs (``SI``) of the E4 registers.

Detailed routing and sign-off
-----------------------------

Detailed routing from the repaired global routes (eight threads, 58 minutes)
ended clean::

    [INFO DRT-0199]   Number of violations = 19692.   (first pass)
    [INFO DRT-0199]   Number of violations = 180.     (fourth pass)
    [INFO DRT-0199]   Number of violations = 0.

The first attempt of this step lost its routes, because the fill stopped
with ``DPL-0050 No fillers found for LVTN`` before the database was saved.
The fill now offers every flavour's filler, and the routes are saved before
it. ``flow/final.tcl`` extracted the parasitics and
``flow/gds.py`` streamed the layout (168 cells, 190.08 x 105.84 um, the
register files left as empty abstracts). The engine's views were written
from the extracted database, one corner a session.

These runs were made in a trial build folder from the scripts of this
commit, the route stage from the saved global-route database, and the
routed files were then copied to ``build/lzm_engine`` for sign-off.

.. list-table::
   :header-rows: 1

   * - Routed engine
     - Figure
     - Source
   * - Cells (without taps and fill)
     - 35,129 and 3,863 taps
     - ``scripts/check_vt_mix.tcl``
   * - Standard-cell area with taps
     - 5,084.9 um2
     - ``scripts/check_utilization.tcl``
   * - Utilization (cells, taps, macros over the core)
     - 49.2%, target 46% (+3.2 points, within the 4-point tolerance)
     - ``scripts/check_utilization.tcl``
   * - SLVT share
     - 6.8%
     - ``scripts/check_vt_mix.tcl``
   * - Router markers
     - 0
     - detailed routing
   * - Rules (a) / (b) / (c)
     - 914 / 0 / 0
     - ``scripts/check_rules.tcl``
   * - Scan shift, four chains
     - pass
     - ``scripts/check_scan_shift.sh``

Rule (a) fails: 914 wire segments of the 109 clock nets above the last
buffer level lie on M2 to M4 outside the pins they reach (for example
0.81 um of ``clk_regs`` on M3). The router holds those nets to M5 and M6
only for their global routes, and the detailed router still jogs on lower
layers near the pins.

Whole sign-off run
------------------

``signoff run signoff/lzm_engine.toml`` on the routed engine (all checks,
both modes, every corner) passed 24 checks and failed five::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 23 pins over; worst u_front.u_mem_qword.u_clock_gate.u_icg/SE 0.3547 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.007223 ns (at least 0), e4_count[2]$_DFF_P_/QN to e5_length[11]$_DFF_P_/D; 2 of 10961 endpoints miss
            fail hold/func/FF: -0.008428 ns (at least 0), u_front.g_bank[1].u_bank.grant1_mem[7]$_DFF_P_/QN to e4_entry[325]$_DFF_P_/SI; 12 of 10961 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 80.915 ps (at most 60), u_front.e1_offset[10]$_SDFFE_PP0P_/CLK; 15 of 4837 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.7501 % (at most 0.5), 12.3 mV at e5_distance[10]$_DFF_P_ (106.245, 85.05)
            fail drop/VSS: 1.8409 % (at most 0.5), 12.9 mV at clkbuf_leaf_137_clk_regs (85.05, 88.02)
    ERROR record       0 of 1 items passed
    figures: ... power_mw=150.45 period_ns=0.909 setup_slack_ns=-0.007223 hold_slack_ns=-0.008428 ...
    SIGNOFF FAIL lzm_engine (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

The record check failed only because ``runs/signoff.csv`` had no row yet; the
run was repeated with ``--record``, which wrote it. DRC ran on 44 of the
die's 220 windows (the tool's sampling), LVS traced metal and vias to the
cells' pins because the kit has no LVS deck, and both passed, as did the
gate-level simulation, equivalence, crossings, the routing check and the
grid check. Each miss stands in ``signoff/pending`` with its figure.

Timing ECO
----------

The engine was built again from a clean build folder with the committed
scripts (commit 81c4ca0). Every stage up to detailed routing repeated the
figures above exactly (setup -7.2 ps at SS, hold -8.4 ps at FF on the
extracted parasitics, 0 router markers). ``flow/eco.tcl`` then ran on the
routed database.

The first attempt extracted the parasitics in the ECO session itself. The
detailed router afterwards found 1,250,050 markers by 60% of its first
pass, on the wires of nets that the ECO had not touched::

    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: net5705
        bbox = ( 70.164, 83.646 ) - ( 70.182, 83.682 ) on Layer M3
        Completing 60% with 1250050 violations.

Extraction drops the detailed router's patches from the database it runs
on. The run was stopped, and the parasitics now come from
``flow/extract.tcl`` in a session of its own (``route.spef``). The second
attempt repaired hold on 103 endpoints with 102 ``BUFx2_ASAP7_75t_R``,
swapped three cells to SLVT for setup, legalized the new cells with every
other cell locked (none moved), and routed the 220 nets on changed cells
again. The detailed router ended with 0 markers::

    ECO cells: 105 new or resized, 0 moved, 0 removed; 220 nets to route again
    before     setup  SS  WNS      -7.2 ps  TNS        -8.3 ps
    before     hold   FF  WNS      -8.4 ps  TNS       -35.2 ps
    after      setup  SS  WNS       7.4 ps  TNS         0.0 ps
    after      hold   SS  WNS      22.5 ps  TNS         0.0 ps
    after      hold   FF  WNS       6.8 ps  TNS         0.0 ps

The final engine holds 35,231 standard cells without taps and fill, 3,863
taps and the 16 register files. The timing views for the top
(``lzm_engine_{SS,TT,FF}.lib``, one session a corner, from an SDC without
driving cells) give a clock tree path of 203.0 to 287.0 ps at SS.

Whole sign-off run after the ECO
--------------------------------

``signoff run signoff/lzm_engine.toml --record`` on the ECO database (all
checks, both modes, every corner, six jobs, 16 minutes) passed 25 checks,
slack among them, and left three open under their rows in
``signoff/pending``; the record check is not applicable in a recording run,
which wrote ``runs/signoff.csv``::

    OPEN  electrical   7 of 13 items passed, 410 s
            fail slew/func/SS: 23 pins over; worst u_front.u_mem_qword.u_clock_gate.u_icg/SE 0.3547 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed, 752 s
            fail slew/func/TT: 80.951 ps (at most 60), u_front.e1_offset[10]$_SDFFE_PP0P_/CLK; 15 of 4837 pins over
    OPEN  ir           0 of 2 items passed, 972 s
            fail drop/VDD: 1.7501 % (at most 0.5), 12.3 mV at e5_distance[10]$_DFF_P_ (106.245, 85.05)
            fail drop/VSS: 1.8417 % (at most 0.5), 12.9 mV at clkbuf_leaf_137_clk_regs (85.05, 88.02)
    figures: ... cell_area_um2=4979.8 ... power_mw=150.48 period_ns=0.909 setup_slack_ns=0.007405 hold_slack_ns=0.006816 ...
    SIGNOFF OPEN lzm_engine (not signed off): 25 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run just before it, on the same database, failed slack only because the
three pending rows for setup and hold no longer had a miss under them
("nothing fails under the pending row ...: remove the row"); the rows were
removed. OPEN is not signed off: the three classes above still miss their
limits.

Next steps
----------

- Clock skew and clock-pin slew: balance the gated front-end branches
  against the ungated tree, and shorten the long leaf nets.
- Rule (a): keep the trunk nets' detailed routes on M5 and M6 down to the
  via stacks of their pins.
- IR drop: the engine's rails and the M5 pitch (1.75% against 0.5%).
