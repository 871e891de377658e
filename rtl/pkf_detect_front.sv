// ----------------------------------------------------------------------
// pkf_detect_front.sv: threshold compare, automaton and peak extraction
// ----------------------------------------------------------------------

module pkf_detect_front #(
  parameter int CA_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sequencer
  input  logic         start,
  input  logic [2:0]   start_tag,
  input  logic [2:0]   start_buffer,
  input  logic [1:0]   start_bank,
  input  logic         start_set,
  input  logic [1:0]   start_min_patch,
  output logic         ready,
  output logic         reads_done,
  output logic [2:0]   reads_done_tag,
  output logic         frame_done,
  output logic [2:0]   frame_done_tag,
  output logic [10:0]  frame_found,
  output logic [4:0]   frame_kept,
  output logic [10:0]  frame_beyond,

  // Frame store detect read port
  output logic         buf_read,
  output logic [2:0]   buf_buffer,
  output logic [7:0]   buf_address,
  input  logic [255:0] buf_data,

  // Ring map detect reader
  output logic         map_request,
  output logic [7:0]   map_address,
  input  logic         map_grant,
  input  logic         map_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] map_data,          // bits 127:125 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // Threshold lookup
  output logic         thr_set,
  output logic [19:0]  thr_ring,
  input  logic [63:0]  thr_value,

  // Background lookup
  output logic         peak_set,
  output logic [4:0]   peak_ring,
  input  logic [13:0]  peak_background,

  // Peak queue
  output logic         push,
  output logic [62:0]  push_entry,
  input  logic         queue_full
);

  // ======================================================================
  // Sizes
  // ======================================================================

  localparam int WORD        = 125;               // map row word without its reserved bits
  localparam int LOOKAHEAD   = 3;                 // map words requested ahead of the compare
  localparam int ROWS_HELD   = 8;                 // automaton rows waiting for extraction
  localparam int KEPT_LIMIT  = 24;
  localparam int FOUND_LIMIT = 2047;
  localparam int ITERATION   = $clog2(CA_DEPTH + 1);
  localparam int INFO        = 10;

  // Map words kept behind the compare. A row's word enters the extraction
  // window only when every earlier row has given its peaks, so the history
  // spans the automaton latency (5 cycles a stage) and the worst extraction
  // backlog, 24 peaks in a frame's last row followed by 24 in the next
  // frame's first row (about 52 cycles), at four cycles a row. The last
  // three rows are margin for a full peak queue.
  localparam int HISTORY     = (5 * CA_DEPTH + 60) / 4 + 1;
  localparam int SLOT        = $clog2(HISTORY);

  // ======================================================================
  // Row step
  // ======================================================================

  // Word w of a row is read in the cycle with phase w, and the automaton
  // takes a row at the end of phase 3.
  logic [1:0] phase;
  logic       step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end
    else begin
      phase <= phase + 2'd1;
    end
  end

  assign step = (phase == 2'd3);

  // ======================================================================
  // Frame start
  // ======================================================================

  logic       pending;
  logic [2:0] pending_tag;
  logic [2:0] pending_buffer;
  logic       pending_set;
  logic [1:0] pending_min_patch;
  logic       fetching;
  logic       accept;

  // A new frame is taken once the map words of the last are all requested,
  // so its first rows are fetched while the last one is still read. No
  // frame is taken while the peak queue is full.
  logic reads_begin;
  logic pending_next;
  logic fetching_next;

  assign accept       = start & ready;
  assign pending_next = accept | (pending & !reads_begin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ready   <= 1'b0;
    end
    else begin
      pending <= pending_next;
      ready   <= !pending_next & !fetching_next & !queue_full;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_tag       <= start_tag;
      pending_buffer    <= start_buffer;
      pending_set       <= start_set;
      pending_min_patch <= start_min_patch;
    end
  end

  // ======================================================================
  // Map word fetch
  // ======================================================================

  logic [5:0] fetch_row;
  logic [1:0] fetch_bank;
  logic [1:0] reserved;
  logic [1:0] lookahead_count;
  logic       lookahead_pop;
  logic       request_taken;
  logic [1:0] reserved_next;

  assign request_taken = map_request & map_grant;
  assign fetching_next = accept | (fetching & !(request_taken & (fetch_row == 6'd63)));
  assign reserved_next = reserved + 2'(request_taken) - 2'(lookahead_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching    <= 1'b0;
      reserved    <= '0;
      map_request <= 1'b0;
    end
    else begin
      fetching    <= fetching_next;
      reserved    <= reserved_next;
      map_request <= fetching_next & (reserved_next < 2'(LOOKAHEAD));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fetch_row  <= '0;
      fetch_bank <= start_bank;
    end
    else if (request_taken) begin
      fetch_row <= fetch_row + 6'd1;
    end
  end

  assign map_address = {fetch_bank, fetch_row};

  // Returned words wait in order for the compare
  logic [WORD-1:0] lookahead_word [LOOKAHEAD];
  logic [1:0]      lookahead_write;
  logic [1:0]      lookahead_read;

  for (genvar e = 0; e < LOOKAHEAD; e++) begin : g_lookahead
    logic            entry_clk;
    logic [WORD-1:0] entry;

    pkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (map_data_valid & (lookahead_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= map_data[WORD-1:0];
    end

    assign lookahead_word[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookahead_write <= '0;
      lookahead_read  <= '0;
      lookahead_count <= '0;
    end
    else begin
      if (map_data_valid) begin
        lookahead_write <= (lookahead_write == 2'(LOOKAHEAD - 1)) ? 2'd0 : lookahead_write + 2'd1;
      end
      if (lookahead_pop) begin
        lookahead_read <= (lookahead_read == 2'(LOOKAHEAD - 1)) ? 2'd0 : lookahead_read + 2'd1;
      end
      lookahead_count <= lookahead_count + 2'(map_data_valid) - 2'(lookahead_pop);
    end
  end

  // ======================================================================
  // Frame reads
  // ======================================================================

  logic       reading;
  logic [7:0] read_beat;
  logic [2:0] read_tag;
  logic       read_set;
  logic [1:0] read_min_patch;
  logic       reads_last;

  // Reads start at a row boundary once word 0 is here and word 1 has been
  // granted. Each later word is requested three rows ahead, at least ten
  // cycles before the compare needs it.
  assign reads_last    = reading & (read_beat == 8'd255);
  assign reads_begin   = step & (!reading | reads_last) & pending
                       & (lookahead_count != 2'd0) & (reserved >= 2'd2);
  assign lookahead_pop = reads_begin | (step & reading & !reads_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      reads_done <= 1'b0;
    end
    else begin
      reads_done <= reads_last;
      if (reads_begin) begin
        reading <= 1'b1;
      end
      else if (reads_last) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reads_begin) begin
      read_beat      <= '0;
      read_tag       <= pending_tag;
      buf_buffer     <= pending_buffer;
      read_set       <= pending_set;
      read_min_patch <= pending_min_patch;
    end
    else if (reading) begin
      read_beat <= read_beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reads_last) begin
      reads_done_tag <= read_tag;
    end
  end

  assign buf_read    = reading;
  assign buf_address = read_beat;

  // Word of the row being read
  logic [WORD-1:0] current_word;
  logic            history_write;

  logic current_clk;

  pkf_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (lookahead_pop),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= lookahead_word[lookahead_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write <= 1'b0;
    end
    else begin
      history_write <= lookahead_pop;
    end
  end

  // ======================================================================
  // Threshold compare
  // ======================================================================

  // Stage k holds the beat read k cycles ago; the data returns at stage 3.
  logic       beat_valid     [4];
  logic [1:0] beat_word      [4];
  logic [5:0] beat_row       [4];
  logic [2:0] beat_tag       [4];
  logic       beat_set       [4];
  logic [1:0] beat_min_patch [4];

  assign beat_valid[0]     = reading;
  assign beat_word[0]      = read_beat[1:0];
  assign beat_row[0]       = read_beat[7:2];
  assign beat_tag[0]       = read_tag;
  assign beat_set[0]       = read_set;
  assign beat_min_patch[0] = read_min_patch;

  for (genvar k = 1; k < 4; k++) begin : g_beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[k] <= 1'b0;
      end
      else begin
        beat_valid[k] <= beat_valid[k-1];
      end
    end

    always_ff @(posedge clk) begin
      beat_word[k]      <= beat_word[k-1];
      beat_row[k]       <= beat_row[k-1];
      beat_tag[k]       <= beat_tag[k-1];
      beat_set[k]       <= beat_set[k-1];
      beat_min_patch[k] <= beat_min_patch[k-1];
    end
  end

  logic compare_clk;

  pkf_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (beat_valid[0] | beat_valid[1] | beat_valid[2] | beat_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  // Ring and mask of the beat's pixels
  logic [79:0] decode_ring;
  logic [15:0] decode_masked;
  logic [79:0] pixel_ring;
  logic [15:0] pixel_masked [3:1];
  logic [31:0] pixel_bank   [3:1];

  pkf_ring_decode u_compare_decode (
    .descriptor ({3'b000, current_word}),
    .word       (beat_word[0]),
    .ring       (decode_ring),
    .masked     (decode_masked)
  );

  always_ff @(posedge compare_clk) begin
    pixel_ring      <= decode_ring;
    pixel_masked[1] <= decode_masked;
  end

  // One ring per bank in a beat, so the rings of a bank can be ORed
  logic [4:0]  bank_ring [4];
  logic [31:0] ring_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ring[b] = '0;
      for (int i = 0; i < 16; i++) begin
        if (pixel_ring[5*i +: 2] == 2'(b)) begin
          bank_ring[b] = bank_ring[b] | pixel_ring[5*i +: 5];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      ring_bank[2*i +: 2] = pixel_ring[5*i +: 2];
    end
  end

  always_ff @(posedge compare_clk) begin
    thr_set         <= beat_set[1];
    thr_ring        <= {bank_ring[3], bank_ring[2], bank_ring[1], bank_ring[0]};
    pixel_masked[2] <= pixel_masked[1];
    pixel_bank[2]   <= ring_bank;
  end

  logic [63:0] threshold;

  always_ff @(posedge compare_clk) begin
    threshold       <= thr_value;
    pixel_masked[3] <= pixel_masked[2];
    pixel_bank[3]   <= pixel_bank[2];
  end

  // Active pixels of the returning beat
  logic [15:0] active;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      active[i] = !pixel_masked[3][i] & (buf_data[16*i +: 16] > threshold[16*pixel_bank[3][2*i +: 2] +: 16]);
    end
  end

  // Row assembly, complete in the cycle the automaton takes the row
  logic [63:0]     row_bits;
  logic            row_valid;
  logic            row_first;
  logic [1:0]      row_min_patch;
  logic [INFO-1:0] row_info;

  always_ff @(posedge compare_clk) begin
    if (beat_valid[3]) begin
      row_bits[16*beat_word[3] +: 16] <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end
    else begin
      row_valid <= beat_valid[3] & (beat_word[3] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid[3] & (beat_word[3] == 2'd3)) begin
      row_first     <= (beat_row[3] == 6'd0);
      row_min_patch <= beat_min_patch[3];
      row_info      <= {beat_tag[3], beat_set[3], beat_row[3]};
    end
  end

  // ======================================================================
  // Automaton
  // ======================================================================

  logic                  ca_valid;
  logic [INFO-1:0]       ca_info;
  logic [63:0]           ca_peak;
  logic [255:0]          ca_iteration;

  pkf_ca_array #(
    .WIDTH (64),
    .DEPTH (CA_DEPTH),
    .INFO  (INFO)
  ) u_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step          (step),
    .in_valid      (row_valid),
    .in_first      (row_first),
    .in_row        (row_bits),
    .in_min_patch  (row_min_patch),
    .in_info       (row_info),
    .out_valid     (ca_valid),
    .out_info      (ca_info),
    .out_peak      (ca_peak),
    .out_iteration (ca_iteration)
  );

  // ======================================================================
  // Peak counts per frame
  // ======================================================================

  // The automaton output holds for four cycles, so the row is counted in
  // the cycle after out_valid.
  logic [6:0] peak_count;
  logic [6:0] row_peaks;
  logic       arrival;

  always_comb begin
    peak_count = '0;
    for (int x = 0; x < 64; x++) begin
      peak_count = peak_count + 7'(ca_peak[x]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end
    else begin
      arrival <= ca_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ca_valid) begin
      row_peaks <= peak_count;
    end
  end

  logic [2:0]  arrival_tag;
  logic        arrival_set;
  logic [5:0]  arrival_row;
  logic [10:0] found;
  logic [4:0]  kept;
  logic [10:0] beyond;
  logic [10:0] found_base;
  logic [4:0]  kept_base;
  logic [10:0] beyond_base;
  logic [4:0]  room;
  logic [4:0]  row_kept;
  logic [6:0]  row_beyond;
  logic [11:0] found_sum;
  logic [11:0] beyond_sum;
  logic [10:0] found_next;
  logic [4:0]  kept_next;
  logic [10:0] beyond_next;

  assign {arrival_tag, arrival_set, arrival_row} = ca_info;

  assign found_base  = (arrival_row == 6'd0) ? 11'd0 : found;
  assign kept_base   = (arrival_row == 6'd0) ? 5'd0 : kept;
  assign beyond_base = (arrival_row == 6'd0) ? 11'd0 : beyond;
  assign room        = 5'(KEPT_LIMIT) - kept_base;
  assign row_kept    = (row_peaks < 7'(room)) ? 5'(row_peaks) : room;
  assign row_beyond  = row_peaks - 7'(row_kept);
  assign found_sum   = 12'(found_base) + 12'(row_peaks);
  assign beyond_sum  = 12'(beyond_base) + 12'(row_beyond);
  assign found_next  = (found_sum > 12'(FOUND_LIMIT)) ? 11'(FOUND_LIMIT) : found_sum[10:0];
  assign kept_next   = kept_base + row_kept;
  assign beyond_next = (beyond_sum > 12'(FOUND_LIMIT)) ? 11'(FOUND_LIMIT) : beyond_sum[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found  <= '0;
      kept   <= '0;
      beyond <= '0;
    end
    else if (arrival) begin
      found  <= found_next;
      kept   <= kept_next;
      beyond <= beyond_next;
    end
  end

  // A frame is done once its last row has arrived and its kept peaks are
  // all in the queue.
  logic        done_pending;
  logic [2:0]  done_tag;
  logic [10:0] done_found;
  logic [4:0]  done_kept;
  logic [10:0] done_beyond;
  logic [5:0]  pushed;
  logic        push_taken;
  logic        done_ready;

  assign push_taken = push & !queue_full;
  assign done_ready = done_pending & (pushed == 6'(done_kept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      pushed       <= '0;
      frame_done   <= 1'b0;
    end
    else begin
      frame_done <= done_ready;
      if (arrival & (arrival_row == 6'd63)) begin
        done_pending <= 1'b1;
      end
      else if (done_ready) begin
        done_pending <= 1'b0;
      end
      pushed <= (done_ready ? 6'd0 : pushed) + 6'(push_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival & (arrival_row == 6'd63)) begin
      done_tag    <= arrival_tag;
      done_found  <= found_next;
      done_kept   <= kept_next;
      done_beyond <= beyond_next;
    end
  end

  always_ff @(posedge clk) begin
    if (done_ready) begin
      frame_done_tag <= done_tag;
      frame_found    <= done_found;
      frame_kept     <= done_kept;
      frame_beyond   <= done_beyond;
    end
  end

  // ======================================================================
  // Rows with kept peaks
  // ======================================================================

  // Row serial numbers count automaton rows from reset. The extraction
  // window matches its centre row against them.
  logic [6:0] arrived;
  logic       held_push;
  logic       held_pop;
  logic [2:0] held_write;
  logic [2:0] held_read;
  logic [3:0] held_count;

  assign held_push = arrival & (row_kept != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end
    else if (arrival) begin
      arrived <= arrived + 7'd1;
    end
  end

  // Two peaks are never side by side, since a kept or resurrected cell has
  // no active neighbour, so each pair of columns keeps one iteration field.
  logic [32*ITERATION-1:0] pair_iteration;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      pair_iteration[ITERATION*p +: ITERATION] = ca_peak[2*p] ? ca_iteration[8*p +: ITERATION]
                                                              : ca_iteration[8*p + 4 +: ITERATION];
    end
  end

  logic [63:0]             held_peaks     [ROWS_HELD];
  logic [32*ITERATION-1:0] held_iteration [ROWS_HELD];
  logic [4:0]              held_kept      [ROWS_HELD];
  logic [2:0]              held_tag       [ROWS_HELD];
  logic                    held_set       [ROWS_HELD];
  logic [5:0]              held_row       [ROWS_HELD];
  logic [6:0]              held_serial    [ROWS_HELD];

  for (genvar e = 0; e < ROWS_HELD; e++) begin : g_held
    logic                    entry_clk;
    logic [63:0]             entry_peaks;
    logic [32*ITERATION-1:0] entry_iteration;
    logic [4:0]              entry_kept;
    logic [2:0]              entry_tag;
    logic                    entry_set;
    logic [5:0]              entry_row;
    logic [6:0]              entry_serial;

    pkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (held_push & (held_write == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_peaks     <= ca_peak;
      entry_iteration <= pair_iteration;
      entry_kept      <= row_kept;
      entry_tag       <= arrival_tag;
      entry_set       <= arrival_set;
      entry_row       <= arrival_row;
      entry_serial    <= arrived;
    end

    assign held_peaks[e]     = entry_peaks;
    assign held_iteration[e] = entry_iteration;
    assign held_kept[e]      = entry_kept;
    assign held_tag[e]       = entry_tag;
    assign held_set[e]       = entry_set;
    assign held_row[e]       = entry_row;
    assign held_serial[e]    = entry_serial;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= '0;
      held_read  <= '0;
      held_count <= '0;
    end
    else begin
      if (held_push) begin
        held_write <= held_write + 3'd1;
      end
      if (held_pop) begin
        held_read <= held_read + 3'd1;
      end
      held_count <= held_count + 4'(held_push) - 4'(held_pop);
    end
  end

  // Oldest held row, the one being extracted, as an AND-OR over the read pointer
  logic [63:0]             oldest_peaks;
  logic [32*ITERATION-1:0] oldest_iteration;
  logic [4:0]              oldest_kept;
  logic [2:0]              oldest_tag;
  logic                    oldest_set;
  logic [5:0]              oldest_row;
  logic [6:0]              oldest_serial;

  always_comb begin
    oldest_peaks     = '0;
    oldest_iteration = '0;
    oldest_kept      = '0;
    oldest_tag       = '0;
    oldest_set       = '0;
    oldest_row       = '0;
    oldest_serial    = '0;
    for (int e = 0; e < ROWS_HELD; e++) begin
      if (held_read == 3'(e)) begin
        oldest_peaks     = oldest_peaks | held_peaks[e];
        oldest_iteration = oldest_iteration | held_iteration[e];
        oldest_kept      = oldest_kept | held_kept[e];
        oldest_tag       = oldest_tag | held_tag[e];
        oldest_set       = oldest_set | held_set[e];
        oldest_row       = oldest_row | held_row[e];
        oldest_serial    = oldest_serial | held_serial[e];
      end
    end
  end

  // ======================================================================
  // Work row
  // ======================================================================

  // The peaks of the oldest held row not yet taken; the row leaves the
  // held buffer with its last kept peak.
  logic        work_valid;
  logic [63:0] work_peaks;
  logic [4:0]  work_kept;
  logic        work_load;
  logic        work_finish;
  logic        work_clk;
  logic        extract;
  logic [63:0] lowest;

  assign work_load   = !work_valid & (held_count != 4'd0);
  assign work_finish = extract & (work_kept == 5'd1);
  assign held_pop    = work_finish;

  pkf_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_load | extract),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end
    else if (work_load) begin
      work_valid <= 1'b1;
    end
    else if (work_finish) begin
      work_valid <= 1'b0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (work_load) begin
      work_peaks <= oldest_peaks;
      work_kept  <= oldest_kept;
    end
    else begin
      work_peaks <= work_peaks & ~lowest;
      work_kept  <= work_kept - 5'd1;
    end
  end

  // Lowest remaining peak, by a parallel prefix OR
  logic [63:0]          prefix [7];
  logic [5:0]           lowest_x;
  logic [ITERATION-1:0] lowest_iteration;

  assign prefix[0] = work_peaks;

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign lowest = work_peaks & ~(prefix[6] << 1);

  always_comb begin
    lowest_x = '0;
    lowest_iteration = '0;
    for (int x = 0; x < 64; x++) begin
      if (lowest[x]) begin
        lowest_x = lowest_x | 6'(x);
      end
    end
    for (int p = 0; p < 32; p++) begin
      if (lowest[2*p] | lowest[2*p+1]) begin
        lowest_iteration = lowest_iteration | oldest_iteration[ITERATION*p +: ITERATION];
      end
    end
  end

  // ======================================================================
  // Map history
  // ======================================================================

  logic [WORD-1:0] history_word [HISTORY];
  logic [SLOT-1:0] history_write_slot;
  logic [SLOT-1:0] history_read_slot;
  logic [SLOT:0]   history_count;
  logic            history_read;

  for (genvar e = 0; e < HISTORY; e++) begin : g_history
    logic            entry_clk;
    logic [WORD-1:0] entry;

    pkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (history_write & (history_write_slot == SLOT'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= current_word;
    end

    assign history_word[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write_slot <= '0;
      history_read_slot  <= '0;
      history_count      <= '0;
    end
    else begin
      if (history_write) begin
        history_write_slot <= (history_write_slot == SLOT'(HISTORY - 1)) ? '0 : history_write_slot + 1'b1;
      end
      if (history_read) begin
        history_read_slot <= (history_read_slot == SLOT'(HISTORY - 1)) ? '0 : history_read_slot + 1'b1;
      end
      history_count <= history_count + (SLOT+1)'(history_write) - (SLOT+1)'(history_read);
    end
  end

  // ======================================================================
  // Extraction window
  // ======================================================================

  // Rows centre-2 to centre+2 of the frame being extracted. The window walks
  // every row of every frame plus two empty rows after each frame, so it
  // never holds rows of two frames.
  logic [4:0]  window_valid;
  logic [63:0] window_mask [5];
  logic [60:0] window_ring [3];
  logic [6:0]  shift_row;
  logic [6:0]  left;
  logic        incoming_real;
  logic        centre_pending;
  logic        centre_done;
  logic        advance;
  logic        extract_valid;
  logic        stall;
  logic        window_clk;
  logic [WORD-1:0] incoming;

  assign incoming_real  = (shift_row < 7'd64);
  assign centre_pending = (held_count != 4'd0) & (oldest_serial == left);
  assign centre_done    = !window_valid[2] | ((arrived != left) & !centre_pending);
  assign advance        = centre_done & (!incoming_real | (history_count != '0)) & !extract_valid;
  assign history_read   = advance & incoming_real;

  always_comb begin
    incoming = '0;
    for (int e = 0; e < HISTORY; e++) begin
      incoming = incoming | (history_word[e] & {WORD{history_read_slot == SLOT'(e)}});
    end
  end

  pkf_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      shift_row    <= '0;
      left         <= '0;
    end
    else if (advance) begin
      window_valid <= {incoming_real, window_valid[4:1]};
      shift_row    <= (shift_row == 7'd65) ? 7'd0 : shift_row + 7'd1;
      if (window_valid[2]) begin
        left <= left + 7'd1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 4; k++) begin
      window_mask[k] <= window_mask[k+1];
    end
    window_mask[4] <= incoming[63:0];
    window_ring[0] <= window_ring[1];
    window_ring[1] <= window_ring[2];
    window_ring[2] <= incoming[WORD-1:64];
  end

  // ======================================================================
  // Peak extraction
  // ======================================================================

  assign extract = work_valid & window_valid[2] & (oldest_serial == left) & !stall;

  // Stage 1: the peak's column, one-hot, and its window
  logic [63:0]          extract_lowest;
  logic [5:0]           extract_x;
  logic [ITERATION-1:0] extract_iteration;
  logic [2:0]           extract_tag;
  logic                 extract_set;
  logic [5:0]           extract_row;
  logic                 extract_clk;

  pkf_clock_gate u_extract_gate (
    .clk       (clk),
    .enable    (extract),
    .scan_en   (scan_en),
    .gated_clk (extract_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end
    else if (!stall) begin
      extract_valid <= extract;
    end
  end

  always_ff @(posedge extract_clk) begin
    extract_lowest    <= lowest;
    extract_x         <= lowest_x;
    extract_iteration <= lowest_iteration;
    extract_tag       <= oldest_tag;
    extract_set       <= oldest_set;
    extract_row       <= oldest_row;
  end

  // Usable bit (dy+2)*5 + (dx+2): the window pixel is in the tile and unmasked
  logic [24:0] usable;

  always_comb begin
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        logic hit;
        hit = 1'b0;
        for (int x = 0; x < 64; x++) begin
          if (x + dx - 2 >= 0 && x + dx - 2 < 64) begin
            hit = hit | (extract_lowest[x] & !window_mask[dy][x + dx - 2]);
          end
        end
        usable[5*dy + dx] = window_valid[dy] & hit;
      end
    end
  end

  // Ring of the peak's column from the centre row's boundaries. Only one
  // column is needed here, so the rule is applied to it alone rather than
  // decoding a whole word.
  logic [4:0] first_ring;
  logic [3:0] rises;
  logic [3:0] falls;
  logic [4:0] ring_at_peak;

  assign first_ring = window_ring[0][4:0];

  always_comb begin
    rises = '0;
    falls = '0;
    for (int j = 0; j < 8; j++) begin
      logic [5:0] column;
      logic       down;
      logic       passed;
      column = window_ring[0][5 + 7*j +: 6];
      down   = window_ring[0][5 + 7*j + 6];
      passed = (column != 6'd0) & (column <= extract_x);
      rises  = rises + 4'(passed & !down);
      falls  = falls + 4'(passed & down);
    end
  end

  assign ring_at_peak = first_ring + 5'(rises) - 5'(falls);

  // Stage 2: background lookup
  logic                 lookup_valid;
  logic [5:0]           lookup_x;
  logic [ITERATION-1:0] lookup_iteration;
  logic [2:0]           lookup_tag;
  logic [5:0]           lookup_row;
  logic [24:0]          lookup_usable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end
    else if (!stall) begin
      lookup_valid <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall & extract_valid) begin
      lookup_x         <= extract_x;
      lookup_iteration <= extract_iteration;
      lookup_tag       <= extract_tag;
      lookup_row       <= extract_row;
      lookup_usable    <= usable;
      peak_ring        <= ring_at_peak;
      peak_set         <= extract_set;
    end
  end

  // Stage 3: queue push, held while the queue is full
  assign stall = push & queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end
    else if (!stall) begin
      push <= lookup_valid;
    end
  end

  // The entry's iteration field is four bits wide and the automaton counts
  // ITERATION of them. Only those are stored: the field's upper bits are
  // constant, so no register holds them and no start state can set them.
  logic [62:48]         push_upper;
  logic [ITERATION-1:0] push_iteration;
  logic [43:0]          push_lower;

  always_ff @(posedge clk) begin
    if (!stall & lookup_valid) begin
      {push_upper, push_iteration, push_lower} <= {lookup_tag, lookup_x, lookup_row, lookup_iteration,
                                                   peak_ring, peak_background, lookup_usable};
    end
  end

  assign push_entry = {push_upper, 4'(push_iteration), push_lower};

  // ======================================================================
  // Checks
  // ======================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookahead_pop & (lookahead_count == 2'd0)));
      assert (!(history_write & !history_read & (history_count == (SLOT+1)'(HISTORY))));
      assert (!(held_push & !held_pop & (held_count == 4'(ROWS_HELD))));
      assert (!(ca_valid & |(ca_peak & (ca_peak >> 1))));
      assert (!(start & !ready));
    end
  end

endmodule
