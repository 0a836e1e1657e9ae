Integration notes
=================

Fanworm-LZM is delivered as one hard block, ``lzm_top``, 844.56 x
167.94 um, that holds four copies of the hardened engine ``lzm_engine``
(198.72 x 105.84 um) in a row between a south band and a north band. The
DMA block sits on the south edge, the entropy encoder on the north edge and
the control fabric on the west edge. These notes give what you need to place
and time the block in the chip. The ports and their behaviour are specified
in the interface specification (Fanworm-LZM interface), and the floorplan,
clocking and scan in the specification (sections Floorplan, Clocks, power
and manufacturability, and Scan).

Both levels are signed off: ``signoff`` whole gives SIGNOFF PASS on the
engine and on the top of release 1.0 (run record Release 1.0), and its
release bars are recorded there too. Figures in these notes come from that
record unless a row names another run. Figures on paths through the
register files rest on their typical-only timing view and are estimates.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff/LEVEL/``,
named after the level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Stream of the routed level, the top's with the engine's merged in
   * - ``LEVEL.lef``
     - Abstract with pins and obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing view of one corner, each written in a session with that
       corner alone and from an SDC without driving cells and port
       delays. The engine's views carry the derates (below); the top's are
       ``write_timing_model``'s own, without the derates and at zero input
       slew (section Known limits)
   * - ``LEVEL.v``
     - Netlist without taps and fill
   * - ``LEVEL.spef``
     - Parasitics from the kit's extraction rules (one set for all corners)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the two modes as the flow and ``signoff`` read them.
       They source ``signoff``'s port budget procedures
       (``/opt/signoff/sdc.tcl``), so they read only on a machine that has
       them, and are kept as the source of the files below
   * - ``LEVEL_MODE_CORNER.sdc``, for ``func`` and ``shift`` at ``SS``,
       ``TT`` and ``FF``
     - Constraints of one mode at one corner, with every port delay given
       as a number from the clock port (section Hand-off constraints)
   * - ``MANIFEST``
     - Size and sha256 of every file, the make step and script that wrote
       it, and the commit with any local changes

The top is built and signed off with the engine's timing views in place of
its netlist. Each view is written by ``write_timing_model`` and then timed
again (``flow/view_model.tcl``): setup at each input with the constraints'
derates at 60 ps of input slew, stated as the input's ``max_transition``;
hold at each input with the derates at zero slew; each clock-to-output table
scaled to the derated arrival. One table serves both the early and the late
clock-to-output arrival, so the SS and TT views hold the late arrival, for
setup, and the FF view the early one, for hold; flat timing judges both.

``make check-views-SS`` and ``make check-views-FF`` time the routed top both
ways, with the views and flat with the engine's netlist and parasitics, and
print the worst slack of each path group and of the paths through each kind
of engine pin. On the routed top of release 1.0 they gave (flat less the
views, in ps, so a negative figure means that flat timing is worse than the
views say; run record Release 1.0):

.. list-table::
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Into engine data inputs (``in_data`` and the rest)
     - +16.4
     - +3.1
     - +11.5
     - +1.4
   * - Into ``out_ready``
     - +10.9
     - 0.0
     - +6.1
     - +0.1
   * - Into ``rst_n``
     - +20.4
     - -0.8
     - +13.5
     - +1.2
   * - From ``in_ready``
     - +44.3
     - -61.8
     - -13.6
     - +2.4
   * - From ``out_data``, ``out_valid``, ``out_last``
     - +47.6
     - -50.9
     - -12.4
     - -0.7
   * - Through ``stat_*`` and ``cfg_stat_clear``
     - +51.8
     - -52.6
     - -21.4
     - +0.6
   * - Through the scan pins
     - +55.6
     - +11.6
     - +1.0
     - +15.9
   * - Groups ``clk`` and ``axil_clk`` (top registers only)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - From the block's inputs (group ``in2reg``)
     - -8.7
     - +3.4
     - -16.0
     - +4.7
   * - To the block's outputs (group ``reg2out``)
     - +8.7
     - -6.7
     - +16.0
     - -12.6

Into the engine the views are within 1 ps for hold and pessimistic for
setup. Out of the engine, hold at FF reads within 0.7 ps of flat timing,
since the FF view holds the engine's early clock-to-output arrival; at SS,
whose view holds the late arrival, hold out of the engine is up to 61.8 ps
optimistic and is judged flat, where it passes. The largest difference at
FF is -21.4 ps, setup through the statistics, against 465.5 ps of flat
slack. Flat timing passes at both corners (section Known limits).

