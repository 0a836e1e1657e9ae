Top routed
==========

These runs took ``lzm_top`` on the frozen RTL from synthesis to a routed
database and its stream, after the engine had been routed again and
repaired by its ECO (record Engine routed). Timing is at SS (setup) and FF
(hold) with 5% derates, 10% on the register files, and propagated clocks
from the clock tree on. Before detailed routing the parasitics are
estimates (placement, then global routes), and the register files and the
engines' timing views make every figure that touches them an estimate.

Three trial builds in folders of their own came first. Trials 1 and 2 read
engine views written from the engine's placed database for synthesis and
placement, and from its clock-tree database (propagated clocks, clock tree
path 248.9 to 332.1 ps at SS) from the clock tree on. Trial 3 and the
build of record read the final engine views (clock tree path 203.0 to
287.0 ps at SS), written from the ECO database one corner a session.

Scan chains through top flops
-----------------------------

On the frozen RTL the worst paths after the top's clock tree were the scan
ports: each engine chain ran straight from its pin at the west edge to the
engine, up to 640 um, with the ports' budgets of 360 and 410 ps in
``func`` (record Top first clock tree and routing: ``scan_out[14]``
-246.1 ps). ``flow/scan_stitch.tcl`` now runs each chain of engine k through
``clk`` flops of the top spaced at most 120 um apart on its way to the
engine and back (engine 0 none, engines 1, 2 and 3 one, three and five each
way), and takes out the buffers that timing-driven placement had put on the
straight links. The floorplan check then read::

    Chains: 20, lengths 0 0 0 0 2 2 2 2 6 6 6 6 10 10 10 10 903 903 904 80, 2862 scan flops
    Floorplan check passed

and after the clock tree of trial 1 no scan path was among the misses:

.. list-table::
   :header-rows: 1

   * - After the top's clock tree, repaired
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - Frozen RTL, chains straight to the engines (earlier record)
     - -246.1 / -1,990
     - +6.9
   * - Trial 1, chains through top flops
     - +0.7 / 0
     - -20.2 / -436.3

Global routing with repair
--------------------------

``flow/global_route_top.tcl`` routes at the kit's 0.25 adjustment and then
repairs in two rounds with incremental global routes, as the engine does.
In trial 1 the rounds took setup from -182.9 to -48.0 and -28.1 ps; the
statistics wire from engine 3 to ``s_axil_rdata``, 2.8 ns short on the
frozen RTL, was repaired in the first round, and the worst path left was
the same kind of wire (``u_engine3`` ``stat_matches[25]`` to
``s_axil_rdata[25]``, -28.1 ps, 541 ps of it the engine's own clock to
output).

.. list-table::
   :header-rows: 1

   * - Trial 1, global routes
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - Before repair
     - -182.9 / -2,596.8
     - -55.9 / -1,445.0
   * - Round 1
     - -48.0 / -878.6
     - -37.3 / -1,830.2
   * - Round 2
     - -28.1 / -146.5
     - -25.8 / -54.5

