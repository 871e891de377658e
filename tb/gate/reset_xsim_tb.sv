// ----------------------------------------------------------------------
// reset_xsim_tb.sv: four-state reset check of the control outputs
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module reset_xsim_tb;

  localparam int CLK_LOW_PS   = 454;
  localparam int CLK_HIGH_PS  = 455;
  localparam int PCLK_HALF_PS = 5000;

  // Resets are released off both clock grids, the APB reset last
  localparam int RESET_PS     = 40_000;
  localparam int CORE_UP_PS   = 41_300;
  localparam int APB_UP_PS    = 52_700;
  localparam int SETTLE_PS    = 40_000;
  localparam int CHECK_PS     = 150_000;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always #PCLK_HALF_PS pclk = ~pclk;

  // Functional mode with idle buses, data and markers left unknown
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         presetn       = 1'b0;
  logic         pix_valid     = 1'b0;
  logic         pix_sof       = 1'bx;
  logic         pix_sol       = 1'bx;
  logic [255:0] pix_data      = 'x;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'bx;
  logic [12:0]  apb_paddr     = 'x;
  logic [31:0]  apb_pwdata    = 'x;
  logic [15:0]  scan_in       = 'x;

  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  brisk_pkf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_sol       (pix_sol),
    .pix_data      (pix_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Idle data at 0 instead of unknown, to tell pessimism from a missing reset
  initial begin
    if ($test$plusargs("idle_zero")) begin
      pix_sof    = 1'b0;
      pix_sol    = 1'b0;
      pix_data   = '0;
      apb_pwrite = 1'b0;
      apb_paddr  = '0;
      apb_pwdata = '0;
      scan_in    = '0;
    end
  end

  // Waveform of the top level for the X root search
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end
  end

  // Reset sequence
  logic checking = 1'b0;

  initial begin
    #CORE_UP_PS rst_n = 1'b1;
  end

  initial begin
    #APB_UP_PS presetn = 1'b1;
  end

  initial begin
    #(APB_UP_PS + SETTLE_PS) checking = 1'b1;
  end

  // Unknown samples of each control output, at the falling edge of its clock
  int   samples    [4];
  int   unknown    [4];
  int   first_bad  [4];
  int   known_from [4];
  logic [3:0] control;

  assign control = {apb_pslverr, apb_pready, m_axis_tlast, m_axis_tvalid};

  function automatic string control_name(int index);
    case (index)
      0:       return "m_axis_tvalid";
      1:       return "m_axis_tlast";
      2:       return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  task automatic sample(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        known_from[index] = -1;
        if (checking) begin
          unknown[index]++;
          if (first_bad[index] < 0) begin
            first_bad[index] = $time;
          end
        end
      end else if (known_from[index] < 0) begin
        known_from[index] = $time;
      end
      if (checking) begin
        samples[index]++;
      end
    end
  endtask

  initial begin
    for (int index = 0; index < 4; index++) begin
      samples[index]    = 0;
      unknown[index]    = 0;
      first_bad[index]  = -1;
      known_from[index] = -1;
    end
  end

  always @(negedge clk) begin
    sample(0, 1);
  end

  always @(negedge pclk) begin
    sample(2, 3);
  end

  // Data outputs are reported, not judged
  function automatic int unknown_bits(logic [63:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  int failures;

  initial begin
    $display("xsim: rst_n low to %0d ps, presetn low to %0d ps, checked from %0d to %0d ps, idle data %0s",
             CORE_UP_PS, APB_UP_PS, APB_UP_PS + SETTLE_PS, APB_UP_PS + SETTLE_PS + CHECK_PS,
             $test$plusargs("idle_zero") ? "0" : "unknown");
    #(APB_UP_PS + SETTLE_PS + CHECK_PS);
    failures = 0;
    for (int index = 0; index < 4; index++) begin
      if (samples[index] == 0) begin
        failures++;
        $display("FAIL %0s: never sampled", control_name(index));
      end else if (unknown[index] != 0) begin
        failures++;
        $display("FAIL %0s: unknown in %0d of %0d samples after reset, first at %0d ps", control_name(index),
                 unknown[index], samples[index], first_bad[index]);
      end else begin
        $display("PASS %0s: known in all %0d samples, from %0d ps on", control_name(index), samples[index],
                 known_from[index]);
      end
    end
    $display("info m_axis_tdata: %0d unknown bits", unknown_bits(m_axis_tdata, 64));
    $display("info apb_prdata: %0d unknown bits", unknown_bits({32'd0, apb_prdata}, 32));
    $display("info scan_out: %0d unknown bits", unknown_bits({48'd0, scan_out}, 16));
    if (failures == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL %0d of 4 control outputs", failures);
    end
    $finish;
  end

endmodule
