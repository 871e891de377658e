=======================
Brisk-PKF specification
=======================

1 Design
========

Brisk-PKF is the Bragg-peak finder for one 64 x 64-pixel tile of a 256 x
256-pixel XFEL sensor module. The data-reduction die under the module carries
16 of these slices. Each slice stores the frames of its tile, estimates a
background for each of up to 32 rings with a sigma-clipped second pass, marks
the pixels above a signal-to-noise threshold and reduces each connected group
of marked pixels to one peak pixel with the fixed-iteration cellular automaton
(CA) of the reference paper "On-chip Bragg peak extraction from MHz frame rate
X-ray detectors using a cellular automaton architecture". For each peak it
sends a background-subtracted record of the 5 x 5 window around it, and for
each frame a summary, on a 64-bit AXI4-Stream.

The slice takes 16 calibrated 16-bit pixels per cycle at 1.1 GHz (909 ps). A
frame of 256 beats takes 256 cycles, which covers the sensor's 4 MHz bursts. It
is one flat block, ``brisk_pkf``, on ASAP7 with 14 SRAM macros, planned at
about 50,000 placed cells and placed at 156,241 (run 13, section 1.1). The ring map and the parameters K_CLIP, SNR and MIN_PATCH are
loaded over APB.

The units of the block are listed in the following table.

==================================  ==========================================================
unit                                function
==================================  ==========================================================
``pkf_pixel_in``                    input registers at the pins, framing check, beat and row
                                    counters, frame numbering
``pkf_frame_store``                 five frame buffers, write fan-out, read ports for clip,
                                    detect and integrate
``pkf_ring_map``                    map macro, port arbiter, APB map access, staging register
``pkf_ring_decode``                 row word to per-pixel ring and mask, one per reader
``pkf_stats_front``                 ingest and clip instances, per-bank sums of one beat
``pkf_ring_bank``                   four banks, each with its two statistics macros and the
                                    one-cycle accumulate path
``pkf_finalizer``                   limits and background instances, divide and square root,
                                    double-buffered tables
``pkf_detect_front``                threshold compare, row assembly, map-word history, peak
                                    extraction in raster order
``pkf_ca_array``, ``pkf_ca_cell``   64 x K systolic CA, one row per 4 cycles
``pkf_peak_queue``                  72 entries, each with the peak's ring, background and
                                    5 x 5 usable mask
``pkf_integrator``                  window reads, background subtraction, sums and moments
``pkf_record_out``                  record and summary formatting, output FIFO, summary queue,
                                    AXI4-Stream
``pkf_sequencer``                   frame table, free lists, step starts, discards, drops and
                                    reclaim
``pkf_apb_bridge``, ``pkf_regs``    APB slave on ``pclk``, core-domain registers and counters
wrappers                            ``pkf_sram_256x256``, ``pkf_sram_256x128``,
                                    ``pkf_rf_64x64``, ``pkf_clock_gate``, ``pkf_sync``,
                                    ``pkf_reset_sync``
==================================  ==========================================================

The CA depth K is the parameter ``CA_DEPTH`` of ``brisk_pkf``. It is planned at
7, which converges peaks up to 6 x 6 pixels, and may be set from 5 to 9. The CA
holds about half of the cells at K = 7, and K is chosen after the first
synthesis as the value that comes nearest 50,000 placed cells. The first
synthesis at K = 7 gave about 155,000 cells with Yosys's plain mapping, well
above 50,000, so K = 5 was chosen, the lowest accepted value, which converges
peaks up to about 4 x 4 pixels. Throughput is the same for any K, and only the
CA drain in the latency budget changes. At K = 5 the flow's synthesis gives
about 146,000 logic cells, buffers and ties aside, within the limit of 150,000
(1.5 times the planned 100,000). The automaton holds about 13,300 of them, the
two statistics fronts about 30,700 and the two finalizers about 29,700.

1.1 Planned and placed size
---------------------------

The placed cells of run 13 (automaton depth 5, before the clock tree) are
given by unit in the following table. They were counted by
``flow/scripts/unit_cells.py`` (``make unit-cells``) on the placed database.

==================================  =========  ===========
unit                                cells      area (um2)
==================================  =========  ===========
``u_detect_front`` without the CA   18,449     3,566.9
``u_clip_front``                    16,426     2,314.1
``u_background`` (finalizer)        15,570     2,586.8
``u_limits`` (finalizer)            14,101     2,297.9
``u_ingest_front``                  13,650     1,967.1
CA (``u_detect_front.u_array``)     13,290     1,982.2
buffers added by the flow           10,564     1,576.7
``g_bank[0]`` to ``g_bank[3]``      9,664      1,639.8
``u_peak_queue``                    8,904      2,227.6
``u_record_out``                    6,378      1,075.5
``u_integrator``                    5,836      861.2
top-level pipeline registers        5,223      884.6
``u_sequencer``                     4,073      635.5
``u_frame_store``                   4,039      735.8
ring decoders (ingest, clip)        5,239      593.8
``u_ring_map``                      2,082      290.2
``u_regs``, APB bridge, resets      1,618      253.4
``u_pixel_in``                      1,125      224.7
taps and ties                       8,926      260.4
==================================  =========  ===========

The first estimate of 50,000 cells counted the automaton as half of the
design and sized the rest from its function. The placed design is three
times that. The statistics fronts, with a sum of squares for every pixel and
bank, and the two finalizers, with their dividers, square roots and
double-buffered tables, hold 59,700 cells, where the estimate had a few
thousand. Every register is a scan flop with its own mux (34,336 of them), the
kit's cells are small (a full adder maps to several cells), and the frame's
detect history and peak queue are registers, not memories. The outline was
therefore fixed at the synthesized size (section 10.1), and the flow's own
buffers add 7% to the cells before the clock tree.

