Skien-CSIAGG specification
==========================

``csi_agg`` collects the video of four two-lane CSI-2 cameras and sends it to
the USB device controller as UVC payloads. It is one flat block on sky130hd
with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and a core clock of
80 MHz, planned at about 36,000 instances. This document describes how the
block is built. What can be seen at its ports and registers is defined in
*Skien-CSIAGG interface*, which you should read first.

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
     - Free list, chunk chains, line descriptors, quotas, frame flags,
       disable drain
   * - ``sched_dwrr``
     - 1
     - core
     - Deficit-weighted round robin, one grant per cycle, link credits
   * - ``pool_reader``
     - 1
     - core
     - Precomputed read address of every stream, chain following, chunk
       release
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
     - Register port front end and four-phase crossing into the core
   * - ``reg_file``
     - 1
     - core
     - Configuration, counters and status read mux

Every macro, clock gate and synchronizer sits behind a wrapper, so that the
rest of the RTL instantiates no kit cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Wrapper
     - Contents
   * - ``sram_512x32``
     - The macro, with port 0 used only for writes and port 1 only for reads.
       ``scan_mode`` deselects both ports.
   * - ``clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1``. Its test enable is ``scan_en``, so
       every gate is open while the chains shift.
   * - ``sync_2ff``
     - A synchronizer of ``WIDTH`` bits with ``STAGES`` flops (2 by default).
   * - ``reset_sync``
     - Asserts at once and releases through two flops on the local clock.
       With ``scan_mode`` high the reset pin passes straight through.

Receiver
~~~~~~~~

``csi_rx`` captures both lanes every ``clk_rx`` cycle. Each lane waits for its
sync byte on its own, and the receiver starts the packet once both lanes have
found theirs, which absorbs the lane skew of up to four cycles. The header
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

A long packet always gives HEADER, then DATA once for every four bytes of WC
rounded up, then END. If the FIFO is full, the receiver discards the rest of
the packet's words and writes END with bit 1 set as soon as there is room, so
an END is never lost.

The FIFO holds 16 entries of 36 bits (kind, flag and data) and crosses with
Gray-coded pointers. Its storage flops have no reset and are written through a
clock gate. The core side reads storage only behind the synchronized write
pointer, so every entry it reads has been stable for at least two core
cycles.

The FIFO must never fill in legal traffic, because the lanes have no flow
control. A receiver writes at most one entry per ``clk_rx`` cycle, which is
0.625 entries per core cycle. The write pointer reaches the core after at most
four core cycles, and the read pointer reaches the receiver after at most four
``clk_rx`` cycles. In a steady flow this delay holds about six of the 16
entries, so the remaining ten cover 16 core cycles in which the writer pops
nothing. The crossbar's round robin lets a writer lose at most three cycles in
a row, so the FIFO has a wide margin. The testbench records each FIFO's
highest fill and fails on an overflow in legal traffic.

Stream writer
~~~~~~~~~~~~~

Each stream writer pops at most one entry per cycle. On a HEADER it looks up
the stream on receiver, VC and DT, and requests the line's first chunk. It
then writes each DATA word to the next word of the line, requests a new chunk
whenever one fills, and on END commits the line if the CRC is good, or drops
it. SHORT entries for frame start and frame end go to the pool manager as
frame flags for every enabled stream of that receiver and VC.

The writer knows the line's length from WC, so it fetches the next chunk
ahead only while the line continues beyond the current one. A line of N
chunks therefore needs a quota of N. A line is committed only after its last
word has been written into the macro, so that no read can overtake a write of
the same line.

A line that cannot get a chunk is dropped whole by the normal drop path. The
same path drops the open line when ``rx_rst_core`` rises, when a HEADER
arrives while a line is open, and when the stream is disabled.

Write crossbar
~~~~~~~~~~~~~~

Word W of a line goes to bank W mod 8, so each writer sweeps the banks in
turn. The crossbar grants one write per bank and cycle, by round robin among
the writers that address the bank. A writer that loses keeps its word and
tries again in the next cycle. The bank command (row, data and write enable)
is registered in the crossbar and drives the macro's port 0 without further
logic.

Pool manager
~~~~~~~~~~~~

