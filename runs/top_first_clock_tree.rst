Top first clock tree and routing
================================

These runs took ``lzm_top`` from its detailed placement through
``flow/cts_top.tcl`` and ``flow/route_top.tcl``, and the routed database on
through ``flow/final.tcl``, ``flow/views.tcl`` and ``flow/gds.py``. Timing is
at SS (setup) and FF (hold) with 5% derates, 10% on the register files, and
propagated clocks. Up to detailed routing the parasitics are estimates.

The engine was read from two sets of views. The early views in
``build/lzm_engine`` were written from the placed engine with ideal clocks:
their clock pin has 1,828 fF and their clock tree path runs from 0 to
1,522 ps, so they say nothing about the engine's tree. The figures below
come from views written the same way from the engine's first clock tree
database with propagated clocks (clock tree path 256 to 324 ps at SS, clock
pin 24 fF), which stand in for the routed engine's. No routed engine existed,
so the top's stream merged a stream of that unrouted engine.

Clock tree
----------

The tree builder alone left the registers' branches 170 ps apart: it puts
the 78 clock gates on a tree of their own and pads the ungated tree with
twelve delay buffers to meet it, and the gated trees then differ by their
size. With sink clustering the spread was 380 ps, and the balanced tree came
out at 980 ps. Without it, every branch is delayed to the latest branch's
mean, each register still more than 10 ps early on its own, and the register
files, the engines and ``axil_clk`` to the result:

.. list-table::
   :header-rows: 1

   * - At SS, placement estimate
     - Latency (ps)
   * - ``clk`` registers, tree builder only
     - 684 to 853 by branch
   * - ``clk`` registers, balanced
     - 817 to 897, mean 879
   * - Engine pins, plus 290 ps of insertion
     - 590, so 882
   * - ``axil_clk`` registers
     - 882 (mean)

The first routed run showed the token skid registers in the north band 150
to 250 ps late on the global routes. They shared leaf nets with registers in
the south band, over an engine. Registers more than 40 um from their leaf
buffer now get a leaf buffer of their own beside it, and the north band's
hold misses on the global routes fell from -264.8 to -75.6 ps.

The tree holds 1,631 clock buffers (tree, trunk and 822 branch delay stages).
Setup repair swapped single clock buffers to SLVT and moved their branches
by up to 120 ps, so the clock buffers are now kept from repair. Hold repair
added 6,127 buffers, about two a register, mostly on scan links between
branches. That is over the default cap of 20% of the instances (RSZ-0060),
so the cap is now 40%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Cells (taps)
     - Cell area (um2)
   * - Detailed placement, ideal clocks
     - -0.1 / -0.1 after placement repair
     - not timed
     - 28,477 (9,964)
     - 2,919
   * - Clock tree, before repair
     - -384.4 / -13,729
     - -107.8 / -71.2
     - -
     - -
   * - Clock tree, repaired
     - -286.1 / -4,611
     - +11.3 / +2.6
     - 36,032 (9,964)
     - 3,593
   * - Global route
     - -435.1 / -10,284
     - -29.4 / -75.6
     - -
     - -

Utilization with the macros is 65.6%. Global routing at the kit's 0.25
adjustment has no overflow (577,937 um, 11.9% of the resources used), and
the 22 nets from ``clk`` to the engine pins are routed again alone on M6 and
M7.

Worst paths
-----------

The routing stage stops at its timing check, as it should at these figures.
The misses are the same kinds at every stage:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack on the global routes (ps)
     - Cause
   * - ``u_engine3`` to ``scan_out[15]``
     - -435.1
     - The scan pins of all chains stand at the west edge, and in ``func``
       the chain outputs keep 410 ps of output delay, about 640 um from
       engine 3.
   * - ``scan_in[13]`` to ``u_engine3`` scan input
     - -309.3
     - The same, for the inputs with 360 ps of input delay.
   * - ``u_stream_in`` skid and head gate enables
     - -249.5
     - A clock gate's enable is checked at its clock pin, which arrives
       ahead of its registers by its own tree, about 350 ps for the 291
       registers of each skid entry.
   * - ``u_engine3`` ``stat_idle`` to ``s_axil_rdata[7]``
     - -399.8 (``axil_clk``)
     - STATUS idle of engine 3 is read at the west end in one cycle (record
       Top first placement).
   * - ``tok0_valid`` and other token outputs
     - about -215 before the leaf split
     - Token skid registers late on their shared leaf nets.