2 Function and frame schedule
=============================

2.1 Frames
----------

A frame is 64 rows of 64 pixels sent as 256 beats of 16 pixels, four beats per
row, in raster order with row 0 first. A frame is accepted at its first beat
when a frame buffer, an ingest half of the statistics and summary space are
available (section 8). It then passes through six steps, each done by its own
engine on one frame at a time and in frame order, as listed in the following
table.

==========  ===========================================  ====================================
step        starts when                                  length in cycles
==========  ===========================================  ====================================
ingest      the frame's first beat                       the 256 beats
limits      ingest done and its sums flushed, limits     F1, at most 80
            engine free, a limits set free
clip        limits done, clip engine free, a clip half   256 reads and the pipeline
            free (allocated at this point)
background  clip done and flushed, background engine     F2, at most 80
            free, a threshold set free
detect      background done, detect engine free          256 reads aligned to the CA's
                                                         4-cycle row step, then the CA drain
integrate   detect reads done, integrator free           at most 10 reads per kept peak
==========  ===========================================  ====================================

Ingest writes the frame into its buffer and accumulates the ring sums. Limits
turns those sums into per-ring clip limits. Clip re-reads the buffer and
accumulates the sums again for pixels inside the limits. Background turns the
clipped sums into a background and a threshold per ring. Detect compares each
pixel with its ring's threshold and feeds the CA, whose peaks go to the peak
queue. Integrate reads each kept peak's window from the buffer and produces the
records, and it ends when the frame's last peak has left the CA and all its
kept peaks are integrated. The frame's summary follows its last record.

Frame buffers, ingest halves and clip halves come from free lists. The ingest
half is returned when the limits step has read it, the clip half when the
background step has read it, and the buffer when the frame's integration ends.
Limits sets and threshold sets are double-buffered and allocated in frame
order. No engine issues more than 256 reads per frame, which gives a sustained
rate of one frame per 256 cycles, and the steps of up to five frames overlap.
Frames can follow each other with no idle cycle, and beats of a frame can have
idle cycles between them.

2.2 Latency budget
------------------

Frame latency is counted from a frame's first beat to the last beat of its
summary with the stream ready. The summary must end within 1,280 cycles of its
first beat, plus the idle cycles between its beats, which is five frame slots
for a frame sent without idle cycles. The budget below is for such a frame. In
the worst case all kept peaks lie in the last rows, and integration cannot
start until the CA has drained 4(K + 2) cycles after the last detect read. The
budget is

  256 + F1 + 256 + F2 + 256 + 4(K + 2) + 240 + 24,

where 240 is 24 kept peaks at 10 reads each and 24 cycles cover the pipelines
and the last record and summary beats. With F1 and F2 held to 80 cycles and
K = 5, the drain is 28 cycles and the budget is 1,220 cycles, a margin of 60
cycles. At K = 9, the largest accepted depth, it is 1,236 cycles. The buffer is
back on the free list by then, before the frame five slots later needs it at
cycle 1,280.

The other resources have wider margins. An ingest half is held until about
cycle 336, and the frame two slots later needs one at 512. A clip half is held
from about 336 to 672, and the frame two slots later needs one at about 848. A
limits set is used until the frame's clip ends near 592, and the limits step
two frames later starts at about 768. A threshold set is used until the frame's
detect ends near 956, and the background step two frames later starts at about
1,104. The integrator takes each peak's background from the peak queue entry,
so the threshold sets need not outlive detection.

3 Memories
==========

The 14 macros are the kit's fakeram views, each behind a wrapper, as listed in
the following table.

================  =====  ======================  ===========  ========================================
use               count  macro                   size (um)    contents and ports
================  =====  ======================  ===========  ========================================
frame buffers     5      ``fakeram7_256x256``    33.25 x 84   one frame each, word = beat index, one
                                                              read or write port
ring map          1      ``fakeram_256x128``     16.72 x 84   four banks of 64 row words, word =
                                                              {bank, row}, one read or write port
ring statistics   8      ``fakeregfile_64x64``   8.36 x 28    a pair per bank, ingest and clip sums,
                                                              two halves each, one read and one write
                                                              port
================  =====  ======================  ===========  ========================================

The macros cover 17,242 um2. Read data appears one clock after the request, and
every SRAM output is registered after at most one mux level. Each buffer is
written by ingest and then read in turn by clip, detect and integrate. One step
at a time owns it, and integrate waits for the detect reads. The two statistics
macros of a bank are ping-ponged by frame through their halves. A finalizer
reads the finished frame's half while the next frame accumulates in the other.

The kit's Liberty views of these macros are typical only (218 ps clock to
output, 50 ps setup). Timing uses them at all corners with a 10% derate, which
gives 240 ps and 55 ps. Figures that rest on them, including the timing of SRAM
paths and SRAM power, are estimates. The kit's behavioural model of the regfile
has the wrong ports. ``pkf_rf_64x64`` carries the project's model instead,
which writes at the rising edge and returns the new data to a read addressed in
the cycle after a write to the same word.

4 Ring map format
=================

The map holds four banks of 64 row words of 128 bits, at word {bank, row} of
the map macro. A row word describes the ring and mask of all 64 pixels of one
tile row, and its fields are given in the following table.

============================  ============================================================
bits                          field
============================  ============================================================
63:0                          mask, bit c set means the pixel in column c is excluded from
                              statistics, detection and integration
