Skien-CSIAGG interface
======================

``csi_agg`` takes four two-lane CSI-2 receivers from the D-PHY front end and
sends their video to the USB device controller as UVC payloads. This page
describes everything that can be seen at its ports and through its registers.
You can verify the block from this page and the specification alone.

Ports
-----

Every input is timed against the clock named in the table. Bus bit 0 is the
least significant bit.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 80 MHz (12.5 ns). Also the USB controller's clock.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Also the link reset of the USB controller.
   * - ``clk_rx``
     - in
     - 
     - Receive clock of the D-PHY front end, 50 MHz (20 ns), shared by all lanes.
   * - ``rst_rx_n``
     - in
     - async
     - Receive reset, active low.
   * - ``clk_reg``
     - in
     - 
     - Register port clock, 25 MHz (40 ns).
   * - ``rst_reg_n``
     - in
     - async
     - Register port reset, active low.
   * - ``lane_data[127:0]``
     - in
     - ``clk_rx``
     - Lane L carries its 16-bit word in bits 16L+15 to 16L.
   * - ``lane_valid[7:0]``
     - in
     - ``clk_rx``
     - Lane L carries a word in this cycle.
   * - ``usb_data[31:0]``
     - out
     - ``clk_core``
     - Link word. The first byte of the word is in bits 7:0.
   * - ``usb_keep[3:0]``
     - out
     - ``clk_core``
     - Byte enables of the link word.
   * - ``usb_ep[3:0]``
     - out
     - ``clk_core``
     - Endpoint number of the payload that the word belongs to.
   * - ``usb_last``
     - out
     - ``clk_core``
     - Last word of a payload.
   * - ``usb_valid``
     - out
     - ``clk_core``
     - A word is offered.
   * - ``usb_ready``
     - in
     - ``clk_core``
     - The controller takes the offered word.
   * - ``usb_sof``
     - in
     - ``clk_core``
     - One-cycle pulse at each USB start of frame.
   * - ``reg_req``
     - in
     - ``clk_reg``
     - Request of the four-phase register handshake.
   * - ``reg_we``
     - in
     - ``clk_reg``
     - The request is a write.
   * - ``reg_addr[7:0]``
     - in
     - ``clk_reg``
     - Register address (one address per 32-bit register).
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - Write data.
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - Acknowledge of the four-phase handshake.
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Hold low in functional operation.
   * - ``scan_mode``
     - in
     - 
     - Test mode. Hold low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - 
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - 
     - Scan chain outputs. Low until the chains are stitched in the layout.

The three clocks are asynchronous to one another. Ports on the lanes are
placed on the west edge in lane order with lane 0 at the north end, the USB
link on the east edge, the register port on the north edge, and the core clock,
core reset and scan ports on the south edge.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset must stay asserted for at least 400 ns. That covers the
three clock cycles of the slowest clock (``clk_reg``, 40 ns) that each
synchronizer needs to pass it into every other domain, with margin.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when asserted alone
   * - ``rst_core_n``
     - Clears the whole core domain but the presentation time of each
       stream: the pool, the stream queues, the scheduler, the counters and
       all registers (configuration returns to its reset values).
       ``usb_valid`` falls at the next ``clk_core`` edge
       and stays low. A payload that was cut is discarded by the controller,
       which is reset by the same signal. The receive side of each CDC FIFO
       is cleared, and every receiver drops the packet in progress and waits
       for the next sync word. A register request that is in flight is held
       and completes once the core leaves reset. A write that had already
       taken effect before the reset is then applied a second time.
   * - ``rst_rx_n``
     - Clears the receivers and the write side of each CDC FIFO. Lane input is
       ignored until the reset ends. In the core domain each stream writer
       drops the line that it is writing and returns its chunks. Lines already
       committed and the link are not affected.
   * - ``rst_reg_n``
     - Clears the register port front end. ``reg_ack`` falls at once and a
       request in flight is abandoned. A write that had already reached the
       core domain is completed there, one that had not is lost. The core's
       registers keep their values.

