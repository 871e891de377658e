// ----------------------------------------------------------------------
// pkf_stats_front.sv: per-bank count, sum and squares of a beat
// ----------------------------------------------------------------------

module pkf_stats_front #(
  parameter bit CLIP = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_half,
  input  logic [159:0] beat_values,
  input  logic [15:0]  beat_small,
  input  logic [79:0]  beat_ring,
  input  logic [15:0]  beat_masked,

  output logic [19:0]  limit_ring,
  input  logic [39:0]  limit_lo,
  input  logic [39:0]  limit_hi,

  output logic [3:0]   acc_valid,
  output logic [19:0]  acc_ring,
  output logic [19:0]  acc_count,
  output logic [55:0]  acc_sum,
  output logic [95:0]  acc_square,
  output logic         acc_first,
  output logic         acc_last,
  output logic         acc_half
);

  // Cycles from a beat to its acc_* outputs, kept for the integration notes
  /* verilator lint_off UNUSEDPARAM */
  localparam int STATS_LATENCY = CLIP ? 5 : 4;
  /* verilator lint_on UNUSEDPARAM */

  // Square as a sum of ten rows, each pixel bit times the bits above it, so
  // every cross product x[i]x[j] enters once at twice its weight
  function automatic logic [19:0] square_of(input logic [9:0] x);
    logic [19:0] total;
    logic [19:0] row;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      row   = ((20'(x) >> (i + 1)) << (2 * i + 2)) | (20'd1 << (2 * i));
      total = total + ({20{x[i]}} & row);
    end
    return total;
  endfunction

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  // The gate opens on a copy of the core reset registered beside it, to
  // keep the reset tree out of the enable path. The pipeline registers take
  // their reset from either, which holds them in reset one cycle after the
  // core with the gate open.
  logic gated_clk;
  logic gate_enable;
  logic activity;
  logic pipeline_busy;
  logic valid_partial;
  logic acc_active;
  logic local_reset_n;
  logic gated_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  assign gated_reset_n = rst_n && local_reset_n;
  assign activity      = beat_valid || pipeline_busy;
  assign gate_enable   = !local_reset_n || activity;

  pkf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Stage 1: input registers and qualification
  // ----------------------------------------------------------------------

  logic       valid_1;
  logic       first_1;
  logic       last_1;
  logic       half_1;
  logic [9:0] value_1 [16];
  logic       counted_1 [16];
  logic [4:0] ring_1 [16];

  always_ff @(posedge gated_clk) begin
    if (!gated_reset_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1  <= 1'b0;
    end
    else begin
      valid_1 <= beat_valid;
      first_1 <= beat_valid && beat_first;
      last_1  <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_1 <= beat_half;
    for (int i = 0; i < 16; i++) begin
      value_1[i]   <= beat_values[10 * i +: 10];
      counted_1[i] <= !beat_masked[i] && beat_small[i];
      ring_1[i]    <= beat_ring[5 * i +: 5];
    end
  end

  // ----------------------------------------------------------------------
  // Bank trick: the one ring of each bank in the beat
  // ----------------------------------------------------------------------

  logic [2:0] bank_index_1 [4];
  logic       bank_present_1 [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_index_1[b]   = 3'd0;
      bank_present_1[b] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (ring_1[i][1:0] == 2'(b)) begin
          bank_index_1[b]   = bank_index_1[b] | ring_1[i][4:2];
          bank_present_1[b] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: squares, bank rings
  // ----------------------------------------------------------------------

  logic       valid_2;
  logic       first_2;
  logic       last_2;
  logic       half_2;
  logic [9:0] value_2 [16];
  logic [2:0] bank_index_2 [4];
  logic       bank_present_2 [4];

  always_ff @(posedge gated_clk) begin
    if (!gated_reset_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2  <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2  <= last_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_2 <= half_1;
    for (int i = 0; i < 16; i++) begin
      value_2[i] <= value_1[i];
    end
    for (int b = 0; b < 4; b++) begin
      bank_index_2[b]   <= bank_index_1[b];
      bank_present_2[b] <= bank_present_1[b];
    end
  end

  // ----------------------------------------------------------------------
  // Sum stage inputs, after the limits stage in the clip pass
  // ----------------------------------------------------------------------

  logic        valid_tree;
  logic        first_tree;
  logic        last_tree;
  logic        half_tree;
  logic [9:0]  value_tree [16];
  logic [19:0] square_tree [16];
  logic [15:0] select_tree [4];
  logic [2:0]  bank_index_tree [4];
  logic        bank_present_tree [4];

  if (CLIP) begin : g_clip

    // Limits of the beat's bank rings, looked up in stage 1 and registered
    // with stage 2, so that the table mux and the compare sit in different
    // cycles.
    logic [9:0] bank_low_2 [4];
    logic [9:0] bank_high_2 [4];

    always_ff @(posedge gated_clk) begin
      for (int b = 0; b < 4; b++) begin
        bank_low_2[b]  <= limit_lo[10 * b +: 10];
        bank_high_2[b] <= limit_hi[10 * b +: 10];
      end
    end

    // Stage 2: flags for the limits compare
    logic       counted_2 [16];
    logic [1:0] bank_2 [16];

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < 16; i++) begin
        counted_2[i] <= counted_1[i];
        bank_2[i]    <= ring_1[i][1:0];
      end
    end

    // Stage 3: limits compare, squares, bank selection
    logic [9:0] low [16];
    logic [9:0] high [16];
    logic       in_limits [16];

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        low[i]       = bank_low_2[bank_2[i]];
        high[i]      = bank_high_2[bank_2[i]];
        in_limits[i] = counted_2[i] && value_2[i] >= low[i] && value_2[i] <= high[i];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        valid_tree <= 1'b0;
        first_tree <= 1'b0;
        last_tree  <= 1'b0;
      end
      else begin
        valid_tree <= valid_2;
        first_tree <= first_2;
        last_tree  <= last_2;
      end
    end

    always_ff @(posedge gated_clk) begin
      half_tree <= half_2;
      for (int i = 0; i < 16; i++) begin
        value_tree[i]  <= value_2[i];
        square_tree[i] <= square_of(value_2[i]);
      end
      for (int b = 0; b < 4; b++) begin
        bank_index_tree[b]   <= bank_index_2[b];
        bank_present_tree[b] <= bank_present_2[b];
        for (int i = 0; i < 16; i++) begin
          select_tree[b][i] <= in_limits[i] && bank_2[i] == 2'(b);
        end
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_limit_ring
      assign limit_ring[5 * b +: 5] = {bank_index_1[b], 2'(b)};
    end

    assign pipeline_busy = valid_1 || valid_2 || valid_tree || valid_partial || acc_active;

  end
  else begin : g_ingest

    logic [79:0] unused_limits;

    always_comb begin
      valid_tree = valid_2;
      first_tree = first_2;
      last_tree  = last_2;
      half_tree  = half_2;
      for (int i = 0; i < 16; i++) begin
        value_tree[i] = value_2[i];
      end
      for (int b = 0; b < 4; b++) begin
        bank_index_tree[b]   = bank_index_2[b];
        bank_present_tree[b] = bank_present_2[b];
      end
    end

    // Squares and bank selection in stage 2
    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < 16; i++) begin
        square_tree[i] <= square_of(value_1[i]);
      end
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 16; i++) begin
          select_tree[b][i] <= counted_1[i] && ring_1[i][1:0] == 2'(b);
        end
      end
    end

    assign limit_ring    = '0;
    assign unused_limits = {limit_lo, limit_hi};
    assign pipeline_busy = valid_1 || valid_2 || valid_partial || acc_active;

  end

  // ----------------------------------------------------------------------
  // Partial sums: per bank and half beat, to keep the adder trees short
  // ----------------------------------------------------------------------

  logic       first_partial;
  logic       last_partial;
  logic       half_partial;
  logic [2:0] bank_index_partial [4];
  logic       bank_present_partial [4];

  always_ff @(posedge gated_clk) begin
    if (!gated_reset_n) begin
      valid_partial <= 1'b0;
      first_partial <= 1'b0;
      last_partial  <= 1'b0;
    end
    else begin
      valid_partial <= valid_tree;
      first_partial <= first_tree;
      last_partial  <= last_tree;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_partial <= half_tree;
    for (int b = 0; b < 4; b++) begin
      bank_index_partial[b]   <= bank_index_tree[b];
      bank_present_partial[b] <= bank_present_tree[b];
    end
  end

  // ----------------------------------------------------------------------
  // Bank sums: count, sum and sum of squares of the beat
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!gated_reset_n) begin
      acc_active <= 1'b0;
      acc_valid  <= '0;
      acc_first  <= 1'b0;
      acc_last   <= 1'b0;
    end
    else begin
      acc_active <= valid_partial;
      acc_first  <= first_partial;
      acc_last   <= last_partial;
      for (int b = 0; b < 4; b++) begin
        acc_valid[b] <= valid_partial && bank_present_partial[b];
      end
    end
  end

  // The selection of a pixel into its bank is registered one stage ahead,
  // so that only its gating stands in front of the adder trees.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [9:0]  value_term [16];
    logic [19:0] square_term [16];
    logic [3:0]  count [2];
    logic [12:0] sum [2];
    logic [22:0] square [2];
    logic [3:0]  count_partial [2];
    logic [12:0] sum_partial [2];
    logic [22:0] square_partial [2];

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        value_term[i]  = select_tree[b][i] ? value_tree[i] : 10'd0;
        square_term[i] = select_tree[b][i] ? square_tree[i] : 20'd0;
      end
    end

    // Eight pixels reach at most 8, 8,184 and 8,372,232
    always_comb begin
      for (int h = 0; h < 2; h++) begin
        count[h]  = '0;
        sum[h]    = '0;
        square[h] = '0;
        for (int i = 0; i < 8; i++) begin
          count[h]  = count[h] + 4'(select_tree[b][8 * h + i]);
          sum[h]    = sum[h] + 13'(value_term[8 * h + i]);
          square[h] = square[h] + 23'(square_term[8 * h + i]);
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      for (int h = 0; h < 2; h++) begin
        count_partial[h]  <= count[h];
        sum_partial[h]    <= sum[h];
        square_partial[h] <= square[h];
      end
    end

    always_ff @(posedge gated_clk) begin
      acc_ring[5 * b +: 5]     <= {bank_index_partial[b], 2'(b)};
      acc_count[5 * b +: 5]    <= 5'(count_partial[0]) + 5'(count_partial[1]);
      acc_sum[14 * b +: 14]    <= 14'(sum_partial[0]) + 14'(sum_partial[1]);
      acc_square[24 * b +: 24] <= 24'(square_partial[0]) + 24'(square_partial[1]);
    end
  end

  always_ff @(posedge gated_clk) begin
    acc_half <= half_partial;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The extra reset cycle finds the pipeline idle, so it holds back no beat
  always_ff @(posedge clk) begin
    if (rst_n && !local_reset_n) begin
      assert (!activity);
    end
  end

endmodule
