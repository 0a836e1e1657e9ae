Fanworm-LZM specification
=========================

Fanworm-LZM is the LZ77 match finder of a storage compression accelerator.
It takes one 256-bit AXI4-Stream beat per cycle at 1.1 GHz, steers each beat
by TDEST to one of four engines, and returns each engine's tokens on its own
128-bit valid/ready stream. Each engine compresses one stream at 8 bytes per
cycle, so the block sustains 32 bytes per cycle. It is built in ASAP7 as a
hardened partition ``lzm_engine``, placed four times, under ``lzm_top``.

The ports, registers, token word, reset behaviour and collision outcomes are
given in the interface document (Fanworm-LZM interface). This document gives
the algorithm, the microarchitecture, and the floorplan and clocking with the
sizes and margins derived from them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level and its sign-off configuration
     - ``lzm_top``
   * - Hardened partition, instances ``u_engine0`` to ``u_engine3``
     - ``lzm_engine``
   * - Core clock (port ``clk``)
     - ``clk``, 909 ps
   * - AXI4-Lite clock (port ``s_axil_aclk``), top only
     - ``axil_clk``, 1818 ps, aligned with every other ``clk`` edge
   * - Modes
     - ``func``, and ``shift`` (scan shift, every clock at 10 ns)
   * - Core reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - AXI4-Lite reset
     - ``s_axil_aresetn``, active low, synchronous to ``s_axil_aclk``

Match algorithm
---------------

This section defines the token words exactly. The reference model
(``model/lzm_model.py``) implements it line for line, and the RTL must give
the same words for every byte sequence since reset.

Qwords and windows
~~~~~~~~~~~~~~~~~~

A stream is cut into qwords of eight byte positions; the last qword holds the
remaining one to eight bytes. A stream that ends with an empty TLAST beat
ends with an empty qword instead, which carries no bytes. Each qword comes
with a 13-byte window ``D[0..12]``: its own eight bytes and the first five
bytes of the next qword of the same stream. ``W`` (``in_count``) is the
number of valid window bytes, 9 to 13 for a qword that is not the last of its
stream and 1 to 8 for the last. Where the next qword is an empty last one,
the qword before it has ``W`` = 8 without ``in_last``, and the empty qword
has ``W`` = 0. The empty qword makes no lookup and no update, but it takes
its number ``q`` and its turn in the scrub schedule, so a scrub write that
falls due in it is made.
``n = min(W, 8)`` is the number of positions in the qword. Window bytes past
``W`` are never compared, so tokens do not depend on them. ``lzm_staging``
drives look-ahead bytes past the stream end as zero and passes the bytes of a
short last beat as they came.

Each engine numbers its qwords ``q = 0, 1, 2, ...`` from the end of its
dictionary clear, over all streams. The position of lane ``l`` (0 to 7) of
qword ``q`` is ``P + l`` with ``P = 8q mod 32768`` (15 bits). The stream
offset ``S`` is 0 for the first qword after reset and after each last qword,
and ``min(S + 1, 4095)`` otherwise; a lane's distance into its stream is
``8S + l``. Positions therefore advance by eight per qword even when the
last qword of a stream is short.

Hash and bank map
~~~~~~~~~~~~~~~~~

For each lane ``l`` with ``l + 3 <= W`` (a valid hash)::

    h    = ((D[l] << 2) ^ (D[l+1] << 1) ^ D[l+2]) & 0x3FF
    bank = ((h ^ ((h & 7) << 7)) * B) >> 10
    row  = h & 0x7F

``B`` is the number of banks (8). For ``B = 8`` the bank is
``h[9:7] ^ h[2:0]``. The top bits of three ASCII bytes are nearly constant,
so folding the low bits in spreads text over all banks.

Dictionary
~~~~~~~~~~

Each bank has 128 rows, held twice (copy 0 and copy 1). A row is a 64-bit
entry: ``[47:0]`` six history bytes (byte ``k`` in ``[8k+7:8k]``),
``[62:48]`` the 15-bit position of byte 0, ``[63]`` valid. The clear after
reset writes zero to every row of every copy.

Reads and updates of qword ``q``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scrubber owns copy 1 of bank ``s = q mod B`` in qword ``q`` and reads
its row ``(q div B) mod 128``.

For each bank ``b``, the lanes with a valid hash and ``bank = b`` are its
requesters, in lane order. The first requester reads copy 0 and the second
copy 1, except in bank ``s``, where only the first is served. Every other
requester is unmatched (statistic UNMATCHED).

The highest requester of each bank is its update lane. It writes the entry
``{valid 1, position P + l, bytes D[l..l+5]}`` to its row in both copies.

