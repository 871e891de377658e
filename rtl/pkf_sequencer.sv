// ----------------------------------------------------------------------
// pkf_sequencer.sv: frame table, free lists and engine schedule
// ----------------------------------------------------------------------

module pkf_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration taken at a frame's first beat
  input  logic [1:0]   active_bank,
  input  logic [1:0]   min_patch,
  input  logic [7:0]   k_clip,
  input  logic [7:0]   snr,

  // Framed beats
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         frame_cut,
  input  logic         frame_misplaced,
  input  logic         start_malformed,

  // Ingest of the same beat one cycle later
  output logic         ingest_write,
  output logic         ingest_first,
  output logic         ingest_last,
  output logic [2:0]   ingest_buffer,
  output logic         ingest_half,

  // Statistics flush, one pulse per bank and pass
  input  logic [3:0]   ingest_flushed,
  input  logic [3:0]   clip_flushed,

  // Limits step
  output logic         limits_start,
  output logic         limits_half,
  output logic         limits_set,
  output logic [7:0]   limits_scale,
  input  logic         limits_done,

  // Clip pass
  output logic         clip_start,
  output logic [2:0]   clip_buffer,
  output logic [1:0]   clip_bank,
  output logic         clip_half,
  output logic         clip_set,
  input  logic         clip_ready,

  // Background step
  output logic         background_start,
  output logic         background_half,
  output logic         background_set,
  output logic [7:0]   background_scale,
  input  logic         background_done,

  // Detect step
  output logic         detect_start,
  output logic [2:0]   detect_tag,
  output logic [2:0]   detect_buffer,
  output logic [1:0]   detect_bank,
  output logic         detect_set,
  output logic [1:0]   detect_min_patch,
  input  logic         detect_ready,
  input  logic         detect_reads_done,
  input  logic [2:0]   detect_reads_done_tag,
  input  logic         detect_frame_done,
  input  logic [2:0]   detect_frame_done_tag,
  input  logic [10:0]  detect_found,
  input  logic [4:0]   detect_kept,
  input  logic [10:0]  detect_beyond,
  input  logic         peak_pushed,
  input  logic [6:0]   queue_count,

  // Integrate step
  output logic         integrate_start,
  output logic [2:0]   integrate_tag,
  output logic [2:0]   integrate_buffer,
  output logic [7:0]   integrate_frame,
  output logic         integrate_peaks_complete,
  output logic         integrate_cut,
  input  logic         integrate_busy,
  input  logic         integrate_done,
  input  logic         record_push,
  output logic         record_enable,

  // Peak queue
  output logic         queue_flush,
  output logic [2:0]   queue_flush_tag,

  // Buffer ownership
  output logic [4:0]   owner_ingest,
  output logic [4:0]   owner_clip,
  output logic [4:0]   owner_detect,
  output logic [4:0]   owner_integrate,

  // Summaries
  output logic         frame_summary_write,
  output logic [2:0]   frame_summary_slot,
  output logic [30:0]  frame_summary_head,
  output logic [31:0]  frame_summary_tail,
  output logic         error_summary_write,
  output logic [2:0]   error_summary_slot,
  output logic [39:0]  error_summary_head,
  output logic [31:0]  error_summary_tail,
  input  logic         summary_sent,

  // Status and counters
  output logic [3:0]   frame_banks,
  output logic [2:0]   frames_in_flight,
  output logic         summary_full,
  output logic         count_frame,
  output logic [1:0]   count_malformed,
  output logic         count_no_room,
  output logic [4:0]   count_dropped,
  output logic [10:0]  count_beyond
);

  localparam int BUFFERS = 5;
  localparam int SLOTS   = 8;
  localparam int KEPT    = 24;
  localparam int QUEUE   = 72;

  typedef enum logic [3:0] {
    FREE,
    INGEST,
    INGEST_FLUSH,
    LIMITS_WAIT,
    LIMITS,
    CLIP_WAIT,
    CLIP,
    BACKGROUND_WAIT,
    BACKGROUND,
    DETECT_WAIT,
    DETECT,
    INTEGRATE_WAIT,
    INTEGRATE
  } frame_state_t;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ----------------------------------------------------------------------
  // Frame table, indexed by buffer
  // ----------------------------------------------------------------------

  frame_state_t       state [BUFFERS];
  frame_state_t       state_next [BUFFERS];
  logic [BUFFERS-1:0] held;
  logic [BUFFERS-1:0] held_next;
  logic [BUFFERS-1:0] detected;
  logic [BUFFERS-1:0] detected_next;

  logic [2:0]         serial [BUFFERS];
  logic [1:0]         bank [BUFFERS];
  logic               ingest_half_of [BUFFERS];
  logic               clip_half_of [BUFFERS];
  logic               limits_set_of [BUFFERS];
  logic               threshold_set_of [BUFFERS];
  logic [1:0]         min_patch_of [BUFFERS];
  logic [7:0]         k_clip_of [BUFFERS];
  logic [7:0]         snr_of [BUFFERS];
  logic [31:0]        timestamp [BUFFERS];
  logic [7:0]         number [BUFFERS];
  logic [2:0]         slot [BUFFERS];
  logic [10:0]        found [BUFFERS];
  logic [4:0]         kept [BUFFERS];

  // Buffer of each serial number, in acceptance order
  logic [2:0]         order [8];
  logic [2:0]         tail_serial;
  logic [2:0]         oldest_serial;
  logic [2:0]         oldest_frame;
  logic [BUFFERS-1:0] reclaimable;

  // ----------------------------------------------------------------------
  // Engine and resource state
  // ----------------------------------------------------------------------

  logic [2:0]  limits_serial;
  logic [2:0]  clip_serial;
  logic [2:0]  background_serial;
  logic [2:0]  detect_serial;
  logic [2:0]  integrate_serial;

  logic        ingest_active;
  logic [2:0]  ingest_frame;
  logic        ingest_frame_half;
  logic        flush_pending;
  logic [2:0]  flush_frame;
  logic [3:0]  ingest_flush_seen;
  logic [3:0]  clip_flush_seen;
  logic        limits_busy;
  logic [2:0]  limits_frame;
  logic [1:0]  clip_passes;
  logic [2:0]  clip_frame [2];
  logic        background_busy;
  logic [2:0]  background_frame;
  logic [6:0]  queue_reserved;
  logic        integrating;
  logic [2:0]  integrate_frame_buffer;
  logic [4:0]  sent;

  logic [1:0]  ingest_half_free;
  logic [1:0]  clip_half_free;
  logic [1:0]  limits_set_free;
  logic [1:0]  threshold_set_free;

  logic [2:0]  summary_tail;
  logic [3:0]  summary_used;
  logic [15:0] malformed_run;
  logic [15:0] no_room_run;
  logic [7:0]  frame_number;
  logic [31:0] cycle_count;

  // ----------------------------------------------------------------------
  // Acceptance at a first beat
  // ----------------------------------------------------------------------

  // A first beat may take what is released in its own cycle: the buffer
  // and half of a frame discarded by this beat, the buffer of a finished
  // integration, the half of a finished limits step and a sent summary.
  logic        discard;
  logic [1:0]  malformed_count;
  logic [15:0] malformed_sum;
  logic        error_ahead;
  logic        integrate_end;
  logic [4:0]  free_buffers;
  logic [2:0]  free_buffer;
  logic        buffer_ok;
  logic        reclaim_ok;
  logic [1:0]  half_free;
  logic [2:0]  tail_serial_after;
  logic [2:0]  summary_tail_after;
  logic [3:0]  summary_used_after;
  logic        space_ok;
  logic        accept;
  logic        room_fail;
  logic        reclaim;
  logic [2:0]  accept_frame;
  logic        accept_half;

  always_comb begin
    discard         = ingest_active & (frame_cut | frame_misplaced);
    malformed_count = 2'(start_malformed) + 2'(discard);
    malformed_sum   = saturate_add(malformed_run, malformed_count);
    error_ahead     = (malformed_run != 16'd0) | (malformed_count != 2'd0) | (no_room_run != 16'd0);
    integrate_end   = integrating & integrate_done;

    free_buffer = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      free_buffers[b] = (state[b] == FREE)
                      | (discard & (ingest_frame == 3'(b)))
                      | (integrate_end & (integrate_frame_buffer == 3'(b)));
      if (free_buffers[b]) begin
        free_buffer = 3'(b);
      end
    end
    buffer_ok  = |free_buffers;
    reclaim_ok = reclaimable[oldest_frame];

    half_free = ingest_half_free;
    if (limits_busy && limits_done) begin
      half_free[ingest_half_of[limits_frame]] = 1'b1;
    end
    if (discard) begin
      half_free[ingest_frame_half] = 1'b1;
    end

    tail_serial_after  = tail_serial - 3'(discard);
    summary_tail_after = summary_tail - 3'(discard);
    summary_used_after = summary_used - 4'(summary_sent) - 4'(discard);
    space_ok           = error_ahead ? (summary_used_after < 4'(SLOTS - 1)) : (summary_used_after < 4'(SLOTS));

    accept       = beat_first & (buffer_ok | reclaim_ok) & (|half_free) & space_ok;
    room_fail    = beat_first & !accept;
    reclaim      = accept & !buffer_ok;
    accept_frame = buffer_ok ? free_buffer : oldest_frame;
    accept_half  = !half_free[0];
  end

  // ----------------------------------------------------------------------
  // Engine starts
  // ----------------------------------------------------------------------

  logic       ingest_flushed_all;
  logic       clip_flushed_all;
  logic [2:0] limits_candidate;
  logic [2:0] clip_candidate;
  logic [2:0] background_candidate;
  logic [2:0] detect_candidate;
  logic [2:0] integrate_candidate;
  logic       limits_go;
  logic       clip_go;
  logic       background_go;
  logic       detect_go;
  logic       integrate_ready;
  logic       integrate_go;
  logic       limits_new_set;
  logic       clip_new_half;
  logic       background_new_set;
  logic       reclaim_skip;
  logic       reclaim_cut;
  logic       complete;
  logic       error_idle;
  logic       error_fill;
  logic       frame_fill;
  logic [1:0] reservations;
  logic [15:0] no_room_more;

  assign ingest_flushed_all   = flush_pending & ((ingest_flush_seen | ingest_flushed) == 4'hF);
  assign clip_flushed_all     = (clip_passes != 2'd0) & ((clip_flush_seen | clip_flushed) == 4'hF);

  assign limits_candidate     = order[limits_serial];
  assign clip_candidate       = order[clip_serial];
  assign background_candidate = order[background_serial];
  assign detect_candidate     = order[detect_serial];
  assign integrate_candidate  = order[integrate_serial];

  assign limits_go       = !limits_busy & (|limits_set_free) & (state[limits_candidate] == LIMITS_WAIT) & (serial[limits_candidate] == limits_serial);
  assign clip_go         = clip_ready & !clip_start & (|clip_half_free) & (state[clip_candidate] == CLIP_WAIT) & (serial[clip_candidate] == clip_serial);
  assign background_go   = !background_busy & (|threshold_set_free) & (state[background_candidate] == BACKGROUND_WAIT) & (serial[background_candidate] == background_serial);
  assign integrate_ready = !integrating & !integrate_busy & (state[integrate_candidate] == INTEGRATE_WAIT) & (serial[integrate_candidate] == integrate_serial);

  // A frame is detected only when the peak queue can take all its kept
  // peaks besides those still due from frames in detection, so the
  // automaton never meets a full queue. The detect front may lower ready
  // in any cycle, so its start is given in the cycle of the decision.
  logic queue_room;

  assign queue_room = ({1'b0, queue_count} + {1'b0, queue_reserved} + 8'(KEPT)) <= 8'(QUEUE);
  assign detect_go  = detect_ready & queue_room & (state[detect_candidate] == DETECT_WAIT) & (serial[detect_candidate] == detect_serial);

  assign limits_new_set     = !limits_set_free[0];
  assign clip_new_half      = !clip_half_free[0];
  assign background_new_set = !threshold_set_free[0];

  // A reclaimed frame that was waiting for the integrator is skipped
  assign reclaim_skip  = reclaim & (state[oldest_frame] == INTEGRATE_WAIT);
  assign reclaim_cut   = reclaim & (state[oldest_frame] == INTEGRATE);
  assign integrate_go  = integrate_ready & !reclaim_skip;
  assign complete      = ingest_active & beat_valid & beat_last;

  assign error_idle   = !beat_first & !(ingest_active & !discard & !complete) & error_ahead & (summary_used_after < 4'(SLOTS));
  assign error_fill   = (accept & error_ahead) | error_idle;
  assign frame_fill   = integrate_end | reclaim;
  assign reservations = 2'(error_fill) + 2'(accept);
  assign no_room_more = saturate_add(no_room_run, 2'd1);

  // ----------------------------------------------------------------------
  // Frame states
  // ----------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      state_next[b] = state[b];
    end
    held_next     = held;
    detected_next = detected;

    if (ingest_flushed_all) begin
      state_next[flush_frame] = LIMITS_WAIT;
    end
    if (limits_busy && limits_done) begin
      state_next[limits_frame] = CLIP_WAIT;
    end
    if (clip_flushed_all) begin
      state_next[clip_frame[0]] = BACKGROUND_WAIT;
    end
    if (background_busy && background_done) begin
      state_next[background_frame] = DETECT_WAIT;
    end
    if (detect_reads_done) begin
      state_next[detect_reads_done_tag] = INTEGRATE_WAIT;
      held_next[detect_reads_done_tag]  = 1'b0;
    end
    if (detect_frame_done) begin
      detected_next[detect_frame_done_tag] = 1'b1;
    end
    if (integrate_end) begin
      state_next[integrate_frame_buffer] = FREE;
    end
    if (limits_go) begin
      state_next[limits_candidate] = LIMITS;
    end
    if (clip_go) begin
      state_next[clip_candidate] = CLIP;
    end
    if (background_go) begin
      state_next[background_candidate] = BACKGROUND;
    end
    if (detect_go) begin
      state_next[detect_candidate] = DETECT;
    end
    if (integrate_go) begin
      state_next[integrate_candidate] = INTEGRATE;
    end
    if (discard) begin
      state_next[ingest_frame] = FREE;
      held_next[ingest_frame]  = 1'b0;
    end
    if (complete) begin
      state_next[ingest_frame] = INGEST_FLUSH;
    end
    if (accept) begin
      state_next[accept_frame]    = INGEST;
      held_next[accept_frame]     = 1'b1;
      detected_next[accept_frame] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= FREE;
      end
      held     <= '0;
      detected <= '0;
    end
    else begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= state_next[b];
      end
      held     <= held_next;
      detected <= detected_next;
    end
  end

  // The acceptance order is reset, so that the candidate frames that it
  // selects are known from the first cycle after reset: the output valid
  // and last depend on them through the steps' start decisions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        order[e] <= '0;
      end
    end
    else if (accept) begin
      order[tail_serial_after] <= accept_frame;
    end
  end

  // The oldest frame and whether it may be reclaimed are kept in registers
  // to shorten the first-beat decision. A frame becomes reclaimable one
  // cycle after its detect step ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_frame <= '0;
      reclaimable  <= '0;
    end
    else begin
      if (frame_fill) begin
        oldest_frame <= (accept && (tail_serial_after == oldest_serial + 3'd1)) ? accept_frame : order[oldest_serial + 3'd1];
      end
      else if (accept && (tail_serial_after == oldest_serial)) begin
        oldest_frame <= accept_frame;
      end
      for (int b = 0; b < BUFFERS; b++) begin
        reclaimable[b] <= detected[b] & ((state[b] == INTEGRATE_WAIT) | (state[b] == INTEGRATE));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame fields
  // ----------------------------------------------------------------------

  // The fields taken at the first beat are written one cycle later. No
  // step reads them that early, and the accept decision stays off their
  // enables.
  logic        accepted;
  logic [2:0]  accepted_frame;
  logic [2:0]  accepted_serial;
  logic [2:0]  accepted_slot;
  logic        accepted_half;
  logic [1:0]  accepted_bank;
  logic [1:0]  accepted_min_patch;
  logic [7:0]  accepted_k_clip;
  logic [7:0]  accepted_snr;
  logic [31:0] accepted_timestamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end
    else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_frame     <= accept_frame;
    accepted_serial    <= tail_serial_after;
    accepted_slot      <= summary_tail_after + 3'(error_ahead);
    accepted_half      <= accept_half;
    accepted_bank      <= active_bank;
    accepted_min_patch <= min_patch;
    accepted_k_clip    <= k_clip;
    accepted_snr       <= snr;
    accepted_timestamp <= cycle_count;
  end

  // Fields taken at acceptance and at the end of detection, each frame's
  // behind its own clock gates
  for (genvar f = 0; f < BUFFERS; f++) begin : g_frame
    logic        accept_clk;
    logic        detect_clk;
    logic [2:0]  frame_serial;
    logic [2:0]  frame_slot;
    logic        frame_half;
    logic [1:0]  frame_bank;
    logic [1:0]  frame_min_patch;
    logic [7:0]  frame_k_clip;
    logic [7:0]  frame_snr;
    logic [31:0] frame_timestamp;
    logic [10:0] frame_found;
    logic [4:0]  frame_kept;

    pkf_clock_gate u_accept_gate (
      .clk       (clk),
      .enable    (accepted & (accepted_frame == 3'(f))),
      .scan_en   (scan_en),
      .gated_clk (accept_clk)
    );

    pkf_clock_gate u_detect_gate (
      .clk       (clk),
      .enable    (detect_frame_done & (detect_frame_done_tag == 3'(f))),
      .scan_en   (scan_en),
      .gated_clk (detect_clk)
    );

    always_ff @(posedge accept_clk) begin
      frame_serial    <= accepted_serial;
      frame_slot      <= accepted_slot;
      frame_half      <= accepted_half;
      frame_bank      <= accepted_bank;
      frame_min_patch <= accepted_min_patch;
      frame_k_clip    <= accepted_k_clip;
      frame_snr       <= accepted_snr;
      frame_timestamp <= accepted_timestamp;
    end

    always_ff @(posedge detect_clk) begin
      frame_found <= detect_found;
      frame_kept  <= detect_kept;
    end

    assign serial[f]         = frame_serial;
    assign slot[f]           = frame_slot;
    assign ingest_half_of[f] = frame_half;
    assign bank[f]           = frame_bank;
    assign min_patch_of[f]   = frame_min_patch;
    assign k_clip_of[f]      = frame_k_clip;
    assign snr_of[f]         = frame_snr;
    assign timestamp[f]      = frame_timestamp;
    assign found[f]          = frame_found;
    assign kept[f]           = frame_kept;
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      number[ingest_frame] <= frame_number;
    end
    if (limits_go) begin
      limits_set_of[limits_candidate] <= limits_new_set;
    end
    if (clip_go) begin
      clip_half_of[clip_candidate] <= clip_new_half;
    end
    if (background_go) begin
      threshold_set_of[background_candidate] <= background_new_set;
    end
  end

  // ----------------------------------------------------------------------
  // Engines, resources and summary space
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_serial        <= '0;
      oldest_serial      <= '0;
      limits_serial      <= '0;
      clip_serial        <= '0;
      background_serial  <= '0;
      detect_serial      <= '0;
      integrate_serial   <= '0;
      ingest_active      <= 1'b0;
      flush_pending      <= 1'b0;
      ingest_flush_seen  <= '0;
      clip_flush_seen    <= '0;
      limits_busy        <= 1'b0;
      clip_passes        <= '0;
      background_busy    <= 1'b0;
      queue_reserved     <= '0;
      integrating        <= 1'b0;
      sent               <= '0;
      ingest_half_free   <= 2'b11;
      clip_half_free     <= 2'b11;
      limits_set_free    <= 2'b11;
      threshold_set_free <= 2'b11;
      summary_tail       <= '0;
      summary_used       <= '0;
      malformed_run      <= '0;
      no_room_run        <= '0;
      frame_number       <= '0;
      cycle_count        <= '0;
    end
    else begin
      cycle_count <= cycle_count + 32'd1;

      // Acceptance order
      tail_serial   <= tail_serial_after + 3'(accept);
      oldest_serial <= oldest_serial + 3'(frame_fill);

      // Ingest
      ingest_active <= (ingest_active & !discard & !complete) | accept;
      if (complete) begin
        frame_number <= frame_number + 8'd1;
      end
      ingest_half_free <= half_free & ~(accept ? (2'b01 << accept_half) : 2'b00);

      // Ingest sums flushed
      if (complete) begin
        flush_pending <= 1'b1;
      end
      else if (ingest_flushed_all) begin
        flush_pending <= 1'b0;
      end
      ingest_flush_seen <= (flush_pending & !ingest_flushed_all) ? (ingest_flush_seen | ingest_flushed) : 4'd0;

      // Limits step
      if (limits_go) begin
        limits_busy   <= 1'b1;
        limits_serial <= limits_serial + 3'd1;
      end
      else if (limits_done) begin
        limits_busy <= 1'b0;
      end

      // Clip passes, in order until their sums are flushed
      if (clip_go) begin
        clip_serial <= clip_serial + 3'd1;
      end
      clip_passes     <= clip_passes + 2'(clip_go) - 2'(clip_flushed_all);
      clip_flush_seen <= ((clip_passes != 2'd0) & !clip_flushed_all) ? (clip_flush_seen | clip_flushed) : 4'd0;

      // Background step
      if (background_go) begin
        background_busy   <= 1'b1;
        background_serial <= background_serial + 3'd1;
      end
      else if (background_done) begin
        background_busy <= 1'b0;
      end

      // Detect step, with the queue space its frames may still need
      if (detect_go) begin
        detect_serial <= detect_serial + 3'd1;
      end
      queue_reserved <= queue_reserved
                      + (detect_go ? 7'(KEPT) : 7'd0)
                      - 7'(peak_pushed)
                      - (detect_frame_done ? 7'(KEPT) - 7'(detect_kept) : 7'd0);

      // Integrate step
      if (integrate_go || reclaim_skip) begin
        integrate_serial <= integrate_serial + 3'd1;
      end
      if (integrate_go) begin
        integrating <= 1'b1;
        sent        <= '0;
      end
      else begin
        if (integrate_end || reclaim_cut) begin
          integrating <= 1'b0;
        end
        sent <= sent + 5'(integrating & record_push);
      end

      // Sets and halves
      if (limits_go) begin
        limits_set_free[limits_new_set] <= 1'b0;
      end
      if (clip_flushed_all) begin
        limits_set_free[limits_set_of[clip_frame[0]]] <= 1'b1;
      end
      if (clip_go) begin
        clip_half_free[clip_new_half] <= 1'b0;
      end
      if (background_busy && background_done) begin
        clip_half_free[clip_half_of[background_frame]] <= 1'b1;
      end
      if (background_go) begin
        threshold_set_free[background_new_set] <= 1'b0;
      end
      if (detect_frame_done) begin
        threshold_set_free[threshold_set_of[detect_frame_done_tag]] <= 1'b1;
      end

      // Summary space
      summary_tail <= summary_tail_after + 3'(reservations);
      summary_used <= summary_used_after + 4'(reservations);

      // Discard runs, cleared by an error summary
      if (error_fill) begin
        malformed_run <= '0;
        no_room_run   <= '0;
      end
      else begin
        malformed_run <= malformed_sum;
        if (room_fail) begin
          no_room_run <= no_room_more;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ingest_frame      <= accept_frame;
      ingest_frame_half <= accept_half;
    end
    if (complete) begin
      flush_frame <= ingest_frame;
    end
    if (limits_go) begin
      limits_frame <= limits_candidate;
    end
    if (clip_flushed_all) begin
      clip_frame[0] <= clip_frame[1];
    end
    if (clip_go) begin
      clip_frame[(clip_flushed_all || (clip_passes == 2'd0)) ? 1'b0 : 1'b1] <= clip_candidate;
    end
    if (background_go) begin
      background_frame <= background_candidate;
    end
    if (integrate_go) begin
      integrate_frame_buffer <= integrate_candidate;
    end
  end

  // ----------------------------------------------------------------------
  // Engine commands
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_write     <= 1'b0;
      ingest_first     <= 1'b0;
      ingest_last      <= 1'b0;
      limits_start     <= 1'b0;
      clip_start       <= 1'b0;
      background_start <= 1'b0;
      integrate_start  <= 1'b0;
      integrate_cut    <= 1'b0;
      record_enable    <= 1'b0;
      queue_flush      <= 1'b0;
    end
    else begin
      ingest_write     <= beat_valid & (beat_first ? accept : ingest_active);
      ingest_first     <= accept;
      ingest_last      <= complete;
      limits_start     <= limits_go;
      clip_start       <= clip_go;
      background_start <= background_go;
      integrate_start  <= integrate_go;
      integrate_cut    <= reclaim_cut;
      record_enable    <= integrate_go | (integrating & !integrate_end & !reclaim_cut);
      queue_flush      <= reclaim;
    end
  end

  always_ff @(posedge clk) begin
    ingest_buffer   <= accept ? accept_frame : ingest_frame;
    ingest_half     <= accept ? accept_half : ingest_frame_half;
    queue_flush_tag <= oldest_frame;
    if (limits_go) begin
      limits_half  <= ingest_half_of[limits_candidate];
      limits_set   <= limits_new_set;
      limits_scale <= k_clip_of[limits_candidate];
    end
    if (clip_go) begin
      clip_buffer <= clip_candidate;
      clip_bank   <= bank[clip_candidate];
      clip_half   <= clip_new_half;
      clip_set    <= limits_set_of[clip_candidate];
    end
    if (background_go) begin
      background_half  <= clip_half_of[background_candidate];
      background_set   <= background_new_set;
      background_scale <= snr_of[background_candidate];
    end
    if (integrate_go) begin
      integrate_tag    <= integrate_candidate;
      integrate_buffer <= integrate_candidate;
      integrate_frame  <= number[integrate_candidate];
    end
    integrate_peaks_complete <= integrate_go ? detected_next[integrate_candidate] : detected_next[integrate_frame_buffer];
  end

  assign detect_start     = detect_go;
  assign detect_tag       = detect_candidate;
  assign detect_buffer    = detect_candidate;
  assign detect_bank      = bank[detect_candidate];
  assign detect_set       = threshold_set_of[detect_candidate];
  assign detect_min_patch = min_patch_of[detect_candidate];

  // ----------------------------------------------------------------------
  // Buffer ownership
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_ingest    <= '0;
      owner_clip      <= '0;
      owner_detect    <= '0;
      owner_integrate <= '0;
    end
    else begin
      for (int b = 0; b < BUFFERS; b++) begin
        owner_ingest[b]    <= (state_next[b] == INGEST) | (state_next[b] == INGEST_FLUSH);
        owner_clip[b]      <= (state_next[b] == CLIP);
        owner_detect[b]    <= (state_next[b] == DETECT);
        owner_integrate[b] <= (state_next[b] == INTEGRATE);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Summaries
  // ----------------------------------------------------------------------

  // Frames end in order, so a summary is always the oldest frame's. Its
  // contents are loaded every cycle and written when a frame ends.
  logic [4:0] fill_sent;
  logic [4:0] fill_dropped;

  assign fill_sent    = integrating ? (sent + 5'(record_push)) : 5'd0;
  assign fill_dropped = kept[oldest_frame] - fill_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_summary_write <= 1'b0;
      error_summary_write <= 1'b0;
    end
    else begin
      frame_summary_write <= frame_fill;
      error_summary_write <= error_fill;
    end
  end

  always_ff @(posedge clk) begin
    frame_summary_slot <= slot[oldest_frame];
    frame_summary_head <= {number[oldest_frame], found[oldest_frame], fill_sent, fill_dropped, bank[oldest_frame]};
    frame_summary_tail <= timestamp[oldest_frame];
    error_summary_slot <= summary_tail_after;
    error_summary_head <= {frame_number + 8'(complete), malformed_sum, no_room_run};
    error_summary_tail <= cycle_count;
  end

  // ----------------------------------------------------------------------
  // Status and counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_banks      <= '0;
      frames_in_flight <= '0;
      summary_full     <= 1'b0;
      count_frame      <= 1'b0;
      count_malformed  <= '0;
      count_no_room    <= 1'b0;
      count_dropped    <= '0;
      count_beyond     <= '0;
    end
    else begin
      // A buffer taken at the last edge has its bank in accepted_bank
      // until its gated field register loads it at this edge
      frame_banks <= '0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (held[b]) begin
          frame_banks[(accepted && (accepted_frame == 3'(b))) ? accepted_bank : bank[b]] <= 1'b1;
        end
      end
      frames_in_flight <= 3'(occupied_count(state));
      summary_full     <= (summary_used == 4'(SLOTS));
      count_frame      <= complete;
      count_malformed  <= malformed_count;
      count_no_room    <= room_fail;
      count_dropped    <= frame_fill ? fill_dropped : 5'd0;
      count_beyond     <= detect_frame_done ? detect_beyond : 11'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!integrate_end || (integrate_frame_buffer == oldest_frame));
      assert (!(integrate_end && reclaim));
      assert ((tail_serial == oldest_serial) || (oldest_frame == order[oldest_serial]));
      assert (summary_used <= 4'(SLOTS));
      assert (!(clip_go && (clip_passes == 2'd2)));
      assert (({1'b0, queue_count} + {1'b0, queue_reserved}) <= 8'(QUEUE));
    end
  end

  function automatic int occupied_count(input frame_state_t states [BUFFERS]);
    int count;
    count = 0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (states[b] != FREE) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

endmodule