No port accepts a transfer while the logic behind it is in reset: the lanes are
ignored during ``rst_rx_n``, ``usb_valid`` stays low during ``rst_core_n``, and
``reg_ack`` stays low during ``rst_reg_n``. After a reset ends, every port
accepts a transfer as soon as its synchronized release arrives. The release
takes three cycles of the port's clock through the reset synchronizer, so a
lane burst may start, a register request may be raised, and ``usb_valid`` may
rise from the fourth cycle after the reset pin rises. A burst or request that
starts in that first cycle is taken normally.

Lanes
-----

Receiver R (0 to 3) owns lanes 2R and 2R+1. Each lane delivers 16 bits a
``clk_rx`` cycle while its ``lane_valid`` bit is high. One burst carries one
packet. The bytes of a packet are distributed over the two lanes of its
receiver as CSI-2 does: packet byte k goes to lane 2R + (k mod 2), as that
lane's byte k/2 (integer division).

On each lane, the first valid word of a burst is the sync word. It carries the
sync byte 0xB8 in bits 7:0 and the lane's byte 0 in bits 15:8. After it, lane
byte j (j of 1 and up) lies in word (j+1)/2, in bits 7:0 for odd j and bits
15:8 for even j. Bytes after the end of the packet (the length follows from its
header) are ignored, as are trailing words. A word whose bits 7:0 are not 0xB8
at the start of a burst makes the receiver ignore the whole burst on that lane,
and the packet is lost.

The two lanes of a receiver may start their bursts up to 4 ``clk_rx`` cycles
apart (maximum lane skew). ``lane_valid`` stays high on each lane from its sync
word to its last word without gaps. Between two bursts, both lanes of the
receiver are low for at least 4 cycles. A burst on one lane alone is lost. If
it is one word long, a packet that starts less than five cycles after it is
lost too.

Packet format
~~~~~~~~~~~~~

Every packet starts with a 4-byte header: the data identifier (DI, with the
virtual channel VC in bits 7:6 and the data type DT in bits 5:0), the word
count WC (low byte first) and the ECC byte, whose bits 5:0 are the parity
P5 to P0 and bits 7:6 are 0. The parity covers the 24 bits D23 to D0, where
D7 to D0 is DI, D15 to D8 is WC's low byte and D23 to D16 is WC's high byte.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Parity
     - Data bits XORed
   * - P0
     - D0 D1 D2 D4 D5 D7 D10 D11 D13 D16 D20 D21 D22 D23
   * - P1
     - D0 D1 D3 D4 D6 D8 D10 D12 D14 D17 D20 D21 D22 D23
   * - P2
     - D0 D2 D3 D5 D6 D9 D11 D12 D15 D18 D20 D21 D22
   * - P3
     - D1 D2 D3 D7 D8 D9 D13 D14 D15 D19 D20 D21 D23
   * - P4
     - D4 D5 D6 D7 D8 D9 D16 D17 D18 D19 D20 D22 D23
   * - P5
     - D10 D11 D12 D13 D14 D15 D16 D17 D18 D19 D21 D22 D23

The receiver computes the syndrome (received parity XOR computed parity). A
zero syndrome passes. A syndrome equal to the column of one data bit, or with
a single bit set, is a single-bit error: the bit is corrected, the packet is
used, and the receiver's corrected count increments. Any other syndrome is an
uncorrectable error: the packet is discarded and the receiver's
uncorrectable count increments. Bits 7:6 of the ECC byte are not checked.

Data types 0x00 to 0x0F are short packets, whose WC field carries a value
and which have no payload. 0x00 is frame start and 0x01 is frame end. Other
short packets are received, counted and ignored. Data types 0x10 to 0x3F are
long packets: WC bytes of payload follow the header, then a CRC-16 of two
bytes, low byte first.

The CRC-16 covers the payload bytes only. It uses the polynomial
x^16 + x^12 + x^5 + 1, starts at 0xFFFF and shifts each byte in from its
least significant bit, with no final inversion. In the reflected form:
for every bit, take the feedback as (crc XOR bit) AND 1, shift crc right by
one, and XOR in 0x8408 when the feedback is 1. A long packet with WC = 0 is
received and its line is empty, so it is dropped as empty and counted as a
drop.

Stream matching
~~~~~~~~~~~~~~~