The pool manager keeps the free list, the chain of chunks of every open and
queued line, each stream's queue of up to four line descriptors, the chunk
count of each stream and the frame flags. All of it is in flops. It grants
one chunk and takes back one chunk per cycle. The grant and the quota check
form a loop that cannot be pipelined, so the unit is placed as one group in
the center channel.

A frame start or frame end never takes a queue entry. It is stored as a flag
on the last queued line descriptor of the stream, or on the stream itself
while its queue is empty. The frame start also stores the source time
counter's value from the cycle in which it reached the core. The FID toggle
and this presentation time are loaded together when the first payload of the
new frame is granted, so lines of the old frame that were still queued keep
the old FID and PTS.

Scheduler
~~~~~~~~~

``sched_dwrr`` grants one word per cycle to the stream whose payload is in
progress, header words included. It chooses the next stream while the current
payload is still being granted, so a change of stream costs no cycle. It
grants only while it holds a link credit. The deficit update and the grant
are one single-cycle loop, so its state stays in one placement group in the
east strip.

The scheduler decides where a payload ends when it grants the last word of a
line. The payload continues into the next line only if that line is complete
at that cycle and no other rule of the interface ends the payload.

Pool reader and bank mux
~~~~~~~~~~~~~~~~~~~~~~~~

``pool_reader`` keeps the next read address of every stream ready, so that the
grant edge can load the address register of the granted stream without a
lookup. It follows each line's chain and releases a chunk to the pool manager
only after the chunk's last read has passed edge E2. ``bank_mux`` is a single
registered eight-to-one mux at mid height of the center channel.

Packetizer
~~~~~~~~~~

The packetizer builds the three header words from the stream's FID, EOF, ERR
and PTS and from the source time and SOF counters sampled in the cycle in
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
output register. The skid buffer behind it holds the words in flight when
``usb_ready`` falls. ``usb_ep`` is taken from the stream's configuration when
the header is granted and held for the whole payload.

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

``reg_file`` keeps every configuration field, the 16-bit saturating counters
and the status read mux. A counter that is written is cleared in that cycle,
and the event of that cycle is lost. Maximum payload sizes below four words
are raised to four words in ``reg_file``, so the rest of the design never
sees a smaller value.

Pool
----

The pool is 16 KiB, eight banks of 512 words of 32 bits. It is divided into
``POOL_CHUNKS`` chunks, 64 as planned. The chunk size follows as 16 KiB over
``POOL_CHUNKS``. Word W of chunk C lies in bank W mod 8 at row
C x (512 / ``POOL_CHUNKS``) + W / 8 (integer division). Every line starts at
word 0 of a new chunk.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``POOL_CHUNKS``
     - Chunk size
     - Rows per bank
     - Chunks for a 2,560-byte line
   * - 32
     - 512 bytes
     - 16
     - 5
   * - 64
     - 256 bytes
     - 8
     - 10
   * - 128
     - 128 bytes
     - 4
     - 20

You may set ``POOL_CHUNKS`` to 32 or 128 after the first synthesis to come
nearest the planned size. The link load does not change with it, because a
payload spans chunks.

Quotas
~~~~~~

A stream holds the chunks of its queued lines, of the line being written and
the one chunk that its writer has fetched ahead. A chunk request is granted
only if that count is below the stream's quota and the free list is not
empty, both taken from before any return in the same cycle. A request that is
refused drops the line.

A 720p YUV422 line of 2,560 bytes needs 10 chunks of 256 bytes. If you keep
the sum of the quotas at or below ``POOL_CHUNKS``, no stream can be starved by
another. Four cameras whose lines arrive together need 10 chunks each, because
every line has been read before the next line of its stream begins. A quota
of 16 each leaves room for one line and part of the next while the link is
held up.

Read-collision rule
~~~~~~~~~~~~~~~~~~~

A chunk goes back to the free list only after its last read has passed E2,
the read register beside the macro. A writer can then never write a row whose
read is still in flight, and the two ports of a macro never address the same
row in one cycle. Every path that frees chunks keeps this rule, drops and
disable included. A line is read only after it has been committed, so a read
never meets a write of the same chunk either.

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
       granted stream's precomputed row and a one-hot bank select, which
       drives ``csb1`` of each macro.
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

A word granted in cycle n is on ``usb_data`` in cycle n + 5. The interface
allows six cycles, so one register can still be added on the address
broadcast if placed timing needs it. Header words take a slot in the same
pipeline and are inserted at E4. A line that becomes visible on an idle link
in cycle v is granted in cycle v, so its first header word is on the link in
cycle v + 5.

