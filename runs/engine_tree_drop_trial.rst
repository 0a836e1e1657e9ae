Engine tree and drop trial
==========================

This trial took up the closure build's open rows on ``lzm_engine``: the
static drop at the register files' row ends, the clock-pin slew of a few
gated leaves, the idle delay buffer above a lifted clock gate, and the hold
margin that flat timing needs. It reran the engine from its clock tree on
the closure build's placement, with detailed routing on four threads. Timing
is at SS (setup) and FF (hold) with 5% derates. Figures on the global routes
come from ``estimate_parasitics -global_routing`` on the tree database,
before any repair round.

Drop at the register files' row ends
------------------------------------

``signoff`` ir on the closure build's final database gave the worst points
at the west ends of two rows just east of the register files of banks 1 and
3 (copy 0), where the tree stage placed each register file's clock buffer
0.5 um past the macro::

    fail drop/VDD: 0.56 % (at most 0.5), 3.92 mV at clock_macro_14 (151.524, 88.29)
    fail drop/VSS: 0.50114 % (at most 0.5), 3.51 mV at clock_macro_6 (151.524, 44.82)

The register files draw most of the power, but their current enters their
own M4 stripes and M5 straps from the M6 pins and does not pass through the
rails. The drop is in the rail itself. The M5 straps every 2.7 um put the
nearest pair (VDD at x 150.387 to 150.507) 0.1 um short of the row, which
starts at the halo edge (x 150.606), so the first via stack from M2 to M5 is
at x 153.0. The 40 uW ``BUFx24`` at the unfed end drew its current along
2.4 um of rail and through that one stack (50.8 uA, three single cuts). The
rail read 0.69608 V at the buffer, 0.69684 V at x 152.09 and 0.69855 V at
the stack. Beside banks 0 and 2 a strap pair falls on the row end, and the
same buffer read 1.3 mV.

The tree stage now finds, by query, the first pair of M5 supply straps
beyond the halo on the pin side and places the buffer fixed over it. The
same 16 moves applied to the closure build's final database, and ``signoff``
ir run on that copy:

.. list-table::
   :header-rows: 1

   * - Rail
     - Closure build
     - Buffers over the straps
   * - VDD
     - 0.56% (3.92 mV at ``clock_macro_14``)
     - 0.37% (2.59 mV, at the register files' own nodes)
   * - VSS
     - 0.501% (3.51 mV at ``clock_macro_6``)
     - 0.40% (2.80 mV at ``clkbuf_4_10_0_u_front.u_mem_qword.gated_clk``)

On the trial's own routed database before the ECO (the detailed router's
output, read by ``signoff`` ir in place of the final database) the drop was
0.37% on VDD (2.59 mV) and 0.41% on VSS (2.89 mV at the same gated-tree
buffer). The new VSS worst point is a clock buffer on the same unfed row end
beside bank 3. The feed of its own for that row segment, which the plan names, is
still the fix at the cause. It changes the grid and so reruns every stage.

Idle buffer above a lifted clock gate
-------------------------------------

The tree stage lifts late clock gates up the tree, and the delay buffer
above the e3 gate (``delaybuf_0_clk``) is then left driving nothing.
The closure build's ECO took it out and routed its input net again after
hold repair. That net, ``clknet_1_1__leaf_clk``, feeds the gates of the
input, memory, e3 and token FIFO branches over about 92 um. It clocks no
register, yet it is not a trunk net, because a clock gate's clock pin counts
as a clocked pin. Its new route read 58.9 ps of slew at the e3 gate (47.7
before) and 4.4 ps more delay at FF, so hold at ``u_front.e3_offset[8]`` (from
``u_front.e2_offset[8]`` through one inverter) went from +7.7 ps to +2.9 ps,
the block's worst hold after the ECO.

Taking the buffer out in the tree stage instead is worse. Without it the
global route of the gate feed runs longer, and the registers of the gated
branches on it come out up to 80 ps later:

.. list-table::
   :header-rows: 1

   * - Tree database, global routes
     - Setup SS WNS / TNS (ps)
     - Hold FF WNS / TNS (ps)
     - Register clock arrival at SS, 99% / latest (ps)
   * - Closure build
     - -167.3 / -13,253.9
     - -30.0 / -1,591.6
     - 374.8 / 394.9
   * - Closure build without ``delaybuf_0_clk``
     - -248.2 / -40,135.6
     - -99.9 / -10,706.2
     - 435.4 / 468.5