Each of the eight streams has a descriptor (``STREAM_CFG``) with an enable,
a receiver, a VC and a DT. A long packet goes to the enabled stream whose
receiver, VC and DT all equal its own. If more than one stream matches, the
lowest stream number wins. A long packet that matches no enabled stream is
dropped and counted in ``RX_UNMATCHED`` of its receiver.

Frame start and frame end match on receiver and VC alone, and apply to every
enabled stream of that receiver and VC (for example the video and the
embedded data of one camera). They are never dropped for lack of pool space.

The payload of a long packet that passes its CRC becomes a line of its
stream. A line is stored whole before any of it is sent.

USB link
--------

A word is transferred at a rising edge of ``clk_core`` where ``usb_valid`` and
``usb_ready`` are both high. Once ``usb_valid`` is high, it and
``usb_data``, ``usb_keep``, ``usb_ep`` and ``usb_last`` hold until the word is
transferred. ``usb_ready`` may fall in any cycle without loss of data.

The controller holds ``usb_ready`` low only while its shared input buffer is
full, never on behalf of a single endpoint. To stop sending a stream,
disable it.

A payload is a run of words from a header word to the word with ``usb_last``.
The words of one payload are contiguous on the link. Payloads of different
streams never interleave, and the scheduler changes stream only between
payloads. ``usb_ep`` holds the stream's endpoint number on every word of the
payload. ``usb_keep`` is 4'b1111 on every word except the last word of a
payload, where it is 4'b0001, 4'b0011, 4'b0111 or 4'b1111 for one to four
valid bytes.
While ``usb_valid`` is low, ``usb_data``, ``usb_keep``, ``usb_ep`` and
``usb_last`` are 0.

Payload header
~~~~~~~~~~~~~~

Every payload begins with a 12-byte header in its first three words.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Byte
     - Field
     - Value
   * - 0
     - HLE
     - 12
   * - 1
     - BFH
     - bit 0 FID, bit 1 EOF, bit 2 PTS = 1, bit 3 SCR = 1, bits 5:4 = 0,
       bit 6 ERR, bit 7 EOH = 1
   * - 2 to 5
     - PTS
     - Presentation time of the frame, low byte first
   * - 6 to 9
     - SCR STC
     - Source time counter when the header left the block, low byte first
   * - 10 to 11
     - SCR SOF
     - ``usb_sof`` count in bits 10:0, bits 15:11 = 0, low byte first

The source time counter is a 32-bit counter that counts ``clk_core`` cycles
from ``rst_core_n``. The value in byte 6 to 9 is its value in the cycle in
which the header's first word was granted. The SOF count is an 11-bit counter
that increments once for every cycle in which ``usb_sof`` is high, wrapping
from 2047 to 0, and is sampled in the same cycle.

Each stream keeps a frame ID bit (FID), 0 after reset. A frame start toggles
it. A second frame start with no line or frame end between replaces the first.
The presentation time is the source time counter's value in the cycle after
the stream writer takes the frame start from its receiver's CDC FIFO, which is
within the FIFO's latency of the packet's end on the lanes. It is stored with the
frame start flag, and the stream's FID and PTS change together when the
first payload of the new frame is sent. PTS is undefined until the stream's
first frame start after a reset. The ERR bit is set in a payload's
header when a line of the stream was dropped after the previous header of
that stream was sent.

Payload rules
~~~~~~~~~~~~~

``STREAM_MAXPAYLOAD`` is the maximum payload size in bytes, the 12 header
bytes included, so a payload carries at most that value minus 12 data bytes.
A payload holds the data of one stream in order. It may span chunks and
lines, and it ends at the first of:

- its maximum size,
- the end of the last line before a frame end or a frame start of the stream,
- the end of a line whose length is not a multiple of four bytes,
- the end of the last complete line that the stream has queued in the cycle
  after the payload's first header word is granted. Lines that become visible
  later go into the next payload.

Lines are not marked inside a payload. EOF is set in the header of the last
payload of a frame when the frame end has already been received when that
header is sent. If the frame end arrives later, it produces a payload of the
header alone with EOF set and the FID of the frame that ended. A frame start
followed by a frame end with no line between them (an empty frame) produces
one payload of the header alone, with the toggled FID and EOF set. A frame
end that follows another frame end without a frame start between them is
ignored.