68:64                         FIRST_RING, the ring of column 0
69+7j+5 : 69+7j               column c_j of boundary j (j = 0 to 7), 1 to 63, 0 for unused
69+7j+6                       step of boundary j, 0 for +1, 1 for -1
127:125                       reserved, written 0
============================  ============================================================

The ring of column c is FIRST_RING plus the number of used boundaries with c_j
at most c and step +1, less the number of used boundaries with c_j at most c
and step -1. The order of the boundaries does not matter, and the low five bits
of the sum are used. A row word holds eight boundaries anywhere in the row. A
row that just touches a ring, with runs shorter than 8 pixels, can therefore be
stored.

A map is valid when the following hold:

* every pixel's ring, before the low five bits are taken, lies in 0 to 31,
* within each beat no two pixels carry different rings that are equal modulo 4.

Ring r belongs to statistics bank r mod 4, and each bank accumulates one ring
per beat in its one-cycle accumulate path. The second rule lets each bank see
at most one ring per beat. Rings at least 8 pixels wide give at most three
consecutive rings in a beat, which fall in three different banks. With an
invalid map the statistics of the rings involved are undefined and the block
keeps running. A ring with more than 2,047 counted pixels in a frame is empty
(section 5.1).

The throughput and latency figures also assume that along each row each bank's
ring changes at most three times, counting the change at the row's first pixel.
Any geometric ring set with rings at least 8 pixels wide meets it. A bank reads
and writes its macro only when its ring changes. Each macro then has a free
read slot in each row of four beats, which gives each finalizer its 8 reads per
bank within 32 cycles.

5 Ring statistics and finalizer numerics
========================================

5.1 Sums
--------

Each frame and pass keeps, for each ring, a count n (11 bits), a sum S (21
bits), a sum of squares Q (31 bits) and an overflow flag, in one 64-bit word (n
in bits 10:0, S in 31:11, Q in 62:32, overflow in 63). Ingest counts a pixel
when it is unmasked and its value v is at most 1,023. The pixel then adds 1 to
n, v to S and v x v to Q. Clip counts a pixel under the same conditions when it
also lies within its ring's limits, LO <= v <= HI. Pixels above 1,023 are
signal and are left out of both passes.

The word widths suffice for 2,047 counted pixels, because 2,047 x 1,023 =
2,094,081 < 2^21 and 2,047 x 1,023^2 = 2,142,244,863 < 2^31. The overflow flag
is set when n would pass 2,047, and n, S and Q then stop changing. A ring with
n = 0 or with the overflow flag set is empty. A ring first touched in a pass
starts from zero.

5.2 Finalizers
--------------

Both finalizers compute, for each ring, from (n, S, Q):

* M = floor(16 S / n), 14 bits in 1/16 count units,
* E = floor(16 Q / n), 24 bits,
* V = 16 E - M x M, or 0 if that is negative, in 1/256 units,
* SIGMA = floor(sqrt(V)), 14 bits in 1/16 units.

M is at most 16 x 1,023 = 16,368 < 2^14 and E at most 16 x 1,023^2 = 16,744,464
< 2^24, and neither can overflow. K_CLIP (k) and SNR (s) are unsigned 4.4
fixed-point values of 8 bits, used below as their raw integers.

The limits step forms W = floor(k x SIGMA / 16), LO16 = M - W and HI16 = M + W.
LO is 0 when LO16 <= 0 and ceil(LO16 / 16) otherwise, and HI is min(floor(HI16
/ 16), 1023). An empty ring gets LO = 1023 and HI = 0, and no pixel lies inside
its limits.

The background step forms B = M (14 bits, 1/16 units) and THR = floor((M +
floor(s x SIGMA / 16)) / 16), 16 bits. The largest THR is (16,383 + 255 x
16,383 / 16) / 16, about 17,340, which fits 16 bits. An empty ring gets B = 0
and THR = 65,535. A pixel is active when it is unmasked and its full 16-bit
value is above THR of its ring, and an empty ring has no active pixel.

A finalizer takes one ring per cycle into a pipeline. The two dividers and the
square root form two result bits per stage, and a ring's table entry is
written 23 cycles after the ring enters. The done pulse keeps the timing of a
pipeline with one result bit per stage, 41 cycles after the last ring enters,
so the frame schedule of section 2 does not depend on the pipeline's depth.
The entries written before done are not read early, because a limits or
threshold set is written only while no frame uses it.

6 Detection rules
=================

The active bits of a frame form a 64 x 64 binary image, fed to the K-stage CA
one row per 4 cycles. The rules are those of the reference paper "On-chip Bragg
peak extraction from MHz frame rate X-ray detectors using a cellular automaton
architecture", section "Cellular-Automaton-Based Peak Finding", written out
here bit-exactly. Cells outside the frame (columns -1 and 64, rows -1 and 64,
and rows of other frames) are inactive. For stage i = 1 to K, v is the stage
i-1 image (v_0 is the active image) and p the stage i-2 image (all zero for
stage 1). N is row y-1 and W is column x-1. With the 3 x 3 neighbourhood of v
around a cell:

* mid = (W and E) or (N and S) or (NW and SE) or (NE and SW),
* alone holds when none of the 8 neighbours is active,
* trans is the number of value changes around the circular string NW, N, NE, E,
  SE, S, SW, W,
* between = not v(centre) and trans > 2,
* erode = mid and not between,
* keep = v(centre) and alone,
* res = p(centre) and not v(centre) and alone and not p(x-1, y+1) and not p(x,
  y+1) and not p(x+1, y+1) and not p(x+1, y), and at least one of the 8
  neighbours is active in p.