The ECO now leaves an idle buffer on a clock net in place, and repairs hold
once more after the setup repair. The gate feed itself needs a repeater or
the trunk rule before the buffer can go.

Clock-pin slew of the gated leaves
----------------------------------

The six pins over 60 ps at TT are on ``clknet_4_0_0_u_front.u_e3_qword.gated_clk``.
Its buffer sits at x 67.8 um and eight of its nine registers at x 36.8 to
45.0 um, beyond the register files of banks 0 and 1, so the detailed router
took it round them on M2 and M3 (32 and 38 um). The tree builder clusters
sinks only for the two large trees, so the seven smaller trees of 56 to 133
registers end in buffers of the H-tree's last level, whose sinks can lie on
both sides of a macro pair. Leaves that spanned over 30 um with their buffer
read up to 62 ps at TT, and every smaller one at most 23 ps.

Three ways of cutting wide leaves into parts of at most 25 um, each on a
copy of the leaf buffer, were tried on the tree database. All of them took
the leaf slews down, and all of them made the gated branches later on the
global routes, because the net above the leaves then carries the long wire
and the gate feed routes longer again:

.. list-table::
   :header-rows: 1

   * - Leaf parts
     - Setup SS WNS / TNS (ps)
     - Hold FF WNS / TNS (ps)
     - Clock arrival 99% (ps)
     - Register clock slew at SS, worst
   * - None (closure build)
     - -167.3 / -13,253.9
     - -30.0 / -1,591.6
     - 374.8
     - 115.3 ps, 20 pins over 60 ps
   * - Copies at the parts' centres, parent buffers ``BUFx24``
     - -271.5 / -54,459.2
     - -100.6 / -13,221.0
     - 455.8
     - 43.8 ps
   * - Copies at the parts' centres, with the idle buffer taken out
     - -239.3 / -49,433.3
     - -59.7 / -6,370.1
     - 421.0
     - not read
   * - Copies beside the leaf buffer, with the idle buffer taken out
     - -264.1 / -67,247.6
     - -160.2 / -13,167.9
     - not read
     - 321.5 ps (a part left across the register files)

None of them was kept. The leaf cut needs the gate feed fixed first, and the
tree's balance then has to be judged on the global routes, not on placement
estimates.

Trial run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure build
     - Trial
   * - Tree stage, setup SS / hold FF after repair
     - +13.9 / +4.1 ps
     - +13.9 / +2.5 ps
   * - Hold buffers from the tree stage
     - 2,141
     - 2,180
   * - Global routes before repair, setup SS WNS / TNS
     - -167.3 / -13,253.9 ps
     - -167.8 / -16,225.9 ps
   * - Global routes before repair, hold FF WNS / TNS
     - -30.0 / -1,591.6 ps
     - -80.0 / -2,652.6 ps
   * - After two repair rounds, setup SS / hold FF
     - +1.6 / -0.1 ps
     - +20.1 / +6.8 ps
   * - Detailed routing
     - 39 min on eight threads, 0 markers
     - 80.6 min on four threads, 0 markers
   * - Rule (a) after detailed routing
     - 429 segments
     - 451 segments
   * - Extracted, before the ECO, setup SS / hold FF
     - -27.8 / -3.0 ps
     - -20.5 / -1.6 ps
   * - Worst register clock-pin slew at TT, before the ECO
     - 62.1 ps (after the ECO)
     - 127.4 ps at ``u_front.e1_position[7]``

Detailed routing took two leaves of the input branch round the register
files on M2 to M4 (``clknet_4_5_0_u_front.u_input.gated_clk``, 85 um of M3
for six registers, and ``clknet_4_4_0_u_front.u_input.gated_clk``, 117.7 ps),
so the leaf slew depends on how the router happens to pass the macros, and
the closure build's 62.1 ps was not its worst case. The ECO split four
leaves over 70 ps at SS and kept ``delaybuf_0_clk``. The ECO, the final
database, the views and ``signoff`` on them had not finished when this
record was written, so this trial gives no sign-off figures of its own.