Credits
~~~~~~~

The scheduler takes one credit for each grant at E0. A credit comes back in
the cycle after its word is transferred on the link. With ``usb_ready`` high,
a word granted in cycle n is transferred at the end of cycle n + 5, and its
credit can serve a grant in cycle n + 6. One credit thus serves one grant in
six cycles, and one word per cycle needs six credits. With the spare address
register the loop is seven cycles long and needs seven credits. The output
register and the skid buffer behind it together hold as many words as there
are credits, so ``usb_ready`` can fall in any cycle without loss.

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
start. The link then has 2,572 words to send, which takes 2,572 cycles, well
inside the line period. The pool holds at most four lines (40 chunks) in that
time.

The busy-period limit in the interface (995 per mille) allows at most 12 idle
cycles in such a busy period of 2,572 words, three per change of stream. The
design plans none, because the scheduler chooses the next stream while the
current payload is granted and the credits cover the whole loop. The workload
run prints both figures as ``FIGURE link_permille N`` and
``FIGURE link_load_permille N``, and the expected load is 723.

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
``reg_rst_core``, ``core_rst_reg``). That level acts only synchronously. It
clears the local side of the crossing and aborts work in progress through the
normal path. No foreign reset reaches a flop's asynchronous clear.

Crossings
~~~~~~~~~

Every signal that carries crossing state (FIFO Gray pointers, request and
acknowledge toggles) passes three synchronizer stages, one more than the reset
level. When a domain resets, its pointers and toggles return to zero at once,
and the other domain sees the reset level no later than it sees that change.
While the level is high the local side takes no new entry or request, so a
pointer or toggle that jumps back to zero is never taken as a transfer. Data
that crosses behind a handshake (FIFO storage, held address and write data,
held read data) sits in flops without reset, so a reset cannot change it
while the other side may still sample it.

No synchronizer sits behind a clock gate. The constraints bound every path
between two domains to the shorter of the two periods, without clock latency,
and leave it without a hold check.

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
     - 4 x 40 = 160 ns
   * - ``rst_rx_n``
     - Read side of each FIFO, and each writer's open line
     - ``clk_core``
     - 4 x 12.5 = 50 ns
   * - ``rst_reg_n``
     - Core side of the handshake
     - ``clk_core``
     - 4 x 12.5 = 50 ns

The longest is 160 ns, for a core reset seen by the register port. The
minimum of 400 ns in the interface covers it 2.5 times. It also covers the
shift mode, where every clock runs at 20 MHz and four periods take 200 ns.
The returned chunks of a dropped line need not be back before the reset ends,
because a new line of the same writer waits for its chunk like any other.

What each reset does at the ports is given in the interface, Resets. Inside
the block, a reset alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Inside the block
   * - ``rst_core_n``
     - Clears the whole core domain at once, the FIFOs' read sides and the
       core half of the register crossing included. ``core_rst_rx`` clears
       the FIFOs' write sides and makes each receiver wait for the next sync
       word. ``core_rst_reg`` holds a register request in ``reg_if`` until it
       falls, and the request is then sent again.
   * - ``rst_rx_n``
     - Clears the receivers and the FIFOs' write sides at once.
       ``rx_rst_core`` clears the read sides, and each stream writer drops
       its open line with its fetched-ahead chunk by the normal drop path.
   * - ``rst_reg_n``
     - Clears ``reg_if``'s register side at once. ``reg_rst_core`` clears
       the core side of the handshake. A request that had already reached
       the core is completed there.

The pool stays consistent after every reset alone. The free chunks and the
chunks held by all streams add up to ``POOL_CHUNKS`` once the drop is done,
which the testbench checks after each reset.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. In ``shift`` every clock
port carries a 20 MHz test clock and ``scan_mode`` is high, so the reset
synchronizers are bypassed and the macros are deselected. ``scan_en`` is left
free in that mode, so its buffer tree and the 20 MHz capture paths are timed
too.

There are 16 chains, each with at most 1,000 flops, and every chain stays in
one clock domain. No lockup latch is needed. The flop count of each domain at
the first synthesis sets its share of the chains. The planned split is one
chain for ``clk_reg``, four for ``clk_rx`` (one per receiver) and eleven for
``clk_core``. No chain ends on the first stage of a synchronizer.