All reads of qword ``q`` return the dictionary as it was before the writes of
qword ``q``, and every lane of qword ``q + 1`` sees them.

Scrubber
~~~~~~~~

A 15-bit position aliases once an entry is 32 KB old. The scrub read of
qword ``q`` finds an entry stale when it is valid and
``(P - position) mod 32768 > T`` with ``T = 32768 - 1024 B - 64`` (24512
for ``B = 8``). A stale row is invalidated (written zero in both copies) in
the update slot of qword ``q + 3``, counted in valid qwords. In that qword
the scrub write replaces the update of the scrubbed bank if the update goes
to another row. The scrub write is cancelled if any of qwords ``q`` to ``q + 3``
wrote that row, and the update of ``q + 3`` then proceeds.

Every row is visited every ``128 B`` qwords (8192 bytes for ``B = 8``). An
entry that passes one visit is at most ``T`` old, and at most
``T + 8 * 128 B + 7 + 24 = 32735`` bytes old when the next visit's write
lands, so no entry reaches 32768 bytes. The price is that an entry older
than ``T`` may be invalidated at its next visit: a repeat is found for
certain only up to ``T`` bytes back (24.5 KB for ``B = 8``), and up to about
32,735 bytes depending on when its row is visited.

Candidates and lengths
~~~~~~~~~~~~~~~~~~~~~~

A lane that was granted a read and found a valid entry ``E`` has the
distance ``d = (P + l - E.position) mod 32768``. The candidate is accepted
when ``1 <= d <= 8S + l``, which also refuses every entry from before the
current stream. Its length is the number of leading equal bytes of
``E.bytes[0..5]`` and ``D[l..l+5]``, counted up to ``min(6, W - l)``. The lane
matches when the candidate is accepted and the length is 3 or more.

Selection
~~~~~~~~~

``c`` is the carried position (0 to 5), zero for the first qword of a stream.
A lane is eligible when it matches and ``l >= c``.

Stage E6 keeps the loop that carries ``c`` short. If no lane is eligible,
the next carry is 0. Otherwise ``p`` is the highest eligible lane,
``R = p + len[p]`` its reach and the next carry ``max(0, R - 8)``.

