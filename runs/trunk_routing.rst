Trunk routing build
===================

This record covers the work after release 1.0 on the open items of that
release: rule (a) of the manufacturability rules at both levels, the top drop
check, the repeatability of the flow, the ECO's own timing and the hand-off
constraints. It gives the trials on the engine that led to the trunk routing
stage, the repeatability checks, and the engine and top built with the new
stages. Times are UTC on 2026-12-23, on 15 cores, with every flow stage at
four threads and detailed routing at eight.

A build of release 1.0's commit
-------------------------------

``make signoff`` on a new clone of ``676429d`` into an empty build folder
(2026-12-22 21:23 to 2026-12-23 03:27) gave the engine SIGNOFF PASS at setup
+5.3 ps (SS) and hold +5.1 ps (FF), where the release build read +6.4 and
+4.3 ps, and the top SIGNOFF FAIL on the check ``record`` alone: wire length
450,770 um against the recorded 440,970 um (8,820 allowed), with setup
+6.3 ps and hold +13.1 ps. ``make signoff`` then stopped in its
``signoff_level`` recipe, so no own check ran and no status list was
printed: the ``grep`` for the verdict found no PASS or OPEN line, and under
``pipefail`` the failed assignment ended the recipe. The recipe now keeps
FAIL and goes on. With both levels made to fail by configurations that do
not exist and every own check pointed at a database stage that does not
exist::

    make signoff-checks SIGNOFF_CHECKS=build/checks/signoff_case/checks \
      SIGNOFF_OUT=build/checks/signoff_case/out \
      SIGNOFF_CONFIGS=build/checks/signoff_case/missing SIGNOFF_STAGE=missing

the run went through all 14 steps, listed each, and ended in ``make signoff:
10 steps failed`` (the levels and seven own checks FAIL, the rule checks
and the top drop check OPEN on their pending rows, the four-state check
PASS).

Repeatability
-------------

Two builds of ``676429d`` side by side in two checkouts wrote the same
synthesis, floorplan, placement and detailed placement byte for byte, and
parted at the engine's tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - ``optimize_mirroring`` after the tree's repair
     - ``cts.odb``
   * - Build in ``/work/main``
     - 11,824 cells mirrored
     - differs from the next
   * - Build in a second checkout
     - 11,823 cells mirrored
     -
   * - Two tree stages with ``setarch -R``
     - 11,823 and 11,824
     - differ
   * - Four new sessions on the saved legalized database, one or four
       threads
     - 11,823 each
     -
   * - Two tree stages with the mirroring in its own session (``setarch -R``)
     - 11,823 each
     - same

The mirroring now runs in a session of its own (``flow/mirror.tcl``). On the
engine of this record, the global routing stage run a second time from the
same ``cts.odb`` wrote the same ``global_route.odb`` and ``route.guide``.
The signal routing stage ran twice on the same ``route_trunk.odb`` (the
second time because its digest had gone with a change to a script it reads,
which was then taken back) and wrote the same ``route_unfilled.odb`` and
``route.odb`` byte for byte. The trunk routing stage and the ECO were not
run twice.

Trunk routing trials
--------------------

The trials ran on the engine's global routes. Each routed the trunk nets in
detail alone, with every other signal net set aside as special, and counted
rule (a) with ``scripts/check_rules.tcl`` on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router markers left
     - Rule (a) segments (trunk alone)
     - Finding
   * - Blockages flush with the trunk cells on M2 to M4, two iterations
     - 394, 374 of them spacing to a blockage
     - 56
     - the router keeps a blockage's spacing, so a wire inside a cell near its
       edge is a marker
   * - Blockages kept one spacing from each cell, five iterations
     - 10
     - 63
     - 49 segments are M3 jogs across the row edge between two stacked clock
       cells, most of the rest jogs into an abutting cell of another net;
       four engine nets that feed only clock gates were routed as signals,
       since the flow did not count them as trunk
   * - Thin blockages on cell edges within the spacing of another open cell
     - 15
     - 13
     - 10 segments on M4 inside another net's open cell
   * - The same within a wire and two spacings
     - 16
     - 12
     - 9 nets outside their own cells
   * - Passes of nets whose cells lie apart, in one session
     - stopped
     - -
     - the second pass stopped on ``DRT-0218`` (guides not connected)
   * - A second round in a new session, with only the 9 nets' cells open and
       the other trunk nets held as special wires
     - 2
     - 2
     - the router crashed while writing its access points back
       (``updateDbAccessPoints``); with the held nets' preferred access
       points cleared it wrote its database and crashed on exit in
       ``FlexPA``'s destructor
   * - The stage as it stands, on this record's engine: round 1, then rounds
       in new sessions that first take off all pin access
     - 12 after round 1
     - 6 nets after round 1, 1 after rounds 2 and 3
     - no crash; the last segment is 0.213 um on M3 at ``clkload16``
       (``INVx4``, 0.324 x 0.27 um), whose via stack leaves the row
