// ----------------------------------------------------------------------
// scan_shift_tb.sv: shift test of every scan chain on a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int HISTORY = 16384;
  localparam int WINDOW  = 64;

  // Both clocks shift at 10 ns, pclk a quarter period behind clk
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Shift mode
  logic         test_mode     = 1'b1;
  logic         scan_en       = 1'b1;
  logic         rst_n         = 1'b1;
  logic         presetn       = 1'b1;
  logic         pix_valid     = 1'b0;
  logic         pix_sof       = 1'b0;
  logic         pix_sol       = 1'b0;
  logic [255:0] pix_data      = '0;
  logic         m_axis_tready = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [12:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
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

  // Chain table from the driver script
  int chains;
  int length   [CHAINS];
  int invert   [CHAINS];
  int on_pclk  [CHAINS];
  int longest;
  int pattern_length;
  int cycles;

  // Sent and received bits per chain, indexed by shift cycle
  logic [HISTORY-1:0] sent     [CHAINS];
  logic [HISTORY-1:0] received [CHAINS];
  logic [30:0]        lfsr     [CHAINS];

  // A 31-bit LFSR per chain, x^31 + x^28 + 1, seeded by chain
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback    = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // Sample the chain outputs, then drive the next bits, at each falling edge of a domain
  logic       ready   = 1'b0;
  logic [1:0] shifted = 2'b00;

  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    initial begin
      wait (ready);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (domain == 1) begin
          @(negedge pclk);
        end else begin
          @(negedge clk);
        end
        for (int chain = 0; chain < chains; chain++) begin
          if (on_pclk[chain] == domain) begin
            received[chain][cycle] = scan_out[chain];
            sent[chain][cycle]     = next_bit(chain);
            scan_in[chain]         = sent[chain][cycle];
          end
        end
      end
      shifted[domain] = 1'b1;
    end
  end

  // Delay and polarity at which the last WINDOW outputs follow the input, for the failure line
  int found_delay;
  int found_polarity;

  task automatic measure(input int chain);
    found_delay    = -1;
    found_polarity = 0;
    for (int delay = 0; delay <= cycles - WINDOW && found_delay < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found_delay < 0; polarity++) begin
        int agreeing;
        agreeing = 0;
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
          if (received[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0])) begin
            agreeing++;
          end
        end
        if (agreeing == WINDOW) begin
          found_delay    = delay;
          found_polarity = polarity;
        end
      end
    end
  endtask

  int failures;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > CHAINS) begin
      $display("FAIL shift: no chain table given");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int flops;
      int inverted;
      int clock;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), inverted) ||
          !$value$plusargs($sformatf("chain_pclk_%0d=%%d", chain), clock)) begin
        $display("FAIL chain %0d: missing from the chain table", chain);
        $finish;
      end
      length[chain]  = flops;
      invert[chain]  = inverted;
      on_pclk[chain] = clock;
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain) * 31'h0019_660D);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // The pattern outlasts the longest chain, so every flop carries pattern bits
    pattern_length = longest + WINDOW;
    cycles         = longest + pattern_length + 1;
    if (cycles > HISTORY) begin
      $display("FAIL shift: %0d cycles exceed the bench history of %0d", cycles, HISTORY);
      $finish;
    end
    $display("shift: %0d chains, longest %0d, pattern %0d bits, %0d cycles", chains, longest,
             pattern_length, cycles);

    ready = 1'b1;
    wait (&shifted);

    // Output at cycle n is the input of cycle n - length, inverted for an odd inversion count
    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int wrong;
      int unknown;
      int first;
      wrong   = 0;
      unknown = 0;
      first   = -1;
      for (int cycle = length[chain]; cycle < length[chain] + pattern_length; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
        if (received[chain][cycle] !== 1'b0 && received[chain][cycle] !== 1'b1) begin
          unknown++;
        end else if (received[chain][cycle] !== expected) begin
          wrong++;
        end
        if (received[chain][cycle] !== expected && first < 0) begin
          first = cycle;
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("PASS chain %0d: %0d flops on %0s, %0d bits%0s", chain, length[chain],
                 on_pclk[chain] ? "pclk" : "clk", pattern_length, invert[chain] ? " inverted" : "");
      end else begin
        failures++;
        measure(chain);
        $display("FAIL chain %0d: %0d flops on %0s, %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                 chain, length[chain], on_pclk[chain] ? "pclk" : "clk", wrong, unknown, pattern_length, first);
        if (found_delay < 0) begin
          $display("     chain %0d output follows its input at no delay", chain);
        end else begin
          $display("     chain %0d output follows its input after %0d cycles, %0s", chain, found_delay,
                   found_polarity ? "inverted" : "not inverted");
        end
      end
    end
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", failures, chains);
    end
    $finish;
  end

endmodule
