Skien-CSIAGG specification
==========================

``csi_agg`` collects the video of four two-lane CSI-2 cameras and sends it to
the USB device controller as UVC payloads. It is one flat block on sky130hd
with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and a core clock of
80 MHz. It is planned at about 52,000 cells besides the macros, which
replaces a first estimate of 36,000 instances (Pool, Planned size). This
document describes how the block is built. What can be seen at its ports and
registers is defined in *Skien-CSIAGG interface*, which you should read
first.

Data flow
---------

Each receiver takes two lanes from the D-PHY front end on ``clk_rx``, aligns
them on the sync byte, corrects the header ECC and checks the CRC-16. It then
writes one entry per packet header, payload word or packet end into a 16-entry
asynchronous FIFO, whose read side is in the core domain.

In the core domain, one stream writer per receiver matches each long packet to
a stream and writes its payload as a line into the pool, a 16 KiB store made of
the eight macros and managed in chunks. The write crossbar carries the writes
of the four stream writers to the eight banks. The pool manager hands out
chunks, links them into lines and keeps each stream's queue of complete lines.
A line becomes visible to the scheduler only when it has ended with a good CRC,
so the block stores and forwards whole lines.

The scheduler picks one stream at a time by deficit-weighted round robin and
grants one link word per cycle. The pool reader turns each grant into a read
of the right bank, the bank mux selects the bank's read data, and the
packetizer puts the 12-byte payload header in front and drives the link.

The four receivers offer up to 2.5 words per core cycle in line bursts, and
the link drains one word per cycle. The pool absorbs the difference, and the
quotas keep a fast camera from taking the space of a slow one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Unit
     - Count
     - Domain
     - Function
   * - ``csi_rx``
     - 4
     - rx, core
     - Lane alignment and deskew, header ECC, CRC-16, CDC FIFO
   * - ``stream_writer``
     - 4
     - core
     - Entry decode, stream lookup, chunk requests, word addressing, commit
       and drop, receiver event pulses
   * - ``write_xbar``
     - 1
     - core
     - Four writers to eight banks, round robin per bank, registered bank
       commands
   * - ``pool_bank``
     - 8
     - core
     - One macro and the read register beside it
   * - ``pool_mgr``
     - 1
     - core
     - Free list, chunk chains, stream queues, quotas, frame markers,
       chunk returns, disable drain
   * - ``sched_dwrr``
     - 1
     - core
     - Deficit-weighted round robin, one grant per cycle, link credits
   * - ``pool_reader``
     - 1
     - core
     - Read position of every stream, payload planning, chain following,
       chunk release
   * - ``bank_mux``
     - 1
     - core
     - One registered eight-to-one read mux
   * - ``packetizer``
     - 1
     - core
     - Header build, merge into the link output register, skid buffer,
       source time and SOF counters
   * - ``reg_if``
     - 1
     - reg, core
     - Register port front end and toggle handshake into the core
   * - ``reg_file``
     - 1
     - core
     - Configuration, counters and status read mux

Every macro, kit clock gate and synchronizer is placed behind a wrapper, so
the rest of the RTL instantiates no kit cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Wrapper
     - Contents
   * - ``sram_512x32``
     - The macro, with port 0 used only for writes and port 1 only for reads.
       ``scan_mode`` deselects both ports.
   * - ``clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1`` with ``scan_en`` on its test enable, so
       every gate is open while the chains shift.
   * - ``sync_2ff``
     - A synchronizer of ``WIDTH`` bits with ``STAGES`` flops (2 by default,
       3 for FIFO pointers and handshake toggles).
   * - ``reset_sync``
     - Asserts at once and releases through two flops on the local clock.
       With ``scan_mode`` high the reset pin passes straight through.

The RTL instantiates ``clock_gate`` on every CDC FIFO entry, the FIFO head
register, the hold, reply and capture registers of ``reg_if``, each
configuration register, ``SCRATCH``, each counter and the register read data.
The core units use plain enable flops, and synthesis infers their clock gates.
Synthesis ties the test enable of an inferred gate to 0, and scan insertion
connects it to ``scan_en``.

Receiver
~~~~~~~~

``csi_rx`` captures both lanes every ``clk_rx`` cycle. Each lane waits for its
sync byte on its own, and the receiver starts the packet once both lanes have
found theirs, which absorbs a lane skew of up to four cycles. The header
passes the ECC check, which corrects one bit or rejects the packet. A long
packet's payload bytes are packed into 32-bit words, first byte in bits 7:0,
while the CRC-16 runs over them.