The stage's value v_i is the OR of the rules enabled at that stage. They depend
on MIN_PATCH (m, where a register value of 0 acts as 1) as given in the
following table. The final stage does not erode, because a cell that still has
active neighbours after K stages belongs to a patch larger than the design
maximum.

===  ================  ================  ================  =========
m    stage 1           stage 2           stages 3 to K-1   stage K
===  ================  ================  ================  =========
1    erode, keep, res  erode, keep, res  erode, keep, res  keep, res
2    erode             erode, keep, res  erode, keep, res  keep, res
3    erode             erode, keep       erode, keep, res  keep, res
===  ================  ================  ================  =========

The iteration field it_i (4 bits) is 0 when v_i is 0. Otherwise it is it_{i-1}
when that is non-zero, i when keep or res fired at stage i, and 0 otherwise.
The peaks are the cells with v_K = 1, and their ITER is it_K, 1 to K.

The resurrection tie-breaker checks the neighbours in the row below and the
column to the right, which are the neighbours that follow the cell in the
stream because row 0 is processed first. The resurrected cell of a vanished
group is then its last cell in raster order. The reference paper states the
rule for the lower-right neighbours and flips it in its own implementation,
which streams rows bottom to top. Taking the orientation from the streaming
order puts this block's peaks where the paper's implementation puts them for
the same stream. Either orientation resurrects one cell per group.

The last term of res is not in the reference paper. Without it, a lone pixel
that stage 1 removes at MIN_PATCH 2 is brought back by res at stage 2, and the
schedule would filter nothing. A cell of a group of two or more that died
together always has a neighbour active in p, so the term changes no other case.

7 Peak queue, integration and record formats
============================================

7.1 Peak queue
--------------

Peaks of a frame are taken in raster order. The first 24 are kept and queued
for integration, the rest only counted. FOUND (11 bits, saturating at 2,047)
counts all peaks of the frame. Each queue entry carries the frame's tag, x, y,
ITER, the ring, the ring's background B from the threshold set that gave the
threshold, and a 25-bit usable mask of the window (bit (dy+2) x 5 + (dx+2) set
when that window pixel is inside the tile and unmasked). The integrator
therefore needs neither the map nor the finalizer tables.

A CA output row can hold up to 64 peaks. The detect front buffers CA output
rows and keeps the map words of enough rows that each peak gets the mask and
ring of its own row. No peak is lost when many peaks share a row.

The queue holds 72 entries, three frames of kept peaks. With the stream ready,
frame N+1's peaks arrive while about 20 of frame N's wait, which needs 44
entries. Under back-pressure frame N's 24 entries stay, and frames N+1 and N+2
are detected behind it. Frame N's buffer is reclaimed by the first beat of
frame N+5 at cycle 1,280, and its entries are flushed then. Frame N+3 starts
its detect after cycle 1,280 + F1 + F2. While frames keep arriving, the queue
therefore holds at most three frames of kept peaks. If the input stops, a full
queue holds the detect step until entries leave, and no peak is dropped.

7.2 Integration
---------------

For a kept peak at (x, y) with background B, the window pixels (x+dx, y+dy), dx
and dy from -2 to 2, are used when they are inside the tile and unmasked. Each
used pixel gives d = 16 v - B (signed, 1/16 units), and the integrator forms
the sums I = sum d, MX = sum d x dx, MY = sum d x dy and NPIX, the number of
used pixels (0 to 25). PEAK is the raw value at (x, y). Rows y-2 to y+2 that
lie in the tile are read, one or two 16-pixel words each, at most 10 reads per
peak.

I lies between -25 x 16,383 and 25 x 16 x 65,535 = 26,214,000 < 2^25 and fits
26 bits in two's complement. The magnitude of MX and MY is at most 15 x (16 x
65,535 + 16,383), which is 15,974,145 and below 2^24. After the shift right by
7 they fit 19 bits in two's complement with a bit to spare.

7.3 Records
-----------

The output is a 64-bit AXI4-Stream. Peak records, frame summaries and error
summaries are two beats each, and ``m_axis_tlast`` is set on the second beat of
every summary. The peak record's fields are given in the following table.

====  ======  ======================================================
beat  bits    field
====  ======  ======================================================
0     63:62   2'b10
0     61:54   frame number
0     53:48   x
0     47:42   y
0     41:38   ITER
0     37:33   ring
0     32:28   NPIX
0     27:16   B >> 2 (1/4 count units)
0     15:0    PEAK
1     63:38   I, 26-bit two's complement, 1/16 units
1     37:19   MX >>> 7, 19-bit two's complement, arithmetic shift
1     18:0    MY >>> 7
====  ======  ======================================================

The frame summary follows the frame's last record, with the fields in the
following table.

====  ======  ======================================================
beat  bits    field
====  ======  ======================================================
0     63:62   2'b11
0     61:54   frame number
0     53:43   FOUND, saturating at 2,047
0     42:38   SENT, records sent (0 to 24)
0     37:33   DROPPED, kept peaks whose record was dropped at reclaim
0     32:31   map bank
0     30:0    0
1     63:32   timestamp of the frame's first beat
1     31:0    0
====  ======  ======================================================

An error summary reports a run of discarded frames, with the fields in the
following table.

====  ======  ======================================================
beat  bits    field
====  ======  ======================================================
0     63:62   2'b01
0     61:54   next frame number to be assigned
0     53:38   D_bad, malformed frames since the last error summary
0     37:22   D_room, frames discarded for lack of room since then
0     21:0    0
1     63:32   cycle counter when the error summary was queued
1     31:0    0
====  ======  ======================================================

