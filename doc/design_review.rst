Skien-CSIAGG design review
==========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R13 come from the first review of the
plan, and rows S1 to S5 from a second review of the plan with the interface.
Every row below held, and the plan and the interface were changed as the
table says. The last column names the run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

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
     - A payload runs up to the stream's maximum payload size, spans chunks
       and lines, and ends at that size, before a frame boundary, or when no
       complete line is queued.
     - test=payload_sizes with ``POOL_CHUNKS`` 32, 64 and 128, test=workload
       (``link_load_permille``)
   * - R2
     - high
     - With lookup on VC and DT only, four identical sensors on VC 0 and
       DT 0x1E all matched one stream and interleaved. Frame start and end
       matched no image stream, so FID never toggled.
     - Streams match on receiver, VC and DT, one receiver per stream. Frame
       markers match on receiver and VC and apply to every enabled stream
       there.
     - test=same_vc_dt (four cameras on VC 0, DT 0x1E, with embedded data on
       DT 0x12)
   * - R3
     - medium
     - ``link_permille`` counted the fill cycles at every restart of the
       link. Cameras a quarter period apart gave 991 with no real bubble.
     - Count over busy periods, from first word to last. An assertion bounds
       the fill latency at six cycles.
     - test=workload, test=workload_staggered, fill-latency assertion
   * - R4
     - high
     - The read table left out the macro's own input register. Grant to
       ``usb_data`` took seven edges, over the limit of six, and credits
       sized for six gave about 857 per mille.
     - The read pipeline is counted by register edges E0 to E4, the address
       comes from per-stream precomputed addresses at the grant edge, and
       the credits cover the whole loop.
     - Latency assertion in every test, test=workload, placed timing of the
       address broadcast
   * - R5
     - high
     - A reset of one domain cleared the other domain's side of a crossing
       asynchronously while that side ran, so flops took mixed old and new
       values (a chunk granted but never linked, a half-written quota,
       ``reg_ack`` changing mid-cycle).
     - A foreign reset enters through a synchronizer on the local clock and
       acts as a synchronous clear and an orderly abort.
     - test=reset_each (each reset alone in mid-traffic at random phases,
       with the pool leak check), test=xcheck
   * - R6
     - high
     - A core reset in the middle of a payload cut it without ``usb_last``.
       The controller, not in reset, appended the next payload and put a
       header inside picture data.
     - ``rst_core_n`` is also the controller's link reset, and the link
       output changes only at clock edges.
     - test=core_reset_payload (core reset at every word of a payload,
       header words included)
   * - R7
     - high
     - An rx reset during a 10-chunk line left the writer's line open. Seven
       chunks leaked while the camera was off, or a later good CRC committed
       a line 1,536 bytes too long.
     - Any FIFO clear aborts the writer, which drops the open line and its
       fetched-ahead chunk by the normal drop path. A line start while a line
       is open drops it too.
     - Message model, test=rx_reset_midline (pool leak and line length
       checks)
   * - R8
     - high
     - With one ``usb_ready`` for all endpoints, a host that stopped reading
       one camera made the controller hold ready low, and all four streams
       filled their quotas and dropped every line.
     - The controller holds ready low only while its shared buffer is full.
       A stream is stopped by disabling it, which frees its queued lines
       under the read-collision rule.
     - test=disable_under_traffic
   * - R9
     - medium
     - Frame markers took descriptor entries outside any quota. With ready
       low for a second they filled the table, then stalled a writer or were
       lost.
     - Markers are flags on line descriptors, or on the stream while its
       queue is empty. An empty frame becomes one FID toggle and one EOF
       payload.
     - test=ready_low_long (frame ID and EOF checks)
   * - R10
     - medium
     - One clock leaf for a macro's ``clk1`` and its 32 read registers spans
       about 511 um and 170 fF and gives 185 ps of slew at the typical
       corner, over the 150 ps clock-pin limit.
     - One local parent buffer per macro, with leaves small enough for the
       limit.
     - Sign-off clocks check, own insertion and skew script
   * - R11
     - medium
     - With ``scan_en`` held by case analysis in both modes, the scan enable
       tree across the die was never timed.
     - In ``shift`` only ``scan_mode`` is held, and ``scan_en`` is free.
     - Sign-off timing in mode ``shift``, own scan shift simulation
   * - R12
     - low
     - The cell limit of 72,000 with sign-off's allowance lets 108,000 cells
       pass the size check.
     - None. The limit is twice the estimate by design, because synthesis
       settings alone move the count by half. The planned size stays 36,000
       and every synthesis is compared with it.
     - Cell count table in the run records
   * - R13
     - low
     - Insertion delay and skew are not among the sign-off limits.
     - None. Sign-off counts only registers in those figures, not the macro
       clock pins that the target covers. The project's own script measures
       both and fails ``make signoff``.
     - Own insertion and skew script in ``make signoff``
   * - S1
     - high
     - Disabling a stream in the middle of a payload dropped the rest of it,
       so the payload never got ``usb_last``.
     - On disable the stream takes no new line. An open payload runs to its
       ``usb_last``, and then the remaining lines are dropped and their
       chunks returned.
     - test=disable_mid_payload
   * - S2
     - high
     - After a reset of one domain, the other domain could see the pointer
       or toggle jump back before the reset level arrived, and take it as a
       transfer of stale data.
     - Pointers and toggles pass one more synchronizer stage than the reset
       level, and the level blocks pops and requests. Held address and data
       are flops without reset.
     - test=reset_each at the minimum length in each cycle of a transfer,
       test=reset_random_start
   * - S3
     - medium
     - It was unclear whether the maximum payload size includes the 12-byte
       header, so a payload could exceed the USB transfer size by 12 bytes.
     - It includes the header.
     - test=payload_sizes (payload length against ``STREAM_MAXPAYLOAD``)
   * - S4
     - medium
     - It was unclear whether payloads of different endpoints may
       interleave on the link.
     - A payload's words are contiguous, and the scheduler changes stream
       only between payloads.
     - Scoreboard check in every test, test=workload
   * - S5
     - medium
     - A frame start that waited behind queued lines took its PTS when it
       was dequeued, so the new frame carried a late time. Applied at
       arrival instead, it gave the old frame's last payloads the new FID
       and PTS.
     - PTS is sampled when the frame start arrives and stored with the
       queued flag. FID and PTS are loaded together when the flag is
       dequeued.
     - test=pts_queued