The receiver writes these entries into the FIFO:

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - Kind
     - Name
     - Data
     - Flag
   * - 0
     - HEADER
     - ``{8'd0, DI, WC}`` of a long packet
     - ECC corrected
   * - 1
     - DATA
     - Four payload bytes, first in bits 7:0. The last word of a packet may
       hold fewer, and the writer counts them from WC.
     - 0
   * - 2
     - END
     - Bit 0 CRC good, bit 1 FIFO overflow in this packet
     - 0
   * - 3
     - SHORT
     - ``{8'd0, DI, WC}`` of a short packet
     - ECC corrected
   * - 4
     - HDRERR
     - Uncorrectable header. The packet is discarded.
     - 0

A long packet normally gives HEADER, then DATA once for every four bytes of WC
rounded up, then END. A burst that ends before its CRC gives END with bit 0
clear. A burst that ends before its header is complete gives no entry. A lane
skew above four cycles or a bad sync byte drops the packet without an entry or
a count.

If an entry meets a full FIFO, the receiver discards the rest of the packet
and writes END with bit 1 set and bit 0 clear as soon as there is room, so an
END is never lost. A packet that starts while that END waits is dropped
without a count of its own.

The FIFO holds 16 entries of 36 bits (kind, flag and data) and crosses with
Gray-coded pointers through three-stage synchronizers. A head register on the
core side holds the entry being decoded, so up to 17 entries are held. The
storage flops have no reset, and the core side reads them only behind the
synchronized write pointer, so every entry it reads has been stable for at
least two core cycles.

The FIFO must never fill in legal traffic, because the lanes have no flow
control. A receiver writes at most one entry per ``clk_rx`` cycle, which is
0.625 entries per core cycle. The write pointer reaches the core after at most
four core cycles (50 ns), and the read pointer returns after at most four
``clk_rx`` cycles (80 ns). In a steady flow these 130 ns hold about seven of
the 16 entries, so the other nine cover about 14 core cycles in which the
writer pops nothing. The crossbar's round robin lets a writer lose at most
three cycles in a row, a chunk request waits at most four, and a commit or
drop waits at most four for the line port after its last word has reached
its bank. No return of chunks holds a writer, however long the dropped line
and however many drops follow each other, because the pool manager takes the
returned chunks in front of the stream's chain at once. The longest wait is
therefore about eight cycles, at any pool size. Any overflow is counted in ``RX_UNMATCHED`` bits 31:16, and the
testbench fails a run in which that count is not zero.

After ``rst_rx_n`` releases, a receiver takes no burst start until both of its
lanes have been sampled without valid in the same cycle, the same rule by which
it re-arms after a dropped packet. The alignment leaves reset in its drain
state, with lane 1's first tap register set, so the first sampled cycle counts
as busy. A burst still running at the release is therefore dropped without an
entry or a count, whatever its current word holds, and the next packet is
received.

One weakness is known. A lane stuck high stops its receiver, which re-arms
only when both lanes are low together.

Stream writer
~~~~~~~~~~~~~

Each stream writer pops at most one entry per cycle. On a HEADER it looks up
the stream on receiver, VC and DT, and requests the line's first chunk. It
then writes each DATA word to the next word of the line through a two-word
queue in front of the crossbar. On END it commits the line if the CRC is good
and no overflow was flagged, or drops it. SHORT entries for frame start and
frame end go to the pool manager as frame markers for every enabled stream of
that receiver and VC.

While a line is open the writer holds one chunk fetched ahead. It moves into
that chunk only when a word needs it and then fetches a new spare, unless the
word is the line's last and the line's END has already reached the writer.
The spare chunk is returned at every line end. A line of N chunks therefore
needs a quota of N + 1 while it is being written and N once it is queued. A
line whose last chunk holds a single word may be kept with a quota of N,
depending on the clock phases.

A line is committed or dropped only after its last word has reached its bank,
so no read can overtake a write of the same line. A line that cannot get a
chunk is dropped whole: the writer discards the rest of the packet, waits for
its last write, and then hands the line back. The same path drops the open
line when ``rx_rst_core`` rises, when a HEADER arrives while a line is open,
and when the stream is disabled.

The pool manager answers a commit or drop at once and returns the chunks
afterwards, one per cycle, while the writer goes on with its next lines.

Write crossbar
~~~~~~~~~~~~~~

Word W of a line goes to bank W mod 8, so each writer sweeps the banks in
turn. The crossbar grants one write per bank and cycle, by round robin among
the writers that address the bank, starting after the last winner. A writer
that loses keeps its word and tries again in the next cycle. The bank command
(row, data and write enable) is registered in the crossbar and drives the
macro's port 0 without further logic.

Pool manager
~~~~~~~~~~~~

The pool manager keeps the free list as a bit map, the next-chunk table, each
stream's queue of four entries, the chunk count of each stream and the frame
markers, all in flops.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Operation
     - Rule
   * - Chunk request
     - One request is granted or refused per cycle, picked by round robin
       among the writers. The free list hands out the lowest free chunk.
   * - Quota check
     - Uses the stream's count and the free count from the start of the
       cycle. A chunk freed in a cycle can be granted from the next cycle.
   * - Release port
     - Frees at most one chunk per cycle. A last read leaving E2 has
       priority. Returns from drops, spares and disables share the other
       cycles by round robin between streams.
   * - Return chain
     - Each stream returns one chain of chunks. A drop puts its line and
       spare, and a commit its spare, in front of that chain in the cycle it
       is applied, by linking their last chunk to the chain's next one. The
       stream returns no chunk in that cycle.
   * - Commit or drop
     - One per cycle, picked by round robin among the writers, whether or not
       the stream is returning chunks. It is answered at once and applied one
       cycle later from registers. A commit to a full queue or to a disabled
       stream becomes a drop.
   * - Disable
     - Requests of the stream are refused and its commits dropped while it
       drains. The open payload runs to its end, then the queued lines and
       the unsent rest of a partly sent line are returned one chunk per
       cycle once no read of the stream is in E0 to E2.
   * - Enable
     - An enable written while a disable is still draining takes effect when
       the queue is empty. A disable written in that time cancels it.

A queue entry is either a line or a header-only payload. A frame start is
stored as a flag with its presentation time on the last queued line, or on the
stream while its queue is empty. A frame end is stored as a flag on the last
queued line, and a line keeps its entry until its last word is granted.
Every empty frame, and every frame end that arrives after its frame's last
line has left the queue, takes a queue entry of its own as a header-only
payload. A frame end that arrives while that line is still being sent stays
with it, and the line's entry becomes the header-only payload when the line's
last word is granted. A second frame start with no line or frame end between
replaces the first. A frame end is ignored only when another frame end came
before it with no frame start between. The first frame end after reset is
honoured.

An empty frame that meets a full queue is held in a register of its stream
beside the queue. It enters the queue as soon as an entry is free, ahead of
any later line. Further empty frames that arrive while it waits merge into it.

Each entry carries two flags for the frame start:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Effect when the entry's first payload is granted
   * - FID toggle
     - FID is inverted. A merged entry toggles once for each frame start it
       holds, so the flag is the parity of that count.
   * - PTS load
     - PTS is loaded from the entry's presentation time, which is that of
       the last frame start merged into it.

The flags are separate because a merged entry that holds an even number of
frame starts leaves FID unchanged but must still carry the PTS of its last
frame start. Two assertions in the RTL tie the flags together.

The presentation time is the source time counter's value one cycle after the
writer takes the frame start entry. FID and PTS change only when the first
payload of the new frame is granted, so lines of the old frame that were
still queued keep the old FID and PTS.

Scheduler
~~~~~~~~~

``sched_dwrr`` grants one word per cycle to the stream whose payload is in
progress, header words included. It plans the next stream one cycle ahead
while the current payload is still being granted, so a change of stream costs
no cycle. It grants only while it holds a link credit. Each deficit is an
18-bit signed value. The quanta are registered, so a quantum write reaches
the next visit one cycle after it reaches ``reg_file``.

A stream that starts a payload with a positive deficit can overrun it by at
most one maximum payload less one byte, and a stream that goes empty has its
deficit cleared. After every visit the deficit therefore lies between
-(``STREAM_MAXPAYLOAD`` - 1) and 0, so a stream that is always ready receives
its quantum per round to within one maximum payload, as the interface
requires. The largest quantum (65,535) and the largest payload (4,092 bytes)
fit the 18-bit deficit with one bit to spare.

The extent of a payload is fixed one cycle after its first header word is
granted, from the lines that are then queued, and EOF is decided in the same
cycle. A line that completes later waits for the next payload of its stream.

Pool reader and bank mux
~~~~~~~~~~~~~~~~~~~~~~~~

``pool_reader`` keeps every stream's read position (line, chunk and word), so
that the grant edge can load the address register of the granted stream
without a lookup. A payload can end between any two chunks, and the next
payload of that stream continues from its position. The reader follows each
line's chain and releases a chunk to the pool manager one edge after the
chunk's last read has passed E2. ``bank_mux`` is a single registered
eight-to-one mux.

Packetizer
~~~~~~~~~~

The packetizer builds the three header words from the stream's FID, EOF, ERR
and PTS, and from the source time and SOF counters sampled in the cycle in
which the header's first word was granted. The samples travel with the grant,
so the header carries the grant cycle's values although it is merged four
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Word
     - Bits 7:0
     - Bits 15:8
     - Bits 23:16
     - Bits 31:24
   * - 0
     - HLE (12)
     - BFH
     - PTS 7:0
     - PTS 15:8
   * - 1
     - PTS 23:16
     - PTS 31:24
     - STC 7:0
     - STC 15:8
   * - 2
     - STC 23:16
     - STC 31:24
     - SOF 7:0
     - SOF 10:8

The header words and the data words from the bank mux merge into the link
output register. ``usb_ready`` only enables that register and steps the skid
buffer pointers. The five-word skid buffer behind it holds the words in flight
when ``usb_ready`` falls. ``usb_ep`` is taken from the stream's configuration
when the header is granted and held for the whole payload.

Register interface and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_if`` registers the request on ``clk_reg``, holds address, write data and
write enable in flops without reset, and flips a request toggle. The core side
sees the toggle through three stages and gives ``reg_file`` a one-cycle
request. ``reg_file`` answers one cycle later. Its read data is held in core
flops without reset, and the core flips the acknowledge toggle. The register
side sees that toggle through three stages, samples the read data, which is
stable by then, and raises ``reg_ack``.

A request takes at most nine ``clk_reg`` cycles this way. Registering it
takes one. The toggle's three stages, the request pulse, the answer and the
acknowledge toggle take seven core cycles (87.5 ns), which is three
``clk_reg`` cycles at most. The acknowledge's three stages take up to four,
and raising ``reg_ack`` one more. That leaves margin to the 16 cycles that the
interface allows.

``reg_file`` keeps every configuration field, the 16-bit counters and the
status read mux. Counters saturate at 0xFFFF. A write clears a counter in that
cycle, and the event of that cycle is lost. A write to ``RX_ECC`` or
``RX_UNMATCHED`` clears both of its counters. ``STREAM_MAXPAYLOAD`` stores
bits 11:2 as written, and a value below four words is raised to four words
where it is used, so the rest of the design never sees a smaller maximum.

The status fields count as follows. Lines queued counts lines only, not
header-only payloads. Payload open runs from the grant of the first header
word to the grant of the last word. The held field of ``POOL`` is the sum of
the per-stream counts.

Pool
----

The pool is 16 KiB, eight banks of 512 words of 32 bits, divided into
``POOL_CHUNKS`` chunks of 16 KiB / ``POOL_CHUNKS`` each. Word W of chunk C lies
in bank W mod 8 at row C x (512 / ``POOL_CHUNKS``) + W / 8 (integer division).
Every line starts at word 0 of a new chunk.

``POOL_CHUNKS`` is 32, the lowest of the values 32, 64 and 128 that the
design accepts. It was chosen by trial synthesis (run 1), as the value whose
instance count came nearest the first estimate of 36,000. The count rises with
the chunk count, so 32 also gives the smallest block. The counts below are
run 1's, from the RTL before the testbench's findings were fixed, and include
the eight macros:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``POOL_CHUNKS``
     - Chunk size
     - Rows per bank
     - Chunks for a 2,560-byte line
     - Instances (run 1)
   * - 32
     - 512 bytes
     - 16
     - 5
     - 46,711
   * - 64
     - 256 bytes
     - 8
     - 10
     - 47,997
   * - 128
     - 128 bytes
     - 4
     - 20
     - 50,702

A 720p YUV422 line of 2,560 bytes fills five chunks exactly. The link load
does not depend on the chunk size, because a payload spans chunks.

Planned size
~~~~~~~~~~~~

The block is planned at 52,000 cells, the macros not counted. That is the
synthesized count of the frozen RTL at 32 chunks (51,915 cells, run 16's
netlist) rounded up, and it replaces the first estimate of 36,000
instances, which every synthesis has exceeded. The estimate fell short mostly
on the storage that the units keep in flip-flops, because only the line pool
sits in macros (run 1). Synthesis flattens the design, so the count by unit is
available for the flip-flops alone, from the register record of the
synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Unit
     - Copies
     - Flip-flops
     - Largest store
   * - ``csi_rx``
     - 4
     - 3,940
     - CDC FIFOs, 16 entries of 36 bits in each: 2,304
   * - ``stream_writer``
     - 4
     - 664
     -
   * - ``write_xbar``
     - 1
     - 352
     - Registered bank commands
   * - ``pool_bank``
     - 8
     - 264
     - Read registers, 32 bits in each: 256
   * - ``pool_mgr``
     - 1
     - 3,165
     - Stream queues, four 65-bit entries for each of eight streams: 2,080.
       Presentation times, two of 32 bits for each stream: 512
   * - ``sched_dwrr``
     - 1
     - 290
     -
   * - ``pool_reader``
     - 1
     - 741
     -
   * - ``bank_mux``
     - 1
     - 32
     -
   * - ``packetizer``
     - 1
     - 495
     -
   * - ``reg_if``
     - 1
     - 117
     -
   * - ``reg_file``
     - 1
     - 1,225
     - Counters of 16 bits: 768
   * - Reset synchronizers
     - 7
     - 14
     -
   * - Total
     -
     - 11,299
     -

The cell count of the same netlist gives the rest by kind:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Kind
     - Cells
   * - Flip-flops
     - 11,299
   * - Clock gates
     - 155
   * - Inverters
     - 4,256
   * - Buffers
     - 741
   * - Tie cells
     - 2
   * - Other logic
     - 35,462
   * - Total
     - 51,915

The receive FIFOs and the pool manager's queues and presentation times hold
4,896 flip-flops, 43% of all, and each of these stores needs its own write
selection and read multiplexer. Two more items raise the count. Synthesis
keeps every register as written and with its own polarity for the
equivalence check, which costs about 5% of cells. The count also grew by
5,212 cells (11%) between the trial synthesis of run 1 (46,703 cells at
32 chunks) and the freeze, while the testbench's findings were fixed. The
sign-off limit of 72,000 cells was set at twice the first estimate and is not
changed, so it leaves 20,000 cells of room above the plan.

Quotas
~~~~~~

A stream holds the chunks of its queued lines, of the line being written and
the one chunk that its writer has fetched ahead. A chunk request is granted
only if that count is below the stream's quota and the free list is not
empty, both taken from the start of the cycle. A request that is refused
drops the line.

If you keep the sum of the quotas at or below ``POOL_CHUNKS``, no stream can
be starved by another. A 720p line of five chunks needs a quota of six while
it is written. The workload run gives each of four cameras a quota of 8, which
adds up to the pool and holds one queued line while the first two chunks of
the next line are written.

Read-collision rule
~~~~~~~~~~~~~~~~~~~

A chunk goes back to the free list only after its last read has passed E2,
the read register beside the macro. A writer can then never write a row whose
read is still in flight, and the two ports of a macro never address the same
row in one cycle. Every path that frees chunks keeps this rule, drops and
disable included. A line is read only after it has been committed, and it is
committed only after its last write, so a read never meets a write of the
same chunk either.

Read pipeline
-------------

The read path is counted by register edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - E0
     - Grant and deficit update. The address register is loaded with the
       granted stream's row and a one-hot bank select, which drives ``csb1``
       of each macro.
   * - E1
     - The macro's own input register, driven from E0's flops through wires,
       buffers and the wrapper's test deselect only.
   * - E2
     - The read register beside the macro. The macro's data follows the
       falling edge, so this path has half a period.
   * - E3
     - The bank mux register.
   * - E4
     - The link output register (``usb_data``), where header words merge.

A word granted in cycle n is on ``usb_data`` in cycle n + 5, inside the six
cycles that the interface allows. Header words take a slot in the same
pipeline and are inserted at E4. A line that becomes visible on an idle link
in cycle v is granted in cycle v, so its first header word is on the link in
cycle v + 5.

Credits
~~~~~~~

The scheduler takes one credit for each grant at E0. A credit comes back in
the cycle after its word is transferred on the link. With ``usb_ready`` high,
a word granted in cycle n is transferred at the end of cycle n + 5, and its
credit can serve a grant in cycle n + 6. One credit thus serves one grant in
six cycles, and one word per cycle needs six credits. The output register and
the five-word skid buffer together hold six words, one for each credit, so
``usb_ready`` can fall in any cycle without loss. A register added on the
address broadcast would need a seventh credit and a sixth skid entry.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - One receiver
     - 2 lanes x 16 bits at 50 MHz, 0.625 words per core cycle
   * - Four receivers, in bursts
     - 2.5 words per core cycle
   * - Link
     - 1 word per core cycle, 320 MB/s
   * - 720p30 YUV422 line
     - 1,280 x 2 = 2,560 bytes, 640 words
   * - Payload of one line
     - 640 + 3 header words = 643 words
   * - Line period
     - 1 / (30 x 750 lines) = 44.44 us = 3,556 core cycles
   * - Link load over a line period
     - 4 x 643 / 3,556 = 723 per mille
   * - Link load over a frame
     - 723 x 720 / 750 = 694 per mille

These figures assume a maximum payload size of at least 643 words, so that
each line is one payload. With four cameras in phase, the four lines end
within a few cycles of each other, about 1,030 cycles after their bursts
start. The link then has 2,572 words to send, which takes 2,572 cycles, less
than the line period. The pool holds at most four lines and their spares
(24 chunks) in that time.

The busy-period limit in the interface (995 per mille) allows at most 12 idle
cycles in such a busy period of 2,572 words, three per change of stream. The
design plans none, because the scheduler plans the next stream while the
current payload is granted and the credits cover the whole loop.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Period
     - Port edge
     - Contents
   * - ``clk_core``
     - 12.5 ns
     - south
     - Stream writers, crossbar, pool, pool manager, scheduler, packetizer,
       link, register file, core side of every crossing
   * - ``clk_rx``
     - 20 ns
     - west
     - Lane capture, deskew, ECC, CRC, write side of each FIFO
   * - ``clk_reg``
     - 40 ns
     - north
     - Register port front end

The three clocks are asynchronous to one another. ``clk_core`` is the main
clock.

Each domain has its own reset synchronizer. A reset of another domain reaches
a domain as an active-high level through a two-stage ``sync_2ff`` on the local
clock, named ``<from>_rst_<to>`` (``rx_rst_core``, ``core_rst_rx``,
``reg_rst_core``). That level acts only synchronously. It clears the local
side of the crossing and aborts work in progress through the normal path.

The core reset reaches the register port as ``core_rst_reg`` through a reset
synchronizer on ``clk_reg`` instead, which the core reset sets at once and
which releases after two ``clk_reg`` edges. A register acknowledge may already
be in its synchronizer when the core reset falls, and it must not complete the
access. This is the only foreign reset that reaches a flop's asynchronous
clear.

Crossings
~~~~~~~~~

Every signal that carries crossing state (FIFO Gray pointers, request and
acknowledge toggles) passes three synchronizer stages, one more than the reset
level. When a domain resets, its pointers and toggles return to zero at once,
and the other domain sees the reset level no later than it sees that change.
In that cycle the level blocks pops, writes and completion, so a pointer or
toggle that jumps back to zero is never taken as a transfer.

A change that was already crossing when the reset fell can arrive before the
level. The register port therefore takes ``core_rst_reg`` at once, and from
the first ``clk_reg`` edge after ``rst_core_n`` falls no access completes
until the core has left reset. An access that was not acknowledged at the pin
when the reset fell is held and sent again, and a write is then applied a
second time. The reply register and its clock gate follow the synchronized
toggle alone, and ``reg_rdata`` is gated by ``reg_ack``, so a reset that falls
within a flop's setup time of that edge can only decide whether ``reg_ack``
rises, never leave read data on the port without it. A FIFO pointer that was
crossing needs no such care, because the lanes have no acknowledge and a
reset drops the packet in progress. Data that crosses
behind a handshake (FIFO storage, held address and write data, held read data)
is held in flops without reset, so a reset cannot change it while the other
side may still sample it.

No synchronizer is placed behind a clock gate. The constraints bound every
path between two domains to the shorter of the two periods (12.5 ns for every
pair), without clock latency and without a hold check. Each reset port is
bounded to one period of its own domain, also without a hold check.

Reset length
~~~~~~~~~~~~

A reset must last until every other domain has seen it and cleared its side
of the crossings. A level passes a two-stage synchronizer in at most three
periods of the receiving clock, one to the first clean edge and two through
the stages. The synchronous clear takes effect one edge later, so a domain
needs four of its periods to clear.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Reset
     - Cleared in other domains
     - Receiving clock
     - Time to clear
   * - ``rst_core_n``
     - Write side of each FIFO and the packet in progress
     - ``clk_rx``
     - 4 x 20 = 80 ns
   * - ``rst_core_n``
     - Register side of the handshake, whose request is held
     - ``clk_reg``
     - 1 x 40 = 40 ns
   * - ``rst_rx_n``
     - Read side of each FIFO, and each writer's open line
     - ``clk_core``
     - 4 x 12.5 = 50 ns
   * - ``rst_reg_n``
     - Core side of the handshake
     - ``clk_core``
     - 4 x 12.5 = 50 ns

The register port takes the core reset at once and clears its side at the
next edge. The longest is 80 ns, for a core reset seen by the receivers. The
minimum of 400 ns in the interface covers it five times. It also covers the
shift mode, where every clock runs at 20 MHz and four periods take 200 ns.
The returned chunks of a dropped line need not be back before the reset ends,
because a new line of the same writer waits for its chunks like any other.

What each reset does at the ports is given in the interface, Resets. Inside
the block, a reset alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Inside the block
   * - ``rst_core_n``
     - Clears the whole core domain at once, the FIFOs' read sides and the
       core half of the register crossing included, but not the presentation
       time of each stream. ``core_rst_rx`` clears
       each FIFO's write pointer, aborts the packet in progress and makes the
       receiver wait until both lanes are low before the next sync.
       ``core_rst_reg`` rises at once, blocks every completion and makes
       ``reg_if`` take its request toggle back to zero, and the held request
       is sent again once ``core_rst_reg`` falls.
       A write that had already run before the reset therefore runs again
       after it.
   * - ``rst_rx_n``
     - Clears the receivers and the FIFOs' write sides at once.
       ``rx_rst_core`` clears each FIFO's read pointer and head register and
       masks its entry valid in the same cycle. Each stream writer then drops
       its open line with its fetched-ahead chunk by the normal drop path.
   * - ``rst_reg_n``
     - Clears ``reg_if``'s register side at once. ``reg_rst_core`` clears
       the toggles of the core side. A write that had already reached
       ``reg_file`` completes there.

The pool stays consistent after every reset alone. The free chunks and the
chunks held by all streams add up to ``POOL_CHUNKS`` once the drop is done,
which the testbench checks after each reset.

After ``rst_core_n`` the receivers take a burst again only once
``core_rst_rx`` has fallen and the lanes have been low for one ``clk_rx``
edge. The core's own release takes three ``clk_core`` cycles (37.5 ns), and
the level then passes the two ``clk_rx`` stages in at most three ``clk_rx``
cycles (60 ns), so ``core_rst_rx`` falls at the fifth ``clk_rx`` edge after
the pin rises at the latest. A burst whose first word is sampled at the sixth
edge or later is received, and an earlier one may be dropped without a count.
Every stream is disabled after a core reset, so such a burst can only be
counted. The interface gives the first cycle only for each port's own reset,
so this bound is the design's.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. In ``func``, ``scan_mode``
and ``scan_en`` are held at 0. In ``shift`` every clock port carries a 20 MHz
test clock and ``scan_mode`` is held at 1, so the reset synchronizers are
bypassed and the macros are deselected. ``scan_en`` is left free in that mode,
so its buffer tree and the 20 MHz capture paths are timed too.

There are 16 chains of at most 1,000 flops, and every chain stays in one clock
domain, so no lockup latch is needed. The chains are assigned by domain:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Scan ports
     - Clock
     - Flops at 64 chunks
     - Chains needed
   * - 0 to 4
     - ``clk_rx``
     - 3,696
     - 4
   * - 5 to 14
     - ``clk_core``
     - 7,526
     - 8
   * - 15
     - ``clk_reg``
     - 83
     - 1

The plan gives ``clk_rx`` and ``clk_core`` one and two chains more than they
need, to leave room for growth. The stitching places falling-edge flops
first in a chain, although the RTL has none. No chain ends on a synchronizer
flop of any stage, because the last flop of a chain also drives its
``scan_out`` port, and a synchronizer stage must feed nothing but the next
stage. Stitching stops with an error if a chain holds only synchronizer
flops. The ``scan_en`` tree drives at most 24 loads per buffer. Most
stripes hold no flop near their ports, so the scan ports rely on the port
buffers (Floorplan, Pins).

Synthesis ties the test enable of every inferred clock gate low. Scan
insertion moves each of them to ``scan_en`` and stops on any clock gate that
``scan_en`` does not open, because a closed gate leaves its flops out of the
shift (the two gates on the SOF counter did so in run 5). Each scan port is timed on its own chain's
clock at 40% of that clock's period in both modes, so no path crosses a domain
through a scan port.

Floorplan
---------

Core size
~~~~~~~~~

The outline follows from the netlist. Taps fill a share f of every row that a
macro does not cover. With a tap cell of 0.46 um every 14 um on alternate
sides, f = 0.46 / 28 = 0.0164. At a utilization U of 45%, the core area A
obeys U x A = cells + scan growth + macros + f x (A - macros), so

  A = (cells + scan growth + (1 - f) x macros) / (U - f).

Scan growth is the area that scan flops add over the plain flops. Each macro
is 683.1 x 416.54 um, so the eight take 2.276 mm2. The formula was first
applied to a 44,849-cell netlist (0.490 mm2 of cells, 0.071 mm2 of scan
growth), which gave a core of 3,006.56 x 2,146.08 um. At RTL freeze it was
applied to the frozen netlist of 51,915 cells at an aspect ratio of 1.4,
rounded to whole sites of 0.46 um and rows of 2.72 um, and gave the core of
3,024.04 x 2,159.68 um (6.531 mm2) that ``CORE_SIZE`` now fixes. A margin of
about 10 um at the sides and 11 um at top and bottom makes a die of
3,044.28 x 2,181.44 um (6.641 mm2).

Macros
~~~~~~

The macros stand in two columns of four. In R0, port 0 (write) has its data
pins on the macro's south edge, and port 1 (read) has ``dout1`` and ``clk1``
on its north edge. From south to north each column is MX, R0, MX, R0. The
write ports of the first and second macros then face each other across a
write channel, as do those of the third and fourth. The read ports face the
south strip, the middle read channel and the north strip.

The spare width, 3,006.56 - 2 x 683.1 - 250 = 1,390.36 um, is shared 640 to
600 between the west and east strips. The spare height, 2,146.08 - 4 x 416.54
= 479.92 um, is shared 60, 110, 60, 110 and 60 between the five strips and
channels from south to north.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Space
     - Size
     - Contents
   * - West strip
     - 717.6 um
     - Receivers in lane order with receiver 0 at the north, CDC FIFOs,
       stream writers, crossbar arbitration with its bank command registers
   * - Center channel
     - 250 um
     - Bank mux, pool manager, clock trunk, read data from both columns
   * - East strip
     - 672.8 um
     - Scheduler, pool reader, packetizer, link output, register file
   * - Write channels
     - 132.0 um
     - Bank commands of the four facing macros
   * - Read strips and channel
     - 72.0 um
     - Read registers beside each macro's ``dout1`` pins

Each macro is then moved by less than 6.9 um, so that its top edge lies
0.8 um above a multiple of 6.9 um. Every macro keeps a halo of 10 um free of
cells. Only the read registers are fenced, each macro's 32 in a region 20 um
deep beside its ``dout1`` pins, which keeps the half-period read path and the
macro's clock leaf short. The other units are left to the placer.

A write channel carries the bank commands of the four macros that face it,
about 45 signals each, so up to 180 wires run along it at its west end. Less
the two halos, 112 um remain, which give 164 horizontal met3 tracks at
0.68 um, and met1 between the cells takes the rest. The write channels are
the most congested part of the block, so they get soft blockages and hold only
buffers and repair cells. The read strips and the middle channel are limited
to 30% placement density. A read channel carries the read data of four macros
to the center, 128 wires, on met3 and met1 together.

Pins
~~~~

Pins are on met3 on the west and east edges and on met2 on the north and
south edges.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Ports
   * - West
     - 138
     - ``lane_data``, ``lane_valid`` in eight bands of one eighth of the core
       height, lane 0 at the north, 2.72 um apart within a band.
       ``clk_rx`` and ``rst_rx_n`` at mid height, between receivers 1 and 2.
   * - East
     - 44
     - ``usb_*``
   * - North
     - 77
     - ``reg_*``, ``clk_reg``, ``rst_reg_n`` in one band of 250 um above the
       center channel
   * - South
     - 36
     - ``clk_core``, ``rst_core_n``, ``scan_en`` and ``scan_mode`` below the
       center channel. Each ``scan_in`` beside its ``scan_out``, the pairs
       spread along the edge.

Every signal pin but the three clock pins reaches its first cell through a
``buf_4`` placed just inside the core beside the pin, unless its net already
has a single cell within 20 um. A chip times the block's pin nets through the
models, as a pin capacitance or inside a port arc, and release 1.4 had
register port nets of 61 fF whose hold arcs read 21.7 ps apart from flat
timing at the chip. The aim is 10 fF at most on each pin net inside the
block, which 20 um of met2 and one input pin meet. The ECO's first round puts
the buffers in on the routed layout, because buffers placed with the scan
chains had moved the tree stage's insertion by up to 0.24 ns (run 34). The
clock pins keep their roots. ``make pin-nets`` lists the ten largest pin nets
of the final layout.

Power grid
----------

Signals route on met1 to met4. The grid uses the met1 rails of the rows, met4
straps in the strips and channels, and met5 straps across the whole block,
over the macros too, where they meet each macro's met4 ring. The supply nets
are ``VDD`` and ``VSS``, and the block's met5 straps are its supply pins. The
rest of met5 belongs to the chip, so the block places no other shape there.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch, same net
     - Drop (first order)
   * - met5
     - 3.2 um
     - 180 um
     - 24 mV
   * - met4
     - 1.6 um
     - 120 um
     - 0.2 mV
   * - met1 rails
     - 0.48 um
     - row
     - under 0.1 mV

The static drop must stay within 3% of each rail. At the slow corner's 1.60 V
that is 48 mV. The load is 5 mW in each macro (40 mW) and about 60 mW of
logic, 100 mW or 62 mA over the 6.45 mm2 core, a mean current density J of
9.6 nA/um2.

The worst case is a chip that feeds the met5 straps only at the block's east
and west edges. A strap of width w and same-net pitch Q across the core width
L then carries a uniform load and drops J x Q x (Rs / w) x L\ :sup:`2` / 8 at
its middle, with Rs = 0.039 ohm per square for met5 at the max RC corner. For
Q = 180 um, w = 3.2 um and L = 3,007 um this is 24 mV, half the budget, which
leaves room for regions denser than the mean. The met4 straps (0.070 ohm per
square) span 180 um between met5 straps and the met1 rails 120 um between
met4 straps, so their drops are small. With a pitch of 180 um two or three
straps of each net cross every macro, and each macro takes its 3.1 mA through
the via4 arrays where they meet its ring.

The chip's grid adds its own drop ahead of the block's pins, and the block's
cells see the sum of the two, so the 3% of each rail is shared between the
chip and the block. The sign-off command solves both levels with the power of
the ``workload`` run at the typical corner and gives the drop as a percentage
of that corner's 1.8 V. The shares are derived on the same basis, at which
the block draws 130.7 mW or 72.6 mA. Each need below carries a margin of 50%
on that current for activity above the ``workload`` run.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Level
     - Drop at 72.6 mA
     - Need
     - Share
   * - Block
     - 3.40 mV, measured from the met5 pins with every strap fed, which is
       an effective resistance of 47 mohm (28 mohm for ``VSS``)
     - 0.28%
     - 0.5%
   * - Chip
     - 31.7 mV, the first-order strap drop above for a die 3,204 um wide
       that is fed at its east and west edges, with J = 11.3 nA/um2
     - 2.64%
     - 2.5%

The block's share is rounded up to 0.5% to leave it room for changes after
hand-off, and the chip takes the rest, 2.5%, which still holds a margin of
42% on the current. At each rail:

- The block's own drop must be within 0.5%.
- The chip's drop at the block's supply pins must be within 2.5%.
- The sum of the two must be within 3%.

``make ir-share`` reads both figures from the sign-off runs of the block and
of the chip trial and checks these limits. The chip trial reads nearly twice
the first-order drop at its solver's met5 resistance (0.0285 ohm per square),
because the solver draws the block's current from the middle of each strap
rather than along it, so its figure errs on the safe side.

Clock tree
----------

The core clock enters at the south edge below the center channel. Insertion
delay must be at most 3.5 ns and skew within 0.6 ns at the slow corner, over
every flop and every macro clock pin (``clk0`` and ``clk1``). Hold is met at
the fast corner with a margin of 0.1 ns. The flow's clock stage builds the
``clk_core`` tree by its own script from the placed sinks: ``flow/clock_plan.py``
plans the cells and their places, and ``flow/clock_tree.tcl`` builds them and
then trims the tree from the timer. The tree builder builds ``clk_rx`` and
``clk_reg`` as before, with the core clock's sinks detached while it runs.

From the sinks up, the tree has these levels:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Cells
     - Figure behind it
   * - Leaf driver
     - A clock gate (or its copy) drives its own registers. A leaf buffer
       (``clkbuf_2`` to ``clkbuf_16``) drives up to 24 free sinks within
       150 um.
     - A gate takes the place of a leaf, so gated and free sinks sit at the
       same depth. A ``clkbuf_16`` drives 22 to 24 flops within 150 um with
       0.14 to 0.23 ns of output slew at the slow corner, 0.18 ns at the
       median (run 25).
   * - Tap
     - ``clkinv_16`` driving up to 12 leaf drivers within 300 um
       (``clkbuf_16`` where an even number of inverters stands above it).
     - A tap's wire and pins stay near the 190 fF that a ``clkinv_16``
       drives within 0.21 ns of slew.
   * - Hub
     - ``clkinv_16`` at the center of up to 4 taps within 450 um, driving
       them directly.
     - Four ``clkinv_16`` pins are 153 fF. Hubs of up to 9 taps needed a
       local level in front of their taps, which put the farthest taps two
       stages deeper than the rest (run 37).
   * - Lane
     - A chain of ``clkinv_16`` from the pin to each hub along a shortest
       path through the channels, one every 650 um, with nothing else on
       it, and one more where the taps would otherwise see an even count.
     - A ``clkinv_16`` stage over 650 to 750 um costs 0.28 ns with 0.21 ns
       of slew at the slow corner, the lowest cost per millimetre of the
       clock cells (``make clock-floor``).
   * - Fan and root
     - A ``clkbuf_16`` root at the pin and three levels of ``clkinv_16``, of
       up to 4 lanes each.
     - The wires at the pin are short, so a fan cell carries four pins.

Wire on met3 and met4 is taken at 0.23 fF/um at the max corner. A
``clkinv_16`` input is 38 fF, a fifth of what the cell drives, so every
branch that hangs on a shared trunk shortens the trunk's stages. Trees whose
paths share one trunk up the center channel took a stage every 150 to 250 um
(run 25), so each hub has a lane of its own. Every leaf driver receives the
pin's rising edge as a rising edge: the lanes and taps are chosen so that an
even number of inverters stands above each leaf driver, and the clock check
counts them.

The lanes differ in length, so the stage then trims the tree from the timer
at the slow corner, with the latest leaf driver output below each hub and tap
as its measure:

#. The leaf drivers are sized to the cell whose delay comes nearest 0.45 ns
   with at most 0.2 ns of output slew, and those of the latest taps to their
   fastest cell. The latest tap then sets the target.
#. Each round puts one pad cell in front of each early hub, then each early
   tap, the largest whose delay does not pass the point's deficit. The delays
   are measured on the pads already placed (in front of a ``clkinv_16``:
   ``clkdlybuf4s50_2`` 1.18 ns, ``clkdlybuf4s25_2`` 0.75, ``clkbuf_2`` 0.43,
   ``clkbuf_8`` 0.32 and ``clkbuf_16`` 0.31). A pad that leaves its point
   late is made smaller.
#. A hub or tap still 0.08 ns early or more takes a ``clkinv_8`` (or
   ``clkbuf_8``) where that does not make it late.
#. Every leaf driver is sized to the cell whose output comes nearest the
   target, and one still 0.08 ns early or more takes a light pad in front of
   it (``clkbuf_1`` 0.21 ns, ``clkbuf_4`` 0.26, ``clkdlybuf4s15_1`` 0.42,
   ``clkdlybuf4s25_1`` 0.49).

A clock gate whose registers spread wider than 60 um or number more than 8
is copied at placement, once for each such cluster, and each copy is placed
at its cluster's center. A ``sdlclkp_4`` driving 16 to 18 registers over up to
130 um gave 0.35 to 0.47 ns of output slew and 0.55 to 0.73 ns of delay, and
with at most 8 registers within 60 um 0.19 to 0.25 ns and 0.43 to 0.50 ns. A
copy takes the original's name with ``_copy_N`` added, and its enable and test
enable come from the original's nets. The equivalence check of the placed
netlist covers the copies, and scan stitching traces the clock through them.
The ECO splits a leaf driver, buffer or gate, whose registers see more than
0.22 ns of clock slew on the extracted routes, with a copy on the same
inputs, so no level is added. A leaf behind a pad of its own, a clock gate
included, gets a copy of the pad too, placed beside the leaf's copy, so that
both halves keep their tap's balance.

The tree stage balances on estimated wires, and the routed trunks come out
faster or slower than that by up to 0.25 ns a hub (run 46). The ECO's first
round therefore balances the tree again on the extracted routes, against the
median of the registers' leaf drivers' output arrivals:

- A hub whose registers' median stands more than 0.08 ns (the tree's pad
  tolerance) off that median gets the pad cell in front of it that brings it
  nearest, where that gains at least half the tolerance.