Each empty frame, and each frame end that arrives after its frame's last
header was sent, takes one entry of its stream's queue as a header-only
payload, so with room in the queue every such frame gets a payload of its own.
A frame end that arrives while its frame's last line is still being sent stays
with that line, whose entry then holds the header-only payload.
An empty frame that finds the queue full waits beside it and enters the queue
ahead of any later line. Further empty frames that arrive while it waits
merge into it: FID toggles once for each frame start, one payload is sent with
the FID that is current when its header is granted, and its PTS is that of
the last frame start merged into it.

Throughput
~~~~~~~~~~

With ``usb_ready`` high, the block sends one word per cycle while any stream
has a complete line queued. Over busy periods, from a first word to the next
idle cycle, at least 995 words are sent per 1,000 cycles. From the cycle in
which a line becomes visible on an idle link, its first header word appears on
the link within six cycles. From the grant of a word to its appearance on
``usb_data`` takes at most six cycles.

Scheduling
~~~~~~~~~~

The scheduler serves the streams by deficit-weighted round robin. Each stream
has a quantum in bytes (``STREAM_QUANTUM``). When the scheduler visits a
stream that has a payload ready, it adds the quantum to the stream's deficit
and starts payloads of that stream while its deficit is positive. Every byte
sent (header included) is subtracted from the deficit. A stream whose queue is
empty has its deficit set to zero. The next stream is visited when the
deficit is zero or negative or the stream has nothing ready. A stream that is
always ready ends each visit with a deficit between zero and minus one
maximum payload, so over any R rounds it receives R times its quantum in link
bytes, to within one maximum payload. The error does not grow with the
length of the busy period. While queues fill and empty, the order of visits is
free within this bound.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the first ``clk_reg`` edge that samples
   ``reg_req`` low. The host may raise the next request in the cycle after
   ``reg_ack`` is seen low.

``reg_rdata`` is 0 while ``reg_ack`` is low, and after a write.
``reg_ack`` rises within 16 ``clk_reg`` cycles of ``reg_req`` while no reset
is asserted. A request held over a core reset completes within 16 ``clk_reg``
cycles of the release of ``rst_core_n``. A write takes effect in the core
domain before ``reg_ack`` rises.
An unused address reads 0 and ignores writes.

Register map
~~~~~~~~~~~~