Stage E7 then chooses the matches to emit without moving ``R``::

    first = lowest eligible lane with l + len[l] == R
    keep[first] = 1
    for l in c .. first-1:
        pruned[l] = some eligible l' in [c, l) has l' + len[l'] == l + len[l]
    bound = first
    for l from first-1 down to c:
        if eligible[l] and not pruned[l] and l + len[l] <= bound:
            keep[l] = 1
            bound = l

Lanes below ``c`` are covered by the previous word's match, and lanes inside
a kept match are covered by it. Every other lane below ``n`` is a literal.
The word lists the literals and kept matches in lane order, a match with
offset ``d`` and its length. A qword needs at most nine units: seven literals
and a match in lane 7.

Statistics
~~~~~~~~~~

BYTES_IN adds ``n`` for each qword taken. MATCHES adds the kept matches of
each word. UNMATCHED adds the unmatched requesters. WORDS_OUT and STREAMS
count words and last words taken at the engine's output port.

Engine microarchitecture
------------------------

The engine is a fixed-latency pipeline that never stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers at its end
   * - E1
     - Input register: window, count, last, position ``P``, stream offset.
   * - E2
     - Per lane: hash valid, bank, row.
   * - E3
     - Per bank channel: read enables and rows of both copies, write enable,
       row and entry. These registers drive the macro pins.
   * - E4
     - Macro read, copy select in each bank channel, OR tree to eight lanes;
       lane candidate registers (the entry, whose valid bit is the hit, since
       a lane without a read gets zero); the scrubbed entry's valid bit and
       position, and the stale bound worked out from ``P``.
   * - E5
     - Per lane: match and length (thermometer code), distance.
   * - E6
     - Selection loop: eligible mask, last eligible lane, carry and reach.
   * - E7
     - Same-reach pruning and last-fit; unit kind of each lane.
   * - E8
     - Compactor: unit offsets by prefix sum, units placed into the word.
   * - E9
     - Token FIFO write; the FIFO's output register drives ``out_*``.

Latency. The E1 register loads at the edge that takes a qword (edge 0). E2
follows at edge 1 and E3 at edge 2, the macros sample their address at edge
3, the lane candidate registers load at edge 4, and E5 to E8 at edges 5 to 8.
The output register loads at edge 9, so with an empty FIFO the word is on
``out_*`` nine cycles after its qword was taken, through ten register stages.
The limit is 13 cycles, so four cycles are left for later registers, such as
a repeater stage; any added register is counted here.

Token FIFO and credit. The FIFO holds 16 words: 15 storage entries and the
output register. A counter holds the number of qwords taken and not yet
left as words. ``in_ready`` is a register set when the counter after the
current edge is at most 15, so the counter never exceeds 16 and the FIFO
never overflows. With ``out_ready`` high a word leaves in every cycle, the
counter settles at 10, and a qword is taken every cycle. The storage
entries are written under an enable rather than through a clock gate each,
because every entry's flops lie along the whole north band beside the
output multiplexer, and fifteen overlapping gated trees overflowed M5 and
M6 there (run record Engine routed).

Selection loop. E6 holds the only loop: a 3-bit compare per lane against
``c``, an eight-lane priority pick of the last eligible lane, a 3-bit mux of
its length and a 4-bit add. Its inputs are registered.

Scrub timing. The scrub read of qword ``q`` happens with its lookups. The end
of E4 registers the scrubbed entry's valid bit and position with a stale bound
and a wrap flag worked out in advance from ``P``, and the comparison runs in
the next cycle, because comparing straight after the macro read would share
the cycle with the crossbar wires. The result waits, with its row, in a
three-entry queue that advances with each valid qword at E3, and is in time
for the E3 slot of qword ``q + 3`` even when qwords come back to back.
Updates of the scrubbed row on the way cancel it. A cancelling update is
always one that was written: the only update that a scrub write replaces, in
qword ``q + k``, is on bank ``(q + k - 3) mod B``, which is never the bank of
a pending scrub for ``B`` of 4 or more.

Reset. The engine takes ``rst_n`` as the synchronous reset of every
register, with no register of its own in between, because the top already
registers it at the pins. A qword taken at the edge that first samples
``rst_n`` low is dropped.

Dictionary clear. After reset a row counter writes zero to all 128 rows of
every copy, one row per cycle, with ``in_ready`` low. ``stat_init_done``
rises when it ends.

Memories. Each copy is a ``fakeregfile_128x64`` behind
``lzm_ram_1r1w_128x64``, with the read and write clocks tied to ``clk``. A
read and a write of one row at one edge return the old word. The kit ships
no model of this macro with its pins, so the project's model in ``models/``
has exactly this behaviour, and it is an assumption that the memory vendor
must confirm. Read data holds while the read enable is low.

Top microarchitecture
---------------------

``rst_n`` is registered once at the pins. The registered reset resets the
top's logic and gates ``s_axis_tready``. Each engine's ``rst_n`` and each
token skid buffer take their own copy of that register, so that no single
flop drives the 810 um strip. The copies are kept apart in synthesis.

``lzm_stream_in`` is a two-entry skid buffer at the south pins, so
``s_axis_tready`` comes from a register. It decodes TDEST and the byte count
of TLAST beats after the pins and broadcasts the beat to four
``lzm_staging`` units. The head and skid entries (291 flops each) load under
write enables on the ungated clock, as the token skid buffers do. Both
enables are worked out in the cycle that uses them, from ``s_axis_tvalid``
(360 ps input delay), the head's own registers (``beat_last``, TDEST) and
the ``buffer_full`` and ``ends_full`` flags of all four staging units. Each
entry first had a clock gate, whose enable is checked at the gate's clock
pin. That pin sees the edge about 210 ps before the entry's registers (328
against 542 ps at SS), through the gate and the subtree behind it, and the
gate's setup at its slowly rising enable was 45 to 88 ps. On the global
routes of the closure build, after two repair rounds, the skid gate's enable
missed setup by 75.5 ps at SS and the head gate's by 27.6 ps, from
``beat_last`` through the staging flags (run record Top closure build).
Without the gates, each enable drives 291 load-enable multiplexers through a
buffer tree, and is checked at registers that see the edge those 210 ps
later with an ordinary flop's setup. The multiplexers take the top from
16,304 to 17,002 cells at synthesis. In a trial through global routing with
the same flow and engine views, the top met setup at SS after two repair
rounds with 18.6 ps to spare, and the worst entry flop had 19.3 ps.

``lzm_staging`` writes each beat to row ``wr`` of four ``fakeregfile_64x64``
macros behind ``lzm_ram_1r1w_64x64`` (quarter ``j``, bytes ``8j`` to
``8j+7``, in macro ``j``), so it holds 64 beats. A queue of 16 stream ends
holds the row and byte count of each TLAST beat. The read side walks the
qwords of each beat. It presents qword ``j`` of a beat with the look-ahead
from quarter ``j + 1`` of the same row or quarter 0 of the next row, reading
the two macros at once, and waits until that next beat is written unless the
stream ends first. A beat with ``N`` bytes yields ``ceil(N / 8)`` qwords,
and an empty TLAST beat (``N`` = 0) yields one empty qword.