- A padded leaf more than 0.16 ns later than the median takes a faster pad,
  or none.
- A padded leaf more than 0.16 ns earlier takes the slowest pad that, timed
  after the swap, leaves it no more than 0.08 ns past the median.

A pad that drives another pad is judged only through the pad below it.

The nets above the leaves (the root, fan levels, lanes, hubs, taps and the
pads in front of them) route with the rule ``CLOCK_TREE_RULE``: twice the
met4 spacing, and the default width and met3 spacing. The tree's script sets
it by the names of the nets' drivers. The lanes run side by side up the
centre channel, where up to 34 share a band of the channel's width, and on
default rules 61% of their capacitance was coupling to their neighbours, most
of it to signals. The rule took that to 47% and left global route without
overflow. Twice the spacing on met3 as well overflowed one gcell at the
channel's north mouth, where the lanes turn east (run 33).

Each macro's ``clk1`` and its 32 read registers are ordinary sinks of the
tree. The read path from ``clk1`` to those registers has only half a period,
so the clock check holds their skew within the limits derived in *SRAM read
path*. It sets the fall latency of ``clk1`` (its falling-edge arrival less
half a period) against the rise latency of each read register, at both
corners.

Scan shift runs through the same tree and gates at 20 MHz. Mode ``shift``
launches ``scan_en`` at the clock's edge with no latency, so the hold repair
after the tree and in the ECO also runs with ``scan_en`` free. ``make
shift-hold`` reads the shift mode's hold after the tree and after the ECO.