Counters are 16 bits wide, stop at 0xFFFF and are cleared by any write to
their address. The interface gives no cycle-exact latency from the lanes or
the link to a counter, so you must read a counter only after its traffic has
settled. Unused bits read 0. Stream registers are at
0x40 + 8 x S + offset for stream S (0 to 7). Receiver registers are at
0x20 + 4 x R + offset for receiver R (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - 0x43534147
   * - 0x01
     - ``POOL``
     - RO
     - bits 7:0 free chunks, bits 15:8 chunks held by all streams (sampled in
       one cycle), bits 23:16 ``POOL_CHUNKS`` minus one
   * - 0x02
     - ``SOF``
     - RO
     - bits 10:0 SOF count
   * - 0x03
     - ``STC``
     - RO
     - source time counter
   * - 0x04
     - ``SCRATCH``
     - RW
     - 32 bits (0)
   * - 0x20 + 4R
     - ``RX_PACKETS``
     - RC
     - packets received with a usable header
   * - 0x21 + 4R
     - ``RX_ECC``
     - RC
     - bits 15:0 corrected headers, bits 31:16 uncorrectable headers (each
       counter cleared by a write)
   * - 0x22 + 4R
     - ``RX_CRC``
     - RC
     - long packets with a CRC error, including those cut short on the lanes
       or by a CDC FIFO overflow
   * - 0x23 + 4R
     - ``RX_UNMATCHED``
     - RC
     - bits 15:0 long packets that matched no stream, bits 31:16 CDC FIFO
       overflows
   * - 0x40 + 8S
     - ``STREAM_CFG``
     - RW
     - bit 0 enable (0), bits 2:1 receiver (0), bits 4:3 VC (0),
       bits 10:5 DT (0), bits 14:11 endpoint (0)
   * - 0x41 + 8S
     - ``STREAM_QUOTA``
     - RW
     - bits 7:0 most chunks the stream may hold (0)
   * - 0x42 + 8S
     - ``STREAM_QUANTUM``
     - RW
     - bits 15:0 DWRR quantum in bytes (1024)
   * - 0x43 + 8S
     - ``STREAM_MAXPAYLOAD``
     - RW
     - maximum payload size in bytes, header included, a multiple of four:
       bits 11:2 hold the size divided by four and bits 1:0 read 0
       (0x400, 1,024 bytes). Values below 16 act as 16.
   * - 0x44 + 8S
     - ``STREAM_LINES``
     - RC
     - lines committed
   * - 0x45 + 8S
     - ``STREAM_DROPS``
     - RC
     - lines dropped, for any reason
   * - 0x46 + 8S
     - ``STREAM_PAYLOADS``
     - RC
     - payloads sent
   * - 0x47 + 8S
     - ``STREAM_STATUS``
     - RO
     - bits 7:0 chunks held, bits 10:8 lines queued, bit 11 FID,
       bit 12 payload open

A stream's queue holds four entries. Each complete line and each header-only
payload waiting to be sent takes one, so a header-only payload can make a later
line drop for lack of room. A line keeps its entry until its last word is
granted. Each line starts at a new chunk. The chunks that a stream holds are
those of its queued lines, the line being written and the one chunk that its
writer fetches ahead. A line of N chunks therefore needs a quota of N + 1
while it is being written. A line whose last chunk holds a single word may be
kept with a quota of N.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more writers address one bank in one cycle
     - One write per bank per cycle, round robin per bank. The others retry in
       the next cycle. No data is lost and every line keeps its order.
   * - A chunk request and a chunk return of one stream in one cycle
     - The quota check uses the count from before both. The request is
       granted only if that count is below the quota and the free list is not
       empty before the return.
   * - A chunk request while the free list is empty or the quota is reached
     - The line being written is dropped whole, its chunks (the fetched-ahead
       one too) return to the free list, and ``STREAM_DROPS`` increments.
   * - A line ends while its stream's queue holds four lines
     - The line is dropped and counted in ``STREAM_DROPS``.
   * - Two streams of one receiver commit, or two receivers commit, in one
       cycle
     - Each stream has its own queue. The order of lines in one stream is
       the order of their packets, since each stream has one receiver.
   * - A register write to a stream register while the stream carries
       traffic
     - ``STREAM_CFG`` receiver, VC and DT apply to packets whose header
       reaches the core after ``reg_ack`` rises. Quota applies to the next
       chunk request, quantum to the next visit of the scheduler, endpoint
       and maximum payload size to the next payload header granted.
   * - A stream is disabled with lines queued or a payload open
     - From the write on, the stream takes no new line and the line being
       written is dropped. An open payload runs to its ``usb_last``. Then
       the queued lines, the unsent rest of a partly sent line among them,
       are dropped and counted in ``STREAM_DROPS``. Their chunks return to
       the free list once no read of them is in flight. Frame flags still
       waiting are cleared. ``STREAM_STATUS`` reads zero lines and zero
       chunks when this is complete.
   * - A stream is enabled again
     - It starts with an empty queue and keeps its FID.
   * - A counter increments in the cycle in which it is cleared
     - The clear wins and the event is lost.
   * - The CDC FIFO of a receiver is full when a word arrives
     - Not possible in legal traffic. A receiver writes at most 0.625
       words per core cycle, and its writer takes a word in every cycle
       in which it wins its bank. Round robin lets a blocked writer wait at
       most three cycles, so the 16 entries never fill. If it happens, the
       packet's remaining words are discarded, the line is dropped, and
       ``RX_UNMATCHED`` bits 31:16 increment.
   * - A receiver sees a new sync word while its writer still holds an open
       line
     - Not possible, since every packet ends before the next sync. A line
       start while a line is open drops the open line.

Test mode
---------

With ``scan_mode`` high, the reset synchronizers pass the reset ports
straight through, the SRAM macros are deselected and every clock gate is
open while ``scan_en`` is high. With ``scan_en`` high, the scan flip-flops
shift from ``scan_in`` to ``scan_out``, one chain per bit, on the clock of
the chain's domain. Each chain stays in one clock domain. Scan patterns are
applied at 20 MHz on every clock port.