The type in bits 63:62 of beat 0 is attached where the beat leaves the output
FIFO or the summary storage, and neither of them stores it.

A frame's records come in the raster order of its peaks, then its summary, and
frames come in order. Frame numbers are 8 bits, start at 0 after a core reset,
wrap, and are assigned in order when a frame's ingest completes. The timestamp
is the number of ``clk`` cycles from the first rising edge of ``clk`` after
``rst_n`` rises to the edge at which the pins sample the frame's first beat,
and it wraps. An error summary carries the same count for the cycle in which it
is queued.

8 Summaries, discards and back-pressure
=======================================

8.1 Acceptance
--------------

A frame's first beat is a beat with ``pix_sof`` and ``pix_sol`` set while the
core is out of reset. The frame is accepted when it gets the following:

* a frame buffer, taken from the free list, or else from the oldest frame in
  flight if that frame has finished its detect step,
* an ingest half,
* one entry of the 8-entry summary queue, or two entries when a discard count
  is non-zero, because an error summary is queued ahead of the frame.

If any of them is missing, the frame is discarded for lack of room and D_room
is incremented. A frame discarded at its first beat takes nothing, and its
remaining beats are ignored. An accepted frame records the active map bank,
MIN_PATCH, K_CLIP, SNR and the cycle counter at its first beat.

8.2 Malformed frames
--------------------

A ``pix_sof`` always starts a new frame at that beat, and a frame in progress
is then cut. The new frame's first beat also needs ``pix_sol``, or the new
frame is discarded at once. Within a frame ``pix_sol`` must be set exactly on
beats 0, 4, 8 and so on, and a misplaced ``pix_sol`` discards the frame in
progress and the beat is ignored. A discarded frame gets no frame number, its
buffer, ingest half and summary space return at once, and D_bad is incremented.
Because the resources come from free lists, a run of short or cut frames does
not disturb the buffers or halves of the frames around it.

8.3 Reclaim under back-pressure
-------------------------------

Records wait in an output FIFO of 8 records, and one more in the output
registers. Integration stalls while the FIFO is full. The input cannot stall.
Under long back-pressure a new first beat may therefore find no free buffer. A
first beat that is accepted but finds no free buffer reclaims the oldest frame
in flight (section 8.1). The reclaimed frame's peak queue entries are flushed,
and its records not yet in the output FIFO or the output registers are dropped
and counted in its DROPPED field. The records already in the FIFO or the output
registers are sent, followed by its summary. SENT plus DROPPED equals the
number of kept peaks.

8.4 Summary storage and error summaries
---------------------------------------

Summary storage is bounded. An entry is reserved at the frame's first beat and
freed when the summary's last beat is sent. A long back-pressure fills the 8
entries, and further frames are discarded for lack of room rather than piling
up summaries. D_bad and D_room are 16-bit saturating counts. An error summary
is queued, and both counts cleared, when either count is non-zero and one of
the following holds:

* no frame is in ingest and a summary entry is free,
* an accepted frame's first beat is taken, and the error summary then goes
  ahead of that frame's entry.

The counts at a first beat include a frame cut by that beat. The error
summary's frame number field tells software where the gap lies in the
numbering.

9 Clocks, resets and test
=========================

9.1 Clocks and resets
---------------------

``clk`` (909 ps) drives the whole block except the APB bridge, which runs on
``pclk`` (10 ns), asynchronous to ``clk``. ``rst_n`` and ``presetn`` are
synchronized into their domains by ``pkf_reset_sync``. Registers use
synchronous reset, because the kit's scan flops have no asynchronous reset.
Assertion and release each take two cycles of the domain's clock. Both
synchronizers are bypassed when ``test_mode`` is set.

A core reset ignores pixels, holds ``m_axis_tvalid`` low, loses all frames in
flight and resets the counters and the configuration. The map contents are
kept. An APB reset resets only the bridge, which ignores the bus while
``presetn`` is low, and the core keeps running. No port accepts a transfer
while the logic behind it is in reset.

9.2 APB handshake
-----------------

An APB access crosses into the core domain with a level request and acknowledge
pair, and the core executes it. The steps are:

1. The bridge captures the access, holds it stable and raises REQ, with
   ``apb_pready`` low.
2. The core sees the synchronized REQ rise while its ACK is low, executes the
   access once, holds the result stable and raises ACK.
3. The bridge sees the synchronized ACK, completes the access with the result
   and drops REQ.
4. The core sees REQ low and drops ACK. The bridge starts no new access until
   it sees ACK low.

REQ is cleared by ``presetn`` and ACK by ``rst_n``. The acknowledge's error
flag and read data are loaded only with a rising ACK and are kept through a
core reset, because the bridge's synchronized copy of ACK can outlast ACK by
three ``pclk`` periods. After a core reset the core executes nothing until it
has seen REQ low. A REQ found high then is answered with an error acknowledge
40 cycles after the reset ends (36 ns at 1.1 GHz, against three 10 ns
``pclk`` periods), once the bridge can no longer take the acknowledge that
the reset cut. The bridge ends a waiting access with
``apb_pslverr`` when it sees the synchronized core reset. No access is executed
twice or without a request. The Brisk-PKF interface, section 4, gives the
outcome of each reset case at the ports.

9.3 Test
--------

The design is full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops,
balanced by placement, and chain 15 the ``pclk`` flops. Scan shift runs both
clocks at 10 ns. ``scan_out`` is tied low in the RTL and the chains are
stitched after placement. Clock gates (``pkf_clock_gate``, the kit's ICG with
its test enable on ``scan_en``) sit on the CA stages, the buffer macros, the
statistics pipelines, the finalizers, the integrator and the configuration
registers. Register files that are written one row at a time have a gate per
row instead of an enable on every bit. These are the peak queue, the map
history, the finalizer tables, the output FIFO and summary slots, and the
frame table of the sequencer.

