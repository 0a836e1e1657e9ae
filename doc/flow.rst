Constraints and flow
====================

Fanworm-LZM is built by the project's own Yosys and OpenROAD scripts in
``flow/``, one script per stage, each reading the previous stage's database
and writing its own under ``build/<level>/``. ``make`` takes the engine
(``lzm_engine``) through detailed placement, writes its early abstract, and
then takes the top (``lzm_top``) through detailed placement on that
abstract. This document gives the constraints and the engine's port
budgets, the pins, power grid, manufacturability rules, scan and the flow's
stages. The outlines, bands and channels are derived in the specification
(section Floorplan), and each run is recorded in ``runs/``.

Constraints
-----------

Each level has one SDC file per mode in ``constraints/``, arranged by clock
and then by interface. Times are in ps and loads in fF, the units of the
kit's cell libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Clocks
     - ``scan_en``
     - Port budgets
   * - ``lzm_engine_func.sdc``
     - ``clk`` 909 ps
     - 0 by case analysis
     - 545 ps in, 545 ps out (derived below)
   * - ``lzm_engine_shift.sdc``
     - ``clk`` 10 ns
     - 1 by case analysis
     - 3.0 ns each way
   * - ``lzm_top_func.sdc``
     - ``clk`` 909 ps, ``axil_clk`` 1818 ps
     - 0 by case analysis
     - as the locked limits give them
   * - ``lzm_top_shift.sdc``
     - both at 10 ns
     - 1 by case analysis
     - 3.0 ns each way

Both clocks are plain clocks on their ports, ``axil_clk`` with the waveform
``{0 909}`` so that its rising edges fall on every other ``clk`` edge. Paths
between them are ordinary synchronous paths. Uncertainty is 25 ps for setup
and 8 ps for hold. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loads 10 fF. Cells and nets are derated by 5% early and late, and the
register files, which have a typical view only, by 10%.

Every port delay is written against the mean clock arrival at the
registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so the same
files serve before and after the clock tree. At the top, chains 0 to 18 and
the reset are timed on ``clk`` and chain 19 on ``axil_clk``. The only
exceptions are the two case analyses on ``scan_en``.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine registers its data inputs at its first stage and drives every
output from a register, so those boundary paths are short on the engine's
side and the top gets 545 ps (60% of 909 ps) on each side. Three inputs
reach logic first: ``rst_n`` fans out to every register, ``in_valid`` feeds
the credit counter and ``out_ready`` the token FIFO's pop. They come from
top registers close to the pins and get 350 ps.

At the top, ``flow/floorplan_top.tcl`` places the eight reset registers in
the four south rows and fixes them there. Each engine's copy stands at the
``rst_n`` pin, since it drives only the engine's ``rst_n``. Each token copy
also holds its engine's ``tokK_valid`` low, an output on the north edge, so
it stands halfway along the path from ``rst_n`` to that output, and each leg
keeps its own budget (360 ps in, 410 ps out). Left to the placer, one token
copy stood far from the pin and missed its input budget by 1.1 ps at SS.
On the placed top of a floorplan trial (engine views from the engine's
detailed placement, ideal clocks), the input legs kept 168 to 393 ps and
the output legs 34 to 95 ps.

The same script fixes each engine's statistics clear copy
(``g_stat_clear_copy``) in the south rows under the engine's
``cfg_stat_clear`` pin, and the three flops of the statistics read's
register number (``stat_register``) halfway between the read address pins
and engine 3's statistics pins, since that number crosses the strip in one
``clk`` cycle (specification, section Top microarchitecture).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Top's side
     - Engine's side
   * - Data inputs
     - 545 ps
     - Clock-to-output of a staging register (about 60 ps at SS) and the
       wire up from the south band.
     - Pin to first register, within 909 - 545 - 25 = 339 ps.
   * - ``rst_n``
     - 350 ps
     - The pin register at the south centre to the farthest engine, about
       350 um, or about 200 ps buffered; about 260 ps in all.
     - The reset tree over about 4,800 flops, within 909 - 350 - 25 =
       534 ps. At 545 ps the first placement missed by 4.6 ps here.
   * - ``in_valid``, ``out_ready``
     - 350 ps
     - A staging or token skid register beside the pins, about 100 ps.
     - Credit counter and FIFO pop, within 534 ps.
   * - Outputs
     - 545 ps
     - Token skid registers directly above the token pins, the staging read
       side and the statistics registers, within 545 - 25 = 520 ps.
     - Clock-to-output and the wire to the pin, about 100 ps of 339 ps.

In ``shift`` every engine port has 3.0 ns each way, as at the top. The
budgets stand as ``[[timing.port]]`` entries in the engine's sign-off
configuration.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Engine
     - Top
   * - M1, M2
     - rails on every row boundary, 0.018 um
     - as the engine, in the bands
   * - M4
     - register file supply stripes, joined by M5 straps 2.7 um apart over
       each macro
     - as the engine, over the staging macros
   * - M5
     - 0.12 um straps, pairs every 2.7 um
     - as the engine, in the bands and the channels
   * - M6
     - 0.288 um straps, pairs every 5.4 um; these are the supply pins
     - 0.288 um straps, pairs every 10.8 um, in the bands; over each
       staging macro ground every 2.7 um and power every 5.4 um
   * - M7
     - none
     - one-track (0.032 um) straps, ground on track 4n+3 and power on 4n+1,
       every 2.56 um, and over each engine on every group of four tracks,
       joined there to the engine's M6 pins
   * - M8
     - none
     - 1.5 um straps 0.3 um apart, each net every 3.6 um, placed over the
       engine pin pairs
   * - M9
     - none
     - 2 um straps, four of each net under each 16 um bump pad, the pads of
       each net every 50 um, placed for the engines' middles; two more
       ground straps on each side of every ground pad column

A wider M7 strap would need 0.072 um of spacing to a chip wire on a
reserved track, which no width between two reserved tracks leaves, so the
top's M7 straps are single tracks. Over the engines they stand on every
track that neither the reservation nor the top's own wires (tracks 4n+2)
need, because an engine's supply current enters the top grid at its M6
pins, which spread it along only a few um (1.3 ohm a um on a 0.288 um
strap). Elsewhere they stay 2.56 um apart, since with straps on two tracks
of every four a clock wire with double spacing fits on no M7 track.

Each engine has a grid of its own for its M7 straps, because the engines
stand 209.088 um apart, which is not a multiple of four tracks. The grid's
halo of 0.2 um above and below the engine ends the 2.56 um straps on the
same tracks 0.23 um from the engine's straps, where M7.S.2 asks for
40 nm. The grid builder trims every strap to its last via, and a V7 array
on a 1.5 um M8 strap leaves 32 nm of M7 beyond its outer cuts. A step
after the grid removes any V7 via that would still stand within 11 nm of
its strap's end (V7.M7.EN.1) and prints the count, which is zero on the
current floorplan. The 2.56 um pattern starts on the first track 4n+3 that
leaves its last strap inside the core's east edge, since a strap across
that edge gets V7 cuts that reach past its clipped end.

