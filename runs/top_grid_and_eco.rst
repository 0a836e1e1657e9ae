Top grid and timing ECO
=======================

This build took ``lzm_top`` again from its floorplan to GDS on the same
netlist and the same engine (record Engine routed), with three changes
that the whole sign-off run of the first routed top (record Top routed)
called for: a top power grid that carries the engines' current, leaf
buffers for far registers behind clock gates and in the ``axil_clk``
tree, and the timing ECO stage at the top. A fourth change, balancing the
clock again on the global routes, was tried and left out.

Top power grid
--------------

The first routed top dropped 28.7% (VDD) and 18.9% (VSS) against 2.5%. The
sign-off tool's drop analysis was run on grids laid again on the top's
floorplan database, with the bumps as sources and the power of that run,
outside the flow, to find which layer carried the drop. Only the engines,
the register files and the taps are placed there, so the bands' standard
cells (about 17 mW in all) draw no current in these figures:

.. list-table::
   :header-rows: 1

   * - M7 straps, each net every
     - M8 straps
     - M9 straps
     - Worst drop, VDD
   * - 2.56 um
     - 1.6 um every 20 um
     - 1.6 um
     - 28.6% (201 mV), as sign-off read
   * - 2.56 um
     - 2 um every 6 um
     - 16 um
     - 10.6%
   * - 1.28 um
     - 2 um every 6 um
     - 16 um
     - 8.2%
   * - 0.512 um
     - 2 um every 6 um
     - 16 um
     - 6.1%
   * - 0.256 um
     - 2 um every 6 um
     - 16 um
     - 5.0%
   * - 0.512 um
     - 1.5 um every 4 um
     - 16 um
     - 4.8%
   * - 0.256 um
     - 1.5 um every 4 um
     - 16 um
     - 3.8%
   * - 0.256 um over the engines, 2.56 um elsewhere
     - 1.5 um every 4 um
     - 16 um
     - 3.8%

The worst points are the engines. Each engine's 215 mA enters the top grid
at its M6 supply straps, ten for each net, 0.288 um wide (1.3 ohm a um), so
the current spreads along each strap only a few um before it climbs to M7.
The taps in the bands read at most 7 mV in the same analyses. The rest
of the drop sits in the engines' M6 straps.

The first build with the dense M7 straps over the whole outline did not
clear its global routing: after 50 rounds of overflow repair (the first
routed top needed 16) the router took the clock rule off a net of the
trunk's delay chain in the channel between engines 1 and 2::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_76_clk

With straps on tracks 4n+1 and 4n+3 a wire with the clock rule's double
spacing fits on no M7 track, and the channels and bands carry the top's
vertical clock wires. That build was stopped. The grid of this build is
the last row: M7 straps on tracks 4n+1 and 4n+3 of every group of four
over each engine (tracks 4n stay reserved and 4n+2 free for the top's own
wires, of which the first routed top had 4,193 um on M7) and every 2.56 um
elsewhere, M8 straps 1.5 um wide every 2 um (the kit allows 2 um at most)
and M9 straps as wide as the 16 um bump pads.

The same analysis on the routed engine alone, with grids laid again over
its cells and its own run's power, reads:

.. list-table::
   :header-rows: 1

   * - Engine M5 straps
     - Engine M6 straps
     - Worst drop, VDD
   * - 0.12 um, pairs every 10.8 um
     - 0.288 um, pairs every 10.8 um
     - 1.75%, as sign-off read
   * - 0.12 um every 5.4 um
     - 0.288 um every 5.4 um
     - 1.18%
   * - 0.216 um every 5.4 um
     - 0.544 um every 5.4 um
     - 0.89%
   * - 0.12 um every 2.7 um
     - 0.288 um every 5.4 um
     - 0.66%, with all but 9 cells under 3 mV
   * - 0.216 um every 2.7 um
     - 0.544 um every 2.7 um
     - 0.46%

With M5 every 2.7 um the cells over 0.5% lie in one row segment beside a
register file (y 46.71, x 164 to 169), which its row ends feed. That grid
and a fix for that segment are the engine's next step; they change the
engine's supply pins, and so the top's drop too. A trial build of the
engine with M5 straps every 2.7 um and M6 straps every 5.4 um (in a folder
of its own, synthesis of the build of record) routed globally without
overflow, in 10 rounds of overflow repair against 7, and its two repair
rounds left setup at +8.2 ps at SS and hold at +7.4 ps at FF, against
+13.9 and -7.8 ps in the build of record.

