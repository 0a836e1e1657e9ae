Integration notes
=================

These notes tell the chip team what the block needs at its boundary. The
ports and their behaviour are specified in the interface specification;
the floorplan, clocking and scan plan in the specification's sections
Floorplan and Clocking. Figures marked as measured name the run that gave
them.

Hand-off views
--------------

``make handoff`` gathers, for each level, the GDS, the abstract LEF, one
Liberty timing view a corner (SS, TT, FF; each written in a session with
that corner alone and from an SDC without driving cells), the netlist
without taps and fill, the SPEF of the kit's extraction rules, and the
``func`` and ``shift`` SDC files. The engine's views are also the top's own
inputs (``lzm_engine.lef``, ``lzm_engine_{SS,TT,FF}.lib``). Every timing
figure that touches a register file rests on its typical-only view, and is
an estimate.

Clocks
------

``clk`` (909 ps) and ``s_axil_aclk`` (1818 ps) are related: the chip's
clock controller divides ``clk`` by two for ``s_axil_aclk``, and the rising
edges of ``s_axil_aclk`` must meet every other rising edge of ``clk`` at the
block pins. Both pins enter on the south edge (``clk``) and the west edge
(``s_axil_aclk``), each into a ``BUFx16f_ASAP7_75t_L`` beside its pin. The
top's tree delays every register branch, the engines' clock pins and the
``axil_clk`` tree to one latency, so the chip aligns the two pins with the
insertion delays below and no skew of its own between them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Insertion delay at SS
     - Source
   * - ``clk`` to the top's registers
     - 878.0 ps (mean, placement estimate after the tree)
     - record Top routed, build of record
   * - ``clk`` to the engines' registers
     - 892.0 ps (engine pin plus the engine's own insertion from its view)
     - record Top routed, build of record
   * - ``s_axil_aclk`` to the top's registers
     - 871.0 ps (mean, placement estimate after the tree)
     - record Top routed, build of record

The port budgets of the SDC count from the mean arrival of each clock at its
registers (``at_mean_arrival``), so input and output delays hold against
the clock as it reaches the block's registers.

Resets and modes
----------------

``rst_n`` is synchronous to ``clk`` and ``s_axil_aresetn`` to
``s_axil_aclk``, both active low; there is no asynchronous input. The two
modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, every
clock at 10 ns).

Scan
----

Twenty chains, with ``scan_in[N]`` and ``scan_out[N]`` on the west edge.
Chains 0 to 15 run through the engines (chain 4k+i through chain i of
engine k) and through ``clk`` flops of the top on the way to each engine
and back; chains 16 to 18 hold the rest of the top's ``clk`` flops and
chain 19 its ``s_axil_aclk`` flops, so each chain has one clock. The kit's
scan flop has only an inverted output, so a chain's output is its input
inverted once per flop; ``scripts/check_scan_shift.sh`` gives each chain's
length and inversion on the routed databases. Clock gates pass the clock
while ``scan_en`` is high.

Supplies
--------

``VDD`` and ``VSS`` are the top's M9 straps (1.6 um wide, 50 um pitch per
rail), meant for a bump array of 50 um pitch per rail with 16 um pads; the
static IR-drop check assumes that array (``signoff/lzm_top.bumps.toml``,
written from the floorplan by ``scripts/write_bump_sources.tcl``). The
engines' supply pins are their M6 straps, joined from the top's M7.

Routing at the boundary
-----------------------

The top uses M1 to M7, with every fourth M7 track over the whole outline
left free for chip routing (routing blockages on tracks 4n); M8 and M9 carry
power only. The engines use M1 to M6 and are closed to top signals on those
layers.