M7 over each engine's clock pin, the pin's width and 0.128 um on either
side, carries no supply from the core's bottom edge to the pin, so that
the top's clock riser reaches the pin from M7 through V6. The column is
blocked while the grid is built and freed afterwards.

Sign-off feeds each engine's current in at the middle of each of its M6
pins, so the top's drop at an engine grows with the M7 from a pin to the
nearest M8 strap of its net and with the M8 run from the engine's middle to
the nearest pad column. The M8 pitch of 3.6 um is two thirds of the
engines' 5.4 um pin pitch, and one gap between a ground and a power strap
lies over the gap of an engine pin pair, so every engine pin lies within
0.35 um of an M8 strap of its net. The straps stay 1.5 um wide, because the
drop analysis counts a 1.5 um strap over the engines twice (its V7 arrays
leave two rows of nodes) and a wider one once, so a wider strap reads worse
in sign-off although it carries more.

The deck limits M9 to 2 um (M9.W.5), although the kit's LEF does not, so
four 2 um straps of a net lie under each 16 um pad. They stand 4.1 um
apart, since the grid builder drops a strap within 2 um of another of its
net. The grid script places the pad columns so that no engine's middle lies
more than 20.46 um from a column of either net. This puts ground pads at
50.95 um and power pads at 25.95 um from the die's west edge, then every
50 um, with 16 ground and 17 power columns on the die.

The staging register files lie under the power pad row at y = 25 um and
26 um below the ground pad row at y = 50 um. Their ground current would
otherwise run in M8 to a ground pad column up to 25 um away and up its four
straps, so two more 2 um ground straps stand on each side of every ground
pad column, 10.25 and 14.35 um from its centre and 2.5 um from the power
straps. They take the current up beside the register files to the M8 under
the ground pad row, and they take no bump.
``scripts/write_bump_sources.tcl`` centres each pad on the middle of its
rail's strap pattern, takes the straps wholly under the pad and writes the
sign-off sources from the floorplan (``make signoff-bumps``).

The grid builder keeps wide-wire spacing from routing blockages, so the
track reservations are made after the grid, and the rules script stops if
any supply shape or via lies on a reserved track. M6 to M7 vias use a cut
pitch of 0.078 um and M8 to M9 vias one of 0.114 um.

Checks of the grid
~~~~~~~~~~~~~~~~~~

You can check the grid before the top is placed. Sign-off's DRC runs on a
stream of the floorplan (taps, macros and the grid, with an engine stream
of its own grid and register files), and the drop is studied with
``analyze_power_grid`` on the floorplan, since sign-off's drop check needs
a routed database. The study uses the kit's resistances as sign-off states
them, the bump points of ``signoff/lzm_top.bumps.toml`` as sources, and
each engine at the power of its own run (151.0 mW for the closure build).
The bands' standard cells are not placed and draw nothing. Record Top grid
rules and drop gives the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier grid, sign-off on the second routed top
     - Grid before the M8 and pad change, floorplan study
     - Current grid, floorplan study
   * - DRC markers beyond a stock block's
     - 731 (M7.S.2 574, V7.M7.EN.1 126, M9.W.5 31) in 276 windows
     - 0 in 289 windows
     - 0 in 289 windows
   * - Drop at the engines, VDD
     - 3.75% (26.3 mV) at ``u_engine0``
     - 2.91% (20.4 mV) at ``u_engine0``
     - 2.31% (16.2 mV) at ``u_engine3``
   * - Drop at the engines, VSS
     - not read (worst point 3.03% at a staging register file)
     - 2.87% (20.1 mV) at ``u_engine3``
     - 2.55% (17.9 mV) at ``u_engine1``

Most of an engine's drop in this check lies in the M8 run from the pad
columns to the engine's middle and in the convergence of its current on the
middles of its M6 pins. Fed evenly along its pins the same engine drops
about 3 mV, so the figures follow from the check's feed more than from the
grid. With the network of the drop check below and each staging register
file at sign-off's 7.87 mW, the worst register file reads 13.83 mV (VDD)
and 15.41 mV (2.20%, VSS) on the current grid, against 19.35 mV on VSS
before the ground straps beside the pad columns.

Sign-off's drop check ties each engine's current to the middles of its 19
M6 pins of a net, while the engine's own sign-off feeds the engine evenly
over its boundary pins. ``lzm_top:ir`` therefore stays open as a fault of
the tool, and ``scripts/check_top_drop.tcl`` stands in for it (``make
check-top-drop STAGE=final``, and a step of ``make signoff``). The check
solves the network of the study above with one change: it reads a run-time
copy of the engine abstract, ``build/checks/top_drop/lzm_engine_fed.lef``,
in which each supply pin is cut into pieces of at most 25 um, so that the
engine's current enters along its pins. On the final database every
instance draws the power of sign-off's power run of the top
(``build/signoff/lzm_top/power/instances.tsv``) and each engine the figure
``power_mw`` of the engine's own run
(``build/signoff/lzm_engine/report.json``), and the check fails if either
is missing. On an earlier database you give the engine's power as
``ENGINE_MW`` (in mW), and the cells draw nothing. The check judges the
worst terminal of an instance that draws current on each rail against 2.5%
of 0.7 V. No node without load can drop more than the worst load, but the
analysis gives some cells without load under the engines more, so the check
counts those nodes and leaves them out. On the floorplan of the current grid
(commit fef12c3) with 151.0 mW for each engine it reads 2.17 mV (0.31%) at
``u_engine1`` on VDD and 2.05 mV (0.29%) at ``u_engine2`` on VSS. Its bad
case feeds ground from the westmost bump column alone and must fail on VSS.

Manufacturability rules
-----------------------

The three manufacturability rules are the product's yield rules, and
``flow/rules.tcl`` is the rule script of the hand-over. It runs at the end
of each floorplan and again at each later stage. Every value it sets is
read from the installed kit: layer widths and spacings from the technology
LEF in the database, cell pins from the masters of the kit's libraries, and
the M7 track grid from the platform's ``make_tracks.tcl``. Each rule only
adds a constraint to what the kit allows, so no kit rule is widened or
dropped.