``lzm_token_out`` is a two-entry skid buffer at the north pins for each
engine, so ``tokK_valid``, ``tokK_data`` and the engine's ``out_ready``
come from registers. The head and skid registers load under write enables
on the ungated clock, as the token FIFO's entries do. Both enables depend on
``tokK_ready`` in the same cycle, because the head register must load at the
edge that takes its word, or the word is sent twice. Each entry first had a
clock gate, whose enable is checked at the gate's clock pin, about 270 ps
ahead of its registers, and the first full pass missed setup there by
47.9 ps at SS from ``tok0_ready`` to the skid gate's enable (run record Top
grid and timing ECO). Without the gates, ``tokK_ready`` drives the
load-enable multiplexers of about 190 flops through a buffer tree within
909 - 455 - 25 = 429 ps, less setup and port skew.

``lzm_regs`` is the AXI4-Lite slave in the ``axil_clk`` domain. Every output
and the registered ``s_axil_aresetn`` come from registers. The statistics
and status come from ``clk`` registers, and the clear is a one-cycle
``axil_clk`` pulse, which each engine sees for two ``clk`` cycles. Because
both clocks come from one source with aligned edges, these paths are timed
as ordinary synchronous paths and need no synchronizer.

Each engine takes the clear from its own ``clk`` register, a copy fixed in
the south rows under the engine's ``cfg_stat_clear`` pin and kept apart in
synthesis like the reset copies. The clear first went straight from
``lzm_regs`` on the west edge to all four engines. Engine 3's pin is about
800 um away, and that wire with the engine's input path (its hold buffers
and a setup of 42 ps at the pin) does not fit one ``clk`` cycle: flat timing
of the closure rebuild missed setup there by 22.7 ps at SS, and once the
engine's timing views carried their derates the top's global routes missed
it by 36.2 ps after two repair rounds, through 15 repeaters that were
already SLVT (run record Top rebuild on derated views). The register moves
the clear one ``clk`` cycle later; the top bench reads the counters with a
clear window of eight cycles and passed on the change.

The statistics reach the read mux the same way. ``lzm_regs`` gives the
register number of the read address (``stat_register``), and beside each
engine a ``clk`` register takes that engine's selected counter (zero for
the numbers above STREAMS). The read mux then picks one of four registered
words. The counters first went straight to the read mux: from the far
engines that path had one ``clk`` cycle for the engine's clock-to-output
(463 to 491 ps at SS on the derated views) and up to 800 um of wire. After
the clock tree of the rebuild it missed setup by 57.5 ps at SS from
``u_engine3`` to ``s_axil_rdata[16]``. The 640 counter wires also pulled
the 32 read data registers to about x = 216 um, away from the AXI4-Lite
pins on the west edge (in the closure rebuild as well), and on the
rebuild's global routes the read enable from ``s_axil_arvalid`` to them
missed by 223.4 ps. The select now has a whole ``clk`` cycle on its way
east and the word a whole cycle on its way west, 128 wires cross the strip
instead of 640, and a read returns the counter as it was one ``clk`` cycle
before the edge that takes the read (128 flops).

The register number itself leaves ``axil_clk`` flops (``stat_register``)
and reaches all four statistics registers in one ``clk`` cycle. Beside the
AXI4-Lite pins it had about 650 um of wire to engine 3's register, and on
the top rebuilt from an empty build folder that path missed setup by 4.9 ps
at SS after the ECO and its Vt swaps (``g_stat_read[3].value[0]``). The
floorplan now fixes the three flops in the south rows halfway between the
read address pins and engine 3's statistics pins, so that the input path
from the pins, which has 818 ps of its 1,818 ps cycle, takes the other half
of the wire (run record Release 1.0).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Engine read crossbar
     - 6,000 cells
   * - Update data and address muxes, arbitration
     - 5,500 cells
   * - Comparators, selection, compactor
     - 2,800 cells
   * - Token FIFO
     - 2,600 cells
   * - Engine flip-flops
     - about 4,200
   * - Engine with clock tree, repair and scan
     - about 28,000 cells
   * - Top of its own
     - about 15,000 cells

``B`` was set at trial synthesis (run record Trial synthesis of the bank
count) to come nearest 28,000 engine cells, among even values 6 to 10. The
engine synthesises to 24,818 cells at ``B = 8`` (20,980 at 6 and 28,228 at
10), of which 1,024 are the tie cells of the register files' write masks, and
the top to about 14,200 cells of its own, so ``B`` stays at 8. The engine
reaches the planned 28,000 cells once the clock tree, hold repair and scan
are added.

Floorplan
---------

Utilization is standard-cell area (taps included, fill and decap excluded)
plus macro area over the core area, measured on the routed database. The
engine target is 46%.

