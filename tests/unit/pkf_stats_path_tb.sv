// ----------------------------------------------------------------------
// pkf_stats_path_tb.sv: statistics path from pixels to thresholds
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pkf_stats_path_tb;

  localparam int FRAMES   = 6;
  localparam int WATCHDOG = 100000;

  // ----------------------------------------------------------------------
  // Clock, reset, cycle count
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  int unsigned cycle = 0;
  int          errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("ERROR: watchdog expired");
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Two beat streams, ingest (0) and clip (1), each through a decoder
  // ----------------------------------------------------------------------

  logic         beat_valid [2];
  logic         beat_first [2];
  logic         beat_last [2];
  logic         beat_half [2];
  logic [255:0] beat_pixels [2];
  logic [127:0] beat_descriptor [2];
  logic [1:0]   beat_word [2];
  logic [79:0]  beat_ring [2];
  logic [15:0]  beat_masked [2];

  logic [3:0]   acc_valid [2];
  logic [19:0]  acc_ring [2];
  logic [19:0]  acc_count [2];
  logic [55:0]  acc_sum [2];
  logic [95:0]  acc_square [2];
  logic         acc_first [2];
  logic         acc_last [2];
  logic         acc_half [2];
  logic [19:0]  limit_ring [2];

  // The fronts take the low ten bits of each pixel and whether it is at most 1,023
  logic [159:0] beat_values [2];
  logic [15:0]  beat_small [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 16; i++) begin
        beat_values[p][10 * i +: 10] = beat_pixels[p][16 * i +: 10];
        beat_small[p][i]             = (beat_pixels[p][16 * i + 10 +: 6] == 6'd0);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pass
    pkf_ring_decode u_decode (
      .descriptor (beat_descriptor[p]),
      .word       (beat_word[p]),
      .ring       (beat_ring[p]),
      .masked     (beat_masked[p])
    );
  end

  pkf_stats_front #(.CLIP(1'b0)) u_ingest_front (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid[0]),
    .beat_first  (beat_first[0]),
    .beat_last   (beat_last[0]),
    .beat_half   (beat_half[0]),
    .beat_values (beat_values[0]),
    .beat_small  (beat_small[0]),
    .beat_ring   (beat_ring[0]),
    .beat_masked (beat_masked[0]),
    .limit_ring  (limit_ring[0]),
    .limit_lo    (40'd0),
    .limit_hi    (40'd0),
    .acc_valid   (acc_valid[0]),
    .acc_ring    (acc_ring[0]),
    .acc_count   (acc_count[0]),
    .acc_sum     (acc_sum[0]),
    .acc_square  (acc_square[0]),
    .acc_first   (acc_first[0]),
    .acc_last    (acc_last[0]),
    .acc_half    (acc_half[0])
  );

  logic         limits_set_in_use;
  logic [39:0]  lookup_lo;
  logic [39:0]  lookup_hi;

  pkf_stats_front #(.CLIP(1'b1)) u_clip_front (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid[1]),
    .beat_first  (beat_first[1]),
    .beat_last   (beat_last[1]),
    .beat_half   (beat_half[1]),
    .beat_values (beat_values[1]),
    .beat_small  (beat_small[1]),
    .beat_ring   (beat_ring[1]),
    .beat_masked (beat_masked[1]),
    .limit_ring  (limit_ring[1]),
    .limit_lo    (lookup_lo),
    .limit_hi    (lookup_hi),
    .acc_valid   (acc_valid[1]),
    .acc_ring    (acc_ring[1]),
    .acc_count   (acc_count[1]),
    .acc_sum     (acc_sum[1]),
    .acc_square  (acc_square[1]),
    .acc_first   (acc_first[1]),
    .acc_last    (acc_last[1]),
    .acc_half    (acc_half[1])
  );

  // ----------------------------------------------------------------------
  // Four banks
  // ----------------------------------------------------------------------

  logic [3:0]   flushed [2];
  logic [3:0]   read [2];
  logic         read_half [2];
  logic [11:0]  read_index [2];
  logic [3:0]   grant [2];
  logic [3:0]   data_valid [2];
  logic [255:0] data [2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    pkf_ring_bank #(.BANK(b)) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .ing_valid      (acc_valid[0][b]),
      .ing_first      (acc_first[0]),
      .ing_last       (acc_last[0]),
      .ing_half       (acc_half[0]),
      .ing_ring       (acc_ring[0][5 * b +: 5]),
      .ing_count      (acc_count[0][5 * b +: 5]),
      .ing_sum        (acc_sum[0][14 * b +: 14]),
      .ing_square     (acc_square[0][24 * b +: 24]),
      .clp_valid      (acc_valid[1][b]),
      .clp_first      (acc_first[1]),
      .clp_last       (acc_last[1]),
      .clp_half       (acc_half[1]),
      .clp_ring       (acc_ring[1][5 * b +: 5]),
      .clp_count      (acc_count[1][5 * b +: 5]),
      .clp_sum        (acc_sum[1][14 * b +: 14]),
      .clp_square     (acc_square[1][24 * b +: 24]),
      .ing_flushed    (flushed[0][b]),
      .clp_flushed    (flushed[1][b]),
      .lim_read       (read[0][b]),
      .lim_half       (read_half[0]),
      .lim_index      (read_index[0][3 * b +: 3]),
      .lim_grant      (grant[0][b]),
      .lim_data_valid (data_valid[0][b]),
      .lim_data       (data[0][64 * b +: 64]),
      .bg_read        (read[1][b]),
      .bg_half        (read_half[1]),
      .bg_index       (read_index[1][3 * b +: 3]),
      .bg_grant       (grant[1][b]),
      .bg_data_valid  (data_valid[1][b]),
      .bg_data        (data[1][64 * b +: 64])
    );
  end

  // ----------------------------------------------------------------------
  // Limits and background finalizers
  // ----------------------------------------------------------------------

  logic        start [2];
  logic        start_half [2];
  logic        start_set [2];
  logic [7:0]  start_scale [2];
  logic        done [2];
  logic        busy [2];
  logic        table_set;
  logic [19:0] table_ring;
  logic [39:0] unused_lo;
  logic [39:0] unused_hi;
  logic [63:0] unused_threshold;
  logic [63:0] lookup_threshold;
  logic [13:0] unused_background;
  logic        peak_set;
  logic [4:0]  peak_ring;
  logic [13:0] peak_background;

  pkf_finalizer #(.BACKGROUND(1'b0)) u_limits (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start[0]),
    .start_half       (start_half[0]),
    .start_set        (start_set[0]),
    .start_scale      (start_scale[0]),
    .done             (done[0]),
    .busy             (busy[0]),
    .read             (read[0]),
    .read_half        (read_half[0]),
    .read_index       (read_index[0]),
    .grant            (grant[0]),
    .data_valid       (data_valid[0]),
    .data             (data[0]),
    .lookup_set       (limits_set_in_use),
    .lookup_ring      (limit_ring[1]),
    .lookup_lo        (lookup_lo),
    .lookup_hi        (lookup_hi),
    .lookup_threshold (unused_threshold),
    .peak_set         (1'b0),
    .peak_ring        (5'd0),
    .peak_background  (unused_background)
  );

  pkf_finalizer #(.BACKGROUND(1'b1)) u_background (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start[1]),
    .start_half       (start_half[1]),
    .start_set        (start_set[1]),
    .start_scale      (start_scale[1]),
    .done             (done[1]),
    .busy             (busy[1]),
    .read             (read[1]),
    .read_half        (read_half[1]),
    .read_index       (read_index[1]),
    .grant            (grant[1]),
    .data_valid       (data_valid[1]),
    .data             (data[1]),
    .lookup_set       (table_set),
    .lookup_ring      (table_ring),
    .lookup_lo        (unused_lo),
    .lookup_hi        (unused_hi),
    .lookup_threshold (lookup_threshold),
    .peak_set         (peak_set),
    .peak_ring        (peak_ring),
    .peak_background  (peak_background)
  );

  // ----------------------------------------------------------------------
  // Frames: map rows, pixels, scales
  // ----------------------------------------------------------------------

  logic [127:0] map_row [FRAMES][64];
  logic [15:0]  pixel [FRAMES][64][64];
  int           ring_of [FRAMES][64][64];
  bit           masked_of [FRAMES][64][64];
  logic [7:0]   k_clip [FRAMES];
  logic [7:0]   snr [FRAMES];

  function automatic longint square_root(input longint value);
    longint low;
    longint high;
    longint middle;
    low  = 0;
    high = 1 << 16;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end
      else begin
        high = middle;
      end
    end
    return low;
  endfunction

  // Geometric rings around a centre that may lie off the tile
  task automatic make_frame(input int f, input int width, input int outlier_percent);
    int centre_x;
    int centre_y;
    int first;
    int level [32];
    int spread [32];
    int columns [8];
    bit downs [8];
    int boundaries;
    int ring;
    int value;
    bit valid_map;

    valid_map = 1'b0;
    while (!valid_map) begin
      valid_map = 1'b1;
      centre_x  = $urandom_range(160) - 48;
      centre_y  = $urandom_range(160) - 48;
      first     = $urandom_range(3);
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          ring = first + int'(square_root(longint'((x - centre_x) * (x - centre_x) + (y - centre_y) * (y - centre_y))))
                 / width;
          ring_of[f][y][x]   = ring > 31 ? 31 : ring;
          masked_of[f][y][x] = $urandom_range(99) < 4 || x == 37;
        end
      end

      // Row words, eight boundaries at most
      for (int y = 0; y < 64 && valid_map; y++) begin
        boundaries = 0;
        for (int x = 1; x < 64; x++) begin
          if (ring_of[f][y][x] != ring_of[f][y][x - 1]) begin
            if (boundaries == 8) begin
              valid_map = 1'b0;
            end
            else begin
              columns[boundaries] = x;
              downs[boundaries]   = ring_of[f][y][x] < ring_of[f][y][x - 1];
              boundaries++;
            end
          end
        end
        map_row[f][y]         = '0;
        map_row[f][y][68:64]  = 5'(ring_of[f][y][0]);
        for (int x = 0; x < 64; x++) begin
          map_row[f][y][x] = masked_of[f][y][x];
        end
        for (int j = 0; j < boundaries; j++) begin
          map_row[f][y][69 + 7 * j +: 7] = {downs[j], 6'(columns[j])};
        end
      end
    end

    for (int r = 0; r < 32; r++) begin
      level[r]  = $urandom_range(700, 10);
      spread[r] = $urandom_range(120);
    end
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        ring  = ring_of[f][y][x];
        value = level[ring] + $urandom_range(2 * spread[ring]) - spread[ring];
        if ($urandom_range(99) < 6) begin
          value = value + $urandom_range(500);
        end
        if ($urandom_range(99) < outlier_percent) begin
          value = $urandom_range(65535, 900);
        end
        pixel[f][y][x] = value < 0 ? 16'd0 : value > 65535 ? 16'hFFFF : 16'(value);
      end
    end
    k_clip[f] = f == 0 ? 8'h30 : 8'($urandom_range(255));
    snr[f]    = f == 0 ? 8'h50 : 8'($urandom_range(255));
  endtask

  // ----------------------------------------------------------------------
  // Reference statistics and finalizer arithmetic
  // ----------------------------------------------------------------------

  int expected_low [FRAMES][32];
  int expected_high [FRAMES][32];
  int expected_base [FRAMES][32];
  int expected_threshold [FRAMES][32];

  function automatic void finalize(input longint count, input longint sum, input longint squares, input bit overflow,
                                   input int scale, output int low, output int high, output int base,
                                   output int threshold);
    longint mean;
    longint energy;
    longint variance;
    longint width;
    if (overflow || count == 0) begin
      low       = 1023;
      high      = 0;
      base      = 0;
      threshold = 65535;
      return;
    end
    mean     = 16 * sum / count;
    energy   = 16 * squares / count;
    variance = 16 * energy - mean * mean;
    if (variance < 0) begin
      variance = 0;
    end
    width     = longint'(scale) * square_root(variance) / 16;
    low       = mean - width <= 0 ? 0 : int'((mean - width + 15) / 16);
    high      = (mean + width) / 16 > 1023 ? 1023 : int'((mean + width) / 16);
    base      = int'(mean);
    threshold = int'((mean + width) / 16);
  endfunction

  task automatic expect_frame(input int f);
    longint count [32];
    longint sum [32];
    longint squares [32];
    bit     overflow [32];
    int     value;
    int     ring;
    int     unused_base;
    int     unused_threshold;
    int     unused_low;
    int     unused_high;
    int     clipped;
    int     overflows;
    int     empties;

    clipped   = 0;
    overflows = 0;
    empties   = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 32; r++) begin
        count[r]    = 0;
        sum[r]      = 0;
        squares[r]  = 0;
        overflow[r] = 1'b0;
      end
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          ring  = ring_of[f][y][x];
          value = int'(pixel[f][y][x]);
          if (pass == 1 && !masked_of[f][y][x] && value <= 1023
              && (value < expected_low[f][ring] || value > expected_high[f][ring])) begin
            clipped++;
          end
          if (!masked_of[f][y][x] && value <= 1023
              && (pass == 0 || (value >= expected_low[f][ring] && value <= expected_high[f][ring]))) begin
            if (overflow[ring] || count[ring] == 2047) begin
              overflow[ring] = 1'b1;
            end
            else begin
              count[ring]   += 1;
              sum[ring]     += longint'(value);
              squares[ring] += longint'(value) * value;
            end
          end
        end
      end
      for (int r = 0; r < 32; r++) begin
        overflows += int'(overflow[r]);
        empties   += int'(count[r] == 0);
        if (pass == 0) begin
          finalize(count[r], sum[r], squares[r], overflow[r], int'(k_clip[f]), expected_low[f][r],
                   expected_high[f][r], unused_base, unused_threshold);
        end
        else begin
          finalize(count[r], sum[r], squares[r], overflow[r], int'(snr[f]), unused_low, unused_high,
                   expected_base[f][r], expected_threshold[f][r]);
        end
      end
    end
    $display("frame %0d: %0d pixels clipped, %0d overflowed and %0d empty rings over both passes", f, clipped,
             overflows, empties);
  endtask

  // ----------------------------------------------------------------------
  // Beat streams and finalizer steps
  // ----------------------------------------------------------------------

  task automatic stream(input int pass, input int f, input int idle_percent);
    for (int b = 0; b < 256; b++) begin
      while ($urandom_range(99) < idle_percent) begin
        @(negedge clk);
        beat_valid[pass] = 1'b0;
        beat_first[pass] = 1'bx;
        beat_last[pass]  = 1'bx;
      end
      @(negedge clk);
      beat_valid[pass]      = 1'b1;
      beat_first[pass]      = b == 0;
      beat_last[pass]       = b == 255;
      beat_half[pass]       = 1'(f % 2);
      beat_descriptor[pass] = map_row[f][b / 4];
      beat_word[pass]       = 2'(b % 4);
      for (int i = 0; i < 16; i++) begin
        beat_pixels[pass][16 * i +: 16] = pixel[f][b / 4][16 * (b % 4) + i];
      end
    end
    @(negedge clk);
    beat_valid[pass] = 1'b0;
    beat_first[pass] = 1'b0;
    beat_last[pass]  = 1'b0;
  endtask

  // Flush pulses of the four banks arrive together
  task automatic wait_flushed(input int pass);
    forever begin
      @(negedge clk);
      if (flushed[pass] == 4'hF) begin
        break;
      end
      if (flushed[pass] != 4'h0) begin
        $display("ERROR: pass %0d banks flushed apart: %b", pass, flushed[pass]);
        errors++;
      end
    end
  endtask

  task automatic finalize_step(input int step, input int f);
    int started;
    @(negedge clk);
    start[step]       = 1'b1;
    start_half[step]  = 1'(f % 2);
    start_set[step]   = 1'(f % 2);
    start_scale[step] = step == 0 ? k_clip[f] : snr[f];
    started           = int'(cycle);
    @(negedge clk);
    start[step] = 1'b0;
    while (!done[step]) begin
      @(negedge clk);
    end
    if (int'(cycle) - started > 80) begin
      $display("ERROR: step %0d of frame %0d took %0d cycles", step, f, int'(cycle) - started);
      errors++;
    end
  endtask

  task automatic check_frame(input int f);
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      table_set = 1'(f % 2);
      for (int b = 0; b < 4; b++) begin
        table_ring[5 * b +: 5] = 5'(4 * index + b);
      end
      peak_set  = 1'(f % 2);
      peak_ring = 5'($urandom_range(31));
      #0.1;
      for (int b = 0; b < 4; b++) begin
        if (int'(lookup_threshold[16 * b +: 16]) != expected_threshold[f][4 * index + b]) begin
          $display("ERROR: frame %0d ring %0d: THR %0d, expected %0d (limits %0d..%0d)", f, 4 * index + b,
                   lookup_threshold[16 * b +: 16], expected_threshold[f][4 * index + b],
                   expected_low[f][4 * index + b], expected_high[f][4 * index + b]);
          errors++;
        end
      end
      if (int'(peak_background) != expected_base[f][peak_ring]) begin
        $display("ERROR: frame %0d ring %0d: B %0d, expected %0d", f, peak_ring, peak_background,
                 expected_base[f][peak_ring]);
        errors++;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence: ingest of frame f+1 runs beside the clip of frame f
  // ----------------------------------------------------------------------

  int  limits_done;
  int  clip_done;
  int  checked;

  initial begin
    rst_n             = 1'b0;
    limits_set_in_use = 1'b0;
    table_set         = 1'b0;
    table_ring        = '0;
    peak_set          = 1'b0;
    peak_ring         = '0;
    limits_done       = 0;
    clip_done         = 0;
    checked           = 0;
    for (int p = 0; p < 2; p++) begin
      beat_valid[p]      = 1'b0;
      beat_first[p]      = 1'b0;
      beat_last[p]       = 1'b0;
      beat_half[p]       = 1'b0;
      beat_pixels[p]     = '0;
      beat_descriptor[p] = '0;
      beat_word[p]       = '0;
      start[p]           = 1'b0;
      start_half[p]      = 1'b0;
      start_set[p]       = 1'b0;
      start_scale[p]     = '0;
    end

    for (int f = 0; f < FRAMES; f++) begin
      make_frame(f, f == 3 ? 40 : $urandom_range(14, 8), f == 2 ? 0 : 3);
      expect_frame(f);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    fork
      begin
        for (int f = 0; f < FRAMES; f++) begin
          // The limits set of frame f-2 must be free of its clip pass
          while (clip_done < f - 1) begin
            @(negedge clk);
          end
          stream(0, f, f == 1 ? 30 : 0);
          wait_flushed(0);
          finalize_step(0, f);
          limits_done++;
        end
      end
      begin
        for (int f = 0; f < FRAMES; f++) begin
          while (limits_done <= f) begin
            @(negedge clk);
          end
          limits_set_in_use = 1'(f % 2);
          stream(1, f, f == 4 ? 25 : 0);
          wait_flushed(1);
          clip_done++;
          finalize_step(1, f);
          check_frame(f);
          checked++;
        end
      end
    join

    $display("%0d frames checked", checked);
    if (errors == 0) begin
      $display("PASS pkf_stats_path_tb");
    end
    else begin
      $display("FAIL pkf_stats_path_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