.. list-table::
   :header-rows: 1

   * - Rule
     - Read from the kit
     - Set as
     - Why it only tightens
   * - (a) Clock nets on M6 and M7 at the top (``clk`` to each engine
       clock pin) and on M5 and M6 in the engine (every clock net that
       clocks no register or macro)
     - Each routing layer's minimum width and spacing
     - Non-default rule ``clock_trunk`` at the minimum width on every layer
       and twice the spacing on the level's two clock layers (engine M5
       0.048 um and M6 0.064 um, top M6 and M7 0.064 um), assigned to those
       nets, and ``set_routing_layers -clock`` to the pair
     - The spacing is never below the kit's and the clock layers lie within
       the signal layers (M2 to M6, M2 to M7)
   * - (b) One site of padding on each side of every cell with six or more
       signal pins
     - The signal and clock pins of each master (150 masters over the
       three flavours) and the row site (0.054 um)
     - ``set_placement_padding -left 1 -right 1`` on those masters
     - Padding only adds space between cells
   * - (c) Every fourth M7 track over the whole outline free for chip
       routing
     - The M7 track grid (offset 0.016 um, pitch 0.064 um) and the M7 width
       (0.032 um)
     - A routing blockage one wire wide over the die height on every fourth
       track from the first, ``x = 0.016 + 0.256 k`` um (3,299 of the
       top's 13,196 tracks), while the engine routes nothing on M7
     - Blockages only remove tracks

The width stays at the kit's minimum, because the kit's width tables allow
nothing between one and five times the minimum on M4 to M7, and a wider
clock wire that narrows to a pin breaks the rectangles-only rule. The first
engine route with doubled widths showed 2,850 such markers on M5. The rule
script also stops when a supply shape or via covers a reserved track, since
the power grid is built before the blockages.

The router's layer range for clock nets covers only nets that clock no
register. Because the engine's timing view marks its clock pin as a
register clock, the top's nets into the partition clock pins are routed
in a step of their own at the routing stage (section Top clock tree and
routing).

Checking the rules
~~~~~~~~~~~~~~~~~~

``scripts/check_rules.tcl`` checks a database without using the rule
script. It traces the clock network from the ``clk`` port for rule (a) and
counts every wire segment of a trunk net off the clock layers, apart from
pin access inside a connected cell or pin. It measures the gap on each side
of every cell with six or more signal pins, macros included, for rule (b).
For rule (c) it takes every M7 shape of wires, vias, supply nets, pins and
cells and counts those on a reserved track. In the engine every M7 shape
counts, because the top's tracks cross an engine at an offset that depends
on where it is placed. ``make check-rules-LEVEL STAGE=final`` runs it on a
routed database, and ``make signoff`` runs it on both levels.

Each run appends a line per rule to ``build/checks/rules.log`` with the
time, level, database, rule and count, and marks runs on a placed database
and on bad cases. The run records' table Manufacturability rule counts
logs the counts per run, one row each. After a check whose result a run
record reports, append its row with ``scripts/rules_row.py``, which takes
the last logged run of the database that you name::

    scripts/rules_row.py --record "Top closure build" --database build/lzm_top/final.odb

The commit defaults to ``HEAD``, marked when the checkout has local
changes. Give ``--commit`` when the database was built from an earlier
commit. A run that left no line in this build's log gets its row by hand.

Scan
----

``flow/scan_swap.tcl`` replaces every ``DFFHQNx1``, ``x2`` and ``x3`` by the
``SDFHx1``, ``x2`` or ``x3`` of the same flavour at the floorplan, ties its
``SE`` to ``scan_en``, and stops on any register without a scan twin.
Synthesis keeps ``DFFHQx4`` and every flop with an asynchronous reset out of
mapping for that reason. After global placement ``flow/scan_stitch.tcl``
groups the scan flops by the clock port that reaches them, cuts each group
into horizontal strips of equal count, and orders each strip east along its
lower half and back west along its upper half, so that both chain ends lie
at the west side. Each chain's last ``QN`` drives its ``scan_out`` through
the buffer that ties the port low in the RTL.

At the top, the engine chains reach the engines through the scan pipeline
flops of the RTL (specification, section Scan), which stay plain flops:
``flow/floorplan_top.tcl`` follows each engine chain from its ``scan_in``
pin to the engine and from the engine to its ``scan_out`` pin, through
buffers, inverters and flops from ``D`` to ``QN``, and hands the flops it
finds to the swap, which leaves them out. After the taps it places each
stage at its even step on the line between the two ends of its link, on the
nearest free sites of the eight rows under the engine row, and fixes it.
The top's own scan flops form chains 16 to 19.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - ``lzm_engine``
     - 0 to 3
     - ``clk``
   * - ``lzm_top``
     - 4k to 4k+3 through engine k and its pipeline flops (both in the RTL),
       16 to 18 on the top's own flops
     - ``clk``
   * - ``lzm_top``
     - 19
     - ``axil_clk``

Engine clock tree
-----------------

``flow/cts.tcl`` builds the engine's tree from the ``clk`` pin at the middle
of the south edge, so the tree builder's trunk runs north from the centre
and splits evenly east and west:

#. The register files' ``rclk`` and ``wclk`` are taken off ``clk``, since
   the tree builder would put them on a macro tree of their own.
#. The tree builder builds the register tree through the eight clock gates
   with ``BUFx12_ASAP7_75t_L``, sink clustering, and clock wires estimated
   on M5.
#. Each leaf buffer with no register within 12 um moves to the centre of
   its registers, with the tree's dummy loads on its net. Behind the front
   end's clock gates the tree builder leaves the leaf buffers on its own
   grid: on the trunk routing build 20 leaves had no register within
   12 um, up to 55 um away, and two of them, routed on M2 to M4, read 85
   and 127 ps of slew at their registers. The ECO split those two, which
   left each net feeding only its new buffer, so that the nets came above
   the last buffer level after the trunk stage had run, and the ECO's
   routes left 4 segments of rule (a) on them. With the leaf buffer moved,
   the longer net is the one above it, which the trunk stage routes on the
   clock layers.
#. Each register file gets a ``BUFx24_ASAP7_75t_L`` beside its clock pins,
   fed from the net that feeds the nearest leaf buffer of the ungated tree.
   The two pins load 50 fF, so on a register leaf they came out about
   60 ps late, and on a buffer of their own one level up they came out
   about 20 ps early.
#. Every gated branch whose mean latency is more than 12 ps late against
   the mean of all registers has its clock gate moved up to the net above
   its driving buffer, one level at a time. On the closure build three
   levels were lifted and the eight gated branches came to 330 to 341 ps at
   SS on placement estimates, against a mean of 337.5 ps.
#. Every gated branch still more than 12 ps early is delayed by
   ``BUFx2_ASAP7_75t_L`` stages in front of its clock gate. On the closure
   build none was needed.
#. ``flow/scan_reorder.tcl`` orders each scan chain by clock leaf. It walks
   the chain back from ``scan_out``, groups its flops by the net on their
   ``CLK`` pin, visits the groups in the order of their mean position in
   the old chain, and each group's flops by nearest neighbour. The chain's
   ends, length and inversions stay. On the closure build the four chains
   ran through 115 to 147 leaves each, so 542 links cross between leaves.

After the repair the stage legalizes and mirrors cells for wire length.
The mirroring runs in a new session on the saved legalized database
(``flow/mirror.tcl``), and its orientations are taken back into the tree
stage's session. The top's tree stage does the same (section Rebuilds,
under repeatability).

Top clock tree and routing
--------------------------

``flow/cts_top.tcl`` builds the ``clk`` tree by design: a buffered spine
along the top of the south band, one riser for each engine, and local
trees from the tree builder for groups of registers. It works in this
order:

#. The engines' clock pins and the staging register files' ``rclk`` and
   ``wclk`` are taken off ``clk``, and each clock port gets a
   ``BUFx16f_ASAP7_75t_L`` beside its pin.
#. The ``axil_clk`` tree is built by hand: a ``BUFx12_ASAP7_75t_L`` root
   among the 80 registers of ``lzm_regs`` and a leaf buffer of the same
   cell for each run of at most 16 registers in each 40 um tile. A tile
   more than 100 um from the root is fed through a repeater halfway. Most
   of the registers lie in the west strip, and the read data registers near
   the first channel. Given such a tree, the tree builder cloned its root
   buffer and left 37 registers on the clone without a tree.
#. Every other sink of ``clk`` joins the south or the north group of the
   engine column that it lies in, by the band nearer to it. A sink in a
   channel or an end strip counts by the same rule.
#. The spine runs 3 um below the engine row. Its root stands midway
   between the clock pins of engines 1 and 2, with a repeater under each of
   those pins and a branch buffer at the mouth of each channel between an
   outer and a middle engine, all ``BUFx16f_ASAP7_75t_L``. Every engine pin
   is therefore reached from the port buffer through the same four buffers
   and three legs of about 105 um. Each branch buffer drives, for both of its engines, a
   ``BUFx24_ASAP7_75t_L`` under the engine's clock pin, the root of the
   engine's south group, and a riser: a ``BUFx12_ASAP7_75t_L`` at the
   channel mouth whose net climbs the channel on M7 to a buffer of the same
   cell 3 um above the engine row, which drives the root of the north
   group. No net of the tree crosses an engine except these risers. The
   riser ends in a buffer of its own because the tree builder moves each
   group root towards its sinks.
#. The tree builder builds each group's local tree from its root through
   the clock gates, with ``BUFx12_ASAP7_75t_L``, clock wires estimated on
   M5 and no sink clustering. It is given every gated net by name, because
   a net behind a clock gate gets a tree only if it is listed.
#. Registers more than 40 um from their leaf buffer get a leaf buffer of
   their own for each 40 um tile, fed beside the old one. Leaf nets of 100
   to 200 um gave register clock pins up to 78 ps of slew.
#. Each register file gets a ``BUFx12_ASAP7_75t_L`` of its own beside its
   pins, fed from the net above the nearest leaf of the ungated tree.
#. The tree is balanced to the engines' mean latency at SS: an engine's
   latency counts as its pin's latency plus its insertion, the mean of the
   minimum and maximum clock tree path of the engine's SS view. Each branch
   more than 10 ps later than that is moved to the net above its driver,
   one level at a time and never above its group's root. If a register
   branch is then still later than the engines by more than 10 ps, it sets
   the target and the engine pins are delayed in front of their own
   buffers, which puts stages on nets that must route on M6 and M7.
#. Each group and the ``axil_clk`` tree is then delayed from its root
   down, one level at a time: every subtree whose latest branch is more
   than 10 ps early gets ``BUFx2_ASAP7_75t_L`` stages (about 19 ps each at
   SS) in front of it, so that a delay shared by a subtree stands once
   above it. Every branch still early is delayed on its own, and every
   register still more than 20 ps early alone.

A view written with ideal clocks, such as one from the placed engine, has a
minimum clock tree path of zero and puts the engine's whole clock net on
its pin (2.4 pF). The engines are then left out of the balance, the
registers are balanced to their own latest branch, and the log says so.
Such a tree says nothing about the balance with the engines, so build the
top's tree of record from views with a built engine tree.

The clock buffers are then marked as not to be touched, because setup
repair otherwise swaps single ones to SLVT and moves their branches. The
SDC is read again with ``::clock_tree_built`` set, so that the port budgets
follow the tree, and setup is repaired at SS with a margin of 5 ps and hold
at FF with a margin of 10 ps. Hold repair may add buffers up to 40% of the
instance count. The first tree, left to the tree builder at about 880 ps,
needed about two a register on the scan links between its branches.

``flow/global_route_top.tcl`` routes globally on M2 to M7 with the kit's
layer adjustment of 0.25 and repairs twice on the global routes (slews and
wire length, then setup with a margin of 20 ps, each round followed by an
incremental global route). On the frozen RTL without these rounds, a
statistics wire across the strip had 1.4 ns of wire delay behind drivers
sized on placement estimates. Unlike the engine's rounds, these leave hold
alone: inside the incremental block the resizer routes again after every
hold buffer, and with hold at -150 ps at FF on the top's global routes one
round had not ended after 25 minutes. Hold at the top is left to a repair on
the routed database (``flow/eco.tcl`` serves both levels). The nets from
``clk`` to the engine pins are routed in this pass without their clock
rule, since the incremental router lost its count of edge usage on them
(``GRT-0229``), and the rule is set again before the database is saved.
Before the pass with every net, the stage routes those nets alone on M6
and M7, as the clock guide stage below does, and it routes every net with
their rule set, which keeps those routes; it takes the rule off again for
the repair rounds. Without the first pass the router had put
``clock_spine_branch_west_net`` on M2 to M5 for half its length, and the
repair timed a tree whose engine 0 branch was 100 ps late (run record Top
rebuild on derated views). After each pass the stage stops if a trunk net
runs more than 5 um below M6 on its global route. The stage stops when
setup is worse than -45 ps at SS.

``flow/clock_guides_top.tcl`` then routes those nets alone, in a session of
its own with every other signal net set aside as special, on M6 and M7 as
their signal range, and writes ``route.guide``: the signal pass's guides
with those of the clock nets replaced. The router holds to its clock
layers only nets that clock no register, and the engines' timing view makes
their clock pin a register clock, which is why the pass is separate.
``flow/route.tcl``, shared with the engine, routes in detail on these
guides, keeps to the blockages on the reserved M7 tracks, and fills the rows
with the ``FILLER`` cells of every flavour, since each carries its own
threshold implant. The engine clock pin is on M6 at the middle of the
engine's south edge, so the way from the clock port to each engine can stay
on M6 and M7 to the pin.

Trunk clock routing
~~~~~~~~~~~~~~~~~~~

The trunk clock nets are routed in detail before every other net, so that
they leave their cells only as via stacks. They are the nets that
``clock_trunk_nets`` lists: at the top every net from ``clk`` to an engine
clock pin, and in the engine every clock net that clocks no register or
macro. A net that feeds only clock gates counts as trunk, as in the rule
check. ``flow/route_trunk.tcl`` works in this order:

#. It cuts the trunk nets' guides below the bottom clock layer down to the
   cells they connect (``flow/trunk_guides.tcl``) and writes
   ``route_clipped.guide``. Each cell keeps a stack on M2 to M4 half a wire
   inside its box, the first layer over the whole cell one gcell a box, and
   a landing on the bottom clock layer. A hop that the global route made
   below the clock layers moves onto the clock layer of its direction.
#. It routes the trunk nets alone (``flow/trunk_route.tcl``). Every other
   signal net is set aside as special, and the layers from M2 up to the
   bottom clock layer (M2 to M4 in the engine, M2 to M5 at the top) are
   blocked outside the trunk cells and pins. The blockages keep each
   layer's spacing from a cell, because the router keeps that spacing from a
   blockage too. A thin blockage also runs along every cell edge that lies
   within a wire and two spacings of another open cell, so that no wire
   crosses from one cell into the next. Inside the cells, M2 is blocked
   36 nm around the M1 shapes of every pin on no trunk net (a clock gate's
   enable and test enable, a leaf buffer's output), so that the trunk ends
   clear of the M2 line ends that the signal routing then puts on those
   pins: on the engine of the clean build of commit ``de96917`` the trunk's
   stub to the token FIFO output gate's clock pin began 18 nm from the end
   of the enable net's M2, within M2's 31 nm end-to-end spacing, and the
   signal routing kept a short there.
#. A net that still leaves its own cells below the clock layers, for example
   on M4 inside another trunk net's open cell, or that a marker between two
   nets names in the router's report, is routed again in a later session
   (``flow/route_trunk_again.tcl``), for up to three rounds while their
   number falls. There only the listed nets' cells are open and the other
   trunk nets are held. A marker against a blockage is left from the pass
   alone and does not count.

``flow/route.tcl`` then holds the trunk nets while every other net is
routed. Each trunk wire is copied to an unattached wire and drawn as
special wires, which the router keeps and routes around, and its net is set
special and loses its guides, since the router stopped on the guides of a
special net (``DRT-0218``). After detailed routing the nets get their wires
back. The signal routing runs in a session of its own, because a second
``detailed_route`` in the session of the trunk pass stopped on
``DRT-0218``, with the other nets' pins outside their guides. Each session
that reads a database written after a pass with the other nets set aside,
the ECO's too, first takes off the pin access that the router wrote, since
the global router's guide reader crashed on it; the detailed router
computes the access again. The timing ECO holds the trunk nets in the
same way. A trunk net on a new or changed cell is routed again with the
other nets on its cut guides, and a trunk net on a neighbouring cell keeps
its wire. While held, a trunk wire carries no non-default rule, so the
signal wires beside it keep the kit's spacing rather than the clock rule's
double spacing. The router checks no corner-to-corner spacing against a
special wire either, so each held shape on M2 and above, and the metal of
each held via there, is drawn 10 nm wider. Without the margin the engine's
signal routing came within the corner spacing of the trunk at 14 places,
and with it at none. Nor does the router see a held shape's line ends once
it is wider than the layer's end-of-line width, and with the 10 nm margin
alone a signal wire on engine E1 came 28 nm from a trunk wire's end on M2,
inside the 31 nm end-of-line keep-out (3 keep-out and 1 spacing marker at
sign-off, run record Trunk closure trials). A shape narrower than that width
is therefore grown on every side, and a wider one at its ends, by the
keep-out's reach less the layer's spacing plus 1 nm where that exceeds
10 nm: 14 nm on M2 and M3, 25 on M4 and M5, 17 on M6 and M7.

Since the trunk cells' pins reach the clock layers only inside their own
outlines, a trunk cell under a supply strap of the highest blocked layer
has no track there for its via stacks. On the top of the trunk routing
build a ``BUFx2_ASAP7_75t_L`` delay stage on the spine's west branch
(0.27 um wide) stood under an M5 strap pair, and the trunk pass left a
short between ``VDD`` and the branch net at its via stack; the east branch
buffer left two M5 spacing markers the same way. In the engine the INVx4
dummy load ``clkload16`` stood under an M5 strap pair, and the trunk stage
took its pin to the M5 stack of its driver in the row above, across the row
edge: the one segment of rule (a) left after the route stage. Both tree
stages now move each such trunk cell along its row to the nearest site that
clears it, and legalize the other cells around it
(``flow/trunk_place.tcl``). At the top, where M5 is blocked outside the
cells, a cell is clear when its outline, widened by the M5 spacing and one
M5 width, crosses no M5 strap: on the trunk routing build's placement 12 of
18 trunk cells moved, by 0.05 to 0.81 um, and the rebuilt top's ``lvs`` and
``routing`` passed (run record Trunk closure trials). In the engine, where
M5 is a clock layer, a cell is clear when M5 has a track of its grid for
each of its trunk pins inside its outline, with the trunk rule's spacing
(48 nm) and half a wire from every strap.

The top's global route stage (``flow/global_route_top.tcl``) keeps the
trunk cells where its tree stage put them: each repair round locks them
while it legalizes the round's new and resized cells, and then moves any
trunk cell that stands on an M5 strap off it as the tree stage does. A
trunk cell under an M5 strap pair takes its via stack into the 72 nm gap
between the two straps, where M5 needs 72 nm of spacing from a 0.12 um
strap (the technology's spacing table), and the trunk stage leaves a
spacing marker to both straps that the later stages hold (run record Top
trunk cells in the global route).

After routing, ``flow/route.tcl`` runs ``scripts/check_rules.tcl`` on
``route_unfilled.odb`` and copies its rule (a) lines into the log.

Timing ECO
----------

``flow/eco.tcl`` takes a routed level and reads its parasitics at SS and
FF from ``route.spef``, which ``flow/extract.tcl`` writes with the kit's
rules in a session of its own: extraction drops the detailed router's
patches from the database it runs on, and a detailed route after it found
over a million markers. Before the timing repair it makes the changes
that the routed parasitics call for:

#. Buffers that drive nothing are taken out, and their input nets routed
   again. The engine tree's lift of a late clock gate can leave one above
   the gate. The tree builder's dummy loads (``clkload*``) stay.
#. A clock net whose register pins read more than 60 ps of slew at SS is
   split: the register pins more than 12 um from its driver move to a
   ``BUFx12_ASAP7_75t_L`` at their centre. The detailed router took one of
   the engine's leaf nets 123 um on M2 to M4, and its far pins read 176 ps
   at TT against 60 ps. A routed leaf reads 4 to 8% more slew at SS than at
   TT, so the threshold keeps sign-off's limit at TT. At 70 ps the closure
   build kept six pins at 62.1 ps. Clock gates stay on their feed, since a
   buffer above a gate would make every register of its branch later.
#. At the top, the clock is balanced again on the extracted parasitics.
   The tree stage balances on placement estimates of M5 wire, and the
   routed spine and risers on M6 and M7 come out 25 to 59 ps faster
   depending on the branch. Every leaf whose registers arrive more than
   20 ps before the engines' register mean (engine pin plus the insertion of
   the engine's view) gets a ``BUFx2_ASAP7_75t_L`` delay stage, one stage a
   round. The staging register files keep their clock, because their write
   data holds against it.
#. A signal net whose loads read more than 304 ps (the kit's 320 ps limit
   less the 5% margin) on the routed parasitics is split: the loads on the
   far side of the driver, across the longer side of the loads' box, move
   to a ``BUFx4f_ASAP7_75t_L`` at their centre. On the engine of the trunk
   routing build ``repair_design`` left ``net3723`` as it was (a BUFx5
   placement buffer with 24 loads over 36 by 55 um and about 200 um of
   wire, 82 um of it on M3) at 396 ps at SS, and sign-off failed it at
   0.40 ns. The split runs ahead of ``repair_design``, since a net that the
   repair resizes then reads estimated parasitics: in a trial with the
   split after it, ``u_front.g_bank[4].u_arbiter.select1[6]`` read 314.5 ps
   on the routed parasitics, passed, and came to 321.6 ps at sign-off (run
   record Trunk closure trials). The new nets are then estimated and the
   routed parasitics read again, since ``repair_design`` otherwise stopped
   on ``EST-0104``. The scan enable's buffer tree is left out: it is held
   constant in both modes, where sign-off reads no slew on it.
#. Slews are repaired on the extracted parasitics (5% margin), with the
   scan enable's case analysis lifted. A net that the repair resizes then
   reads estimated parasitics, which run short of its routed wire, so the
   routed parasitics are read again and the repair runs a second time.

It then repairs hold (margin 8 ps, which leaves room for flat timing, where
hold inside a block reads a few ps worse than the block alone) and setup
(margin 5 ps). The new and resized cells are legalized with every other
cell locked. The incremental global router routes again every net on a new,
resized or moved cell, and the nets of at most six pins on a cell that
abuts one, since a new neighbour can leave a routed pin without an access
point (``DRT-1231``). A cell that only changed its Vt keeps its footprint
and pins, and its nets keep their guides. Then every signal wire is taken
up and the detailed router routes all nets on their guides. With the other
nets keeping their wires, the router did not move them, and on the engine
it stalled at 909 markers (468 with only the neighbours' small nets routed
again) in the crowded front end between the register files. If the router
still stops on a pin, that pin's net is taken off and routing runs again. The nets of any marker that the router
leaves are routed again, up to three passes. The rows are filled again and the result
is ``eco.odb``.

Because every net is routed again, the ECO's own repair is not the last
word on timing: on the engine the new routes took a path that the repair
had left at +6.8 ps to -10.8 ps at SS. ``flow/eco_vt.tcl`` then repairs
setup on the ECO's parasitics by Vt swaps alone, which keep every cell's
footprint and pins and so change no wire, and stops if a change took a cell
to another footprint. Four swaps to SLVT took the engine to +5.3 ps. The
final views come from its ``eco_vt.odb``.

At the top, buffering for setup stopped on ``RSZ-0074`` (the global route
rebuilt from the wires of one net reached one of its two pins), so the top
repairs setup by sizing and Vt swaps only, and then hold. On the first
routed top this took hold at FF from -101.5 to -21.4 ps with 1,562 hold
buffers (record Top routed).

The ECO and the Vt swap stage read the constraints for the built tree once
the parasitics are in. The port delays count from the register whose clock
arrives nearest the mean (``at_mean_arrival``), and that register is chosen
when the constraints are read. Until release 1.0 both stages read them
before the SPEF, so the register was chosen on unannotated wires, while the
top's ECO read them again after its clock balance, on the routed parasitics.
The two sessions then timed the ports against different registers.

The top's ECO runs through ``flow/eco_top.tcl``, which sources
``flow/eco.tcl`` unchanged (an input of the engine's ECO too) and wraps its
repairs: setup repairs never remove a buffer (GRT-0703 stopped the top's
ECO on that move, record Top rebuild on derated views), and hold repairs
use an 18 ps margin in place of 8 ps. On the release build the ECO's own
session read hold +5.3 ps at FF on the extracted parasitics of its new
routes, and a new session on the same database and parasitics read
-3.3 ps on the input stream registers; with the margin the new session
reads +8.2 ps (record Release 1.0).

Final views and streams
-----------------------

``flow/final.tcl`` serves both levels. From the engine's ``eco.odb`` and
the top's ``route.odb`` it writes
``final.odb``, ``final.def``, ``final.v`` (taps and fill left out),
``final.spef`` from the kit's extraction rules and, since the kit has one
set of rules, the same parasitics under each corner's name
(``final_SS.spef`` and so on), and ``final.stream``, the list of LEF and
layout files that the stream merges. ``flow/gds.py`` runs under the Python
that holds the ``klayout`` module (``PYTHON_EXE``). It writes
``final.lyt`` from the kit's technology file, with LEF paths relative to
the DEF's folder, where KLayout resolves them, and merges the cells' layouts
of the three flavours, and at the top the engine's ``final.gds``, into the
routed DEF with the kit's ``def2stream.py``. The register files have no
layout and stay empty cells (``fake.*``), and any other empty cell fails
the step. ``flow/views.tcl`` writes ``final_{SS,TT,FF}.lib`` in one session a
corner and ``final.lef`` from the final database and parasitics, with the
SDC read without its driving cells and port delays (the view model sets
its own). The top's Liberty views are ``write_timing_model``'s own,
without the derates and at zero input slew: the re-timing below stops on
the top's ports that both clocks reach (record Release 1.0), a known limit
of the hand-off.

Both view stages (``flow/abstract.tcl`` for the top's use of the engine,
``flow/views.tcl`` for the hand-off) write their timing model through
``flow/view_model.tcl``. ``write_timing_model`` leaves out the constraints'
``set_timing_derate`` and times every input at zero slew, which left the
engine's views up to 31 ps optimistic against flat timing. The procedure
times every input and output of the written model again in the same
session: setup with the derates at 60 ps of input slew, which the view
states as each input's ``max_transition``; hold with the derates at zero
slew; each clock-to-output table scaled by the ratio of the derated to the
underated arrival. It first reads each item without derates at zero slew
and stops unless that matches the model (0.5 ps for constraints, 5 ps or
3% for outputs). The clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` stay as written. One clock-to-output table serves
both the early and the late arrival, so the slow and typical views hold the
late arrival, for setup, and the fast view the early one, for hold: on the
closure rebuild's top at FF, hold out of the engines then reads within
2.3 ps of flat timing (28.6 to 33.0 ps optimistic with the late arrival),
and setup, which has over 300 ps to spare there, up to 14.7 ps optimistic.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - Synthesis
     - ``flow/synth.tcl`` (Yosys)
     - ``synth.v``
   * - Floorplan
     - ``flow/floorplan_engine.tcl`` or ``flow/floorplan_top.tcl``, with
       ``scan_swap.tcl``, ``pdn_engine.tcl`` or ``pdn_top.tcl`` and
       ``rules.tcl``
     - ``floorplan.odb``
   * - Global placement
     - ``flow/place.tcl``, with ``scan_stitch.tcl``
     - ``place.odb``
   * - Detailed placement
     - ``flow/detail.tcl``
     - ``detail.odb``
   * - Reports
     - ``flow/report.tcl``
     - ``reports/placed_timing.rpt``, ``density.rpt``, ``placed.png``
   * - Engine abstract
     - ``flow/abstract.tcl``, one session a corner
     - ``lzm_engine.lef``, ``lzm_engine_{SS,TT,FF}.lib``
   * - Top clock tree
     - ``flow/cts_top.tcl``, with ``clock_balance.tcl``
     - ``cts.odb``
   * - Engine clock tree
     - ``flow/cts.tcl``
     - ``cts.odb``
   * - Global routing
     - ``flow/global_route.tcl`` (engine) or ``flow/global_route_top.tcl``,
       then at the top ``flow/clock_guides_top.tcl``
     - ``global_route.odb``, ``route.guide``, ``reports/congestion.rpt``
   * - Trunk clock routing
     - ``flow/route_trunk.tcl``, with ``trunk_guides.tcl``, ``trunk_route.tcl``
       and ``route_trunk_again.tcl``
     - ``route_clipped.guide``, ``route_trunk.odb``, ``reports/route_trunk_drc.rpt``
   * - Detailed routing and fill
     - ``flow/route.tcl``, with ``trunk_route.tcl``
     - ``route.odb``, ``reports/route_drc.rpt``
   * - Timing ECO
     - ``flow/extract.tcl`` (``route.spef``), then ``flow/eco.tcl``
     - ``eco.odb``, ``reports/eco_drc.rpt``
   * - Vt swap ECO
     - ``flow/eco_vt.tcl``
     - ``eco_vt.odb``
   * - Final views
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.stream``
   * - Stream
     - ``flow/gds.py`` (KLayout)
     - ``final.gds``
   * - Hand-off views
     - ``flow/views.tcl``, one session a corner
     - ``final.lef``, ``final_{SS,TT,FF}.lib``
   * - Hand-off constraints
     - ``flow/handoff_sdc.tcl``, one session a mode and corner
     - ``final_{func,shift}_{SS,TT,FF}.sdc``

``flow/settings.tcl`` holds every setting by stage. Synthesis maps with the
SS libraries of LVT, RVT and SLVT (LVT first, so flops and clock cells are
LVT), with parallel-prefix adders and the flow's delay-driven ABC script at
909 ps. The top reads the engine as a black box from its SS timing view.
Global placement is timing-driven, and routability-driven in the engine
only, since the top's estimate counts the engines' blocked layers as
congestion. After placement the flow buffers the ports, repairs slew,
capacitance and wires over 100 um, and repairs setup with ideal clocks.
Every OpenROAD session runs on four threads, detailed routing on eight.

The repair skips a net held constant, and the functional SDC holds
``scan_en`` at 0, so the flow lifts that case analysis whenever it repairs
slews: after placement, where the repair builds the scan enable's buffer
tree from a ``BUFx4_ASAP7_75t_R`` at the pin, and in each repair round on the
engine's global routes, at a 10% slew margin. The first routed engine, whose
tree kept its placement estimate, read 0.355 ns against 0.32 ns at the scan
enable pins of the clock gates.

The engine's views for the top are written from the final database with its
extracted parasitics, or from the detailed placement with ideal clocks for
the CI goals, one session a corner, from a copy of the functional SDC without
its driving cells, which the timing model would otherwise count into every
arc.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make``
     - both levels through detailed placement, with reports
   * - ``make lzm_engine-place`` (and other stages and levels)
     - one level up to one stage
   * - ``make ci-flow``
     - the engine through global placement, then the checks below
   * - ``make check-floorplan LEVEL=lzm_top STAGE=detail``
     - the floorplan check on any level and stage
   * - ``make check-floorplan-cases``, ``make check-placed-cases``
     - each check on the bad cases in ``tests/cases/floorplan/`` and
       ``tests/cases/placed/``, each of which must fail with the failure that
       its header names
   * - ``make early-lzm_engine``, ``make early-lzm_top``
     - ``signoff run --early`` on the detailed placement
   * - ``make lzm_top-cts``, ``make lzm_top-route``
     - the top's clock tree and routing
   * - ``make lzm_top-final``, ``make lzm_top-gds`` (and the engine's)
     - a level's final views and its stream; the top's stream needs the
       engine's
   * - ``make check-views-SS``, ``make check-views-FF``
     - the top timed on the engine's timing view against the top timed
       flat, path group by path group
   * - ``make handoff``
     - both levels' streams, LEF, timing views, netlists, parasitics and
       SDC files in ``build/handoff/LEVEL/``, named after the level, and
       ``build/handoff/MANIFEST`` (below)
   * - ``make handoff-timing`` (or ``make handoff-timing-lzm_top-func-SS``
       and the others)
     - each level's netlist and parasitics timed with its hand-off
       constraints alone at SS and FF, one mode and corner a session

``scripts/handoff_manifest.py`` writes ``build/handoff/MANIFEST`` at the
end of ``make handoff``. It is JSON and gives each file's size and sha256,
the build file it was copied from, and the make step and script that wrote
that file, with the commit (``git rev-parse HEAD``) and whether the checkout
had changes against it (``clean`` and ``changed``). The script fails when a
view is missing, when the folder holds a file that is no view, and when a
copy differs from its build file. Its bad case,
``tests/cases/checks/handoff_lib_missing.txt``, lists a hand-off folder
without the top's FF view, and ``scripts/run_bad_cases.sh`` expects the
failure that names that file.

``scripts/compare_views.tcl`` times the top two ways at one corner (SS or
FF) and compares them: with each engine as its timing view
(``lzm_engine_CORNER.lib``) and with each engine as its final netlist,
annotated from the engine's own parasitics (``read_spef -path``). Each way
runs in a session of its own, started by the script, with its log and
reports in ``build/checks/compare_views/``. It prints the worst setup and
hold slack of every path group in both, and the largest difference. The
groups are each clock, ``in2reg``, ``reg2out`` and ``in2out`` for the
ports, and, in the flat timing only, ``inside_engines`` for the paths that
start and end in one engine, which the timing view does not hold. It also
gives the worst path through each kind of engine pin (``engine_in_data``,
``engine_out_ready``, ``engine_rst_n`` and so on), where the view stands in
for the engine's own paths. Note that the port budgets count from the mean
clock arrival at the registers, which in the flat timing includes the
engines' own registers, so the port groups move by the difference of the
two means, which the script prints. The script
fails when an input is missing, when a driver with loads has no
parasitics, or when either session ends without its verdict.

``make check-views-SS`` and ``check-views-FF`` run it on the final
databases. ``make check-views-test`` runs it on the netlist of the top's
clock tree stage without the top's parasitics, and ``make
check-views-cases`` shows it failing on a missing netlist.

``make ci-flow`` runs ``scripts/check_placed.tcl`` in each mode and fails
when an endpoint is unconstrained, when a constraint matches no object (any
``STA`` warning of a name not found, in the floorplan, placement and check
logs), when a macro is not fixed, outside the core, off the manufacturing
grid or overlapping another, when a cell cannot be legalized, and when a
supply pin is off its net or the grid does not reach every cell. The timer
counts an output without a delay as no endpoint, so each output must have a
timed path unless a tie cell holds it. In ``shift`` the check of endpoints
frees ``scan_en``, because the timer passes no clock edge through a clock
gate whose test enable is held at 1, and sign-off times those registers.

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the floorplan and scan figures above: outline and aspect,
utilization within 4 points of 46%, macro count and orientation, bank pairs
and their channel, bands, engine channels and staging macros at the top,
keep-outs, pin edges, routing layers and the M7 reservation, and the chains
from each ``scan_in`` to its ``scan_out`` with one clock each. At the top it
also counts each engine chain's pipeline flops each way against the plan's
0, 1, 3 and 5, and holds every link between the west scan pins and an
engine to ``scan_hop`` (120 um), with 10% for the run north or south at
the west edge and the site search (127.2 um at most on the placed top).

Rebuilds
--------

A stage runs when the content of its inputs has changed, whatever the file
dates. Before each stage, ``scripts/stage_digest.py`` takes the sha256 of the
stage's command line and of every prerequisite that the Makefile gives it
(RTL, scripts, constraints and the upstream database), and compares them with
``build/<level>/<stage>.digest`` from the stage's last passing run. The stage
is kept when every digest matches and every file that it writes is present.
Otherwise its ``==`` line names what changed (for example ``== lzm_engine
place (flow/place.tcl changed)``) and the stage runs. The new digest is put
in place only after the stage has passed, so a failed or interrupted stage
leaves none and runs again next time. An upstream database counts as an
input like any other. A changed script therefore redoes its own stage and
then each later stage whose input database came out different.

You can restore ``build/`` from a cache into a new checkout, before or after
the checkout, and ``make`` redoes only what changed. Every run
visits each stage on the way to its goal and hashes its inputs, which takes
about a second for the engine through its floorplan. Because the decision
is made inside each stage's recipe, ``make -n`` lists every stage on the way
and does not show which of them will run. To redo one stage, delete its
digest. The kit, the tools and ``FLOW_HOME`` are not in any
digest, and after an update of one of them you must clear ``build/``. Note
that the engine abstract is written from the detailed placement for the CI
goals and from the final database otherwise. Switching between ``make ci``
and a full build redoes the abstract and the top's stages after it.

The rule was checked on a new clone of the repository with a copy of an
earlier ``build/lzm_engine`` restored into it, running ``make`` on the
engine's synthesis and floorplan and on a stage that was added for the check
only, after the floorplan, which copies ``floorplan.odb``.

.. list-table::
   :header-rows: 1

   * - Change in the new clone
     - ``synth``
     - ``floorplan``
     - Stage after the floorplan
     - Time
   * - None, ``build/`` restored with its own dates
     - kept
     - kept
     - kept
     - 1.4 s
   * - None, ``build/`` restored after the checkout
     - kept
     - kept
     - kept
     - 1.3 s
   * - A comment in ``flow/floorplan_engine.tcl``, ``build/`` restored
       after the checkout
     - kept
     - redone
     - kept, since ``floorplan.odb`` came out identical
     - 13.8 s
   * - A block property added in ``flow/floorplan_engine.tcl``
     - kept
     - redone
     - redone (``floorplan.odb`` changed)
     - 14.3 s
   * - A comment in ``rtl/lzm_hash.sv``
     - redone
     - kept, since ``synth.v`` came out identical
     - kept
     - 54.7 s
   * - The stage after the floorplan failing after it wrote its output
     - kept
     - kept
     - failed, output and digest removed
     -

In the third case the date-based Makefile that came before reported
``Nothing to be done for 'lzm_engine-floorplan'``, because the restored
databases were newer than the changed script.

Repeatability
~~~~~~~~~~~~~

The threads are pinned (four a stage, eight in detailed routing), and a
stage that gets the same inputs is meant to write the same database. Two
builds of commit ``676429d`` side by side on one machine, in two checkouts
at different paths, wrote the same ``synth.v``, ``floorplan.odb``,
``place.odb`` and ``detail.odb`` byte for byte, and parted at the engine's
tree stage. From the same legalized placement (HPWL 309,749.8 um),
``optimize_mirroring`` mirrored 11,824 cells in one build and 11,823 in the
other. Two more builds with address randomization off (``setarch -R``)
split the same way. Four new sessions that read the saved database before
the mirroring all mirrored 11,823 cells, with one or four threads. In a
session that has repaired timing on several threads, the new cells lie in
memory in an order that changes from run to run, and the mirroring depends
on it. Both tree stages therefore mirror in a session of their own. Two engine
tree stages from one detailed placement, with address randomization off as
in the pair that split, then wrote the same ``cts.odb``.

After the change, the engine's global routing stage run twice from one
``cts.odb`` and its signal routing stage run twice from one
``route_trunk.odb`` each wrote the same database byte for byte (record Trunk
routing build). The trunk routing stage, the ECO and the Vt swaps were not
run twice, and the top's stages not at all.
Release 1.0's engine and a later build of the same scripts differed by that
one cell at the tree stage and onwards by much more: setup before the ECO
at -22.5 and -20.5 ps, and after the Vt swaps +6.4 and +5.3 ps at SS, with
hold at FF +4.3 and +5.1 ps. The top built on the second engine missed its
recorded wire length by 9,800 um (450,770 against 440,970 um).