Sign-off counts only registers in its latency and skew figures, so the
project's clock check (``make check-clock``) measures insertion and skew over
the flops and the macro clock pins after the tree is built, counts the
inverters on the path to every sink, and fails when a limit is missed or a
sink receives the clock inverted:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at ``ss_100C_1v60``
     - Target
     - Built (run 39)
     - Release 1.4 (run 35)
   * - Insertion delay
     - 3.5 ns
     - 3.240 ns (routed 3.207 ns)
     - 3.212 ns (routed 3.325 ns)
   * - Skew
     - 0.6 ns
     - 0.341 ns (routed 0.464 ns)
     - 0.331 ns (routed 0.525 ns)
   * - Sinks receiving the clock inverted
     - 0
     - 0
     - 0

A buffered tree could reach about 2.35 ns on this floorplan (``make
clock-floor``, run 22). The scripted tree stands 0.89 ns above that floor.
The root and its three fan levels take 1.06 ns before the lanes leave the pin
where the floor counts 0.46 ns for the root alone. The builder's trees of releases 1.0 and
1.1 reached 4.513 and 3.722 ns (runs 11, 17 and 22 tried its settings).

Routing and ECO
---------------

The top 60 um of the centre channel beside ``u_bank7`` is limited to 30%
placement density, like the read strips, across the full width between the
two macros. The channel's traffic turns east into the top read channel there,
and the router stalled on shorts at that corner. The limit took the global-route overflow before repair from 2,262 to
7 gcells and let detailed routing close in 207 s.