Hand-off constraints
--------------------

Every port budget counts from the arrival of its clock at one register of
the level, which ``at_mean_arrival`` picks as the register nearest the
clock's mean arrival (section Port budgets). The constraints as written
name that register as a ``-reference_pin``, and they can only do so after
the clock tree, in a session that has the procedures. The hand-off
constraints give the same budgets as plain numbers instead.
``flow/handoff_sdc.tcl`` writes one file for each mode and corner, in a
session of its own that reads the final database, the corner's libraries
(the engine's timing view at the top) and parasitics, sets
``clock_tree_built``, reads the mode's constraints and propagates the
clocks, as ``signoff`` does. It writes the session's constraints with
``write_sdc`` and then replaces each reference pin by that register's
clock arrival at the corner. A ``-max`` delay takes the late arrival and a
``-min`` delay the early one, because that is how the timer reads a
reference pin, with no reconvergence credit. An input delay is the budget
plus the arrival, and an output delay the budget less the arrival. The
mean arrival would not serve here, since it lies about midway between the
two and would move every port path of the engine by about 22 ps at SS and
12 ps at FF against ``signoff``.

The files name only ports, clocks and library cells. They set the clocks
as propagated and carry the uncertainty, case analysis, driving cell, load
and derates of the constraints as written. Times are in ps and
capacitances in fF, the units of the kit's Liberty files. To budget a
neighbour, take the file of your mode and corner: data must reach an input
pin by its ``-max`` delay after the clock edge at the block's clock port
and stay until its ``-min`` delay, and an output is captured against its
output delays in the same way. The arrivals follow the layout's clock tree,
so the numbers hold only with the netlist and parasitics of the same
hand-off. The header of each file names its reference registers and their
arrivals. For example, the engine's reference register in ``func`` at SS
has a late clock arrival of 351.5 ps and an early one of 307.3 ps (mean of
all its registers 329.4 ps), so ``in_data`` has input delays of 896.5 ps
(``-max``, 545 ps after the register) and 307.3 ps (``-min``), and
``out_data`` output delays of 193.5 ps and -307.3 ps.

``make handoff-timing`` times each level with its hand-off constraints
alone, one mode and corner a session (``flow/handoff_timing.tcl``). The
session reads the corner's libraries, the level's netlist and parasitics
and the one SDC file, and fails if the port budget procedures were loaded.
It prints the worst and total negative slack of setup and hold, and the
worst slack of the paths from the inputs and to the outputs. ``NETLIST``
and ``PARASITICS`` name other files of the same layout, for example those
of a ``signoff`` run. On the engine's final database of the run record Trunk routing build
(sha256 ``d87c8dad``), with the netlist and parasitics of ``signoff``'s own
run on that database, it gave the figures below (WNS in ps, ``signoff``'s
to the five figures that it prints). TNS was 0 in every row of both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off
     - Setup, ``signoff``
     - Hold, hand-off
     - Hold, ``signoff``
   * - ``func``
     - SS
     - 5.208
     - 5.208
     - 21.585
     - 21.585
   * - ``func``
     - FF
     - 170.362
     - 170.36
     - 7.578
     - 7.578
   * - ``shift``
     - SS
     - 6446.044
     - 6446.5
     - 26.614
     - 21.585
   * - ``shift``
     - FF
     - 6622.442
     - 6623.3
     - 7.578
     - 7.578

The output checks agree in the same way (``func`` at SS: 38.607 ps setup
and 94.596 ps hold, ``signoff``'s ``output_setup`` and ``output_hold``). In
``shift`` the difference comes from the libraries, not from the
constraints. The kit's clock gates hold their clock arc under the condition
``(ENA) + (!ENA * SE)``, which ``scan_en`` held at 1 resolves, while
``signoff`` times with copies of the kit's sequential libraries that drop
that condition, so their clock arrivals in ``shift`` equal those in
``func``. With those copies, the hand-off constraints of ``shift`` read
``signoff``'s figures as well.

Timing the block in the chip
----------------------------

The top's timing views (``lzm_top_SS.lib`` and the others) are
``write_timing_model``'s own output. They leave out two things that
``signoff`` timed:

- The on-chip variation derates. Each arc holds the block's delay at the
  corner without the 5% early and late derates, and without the 10% on
  the register files, so every setup and hold check at the inputs and
  every clock-to-output arc is optimistic by about 5% of the block's own
  delay on that arc.
- The input slew. The checks and delays from each input are timed at zero
  slew, where ``signoff`` drove each input through a
  ``BUFx2_ASAP7_75t_R``. A slower edge at a pin adds delay inside the
  block that the view does not show.

You can time the chip with the views for planning if you add the derates
in your own SDC, for example
``set_timing_derate -cell_delay -early 0.95 -late 1.05 [get_cells u_lzm]``
on the block's instance, which scales its clock-to-output arcs, and keep
each input's slew within that of a ``BUFx2_ASAP7_75t_R`` driving the port.
The setup and hold values at the inputs are not derated that way, so leave
them a margin. Where the margin matters, time the block flat instead. Read
the kit's libraries, the register files' Liberty, ``lzm_top.v`` and
``lzm_engine.v``, link ``lzm_top``, then read ``lzm_top.spef``, and
``lzm_engine.spef`` once for each engine with ``read_spef -path
u_engineK``. Derate the engines' ``fakeregfile_128x64`` by 10% in your SDC,
since the top's constraints name only the staging register files.

Pins
----

Signal pins are 0.024 x 0.192 um, centred on a 0.048 um grid, with their
long side across the edge. The floorplan script places them from the die
size, so they move only if the outline does. Positions are pin centres,
along the edge from the south-west corner.

.. list-table:: ``lzm_top`` pins
   :header-rows: 1

   * - Edge
     - Layer
     - Position (um)
     - Pins, in order along the edge
   * - South
     - M5
     - x 342.54 to 502.00
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tdest[1:0]``, ``s_axis_tkeep[31:0]``,
       ``s_axis_tdata[255:0]`` (bit 0 at 362.75, bit 255 at 502.00)
   * - South
     - M5
     - x 502.76
     - ``rst_n``
   * - South
     - M7
     - x 503.95 (track 7874, clear of the reserved tracks and the supply
       straps)
     - ``clk``
   * - North
     - M5
     - x 43.45 to 172.48
     - ``tok0_ready``, ``tok0_valid``, ``tok0_last``, ``tok0_data[127:0]``
   * - North
     - M5
     - x 252.54 to 381.56
     - the same for ``tok1``
   * - North
     - M5
     - x 461.63 to 590.65
     - the same for ``tok2``
   * - North
     - M5
     - x 670.72 to 799.74
     - the same for ``tok3``
   * - West
     - M4
     - y 24.35 to 51.66
     - ``scan_en``, ``scan_in[19:0]`` (y 25.02 to 37.98),
       ``scan_out[19:0]`` (y 38.70 to 51.66)
   * - West
     - M4
     - y 54.44 to 153.56
     - ``s_axil_aclk``, ``s_axil_awaddr[11:0]``, ``s_axil_awready``,
       ``s_axil_awvalid``, ``s_axil_wdata[31:0]``, ``s_axil_wready``,
       ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_araddr[11:0]``,
       ``s_axil_aresetn`` (y 118.67), ``s_axil_arready``,
       ``s_axil_arvalid``, ``s_axil_rdata[31:0]``, ``s_axil_rready``,
       ``s_axil_rresp[1:0]``, ``s_axil_rvalid``
   * - East
     - none
     - none
     - none

Each token group sits 30.5 um east of its engine's west edge, over the
engine's own token pins. The engines stand at x 12.96, 222.048, 431.136
and 640.224 um, y 45.36 um, all R0. Inside the top their pins are:

.. list-table:: ``lzm_engine`` pins (from its abstract)
   :header-rows: 1

   * - Edge
     - Layer
     - Position (um)
     - Pins
   * - South
     - M5
     - x 2.46 to 9.56
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - South
     - M5
     - x 12.11 to 45.90
     - ``stat_bytes``, ``stat_idle``, ``stat_init_done``, ``stat_matches``,
       ``stat_streams``, ``stat_unmatched``, ``stat_words``,
       ``cfg_stat_clear``
   * - South
     - M5
     - x 48.49 to 149.53, with a gap from 97.4 to 101.4
     - ``in_data[63:0]``, then ``in_ahead[39:0]``
   * - South
     - M6
     - x 99.07 to 99.65, y 0.128 to 0.160
     - ``clk``
   * - South
     - M5
     - x 152.51 to 159.52
     - ``rst_n``, ``in_valid``, ``in_ready``, ``in_count[3:0]``, ``in_last``
   * - North
     - M5
     - x 30.49 to 159.52
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data[127:0]``
   * - Inside
     - M6
     - y 2.29 to 100.16, every 5.4 um per net
     - ``VDD`` and ``VSS``, 20 straps each, 0.288 um wide, x 1.08 to 197.64

The engine's abstract blocks M1 to M6 over its whole outline, so nothing of
the top crosses an engine below M7.

Clocks
------

``clk`` (909 ps) and ``s_axil_aclk`` (1818 ps) are one clock family. The
chip's clock controller divides ``clk`` by two for ``s_axil_aclk``, and each
rising edge of ``s_axil_aclk`` must meet every other rising edge of ``clk``
at the block pins. Both enter a ``BUFx16f_ASAP7_75t_L`` beside their pin.
The top's tree delays its register branches, the engines' clock pins and
the ``axil_clk`` tree to one latency, so you align the two pins with no skew
of your own between them and take the insertion delay below into your clock
tree.

.. list-table::
   :header-rows: 1

   * - Clock pin, to
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - Engine ``clk``, registers (``signoff`` mean clock arrival)
     - 301
     - 218
     - 171
     - Release 1.0, engine ``signoff`` clocks
   * - Top ``clk``, mean arrival at the top's registers (``signoff``
       clocks; engines' registers through their views)
     - 460.2
     - 349.5
     - 285.6
     - Release 1.0, top ``signoff`` clocks
   * - Top ``s_axil_aclk``, mean arrival at the ``axil_clk`` registers
       (``signoff`` clocks)
     - 503.0
     - 363.5
     - 282.2
     - Release 1.0, top ``signoff`` clocks
   * - Top ``clk``, every register of both levels, flat (late arrival)
     - 469.7 to 550.3 (skew 80.5)
     - not measured
     - 289.0 to 354.9 (skew 66.0)
     - Release 1.0, ``scripts/check_flat_timing.tcl``
   * - Top ``s_axil_aclk``, the 80 ``axil_clk`` registers, flat
     - 470.4 to 542.3 (skew 71.9)
     - not measured
     - 291.6 to 301.8 (skew 10.2)
     - Release 1.0, ``scripts/check_flat_timing.tcl``

On the routed top of release 1.0 ``signoff`` read a port skew of 28.3 ps
for ``clk`` (limit 45.5 ps) and 61.7 ps for ``axil_clk`` (limit 90.9 ps) at
SS, the latter at the three register number flops that stand halfway along
the south band, and a clock-pin slew of 44.3 ps at TT. The engine read a
port skew of 40.3 ps at SS and a clock-pin slew of 51.9 ps at TT.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's
registers (``at_mean_arrival``), not from the clock pin. Time your
neighbours against ``clk`` as it reaches the block's registers, which is
the pin time plus the insertion above. Uncertainty is 25 ps for setup and
8 ps for hold, each input is driven by ``BUFx2_ASAP7_75t_R`` and each output
drives 10 fF. Every input has a minimum delay of 0, so you must hold each
input at least until the clock edge reaches the block's registers.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Clock
     - Budget
     - What the neighbour must meet
   * - DMA block
     - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tdest``
     - ``clk``
     - 360 ps input delay
     - Launch from a ``clk`` register and reach the pin within 360 ps. The
       block registers the beat in its input skid buffer at the pins.
   * - DMA block
     - ``s_axis_tready``
     - ``clk``
     - 410 ps output delay
     - Take ``s_axis_tready`` into a register within 410 ps of wire and
       setup. It comes from a register, so it cannot depend on the same
       cycle's ``s_axis_tvalid``.
   * - Entropy encoder
     - ``tokK_valid``, ``tokK_data``, ``tokK_last``
     - ``clk``
     - 410 ps output delay
     - Capture in a ``clk`` register within 410 ps of wire and setup. Each
       output comes from a token skid register under the pins.
   * - Entropy encoder
     - ``tokK_ready``
     - ``clk``
     - 455 ps input delay
     - Deliver ``tokK_ready`` within 455 ps. It may be combinational in the
       encoder within that time. Inside the block it loads the skid
       registers' enables of about 190 flops.
   * - Control fabric
     - ``s_axil_*`` inputs, ``s_axil_aresetn``
     - ``axil_clk``
     - 1.0 ns input delay
     - Reach the pin within 1.0 ns of the 1818 ps cycle, across the die.
   * - Control fabric
     - ``s_axil_*`` outputs
     - ``axil_clk``
     - 1.0 ns output delay
     - Capture within 1.0 ns. Every output comes from a register.
   * - Chip reset and test
     - ``rst_n``, ``scan_en`` and ``scan_in[18:0]`` in, ``scan_out[18:0]``
       out
     - ``clk``
     - 360 ps input, 410 ps output delay
     - As for the DMA block
   * - Chip test
     - ``scan_in[19]`` in, ``scan_out[19]`` out
     - ``axil_clk``
     - 360 ps input, 410 ps output delay
     - As for the DMA block, on ``axil_clk``

In ``shift`` both clocks run at 10 ns and every port has 3.0 ns each way.
``signoff`` also holds the registers on port paths within 45.5 ps (5% of
909 ps) of the mean arrival, so that the budgets hold for every port.

Resets
------

Both resets are active low and synchronous, and the block has no
asynchronous input. Each is registered once at the pins and sampled at
every edge of its clock, so a reset held low for one edge is enough. You
can assert either alone at any time, and no order between them is needed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock and budget
     - While low, and after
   * - ``rst_n``
     - ``clk``, 360 ps input delay
     - Every beat, qword and token word in flight is dropped, and the
       engines, staging buffers and statistics are cleared.
       ``s_axis_tready`` and every ``tokK_valid`` are low from the cycle
       after the first edge that samples ``rst_n`` low. ``s_axis_tready`` is
       high after edge R1, the first edge that samples ``rst_n`` high, and
       each engine clears its dictionary for 128 cycles before tokens
       appear. The AXI4-Lite slave keeps serving, and STATUS shows the
       reset.
   * - ``s_axil_aresetn``
     - ``axil_clk``, 1.0 ns input delay
     - The registers return to their reset values, a pending response is
       dropped, and AWREADY, WREADY and ARREADY are low. Streams, tokens
       and statistics are not disturbed.

The top testbench applies each reset alone in mid-traffic, a core reset of
one cycle, and a transfer in the first cycle after each reset ends.

Scan
----

The top has twenty chains, with ``scan_in[N]`` and ``scan_out[N]`` on the
west edge. Chain ``4k + i`` runs through chain ``i`` of engine ``k``, with
``N_k`` pipeline flops of the top before the engine and ``N_k`` after it.
Chains 16 to 18 hold the top's own ``clk`` flops and chain 19 its
``s_axil_aclk`` flops, so each chain has one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Engine
     - Pipeline flops ``N_k`` each way
     - Length
   * - 0 to 3
     - 0
     - 0
     - engine chain ``i``
   * - 4 to 7
     - 1
     - 1
     - engine chain ``i`` + 2
   * - 8 to 11
     - 2
     - 3
     - engine chain ``i`` + 6
   * - 12 to 15
     - 3
     - 5
     - engine chain ``i`` + 10
   * - 16 to 19
     - none
     - 0
     - the top's own flops, cut into equal strips

The engine chains hold 1,209, 1,209, 1,209 and 1,210 flops (record Engine
closure build). The pipeline flops have no scan enable, so they shift in
every ``clk`` cycle, also in the capture cycle. Shift as follows:

#. Hold ``scan_en`` high and clock ``clk`` and ``s_axil_aclk`` at up to
   100 MHz. A load of an engine chain of ``L`` flops takes ``L + N_k``
   cycles, and its first ``L`` bits end in the engine chain.
#. Drop ``scan_en`` for the capture cycle. Clock gates pass the clock while
   ``scan_en`` is high.
#. Raise ``scan_en`` and shift out. The captured bits reach ``scan_out``
   ``N_k`` cycles later than on a chain without pipeline flops, while the
   next load shifts in.

The kit's scan flop and the pipeline flop have only an inverted output, so
a chain's output is its input inverted once per flop.
``scripts/check_scan_shift.sh`` gives each chain's length, pipeline flops
and inversion on the placed or routed databases.

Supplies and IR drop
--------------------

The top's supply pins are its M9 straps, 2 um wide and running north to
south over nearly the whole die. Four straps of a net, 4.1 um apart, lie under each
bump pad column. The pad columns of a net are 50 um apart, centred 50.95 um
(``VSS``, 16 columns) and 25.95 um (``VDD``, 17 columns) from the die's west
edge. The IR-drop check assumes a bump array of 50 um pitch per rail with
16 um pads at y 25, 75 and 125 um, 48 ground and 51 power bumps
(``signoff/lzm_top.bumps.toml``, written from the floorplan by
``scripts/write_bump_sources.tcl``). If your bump array differs, give the
drop check your own sources. The engines' supply pins are their M6 straps
(section Pins), which the top's M7 straps join over each engine.

The static drop limit of 3% per rail is shared between the levels, since
their drops add: 0.5% for the engine and 2.5% for the top, at 1.8 mW per
register file.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``lzm_engine``
     - 0.5%
     - 0.370% (2.59 mV)
     - 0.385% (2.70 mV)
     - Release 1.0, engine ``signoff`` ir
   * - ``lzm_top``, each engine fed at the middles of its 19 M6 pins
     - 2.5%
     - 2.22% (15.5 mV)
     - 2.39% (16.8 mV)
     - Release 1.0, top ``signoff`` ir
   * - ``lzm_top``, each engine fed along its pins (``make check-top-drop``)
     - 2.5%
     - 32.44% (227.09 mV), fails; cause not found
     - 31.31% (219.19 mV), fails
     - Release 1.0, ``scripts/check_top_drop.tcl``

Power
-----

``signoff`` measures power at the typical corner only, from each level's
testbench workload at 909 ps on the final netlist with extracted
parasitics. No figure exists at SS or FF.

.. list-table::
   :header-rows: 1

   * - Level
     - TT (mW)
     - Run
   * - ``lzm_engine``, one copy
     - 151.0, of which 126.3 in the register files
     - Release 1.0, engine ``signoff`` power
   * - ``lzm_top``, whole block with four engines at 151.0 mW each
     - 746.8, of which 729.9 in the macros (engines and staging register
       files)
     - Release 1.0, top ``signoff`` power

Routing over the block
----------------------

The top routes signals on M2 to M7, and M8 and M9 carry only its power
mesh. Every fourth M7 track over the whole outline is left for chip
routing: the tracks at ``x = 0.016 + 0.256 k`` um (``k`` = 0 to 3,298), each
blocked one wire wide (0.032 um) over the full height. The block has no
wire, via, supply shape or pin on them. Over the engines the top's M7
straps stand on the tracks beside them (``4n + 1`` and ``4n + 3``), so a
chip wire on a reserved track must be of minimum width there.
The rule check counts 0 shapes on the reserved tracks at both levels (rule
(c) in the run records' table Manufacturability rule counts).

Known limits
------------

The first two items are misses of release 1.0; both pass on build D of the
run record Sign-off on the trunk cell fix, which is not a release. The third
is a miss of build D's top. The others are limits of the views and of the
models.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Rule (a), clock nets above the last buffer level on their layers
     - engine 466 segments off M5/M6, top 22 off M6/M7 on release 1.0;
       5 and 0 on the trunk routing build, whose engine and top fail
       ``signoff`` (``routing``, ``drc``, ``electrical``; ``lvs``) where
       release 1.0 passed
     - Release 1.0 and Trunk routing build, ``scripts/check_rules.tcl``
   * - The project's top drop check (engines fed along their pins)
     - 32.44% VDD, 31.31% VSS on release 1.0, from the check's own network;
       0.41% and 0.38% on the trunk routing build's routed top with the
       cells' power spread evenly, not run with ``signoff``'s instance power
     - Release 1.0 and Trunk routing build, ``scripts/check_top_drop.tcl``
   * - Slew at the top's ``net6675`` (152 loads on one placement buffer)
     - 0.346 ns at SS, 0.340 ns at TT and 0.355 ns at FF against 0.32 ns, at
       58, 41 and 70 pins; the ECO's routes of the net are not read for slew
       (``signoff/pending``)
     - Sign-off on the trunk cell fix, build D, top ``signoff``
       ``electrical``
   * - The top's Liberty views
     - written by ``write_timing_model`` alone, without the constraints'
       5% derates and at zero input slew, so optimistic by about the
       derates on each arc; the view model's re-timing stops on the top's
       ports that both clocks reach. Time the block in the chip with its
       netlist and SPEF where the margin matters (section Timing the block
       in the chip)
     - Release 1.0, ``make handoff``
   * - Engine timing views against flat timing
     - hold out of the engine optimistic by up to 61.8 ps at SS, since the
       SS view holds the late clock-to-output arrival; judged by flat
       timing (section Hand-off views)
     - Release 1.0, ``make check-views-SS``
   * - Hold inside the engine at FF
     - +4.3 ps, the same alone and flat
     - Release 1.0, engine ``signoff`` slack and flat timing
   * - Register file timing and power
     - typical view only, derated by 10%, so every path through a register
       file, the power and the drop are estimates
     -
