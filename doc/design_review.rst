Skien-CSIAGG design review
==========================

Each row below is a case that failed in the plan when concrete traffic was
worked through it or its budgets were recomputed. Rows R1 to R13 concern the
plan alone, and rows S1 to S5 the plan together with the interface. The fix
column gives the design as built, and the last column names the testbench
runs (``+test=NAME``), the checks that run in every run, and the flow checks
that cover the row. The bench checks the link handshake, payload contents,
header fields, payload size and the pool after every run, so these checks are
named only where a row rests on them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With one payload per chunk, four 720p30 cameras need 900,000 payloads
       a second, while an isochronous endpoint takes one header per service
       interval. The header overhead also changed the link load with
       ``POOL_CHUNKS`` (737, 754 and 788 per mille at 32, 64 and 128).
     - A payload runs up to the stream's maximum payload size and spans
       chunks and lines. It ends at that size, before a frame boundary,
       after a line whose length is not a multiple of four, or after the
       last line that was queued one cycle after its header was granted.
     - ``banks`` (ragged lines, maximum sizes from 16 to 4,092 bytes),
       ``workload`` (``link_load_permille`` 723). Both pass at
       ``POOL_CHUNKS`` 32, 64 and 128, run from a copy of the package.
   * - R2
     - high
     - With lookup on VC and DT only, four identical sensors on VC 0 and
       DT 0x1E all matched one stream and interleaved. Frame start and end
       matched no image stream, so FID never toggled.
     - Streams match on receiver, VC and DT, one receiver per stream. Frame
       markers match on receiver and VC and apply to every enabled stream
       there.
     - ``samevc`` (four cameras on VC 0 and one DT, with embedded data),
       ``errors`` (two streams that match one packet, the lower wins)
   * - R3
     - medium
     - ``link_permille`` counted the fill cycles at every restart of the
       link. Cameras a quarter period apart gave 991 with no real bubble.
     - Count over busy periods, from first word to last. The fill latency
       is bounded separately.
     - ``workload`` (``link_permille`` 999), ``stagger`` (busy periods of
       cameras a quarter line apart, at least 995). The fill check in every
       run allows 23 cycles from the line's end on the lanes (17 of receive
       latency and 6), and ``workload`` reports 21.
   * - R4
     - high
     - The read table left out the macro's own input register. Grant to
       ``usb_data`` took seven edges, over the limit of six, and credits
       sized for six gave about 857 per mille.
     - The read pipeline is counted by register edges E0 to E4, the address
       comes from per-stream read positions at the grant edge, and six
       credits cover the whole loop.
     - ``workload`` (``link_permille`` 999). The header lag check in every
       run reads the grant cycle from the header's source time and requires
       the first header word on the link within six cycles. The lag is 4
       cycles. Placed timing of the address broadcast is covered by the stage margin
       check after detailed placement.
   * - R5
     - high
     - A reset of one domain cleared the other domain's side of a crossing
       asynchronously while that side ran, so flops took mixed old and new
       values (a chunk granted but never linked, a half-written quota,
       ``reg_ack`` changing mid-cycle).
     - A foreign reset enters through a synchronizer on the local clock and
       acts as a synchronous clear and an orderly abort.
     - ``resets`` (receive reset mid-line, register reset at eight phases
       of a write, core reset with a read in flight, all three resets at
       twelve phases), ``corereset``, with the pool leak check after each.
       The phases are swept at one seed, not drawn at random.
   * - R6
     - high
     - A core reset in the middle of a payload cut it without ``usb_last``.
       The controller, not in reset, appended the next payload and put a
       header inside picture data.
     - ``rst_core_n`` is also the controller's link reset, and the link
       output changes only at clock edges.
     - ``corereset`` (core reset at each of the first 16 words of a
       payload, header words included). Every run checks that ``usb_valid``
       is low from the first core edge in reset.
   * - R7
     - high
     - An rx reset during a 10-chunk line left the writer's line open. Seven
       chunks leaked while the camera was off, or a later good CRC committed
       a line 1,536 bytes too long.
     - Any FIFO clear aborts the writer, which drops the open line and its
       fetched-ahead chunk by the normal drop path. A line start while a line
       is open drops it too.
     - ``resets`` (receive reset mid-line), ``models`` T6 (receive reset at
       the first, second and third chunk of a line), the pool leak check,
       and the message model (*Chunk protocol models*)
   * - R8
     - high
     - With one ``usb_ready`` for all endpoints, a host that stopped reading
       one camera made the controller hold ready low, and all four streams
       filled their quotas and dropped every line.
     - The controller holds ready low only while its shared buffer is full.
       A stream is stopped by disabling it, which frees its queued lines
       under the read-collision rule.
     - ``disable``, ``models`` T4. The controller's rule is an integration
       requirement, and no run covers it.
   * - R9
     - medium
     - Frame markers took descriptor entries outside any quota. With ready
       low for a second they filled the table, then stalled a writer or were
       lost.
     - Frame starts and frame ends are flags on queued lines. A late frame
       end or an empty frame takes one of the stream's four queue entries,
       so the table cannot overflow. An empty frame that meets a full queue
       waits in a register beside it, and later empty frames merge into it
       with the FID and PTS of the last frame start.
     - ``frames`` (three empty frames beside a full queue) and
       ``backpressure`` (``usb_ready`` held low beyond the queues), with the
       merged payload's FID and PTS checked
   * - R10
     - medium
     - One clock leaf for a macro's ``clk1`` and its 32 read registers spans
       about 511 um and 170 fF and gives 185 ps of slew at the typical
       corner, over the 150 ps clock-pin limit.
     - One parent buffer per macro for ``clk1`` and its read registers,
       with leaves of 16 to 17 sinks.
     - Sign-off clocks (worst clock-pin slew 118 ps at the typical corner,
       passed in run 16) and ``scripts/clock_report.tcl``
   * - R11
     - medium
     - With ``scan_en`` held by case analysis in both modes, the scan enable
       tree across the die was never timed.
     - In ``shift`` only ``scan_mode`` is held, and ``scan_en`` is free.
     - Sign-off timing in mode ``shift`` (passed in run 16) and
       ``scripts/scan_shift`` (all 16 chains shift). Capture with
       ``scan_en`` low is not simulated.
   * - R12
     - low
     - The cell limit of 72,000 with sign-off's allowance lets 108,000 cells
       pass the size check.
     - None. The limit is twice the first estimate by design, because
       synthesis settings alone move the count by half. The planned size
       was corrected from 36,000 to 52,000 cells, the frozen netlist's
       51,915 rounded up (specification, Planned size), and every synthesis
       is compared with it.
     - ``make cells`` and the trial synthesis record (46,711 instances at
       32 chunks, 44,849 at the floorplan)
   * - R13
     - low
     - Insertion delay and skew are not among the sign-off limits.
     - None. Sign-off counts only registers in those figures, not the macro
       clock pins that the target covers. The project measures both over
       every flop and macro clock pin.
     - ``scripts/clock_report.tcl`` (``make check-clock``) measures over
       every flop and macro clock pin. Skew is 0.304 ns, and the insertion of
       4.513 ns (run 16) misses the 3.5 ns target, so the check fails and the
       row is open. Sign-off clocks passed in run 16 on its own register figures.
   * - S1
     - high
     - Disabling a stream in the middle of a payload dropped the rest of it,
       so the payload never got ``usb_last``.
     - On disable the stream takes no new line. An open payload runs to its
       ``usb_last``, and then the remaining lines are dropped and their
       chunks returned.
     - ``disable`` (disable at word 40 of a payload with lines queued),
       ``models`` T1 and T4
   * - S2
     - high
     - After a reset of one domain, the other domain could see the pointer
       or toggle jump back before the reset level arrived, and take it as a
       transfer of stale data.
     - Pointers and toggles pass three synchronizer stages, one more than
       the reset level, and the level blocks pops, writes and completion.
       Held address and data are flops without reset.
     - ``resets`` (all three resets at the minimum length across twelve
       phases of a register transfer, register reset at eight phases).
       A receive or core reset at every cycle of a FIFO transfer is not
       covered yet.
   * - S3
     - medium
     - It was unclear whether the maximum payload size includes the 12-byte
       header, so a payload could exceed the USB transfer size by 12 bytes.
     - It includes the header.
     - The payload size check in every run, ``banks`` (maximum sizes from
       16 to 4,092 bytes)
   * - S4
     - medium
     - It was unclear whether payloads of different endpoints may
       interleave on the link.
     - A payload's words are contiguous, and the scheduler changes stream
       only between payloads.
     - The endpoint check in every run, which fails when ``usb_ep`` changes
       inside a payload, and ``workload``
   * - S5
     - medium
     - A frame start that waited behind queued lines took its PTS when it
       was dequeued, so the new frame carried a late time. Applied at
       arrival instead, it gave the old frame's last payloads the new FID
       and PTS.
     - PTS is sampled one cycle after the writer takes the frame start and
       is stored with the queued flag. FID and PTS are loaded together when
       the first payload of the new frame is granted.
     - ``frames`` (frame starts behind queued lines with ``usb_ready`` low),
       with the FID and PTS checks of every run
