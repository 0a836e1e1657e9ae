Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case and fixed in the plan before the RTL was written.
The last column names the bench run (``+test=NAME`` of the engine or top
bench) or flow run that covers it. Each bench run named in this table and the
next passed (``BENCH PASS``) in the ``signoff`` bench check of the engine and
of the top in the run record Trunk routing build, 15 of 15 items at each
level.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Seven literals in lanes 0 to 6 and a match in lane 7 need nine units
       (81 bits), against a 72-bit payload.
     - serious
     - Payload of nine 9-bit units and nine compactor slots, with the header
       in the remaining bits.
     - Engine ``lane7``; the model asserts the unit count of every word.
   * - 2
     - The look-ahead had no byte count. In a 17-byte stream lane 7 of
       qword 1 compares look-ahead bytes past the end, and a length-6 match
       decodes to 21 bytes.
     - serious
     - ``in_count`` gives the valid bytes of the 13-byte window, and hashes,
       updates and lengths are cut at it.
     - Engine ``lengths``, top ``tkeep``; every run decodes the tokens.
   * - 3
     - With bank ``h[9:7]`` two lower-case letters always give bank 2, and
       in the reference sentence seven lanes of qword 3 ask one bank, so the
       match at offset 20 is lost.
     - serious
     - Bank ``((h ^ (h[2:0] << 7)) * B) >> 10`` and row ``h[6:0]``.
     - Engine ``text_banks``; the model reports bank use on text.
   * - 4
     - Same-reach pruning undid the carry. Carry 0 and matches in lanes 3,
       5 and 6 of lengths 6, 3 and 3: pruning removed lane 6, last-fit kept
       lane 5, and byte 8 was never emitted.
     - serious
     - E7 replaces the E6 pick by the earliest lane of the same reach, drops
       the lanes after it, and prunes only before it.
     - Engine ``same_reach``; decoding in every run.
   * - 5
     - A scrub write landed on the next qword's update back to back but not
       after bubbles, so tokens depended on back-pressure; a pending scrub
       could also erase a newer entry.
     - serious
     - The scrub write lands in the update slot of qword ``q + 3``, counted
       in valid qwords, and is cancelled if qwords ``q`` to ``q + 3`` wrote
       the row.
     - Engine ``wrap_64k`` without and with back-pressure and gaps,
       identical to the model; engine ``scrub_cancel`` (a stale row rewritten
       in each of qwords ``q`` to ``q + 3`` and matched afterwards).
   * - 6
     - One-beat streams to one engine filled a small stream end queue while
       the beat buffer had room, and two streams merged.
     - serious
     - The input stalls when the addressed buffer or its stream end queue
       is full.
     - Top ``onebeat``, every ``tokK_last`` checked.
   * - 7
     - A 200 x 90 um engine left an 11.4 um north band, too small for the
       FIFO, lane registers and crossbar.
     - serious
     - Outline about 190 x 95 um, E3 registers and copy select in the bank
       channels, band density checked at first placement.
     - First placement of ``lzm_engine`` (run records: density per band,
       congestion and layout picture).
   * - 8
     - The IR split gave the top about 1.75 to 2.0% of drop against a 2.0%
       share.
     - serious
     - 0.5% for the engine and 2.5% for the top, in the limits.
     - ``signoff`` ir at both levels with the bump sources.
   * - 9
     - The scrubber takes copy 1 of one bank, so a second lane there goes
       unmatched against the two-lookup rule.
     - minor
     - The specification and the model state the exception: the lowest
       lane is served.
     - Engine ``scrub_bank``.
   * - 10
     - A beat could be taken at the edge that applies ``rst_n``, because
       ``s_axis_tready`` is still high in that cycle.
     - minor
     - ``rst_n`` is registered at the pins and gates ``s_axis_tready``; a
       beat taken at that edge is dropped with the traffic in flight.
     - Top ``core_reset``, engine ``reset``.
   * - 11
     - The latency count left out the registers before and after the
       macros: 12 edges, not 10.
     - minor
     - The E3 registers drive the macro pins, and there is no register
       between macro and lane.
     - Engine ``workload`` figure ``latency_cycles`` (at most 13).
   * - 12
     - Ten banks do not fit a 200 um outline, and each step of two banks
       adds about 1,600 hold buffers.
     - minor
     - ``B`` is even, the outline follows it, and the size step counts the
       hold buffers.
     - Trial synthesis table of cells against ``B`` in the run records.

Second review
-------------