Engine
~~~~~~

The sixteen ``fakeregfile_128x64`` macros (8.36 x 33.6 um, 4,494 um2) stand
in two rows of four bank pairs across the middle. Copy 0 of each bank is
mirrored (``MY``) and copy 1 upright (``R0``), so that the pins of both face
the 25 um channel between them, which holds the bank's E3 registers and copy
select, and the update fanout to both copies stays local. A bank pair is
2 x 8.36 + 25.06 = 41.78 um wide, and four pairs take 167.1 um. Bank ``b``
sits in row ``b div 4`` and column ``b mod 4``. The rows stand 9.6 um
apart, because over a register file only M6 runs east to west, and the
crossbar wires between neighbouring channels overflowed it where the rows
abutted (run record Engine first clock tree and global route). The front end
(input register, hash, arbitration) lies in the south band and the back end
(crossbar OR tree, comparators, selection, compactor, FIFO) in the north band
and the passage between the rows; most logic sits in the channels.

The first placement with a 190 x 95 um outline had 4,108 um2 of cells with
taps, 49.3% utilization before the clock tree and hold repair (run record
Engine first placement), and the first routed engine held 5,092 um2, 49.2% of
a 187.92 x 103.68 um core (run record Engine routed). Of that, 335 um2 were
4,592 hold buffers that the clock skew of the first tree caused. The designed
tree leaves most of them out, so the outline is now set for about 4,880 um2 of
cells and taps at routing: (4,880 + 4,494) / 0.46 = 20,380 um2 of core. The
engine keeps its height, because the top's aspect allows at most two more
rows, and grows to a core width of 196.56 um. The die area (21,033 um2) lies
within the goal of 20,300 to 22,000 um2.

The placed engine (before the clock tree and repairs) holds 4,450 um2 of
cells and taps, 43.9% of this core (record Engine closure build), so the CI
check of the placed database holds it to 44%, one point either way. The
routed engine is held to 46%, one point either way.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Die
     - 198.72 x 105.84 um
     - core and a 1.08 um margin on each side
   * - Core
     - 196.56 x 103.68 um (20,379 um2)
     - 46% at 4,880 um2 of cells and taps, see above
   * - South band
     - 11.88 um
     - first macro row at y = 12.96 um, on the 2.16 um grid, so the macro
       pins lie on M4 tracks; placement filled the earlier 16.2 um band to
       only 18%
   * - Macro rows
     - 2 x 33.6 um
     - from y = 12.96 to 46.56 um and from 56.16 to 89.76 um
   * - Passage between the rows
     - 9.60 um
     - the least that keeps the upper row on the 2.16 um grid and gives the
       east-west wires about 460 tracks on M2 and M4
   * - North band
     - 15.00 um
     - the rest of the core
   * - End gaps
     - 14.73 um each
     - (196.56 - 167.1) / 2
   * - Macro halo
     - 1.08 um
     - rows are cut this far around each macro

If a band of the placed engine is over about 65% density, the engine is made
taller and narrower before anything else is tried.

Signal pins lie on M5 on the south and north edges, spread evenly in each
group in bit order. The ``clk`` pin is on M6 at the middle of the south edge
(x 99.07 to 99.65 um, y 0.128 to 0.160 um, on the third M6 track), below the first M6 strap, so
that the top reaches it from M7 through V6 and runs no clock wire on M5. The
window pins leave 2 um clear on each side of it.

.. list-table::
   :header-rows: 1

   * - Edge
     - x (um)
     - Pins
   * - South
     - 2 to 10
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - South
     - 12 to 46
     - ``stat_*``, ``cfg_stat_clear``
   * - South
     - 48 to 97.4 and 101.4 to 150
     - ``in_data``, then ``in_ahead``, in window byte order
   * - South, M6
     - 99.07 to 99.65
     - ``clk``
   * - South
     - 152 to 160
     - ``rst_n``, ``in_valid``, ``in_ready``, ``in_count``, ``in_last``
   * - North
     - 30 to 160
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``

The scan pins sit at the south-west corner, so that the top's scan wires
from its west edge are as short as the row of engines allows.

Signals use M1 to M6, and the M6 straps are the supply pins.

Top
~~~