Global route keeps every layer at its full capacity and stops on any
overflow. It repairs only antennas, and leaves load, slew, hold and setup to
the ECO on the extracted routes. Global routes run longer than the router's
wires and lay their detours on met1 and met2, so the estimate gave about
twice the extracted resistance on short and medium nets and read setup
1.3 ns worse than the routed design. Repairing those paths added 2,000
buffers into the crowded channels and left 1,028 gcells of overflow for
detailed routing (run 16). Without the setup repair the layout routed with no
overflow (run 17). With the tree of run 22, a load and hold repair of 170
cells still took the east column's middle read channel from 0 to 91 gcells of
overflow, and a full second route to 179, so that repair moved to the ECO as
well.

Timing is closed after routing by an ECO on the routed database. Each corner
is extracted by OpenRCX with the kit's own rules, max RC for the slow corner
and min RC for the fast one, and the kit's resistance per cut, as sign-off
extracts it. A single nominal extraction had read 126 ps more setup slack than
sign-off on the same routes, and the router's own extraction engine with the
kit's rules still read 177 ps more on one path and missed a slew violation
(run 13). Two repair rounds come first. Each repairs load and timing
from the last extraction, places only the new and resized cells, and routes
again the nets whose pins changed. The router is called again while
violations remain, because a route can stall on a few markers that a fresh
call clears, and extraction refuses a layout that still holds any. Each
later call first unroutes the nets that the markers name and routes with a
seed of its own, since a call from the same state repeats the same search. The
router runs without a wall-clock limit: its passes repeat exactly, but a
limit cut the first route where the machine's load put it, and the ECO's
final setup then moved by up to 54 ps between builds of one routed database
(run 23). The repair keeps a margin of 10% on every slew and load limit and
repairs setup with a margin of 0.1 ns, and from run 22 it also repairs the
load, slew and hold that global route leaves.

