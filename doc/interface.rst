===================
Brisk-PKF interface
===================

1 Ports
=======

``brisk_pkf`` has one parameter, ``CA_DEPTH``, and the ports in the following
table. Inputs are sampled and outputs launched at the rising edge of the clock
given. The west pins lie south or north of the via keep-out in the middle of
that edge.

=====================  =====  ===  ============  ===========  ====================================================
name                   width  dir  clock         edge         meaning
=====================  =====  ===  ============  ===========  ====================================================
``clk``                1      in   (clock)       south        core clock, 909 ps
``rst_n``              1      in   asynchronous  south        core reset, active low
``pclk``               1      in   (clock)       south        APB clock, 10 ns, asynchronous to ``clk``
``presetn``            1      in   asynchronous  south        APB reset, active low
``pix_valid``          1      in   ``clk``       west, south  beat valid
``pix_sof``            1      in   ``clk``       west, south  first beat of a frame, read only with ``pix_valid``
``pix_sol``            1      in   ``clk``       west, south  first beat of a row, read only with ``pix_valid``
``pix_data[127:0]``    128    in   ``clk``       west, south  pixels 0 to 7 of the beat
``pix_data[255:128]``  128    in   ``clk``       west, north  pixels 8 to 15 of the beat
``m_axis_tdata``       64     out  ``clk``       east         record beat
``m_axis_tvalid``      1      out  ``clk``       east         beat valid
``m_axis_tready``      1      in   ``clk``       east         sink ready
``m_axis_tlast``       1      out  ``clk``       east         last beat of a summary
``apb_psel``           1      in   ``pclk``      south        APB select
``apb_penable``        1      in   ``pclk``      south        APB access phase
``apb_pwrite``         1      in   ``pclk``      south        write when set
``apb_paddr``          13     in   ``pclk``      south        byte address, bits 1:0 ignored
``apb_pwdata``         32     in   ``pclk``      south        write data
``apb_prdata``         32     out  ``pclk``      south        read data
``apb_pready``         1      out  ``pclk``      south        access complete
``apb_pslverr``        1      out  ``pclk``      south        access refused, valid with ``apb_pready``
``test_mode``          1      in   static        south        bypasses the reset synchronizers
``scan_en``            1      in   static        south        scan shift enable, also the clock gates' test enable
``scan_in[14:0]``      15     in   ``clk``       south        scan chains 0 to 14
``scan_in[15]``        1      in   ``pclk``      south        scan chain 15
``scan_out[14:0]``     15     out  ``clk``       south        scan chains 0 to 14
``scan_out[15]``       1      out  ``pclk``      south        scan chain 15
=====================  =====  ===  ============  ===========  ====================================================

1.1 Pixel stream
----------------

A beat is a ``clk`` cycle with ``pix_valid`` set. Beat b of a frame (0 to 255)
carries row b / 4 and columns 16 (b mod 4) + i for pixels i = 0 to 15, with
pixel i in ``pix_data[16i+15:16i]`` as an unsigned 16-bit value. The port has
no ready and cannot be stalled. Beats of a frame may have idle cycles between
them, and the next frame's first beat may follow beat 255 directly.

Each beat is checked on arrival, with the outcomes in the following table. The
beat index counts the beats of the frame in progress so far.

===================================================  ===========================================================
beat                                                 outcome
===================================================  ===========================================================
``pix_sof`` and ``pix_sol`` set                      a frame in progress is cut, and a new frame starts here and
                                                     is accepted or discarded for lack of room
``pix_sof`` set, ``pix_sol`` clear                   a frame in progress is cut, and the new frame is discarded
                                                     at once
``pix_sof`` clear, frame in progress, ``pix_sol``    the beat is taken, and after beat 255 the frame's ingest
set exactly when the index is a multiple of 4        is complete
``pix_sof`` clear, frame in progress, ``pix_sol``    the frame is discarded and the beat ignored
misplaced
``pix_sof`` clear, no frame in progress              the beat is ignored and nothing is counted
===================================================  ===========================================================

