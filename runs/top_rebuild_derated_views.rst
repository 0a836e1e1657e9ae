Top rebuild on derated views
============================

``signoff`` ran whole on the top of the closure rebuild for the first time,
and every check passed except the pending rows that no longer had anything
to fail. The project's flat timing still missed setup by 22.7 ps at SS on
the statistics clear into ``u_engine3``, where the top's timing on the
engines' views read +8.1 ps. That difference came from the views, and the
rebuild of the top on corrected views found two more causes on the way to
its global routes. This record gives the whole run, the three causes and
their fixes, and the rebuild of the top from synthesis on commit
``a76665b``.

Whole sign-off run on the closure rebuild
-----------------------------------------

``signoff run signoff/lzm_top.toml -j 8`` on the top of the closure rebuild
(record Closure rebuild; flow of commit ``ea9aa74``, engine views before
this record) took 3,598 s. Every group passed its items except the rows of
``signoff/pending`` that it now passed, which it reports as failures to
remove them (grid, routing, IR, DRC, slack, clocks), and the record group,
which compared the figures with the first pass's recorded row::

    FAIL  grid         7 of 8 items passed, 1419 s
            fail pending/*: nothing fails under the pending row lzm_top:grid:*: remove the row
    FAIL  slack        36 of 37 items passed, 2048 s
            fail pending/setup/func/SS: nothing fails under the pending row lzm_top:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 17 items passed, 2896 s
    FAIL  ir           2 of 3 items passed, 3248 s
    FAIL  drc          3 of 4 items passed, 3491 s
    FAIL  routing      6 of 7 items passed, 3598 s
    SIGNOFF FAIL lzm_top (not signed off): 23 passed; failed: grid, routing, ir, drc, slack, clocks, record

.. list-table::
   :header-rows: 1

   * - Figure (report of that run)
     - Value
   * - Setup / hold, func, SS
     - +8.1 / +16.8 ps
   * - Setup / hold, func, FF
     - +171.7 / +2.7 ps
   * - Clock skew, port skew, clock-pin slew
     - 47.4 ps, 26.0 ps, 48.1 ps
   * - IR drop
     - 2.39% (16.76 mV), with each engine fed at its 19 M6 pins as before
   * - DRC
     - 0 markers beyond the stock rules in 289 of 1,445 windows, on the
       grid with M5 pairs every 2.7 um and the extra ground M9 straps
   * - Power at TT
     - 746.7 mW, of which 729.9 mW in the macros (four engines at their own
       151.0 mW, and the staging register files)
   * - Cells placed, utilization
     - 26,886, 65.8%

The drop passes the 2.5% limit on the routed top, so the row that planned a
``tool:`` disposition for the engines' feed is not needed; the project's own
drop check stays as a step of ``make signoff``.

Cause 1: the timing views left out the derates and the input slew
-----------------------------------------------------------------

The flat path and the views' path, both on the closure rebuild at SS::

    flat:  u_regs.reset_n ... wire10224/Y 1160.4, u_engine3 pin 1174.4,
           D of u_stats.clear_q 1329.0; capture clock 1349.3; slack -22.7 ps
    views: u_engine3/cfg_stat_clear 1174.4; clk pin 1126.4; setup -81.1 ps
           at the pin; slack +8.1 ps

In the engine's own session the path from the pin to the register is
137.5 ps and the register's clock 218.6 ps after the pin, both with the
constraints' derates (0.95 early, 1.05 late), which gives a setup of -63.0 ps
at the pin, not the -81.1 ps of the view. Without derates the same session
reads exactly -81.09: ``write_timing_model`` leaves out
``set_timing_derate`` (OpenROAD issue 4359), so each view was optimistic by
5% of the internal data and clock paths on both sides. The rest of the
difference is slew: the view times each input at zero slew, and the top's
wire reached the pin with 47.1 ps.

``flow/view_model.tcl`` now writes each view in two steps: the model, then
every setup and hold value and every clock-to-output table timed again in
the same session, setup with the derates at 60 ps of input slew, hold with
the derates at zero slew (the fastest arrival), outputs scaled by the ratio
of the derated to the underated arrival. The 60 ps stands in each input's
``max_transition``, so the top's repair keeps its slews within it. Before it
writes a value, it reads the same item without derates at zero slew, and
stops unless that matches the model within 0.5 ps (constraints) or 3%
(outputs). The engine's views changed by:

.. list-table::
   :header-rows: 1

   * - Item (234 values of setup and hold, 524 of output delay)
     - Smallest change
     - Median
     - Largest change
   * - Setup at an input
     - +36.4 ps (``scan_in[2]``)
     - +41.8 ps
     - +53.1 ps (``rst_n``)
   * - Hold at an input
     - +16.1 ps
     - +21.1 ps
     - +23.6 ps
   * - Clock to output
     - +18.3 ps
     - +19.8 ps
     - +25.7 ps

Timed again with the new views, the routed top of the closure rebuild read
-31.0 ps of setup at SS on the one endpoint that flat timing misses (flat
-22.7 ps; the view assumes 60 ps where the wire brings 47 ps), every other
setup path met, and hold at FF read -0.6 ps on one engine input (flat
+2.7 ps). 60 engine inputs had more than 60 ps of slew, up to 110.5 ps at
``u_engine0/in_data[14]``.

Cause 2: the statistics clear crossed the strip in one cycle
------------------------------------------------------------

The first rebuild on the new views (commit ``7a8fb76``) met setup after the
clock tree's repair (+0.2 ps at SS, hold +8.6 ps at FF) and, after two
repair rounds on its global routes, missed it on one path only::

    round 2    setup  SS  WNS     -36.2 ps  TNS       -36.2 ps
    u_regs.clear (axil_clk, west edge) -> 15 repeaters, all SLVT -> u_engine3/cfg_stat_clear
      data arrival 1206.6, required 1170.4 (engine setup 42.0 ps at the pin)

No sizing shortens 800 um of repeated wire, so the RTL changed with this
report as its reason: each engine takes the clear from its own ``clk``
register, fixed in the south rows under its ``cfg_stat_clear`` pin
(``g_stat_clear_copy``, section Top microarchitecture of the plan). The top
bench (15 of 15), coverage (100% lines and branches) and mutants (28 of 30,
the two survivors of the plan's list) passed again on the new RTL
(``signoff --only bench,coverage,mutants``).

Cause 3: the global router put the clock trunk on low layers
------------------------------------------------------------

The second rebuild (commit ``7583b33``) stopped at the stage's own floor
after its global routes::

    global     setup  SS  WNS    -198.8 ps  TNS    -71672.1 ps
    round 2    setup  SS  WNS    -184.2 ps  TNS   -127282.8 ps
    round 2    hold   FF  WNS     -82.3 ps
    clock_engine_0/A   max slew 333.39 ps against 320
    Error: Global route setup slack too low for detailed routing: -184.2 ps at SS

The worst paths ran from engine 0's outputs (its clock pin 403.7 ps in, about
100 ps later than the tree placed it) and from ``u_stream_in.head_dest[0]``
(launched at 653.5 ps against a capture at 466.1 ps, derated, in the same
unit). Both hang off ``clock_spine_branch_west_net``, which the router had
put on M4 (132.8 um) and M5 (127.7 um) with 148.2 um on M6, where the
closure rebuild's router had put 212.0 um on M6. The detailed router takes
the trunk from its own clock-layer guides (``flow/clock_guides_top.tcl``),
but the global routes' repair timed the low routes.

The stage now routes the trunk alone on M6 and M7 first, then every net with
the trunk's clock rule set, and checks after each pass that no trunk net
runs more than 5 um below M6. The check stopped the first version of this
fix, whose pass with every net ran without the rule::

    Error: trunk wires below M6 on the global routes (global), um:
      clock_spine_west_net 31.9 clock_spine_root_net 101.5 clock_spine_branch_west_net 151.1

A trial of the stage with the rule set kept all 11 trunk nets on M6 and M7.
On a copy of its own function fed a segment file with the trunk moved to
M4, the check failed (``clock_spine_branch_west_net 217.2``), and passed on
the file as routed.

The trunk's clock rule came off for the repair rounds, and their
incremental route moved four trunk nets off the clock layers again, which
the check caught after the first round (commit ``a76665b``)::

    Error: trunk wires below M6 on the global routes (round1), um: clock_spine_branch_east_net 21.1
      clock_spine_west_net 50.2 clock_spine_root_net 31.9 clock_spine_branch_west_net 25.1

Each round now ends with both passes again (commit ``0bd4b5a``), and on that
commit the trunk stayed on M6 and M7 after the first pass and the first
round.

Cause 4: the statistics read crossed the strip in one cycle
-----------------------------------------------------------

With the trunk on its layers, the rebuild of commit ``0bd4b5a`` still read
-223.4 ps at SS on its global routes before repair and -154.1 ps after the
first round (TNS -36,810 ps, 1,302 endpoints left at the end of the
round's repair)::

    global     setup  SS  WNS    -223.4 ps  TNS    -19322.3 ps
    round 1    setup  SS  WNS    -154.1 ps  TNS    -36810.1 ps
    round 1    hold   FF  WNS     -23.7 ps

The worst endpoints were the 32 read data registers ``s_axil_rdata``
(-213.0 to -223.4 ps), from ``s_axil_arvalid`` through the read enable,
with three stretches of wire of 120.8, 126.2 and 129.7 ps. Those registers
stood at x = 216 to 220 um (215 to 233 um in the closure rebuild), pulled
away from the AXI4-Lite pins on the west edge by the 640 counter wires that
came to the read mux from the four engines. The counters' own path had one
``clk`` cycle for the engine's clock-to-output (463 to 491 ps on the
derated views) and up to 800 um of wire, and missed setup by 57.5 ps after
the clock tree (``u_engine3/stat_unmatched[16]`` to ``s_axil_rdata[16]``).
Other misses on those global routes: ``tok1_valid`` and ``tok0_valid``
(-115.7 and -111.1 ps), the enables of ``u_staging0``'s stream end clock
gates (down to -91.4 ps) and ``u_token_out3``'s skid registers (-68.6 ps).
They were not worked through: the stage was stopped in its second round
for the next change.

The RTL changed with this report as its reason (commit ``2488a58``): beside
each engine a ``clk`` register takes the engine's counter that the read
address selects, and the read mux picks one of four registered words. A
read returns a counter as it was one ``clk`` cycle before the edge that
takes the read (interface, section Registers). The top bench (15 of 15) and
coverage (100% lines and branches) passed on it.

Rebuild of the top (commit ``2488a58``)
---------------------------------------

Built by ``make lzm_engine-abstract lzm_top-gds`` from synthesis, with the
engine of the closure rebuild and its derated views. The clock tree met
timing after its repair, and the global routes stopped at the stage's floor
after two rounds, with the trunk on M6 and M7 after every pass::

    Balance target 564.4 ps (engines 564.4 ps, latest register branch 529.6 ps)
    balanced: clk registers 2986, arrival 555.5 to 579.0 ps, mean 567.1 ps
    balanced: axil_clk registers 80, arrival 603.7 to 607.4 ps, mean 605.1 ps
    Clock buffers: 733, of which 214 delay stages
    after repair setup  SS  WNS       7.4 ps  TNS         0.0 ps
    after repair hold   FF  WNS       7.8 ps  TNS         0.0 ps
    global     setup  SS  WNS    -146.7 ps  TNS    -30728.6 ps
    round 1    setup  SS  WNS     -48.1 ps  TNS     -3837.7 ps
    round 2    setup  SS  WNS     -59.6 ps  TNS     -1463.7 ps
    round 2    hold   FF  WNS      -1.2 ps  TNS        -1.5 ps
    Error: Global route setup slack too low for detailed routing: -59.6 ps at SS

After the rounds the worst read data register reads -14.2 ps
(``s_axil_rdata[11]``), and the total is -1,464 ps, where commit
``0bd4b5a`` had -36,810 ps after its first round. The worst endpoints after
the second round:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack at SS (ps)
     - Path
   * - ``g_stat_read[3].value[0]``
     - -59.6
     - the register number from ``lzm_regs`` (``axil_clk``, launched at
       621.7 ps) through 12 repeaters to engine 3's statistics register,
       captured at 474.5 ps (derated): about 700 ps of wire in one ``clk``
       cycle, behind an ``axil_clk`` tree that the balance left 41 ps later
       than its target
   * - ``u_engine0/rst_n``
     - -24.3
     - the reset copy to engine 0, against the reset's setup in the derated
       view (+53 ps against the earlier view)
   * - ``u_stream_in.skid_data`` (13 of them)
     - -20.1 to -23.3
     - the skid registers' write enable
   * - ``s_axil_rdata[11]``
     - -14.2
     - a registered statistic across the strip to the read data register

What this leaves open:

- Any path that crosses the 800 um strip in one ``clk`` cycle needs about
  700 ps of repeated wire at SS, which leaves some 40 ps for everything
  else with the tree balanced. The register number on its way east is one
  such path. Placing ``lzm_regs`` in the middle of the south band, or
  giving the statistics read a second ``axil_clk`` cycle, would halve it;
  neither was tried.
- The balance put the ``axil_clk`` registers at 605.1 ps against a target
  of 564.4 ps. Its passes had reached 556.3 to 574 ps; legalization then
  spread the chain of delay stages in front of the AXI4-Lite root, which had
  stood at one point. Fixed in commit ``e79a5ee`` (below).
- Hold on the engines' outputs was optimistic on the views at FF by 28.6 to
  33.0 ps, since one clock-to-output table serves both arrivals. Fixed in
  commit ``8fa6389`` (below).

Two more fixes before the next rebuild
--------------------------------------

- The tree stage now takes back stages of the AXI4-Lite chain after
  legalization while the ``axil_clk`` registers' mean stays more than the
  balance tolerance (10 ps) later than the target (commit ``e79a5ee``). On
  the tree of ``2488a58``'s netlist it took back two stages and left the
  registers at 564.9 ps against 564.4 ps (563.4 to 567.1 ps).
- The fast view now holds the engine's early clock-to-output arrival, and
  the slow and typical views the late one (commit ``8fa6389``).
  ``scripts/compare_views.tcl`` at FF on the closure rebuild's top with that
  view: hold out of the engine within 2.3 ps of flat timing (``in_ready``
  +2.3, ``out_data`` -0.6, statistics +0.8 ps; 28.6 to 33.0 ps optimistic
  before), setup at FF up to 14.7 ps optimistic against more than 300 ps of
  slack.

Rebuild of the top (commit ``8fa6389``)
---------------------------------------

Built by ``make lzm_engine-abstract lzm_top-gds``: the engine's views were
written again (the fast one with early outputs), the top's synthesis and
floorplan ran again with unchanged results, and placement was kept by its
digest::

    AXI4-Lite chain: 2 stages taken back, registers' mean 564.9 ps against 564.4 ps
    Clock buffers: 731, of which 212 delay stages
    after repair setup  SS  WNS       6.7 ps  TNS         0.0 ps
    after repair hold   FF  WNS       7.8 ps  TNS         0.0 ps
    global     setup  SS  WNS    -150.6 ps  TNS    -32609.1 ps
    round 1    setup  SS  WNS     -53.1 ps  TNS     -2776.6 ps
    round 2    setup  SS  WNS     -18.3 ps  TNS      -437.7 ps
    round 2    hold   FF  WNS      -2.0 ps  TNS        -2.0 ps

The trunk stayed on M6 and M7 after every pass, and the first pass with every net had no
overflow. The worst endpoints after the second round were engine 3's
statistics register (``g_stat_read[3].value[0]``, -18.3 ps, the register
number crossing the strip), its statistics clear copy (-15.6 ps), the read
data registers (-11.6 ps at worst) and the input skid registers (-8.0 to
-11.2 ps among the twenty worst). Being above the stage's floor of -45 ps, the build went on to
detailed routing.

The detailed router ended with no marker (438,820 um of wire, 245,721
vias); its rule check counted 15 trunk segments off M6 and M7 (rule (a); 20
on the closure rebuild) and 77 pin-access segments inside connected cells,
which the rule allows. Extracted, before the ECO::

    before     setup  SS  WNS     -18.9 ps  TNS       -35.7 ps
    before     setup  FF  WNS     154.3 ps  TNS         0.0 ps
    before     hold   SS  WNS       6.4 ps  TNS         0.0 ps
    before     hold   FF  WNS      -0.3 ps  TNS        -0.3 ps

The ECO balanced the clock (41 delay buffers, no leaf split), buffered 37
long wires, and stopped in its setup repair on the repair's first move, a
buffer removal::

    0* | ... |   -9.545 |    -7105.8 |      -17.6 |     16 | g_stat_read\[3\].value\[30\]$_SDFF_PN0_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 219 GRT-0703

A change to ``flow/eco.tcl`` that kept the top's setup repair from removing
buffers was made and taken back (commits ``e0ff14c`` and ``c083d4a``):
``flow/eco.tcl`` is an input of the engine's ECO too, and make began to
rebuild the signed-off engine from its ECO on before it was stopped (the
engine's ECO database was unchanged, its digest was restored from the
closure rebuild's cache, and every engine stage then read kept). The top's
ECO now runs through ``flow/eco_top.tcl``, which adds
``-skip_buffer_removal`` to each setup repair of the session and sources
``flow/eco.tcl`` unchanged (commit ``31350da``). ``make`` then kept every
stage before the ECO and ran the rest::

    repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin 5 -max_utilization 70 -skip_buffer_removal
        final | ... 8 resized (3 up, 5 Vt), 1 pin swap | WNS 7.739
    repair_timing -hold -hold_margin 8 -setup_margin 5 -max_utilization 70
        final | ... 56 hold buffers | WNS 8.004
    ECO cells: 139 new or resized, 0 moved, 0 removed, 66 beside them; 324 nets to route again
    after      setup  SS  WNS      -7.6 ps  TNS       -10.2 ps
    after      hold   FF  WNS       7.3 ps  TNS         0.0 ps
    (Vt swap stage)
    after      setup  SS  WNS       5.2 ps  TNS         0.0 ps
    after      setup  FF  WNS     165.7 ps  TNS         0.0 ps
    after      hold   SS  WNS      24.2 ps  TNS         0.0 ps
    after      hold   FF  WNS       5.8 ps  TNS         0.0 ps

The ECO's detailed routing of every net ended with no marker. These
figures are the top's timing on the derated engine views; the checks on
the final databases follow.

Own checks on the final databases
---------------------------------

Both levels' final netlists and parasitics (the engine's from the closure
rebuild, unchanged), run from this record's build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS (``scripts/check_flat_timing.tcl``)
     - pass: setup +5.2 ps (TNS 0), hold +22.5 ps; skew ``clk`` 81.4 ps
       (474.7 to 556.1 ps over 22,414 clock pins), ``axil_clk`` 4.1 ps
   * - Flat timing at FF
     - pass: setup +150.0 ps, hold +5.1 ps; skew ``clk`` 66.1 ps (293.7 to
       359.8 ps), ``axil_clk`` 3.4 ps
   * - Slew at the engine inputs on the derated views, SS
     - 58.9 ps at most (``u_engine1/in_ahead[22]``) against the views'
       60 ps
   * - Rules (a) / (b) / (c) (``scripts/check_rules.tcl``)
     - 17 / 0 / 0 (fails rule (a); 15 before the ECO, 23 on the closure
       rebuild)
   * - Utilization and channels (``scripts/check_utilization.tcl``)
     - 65.8% (no target at this level); channels 10.368 um against 12 um
   * - Vt mix (``scripts/check_vt_mix.tcl``)
     - SLVT 12.0% of 25,908 cells (RVT 50.8%, LVT 37.2%) against 25%

Cells: 16,983 synthesized; 25,908 routed without 10,242 taps and fill;
731 clock buffers after the tree (212 of them delay stages) and 41 delay
stages from the ECO's balance; 2,599 cells named as hold buffers (704 from
the tree stage's repair, 56 from the ECO's); one Vt swap in the Vt swap
stage.

The scan shift simulation (``scripts/check_scan_shift.sh lzm_top``) passed
through all 20 top chains of the final netlist (2,994 scan flops, 1,348
shift cycles); the engine's 4 chains passed on its unchanged final netlist
in the record Closure rebuild. ``runs/lzm_top_routed.png`` held this
build's ``build/lzm_top/reports/final.png`` (``make lzm_top-picture``,
``flow/picture.tcl``) until the record Sign-off on the trunk cell fix
replaced it.
