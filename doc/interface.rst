Fanworm-LZM interface
=====================

This document gives everything that can be seen at the ports and registers
of ``lzm_top`` and of its hardened partition ``lzm_engine``. A testbench can be
written from it alone. The algorithm that turns bytes into tokens is defined
in the specification (section Match algorithm), and the two documents
together define the token words exactly.

All ports are synchronous to their clock and sampled at its rising edge.
There is no asynchronous input. Every reset is active low and synchronous.

Top level
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 909 ps (1.1 GHz).
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``s_axil_aclk``
     - in
     - AXI4-Lite clock, 1818 ps. It is ``clk`` divided by two in the chip's
       clock controller, and every rising edge of it is aligned with a rising
       edge of ``clk`` at the block pins.
   * - ``s_axil_aresetn``
     - in
     - AXI4-Lite reset, active low, synchronous to ``s_axil_aclk``.

Input stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Stream slave without TID, TUSER or TSTRB.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Beat accepted at an edge where both are high. Driven from a register.
   * - ``s_axis_tdata[255:0]``
     - in
     - 32 bytes. Byte ``i`` of the beat is ``tdata[8i+7:8i]`` and comes
       before byte ``i+1`` in the stream.
   * - ``s_axis_tkeep[31:0]``
     - in
     - Valid bytes of a TLAST beat (see below). Ignored on other beats.
   * - ``s_axis_tlast``
     - in
     - Last beat of a stream.
   * - ``s_axis_tdest[1:0]``
     - in
     - Engine that compresses the beat.

A stream is the sequence of beats with one TDEST value up to and including a
TLAST beat. Beats of different TDEST values may be interleaved in any way, and
each engine sees only its own beats, in order.

Every beat without TLAST carries 32 bytes. A TLAST beat carries the bytes
``0`` to ``N-1``, where ``N`` is the number of consecutive ones in TKEEP
counted from bit 0. So TKEEP should clear bytes only from the top byte down,
and only on a TLAST beat. A beat that breaks this rule is still accepted and
is handled as follows:

- On a beat without TLAST, TKEEP is ignored and all 32 bytes are taken.
- On a TLAST beat, the bytes from the lowest cleared TKEEP bit upwards are
  dropped, even where a higher TKEEP bit is set.

``N`` can be 0. A TLAST beat with ``tkeep[0]`` clear carries no bytes and
only ends its stream, which can then be a run of full beats or nothing at
all. The engine returns one empty token word for such a beat (section Token
word), and the qwords of the beats before it are handled as usual.

Each engine buffers 64 beats and 16 stream ends; a row and its stream end
are released when the beat's last qword has been read out. A beat whose
engine buffer is full, or whose stream end queue is full when the beat has
TLAST, waits in the two-entry input skid buffer, and ``s_axis_tready`` falls
once both entries are taken. A beat for another engine then waits behind it.

Token streams (``clk``), k = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tokK_valid``
     - out
     - Token word valid. Driven from a register.
   * - ``tokK_ready``
     - in
     - Word taken at an edge where both are high.
   * - ``tokK_data[127:0]``
     - out
     - Token word (section Token word). Driven from a register.
   * - ``tokK_last``
     - out
     - Word of the last qword of a stream. Equal to ``tokK_data[92]``
       whenever ``tokK_valid`` is high.

Engine ``k`` returns exactly one token word for each qword of its input, in
input order. ``tokK_valid`` may rise and stay high for any number of cycles,
and the data is held until it is taken. ``tokK_ready`` may be held low for any
time without loss, and the words depend only on the bytes sent to the engine
since the end of its last reset, never on ready or valid timing.

The word of the last qword of a beat without TLAST waits for the next beat of
its stream, whose first five bytes its window holds. With every
``tokK_ready`` high and the block otherwise idle, a 32-byte TLAST beat taken
at edge A shows its four words after edges A+14 to A+17, and a word that
waited shows after edge B+14, where B takes the next beat.