A second reading of the plan, after the RTL was written, found the cases
below. Each is now covered by a directed run, which was seen to fail on a
design with the fault, and the fix is in the specification, the model and
the design.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A TLAST beat with no valid byte (TKEEP = 0) could not reach an
       engine, since ``in_count`` ran from 1 to 13. A 32-byte stream ended
       that way either gained a byte or returned no word with ``tokK_last``.
     - serious
     - An empty TLAST beat gives an empty qword (``in_count`` 0 with
       ``in_last``), which returns one empty token word with last set. The
       qword before it goes with ``in_count`` 8 and ``in_last`` low.
     - Engine ``empty_last``, top ``empty_last`` and ``tkeep``.
   * - 14
     - The throughput figure was taken at the input, ahead of the 64-beat
       staging buffers. A design that lost one cycle at each stream end still
       read 32 bytes per cycle in any run shorter than about 65,000 cycles.
     - moderate
     - Both benches measure at the token ports, over a window in which input
       is still running and every staging buffer holds data.
     - Top and engine ``workload``, figure ``bytes_per_cycle``.

Review of the closure plan
--------------------------

The first full pass routed both levels and ran sign-off on each. Its figures
disproved one premise of the plan, and a reading of the closure plan that
followed found five faults. The fixes are in the plan's closure section. The
last column names the check and the run record that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Row 8 rested on an engine drop of about 0.2%, taken from the register
       files' 28.8 mW. The routed engine draws 150.5 mW, and its drop over
       M6 straps every 10.8 um was 1.75% (VDD) and 1.84% (VSS) against its
       0.5% share.
     - serious
     - The split stays 0.5% engine and 2.5% top. The engine gets M5 straps
       every 2.7 um and M6 straps every 5.4 um (0.66% in the drop study on
       the first routed engine).
     - ``signoff`` ir on the engine, record Engine closure build.
   * - C1
     - A registered enable for the token skid registers sends a word twice.
       With ``tok0_ready`` rising in cycle n, word A transfers, but the enable
       still holds cycle n-1's ready, so A goes out again in cycle n+1.
       Dropping valid instead halves the rate to 16 bytes per cycle.
     - serious
     - No clock gate on the skid registers. They take write enables on the
       ungated tree, with ``tokK_ready`` driving the load-enable
       multiplexers (about 190 flops) through a buffer tree within
       429 ps less setup and port skew.
     - Top bench with random ``tokK_ready``, top ``workload`` at 32 bytes
       per cycle, and setup from ``tokK_ready`` in ``signoff`` slack.
   * - C2
     - The engine's ``clk`` pin lay on M5 under the engine's M6, so the
       top's last stretch into each engine ran on M5, four rule (a)
       violations at the top whatever its tree.
     - serious
     - The engine's ``clk`` pin is on M6 at the middle of its south edge,
       below its first M6 strap, and the top reaches it from M7.
     - ``scripts/check_rules.tcl`` on the routed top: rule (a) at 41 on the
       Top closure build and 22 on release 1.0 (jogs beside the top's own
       ``clk`` pin and the trunk's buffers), and 0 on the final top of record
       Trunk routing build, with that pin on M7 and the trunk routed first.
   * - C3
     - One point of utilization tolerance against content that moves: at
       203 x 105.84 um the placed engine reads about 42%, which fails the
       CI floorplan check, and removing the 3,100 hold buffers that the
       skew caused gives 44.9% routed.
     - serious
     - The die is set from the content without those hold buffers, and CI
       compares the placed stage with the placed figure that the plan
       derives.
     - Utilization script on the routed engine (46%, one point either way)
       and the CI placed check, record Engine closure build.
   * - C4
     - The first die-area goals conflicted. An engine of 22,200 um2 is
       209.75 um wide and makes the top 149,250 um2, over its 148,000, and
       three more rows of engine height give the top 4.68:1.
     - serious
     - Engine 20,300 to 22,000 um2, top at most 148,000 um2, engine height
       at most two rows more.
     - ``signoff`` goals on ``die_area_um2`` at both levels, and the top's
       aspect in its floorplan record.
   * - C5
     - The top's 2.5% share had no study. Its VSS worst point is a staging
       register file (21.2 mV), and halving the engine-M6 share of the VDD
       drop leaves about 16.7 mV (2.4%).
     - serious
     - The engine reaches its share with the denser grid, and the top gets
       ground straps over the staging register files and a drop study on
       both rails before its build.
     - ``signoff`` ir at both levels, records Engine closure build and Top
       closure build.