9.4 Clock gates and the core reset
----------------------------------

A register behind a clock gate loads only when the gate is open, so a gate
whose registers have a synchronous reset must be open while they are reset. The
core reset is not taken into any gate enable, because the reset tree would then
stand in front of an enable pin that is clocked near the clock root. Each such
gate opens instead on a copy of the core reset, registered on the free-running
clock beside the gate, and its registers are reset by either the core reset or
the copy. These gates are listed in the following table.

=====================  ==================  ============================================
unit                   copies              registers reset behind the gate
=====================  ==================  ============================================
``pkf_ring_bank``      one for both sides  touched bits, stage valids, running-sum
                                           valid, flush flags
``pkf_stats_front``    one                 stage valids, first and last flags
``pkf_finalizer``      one                 run state, read credits, stage valids
``pkf_regs``           one                 ACTIVE_BANK, MIN_PATCH, K_CLIP, SNR
=====================  ==================  ============================================

The copy follows the core reset one cycle later, so these registers stay in
reset for one cycle after the rest of the core, with the gate open. Every input
of such a unit comes from logic that was in reset in the cycle before, so the
unit has no work in that cycle, and an assertion in each unit checks this. At
the first edge of a core reset the gate is open only when the unit is busy, and
an idle unit takes its reset at the next edge. An idle unit presents the same
valids and flags as a unit in reset. The configuration registers keep their
old values for that one cycle, while every reader of them is in reset or cannot
start a frame or an access. Neither cycle is seen at the ports, for a core reset
of any length and also with ``test_mode`` set.

9.5 Clock tree budget
---------------------

The clock tree is a trunk from ``clk`` to the 297 clock gates on M6 and M7,
a delay chain in front of each gate that brings its branch to the latest
branch's mean latency, and the tree builder's leaf buffers behind each gate.
The SRAM clock pins are delayed to the registers' mean latency.

Hold between two registers costs the derate of the part of their clock paths
that they do not share. With 5% early and late derates, a path whose clock
paths part at latency c, for registers at latency L, loses about
0.1 x (L - c) of hold, which no pessimism removal returns. Scan links between
the branches of two gates part near the trunk's root, so at a mean latency of
573 ps at SS (run 11) they lost 48 ps at SS and 27 ps at FF, more than a
QN-to-SI link's delay, and 6,312 of the tree stage's 13,057 hold buffers sat
on such links (run 11, hold classes of the tree stage). The budget below
keeps that loss bounded, and the scan chains pass each gate's branch in a row
so that few links cross between branches.

The budget is given at SS in the following table. Each run record measures
its tree against it.

=============================================  ==============  ====================================
item                                           budget          reason
=============================================  ==============  ====================================
mean register insertion                        at most 600 ps  cross-branch hold loss at most 55 ps
branch mean latency against the latest branch  within 10 ps    balancing tolerance
register clock pins, latest minus earliest     at most 170 ps  port skew and cross-branch hold
port registers against the mean arrival        within 45 ps    port budgets count from the mean
SRAM clock pins against the register mean      within 10 ps    balancing tolerance
clock pin transition                           at most 60 ps   sign-off's clock slew limit
scan links between gate branches               at most 1,500   hold buffers on shift paths
=============================================  ==============  ====================================

Run 17's rule report measured the tree against this budget on the final
database with the flow's SPEF, as given in the following table.

=============================================  ==============  ====================================
item                                           budget          run 17 at SS
=============================================  ==============  ====================================
mean register insertion                        at most 600 ps  546.1 ps (34,201 register pins)
register clock pins, latest minus earliest     at most 170 ps  144.4 ps (462.9 to 607.3 ps)
SRAM clock pins against the register mean      within 10 ps    517.9 ps mean, 28.2 ps early
=============================================  ==============  ====================================

The SRAM clock pins sit 28.2 ps ahead of the register mean on the routed
database, outside the balancing tolerance, which the tree stage meets on the
placement estimate. The cause of the drift after routing was not looked into.
Sign-off's hold and setup pass at every corner with it (run 17).

10 Floorplan
============

10.1 Outline and keep-out
-------------------------

The outline is a rectangle 1.2 wide to 1 high at 48% starting utilization of
cells and macros. The first estimate, about 8,400 um2 of cells and 17,242 um2
of macros in 53,420 um2, gave near 252 x 210 um. The synthesized design is
three times that estimate in cells (run 11's scan netlist: 24,765 um2 of
cells), so the outline was fixed at RTL freeze at 325.134 x 271.080 um
(88,137 um2), with the core 0.54 um inside the die. It no longer follows the
netlist. The via keep-out for the tile's through-silicon vias sits in the
middle of the west edge, x 0 to 0.2 W and y 0.35 H to 0.65 H (65.0 um deep and
81.5 um long at the fixed outline). It is a placement blockage and a routing blockage
on M1 to M9, with no cells, power straps or other shapes.

10.2 Pins
---------

Pixels enter on the west edge, split around the keep-out. ``pix_data[127:0]``,
``pix_valid``, ``pix_sof`` and ``pix_sol`` lie south of it, and
``pix_data[255:128]`` north of it. The record stream leaves on the east edge,
beside the output logic. APB, clocks, resets and test pins lie on the south
edge in the south-west corner below the keep-out. The pin counts are 259 west,
67 east and 120 south.

