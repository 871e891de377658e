// ----------------------------------------------------------------------
// pkf_ring_bank.sv: ingest and clip sums of one statistics bank
// ----------------------------------------------------------------------

module pkf_ring_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ing_valid,
  input  logic        ing_first,
  input  logic        ing_last,
  input  logic        ing_half,
  input  logic [4:0]  ing_ring,
  input  logic [4:0]  ing_count,
  input  logic [13:0] ing_sum,
  input  logic [23:0] ing_square,

  input  logic        clp_valid,
  input  logic        clp_first,
  input  logic        clp_last,
  input  logic        clp_half,
  input  logic [4:0]  clp_ring,
  input  logic [4:0]  clp_count,
  input  logic [13:0] clp_sum,
  input  logic [23:0] clp_square,

  output logic        ing_flushed,
  output logic        clp_flushed,

  input  logic        lim_read,
  input  logic        lim_half,
  input  logic [2:0]  lim_index,
  output logic        lim_grant,
  output logic        lim_data_valid,
  output logic [63:0] lim_data,

  input  logic        bg_read,
  input  logic        bg_half,
  input  logic [2:0]  bg_index,
  output logic        bg_grant,
  output logic        bg_data_valid,
  output logic [63:0] bg_data
);

  // ----------------------------------------------------------------------
  // Pass sides: 0 ingest with the limits reader, 1 clip with the background reader
  // ----------------------------------------------------------------------

  logic        side_valid [2];
  logic        side_first [2];
  logic        side_last [2];
  logic        side_half [2];
  logic [4:0]  side_ring [2];
  logic [4:0]  side_count [2];
  logic [13:0] side_sum [2];
  logic [23:0] side_square [2];
  logic        side_flushed [2];
  logic        side_read [2];
  logic        side_read_half [2];
  logic [2:0]  side_read_index [2];
  logic        side_grant [2];
  logic        side_data_valid [2];
  logic [63:0] side_data [2];

  assign side_valid[0]      = ing_valid;
  assign side_first[0]      = ing_first;
  assign side_last[0]       = ing_last;
  assign side_half[0]       = ing_half;
  assign side_ring[0]       = ing_ring;
  assign side_count[0]      = ing_count;
  assign side_sum[0]        = ing_sum;
  assign side_square[0]     = ing_square;
  assign side_read[0]       = lim_read;
  assign side_read_half[0]  = lim_half;
  assign side_read_index[0] = lim_index;

  assign side_valid[1]      = clp_valid;
  assign side_first[1]      = clp_first;
  assign side_last[1]       = clp_last;
  assign side_half[1]       = clp_half;
  assign side_ring[1]       = clp_ring;
  assign side_count[1]      = clp_count;
  assign side_sum[1]        = clp_sum;
  assign side_square[1]     = clp_square;
  assign side_read[1]       = bg_read;
  assign side_read_half[1]  = bg_half;
  assign side_read_index[1] = bg_index;

  assign ing_flushed    = side_flushed[0];
  assign lim_grant      = side_grant[0];
  assign lim_data_valid = side_data_valid[0];
  assign lim_data       = side_data[0];

  assign clp_flushed    = side_flushed[1];
  assign bg_grant       = side_grant[1];
  assign bg_data_valid  = side_data_valid[1];
  assign bg_data        = side_data[1];

  // ----------------------------------------------------------------------
  // Reset of the gated registers
  // ----------------------------------------------------------------------

  // Both gates open on a copy of the core reset registered beside them, to
  // keep the reset tree out of the enable paths. The registers behind them
  // take their reset from either, which holds them in reset one cycle after
  // the core with the gates open.
  logic local_reset_n;
  logic gated_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  assign gated_reset_n = rst_n && local_reset_n;

  for (genvar s = 0; s < 2; s++) begin : g_side

    // ----------------------------------------------------------------------
    // Clock gate
    // ----------------------------------------------------------------------

    logic gated_clk;
    logic gate_enable;
    logic activity;
    logic active;

    assign activity    = side_valid[s] || side_first[s] || side_last[s] || side_read[s] || active;
    assign gate_enable = !local_reset_n || activity;

    pkf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Macro ports and the running sums
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic        running_valid;
    logic [3:0]  running_key;
    logic [63:0] running_word;
    logic [63:0] written_word;

    // ----------------------------------------------------------------------
    // Arrival: ring change, touched bits, read port
    // ----------------------------------------------------------------------

    logic [3:0]  key;
    logic [15:0] touched;
    logic [3:0]  last_key;
    logic        last_key_valid;
    logic        change;
    logic        fetch;
    logic        grant;
    logic        keep_read;
    logic        fetch_written;

    assign key    = {side_half[s], side_ring[s][4:2]};
    assign change = side_valid[s] && (side_first[s] || !last_key_valid || key != last_key);
    assign fetch  = change && !side_first[s] && touched[key];
    assign grant  = side_read[s] && !fetch;

    // A ring not yet touched in this pass reads as zero
    assign keep_read = fetch || (grant && touched[{side_read_half[s], side_read_index[s]}]);

    // The macro returns the old word when a read meets a write to the same
    // ring, so the written word is taken from the forwarding register instead.
    assign fetch_written = fetch && write_enable && running_key == key;

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        touched        <= '0;
        last_key_valid <= 1'b0;
      end
      else begin
        if (side_first[s]) begin
          touched[8 * side_half[s] +: 8] <= '0;
        end
        if (side_valid[s]) begin
          touched[key] <= 1'b1;
        end
        if (side_last[s]) begin
          last_key_valid <= 1'b0;
        end
        else if (side_valid[s]) begin
          last_key_valid <= 1'b1;
        end
        else if (side_first[s]) begin
          last_key_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (side_valid[s]) begin
        last_key <= key;
      end
    end

    // ----------------------------------------------------------------------
    // Statistics macro
    // ----------------------------------------------------------------------

    assign read_enable  = fetch || grant;
    assign read_address = fetch ? {2'b00, key} : {2'b00, side_read_half[s], side_read_index[s]};

    pkf_rf_64x64 u_sums (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    // ----------------------------------------------------------------------
    // Stage 1: beat in flight while the macro reads
    // ----------------------------------------------------------------------

    logic        valid_1;
    logic        last_1;
    logic        change_1;
    logic        fetch_1;
    logic        keep_1;
    logic        forward_1;
    logic        granted_1;
    logic [3:0]  key_1;
    logic [4:0]  count_1;
    logic [13:0] sum_1;
    logic [23:0] square_1;

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        valid_1   <= 1'b0;
        last_1    <= 1'b0;
        change_1  <= 1'b0;
        fetch_1   <= 1'b0;
        keep_1    <= 1'b0;
        forward_1 <= 1'b0;
        granted_1 <= 1'b0;
      end
      else begin
        valid_1   <= side_valid[s];
        last_1    <= side_last[s];
        change_1  <= change;
        fetch_1   <= fetch;
        keep_1    <= keep_read;
        forward_1 <= fetch_written;
        granted_1 <= grant;
      end
    end

    always_ff @(posedge gated_clk) begin
      key_1    <= key;
      count_1  <= side_count[s];
      sum_1    <= side_sum[s];
      square_1 <= side_square[s];
    end

    // ----------------------------------------------------------------------
    // Read register and reader data
    // ----------------------------------------------------------------------

    logic [63:0] read_register;
    logic        granted_2;

    always_ff @(posedge gated_clk) begin
      if (forward_1) begin
        read_register <= written_word;
      end
      else begin
        read_register <= keep_1 ? read_data : '0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        granted_2 <= 1'b0;
      end
      else begin
        granted_2 <= granted_1;
      end
    end

    assign side_grant[s]      = grant;
    assign side_data_valid[s] = granted_2;
    assign side_data[s]       = read_register;

    // ----------------------------------------------------------------------
    // Forwarding of the write-back one cycle after the read
    // ----------------------------------------------------------------------

    logic written_hit;

    // The read data comes too late for a write in the cycle after the read
    assign written_hit = fetch_1 && write_enable && running_key == key_1;

    always_ff @(posedge gated_clk) begin
      written_word <= running_word;
    end

    // ----------------------------------------------------------------------
    // Stage 2: operand selection and accumulate
    // ----------------------------------------------------------------------

    logic        valid_2;
    logic        last_2;
    logic        change_2;
    logic        select_current_2;
    logic        select_written_2;
    logic        select_read_2;
    logic [3:0]  key_2;
    logic [4:0]  count_2;
    logic [13:0] sum_2;
    logic [23:0] square_2;
    logic        flush_pending;
    logic        flushed;

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        valid_2          <= 1'b0;
        last_2           <= 1'b0;
        change_2         <= 1'b0;
        select_current_2 <= 1'b0;
        select_written_2 <= 1'b0;
        select_read_2    <= 1'b0;
      end
      else begin
        valid_2          <= valid_1;
        last_2           <= last_1;
        change_2         <= change_1;
        select_current_2 <= !change_1;
        select_written_2 <= written_hit;
        select_read_2    <= fetch_1 && !written_hit;
      end
    end

    always_ff @(posedge gated_clk) begin
      key_2    <= key_1;
      count_2  <= count_1;
      sum_2    <= sum_1;
      square_2 <= square_1;
    end

    // Operand: running sums, a forwarded write-back, the macro word or zero
    logic [63:0] operand;
    logic [11:0] new_count;
    logic [20:0] new_sum;
    logic [30:0] new_square;
    logic [63:0] new_word;

    assign operand = ({64{select_current_2}} & running_word)
                   | ({64{select_written_2}} & written_word)
                   | ({64{select_read_2}} & read_register);

    assign new_count  = {1'b0, operand[10:0]} + 12'(count_2);
    assign new_sum    = operand[31:11] + 21'(sum_2);
    assign new_square = operand[62:32] + 31'(square_2);

    // Past 2,047 pixels the ring is marked and its sums stop
    always_comb begin
      if (operand[63] || new_count[11]) begin
        new_word = {1'b1, operand[62:0]};
      end
      else begin
        new_word = {1'b0, new_square, new_sum, new_count[10:0]};
      end
    end

    // Write-back on a ring change, and of the last ring one cycle after the
    // pass. A cut pass leaves its ring here and writes it into its own freed
    // half at the next change, where the touched bits hide it from every read.
    assign write_enable  = running_valid && ((valid_2 && change_2) || flush_pending);
    assign write_address = {2'b00, running_key};
    assign write_data    = running_word;

    always_ff @(posedge gated_clk) begin
      if (!gated_reset_n) begin
        running_valid <= 1'b0;
        flush_pending <= 1'b0;
        flushed       <= 1'b0;
      end
      else begin
        if (valid_2) begin
          running_valid <= 1'b1;
        end
        else if (flush_pending) begin
          running_valid <= 1'b0;
        end
        flush_pending <= last_2;
        flushed       <= flush_pending;
      end
    end

    // The running sums load through their own gate rather than an enable mux
    logic running_clk;

    pkf_clock_gate u_running_gate (
      .clk       (clk),
      .enable    (valid_2),
      .scan_en   (scan_en),
      .gated_clk (running_clk)
    );

    always_ff @(posedge running_clk) begin
      running_key  <= key_2;
      running_word <= new_word;
    end

    assign side_flushed[s] = flushed;

    assign active = valid_1 || valid_2 || last_1 || last_2 || granted_1 || granted_2
                 || flush_pending || flushed;

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst_n && side_valid[s]) begin
        assert (side_ring[s][1:0] == 2'(BANK));
      end
    end

    // The side's extra reset cycle finds it idle, so it holds back no work
    always_ff @(posedge clk) begin
      if (rst_n && !local_reset_n) begin
        assert (!activity);
      end
    end

  end

endmodule