The top's outline follows from the engine's. The four engines sit in a row,
each origin on a 0.432 um grid (the least common multiple of the 0.054 um
site and the 0.048 um M5 pitch), so that engine pins and top tracks
coincide.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Engine channel
     - 10.368 um
     - engine pitch 209.088 um, on the 0.432 um grid, at most 12 um
   * - West end
     - 12.96 um
     - ``lzm_regs``, the AXI4-Lite and scan pins
   * - Width
     - 844.56 um
     - 12.96 + 4 x 198.72 + 3 x 10.368 + 5.616
   * - South band
     - 44.28 um
     - the broadcast, the input skid buffer and the staging macros, with the
       engines on the 2.16 um grid
   * - North band
     - 15.66 um
     - the token skid buffers under their pins
   * - Height
     - 167.94 um
     - 2 x 1.08 + 44.28 + 105.84 + 15.66
   * - Aspect
     - 5.03 to 1
     - within 4.7 to 5.3, and 141,836 um2 against the goal of at most
       148,000 um2

Each engine's four ``fakeregfile_64x64`` staging macros (8.36 x 28 um) stand
under it in two pairs, each pair facing a 10 um channel (``MY`` then ``R0``),
centred on the engine and starting 8.6 um above the core edge. That leaves
about 7.6 um between the macros and the engine for the read side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Pins
   * - South
     - centre, 325 to 485 um
     - ``s_axis_*``, then ``rst_n`` and ``clk`` at 485 um, ``clk`` on M7 so
       that the clock starts on its own layers
   * - North
     - over engine ``k``, at the same offsets as its token pins
     - ``tokK_ready``, ``tokK_valid``, ``tokK_last``, ``tokK_data``
   * - West
     - y 24 to 52 um, at the height of the engines' scan pins
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - West
     - y 54 to 154 um
     - ``s_axil_*``


Over the engines the top routes only on M7, north to south, so every
east-west bus runs in the bands on M2 to M6. Every fourth M7 track is kept
free of top wires and vias, and M8 and M9 carry only the power mesh.

Clocks, power and manufacturability
-----------------------------------

The ``clk`` tree starts at the south pin, runs east and west in the south
band on M6, and climbs on M7 to each engine's clock pin, balanced against the
engines' insertion delay from their timing views. Inside the engine, clock
nets above the last buffer level use M5 and M6. The ``axil_clk`` tree is
built to the insertion delay of ``clk`` at ``lzm_regs``. Skew is at most
100 ps per clock across the hierarchy.