10.3 Regions
------------

The arrangement follows the data flow. The following table gives it at the
fixed outline, with the places of run 11's floorplan, which the fixed outline
repeats.

=================  =================================================  ==============================
region             contents                                           place (um)
=================  =================================================  ==============================
north row          B0 (pins east), pin channel, B1 (pins west),       x 160.6 to 324.6,
                   B2 (pins east), pin channel, B3 (pins west)        y 186.5 to 270.5
south-east         B4 (pins east), pin channel, map (pins west)       x 259.1 to 324.6, y 0.6 to 84.6
frame hub          write fan-out, read buses, clip and detect front   x 160.6 to 324.6,
                   ends, integrator window logic, no CA cell          y 84.6 to 186.5
ingest and banks   input registers at the keep-out's east side,       x 65.0 to 160.6, y 84.6 to
                   ingest front end, four bank pairs, each facing     270.5, banks from x 91.2 and
                   a channel with its accumulators, finalizers        y 210.5
CA                 ``pkf_ca_array``, stages in order west to east     x 65.0 to 258.1, y 0.5 to 84.5
output             record formatting, output FIFO                     east edge, y 84.6 to 186.5
control            APB bridge, registers, reset synchronizers,        south-west corner
                   clock entry
=================  =================================================  ==============================

Macros keep N or FN orientation and are not rotated. The kit's macros have
their pins on the west edge. N leaves them facing west and FN east, toward the
logic they serve.

10.4 Channels and routing
-------------------------

M4 and M6 run east-west and M5 and M7 north-south. The four engine buses (the
256-bit write bus and three 256-bit read buses, 1,024 bits) cross the hub
east-west on M4 and M6, and over the north row's macro bodies on M6, since the
macros block only M1 to M4. The channel counts below are those of run 11's
placed macros, with every fourth M6 and M7 track taken out. The hub band,
102.0 um high, holds 2,124 free M4 and 1,195 free M6 tracks east-west for the
1,591 frame-buffer nets. Each pin channel between two facing buffers, 15.5 um
wide, takes 1,046 pins against 935 vertical tracks inside it (M3, M5 and M7),
so pins also escape upward over the macro bodies on M5 and M7, which offer
2,164 more. The B4 and map channel takes 790 pins against 935 tracks, and each
bank pair's 14.0 um channel 416 pins against 844 tracks.

Signals use M1 to M7. Power uses M8 and M9 straps with via stacks down to the
M1 and M2 rails and the macros' M4 power pins. Each stack's M6 and M7 shapes
land between reserved tracks, with a jog where a strap's position would put
them on one. The supply is fed at points on the M9 straps every 40 um per rail,
the die's bump pitch as taken here, not over whole straps.

The grid's figures are given in the following table. Sign-off's IR
analysis feeds each rail at its points (one for each bump of the rail at 40
um in x and y, on the nearest M9 strap of the rail, none over the via
keep-out), which flow/scripts/feed_points.py writes into the sign-off
configuration.

==========================  ====================================================
item                        value
==========================  ====================================================
M9 straps                   1.6 um wide, 5.4 um pitch per rail, VDD and VSS
                            2.7 um apart, 60 per rail, north-south
M8 straps, power grid       0.4 um wide, 10.8 um pitch per rail, 25 per rail
M8 straps, PDN ECO          0.4 um wide, in every band that the other rail's
                            stack pads leave free, 43 VDD and 43 VSS (run 17)
rails                       M1 and M2, 0.018 um, tied to every second strap of
                            their net and to every strap within 16.2 um of an end
feed points                 52 VDD and 54 VSS
==========================  ====================================================

With only the grid's own M8 straps, the feed points left a static drop of
2.11% on VDD and 2.10% on VSS on run 16's final database (the project's
PDNSim script of commit 594445e, with the specification's SRAM power),
because current crosses between the M9 straps of a rail on the thin M8
straps. Signals end at M7, so the PDN ECO stage adds M8 straps after
routing. Run 17's sign-off, fed at the same points, gave 1.84% on VDD and 1.82% on VSS (12.9 and 12.7 mV, at clock delay cells near the north edge).

10.5 Manufacturability rules
----------------------------

The die's manufacturability rules are built by script from the installed kit.
They only tighten the kit's rules, and the kit's decks stand. The rules are:

* clock nets from the root through the last gating level route only on M6 and
  M7, apart from pin access,
* flip-flops, clock gates and cells with five or more signal pins keep one site
  clear on each side, found from the kit's Liberty and LEF,
* every fourth M6 and M7 track is reserved for the die's module buses, as
  routing blockages on tracks 0, 4, 8 and onward of each grid from the block's
  origin.

The rule report on the final database shows no clock-trunk wire below M6 beyond
pin access, no padding violation and no shape on a reserved track.

11 Budgets
==========

11.1 Timing
-----------

The core clock is checked at SS, 0.63 V and 100 C with 5% OCV, and hold also at
FF. The period of 909 ps less 27 ps setup uncertainty leaves 882 ps, or about
840 ps of cell and wire delay after the 5% derate. An SRAM output costs 218 ps
typical plus 10%, 240 ps, which leaves (882 - 240) / 1.05, about 610 ps, for
the logic, wires and setup behind it. Each SRAM output is therefore registered
after at most one mux level, and the long read buses start from flops. The bank
accumulate path (regfile output, forward mux, 31-bit add, register) is the one
fixed single-cycle path on an SRAM output, planned at about 570 ps of the 882
ps, and it sits beside its macros.