Buffers that the repair adds in the crowded middle read channel come out on
long detours (a 340 um connection routed 2.7 mm), so two last rounds only
size up. Each swaps the driver of a net that is still over a limit for the
largest usable cell of its family, and routes a net again when its driver
can't grow. A clock leaf whose register pins pass 0.22 ns at the slow
corner (about 135 ps at the typical corner, where sign-off holds them to
150 ps) is split instead: a copy of the leaf buffer on the same parent net
takes the farther half of its sinks, so the tree gains no level. In run 16
the repair rounds left 45 slew and 17 load misses and one leaf over the
limit, and one sizing round left none.

A last stage after the ECO, ``flow/eco_fix.tcl``, mirrors in place each
cell that ``flow/layout_fixes.tcl`` lists (``ECO_FIX_MIRRORED_CELLS``,
empty in the settings) and routes its nets again. Release 1.7 mirrors the
spare flop ``spare_east_55_dffr1_0``. It mends markers of the kit's deck that
the router does not see, such as an mcon that the router puts beside a cell's
own and that the deck reads as one contact over 0.17 um (``ct.1_b``).
Mirrored, such a cell takes the route on its met1 pin shape.

ECO provisions
--------------

The block carries spare cells, so that a change of function can be made by a
metal-only ECO on the base layers of a release. Each cluster holds the cells
below, chosen for the fixes this design would most likely need: a missing or
wrong term in control logic, a register bit in any of the three clock
domains, an inverted sense, a changed reset value and a net that needs a new
buffer.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 50

   * - Kind
     - Cell
     - Count
     - Use
   * - ``dffr0``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 1
     - Register bit that resets to 0
   * - ``dffr1``
     - ``sky130_fd_sc_hd__sdfstp_1``
     - 1
     - Register bit that resets to 1
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2
     - Added or removed term
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_1``
     - 1
     - Added or removed term
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_2``
     - 2
     - Inverted sense
   * - ``aoi21``
     - ``sky130_fd_sc_hd__a21oi_1``
     - 1
     - And-or term
   * - ``oai21``
     - ``sky130_fd_sc_hd__o21ai_1``
     - 1
     - Or-and term
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_1``
     - 1
     - Select or hold
   * - ``xor2``
     - ``sky130_fd_sc_hd__xor2_1``
     - 1
     - Parity, compare or a switched sense
   * - ``buf2``, ``buf8``
     - ``sky130_fd_sc_hd__buf_2``, ``sky130_fd_sc_hd__buf_8``
     - 1 each
     - Rebuffered or lengthened net
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 1
     - Constant for a changed reset value or a removed term

Each cluster also has its own ``conb_1`` (``_hold``) that holds every spare
input low and the active-low ``RESET_B`` and ``SET_B`` pins high. Spare
outputs are left open. The spare flops have their clock, reset, scan enable
and scan input tied as well, so they are neither on the clock tree nor in a
scan chain, and the tree and the chains are built exactly as they would be
without them. A spare that an ECO takes as a register must be clocked from a
nearby leaf and stitched into a chain by metal. Spares and their tie nets are
held from repair.

A spare is named ``spare_REGION_NN_KIND_I`` (for example
``spare_west_07_nand2_1``), so that a patch script can find it by region and
kind. The regions follow the macro columns and their 10 um halos. The north
band lies above the highest macro row and holds the register port. Below it,
``west`` lies west of the west column and holds the receivers and their
FIFOs, ``writers`` is the west column with its channels (the stream writers
and the crossbar), ``channel`` is the center channel with the pool manager
and the bank mux, and ``east`` is the east column with all east of it (the
scheduler, the pool reader and the packetizer).

Reach
~~~~~

A patch net must stay within what the weakest spare output can drive at the
slow corner. ``a21oi_1`` may load 44.9 fF there, or 40.4 fF with the ECO's
10% in hand. Less one input pin, 36 fF remain, which is 175 um of met1 or
met2 at 0.21 fF/um. A patch route runs about 1.2 times its Manhattan span,
so every logic cell must lie within 150 um (Manhattan, between cell centres)
of a spare of each kind.

The clusters stand on every other point of a 120 um grid, like the black
squares of a chessboard. A cluster then covers a diamond of 120 um radius,
and the diamonds tile the core, which leaves 30 um for legalization. A point
that falls on a macro, its halo or a fence moves to the nearest free point,
and a point within 25 um of a region's edge moves inward. Clusters also go
where the placement has no logic yet, because repair, the clock tree and the
port buffers add cells after this stage. Where moved points leave holes, the
flow adds clusters until every free point of a 25 um grid lies within 120 um
of one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Clusters
     - 238 (229 on the lattice, 9 in its holes, run 37)
   * - By region
     - west 64, writers 27, channel 30, east 97, north 20
   * - Cells
     - 3,570 (15 in each cluster, the tie cell included)
   * - Area
     - 33,650 um2, 5.1% of the other standard cells at placement and 4.6%
       of the final cell area (run 39)
   * - Farthest logic cell
     - 146.9 um from a ``buf8`` on the final layout (run 39)
   * - Reach
     - 150 um

The count follows from the reach and the core, so this share is the cost
of a 150 um reach everywhere in the block. ``make spares-report`` lists each
cluster's place and cells and, for each kind, the logic cell farthest from a
spare of that kind. It fails on a spare connected to logic or with an output
on a net, on a spare outside its region, on a floating input, on a cluster
that lacks a kind or its tie cell, and on a logic cell beyond the reach.
``make signoff`` runs it on the final layout, and CI on the detailed
placement.

Spares taken
~~~~~~~~~~~~

Release 1.6 took 12 ``dffr1`` spares in the west region for the receivers'
new reset values (three in each receiver), and no spare of another kind.
Each taken spare carries the register's name, and the register cell it
replaced stays in place as ``retired_<register>`` with its output open. With
``--taken`` the spare report checks the taken spares against release 1.5's
places and lists a logic cell beyond the reach of the remaining spares as a
finding rather than a fault. After release 1.6 the farthest logic cell from
a remaining ``dffr1`` lies 353.3 um away, in the receivers' corner of the
west region, so a later reset-to-1 register there would be built from a
``dffr0`` and two inverters, whose scan bit then shifts inverted. Every other
kind keeps its 150 um reach.

Hand-off views
--------------

``make views`` writes the views below from the final database. It never
rebuilds the layout, and it fails if an input is missing or a view is empty.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - LEF
     - Abstract with met1 to met4 obstructed. On met5 it shows only the
       supply straps, as pins, because the rest of met5 belongs to the chip.
   * - Liberty
     - One timing model for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``
   * - SPEF
     - Parasitics at each of the same corners
   * - Netlist
     - The routed netlist without fill, tap and end cap cells
   * - SDC
     - The constraints of modes ``func`` and ``shift``
   * - GDS
     - The flow's final GDS as signed off, with the cells and macros merged
       and the block's pins drawn in metal

The flow draws each pin shape of the block on its metal layer as well as on
the pin layer, because the routed wire can stop short of a pin's outer end
and a chip wire that meets the pin at the edge would be open. Sign-off's DRC
and LVS therefore run on the GDS that is handed off, and ``make views``
copies it unchanged.

Each corner's timing model is written in a session of its own, because a
model written with several corners loaded takes the slow clock-to-output for
all of them. The models are written from a copy of the SDC without the
``set_driving_cell`` lines that name the slow library, because a driving cell
is counted into every arc of the model.

