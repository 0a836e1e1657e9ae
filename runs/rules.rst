Manufacturability rule counts
=============================

This table logs every run of ``scripts/check_rules.tcl`` that a run record
reports, oldest first, with its violations of rule (a) (clock nets on the
clock layers), rule (b) (one site of padding) and rule (c) (reserved M7
tracks). A run on a placed database (``PLACED_ONLY=1``) cannot check rule
(a), and its rule (c) covers the shapes that exist before routing: supply
wires, pins and cells. The commit is the one whose scripts built the
database where the record names it, and otherwise the commit that added the
record ("recorded in"). Rows from the closure builds take their counts from
that build's ``build/checks/rules.log``, whose lines carry the time of the
check. ``scripts/rules_row.py`` appends a row from that log (section
Manufacturability rules of the flow notes).

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Run record
     - Commit
     - (a)
     - (b)
     - (c)
   * - ``lzm_engine``
     - placed, 190 x 106 um, 350 ps control budgets
     - Engine first placement (table Runs)
     - recorded in ``32ebd20``
     - not checked
     - 0
     - 0
   * - ``lzm_engine``
     - placed, with the scan enable tree
     - Engine first placement (table Runs)
     - recorded in ``32ebd20``
     - not checked
     - 0
     - 0
   * - ``lzm_top``
     - placed, on the 190 x 106 um engine
     - Top first placement (table Runs)
     - recorded in ``32ebd20``
     - not checked
     - 0
     - 0
   * - ``lzm_top``
     - placed, with the scan enable tree
     - Top first placement (table Runs)
     - recorded in ``32ebd20``
     - not checked
     - 0
     - 0
   * - ``lzm_engine``
     - placed, rows 9.6 um apart
     - Engine routed (table Runs)
     - recorded in ``7f7f0cc``
     - not checked
     - 0
     - 0
   * - ``lzm_engine``
     - placed, FIFO write enables
     - Engine routed (table Runs)
     - recorded in ``7f7f0cc``
     - not checked
     - 0
     - 0
   * - ``lzm_engine``
     - placed, before global routing with repair
     - Engine routed (table Runs)
     - recorded in ``7f7f0cc``
     - not checked
     - 0
     - 0
   * - ``lzm_engine``
     - routed, first pass
     - Engine routed
     - ``7f7f0cc``
     - 914
     - 0
     - 0
   * - ``lzm_top``
     - routed on the engine's clock-tree views, RTL before the freeze
     - Top first clock tree and routing
     - recorded in ``c1786be``
     - 81
     - 0
     - 0
   * - ``lzm_top``
     - routed, build of record
     - Top routed
     - ``c9952bd``
     - 103
     - 0
     - 0
   * - ``lzm_top``
     - routed after the grid and the timing ECO
     - Top grid and timing ECO
     - ``0711654``
     - 116
     - 0
     - 0
   * - ``lzm_engine``
     - ``route_unfilled.odb``, closure build (log 2026-12-21 03:45:23 and
       03:47:18)
     - Engine closure build
     - ``1f78ec9``
     - 429
     - 0
     - 0
   * - ``lzm_engine``
     - ``final.odb`` after the first ECO, closure build (log 04:38:40)
     - Engine closure build
     - ``f098ab1``, the last change to the engine's scripts before the log
       time, since the record names no commit
     - 431
     - 0
     - 0
   * - ``lzm_engine``
     - ``final.odb`` after the second ECO, closure build (log 05:58:54)
     - Engine closure build
     - ``5591788``
     - 449
     - 0
     - 0
   * - ``lzm_top``
     - ``final.odb``, routed closure build
     - Top routed closure build
     - ``9927c29``
     - 41
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/final.odb`` (log 2026-12-21 17:58:47)
     - Closure rebuild
     - recorded in the commit that adds the record
     - 480
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/route_unfilled.odb`` (log 2026-12-21 18:41:18)
     - Closure rebuild
     - recorded in the commit that adds the record
     - 20
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/final.odb`` (log 2026-12-21 19:15:05)
     - Closure rebuild
     - ``f2b6c8b``
     - 23
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/route_unfilled.odb``, rebuild on derated views
       (route log)
     - Top rebuild on derated views
     - ``31350da``
     - 15
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/final.odb``, rebuild on derated views
     - Top rebuild on derated views
     - ``31350da``
     - 17
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/final.odb``, release build
       (``build/signoff/checks/check-rules-lzm_engine.log``)
     - Release 1.0
     - ``1a4f288`` (flow of the engine)
     - 466
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/route_unfilled.odb``, release build (route log)
     - Release 1.0
     - ``853cca1``
     - 18
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/final.odb``, release build
       (``build/signoff/checks/check-rules-lzm_top.log``)
     - Release 1.0
     - ``853cca1``
     - 22
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/route_unfilled.odb`` (log 2026-12-23 06:57:24)
     - Trunk routing build
     - ``1d28af7``
     - 1
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/final.odb`` (log 2026-12-23 07:24:14)
     - Trunk routing build
     - ``1d28af7``
     - 5
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/route_unfilled.odb`` (log 2026-12-23 08:03:18)
     - Trunk routing build
     - ``ddddbc1``
     - 0
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/final.odb`` (log 2026-12-23 08:23:10)
     - Trunk routing build
     - ``ddddbc1``
     - 0
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/route_unfilled.odb`` (log 2026-12-25 12:22:42)
     - Top trunk cells in the global route
     - ``cf81a40``
     - 0
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/route_unfilled.odb`` (log 2026-12-25 14:32:12)
     - Top trunk cells in the global route
     - ``ec2790f``
     - 0
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/final.odb`` (log 2026-12-25 19:30:38)
     - Sign-off on the trunk cell fix
     - ``cf81a40``
     - 0
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/final.odb`` (log 2026-12-25 19:33:00)
     - Sign-off on the trunk cell fix
     - ``ec2790f``
     - 0
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/route_unfilled.odb`` (log 2026-12-26 00:55:53)
     - Sign-off on the trunk cell fix
     - ``5b46a14``
     - 0
     - 0
     - 0
   * - ``lzm_engine``
     - ``build/lzm_engine/final.odb`` (log 2026-12-26 04:35:32)
     - Sign-off on the trunk cell fix
     - ``5b46a14``
     - 0
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/route_unfilled.odb`` (log 2026-12-26 02:25:56)
     - Sign-off on the trunk cell fix
     - ``5b46a14``
     - 0
     - 0
     - 0
   * - ``lzm_top``
     - ``build/lzm_top/final.odb`` (log 2026-12-26 04:36:56)
     - Sign-off on the trunk cell fix
     - ``5b46a14``
     - 0
     - 0
     - 0