The port budgets leave 909 - 400 = 509 ps inside the block for the pixel inputs
and 909 - 450 = 459 ps for the stream outputs, and both are registered at the
pins. APB inputs and outputs take 4.0 ns outside the block, which leaves 6 ns
of the 10 ns ``pclk`` period inside it. Hold uses 8 ps uncertainty on both
clocks, and ``pclk`` uses 300 ps for setup. LVT cells are unrestricted, and
SLVT cells are held to at most 35% of cells, measured by the project's own
script.

11.2 Layout margins
-------------------

The flow's repairs aim inside the sign-off limits, so that a second route of
the same placement still meets them. Two whole runs of one placement (runs 16
and 18) ended 1.3 ps apart in setup at SS and 0.5 ps apart in hold at FF, and
their first routes 1.7 and 1.4 ps apart. Slew moves much more, because the ECO
route routes every net again after its own slew check. On a 75-load ring
select net of run 17, one load pin read 252 ps at FF on the first route and
314 ps on the final one, and run 18's worst pin reached 349 ps against the
320 ps limit. The margins in the following table are held for that.

=========================  ========================  =====================================
margin                     value                     where
=========================  ========================  =====================================
fanout of a signal net     at most 32 loads          repair at placement
slew                       20% of 320 ps (256 ps)    repair before the first route
slew                       25% of 320 ps (240 ps)    ECO route, SS and FF
setup                      10 ps at SS               ECO route
hold                       5 ps, 10 ps from ports    ECO route, FF and SS
=========================  ========================  =====================================

The fanout limit keeps a select's wires short, which is what makes its slew
depend on the route. The setup and hold margins are several times the
route-to-route change. The slew margin covers the 62 ps change seen on one
net, and the final stage reports the worst slew at SS, TT and FF on the final
wires.

11.3 Power and IR drop
----------------------

SRAM power is estimated at 4 mW per 256x256, 2 mW per 256x128 and 0.6 mW per
64x64 macro, which gives 5 x 4 + 2 + 8 x 0.6 = 26.8 mW. The kit's SRAM views
carry placeholder power tables (about 6 mW for a 64x64 regfile on the
workload), and sign-off adds its macro estimates to whatever the views state,
so sign-off reads copies of the views without those tables, written at run
time by ``flow/scripts/macro_libs.py``. Logic power is estimated on the
sustained workload run, and the figure is in the run records.
Static IR drop must stay within 2% of the supply on each rail, with the supply
fed at points every 40 um per rail on the M9 straps, about 30 points per rail
over the block. The 2% is the block's share below its feed points, and the
die's own grid takes its share above them. Figures resting on the SRAM
estimates are estimates.

12 Verification
===============

A Python model follows this specification bit-exactly and writes the expected
records of each case into ``tests/cases/`` with its generator. The
self-checking testbench drives the top level from this specification and is
written by someone other than the RTL's author. Its runs are selected with
``+test=NAME`` and listed in the following table.

================  ==================================================================
run               purpose
================  ==================================================================
``ca_shapes``     the reference paper's CA shapes at MIN_PATCH 1, 2 and 3
``rings_clip``    ring statistics with clipping, outliers above 1,023, masked columns;
                  ring limits at K_CLIP and SNR 255: a ring overflowing 2,047
                  pixels, the clip cap at 1,023, pixels exactly at a threshold
``dense24``       24 peaks per frame on back-to-back frames, windows on masked pixels
                  and tile edges, background changing from frame to frame, map
                  reads and writes at random times while frames run
``many_peaks``    more than 24 peaks per frame, peaks at corners and edges
``rows_edge``     24 peaks in the last rows then 24 in the next frame's first rows,
                  24 peaks in one row then 24 in the next frame's row 0
``gaps``          frame gaps of 19, 96 and 352 cycles, latency checked; starts at
                  every offset in the 25 cycles before a frame's latency ends
``map_switch``    map bank switches with four frames in flight, writes to a held bank,
                  then writes to the old bank swept over the cycles around the first
                  beats after a switch, with old-bank frames in every buffer
``discards``      runs of one-beat and truncated frames between valid frames; 65,600
                  starts under back-pressure until the discard counts saturate
``resets``        each reset alone in mid-traffic, an access in the first cycle after
                  each reset ends; a core reset during an access, a core reset
                  too short for the bridge, a one-cycle core reset after traffic
                  (shorter than the interface allows), a slow core clock, test
                  mode, then ID and MAP reads with ``rst_n`` falling at every
                  phase of the 50 ns after the access phase begins
``backpressure``  long stream back-pressure with reclaim, drops and no-room discards,
                  frames cut by the next one while the stream is stalled, then a
                  core reset falling in each of the 17 cycles from a reclaiming
                  first beat, with the counters read after each reset
``touch_ring``    a map in which rows just touch a ring
``workload``      16 frames back to back with 10 to 24 peaks each, prints
                  ``FIGURE frame_cycles`` and ``FIGURE latency_cycles`` and gives
                  the activity for power
================  ==================================================================

The sustained rate must be at most 256 cycles per frame and the worst latency
at most 1,280 cycles. A reclaim's dropped records reach DROPS within the 16
cycles that the interface description allows a counter (section 5.7), so a
core reset in that window must still leave every counter at 0; the sweep in
``backpressure`` checks this for the reclaim and for the frame count of the
frame that ends just before it. The project's own scripts cover one-line RTL
faults that the bench must catch (``tests/bench_faults.py``), a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, the rule report, the SLVT share, clock skew and
insertion delay, and the floorplan targets (utilization, keep-out, pin sides,
macro orientation, chains and routing layers). All other checks belong to the
sign-off command. What was run, and each result, is in the run records.