Timing budgets
--------------

Stage margins
~~~~~~~~~~~~~

Setup slack at the slow corner, with scan flops, clock gates, derates and the
clock uncertainty included, must be at least 1.0 ns after detailed placement
and 0.5 ns after clock tree synthesis. The global route and the first detailed
route are only reported. Routing ends with a timing ECO, and from there the
slack must not be negative. The placement margin covers the skew that the
tree may add (up to 0.6 ns) and the detours of routing, and the flow stops
when detailed placement misses it.

The constraints derate cells and nets by 5% early and late, and the macros'
own delays by 10%, because the macros have only a typical view. A maximum
transition of 1.5 ns is set on the whole design. It replaces the 0.04 ns limit
on the macros' address and mask pins, which no cell of the kit meets and which
the macros' constraint tables do not depend on.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, because the
USB controller is built to the same insertion delay. Every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 16 14 20

   * - Ports
     - Clock
     - Period
     - Outside
     - Uncertainty
     - Left inside
   * - ``lane_*`` in
     - ``clk_rx``
     - 20 ns
     - 10 ns
     - 0.6 ns
     - 9.4 ns
   * - ``usb_*`` in and out
     - ``clk_core``
     - 12.5 ns
     - 5 ns
     - 0.375 ns
     - 7.125 ns
   * - ``reg_*`` in and out
     - ``clk_reg``
     - 40 ns
     - 18 ns
     - 1.2 ns
     - 20.8 ns
   * - All, mode ``shift``
     - each clock
     - 50 ns
     - 20 ns (40%)
     - 1.5 ns
     - 28.5 ns

The link is the tightest. ``usb_data``, ``usb_keep``, ``usb_ep``, ``usb_last``
and ``usb_valid`` come straight from the link output register. ``usb_ready``
only steers the output register, the skid buffer's pointers and the credit
count, about 50 flops in the east strip.

SRAM read path
~~~~~~~~~~~~~~

The macro launches read data after the falling edge of ``clk1``, and the read
registers capture it on the next rising edge, so the path from E1 to E2 has
half a period. Skew between ``clk1`` and the registers moves that edge.
Registers that clock ahead of ``clk1`` take from setup, and registers that
clock behind it take from hold, which has half a period of room on this path.
The table gives what each side leaves for skew at both corners.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item (ns)
     - ``ss_100C_1v60``
     - ``ff_n40C_1v95``
   * - Half period
     - 6.25
     - 6.25
   * - Setup uncertainty
     - -0.375
     - -0.375
   * - ``clk1`` fall to ``dout1``, slowest
     - -1.746
     - -0.582
   * - Read register setup
     - -1.196
     - -0.459
   * - Wire from ``dout1`` to the register
     - -0.1
     - -0.1
   * - Stage margin after the tree
     - -0.5
     - -0.5
   * - **Registers ahead of** ``clk1``
     - **2.333**
     - **4.234**
   * - Half period
     - 6.25
     - 6.25
   * - ``clk1`` fall to ``dout1``, fastest
     - 0.345
     - 0.345
   * - Read register hold (negative)
     - 0.328
     - 0.091
   * - Hold uncertainty
     - -0.05
     - -0.05
   * - Hold margin
     - -0.1
     - -0.1
   * - **Registers behind** ``clk1``
     - **6.773**
     - **6.536**

The macros have only a typical Liberty view. The slowest ``clk1`` to
``dout1`` delay is 0.529 ns at full load plus the constraints' 10% derate,
and the slow corner is assumed to triple it. The fastest is 0.383 ns at the
lightest load less 10%. The register figures are the worst of
``sedfxtp_1``, ``sedfxtp_2`` and ``sedfxtp_4``, the cells of the read
registers, in the kit's Liberty of each corner at clock and data slews up to
0.75 ns. The worst data slew at a read register after the tree is 0.68 ns.

The clock check takes the smallest figure of each side over the corners,
rounded down to 0.1 ns. Every read register must clock at most 2.3 ns ahead
of its macro's ``clk1`` and at most 6.5 ns behind it. The fences keep the
read registers within about 200 um of their pins.

Decisions from the protocol models
----------------------------------

The chunk protocol was checked in two Murphi models before its RTL was
written (*Chunk protocol models*). The models assume the decisions below, and
the pool manager and stream writers follow them. C1 to C6 are the hazards
that the models report when a decision is taken out (*Chunk protocol models*,
Counterexamples).

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - No.
     - Decision
     - Closes
   * - D1
     - The chunk fetched ahead is charged to the open line's stream and
       returned when the line ends, so an idle writer holds no chunk and a
       disabled stream can drain to zero.
     -
   * - D2
     - A writer commits or drops a line only after the crossbar has written
       every word of it.
     - C1
   * - D3
     - A refused request frees nothing by itself. The writer discards the
       rest of the packet, waits for its last write and then returns the
       line and the fetched-ahead chunk.
     - C2, C5
   * - D4
     - Of the writers that request in one cycle, a round-robin arbiter picks
       one, and only that one is checked. Losing arbitration never drops a
       line.
     -
   * - D5
     - The quota and free checks use the counts from the start of the cycle.
       A chunk released in a cycle can be granted from the next cycle on.
     - C4
   * - D6
     - The release port takes at most one chunk per cycle. A last read
       leaving E2 has priority. Drops, spares and disables share the other
       cycles by round robin.
     -
   * - D7
     - A payload can end between any two chunks. Each stream keeps its own
       read position, and its next payload continues from it.
     -
   * - D8
     - After a disable the open payload runs to ``usb_last`` and takes no new
       line. The disable completes once the payload has ended, no read of the
       stream is in E0 to E2 and the writer holds nothing.
     - C3, C6
   * - D9
     - An enable written while a disable completes takes effect when it
       completes. A disable written in that time cancels the pending enable.
     -
   * - D10
     - The free list hands out the lowest free chunk. The order is not part
       of the protocol.
     -

The RTL deviates from D3 in one point. A writer may start, commit and drop
further lines while its previous line is still being returned, because each
stream's returns form one chain that takes new chunks in front. Stalling the
writer for a whole return, up to one chunk per cycle, could overflow the
16-entry CDC FIFO.
The message model assumes one writer per stream and does not cover this case
(*Chunk protocol models*, What the models leave out). Run ``models`` of the
testbench repeats the models' scenarios T1 to T6 on the RTL, T3 among them,
which starts a line right behind a refused one.

Verification
------------

The testbench drives the lanes, the link and the register port and checks
every payload against a reference model. Every run checks the link handshake,
payload contents and order, header fields, the maximum payload size, the
header latency and the counters, and ends with a pool leak check. Each run is
selected by a plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - Stimulus
     - Result
   * - ``workload``
     - Four 720p30 cameras in phase, ten lines each
     - pass
   * - ``stagger``
     - Cameras a quarter line apart, a fast camera beside a slow one,
       link shares by quantum on pairs of streams and on all eight
     - pass
   * - ``errors``
     - Single and double header errors, CRC errors, unmatched, short and
       empty packets, bad sync bytes, two matching streams, a FIFO
       overflow on every receiver
     - pass
   * - ``samevc``
     - Four cameras on VC 0 and one DT with embedded data, skewed lanes
     - pass
   * - ``banks``
     - Writers in lockstep on the banks, ragged lines, payload sizes from
       16 to 4,092 bytes
     - pass
   * - ``backpressure``
     - Random ``usb_ready``, then ``usb_ready`` held low beyond the queues
     - pass
   * - ``registers``
     - Reset values, access types, counters, SOF count, 1,100 lines on
       every stream
     - pass
   * - ``resets``
     - Each reset alone in traffic, all three across a register transfer
     - pass
   * - ``corereset``
     - Core reset at each of the first 16 words of a payload, with two
       writers busy
     - pass
   * - ``disable``
     - Disable inside a payload with lines queued, then enable, on every
       stream
     - pass
   * - ``frames``
     - Empty frames, late frame ends, frame starts behind queued lines,
       empty frames beside a full queue on every stream
     - pass
   * - ``models``
     - T1 to T6 of the protocol models, quota, free list and queue limits
     - pass
   * - ``randomall``
     - Random start state, all three resets together at 400 ns, every
       register's reset value, then lines on all four receivers
     - pass
   * - ``randomcore``, ``randomrx``, ``randomreg``
     - Random start state, one reset alone at 400 ns after the other two
       domains were reset, the same checks and lines
     - pass
   * - ``rxsweep``
     - ``rst_rx_n`` at 81 offsets across one line's receive FIFO transfer,
       three lines after each reset
     - pass
   * - ``coresweep``
     - The same sweep with ``rst_core_n``
     - pass
   * - ``firstcycle``
     - A burst, a register access and a SOF pulse in the first cycle that
       each reset allows, a payload on the link across each reset
     - pass
   * - ``saturate``
     - 65,588 header errors on every receiver at the shortest spacing,
       ``RX_PACKETS`` and ``RX_ECC`` held at 0xFFFF, then cleared by writes
     - pass
   * - ``regreset``
     - ``rst_core_n`` at 6 to 25 ``clk_core`` cycles into a write and then
       a read of ``SCRATCH``, at phases drawn from the seed. An access not
       acknowledged at the pin when the reset fell must be acknowledged only
       after the release, within 16 ``clk_reg`` cycles of it, and take
       effect again
     - pass
   * - ``dropline``
     - A line with a CRC error, then lines of 4 and 2,048 bytes at the
       shortest gap: on one stream whose quota is the whole pool, on four
       cameras in step with a quarter each, and with a second dropped line
       right behind the first. No FIFO may overflow
     - pass

