// ----------------------------------------------------------------------
// pkf_integrator.sv: peak window sums and records
// ----------------------------------------------------------------------

module pkf_integrator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sequencer
  input  logic         start,
  input  logic [2:0]   start_tag,
  input  logic [2:0]   start_buffer,
  input  logic [7:0]   start_frame,
  input  logic         peaks_complete,
  input  logic         cut,
  output logic         busy,
  output logic         done,
  output logic [4:0]   done_sent,
  output logic [2:0]   done_tag,

  // Peak queue
  input  logic         head_valid,
  input  logic [62:0]  head_entry,
  output logic         pop,

  // Frame store integrate read port
  output logic         buf_read,
  output logic [2:0]   buf_buffer,
  output logic [7:0]   buf_address,
  input  logic [255:0] buf_data,

  // Records
  output logic         record_valid,
  output logic [125:0] record_data,
  input  logic         record_ready
);

  localparam int READ_LATENCY = 3;
  localparam int REACH        = 2;
  localparam int SPAN         = 2 * REACH + 1;

  // ----------------------------------------------------------------------
  // Queue entry fields
  // ----------------------------------------------------------------------

  logic [2:0]  head_tag;
  logic [5:0]  head_x;
  logic [5:0]  head_y;
  logic [3:0]  head_iteration;
  logic [4:0]  head_ring;
  logic [13:0] head_background;
  logic [24:0] head_usable;

  assign head_tag        = head_entry[62:60];
  assign head_x          = head_entry[59:54];
  assign head_y          = head_entry[53:48];
  assign head_iteration  = head_entry[47:44];
  assign head_ring       = head_entry[43:39];
  assign head_background = head_entry[38:25];
  assign head_usable     = head_entry[24:0];

  // ----------------------------------------------------------------------
  // Frame control
  // ----------------------------------------------------------------------

  logic [2:0] frame_tag;
  logic [7:0] frame_number;
  logic [4:0] sent;
  logic [1:0] in_flight;
  logic       spare_valid;
  logic       issue_active;
  logic       issue_last;
  logic       head_match;
  logic       accepted;
  logic       finished;
  logic       capture;
  logic       record_done;

  assign head_match = head_valid & (head_tag == frame_tag);
  assign accepted   = record_valid & record_ready;
  assign finished   = busy & !cut & peaks_complete & !head_match & !pop & !issue_active
                    & (in_flight == 2'd0) & !record_valid & !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= busy & (cut | finished);
      if (start & !busy) begin
        busy <= 1'b1;
      end
      else if (cut | finished) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start & !busy) begin
      frame_tag    <= start_tag;
      buf_buffer   <= start_buffer;
      frame_number <= start_frame;
    end
  end

  // Records handed over in the cycle of a cut still count as sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end
    else if (start & !busy) begin
      sent <= '0;
    end
    else if (accepted) begin
      sent <= sent + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy & (cut | finished)) begin
      done_sent <= sent + 5'(accepted);
      done_tag  <= frame_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Entry capture
  // ----------------------------------------------------------------------

  // Two records may be in flight or waiting for the stream, a record handed
  // over in this cycle freeing its place. Every record that is started then
  // has a place to go, and the read returns never stall.
  logic       capture_slot;
  logic [1:0] waiting;

  assign waiting = 2'(record_valid) + 2'(spare_valid);
  assign capture = busy & !cut & head_match & !pop & (!issue_active | issue_last)
                 & ({1'b0, in_flight} + {1'b0, waiting} - 3'(accepted) < 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop          <= 1'b0;
      capture_slot <= 1'b0;
    end
    else begin
      pop <= capture;
      if (capture) begin
        capture_slot <= !capture_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end
    else if (cut) begin
      in_flight <= '0;
    end
    else begin
      in_flight <= in_flight + 2'(capture) - 2'(record_done);
    end
  end

  // Per-record context, two slots used in turn
  logic [5:0]  context_x          [2];
  logic [5:0]  context_y          [2];
  logic [3:0]  context_iteration  [2];
  logic [4:0]  context_ring       [2];
  logic [13:0] context_background [2];
  logic [24:0] context_usable     [2];
  logic [15:0] context_peak       [2];
  logic        peak_write;
  logic        peak_slot;
  logic [15:0] peak_value;

  for (genvar k = 0; k < 2; k++) begin : g_context
    always_ff @(posedge clk) begin
      if (capture & (capture_slot == 1'(k))) begin
        context_x[k]          <= head_x;
        context_y[k]          <= head_y;
        context_iteration[k]  <= head_iteration;
        context_ring[k]       <= head_ring;
        context_background[k] <= head_background;
        context_usable[k]     <= head_usable;
      end
    end

    always_ff @(posedge clk) begin
      if (peak_write & (peak_slot == 1'(k))) begin
        context_peak[k] <= peak_value;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Window reads
  // ----------------------------------------------------------------------

  // Rows y-2 to y+2 inside the tile, one or two words each
  logic [5:0] issue_row;
  logic [1:0] issue_word;
  logic       issue_first;          // reads of the record's first row
  logic       issue_slot;
  logic [5:0] issue_centre;
  logic [5:0] issue_row_end;
  logic [1:0] issue_word_low;
  logic [1:0] issue_word_high;
  logic [5:0] start_row;
  logic [5:0] end_row;
  logic [1:0] low_word;
  logic [1:0] high_word;

  assign start_row   = (head_y < 6'(REACH)) ? 6'd0 : head_y - 6'(REACH);
  assign end_row     = (head_y > 6'(63 - REACH)) ? 6'd63 : head_y + 6'(REACH);
  assign low_word    = (head_x < 6'(REACH)) ? 2'd0 : 2'((head_x - 6'(REACH)) >> 4);
  assign high_word   = (head_x > 6'(63 - REACH)) ? 2'd3 : 2'((head_x + 6'(REACH)) >> 4);

  assign issue_last = issue_active & (issue_word == issue_word_high) & (issue_row == issue_row_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end
    else if (cut) begin
      issue_active <= 1'b0;
    end
    else if (capture) begin
      issue_active <= 1'b1;
    end
    else if (issue_last) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      issue_row       <= start_row;
      issue_word      <= low_word;
      issue_first     <= 1'b1;
      issue_slot      <= capture_slot;
      issue_centre    <= head_y;
      issue_row_end   <= end_row;
      issue_word_low  <= low_word;
      issue_word_high <= high_word;
    end
    else if (issue_active) begin
      if (issue_word != issue_word_high) begin
        issue_word <= issue_word_high;
      end
      else if (issue_row != issue_row_end) begin
        issue_row   <= issue_row + 6'd1;
        issue_word  <= issue_word_low;
        issue_first <= 1'b0;
      end
    end
  end

  assign buf_read    = issue_active;
  assign buf_address = {issue_row, issue_word};

  // ----------------------------------------------------------------------
  // Read returns
  // ----------------------------------------------------------------------

  // Read descriptors travel with the read, stage k is k cycles old
  logic       meta_valid     [READ_LATENCY+1];
  logic       meta_slot      [READ_LATENCY+1];
  logic [2:0] meta_dy        [READ_LATENCY+1];
  logic [1:0] meta_word      [READ_LATENCY+1];
  logic       meta_row_last  [READ_LATENCY+1];
  logic       meta_first     [READ_LATENCY+1];
  logic       meta_last      [READ_LATENCY+1];

  assign meta_valid[0]    = issue_active;
  assign meta_slot[0]     = issue_slot;
  assign meta_dy[0]       = 3'(issue_row - issue_centre);
  assign meta_word[0]     = issue_word;
  assign meta_row_last[0] = (issue_word == issue_word_high);
  assign meta_first[0]    = issue_first;
  assign meta_last[0]     = issue_last;

  for (genvar k = 1; k <= READ_LATENCY; k++) begin : g_meta
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta_valid[k] <= 1'b0;
      end
      else begin
        meta_valid[k] <= meta_valid[k-1] & !cut;
      end
    end

    always_ff @(posedge clk) begin
      meta_slot[k]     <= meta_slot[k-1];
      meta_dy[k]       <= meta_dy[k-1];
      meta_word[k]     <= meta_word[k-1];
      meta_row_last[k] <= meta_row_last[k-1];
      meta_first[k]    <= meta_first[k-1];
      meta_last[k]     <= meta_last[k-1];
    end
  end

  // ----------------------------------------------------------------------
  // Sum pipeline
  // ----------------------------------------------------------------------

  logic        row_valid;
  logic        sums_valid;
  logic        rows_valid;
  logic        side_valid;
  logic        acc_valid;
  logic        pipe_clk;

  pkf_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (meta_valid[READ_LATENCY] | row_valid | sums_valid | rows_valid | side_valid | acc_valid),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Window pixels of the returning word
  logic [5:0]  return_x;
  logic [15:0] row_pixel [SPAN];

  assign return_x = context_x[meta_slot[READ_LATENCY]];

  // The word is rotated so that the window's first column comes first. The
  // five window pixels then sit at fixed places, and one shared rotation
  // replaces a 16-way select for each of them.
  logic [3:0]  rotation;
  logic [15:0] by_eight [12];
  logic [15:0] by_four [8];
  logic [15:0] by_two [6];
  logic [15:0] rotated [SPAN];

  assign rotation = 4'(return_x - 6'(REACH));

  // Each level keeps only the pixels that the levels after it can reach
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      by_eight[p] = rotation[3] ? buf_data[16 * ((p + 8) % 16) +: 16] : buf_data[16 * p +: 16];
    end
    for (int p = 0; p < 8; p++) begin
      by_four[p] = rotation[2] ? by_eight[p + 4] : by_eight[p];
    end
    for (int p = 0; p < 6; p++) begin
      by_two[p] = rotation[1] ? by_four[p + 2] : by_four[p];
    end
    for (int p = 0; p < SPAN; p++) begin
      rotated[p] = rotation[0] ? by_two[p + 1] : by_two[p];
    end
  end

  for (genvar dx = 0; dx < SPAN; dx++) begin : g_pick
    logic [2:0] word;
    logic       hit;

    assign word = 3'((7'(return_x) + 7'(dx) - 7'(REACH)) >> 4);
    assign hit  = meta_valid[READ_LATENCY] & !word[2] & (word[1:0] == meta_word[READ_LATENCY]);

    always_ff @(posedge pipe_clk) begin
      if (hit) begin
        row_pixel[dx] <= rotated[dx];
      end
    end
  end

  logic       row_slot;
  logic [2:0] row_dy;
  logic       row_first;
  logic       row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end
    else begin
      row_valid <= meta_valid[READ_LATENCY] & meta_row_last[READ_LATENCY] & !cut;
    end
  end

  always_ff @(posedge pipe_clk) begin
    row_slot  <= meta_slot[READ_LATENCY];
    row_dy    <= meta_dy[READ_LATENCY];
    row_first <= meta_first[READ_LATENCY];
    row_last  <= meta_last[READ_LATENCY];
  end

  // Background subtraction of the used pixels
  logic [2:0]         row_index;
  logic [4:0]         row_usable;
  logic [13:0]        row_background;
  logic signed [20:0] difference [SPAN];

  assign row_index      = row_dy + 3'(REACH);
  assign row_usable     = context_usable[row_slot][SPAN * row_index +: SPAN];
  assign row_background = context_background[row_slot];
  assign peak_write     = row_valid & (row_dy == 3'd0);
  assign peak_slot      = row_slot;
  assign peak_value     = row_pixel[REACH];

  logic               sums_slot;
  logic [2:0]         sums_dy;
  logic               sums_first;
  logic               sums_last;
  logic signed [20:0] sums_difference [SPAN];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end
    else begin
      sums_valid <= row_valid & !cut;
    end
  end

  for (genvar dx = 0; dx < SPAN; dx++) begin : g_difference
    assign difference[dx] = row_usable[dx] ? $signed({1'b0, row_pixel[dx], 4'd0}) - $signed({7'd0, row_background})
                                           : 21'sd0;

    always_ff @(posedge pipe_clk) begin
      sums_difference[dx] <= difference[dx];
    end
  end

  always_ff @(posedge pipe_clk) begin
    sums_slot  <= row_slot;
    sums_dy    <= row_dy;
    sums_first <= row_first;
    sums_last  <= row_last;
  end

  // Pair sums and differences of the row
  logic               rows_slot;
  logic [2:0]         rows_dy;
  logic               rows_first;
  logic               rows_last;
  logic signed [21:0] left_sum;
  logic signed [21:0] right_sum;
  logic signed [21:0] outer_difference;
  logic signed [21:0] inner_difference;
  logic signed [20:0] centre_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end
    else begin
      rows_valid <= sums_valid & !cut;
    end
  end

  always_ff @(posedge pipe_clk) begin
    rows_slot         <= sums_slot;
    rows_dy           <= sums_dy;
    rows_first        <= sums_first;
    rows_last         <= sums_last;
    left_sum          <= 22'(sums_difference[0]) + 22'(sums_difference[1]);
    right_sum         <= 22'(sums_difference[3]) + 22'(sums_difference[4]);
    outer_difference  <= 22'(sums_difference[4]) - 22'(sums_difference[0]);
    inner_difference  <= 22'(sums_difference[3]) - 22'(sums_difference[1]);
    centre_difference <= sums_difference[2];
  end

  // Side pairs and x moment of the row
  logic               side_slot;
  logic [2:0]         side_dy;
  logic               side_first;
  logic               side_last;
  logic signed [22:0] side_sum;
  logic signed [20:0] side_centre;
  logic signed [23:0] side_moment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end
    else begin
      side_valid <= rows_valid & !cut;
    end
  end

  always_ff @(posedge pipe_clk) begin
    side_slot   <= rows_slot;
    side_dy     <= rows_dy;
    side_first  <= rows_first;
    side_last   <= rows_last;
    side_sum    <= 23'(left_sum) + 23'(right_sum);
    side_centre <= centre_difference;
    side_moment <= (24'(outer_difference) <<< 1) + 24'(inner_difference);
  end

  // Row intensity
  logic               acc_slot;
  logic [2:0]         acc_dy;
  logic               acc_first;
  logic               acc_last;
  logic signed [23:0] row_sum;
  logic signed [23:0] row_moment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end
    else begin
      acc_valid <= side_valid & !cut;
    end
  end

  always_ff @(posedge pipe_clk) begin
    acc_slot   <= side_slot;
    acc_dy     <= side_dy;
    acc_first  <= side_first;
    acc_last   <= side_last;
    row_sum    <= 24'(side_sum) + 24'(side_centre);
    row_moment <= side_moment;
  end

  // Accumulation over the rows. The y moment is kept as the rows below
  // the peak less the rows above, so no row term is negated.
  logic signed [25:0] intensity;
  logic signed [25:0] moment_x;
  logic signed [25:0] moment_below;
  logic signed [25:0] moment_above;
  logic signed [25:0] scaled_sum;
  logic               result_slot;

  logic signed [25:0] below_term;
  logic signed [25:0] above_term;

  assign scaled_sum = acc_dy[0] ? 26'(row_sum) : 26'(row_sum) <<< 1;
  assign below_term = (!acc_dy[2] & (acc_dy != 3'd0)) ? scaled_sum : 26'sd0;
  assign above_term = acc_dy[2] ? scaled_sum : 26'sd0;

  always_ff @(posedge pipe_clk) begin
    if (acc_valid) begin
      intensity    <= acc_first ? 26'(row_sum) : intensity + 26'(row_sum);
      moment_x     <= acc_first ? 26'(row_moment) : moment_x + 26'(row_moment);
      moment_below <= acc_first ? below_term : moment_below + below_term;
      moment_above <= acc_first ? above_term : moment_above + above_term;
      result_slot  <= acc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_done <= 1'b0;
    end
    else begin
      record_done <= acc_valid & acc_last & !cut;
    end
  end

  // ----------------------------------------------------------------------
  // Record and output buffer
  // ----------------------------------------------------------------------

  // Pixels used, counted from the window mask when the record is formed
  logic [4:0]   usable_count;

  always_comb begin
    usable_count = '0;
    for (int k = 0; k < SPAN * SPAN; k++) begin
      usable_count = usable_count + 5'(context_usable[result_slot][k]);
    end
  end

  logic [61:0]  beat_header;
  logic [63:0]  beat_sums;
  logic [125:0] record_new;

  // Beat 0 without its marker bits, which pkf_record_out adds at the output
  assign beat_header = {frame_number, context_x[result_slot], context_y[result_slot],
                        context_iteration[result_slot], context_ring[result_slot],
                        usable_count, context_background[result_slot][13:2],
                        context_peak[result_slot]};
  logic signed [18:0] moment_y;

  assign moment_y    = 19'((moment_below - moment_above) >>> 7);
  assign beat_sums   = {intensity, moment_x[25:7], moment_y};
  assign record_new  = {beat_sums, beat_header};

  logic [125:0] spare_data;
  logic         head_take;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign head_take  = !record_valid | accepted;
  assign head_load  = head_take & (spare_valid | record_done);
  assign spare_load = record_done & !(head_take & !spare_valid);

  pkf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  pkf_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    record_data <= spare_valid ? spare_data : record_new;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= record_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end
    else if (cut) begin
      record_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end
    else begin
      if (head_take) begin
        record_valid <= spare_valid | record_done;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end
      else if (head_take) begin
        spare_valid <= 1'b0;
      end
    end
  end

endmodule