Floorplan
---------

Core size
~~~~~~~~~

Utilization counts standard cells, taps and macros over the core area. Each
macro is 683.1 x 416.54 um, 0.2845 mm2, so the eight take 2.276 mm2. With
about 0.43 mm2 of cells (36,000 instances), 45% gives a core of

  (0.43 + 2.276) mm2 / 0.45 = 6.01 mm2,

and at 1.4:1 a height of the square root of 6.01 / 1.4 mm2, 2,072 um, and a
width of 2,901 um. In rows and sites of sky130hd that is 761 rows of 2.72 um
and 6,304 sites of 0.46 um, 2,069.92 x 2,899.84 um. You recompute it from the
cell area of the first synthesis, scan flops included. It is fixed at RTL
freeze.

The macro stack sets a lower limit. Four macros and the five strips and
channels below need 4 x 416.54 + 400 = 2,066 um of height, which at 1.4:1 is
a core of 5.98 mm2. If synthesis gives less than about 0.41 mm2 of cells, you
keep that height and accept a utilization below 45%, or narrow the channels.
Every 0.05 mm2 of cells above the estimate adds about 19 um of height and
27 um of width.

Macros
~~~~~~

The macros stand in two columns of four. In R0, port 0 (write) has its data
pins on the macro's south edge, and port 1 (read) has ``dout1`` and ``clk1``
on its north edge. The read address and ``csb1`` sit at the east end of the
macro, which faces the center channel in the west column and the east strip in
the east column. From south to north each column is MX, R0, MX, R0. The write ports
of the first and second macros then face each other across a write channel,
as do those of the third and fourth. The read ports face the south strip, the
middle read channel and the north strip.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Space
     - Size
     - Reason
   * - West strip
     - about 660 um
     - Receivers, FIFOs, writers and crossbar arbitration
   * - Center channel
     - 250 um
     - Bank mux, pool manager, clock trunk, read data from both columns
   * - East strip
     - about 624 um
     - Scheduler, pool reader, packetizer, register file
   * - Write channels
     - 110 um
     - Bank commands of the four facing macros
   * - Read channel and strips
     - 60 um
     - Read registers and the read data to the center

Across the width, 2,900 - 2 x 683.1 - 250 = 1,284 um is left for the two
strips. The west strip gets a little more, because it holds the four
receivers with their FIFOs and the crossbar.

A write channel carries the bank commands of the four macros that face it,
about 45 signals each, so up to 180 wires run along it at its west end. At
the met3 pitch of 0.68 um, 110 um gives 161 horizontal tracks, and met1
between the cells takes the rest. The write channels are the most congested
part of the block, so logic is kept out of them by soft blockages and only
buffers and repair cells are placed there.

A read channel carries the read data of four macros to the center, 128 wires,
which fit in 60 um on met3 and met1 together. Its placement density is
limited, so the read registers stay beside their ``dout1`` pins.

Each macro's upper edge lies 0.8 um above a multiple of 6.9 um, which the
floorplan reaches by moving each macro by less than 6.9 um. Macros keep a
halo of 10 um free of cells.

Regions and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West strip
     - Lane capture and receivers in lane order, receiver 0 at the north,
       the CDC FIFOs, stream writers, and crossbar arbitration with its bank
       command registers at the west ends of the write channels
   * - Write channels
     - Bank command wiring and the macros' write pins
   * - Read strips and channel
     - Read registers beside each macro's ``dout1`` pins
   * - Center channel
     - Bank mux at mid height, pool manager, clock trunk
   * - East strip
     - Scheduler, pool reader, packetizer, link output, with the register
       file to the north of them
   * - North edge
     - Register port pins and ``reg_if``

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Ports
   * - West
     - 138
     - ``lane_data``, ``lane_valid`` in lane order with lane 0 at the north,
       ``clk_rx`` and ``rst_rx_n`` between receivers 1 and 2
   * - East
     - 44
     - ``usb_*``
   * - North
     - 77
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
   * - South
     - 36
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``

The west edge is the fullest, at one pin per 15 um, far below what met3 pins
allow.

Power grid
----------