Hold in each round was repaired to within 3 ps on the estimate the resizer
keeps, and the incremental global route of the changed nets then lost
20 to 35 ps of it again (worst ``u_token_out0.head_valid`` from
``tok0_ready``, whose register's clock arrives 138 ps after the mean at FF).

The nets from ``clk`` to the four engine clock pins are then routed alone
on M6 and M7 by ``flow/clock_guides_top.tcl``, in a session of their own
with every other net set aside as special::

    Routing 23 clock nets alone, 33645 nets set aside
    [INFO GRT-0018] Total wirelength: 1079 um
    [INFO GRT-0014] Routed nets: 23
    Wrote /var/cache/trial1/lzm_top/route.guide: 33512 nets, 23 on M6 and M7

Before, a second global pass for these nets in the routing session had
stopped with ``GRT-0229``.

Leaf buffers for clock gates
----------------------------

In trial 1 the clock gate of ``u_token_out0``'s head register, in the north
band, hung on a leaf net from the south band over engine 0, and its clock
input showed 938 ps of slew on the placement estimate with the kit's clock
wire resistance. Trial 2 gave clock gates and the registers of gated trees
a leaf buffer of their own when more than 40 um from their leaf (43 more
buffers). Setup on the global routes improved (-126.4 against -182.9 ps),
but hold at FF fell to -51.5 ps with TNS -8,765.8 ps, and with the final
engine views the build of record read -120.8 ps (TNS -30,789 ps, 1,321
endpoints). Its hold repair round had not ended after 25 minutes: inside
the incremental block the resizer routes again after every hold buffer::

    #0  grt::Graph2D::InitEstUsage()
    #3  grt::GlobalRouter::updateDirtyRoutes(bool)
    #4  est::EstimateParasitics::updateParasitics()
    #5  rsz::RepairHold::makeHoldDelay(...)

The extra leaf buffers were taken out again. Trial 3, without them and with
the final engine views, read setup -95.3 ps (TNS -1,339.3 ps) and hold
-149.9 ps (TNS -2,392.4 ps, 550 endpoints) on the first global routes, and
its hold round again had not ended after 10 minutes. The rounds at the top
now repair slews and setup only, and hold is left to a repair on the routed
database.

Build of record
---------------

The build of record ran ``make lzm_top-gds`` with the scripts of commit
c9952bd on the final engine views. Its clock tree is that of trial 3 (the
same script on the same placed database; the tree balanced the registers
at 878.0 ps, the engines at 892.0 ps including their insertion, and
``axil_clk`` at 871.0 ps at SS). Global routing and its two rounds read:

.. list-table::
   :header-rows: 1

   * - Global routes
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - Before repair
     - -95.3 / -1,339.3
     - -149.9 / -2,392.4
   * - Round 1
     - -30.4 / -178.1
     - -127.0 / -7,880.0
   * - Round 2
     - -29.3 / -52.8
     - -127.0 / -8,162.2

The setup misses left are the enables of the token skid buffers' clock
gates from ``tokK_ready`` (``u_token_out0.u_skid_gate`` -29.3 ps) and the
AXI4-Lite read address from its ports (-27.1 ps). The hold misses are scan
links between branches of the tree in the north band: the clock of
``u_token_out0.skid_data[0]`` arrives at 452.6 ps at FF and that of
``tok0_last``, the next flop on its chain, at 631.7 ps, 179 ps apart on the
routed leaf nets::

    Startpoint: u_token_out0.skid_data[0]$_DFF_P_
    Endpoint: tok0_last$_SDFFE_PN0P_
                          452.6  452.6   clock network delay (propagated)
                          631.7  631.7   clock network delay (propagated)
                                -127.0   slack (VIOLATED)

The clock-net pass then wrote the merged guides::

    Wrote build/lzm_top/route.guide: 30785 nets, 25 on M6 and M7

Detailed routing and stream
---------------------------

``flow/route.tcl`` routed the top in detail on the merged guides, on eight
threads, in about 33 minutes; the markers fell 7,786, 882, 450, 2 and 0
over the passes. The routed top has 531,422 um of wire and 260,439 vias,
and the rows took 1,443,542 fill cells. ``flow/final.tcl`` timed the
extracted parasitics at SS (the top reads the engines through their
views)::

    worst slack max -69.1
    worst slack min -98.5
    tns max -181.2

``flow/gds.py`` merged the kit's cells and the engine's stream::

    Wrote build/lzm_top/final.gds: top cell lzm_top, 209 cells, 810.00 x 167.94 um

.. list-table::
   :header-rows: 1

   * - Routed top (own checks on ``final.odb``)
     - Figure
     - Check
   * - Standard cells of the top's own, without taps and fill
     - 28,521 (14,577 synthesized)
     - ``scripts/check_vt_mix.tcl``
   * - Taps
     - 9,964
     - ``scripts/check_vt_mix.tcl``
   * - Standard-cell area, taps
     - 3,808.9 um2, 290.6 um2
     - ``scripts/check_utilization.tcl``
   * - Utilization with the macros, no target at this level
     - 65.9%
     - ``scripts/check_utilization.tcl``
   * - Channels between engines
     - 10.368 um each (at most 12)
     - ``scripts/check_utilization.tcl``
   * - SLVT share
     - 4.3% (at most 25%)
     - ``scripts/check_vt_mix.tcl``
   * - Router markers
     - 0
     - detailed routing
   * - Rules (a) / (b) / (c)
     - 103 / 0 / 0
     - ``scripts/check_rules.tcl``

Rule (a) counts 103 segments of the 25 nets from ``clk`` to the engine
pins off M6 and M7: the delay stages at the trunk's root, which stand side
by side and are joined on M2 and M3, pin stubs outside the cell boxes, and
the last stretch on M5 into each engine pin, which lies under the engine's
M6 obstruction.

Flat timing and scan shift
--------------------------

``scripts/check_flat_timing.tcl`` read both levels' final netlists with
each engine copy annotated from the engine's SPEF. It first stopped on
1,766 drivers without parasitics; all of them drive a net with no load
(dummy clock loads of the tree builder, tie cells whose loads were
removed, the unread address bits), which has no wire to extract. The check
now counts such drivers apart and fails on any other driver without
parasitics (its bad case, a foreign SPEF, still fails). Both corners fail
on the figures:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - SS
     - FF
   * - Setup WNS / TNS (ps)
     - -38.2 / -63.7
     - +182.8 / 0
   * - Hold WNS / TNS (ps)
     - -98.5 / -2,732.7
     - -101.5 / -12,353.0
   * - Setup skew ``clk`` / ``axil_clk`` (ps)
     - 451.5 / 38.8
     - 266.5 / 35.0
   * - Hold skew ``clk`` / ``axil_clk`` (ps)
     - -279.6 / -225.4
     - -167.1 / -126.4

``scripts/check_scan_shift.sh`` shifted every chain of both routed levels
in Icarus with the cells' models. All four engine chains and 19 of the
top's 20 pass, chains 0 to 15 through the engines and the top flops on
their way (lengths 1,209 to 1,220). Chain 17 shifts 901 of its 903 flops
with 233 mismatches: two of its links race through, which matches the
hold misses on scan links between branches of the top's tree.

Whole sign-off run
------------------

``signoff run signoff/lzm_top.toml --record`` ran whole on the build of
record (both modes, every corner, eight jobs, 5,989 s), with the engines
read through their views and counted at the 150.5 mW of the engine's own
run. A first start in an earlier session had been stopped after 28 minutes,
since ``signoff/pending`` still held rows written before the top was
routed, and a second one had not ended when that session stopped. The
third ran to its verdict::

    SIGNOFF FAIL lzm_top (not signed off): 22 passed; failed: drc; open: equiv, rtl, ir, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The 22 that pass are lock, size, design, structure, bench, coverage,
gatesim, mutants, grid, lvs, parasitics, electrical, corners, power,
placement, crossings, macros, exceptions, constrained, sdc, routing and
goals. The others, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
   * - Timing
     - slack
     - setup -19.3 ps at SS (2 endpoints, ``tok0_ready`` to the clock gate
       enable of ``u_token_out0``'s skid buffer); hold -98.5 ps at SS and
       TT, -101.5 ps at FF (150, 308 and 673 of 7,518 endpoints), in both
       modes, on scan links between branches of the top's tree
   * - Clocks
     - clocks
     - port skew 72.7 ps at SS, 62.2 at TT, 67.9 at FF against 45.5 ps;
       clock-pin slew 77.9 ps against 60 at 25 of 2,862 pins, in both modes
   * - Power
     - ir
     - 28.71% VDD (201 mV at ``u_engine3``) and 18.89% VSS (132 mV at
       ``u_engine0``) against 2.5%
   * - Layout
     - drc
     - 42 markers of V7.M7.EN.1 at the core's top edge (y 166.86), where
       the M7 straps end under an M8 strap; the deck ran on 276 of the
       die's 1,377 windows
   * - Function
     - equiv, rtl
     - 12 of 2,788 macro inputs differ, the scan inputs of engines 1 to 3
       that the top's chains reach through top flops
   * - Hierarchy
     - levels
     - the engine's own run says OPEN

The run wrote its 13 figures to ``runs/signoff.csv`` (cell area
3,808.9 um2, power 744.6 mW, setup slack -0.01928 ns, hold slack
-0.10146 ns, 531,422 um of wire). Antenna is not applicable, since the kit
has no antenna rules. The equivalence and RTL misses stand as ``tool:``
rows: ``[[inserted]]`` takes ports only (tried: "u_engine*/scan_in* matches
no port of the final netlist"), and the scan shift simulation through
chains 4 to 15 stands in for them. The mutation check passed with two
survivors, which are answered by tests in the next record::

    survivor 3 (all): rtl/lzm_bank.sv:109: u_engine1.u_front.g_bank[0].u_bank.scrub_grant_mem stuck at 1
    survivor 91 (control): rtl/lzm_regs.sv:66: u_regs.s_axil_awvalid stuck at 1 in 'write_ready & s_axil_awvalid'

Timing ECO on the routed top
----------------------------

``flow/eco.tcl`` was tried on the routed top, first in the earlier session
(``make build/lzm_top/eco.odb``, hold repair first) and then on a copy of
the build of record. On the extracted parasitics it read setup -36.2 ps at
SS and hold -98.5 ps at SS and -101.5 ps at FF (TNS -11,801.8 ps, 991
endpoints). Both times the setup repair stopped on a net that its
buffering could not find a global route for, after and before hold
repair alike::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_13057_/Y' and net 'u_token_out0.head_load' at grid (46455, 154185): found route to 1 pins, expected 2

At the top the stage now repairs setup by sizing and Vt swaps only
(``-skip_buffering``), then hold. On the copy of the build of record that
took hold at FF from -101.5 to -21.4 ps (TNS -29.1 ps) and at SS to +9.4 ps,
with 1,562 hold buffers (the resizer's summary line reads "Inserted 5 hold
buffers"; the count comes from the cells the database gained), and routed
them with 0 markers. Setup stayed at -36.4 ps at SS: sizing finds nothing
on the two skid clock gate enables from ``tok0_ready``, whose gate is
clocked about 270 ps before its registers.