Detailed routing and streams
----------------------------

To exercise the later steps, a copy of the routing script without its
timing check was run on the same database. That copy also held a repair
round on the global routes, which the committed script no longer has: the
incremental global router stopped on a corrupt edge count after it
(GRT-0229), and a full second global route made the worst path worse
(-1,082.7 ps on ``u_engine3`` ``scan_in[1]``).

Detailed routing ended without a marker after eight passes (7,130, 768,
426, 18, 6, 3, 3, 0), with 528,485 um of wire and 248,259 vias, and the
rows took 1,457,833 fill cells. On the extracted parasitics the final
database has setup -447.2 ps (TNS -3,983 ps) at SS, hold -30.3 ps at SS
and -33.3 ps at FF (``tok3_last``, staging macro write data). The stream is
810.00 x 167.94 um with 206 cells and every via layer, and the register
files stay empty, as they should.

.. list-table::
   :header-rows: 1

   * - Rule (``scripts/check_rules.tcl`` on the routed database)
     - Count
   * - (a) clock layers
     - 81 segments off M6 and M7 in 22 nets
   * - (b) padding
     - 0
   * - (c) reserved M7 tracks
     - 0 (2,299 M7 wire shapes, 16,331 supply shapes)

Most of the rule (a) segments lie on the 13 delay stages that the engine
trunk needed at its root, whose cells stand side by side and are joined on
M2 and M3. The others are pin access stubs up to 1.5 um long outside the
cell box, and a 0.22 um stretch on M5 into each engine clock pin.

.. list-table::
   :header-rows: 1

   * - Step, four threads
     - Time
   * - Clock tree with repair
     - 12 min
   * - Global routing and its timing
     - about 5 min
   * - Detailed routing
     - 49 min
   * - Final views and SPEF
     - 1 min
   * - Stream
     - 29 s
   * - SS timing view and LEF
     - 54 s

The first SPEF written from this database lost the parasitics of 1,025 nets
(STA-1652), because ``insert_buffer`` had given each new net its buffer's
name and a SPEF reader takes such a net's nodes for pins of the buffer. The
clock tree script now names its nets apart from their buffers; the figures
above come from the database with those nets renamed.

On the frozen RTL
-----------------

The frozen RTL (reset register copies per engine, a STATUS register stage,
empty TLAST beats) was synthesized and placed again (14,577 cells of the
top's own, 28,929 placed with 9,964 taps) and taken through the same clock
tree script, with engine views written from the clock-tree database of the
engine run in the record Engine routed. After the tree, setup was -246.1 ps
(TNS -1,990 ps) at SS and hold +6.9 ps at FF; the worst paths were the scan
outputs and inputs at the west edge (``scan_out[14]`` -246.1 ps,
``u_engine3`` ``scan_in[0]`` -116.0 ps) and the enable of
``u_token_out0``'s clock gate (-146.9 ps). The STATUS path no longer shows.
On the global routes, setup read -2,824.6 ps: a statistics wire from
``u_engine3`` to ``s_axil_rdata`` had 1.4 ns of wire delay behind an
``INVx1`` in each of two stages, and the second global pass for the clock
nets into the engines stopped with ``GRT-0229`` (an edge over its limit).
The routing stage was not taken further on this RTL.

Open after these runs
---------------------

- Timing at the top does not close while the scan pins stand at the west
  edge and the skid buffers' clock gates see the whole gated tree. Either
  needs a change in the specification or the RTL.
- With the early engine views the tree balanced at SS is off by about
  100 ps at FF, since the engines' 1.8 pF clock pins scale unlike the delay
  stages, and hold repair stops at -177.8 ps (733 buffers).
- The last short stretch of each net into an engine clock pin is on M5,
  because the pin lies under the engine's M6 obstruction, so rule (a)
  cannot reach zero with the engine's abstract as it is. Taking the engine
  trunk from a net of the register tree at the right latency, instead of
  delaying its root, would remove the delay stages from rule (a) and share
  more of the clock path between the top and the engines.
- The stream of the top was merged with a stream of the unrouted engine.