Signals route on met1 to met4. The grid uses the met1 rails of the rows, met4
straps in the strips and channels, and met5 straps across the whole block,
over the macros too, where they meet each macro's met4 ring. The block's met5
straps are its supply pins (``vccd1`` and ``vssd1``). The rest of met5 belongs
to the chip, so the block places no other shape there.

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
     - 17 mV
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
logic, 100 mW or 62 mA over a core of about 6 mm2, a mean current density J
of about 10.3 nA/um2.

The worst case is a chip that feeds the met5 straps only at the block's east
and west edges. A strap of width w and same-net pitch Q across the core width
L then carries a uniform load and drops J x Q x (Rs / w) x L\ :sup:`2` / 8 at
its middle, with Rs = 0.0285 ohm per square for met5. For Q = 180 um,
w = 3.2 um and L = 2,900 um this is 17 mV, which leaves more than twice that
for regions denser than the mean. Sign-off feeds the block along its met5
straps and will report much less, but the edge-fed case is the one that sizes
the straps. The met4 straps span 180 um between met5
straps and the met1 rails 120 um between met4 straps, so their drops are too
small to matter. With a pitch of 180 um at least two straps of each net cross
every macro, and each macro takes its 2.8 mA through the via4 arrays where
they meet its ring.

The chip's grid adds its own drop ahead of the block's pins. The two add up,
so the chip's budget must allow for the block's 3% (*Skien-CSIAGG integration
notes*, Power).

Clock tree
----------

The core clock enters at the south edge and runs as a trunk up the center
channel, with branches west and east at the heights of the strips and
channels. Insertion delay must be at most 3.5 ns and skew within 0.6 ns at the
slow corner, over every flop and every macro clock pin (``clk0`` and
``clk1``). Hold is met at the fast corner.

The farthest sinks lie at the north corners, about 2,070 um up and 1,450 um
across from the clock pin. A clock buffer driving about 300 um of met3 or met4
takes about 0.2 ns at the slow corner, so the trunk and branches take about
twelve stages, 2.4 ns, and two leaf levels bring the estimate to about 3 ns.

Each macro's ``clk1`` and its 32 read registers hang from one local parent
buffer. Sharing a buffer keeps the skew on the half-period read path small.
Below the parent, leaves of at most eight registers and about 130 um of wire
(about 40 fF) stay inside the 150 ps clock-pin slew limit at the typical
corner. A single leaf for all 33 pins would span about 511 um and 170 fF and
reach 185 ps. ``clk0`` joins the branch of its write channel.

Sign-off counts only registers in its latency and skew figures, so the
project's own script measures insertion and skew over the flops and the
macro clock pins, and fails ``make signoff`` when a limit is missed.

Timing budgets
--------------

Stage margins
~~~~~~~~~~~~~

Setup slack at the slow corner, with scan flops, clock gates, 5% OCV and the
clock uncertainty included, must be at least 1.0 ns after placement, 0.5 ns
after clock tree synthesis and never negative after routing. The placement
margin covers the skew that the tree may add (up to 0.6 ns) and the detours
of routing. The clock tree margin covers routing alone. The flow reports the
margin at every stage and stops when a stage misses it.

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
only steers the output register, the skid buffer's read side and the credit
count, about 50 flops in the east strip, which a small buffer tree reaches
well inside 7 ns.

SRAM read path
~~~~~~~~~~~~~~

The macro launches read data after the falling edge of ``clk1``, so the path
from E1 to E2 has half a period. The macros have only a typical Liberty view,
so the figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Half period
     - 6.25
   * - Setup uncertainty
     - -0.375
   * - ``clk1`` fall to ``dout1`` (0.529 typical at full load, plus 10%)
     - -0.58
   * - Read register setup at the slow corner
     - -0.3
   * - Skew between ``clk1`` and the read registers (one parent buffer)
     - -0.1
   * - Wire from ``dout1`` to the register (under 100 um)
     - -0.1
   * - Slack
     - 4.8

Even if the slow corner triples the macro's delay, the path keeps more than
3 ns. The read registers must nevertheless stay beside their pins, because a
register placed at the bank mux would add about 1 ns of wire for each
millimetre and leave the half period to chance.

The macros' address and mask pins carry a slew limit of 0.04 ns that no cell
meets. The constraints set a maximum transition on those pins instead and
list them as macro pins with a reason.

Decisions from the protocol models
----------------------------------
