// ----------------------------------------------------------------------
// unit_mutants_blind_tb.sv: detect front bench that checks nothing
// ----------------------------------------------------------------------

// Bad input of tests/unit/run_detect_mutants.py, which must fail with it
// because no mutant is caught.

`timescale 1ns / 1ps

module unit_mutants_blind_tb #(
  parameter int CA_DEPTH = 7
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  /* verilator lint_off PINCONNECTEMPTY */
  pkf_detect_front #(
    .CA_DEPTH (CA_DEPTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (1'b0),
    .start_tag       (3'd0),
    .start_buffer    (3'd0),
    .start_bank      (2'd0),
    .start_set       (1'b0),
    .start_min_patch (2'd1),
    .ready           (),
    .reads_done      (),
    .reads_done_tag  (),
    .frame_done      (),
    .frame_done_tag  (),
    .frame_found     (),
    .frame_kept      (),
    .frame_beyond    (),
    .buf_read        (),
    .buf_buffer      (),
    .buf_address     (),
    .buf_data        ('0),
    .map_request     (),
    .map_address     (),
    .map_grant       (1'b0),
    .map_data_valid  (1'b0),
    .map_data        ('0),
    .thr_set         (),
    .thr_ring        (),
    .thr_value       ('0),
    .peak_set        (),
    .peak_ring       (),
    .peak_background ('0),
    .push            (),
    .push_entry      (),
    .queue_full      (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);
    $display("PASS unit_mutants_blind_tb");
    $finish;
  end

endmodule