The first grid of this build put an M8 strap across the core's top edge,
where the M7 straps end. That is where the 42 DRC markers of the first
routed top came from (V7.M7.EN.1, a V7 via on an M7 strap end), so the M8
offset now keeps every strap clear of both edges; the build was started
again from its floorplan.

Clock tree
----------

The 25 clock pins over the 60 ps slew limit on the first routed top were
registers of ``u_regs`` on ``axil_clk`` and of ``u_staging1`` behind its
output clock gate, on leaf nets of 100 to 200 um from a ``BUFx12``. The
step that gives registers more than 40 um from their leaf buffer a buffer
of their own now also covers the trees behind clock gates and the
``axil_clk`` tree (29 such buffers, against 23).

Balancing on the global routes
------------------------------

On the routed parasitics of the first top the register clock pins spread
from 738 to 932 ps at SS (5% to 95%: 749 to 869 ps), against the 10 ps
the tree was balanced to on placement estimates. A second balance on the
global routes was tried on copies of the clock-tree database: each stage
delayed every early branch by one buffer, then legalized and routed the
changed nets again. It did not converge. After the first stage the latest
branch, which had no new buffer, went from 926 to 1,160 ps, and to 1,220
after two more. Its clock runs through a far leaf buffer fed from a level
four net of 511 um (185 um on M6, 227 on M7, 79 on M4), and the
incremental router routed that net again each time a sibling load moved::

    clkbuf_4_3_0_clk_buffered11743_regs/Y (BUFx12_ASAP7_75t_L)   fanout 5, 69.4 fF
    clock_delay11926/Y (BUFx2_ASAP7_75t_L)                       213.0 ps

The balance on global routes is not in the flow. Hold across the branches
is left to the timing ECO.

Build
-----

``make lzm_top-gds`` ran with the scripts of commit 0711654 on the
engine's final views. The clock tree came out as on the first routed top
(the placement is the same, since the grid above M6 does not enter it):
registers at 877.8 ps, engines at 892.0 ps with their insertion,
``axil_clk`` registers at 878.4 ps at SS, and after its repair setup
-2.2 ps at SS and hold -11.3 ps at FF on placement estimates. Global
routing needed 16 rounds of overflow repair, as before, and ended without
overflow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - Global routes, before repair
     - -108.5 / -1,462.6
     - -133.6 / -1,709.2
   * - Round 1
     - -43.1 / -490.9
     - -106.3 / -11,112.1
   * - Round 2
     - -34.3 / -54.8
     - -106.3 / -10,948.3
   * - Routed, extracted, before the ECO
     - -41.5 / -68.4
     - -145.5 / -5,249.7
   * - After the ECO, extracted
     - -41.6 / -117.7
     - -68.2 / -127.0

Detailed routing took the markers from 7,880 to 927, 505, 9, 4, 4 and 0,
with 532,422 um of wire and 262,385 vias (4,237 um on M7), and the rows
took 1,442,586 fill cells. The ECO sized for setup, found nothing to gain
on the two skid clock gate enables, and added 1,359 hold buffers for 948
hold endpoints; hold at SS went from -142.4 to +11.2 ps and at FF from
-145.5 to -68.2 ps, where the endpoints left are held back by the setup
margin. Its route ended with 0 markers, and ``flow/gds.py`` wrote
``final.gds`` (211 cells, 810.00 x 167.94 um).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Routed top (own checks on ``final.odb``)
     - Figure
     - Check
   * - Standard cells of the top's own, without taps and fill
     - 30,199 (28,521 on the first routed top)
     - ``scripts/check_vt_mix.tcl``
   * - Standard-cell area, taps
     - 3,936.1 um2, 290.6 um2
     - ``scripts/check_utilization.tcl``
   * - Utilization with the macros, no target at this level
     - 66.0%
     - ``scripts/check_utilization.tcl``
   * - Channels between engines
     - 10.368 um each (at most 12)
     - ``scripts/check_utilization.tcl``
   * - SLVT share
     - 4.0% (at most 25%)
     - ``scripts/check_vt_mix.tcl``
   * - Rules (a) / (b) / (c)
     - 116 / 0 / 0
     - ``scripts/check_rules.tcl``
   * - Scan shift
     - 24 of 24 chains (chain 17 failed on the first routed top)
     - ``scripts/check_scan_shift.sh``