The testbench and its runs are locked as they stood at release 1.0, so
``regreset`` and ``dropline`` stand in the extra testbench
(``tests/extra/``), the locked one with its module and runs file renamed.
The results are from the simulator at seed 1 at ``POOL_CHUNKS`` 32, and
every run gives the same at 128 (``make sim-pool128``). The runs from ``randomall`` on also pass in
Verilator, and the random-start runs at seeds 1, 2 and 3 in both simulators.
The reference model follows each stream's four queue entries from the ports.
It lets empty frames merge only beside a queue that is surely full, and checks
the merged payload's FID and PTS (with a PTS above bit 15). A copy of the
model with a five-entry queue fails ``frames`` and ``backpressure``.

Each behaviour that the block holds once a stream or once a receiver is
checked on every copy, because a check on one copy left the others' faults
alive. A receive FIFO can't overflow in legal traffic, so the ``errors`` run
stops ``clk_core`` for about 3 us while each receiver sends one 400-byte
line. It then expects exactly one overflow in bits 31:16 of
``RX_UNMATCHED``, one ``RX_CRC`` and one ``STREAM_DROPS`` on each receiver,
the ERR bit in the stream's next header, and normal lines afterwards.

The header lag is checked exactly. The packetizer carries the source time
sampled at the grant into the header, so the bench reads the grant cycle from
it and requires the first header word on the link within six cycles.

The figures below are from run 16, the whole sign-off of the final layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Limit
   * - ``link_load_permille``
     - 723
     - 723 expected
   * - ``bench_link_permille``
     - 999
     - at least 995
   * - Header lag after its grant
     - 4 cycles
     - 6 cycles
   * - Line coverage
     - 99.3%
     -
   * - Branch coverage
     - 98.3%
     -
   * - Mutants caught, all
     - 96.7% (29 of 30)
     - at least 85%
   * - Mutants caught, control logic
     - 100% (20 of 20)
     -
   * - Static IR drop
     - 0.19% (3.4 mV)
     - 3%
   * - Power
     - 125.5 mW, 75.5 mW in the macros
     -

The one surviving mutant clocks receiver 3's overflow counter gate on the
wrong edge, which the ports can't show (run 12). The IR drop is fed over
every met5 strap pin, as the chip's grid will feed the block, so a feed at
fewer points reads higher. The power is about 25% above the 100 mW of the grid
estimate, which scales the first-order strap drop to about 30 mV, still
inside the 48 mV budget.

Some behaviour is not observable at the ports or does not fit a run. Counter
saturation at 0xFFFF needs 65,535 events, so only ``saturate`` reaches it, on
``RX_PACKETS`` and both halves of ``RX_ECC``. The other counters reach bit 10
and are copies of the same counter module. A counter's clock gate that steps
on the wrong edge moves the count by less than a cycle, which the ports can't
tell apart (run 12, mutant 3), because the interface gives no cycle-exact
latency to the counters.

Several limits are checked loosely. The fill check allows 23 cycles (17 of
receive latency and 6), measured from the end of the line on the lanes, not
from the cycle in which the line becomes
visible. The testbench does not record the highest FIFO fill, and it fails
only on a counted overflow. The bench also contains an ``xcheck`` run for
unknown control outputs, which ``make signoff`` runs beside the sign-off
command.

Equivalence of the synthesized netlist with the RTL is proved with registers
free, not paired one to one. The reference's unknowns count as don't-care,
which covers the packetizer's read of a five-entry skid buffer with a 3-bit
pointer. The stitched netlist is proved equal to the synthesized one with
registers paired by name, where each copy of a clock gate powers up as its
original, because the copies have no partner among the RTL's registers.
``scan_en`` and ``scan_mode`` are held at 0 in both, so scan
shift and test mode are not compared. Glitches on clocks and resets and the
clock domain crossings are not checked, and the macros are compared at their
pins. The crossings rest on the synchronizer structure above, on the reset
runs of the testbench and on sign-off's crossing check. The scan shift
simulation (``make scan-shift``) covers the chains instead. It shifts a
pseudo-random pattern through each of the 16 chains and requires it back after
exactly the chain's length, and three broken copies of the netlist must fail.

Reset runs
~~~~~~~~~~

The runs ``randomall``, ``randomcore``, ``randomrx`` and ``randomreg`` start
every flop and every SRAM word of the block at a value drawn from a seed.
``make sim-random`` runs each of them at seeds 1, 2 and 3 in both simulators,
and the simulators' options for the drawing are kept in the make include in
``tools/``. A run fails if the link and register outputs are unknown or all
zero before the first reset, because then no start state was drawn.

The reset pins stay high for the first 200 ns. A synchronized reset that starts
low would fall with no edge in simulation, and the flops behind closed clock
gates would keep their random values, which silicon clears by the level. The
block runs from its random state in that time, and nothing is checked. The RTL
assertions are switched off until the reset under test is asserted, because
the core's synchronized reset can start high and then holds off no assertion.
With the assertions on from time zero, ``chunks_conserved`` fails at the first
``clk_core`` edge at one seed although it has a reset condition, and
``release_was_held`` did so at another before it had one.

A reset alone clears only its own domain and the other domains' sides of the
crossings (Reset length). A domain that starts random and is never reset can
hold any state, and no run could tell a fault from it. The runs for a reset
alone therefore assume that the other two domains were reset before the reset
under test. Their resets fall at 200 ns and rise 400 ns later, in the instant
in which the reset under test falls, and the reset under test then lasts the
minimum of 400 ns. The domain under test runs from its random state until its
reset falls, while the other domains are held in reset, so none of its state
crosses. ``randomall`` asserts all three resets together at 200 ns for
400 ns.

The check is the one that Reset length promises for the minimum length. After
the last reset ends, every register except ``STC`` reads its reset value, the
pool holds every chunk free, every stream is idle, and lines with frame
markers on all four receivers arrive as the reference model expects. The other
domains see the reset under test only after their own release, so the 400 ns
must also cover that release. For a core reset seen by the register port this
takes at most three ``clk_reg`` cycles of release, three to see the level and
one to clear, 280 ns.

``rxsweep`` and ``coresweep`` assert ``rst_rx_n`` and ``rst_core_n`` across the
transfer of one line through a receive FIFO. Receiver 0 sends an 8-byte line,
whose entries cross at about these times after the line's first word on the
lanes:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Time
   * - HEADER entry written on ``clk_rx``
     - 99 ns
   * - Write pointer seen on the read side
     - 134 ns
   * - HEADER entry popped by the stream writer
     - 159 ns
   * - END entry written
     - 179 ns
   * - Read pointer of the HEADER entry seen on the write side
     - 199 ns
   * - END entry popped
     - 234 ns
   * - Read pointer of the END entry seen on the write side
     - 279 ns

Each run asserts its reset for 400 ns at 81 offsets from 80 ns to 280 ns, 2.5 ns
apart, so every ``clk_rx`` cycle of that window is hit 8 times and every
``clk_core`` cycle 5 times, each at another phase. After each reset, three
lines on receivers 0 and 1 must arrive whole, the counters must match the
model and the pool must be whole. The swept line itself arrives only when the
writer popped its END entry before the reset reached the core, which
``rxsweep`` shows for the last 30 of the 81 offsets. After a core reset it
never arrives, because the reset clears its stream.

``firstcycle`` releases each reset pin 2 ns after an edge of the clock that the
access uses and counts the edges from there. The table gives the access that
each run makes after each reset. A payload on the link across a reset alone
must arrive whole, and the register port and the link monitors also check that
``reg_ack`` stays low during ``rst_reg_n`` and ``usb_valid`` during
``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Register access
     - Lane burst
     - Link
   * - ``rst_reg_n``
     - A read and a write raised for the fourth ``clk_reg`` edge
       (``firstcycle``), a read after a reset inside a request
       (``resets``)
     - A line in the first ``clk_rx`` cycle (``firstcycle``)
     - A payload across the reset (``firstcycle``)
   * - ``rst_rx_n``
     - A write in the first ``clk_reg`` cycle (``firstcycle``)
     - A line whose first word is sampled at the fourth ``clk_rx`` edge
       (``firstcycle``)
     - A payload across the reset (``firstcycle``)
   * - ``rst_core_n``
     - A write in the first ``clk_reg`` cycle (``firstcycle``), a read held
       over the reset (``resets``)
     - A short packet sampled at the sixth ``clk_rx`` edge, at five phases of
       ``clk_core`` (``firstcycle``)
     - ``usb_ready`` and a ``usb_sof`` pulse at the fourth ``clk_core`` edge,
       then a payload with that SOF count (``firstcycle``), ``usb_sof`` in
       the second and fifth cycles (``registers``)

``saturate`` sends short packets with header errors at the shortest legal
spacing, a two-word burst and four idle cycles, which is one count per 120 ns
on each receiver. Receivers 0 and 2 send uncorrectable headers and receivers 1
and 3 single-bit errors, each after ten of the other kind, so that both halves
of ``RX_ECC`` hold a count. The run reads ``RX_PACKETS`` and ``RX_ECC`` against
the model after 65,530 errors, after 65,535, where the saturated halves read
0xFFFF, and after 40 more, where they still do. A write to each register then
clears both halves to zero, and three more errors count from there.