AXI4-Lite slave (``s_axil_aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

32-bit data and 12-bit byte addresses, without PROT. Every output is driven
from a register, through at most one gate with the registered reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - Write address channel.
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - Write data channel.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - Write response channel. BRESP is always OKAY (0).
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - Read address channel.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - Read data channel. RRESP is always OKAY (0).

AWREADY and WREADY rise together for one cycle after an edge at which
AWVALID and WVALID are both high and no write response is waiting, or the
waiting one is taken at that edge. The register is written at the edge that
ends that cycle, and BVALID rises after it and stays high until BREADY.
ARREADY rises for one cycle after an edge at which ARVALID is high and no
read data is waiting, or the waiting data is taken at that edge. The register
is sampled at the edge that ends that cycle, and RVALID with RDATA follows
and stays until RREADY. As AXI4 requires, a VALID must stay high until its transfer is
taken; a write whose AWVALID or WVALID falls in the ready cycle is not
performed. Address bits 1 and 0 are ignored. The slave takes at most one write
every two cycles and one read every two cycles, and a write and a read can be
taken at the same edge.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Low in functional mode. It also enables every clock gate.
   * - ``scan_in[19:0]``
     - in
     - Chain inputs. Chains ``4k`` to ``4k+3`` run through engine ``k``,
       with 0, 1, 3 or 5 pipeline flops (``k`` = 0 to 3) before and after
       the engine, which have no scan enable and shift in every ``clk``
       cycle; chains 16 to 18 hold the top's own ``clk`` registers and chain
       19 its ``s_axil_aclk`` registers.
   * - ``scan_out[19:0]``
     - out
     - Chain outputs. The scan flip-flops have an inverting output, so a chain
       may invert the shifted data.

Registers
---------

Unmapped addresses read as zero and ignore writes. WSTRB selects the bytes
written in SCRATCH and is otherwise ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4C5A4D01
     - Block identifier and version.
   * - 0x004
     - CONFIG
     - RO
     - see text
     - ``[7:0]`` engines (4), ``[15:8]`` dictionary banks per engine (8),
       ``[23:16]`` staging depth in beats (64), ``[31:24]`` token FIFO depth
       in words (16).
   * - 0x008
     - CONTROL
     - WO
     - 0
     - Writing 1 to bit 0 clears the statistics of every engine. Reads as 0.
       The clear passes one ``clk`` register beside each engine on its way
       to the engine's counters: a write taken at edge c is seen by every
       engine's ``cfg_stat_clear`` in the cycles that end at edges c+2 and
       c+3, so the events up to edge c+3 are lost and those from edge c+4
       on are counted.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - ``[3:0]`` engine ``k`` initialised (its dictionary clear after reset
       is done, low from the first cycle of a core reset), ``[7:4]`` engine
       ``k`` idle (nothing held for the engine anywhere: input skid
       register, staging buffer, engine and token skid buffer; high from the
       first cycle of a core reset), ``[8]`` core reset in progress (the
       registered ``rst_n`` is low), ``[31:9]`` 0. Bit ``k`` of ``[3:0]`` is
       set for every read taken at edge R1+130 or later, R1 being the first
       ``clk`` edge that samples ``rst_n`` high.
   * - 0x010
     - SCRATCH
     - RW
     - 0
     - Free for software.
   * - 0x100 + 0x20k
     - BYTES_IN ``k``
     - RO
     - 0
     - Bytes taken by engine ``k``.
   * - 0x104 + 0x20k
     - WORDS_OUT ``k``
     - RO
     - 0
     - Token words taken from ``tokK`` (counted at the engine output).
   * - 0x108 + 0x20k
     - MATCHES ``k``
     - RO
     - 0
     - Match tokens emitted by engine ``k``.
   * - 0x10C + 0x20k
     - UNMATCHED ``k``
     - RO
     - 0
     - Lookups that found no free bank port (hash valid, no read granted).
   * - 0x110 + 0x20k
     - STREAMS ``k``
     - RO
     - 0
     - Stream ends that left engine ``k``.

The statistics are 32-bit counters that wrap. They count in the ``clk``
domain inside each engine and are reset by ``rst_n`` and by the clear bit,
not by ``s_axil_aresetn``. Each engine's selected counter passes through one
``clk`` register beside the engine on its way to the read, so a read taken at
edge E returns the counter as it stood after edge E-2 (``clk`` edges). The
word of an empty qword adds one to WORDS_OUT and to STREAMS and nothing to
BYTES_IN, MATCHES or UNMATCHED, because it holds no byte and makes no lookup.

STATUS bit 8 is also read as it was at the edge that takes the read. Bits
``[7:0]`` pass through one ``clk`` register on their way from the engines, so
they are read as they were one ``clk`` cycle earlier. A core reset still
shows from its first cycle: every initialised bit reads 0 and every idle bit
reads 1 while the registered ``rst_n`` is low and in the cycle after it
rises.

Token word
----------

Each qword (eight byte positions) of a stream gives one 128-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[80:0]``
     - units
     - Nine 9-bit units, unit ``i`` in ``[9i+8:9i]``, filled from unit 0 in
       stream order. Unused units are zero.
   * - ``[84:81]``
     - unit count
     - Units used, 0 to 9.
   * - ``[88:85]``
     - byte count
     - Byte positions of the qword in the stream, 0 to 8.
   * - ``[91:89]``
     - covered
     - Leading positions of this qword already produced by the match of the
       previous word, 0 to 5.
   * - ``[92]``
     - last
     - The qword ends its stream.
   * - ``[127:93]``
     - reserved
     - Zero.

A literal is one unit, ``{1'b0, byte}``. A match is two units: the first is
``{1'b1, length - 3 (2 bits), offset[14:9]}`` and the second
``offset[8:0]``. Length is 3 to 6 and offset 1 to 32767: the match repeats
``length`` bytes that start ``offset`` bytes before the match position. A
match may reach up to five positions into the next qword of its stream, and
that word's covered field then counts them. Positions from ``covered`` to
``byte count - 1`` are each either a literal or the start of a match, or are
inside a match of the same word.

A stream that ends with a TLAST beat without bytes ends with an empty qword,
whose word has unit count 0, byte count 0, covered 0 and last 1, and all
units zero. Byte count 0 appears in no other word.

Engine partition
----------------

``lzm_engine`` is a partition of the top and is tested with its own bench.
Its parameter ``BANKS`` (default 8) is never overridden.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronous reset (active low).
   * - ``in_valid``, ``in_ready``
     - in, out
     - Qword handshake. ``in_ready`` is driven from a register. ``in_valid``
       stays high until the qword is taken.
   * - ``in_data[63:0]``
     - in
     - Bytes 0 to 7 of the window, byte ``i`` in ``[8i+7:8i]``.
   * - ``in_ahead[39:0]``
     - in
     - Bytes 8 to 12 of the window: the first five bytes of the next qword of
       the stream, zero past the stream end.
   * - ``in_count[3:0]``
     - in
     - Valid bytes of the 13-byte window: 8 to 13 for a qword that is not the
       last of its stream, 0 to 8 for the last one. Only the qword before an
       empty qword has 8 without ``in_last``, and only an empty qword has 0.
   * - ``in_last``
     - in
     - The qword is the last of its stream.
   * - ``out_valid``, ``out_ready``
     - out, in
     - Token word handshake.
   * - ``out_data[127:0]``, ``out_last``
     - out
     - Token word and its last bit, from the output register.
   * - ``cfg_stat_clear``
     - in
     - Clears the statistics counters. The counters take each event and
       the clear one cycle late, so a clear zeroes them at the second edge
       and drops the events of its own cycle.
   * - ``stat_init_done``
     - out
     - The dictionary clear after reset has finished.
   * - ``stat_idle``
     - out
     - No qword or word is in the engine: high after an edge when every
       qword taken up to that edge has left as a word (so also in reset and
       in the clear).
   * - ``stat_bytes[31:0]``, ``stat_words[31:0]``, ``stat_matches[31:0]``,
       ``stat_unmatched[31:0]``, ``stat_streams[31:0]``
     - out
     - Statistics counters (section Registers). A qword taken at edge t is
       counted in BYTES_IN after edge t+1, in UNMATCHED after t+5 and in
       MATCHES after t+9, and a word taken at ``out_*`` at edge u in
       WORDS_OUT and STREAMS after u+1.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Four scan chains.

An input window that breaks the ``in_count`` rule gives undefined tokens and
is never produced by ``lzm_staging``.

An empty qword (``in_count`` 0 with ``in_last``) is what ``lzm_staging``
sends for a TLAST beat without bytes. The qword before it in the same stream
has no look-ahead bytes and is sent with ``in_count`` 8 and ``in_last`` low.
The engine looks nothing up for an empty qword and writes no dictionary
entry for it, and returns its empty token word (section Token word) with the
same latency as any other word. It is still a qword of the engine, so it
takes the next position and its turn in the scrub schedule (specification,
section Match algorithm), and a scrub write that falls due in it is made.

``in_ready`` rises only when every qword already taken, and the new one, can
be held in the token FIFO, whatever ``out_ready`` does. The engine never
stalls inside, so the token word of a qword is on ``out_*`` (``out_valid``
high) after the ninth clock edge that follows the edge that took the qword,
when the FIFO is empty. The limit is 13. With
``out_ready`` held high the engine takes a qword in every cycle.

Reset behaviour
---------------

``rst_n`` alone:
  Every beat, qword and token word in flight is dropped. The skid register,
  staging buffers, engines and token skid buffers are cleared, and the
  statistics are zeroed. ``s_axis_tready`` and every ``tokK_valid`` are low
  while ``rst_n`` is low. ``rst_n`` is registered once at the pins, so
  ``s_axis_tready`` falls one cycle after ``rst_n`` falls: a beat taken at the
  edge that first samples ``rst_n`` low is dropped with the rest.
  ``s_axis_tready`` is high after edge R1, the first edge that samples
  ``rst_n`` high, and beats are buffered while each engine clears its
  dictionary for 128 cycles; tokens appear after that. The AXI4-Lite slave
  keeps serving, and STATUS shows the reset and the engines not initialised.

``s_axil_aresetn`` alone:
  The AXI4-Lite slave returns to its reset values (SCRATCH is zero), a
  pending response is dropped, and AWREADY, WREADY and ARREADY are low while
  ``s_axil_aresetn`` is low. It is registered once at the pins, so a transfer
  taken at the edge that first samples it low is dropped without a response,
  and a write taken there is not performed.
  Streams, tokens and statistics are not disturbed.

Engine ``rst_n``:
  Same as the core reset for that engine: ``in_ready`` and ``out_valid`` are
  low while it is low and during the 128-cycle clear after it, and the next
  qword is the first of a stream. Counting the first edge that samples
  ``rst_n`` high as edge 0, ``in_ready`` is high after edge 128 and
  ``stat_init_done`` after edge 127, so the first qword can be taken at edge
  129.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Three or more lanes of one qword look up one bank.
     - The two lowest lanes get the bank's two read ports; the others find
       no candidate and count as unmatched.
   * - Two lanes look up the bank that the scrubber reads in that qword.
     - The lowest lane gets copy 0; the others count as unmatched.
   * - Two or more lanes of one qword update one bank.
     - The highest lane writes its entry to both copies; the others write
       nothing.
   * - A read and a write of one dictionary row in one cycle.
     - The read returns the old entry, so a qword never matches itself.
   * - Scrub write and update of the same bank in one qword.
     - The scrub write invalidates its row and the update is dropped, unless
       the update goes to the scrubbed row, which cancels the scrub.
   * - Staging buffer or stream end queue full.
     - ``s_axis_tready`` falls with the beat held (section Input stream).
   * - AXI4-Lite read and write of one register at one edge.
     - The read returns the value from before the write.
   * - Statistics clear and increment in one cycle.
     - The clear wins and the increment is lost.
   * - Stream end with more beats queued.
     - The last qword of the ended stream takes no look-ahead bytes from the
       queued beats, and the next beat starts a new stream for that engine,
       whose first qword refuses every candidate from before it.