.. list-table::
   :header-rows: 1

   * - Flat timing
     - SS
     - FF
   * - Setup WNS / TNS (ps)
     - -53.9 / -179.8
     - +171.0 / 0
   * - Hold WNS / TNS (ps)
     - -2.0 / -5.8
     - -54.3 / -713.6
   * - Setup skew ``clk`` / ``axil_clk`` (ps)
     - 458.2 / 43.5
     - 278.7 / 32.9
   * - Hold skew ``clk`` / ``axil_clk`` (ps)
     - -299.2 / -228.4
     - -213.6 / -127.8

Hold across the hierarchy went from -101.5 ps (TNS -12,353 ps) to -54.3 ps
(TNS -713.6 ps) at FF with the ECO's buffers; the skew itself is unchanged,
since the tree is the same.

Sign-off
--------

``signoff run signoff/lzm_top.toml`` ran every check on this build but DRC
(``--only`` with all the others, ten jobs), and DRC in a run of its own
(``--only drc``, three jobs), so that the other figures came in while the
KLayout deck, the longest check at the top, ran on. Before it,
``signoff/pending`` lost its clock-pin slew row, since no register clock
pin read over 55 ps at TT on the extracted top. The checks reported::

    PASS  lock, size, design, structure, bench, coverage, placement, gatesim, mutants, grid, crossings,
          lvs, macros, parasitics, corners, exceptions, constrained, sdc
    N/A   antenna      the kit has no antenna rules
    OPEN  equiv, rtl   5 of 6 items passed (the 12 rewired engine scan inputs, tool: rows)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst clock_leaf11774/A 0.4183 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.047916 ns (at least 0), tok0_ready to u_token_out0.u_skid_gate.u_icg/ENA; 5 of 7518 endpoints miss
            fail hold/func/FF: -0.065681 ns (at least 0), tok0_ready to tok0_last$_SDFFE_PN0P_/D; 3 of 7518 endpoints miss
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.10306 ns (at most 0.04545), tok0_data[64]$_DFF_P_/CLK at 0.6823, mean 0.7854; 104 of 1002 port registers over

Against the first routed top, hold went from -101.5 ps at 673 endpoints to
-65.7 ps at 3 (all from ``tok0_ready``), clock-pin slew passes, and port
skew is worse at its worst register but over at 104 registers instead of
392. The slew miss is the input of a leaf buffer for far registers in the
north band: its parent net, ``clknet_4_3_0``, runs 511 um from the south
band over engine 0 with no repeater, and with the dense M7 straps over the
engines it now routes slower than on the first top, where the same
structure passed.

The drop analysis, routing, levels and goals reported last::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.752 % (at most 2.5), 26.3 mV at u_engine0 (108, 98.124)
            fail drop/VSS: 3.0333 % (at most 2.5), 21.2 mV at u_staging1.g_quarter[3].u_ram.u_macro (331.042, 23.664)
    PASS  routing      6 of 6 items passed
    OPEN  levels       0 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL lzm_top (not signed off): 21 passed; failed: electrical; open: equiv, rtl, ir, slack, clocks, levels; not applicable: antenna; not run: frozen, drc, rebuilt, faults, record

The drop at the engines fell from 28.7% to 3.75%, as the study on the
floorplan estimated (3.8%). On ground the worst point is now a staging
register file (3.03%); the ground straps on M9 number 15 against 16 for
power, since the last one does not fit the core at 16 um.

The separate DRC run ended after 8,783 s on the same 276 of 1,377 windows
as the first top's run, and the new grid fails it::

    FAIL  drc          3 of 6 items passed, 8783 s
            fail rule/M7.S.2: 574 of 'Min. vertical spacing between M7 : 40nm' at (305.87, 45.33) in lzm_top, ... ; stock blocks have none
            fail rule/M9.W.5: 31 of 'Max. width of M9 : 2000nm' at (153.88, 83.67) in lzm_top, ... ; stock blocks have none
            fail rule/V7.M7.EN.1: 126 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (257.36, 151.25) in lzm_top, ... ; stock blocks have none

The deck limits M9 to 2 um, which the kit's LEF does not state, so each
16 um strap must become several 2 um straps under its pad. The M7 straps
over the engines end 32 nm short of the 2.56 um straps on the same track
at the engines' bottom edge, under the 40 nm end spacing, and at their top
edge their ends carry V7 vias to M8. The top edge markers of the first top
are gone. These three are the grid's next changes.