Clock gates are ``lzm_clock_gate`` instances (the kit's ICG) with their test
enable on ``scan_en``. Every flip-flop is swapped for the kit's SDFH scan
flip-flop, which has no asynchronous reset, so every reset is synchronous.
Chains are stitched by location, one clock per chain. The scan pipeline
flops of the top (section Scan) are the only plain flip-flops.

The static IR-drop limit of 3% is split 0.5% to the engine and 2.5% to the
top, at 1.8 mW per SRAM macro, with the top fed from a bump array of 50 um
pitch per rail.

The manufacturability rules are set by one script from the installed kit:
a non-default rule and layer range for clock nets, one site of placement
padding on each side of every cell with six or more signal pins, and a
routing blockage on every fourth M7 track over the top's outline.

Scan
----

The engine has four chains, with their pins at the west end of its south
edge, and the top has twenty, with their pins on its west edge. Chain ``4k + i`` of the top runs from ``scan_in[4k+i]`` through
chain ``i`` of engine ``k`` to ``scan_out[4k+i]``. Chains 16 to 18 hold the
top's own ``clk`` flops and chain 19 its ``axil_clk`` flops. Only the scan
flops are stitched after synthesis. The wiring of the engine chains is part
of the RTL, so synthesis, the final netlist and the RTL agree at every pin of
the engines, and equivalence can prove the engines' inputs.

In ``func`` the scan ports keep the ordinary budgets (360 ps in, 410 ps
out), and the engines' scan pins keep the engine's own. A straight link from
the west edge to engine 3 is about 650 um long, and in the first full pass
such links missed setup after the clock tree by up to 246 ps
(``scan_out[14]``), while links of at most 120 um left no scan path among
the misses (run record Top routed). ``lzm_top`` therefore holds a pipeline
of plain flops (``lzm_scan_pipe``) on each engine chain, on the way in and
on the way out, with one stage per 120 um of distance. The stages have no
scan enable and no reset, so they shift in every cycle of ``clk``, in both
modes.

.. list-table::
   :header-rows: 1

   * - Engine
     - Scan pins from the west edge
     - Stages each way
     - Link along the band
   * - 0
     - 16 to 23 um
     - 0
     - 16 to 23 um
   * - 1
     - 225 to 232 um
     - 1
     - up to 116 um
   * - 2
     - 434 to 441 um
     - 3
     - up to 110 um
   * - 3
     - 643 to 650 um
     - 5
     - up to 108 um

Engine ``k`` takes ``floor(x / 120 um)`` stages each way, where ``x`` is the
distance of its scan pins from the west edge along the south band. The west
scan pins lie at y 24 to 52 um and the engines' scan pins at y 45.4 um, so
the first and last links also run up to 21 um north or south. Stage ``s`` of
``N`` lies at ``s / (N + 1)`` of the way between the two ends of its link,
in the eight rows under the engine row, where the floorplan script places
and fixes it. The first stages of engines 1 to 3 fall within 10 um of each
other, so 24 flops share that spot. The pipeline adds 72 flops.

In shift, a chain through engine ``k`` is ``2 N_k`` flops longer than the
engine chain, where ``N_k`` is the engine's stage count. The stages also
clock in the capture cycle, so a tester treats them as ``N_k`` cycles of
delay at each end of the engine chain.

RTL freeze
----------

The RTL is frozen. Any later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and the commit that makes it names that
reason. The last changes before the freeze came from the first layout runs
(the token FIFO's write enables, the reset register copies and the STATUS
register stage) and from the second review of this plan (empty TLAST beats).
Since the freeze the top has changed for timing reports only: the skid
buffers' write enables, the scan pipeline stages, and the statistics clear
and read registers (section Top microarchitecture).

Verification
------------

The reference model (``model/lzm_model.py``) gives the exact token words of
each engine and the top's steering. ``model/gen_cases.py`` writes the
expected words of every bench case to ``tests/cases/``, and
``model/test_model.py`` shows that each directed case has the property that
it was built for. The engine bench and the top bench, written from this
specification and the interface, compare every word with the model's and
also decode the words back to bytes.

.. list-table:: Engine bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Four text streams of whole qwords, ``out_ready`` high; prints
       ``bytes_per_cycle`` (section Throughput figure) and
       ``latency_cycles``, and gives the activity for power.
   * - ``stalls``
     - Random ``out_ready`` and input gaps; words identical to the model's.
   * - ``lane7``
     - Seven literals and a match in lane 7 (nine units).
   * - ``lengths``
     - Streams of every length 1 to 48.
   * - ``text_banks``
     - The reference sentence; a match at offset 20.
   * - ``same_reach``
     - Matches in lanes 3, 5 and 6 of lengths 6, 3 and 3 with carry 0.
   * - ``wrap_64k``
     - A stream past 64 KB, first without and then, after a reset, with
       back-pressure and gaps.
   * - ``empty_last``
     - Streams that end in a qword of count 8 without ``in_last`` and an
       empty last qword, streams that are one empty qword, two empty streams
       in a row, and an empty qword first after reset and last in the case.
       Each is followed by a stream that repeats bytes from before it. Every
       empty qword gives exactly the empty last word, adds one to
       ``stat_words`` and ``stat_streams`` and nothing to ``stat_bytes``, and
       the next stream matches nothing from before it. Streamed without and
       then with back-pressure and gaps.
   * - ``scrub_bank``
     - Two lanes on the scrubbed bank.
   * - ``scrub_cancel``
     - A stale row rewritten in each of qwords ``q`` to ``q + 3``.
   * - ``conflicts``
     - Bank conflicts on text, repeated bytes and binary data that flips
       every dictionary bit.
   * - ``reset``
     - Reset in mid-traffic with ``in_valid`` high, and a qword offered in
       the first cycle after the clear.

.. list-table:: Top bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Four streams of whole beats per engine, beats in TDEST order 0 to 3,
       every ``tokK_ready`` high; prints ``bytes_per_cycle`` (section
       Throughput figure).
   * - ``stalls``
     - Random ``tokK_ready`` and TVALID gaps.
   * - ``interleave``
     - Several streams per engine in random TDEST order.
   * - ``onebeat``
     - Back-to-back one-beat streams to one engine (stream end queue full).
   * - ``tkeep``
     - Partial and rule-breaking TKEEP on every length modulo 32, and TLAST
       beats with ``tkeep[0]`` clear, which carry no bytes.
   * - ``empty_last``
     - On every engine, interleaved with normal streams: one full beat and a
       TLAST beat with TKEEP = 0, a stream that is only such a beat, three
       full beats and an empty TLAST beat, and two empty streams in a row,
       with TKEEP values that clear bit 0 but set higher bits. Engine 1 also
       gets 20 empty streams in a row, more than its stream end queue holds.
       Streamed with every ``tokK_ready`` high and no gaps, then after a core
       reset with random ``tokK_ready`` and TVALID gaps.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with TVALID high, a beat in the first
       cycle after it; the AXI4-Lite slave keeps serving. Then ``rst_n`` low
       for one cycle with TVALID high while every engine holds work, and a
       STATUS read taken at the edge after it, which must return 0x1F0.
   * - ``axil_reset``
     - ``s_axil_aresetn`` alone in mid-traffic; traffic undisturbed, an
       access in the first cycle after it.
   * - ``registers``
     - ID, CONFIG, SCRATCH with WSTRB, unmapped reads, a read and write of
       one register at one edge, a statistics clear against increments, and
       writes whose AWVALID or WVALID falls in the ready cycle, which must
       not be performed.
   * - ``wrap_64k``, ``engines``
     - Engine cases sent through all four engines.

The runs ``stalls``, ``interleave``, ``tkeep``, ``empty_last``,
``registers``, ``wrap_64k`` and ``engines`` also read STATUS over and over
while a case streams. An engine holds work after an edge when a beat for it
was taken at or before that edge and the word of one of the beat's qwords
had not been taken by then. A read taken at edge E shows the idle bits as
they were after edge E-2, so the bench expects idle bit ``k`` to read 0
when engine ``k`` holds work after each of edges E-3 to E-1, and 1 when it
holds none after any of them. Reads in between, or within four edges of a
core reset, are not judged. The ``workload`` run leaves the AXI4-Lite port
quiet because it gives the activity for power.

Throughput figure
~~~~~~~~~~~~~~~~~

Both benches measure ``bytes_per_cycle`` where the tokens leave, because a
rate taken at the input is set by the testbench as long as a buffer has room.
The top's staging buffers hold 64 beats per engine, and a design that lost
one cycle per stream end would fill them by only a quarter beat per stream
end, so it would take beats at 32 bytes per cycle for hundreds of streams.
The figure is the sum of the byte count fields of the token
words transferred on all four ``tokK`` ports (``tokK_valid`` and
``tokK_ready`` high) inside a window, divided by the cycles of the window.

The window opens at the edge that takes the word of the last qword of the
last engine's first beat without TLAST, and closes at the edge that takes the
last beat of the case. In it every engine has taken its first beat and has
more beats coming, the input offers a beat in every cycle, and every
``tokK_ready`` is high. The fourth qword of a beat without TLAST waits for
the next beat of its engine, so an engine that starts with an empty buffer
loses one cycle on its first beat without TLAST and none after it. The
window therefore leaves that beat out.

The workload gives every engine four text streams of 2,560 to 5,888 bytes,
all in whole beats, so that short TLAST beats do not lower the rate, and each
engine takes the sizes in another order. Twelve stream ends, three per
engine, fall inside the window. The engine bench measures in the same way at
``out_*``: from the edge of its first word to the edge that takes its last
qword, on four streams of whole qwords with three stream ends inside.

.. list-table:: Throughput figures
   :header-rows: 1

   * - Level
     - Window
     - Bytes out
     - ``bytes_per_cycle``
     - Rate taken at the input
   * - Top
     - 2,025 cycles
     - 64,800
     - 32.000
     - 32.016
   * - Top, one idle staging cycle after each stream end
     - 2,025 cycles
     - 64,704
     - 31.953
     - 32.016
   * - Engine
     - 2,037 cycles
     - 16,296
     - 8.000
     - 8.004
   * - Engine, one idle FIFO cycle after each last word
     - 2,037 cycles
     - 16,272
     - 7.988
     - 8.004

The rows with an idle cycle were run on a copy of the RTL that was changed
for the purpose and not kept. The rate at the input does not see the lost
cycles. In the engine bench the idle cycle also fails the check of
``out_valid`` against the fixed latency, which was turned off for that row.
A window that opened at the first word of the last engine would also count
the first-beat wait of three engines and give 31.988 on the current RTL.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The benches catch every drawn mutant but these. The first three change no
output under legal stimulus, and the last changes only scan data, which the
RTL does not model. Each was worked through by hand.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - Engine: a bank's copy-1 read enable stuck at 1 (``lzm_bank``)
     - It adds macro reads whose data is never used: copy-1 data is taken
       only behind a read grant or the scrub grant, both of which imply the
       enable.
   * - Top: one bit of a bank's scrub grant stuck at 1 (``lzm_bank``)
     - It ORs a bit into position bit 2 of the scrubbed entry, which moves
       the position inside its aligned group of eight; the stale bounds split
       such a group only at an entry exactly 32,768 bytes old, which the
       scrubber never leaves.
   * - Top: a staging read enable (``lzm_staging``), in some draws
     - A quarter is read as the previous qword's look-ahead and the macro
       holds its output, so an extra or a skipped read returns the same data.
   * - Top: a bit of a scan pipeline stage stuck at 1 (``lzm_scan_pipe``)
     - The engine's RTL has no chain and drives its ``scan_out`` low, so the
       stages carry a constant in every RTL run, and in the chip
       ``scan_out`` holds no defined value in ``func``. The scan shift
       simulation shifts through every stage of the placed and routed
       netlists, and fails when one stage loses its clock.