Each frame discarded this way counts one malformed discard. A ``pix_sof``
without ``pix_sol`` during a frame therefore counts two. A frame discarded at
its first beat leaves no frame in progress, and its remaining beats are
ignored. Section 3 gives acceptance and the discard counts.

1.2 Record stream
-----------------

The record stream follows the AXI4-Stream rules. ``m_axis_tvalid`` stays set
until the beat is accepted, and ``m_axis_tdata`` and ``m_axis_tlast`` stay
stable while ``m_axis_tvalid`` is set and ``m_axis_tready`` clear. Peak
records, frame summaries and error summaries are two beats each, with the
formats given in the Brisk-PKF specification, section 7.3. Bits 63:62 of the
first beat give the kind (2'b10 record, 2'b11 summary, 2'b01 error summary).
``m_axis_tlast`` is set on the second beat of every summary and on no other
beat. A frame's records and its summary thus form one packet, and an error
summary is a packet of its own. Frames come in order, and a frame's records in
the raster order of its peaks. With ``m_axis_tready`` held high, one frame per
256 cycles is sustained, and each frame's summary ends within 1,280 cycles of
its first beat, plus the idle cycles between its beats.

1.3 APB
-------

The APB port is an APB3 slave on ``pclk`` with 32-bit data and byte addresses,
and ``apb_paddr[1:0]`` is ignored. It has no byte strobes, and each write is a
full word. Each access is executed by the core in the ``clk`` domain, and
``apb_pready`` stays low until the core has executed it. The number of wait
states is not fixed. It depends on the synchronizers and, for map accesses, on
the map port, and it is typically a few ``pclk`` cycles. An access ends with
``apb_pslverr`` set, ``apb_prdata`` 0 and no effect in the following cases:

* an unmapped address,
* a write to a read-only register,
* a map write (any lane) to a held bank,
* an access that starts while the core is in reset (section 4.1).

1.4 Clocks, resets and test
---------------------------

``clk`` and ``pclk`` are independent. ``rst_n`` and ``presetn`` may be asserted
and released at any time, and each is synchronized into its domain in two
cycles of that domain's clock. Each reset must stay low for at least two cycles
of its domain's clock. With ``test_mode`` set both synchronizers are bypassed.
In functional operation ``test_mode`` and ``scan_en`` are held low.
``scan_out`` is low until the chains are stitched after placement.

2 Registers
===========

The registers are given in the following table. They live in the core domain
and take their reset values at a core reset. Unused bits read 0, and writes to
them are ignored.

================  ===============  ======  ======================  ===================================================
address           name             access  reset                   fields
================  ===============  ======  ======================  ===================================================
0x000             ID               RO      0x504B_0100             block identity
0x004             CTRL             RW      0x0000_0100             [1:0] ACTIVE_BANK, [9:8] MIN_PATCH (0 acts as 1)
0x008             K_CLIP           RW      0x0000_0030             [7:0] clip factor, unsigned 4.4 (3.0)
0x00C             SNR              RW      0x0000_0050             [7:0] threshold factor, unsigned 4.4 (5.0)
0x010             STATUS           RO      0x0000_0001             [3:0] HELD banks, [6:4] frames in flight (0 to 5),
                                                                   [8] summary queue full
0x014             FRAME_COUNT      RO      0                       frames accepted that completed ingest, wraps
0x018             DISCARDS         RO      0                       [15:0] malformed discards, [31:16] no-room
                                                                   discards, each saturating
0x01C             DROPS            RO      0                       [15:0] dropped records, [31:16] peaks beyond 24,
                                                                   each saturating
0x1000 to 0x1FFC  MAP              RW      kept                    bank = paddr[11:10], row = paddr[9:4],
                                                                   lane = paddr[3:2]
================  ===============  ======  ======================  ===================================================

Addresses 0x020 to 0xFFC are unmapped. A frame in flight is a frame that holds
a frame buffer, from its first beat until its integration ends or its buffer is
reclaimed. A bank is held while it is ACTIVE_BANK or while a frame in flight
that recorded it has not finished its detect map reads. At least one bank is
always held. The counters are cleared only by a core reset.

A MAP word is 128 bits in four 32-bit lanes, lane L in bits 32L+31:32L. A write
to lane 0, 1 or 2 of a bank that is not held stores the data in that lane of
one staging register, whatever the row. A write to lane 3 stores
{``apb_pwdata``, lane 2, lane 1, lane 0 of the staging register} into word
{bank, row}. The staging register is cleared by a core reset and keeps its
lanes after a lane-3 write. A MAP read returns lane L of the stored word, never
the staging register. The map is not initialized, and a bank must be written
before a frame uses it, and its contents survive a core reset. The row word
format is given in the Brisk-PKF specification, section 4.

3 Acceptance, discards and drops
================================

A frame is accepted at its first beat when a frame buffer, an ingest half and
summary space are available. If no buffer is free but an ingest half and
summary space are, the oldest frame in flight is reclaimed and gives up its
buffer, provided it has finished its detect step (section 5.6). Summary space
is one entry of the 8-entry summary queue, or two when a discard count is
non-zero. A frame that lacks any of them is discarded for lack of room. A
discarded frame gets no frame number and no summary, and its resources return
at once.

The malformed and no-room discards since the last error summary are counted in
D_bad and D_room (16 bits, saturating), and also in the totals of DISCARDS.
When either count is non-zero an error summary is queued, and both counts
cleared, once no frame is in ingest and a summary entry is free, or at the next
accepted first beat, ahead of that frame's summary. The counts taken at a first
beat include a frame cut by that beat.

4 Resets
========

4.1 Core reset alone
--------------------

A core reset takes hold within three ``clk`` cycles of ``rst_n`` falling and
ends within three ``clk`` cycles of its rising. While the core is in reset the
following is seen at the ports:

* pixel beats are ignored,
* ``m_axis_tvalid`` is low and ``m_axis_tready`` is ignored,
* a new APB access ends with ``apb_pslverr``, ``apb_prdata`` 0 and no effect,
  as soon as the bridge sees the synchronized reset.

All frames in flight are lost without a summary, and discards not yet reported
are lost without an error summary. The registers, counters, frame numbering,
cycle counter and staging register return to their reset values, and the map
keeps its contents. A record or summary whose first beat was sent before the
reset loses its second beat, and the sink must drop the incomplete beat pair.
The APB bridge keeps running.

An APB access cut by a core reset ends with ``apb_pslverr`` 1 and
``apb_prdata`` 0, or, if the core executed it before the reset, with the result
of that execution, and which one is free. A register write has no lasting
effect, because the reset restores the register. A MAP write to lanes 0 to 2 is
lost with the staging register. A MAP lane-3 write that the core executed
before the reset took hold has stored its word. After a lane-3 write ends with
``apb_pslverr`` the word therefore holds either its old value or the new one,
not a mix of the two, and software rewrites all four lanes of that row after
the reset.

After the reset ends the core executes nothing until it has seen the bridge's
request low. A request still high when the core leaves reset is refused about
40 ``clk`` cycles after the reset ends. An APB access that starts in the first
four ``pclk`` cycles after ``rst_n`` rises is either executed normally or
refused with ``apb_pslverr`` and no effect, and which one is free. A later
access is executed normally. A pixel beat in the first four ``clk`` cycles
after ``rst_n`` rises is either taken or ignored, and which one is free. If a
first beat is ignored, the frame leaves nothing behind, with no discard
counted. From the fifth cycle beats are taken. The first frame to complete its
ingest after the reset gets frame number 0.

4.2 APB reset alone
-------------------

While ``presetn`` is low the bridge ignores the bus, with ``apb_pready`` high,
``apb_pslverr`` low and ``apb_prdata`` 0. No access is executed, and the core,
its registers and both streams carry on unchanged. An access that was waiting
when ``presetn`` fell is executed once or not at all, which one is free, and
its response is lost. After ``presetn`` rises the bridge starts no access until
it sees the core's acknowledge low. The first access therefore waits for any
old access to finish and is then executed once. An access that starts in the
first four ``pclk`` cycles after ``presetn`` rises is either ignored in the
same way or executed normally, and which one is free.

4.3 Both resets
---------------

With both resets low each domain behaves as in sections 4.1 and 4.2, and no
access is pending when they end, in either order. The configuration is at its
reset values and the map keeps its contents. The first access after the later
of the two releases follows the rule of that reset.

5 Requests that meet
====================

5.1 Map writes and engine map reads
-----------------------------------

Ingest, clip and detect read only the bank that their frame recorded at its
first beat, and that bank stays held until the frame's detect map reads are
done. The integrator makes no map access. A MAP write to a held bank is refused
and changes neither the map nor the staging register. A write and an engine
read therefore do not meet on one bank, and each frame sees its bank as it was
at its first beat. Held state is judged in the cycle in which the core executes
the write. STATUS.HELD shows the held banks, but a bank can become free between
a STATUS read and a following write, and software relies on the response of the
write.

5.2 APB map reads and engine map reads
--------------------------------------

The map macro has one port, arbitrated each ``clk`` cycle with ingest first,
then clip, detect and APB in round robin. Each engine needs one word per four
cycles, and an APB map access gets a slot within a few cycles, and the wait
adds to its wait states. An APB read of any bank, held or not, returns lane L
of the word as stored. The order of an APB read and an engine read of the same
word is free, and both see the same data, because neither changes it.

5.3 Bank switch and running frames
----------------------------------

A CTRL write that changes ACTIVE_BANK affects only frames whose first beat
comes after it. Each frame in flight keeps the bank recorded at its first beat
for ingest, clip and detect and reports it in its summary. The new bank is held
from the write on, and the old bank stays held until the last frame that
recorded it has finished its detect map reads.

5.4 Register write and a first beat in the same cycle
-----------------------------------------------------

A frame takes ACTIVE_BANK, MIN_PATCH, K_CLIP and SNR as seen at its first beat,
which are the values before any write executed in that cycle. A write executed
in the same cycle as a first beat takes effect from the next frame. At the
ports this means that a write whose access has completed before a frame's first
beat applies to that frame, and a write still waiting at the first beat applies
to that frame or the next one, which one is free.

5.5 New pix_sof during a frame
------------------------------

A ``pix_sof`` beat during a frame cuts that frame, which is counted in D_bad
and returns its resources at once. The new frame starts with this beat and is
accepted when ``pix_sol`` is set and room is available, and it may use the
resources just returned. If it is accepted, the error summary that reports the
cut frame is queued ahead of its summary. Frame numbers stay contiguous,
because the cut frame gets none.

5.6 Back-pressure and buffer reuse
----------------------------------

While ``m_axis_tready`` is low, records wait in an output FIFO of 8 records,
and one more in the output registers. Integration then stalls and kept peaks
wait in the peak queue. The input keeps running, and a first beat that is
accepted but finds no free buffer reclaims the oldest frame in flight. The
reclaimed frame's queued peaks are flushed, and its records not yet in the
output FIFO or the output registers are dropped. The records already in the
FIFO or the output registers are sent, followed by its summary with DROPPED
giving the dropped records, and SENT plus DROPPED equals its kept peaks. The
dropped records also count in DROPS[15:0].

If the oldest frame has not finished detection, or no ingest half or summary
entry is free, the new frame is discarded for lack of room. Summary entries are
reserved at first beats and freed as summaries leave, and at most 8 summaries
wait, and STATUS[8] shows the queue full. When the stream resumes, the waiting
records and summaries leave in order, and the no-room discards are reported by
an error summary as given in section 3. A full peak queue holds the detect
step, and no peak is lost.

5.7 Port events, register reads and summary space
--------------------------------------------------

A counter or STATUS field shows a port event within 16 ``clk`` cycles, and an
error summary is queued within 16 cycles of its condition. Whether a first
beat sampled within three cycles of a summary's last beat at the pins finds
that summary's entry free is free.

A read returns the register's value at the start of the ``clk`` cycle in which
the core executes it, with all 32 bits from that cycle. The two halves of
DISCARDS and DROPS therefore belong together. An increment in that cycle shows
at the next read. The value read therefore lies between the values at the start
and at the end of the access. No register is cleared by a read.
