// ----------------------------------------------------------------------
// pkf_finalizer.sv: per-ring limits or background from ring sums
// ----------------------------------------------------------------------

module pkf_finalizer #(
  parameter bit BACKGROUND = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_half,
  input  logic         start_set,
  input  logic [7:0]   start_scale,
  output logic         done,
  output logic         busy,

  output logic [3:0]   read,
  output logic         read_half,
  output logic [11:0]  read_index,
  input  logic [3:0]   grant,
  input  logic [3:0]   data_valid,
  input  logic [255:0] data,

  input  logic         lookup_set,
  input  logic [19:0]  lookup_ring,
  output logic [39:0]  lookup_lo,
  output logic [39:0]  lookup_hi,
  output logic [63:0]  lookup_threshold,

  input  logic         peak_set,
  input  logic [4:0]   peak_ring,
  output logic [13:0]  peak_background
);

  // Stage numbers count from the issue cycle. The issued word is registered
  // before the dividers, each divider and root stage forms two result bits,
  // and the result stage writes the table from a register.
  localparam int E_STAGES     = 12;
  localparam int M_STAGES     = 7;
  localparam int ROOT_STAGES  = 7;
  localparam int MEAN_STAGE   = M_STAGES + 1;
  localparam int SQUARE_STAGE = MEAN_STAGE + 1;
  localparam int SUM_STAGE    = MEAN_STAGE + 2;
  localparam int V_STAGE      = E_STAGES + 2;
  localparam int ROOT_LAST    = V_STAGE + ROOT_STAGES;
  localparam int SCALE_STAGE  = ROOT_LAST + 1;
  localparam int RESULT_STAGE = SCALE_STAGE + 1;

  // Done keeps the timing of a pipeline with one result bit per stage, 40
  // stages, so the frame schedule is the same as with that pipeline.
  localparam int STAGES       = 40;

  // Each bank may hold this many reads granted but not yet issued
  localparam int CREDITS = 2;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  // The gate opens on a copy of the core reset registered beside it, to
  // keep the reset tree out of the enable path. The registers behind the
  // gate take their reset from either, which holds them in reset one cycle
  // after the core with the gate open.
  logic gated_clk;
  logic gate_enable;
  logic activity;
  logic active;
  logic local_reset_n;
  logic gated_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  assign gated_reset_n = rst_n && local_reset_n;
  assign activity      = start || active || done;
  assign gate_enable   = !local_reset_n || activity;

  pkf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  logic       run_half;
  logic       run_set;
  logic [7:0] run_scale;
  logic [4:0] written;
  logic       table_write;
  logic       retire;
  logic       finish;

  assign finish = retire && written == 5'd31;
  assign busy   = active;

  always_ff @(posedge gated_clk) begin
    if (!gated_reset_n) begin
      active  <= 1'b0;
      done    <= 1'b0;
      written <= '0;
    end
    else begin
      if (start) begin
        active <= 1'b1;
      end
      else if (finish) begin
        active <= 1'b0;
      end
      done <= finish;
      if (retire) begin
        written <= written + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start && !active) begin
      run_half  <= start_half;
      run_set   <= start_set;
      run_scale <= start_scale;
    end
  end

  // ----------------------------------------------------------------------
  // Bank reads: requests, credits, arrival buffers
  // ----------------------------------------------------------------------

  // Wide enough for up to three credits
  localparam int CREDIT_BITS = 2;

  logic                   running;
  logic [3:0]             requested [4];
  logic [CREDIT_BITS-1:0] held [4];
  logic [2:0]             issued [4];
  logic [CREDIT_BITS-1:0] stored [4];
  logic [63:0]            entry [4][CREDITS];
  logic                   available [4];
  logic [63:0]            head [4];
  logic                   take [4];

  // Requests go out in the start cycle to save a cycle of latency
  assign running   = start || active;
  assign read_half = active ? run_half : start_half;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      available[b] = stored[b] != '0 || data_valid[b];
      head[b]      = stored[b] != '0 ? entry[b][0] : data[64 * b +: 64];
    end
  end

  // The bank with the fewest grants goes first, lowest bank on a tie. A bank
  // that is ahead then waits with its credits spent while the slow banks keep
  // their requests going, which keeps start to done within 80 cycles.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take[b] = available[b];
      for (int o = 0; o < 4; o++) begin
        if (o != b && available[o] && (requested[o] < requested[b] || (requested[o] == requested[b] && o < b))) begin
          take[b] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [CREDIT_BITS-1:0] fill;

    assign read[b]                = running && requested[b] != 4'd8 && (held[b] != CREDIT_BITS'(CREDITS) || take[b]);
    assign read_index[3 * b +: 3] = requested[b][2:0];
    assign fill                   = stored[b] - CREDIT_BITS'(take[b]);

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        requested[b] <= '0;
        held[b]      <= '0;
        issued[b]    <= '0;
        stored[b]    <= '0;
      end
      else begin
        if (finish) begin
          requested[b] <= '0;
        end
        else if (grant[b]) begin
          requested[b] <= requested[b] + 4'd1;
        end
        held[b]   <= held[b] + CREDIT_BITS'(grant[b]) - CREDIT_BITS'(take[b]);
        issued[b] <= issued[b] + 3'(take[b]);
        if (data_valid[b] && !take[b]) begin
          stored[b] <= stored[b] + 1'b1;
        end
        else if (!data_valid[b] && take[b]) begin
          stored[b] <= stored[b] - 1'b1;
        end
      end
    end

    // Arrivals queue behind the stored words unless taken at once
    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < CREDITS; i++) begin
        if (take[b] && i + 1 < CREDITS) begin
          entry[b][i] <= entry[b][i + 1];
        end
        if (data_valid[b] && (stored[b] != '0 || !take[b]) && fill == CREDIT_BITS'(i)) begin
          entry[b][i] <= data[64 * b +: 64];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Issue: one ring per cycle into the pipeline
  // ----------------------------------------------------------------------

  logic        stage_valid [STAGES + 1];
  logic [4:0]  stage_ring [RESULT_STAGE + 1];
  logic        stage_empty [RESULT_STAGE + 1];
  logic [63:0] issue_word;
  logic [4:0]  issue_ring;

  always_comb begin
    issue_word = '0;
    issue_ring = '0;
    for (int b = 0; b < 4; b++) begin
      if (take[b]) begin
        issue_word = issue_word | head[b];
        issue_ring = issue_ring | {issued[b], 2'(b)};
      end
    end
  end

  // Stats word: [10:0] n, [31:11] S, [62:32] Q, [63] overflow
  always_comb begin
    stage_valid[0] = take[0] || take[1] || take[2] || take[3];
    stage_ring[0]  = issue_ring;
    stage_empty[0] = issue_word[63] || issue_word[10:0] == 11'd0;
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_carry
    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        stage_valid[k] <= 1'b0;
      end
      else begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end

    if (k <= RESULT_STAGE) begin : g_ring
      always_ff @(posedge gated_clk) begin
        stage_ring[k]  <= stage_ring[k - 1];
        stage_empty[k] <= stage_empty[k - 1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Dividers: E = floor(16Q/n) and M = floor(16S/n), two bits per stage
  // ----------------------------------------------------------------------

  // A valid word has Q < n * 2^20 and S < n * 2^10, so the first partial
  // remainders, Q[30:20] and S[20:10], are already below n.
  logic [10:0] stage_divisor [E_STAGES];
  logic [10:0] e_remainder [E_STAGES + 1];
  logic [23:0] e_bits [E_STAGES + 1];
  logic [10:0] m_remainder [M_STAGES + 1];
  logic [13:0] m_bits [M_STAGES + 1];

  // The bank arbitration and the first divider stage take a cycle each
  always_ff @(posedge gated_clk) begin
    stage_divisor[0] <= issue_word[10:0];
    e_remainder[0]   <= issue_word[62:52];
    e_bits[0]        <= {issue_word[51:32], 4'd0};
    m_remainder[0]   <= issue_word[31:21];
    m_bits[0]        <= {issue_word[20:11], 4'd0};
  end

  // One restoring step: the next dividend bit joins the remainder, and the
  // top bit of the result says whether the divisor was taken out
  function automatic logic [11:0] divide_step(input logic [10:0] remainder, input logic next_bit,
                                              input logic [10:0] divisor);
    logic [11:0] trial;
    trial = {remainder, next_bit};
    if (trial >= {1'b0, divisor}) begin
      return {1'b1, 11'(trial - {1'b0, divisor})};
    end
    return {1'b0, trial[10:0]};
  endfunction

  // Both dividers share the divisor, and M ends after its first stages
  for (genvar k = 1; k <= E_STAGES; k++) begin : g_divide
    logic [11:0] e_first;
    logic [11:0] e_second;

    assign e_first  = divide_step(e_remainder[k - 1], e_bits[k - 1][23], stage_divisor[k - 1]);
    assign e_second = divide_step(e_first[10:0], e_bits[k - 1][22], stage_divisor[k - 1]);

    always_ff @(posedge gated_clk) begin
      e_remainder[k] <= e_second[10:0];
      e_bits[k]      <= {e_bits[k - 1][21:0], e_first[11], e_second[11]};
    end

    if (k <= M_STAGES) begin : g_mean_bits
      logic [11:0] m_first;
      logic [11:0] m_second;

      assign m_first  = divide_step(m_remainder[k - 1], m_bits[k - 1][13], stage_divisor[k - 1]);
      assign m_second = divide_step(m_first[10:0], m_bits[k - 1][12], stage_divisor[k - 1]);

      always_ff @(posedge gated_clk) begin
        m_remainder[k] <= m_second[10:0];
        m_bits[k]      <= {m_bits[k - 1][11:0], m_first[11], m_second[11]};
      end
    end

    if (k < E_STAGES) begin : g_divisor
      always_ff @(posedge gated_clk) begin
        stage_divisor[k] <= stage_divisor[k - 1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Mean, carried to the end, and its square in two stages
  // ----------------------------------------------------------------------

  logic [13:0] stage_mean [SCALE_STAGE + 1];
  logic [13:0] high_high;
  logic [13:0] high_low;
  logic [13:0] low_low;
  logic [27:0] stage_mean_square [V_STAGE];

  always_comb begin
    stage_mean[MEAN_STAGE] = m_bits[M_STAGES];
  end

  for (genvar k = MEAN_STAGE + 1; k <= SCALE_STAGE; k++) begin : g_mean
    always_ff @(posedge gated_clk) begin
      stage_mean[k] <= stage_mean[k - 1];
    end
  end

  // M*M = (H*128 + L)^2 from three 7x7 products
  always_ff @(posedge gated_clk) begin
    high_high <= stage_mean[SQUARE_STAGE - 1][13:7] * stage_mean[SQUARE_STAGE - 1][13:7];
    high_low  <= stage_mean[SQUARE_STAGE - 1][13:7] * stage_mean[SQUARE_STAGE - 1][6:0];
    low_low   <= stage_mean[SQUARE_STAGE - 1][6:0] * stage_mean[SQUARE_STAGE - 1][6:0];
  end

  always_ff @(posedge gated_clk) begin
    stage_mean_square[SUM_STAGE] <= {high_high, 14'd0} + {6'd0, high_low, 8'd0} + {14'd0, low_low};
  end

  for (genvar k = SUM_STAGE + 1; k < V_STAGE; k++) begin : g_mean_square
    always_ff @(posedge gated_clk) begin
      stage_mean_square[k] <= stage_mean_square[k - 1];
    end
  end

  // ----------------------------------------------------------------------
  // Variance V = 16E - M*M, clamped at zero
  // ----------------------------------------------------------------------

  logic [28:0] difference;
  logic [27:0] variance;

  assign difference = {1'b0, e_bits[E_STAGES], 4'd0} - {1'b0, stage_mean_square[V_STAGE - 1]};

  always_ff @(posedge gated_clk) begin
    variance <= difference[28] ? 28'd0 : difference[27:0];
  end

  // ----------------------------------------------------------------------
  // Square root, two root bits per stage
  // ----------------------------------------------------------------------

  logic [15:0] root_remainder [ROOT_LAST + 1];
  logic [13:0] root [ROOT_LAST + 1];
  logic [27:0] root_bits [ROOT_LAST + 1];

  always_comb begin
    root_remainder[V_STAGE] = '0;
    root[V_STAGE]           = '0;
    root_bits[V_STAGE]      = variance;
  end

  for (genvar k = V_STAGE + 1; k <= ROOT_LAST; k++) begin : g_root
    logic [15:0] remainder [3];
    logic [13:0] partial [3];
    logic [27:0] bits [3];

    assign remainder[0] = root_remainder[k - 1];
    assign partial[0]   = root[k - 1];
    assign bits[0]      = root_bits[k - 1];

    for (genvar step = 0; step < 2; step++) begin : g_step
      // Before this step the root has 2(k - V_STAGE - 1) + step bits and the
      // remainder is at most twice the root, so the bits above are cleared
      // for synthesis.
      localparam int REMAINDER_BITS = 2 * (k - V_STAGE) + step;
      localparam logic [15:0] REMAINDER_MASK = 16'((1 << REMAINDER_BITS) - 1);

      logic [17:0] trial;
      logic [17:0] subtrahend;
      logic        fits;

      assign trial               = {remainder[step], bits[step][27:26]};
      assign subtrahend          = {2'b00, partial[step], 2'b01};
      assign fits                = trial >= subtrahend;
      assign remainder[step + 1] = 16'(fits ? trial - subtrahend : trial) & REMAINDER_MASK;
      assign partial[step + 1]   = {partial[step][12:0], fits};
      assign bits[step + 1]      = {bits[step][25:0], 2'b00};
    end

    always_ff @(posedge gated_clk) begin
      root_remainder[k] <= remainder[2];
      root[k]           <= partial[2];
      root_bits[k]      <= bits[2];
    end
  end

  // ----------------------------------------------------------------------
  // Scale: W = floor(scale * SIGMA / 16)
  // ----------------------------------------------------------------------

  logic [21:0] product;
  logic [17:0] width;

  assign product = run_scale * root[ROOT_LAST];

  always_ff @(posedge gated_clk) begin
    width <= 18'(product >> 4);
  end

  // ----------------------------------------------------------------------
  // Results and tables
  // ----------------------------------------------------------------------

  logic [13:0] mean;
  logic [18:0] upper;
  logic [7:0]  unused_lane_bank;

  // The lane gives the bank, so a lookup ring's low bits are not read
  assign unused_lane_bank = {lookup_ring[16:15], lookup_ring[11:10], lookup_ring[6:5], lookup_ring[1:0]};

  assign mean        = stage_mean[SCALE_STAGE];
  assign table_write = stage_valid[RESULT_STAGE];
  assign retire      = stage_valid[STAGES];
  assign upper       = 19'(mean) + 19'(width);

  // A table entry holds {threshold, base} in the background step and
  // {high, low} in the limits step.
  localparam int ENTRY = BACKGROUND ? 30 : 20;

  logic [ENTRY-1:0] table_value;
  logic [ENTRY-1:0] table_row [2][32];

  // Each table row has its own clock gate, so its bits need no enable mux
  for (genvar set = 0; set < 2; set++) begin : g_table_set
    for (genvar ring = 0; ring < 32; ring++) begin : g_table_row
      logic             row_clk;
      logic [ENTRY-1:0] row;

      pkf_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (table_write && run_set == 1'(set) && stage_ring[RESULT_STAGE] == 5'(ring)),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row <= table_value;
      end

      assign table_row[set][ring] = row;
    end
  end

  if (BACKGROUND) begin : g_background

    logic [13:0] base;
    logic [15:0] threshold;

    // Empty ring: no background, and no pixel is ever above the threshold
    always_comb begin
      if (stage_empty[SCALE_STAGE]) begin
        base      = 14'd0;
        threshold = 16'hFFFF;
      end
      else begin
        base      = mean;
        threshold = 16'(upper >> 4);
      end
    end

    always_ff @(posedge gated_clk) begin
      table_value <= {threshold, base};
    end

    // Lane b answers for ring {index, b}
    for (genvar b = 0; b < 4; b++) begin : g_lookup
      assign lookup_threshold[16 * b +: 16] = table_row[lookup_set][{lookup_ring[5 * b + 2 +: 3], 2'(b)}][29:14];
    end

    assign peak_background = table_row[peak_set][peak_ring][13:0];
    assign lookup_lo       = '0;
    assign lookup_hi       = '0;

  end
  else begin : g_limits

    logic [18:0] lower_rounded;
    logic [14:0] upper_level;
    logic [9:0]  low;
    logic [9:0]  high;
    logic [5:0]  unused_peak;

    assign lower_rounded = 19'(mean) + 19'd15 - 19'(width);
    assign upper_level   = 15'(upper >> 4);

    // LO = ceil((M - W) / 16) or 0, HI = min(floor((M + W) / 16), 1023)
    always_comb begin
      if (stage_empty[SCALE_STAGE]) begin
        low  = 10'd1023;
        high = 10'd0;
      end
      else begin
        low  = 19'(mean) <= 19'(width) ? 10'd0 : 10'(lower_rounded >> 4);
        high = upper_level > 15'd1023 ? 10'd1023 : upper_level[9:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      table_value <= {high, low};
    end

    // Lane b answers for ring {index, b}
    for (genvar b = 0; b < 4; b++) begin : g_lookup
      assign lookup_lo[10 * b +: 10] = table_row[lookup_set][{lookup_ring[5 * b + 2 +: 3], 2'(b)}][9:0];
      assign lookup_hi[10 * b +: 10] = table_row[lookup_set][{lookup_ring[5 * b + 2 +: 3], 2'(b)}][19:10];
    end

    assign unused_peak      = {peak_set, peak_ring};
    assign lookup_threshold = '0;
    assign peak_background  = '0;

  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (!active);
    end
  end

  // The extra reset cycle finds the finalizer idle, so it holds back no work
  always_ff @(posedge clk) begin
    if (rst_n && !local_reset_n) begin
      assert (!activity);
    end
  end

endmodule
