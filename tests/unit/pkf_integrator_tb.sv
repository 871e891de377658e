// ----------------------------------------------------------------------
// pkf_integrator_tb.sv: unit bench of the integrator and peak queue
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pkf_integrator_tb;

  localparam int FRAMES   = 60;
  localparam int WATCHDOG = 400000;

  // ----------------------------------------------------------------------
  // Clock, reset
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  // Device: queue and integrator
  // ----------------------------------------------------------------------

  logic         push = 1'b0;
  logic [62:0]  push_entry = '0;
  logic         queue_full;
  logic         head_valid;
  logic [62:0]  head_entry;
  logic         pop;
  logic         flush = 1'b0;
  logic [2:0]   flush_tag = '0;
  logic [6:0]   queue_count;
  logic         start = 1'b0;
  logic [2:0]   start_tag = '0;
  logic [2:0]   start_buffer = '0;
  logic [7:0]   start_frame = '0;
  logic         peaks_complete = 1'b0;
  logic         cut = 1'b0;
  logic         busy;
  logic         done;
  logic [4:0]   done_sent;
  logic [2:0]   done_tag;
  logic         buf_read;
  logic [2:0]   buf_buffer;
  logic [7:0]   buf_address;
  logic [255:0] buf_data;
  logic         record_valid;
  logic [125:0] record_data;
  logic         record_ready = 1'b1;

  pkf_peak_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_entry (push_entry),
    .full       (queue_full),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop),
    .flush      (flush),
    .flush_tag  (flush_tag),
    .count      (queue_count)
  );

  pkf_integrator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .start_tag      (start_tag),
    .start_buffer   (start_buffer),
    .start_frame    (start_frame),
    .peaks_complete (peaks_complete),
    .cut            (cut),
    .busy           (busy),
    .done           (done),
    .done_sent      (done_sent),
    .done_tag       (done_tag),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .pop            (pop),
    .buf_read       (buf_read),
    .buf_buffer     (buf_buffer),
    .buf_address    (buf_address),
    .buf_data       (buf_data),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready)
  );

  // ----------------------------------------------------------------------
  // Frame buffers, three-cycle read
  // ----------------------------------------------------------------------

  logic [15:0] pixel  [5][64][64];
  bit          masked [5][64][64];
  logic        read_stage   [2];
  logic [2:0]  buffer_stage [2];
  logic [7:0]  address_stage[2];
  int          reads = 0;
  bit          reading_allowed = 1'b0;

  always @(posedge clk) begin
    read_stage[0]    <= buf_read;
    buffer_stage[0]  <= buf_buffer;
    address_stage[0] <= buf_address;
    read_stage[1]    <= read_stage[0];
    buffer_stage[1]  <= buffer_stage[0];
    address_stage[1] <= address_stage[0];
    if (read_stage[1]) begin
      for (int i = 0; i < 16; i++) begin
        buf_data[16*i +: 16] <= pixel[buffer_stage[1]][address_stage[1][7:2]][16*address_stage[1][1:0] + i];
      end
    end
    else begin
      buf_data <= {8{$urandom}};
    end
  end

  always @(negedge clk) begin
    if (rst_n && buf_read) begin
      reads++;
      if (!reading_allowed || buf_buffer != start_buffer) begin
        $display("ERROR: cycle %0d read of buffer %0d outside its frame", cycle, buf_buffer);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reference record
  // ----------------------------------------------------------------------

  function automatic logic [24:0] usable_of(int buffer, int x, int y);
    logic [24:0] usable;
    usable = '0;
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        if (x + dx >= 0 && x + dx < 64 && y + dy >= 0 && y + dy < 64 && !masked[buffer][y+dy][x+dx]) begin
          usable[(dy + 2) * 5 + dx + 2] = 1'b1;
        end
      end
    end
    return usable;
  endfunction

  function automatic logic [127:0] record_of(int buffer, int frame, logic [62:0] entry);
    int          x;
    int          y;
    int          background;
    longint      intensity;
    longint      moment_x;
    longint      moment_y;
    int          used;
    logic [63:0] beat0;
    logic [63:0] beat1;
    x = int'(entry[59:54]);
    y = int'(entry[53:48]);
    background = int'(entry[38:25]);
    intensity = 0;
    moment_x = 0;
    moment_y = 0;
    used = 0;
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        if (entry[(dy + 2) * 5 + dx + 2]) begin
          longint difference;
          difference = 16 * longint'(pixel[buffer][y+dy][x+dx]) - background;
          intensity += difference;
          moment_x += difference * dx;
          moment_y += difference * dy;
          used++;
        end
      end
    end
    beat0 = {2'b10, 8'(frame), entry[59:54], entry[53:48], entry[47:44], entry[43:39], 5'(used),
             entry[38:27], pixel[buffer][y][x]};
    beat1 = {26'(intensity), 19'(moment_x >>> 7), 19'(moment_y >>> 7)};
    return {beat1, beat0};
  endfunction

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  logic [127:0] expected [$];
  int           received = 0;
  int           frame_received = 0;
  int           ready_mode = 0;

  // The integrator leaves out the record marker, which the output adds, so
  // it is put back before the comparison.
  logic [127:0] record_seen;

  assign record_seen = {record_data[125:62], 2'b10, record_data[61:0]};

  // Handshakes are taken at the rising edge, ready changes at the falling edge
  always @(posedge clk) begin
    if (rst_n && record_valid && record_ready) begin
      received++;
      frame_received++;
      if (expected.size() == 0) begin
        $display("ERROR: cycle %0d unexpected record %h", cycle, record_seen);
        errors++;
      end
      else begin
        logic [127:0] want;
        want = expected.pop_front();
        if (record_seen !== want) begin
          $display("ERROR: cycle %0d record %h expected %h", cycle, record_seen, want);
          errors++;
        end
      end
    end
  end

  // Stream ready: always, random, or long stalls
  always @(negedge clk) begin
    case (ready_mode)
      0: record_ready <= 1'b1;
      1: record_ready <= ($urandom_range(0, 3) != 0);
      default: record_ready <= ($urandom_range(0, 39) == 0);
    endcase
  end

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  logic [62:0] entries [$];

  task automatic fill_buffer(int buffer, int style);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[buffer][y][x] = (style == 0) ? 16'($urandom_range(0, 1500)) : 16'($urandom);
        masked[buffer][y][x] = ($urandom_range(0, 9) == 0);
      end
    end
  endtask

  function automatic logic [62:0] make_entry(int tag, int buffer, int x, int y, int background);
    return {3'(tag), 6'(x), 6'(y), 4'($urandom_range(1, 9)), 5'($urandom_range(0, 31)),
            14'(background), usable_of(buffer, x, y)};
  endfunction

  task automatic push_entries;
    foreach (entries[e]) begin
      while (queue_full) begin
        @(negedge clk);
      end
      push = 1'b1;
      push_entry = entries[e];
      @(negedge clk);
      push = 1'b0;
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0) @(negedge clk);
    end
  endtask

  // Rows inside the tile times words touched
  function automatic int reads_of(logic [62:0] entry);
    int x;
    int y;
    int rows;
    int words;
    x = int'(entry[59:54]);
    y = int'(entry[53:48]);
    rows = 0;
    for (int dy = -2; dy <= 2; dy++) begin
      if (y + dy >= 0 && y + dy < 64) begin
        rows++;
      end
    end
    words = ((x + 2 > 63 ? 63 : x + 2) / 16) - ((x - 2 < 0 ? 0 : x - 2) / 16) + 1;
    return rows * words;
  endfunction

  int frame_cycles = 0;

  // One frame through the integrator; cut_after = -1 lets it finish
  task automatic run_frame(int frame, int cut_after, bit start_late = 1'b0);
    int unsigned start_cycle;
    int tag;
    int cycles;
    int reads_before;
    int reads_expected;
    tag = frame % 5;
    reads_before = reads;
    reads_expected = 0;
    foreach (entries[e]) begin
      reads_expected += reads_of(entries[e]);
    end

    start_tag = 3'(tag);
    start_buffer = 3'(tag);
    start_frame = 8'(frame);
    frame_received = 0;
    foreach (entries[e]) begin
      expected.push_back(record_of(tag, frame, entries[e]));
    end

    // Start before or after the pushes
    reading_allowed = 1'b1;
    if (!start_late && $urandom_range(0, 1) == 0) begin
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      push_entries();
    end
    else begin
      push_entries();
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
    end
    peaks_complete = 1'b1;

    // cut_after = -2 cuts in a cycle that hands a record over
    cycles = 0;
    while (!done) begin
      if ((cut_after >= 0 && cycles == cut_after) || (cut_after == -2 && record_valid && record_ready)) begin
        cut = 1'b1;
        flush = 1'b1;
        flush_tag = 3'(tag);
        @(negedge clk);
        cut = 1'b0;
        flush = 1'b0;
        cycles++;
        continue;
      end
      @(negedge clk);
      cycles++;
    end

    if (done_tag != 3'(tag)) begin
      $display("ERROR: frame %0d done tag %0d", frame, done_tag);
      errors++;
    end
    if (int'(done_sent) != frame_received) begin
      $display("ERROR: frame %0d done_sent %0d, %0d records taken", frame, done_sent, frame_received);
      errors++;
    end
    if (cut_after == -1 && frame_received != entries.size()) begin
      $display("ERROR: frame %0d gave %0d records for %0d peaks", frame, frame_received, entries.size());
      errors++;
    end
    if (cut_after == -1 && reads - reads_before != reads_expected) begin
      $display("ERROR: frame %0d made %0d reads, expected %0d", frame, reads - reads_before, reads_expected);
      errors++;
    end
    frame_cycles = int'(cycle - start_cycle);
    // Records cut away are never seen
    if (cut_after != -1) begin
      expected.delete();
    end
    peaks_complete = 1'b0;
    @(negedge clk);
    reading_allowed = 1'b0;
    if (busy || record_valid) begin
      $display("ERROR: frame %0d still busy after done", frame);
      errors++;
    end
    if (queue_count != 0) begin
      $display("ERROR: frame %0d left %0d queue entries", frame, queue_count);
      errors++;
    end
    entries.delete();
  endtask

  // ----------------------------------------------------------------------
  // Hand-worked windows
  // ----------------------------------------------------------------------

  // Corner peak at (0,0), B = 96, pixel (2,1) masked, 8 pixels used:
  // I = 1552, MX = 688 (>>> 7 = 5), MY = 752 (>>> 7 = 5)
  task automatic corner_window;
    logic [127:0] want;
    logic [62:0]  entry;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[0][y][x] = 16'd10;
        masked[0][y][x] = 1'b0;
      end
    end
    pixel[0][0][0] = 16'd50;
    pixel[0][0][1] = 16'd20;
    pixel[0][1][0] = 16'd20;
    pixel[0][1][1] = 16'd15;
    masked[0][1][2] = 1'b1;
    entry = {3'd0, 6'd0, 6'd0, 4'd4, 5'd7, 14'd96, usable_of(0, 0, 0)};
    want = {26'd1552, 19'd5, 19'd5, 2'b10, 8'd0, 6'd0, 6'd0, 4'd4, 5'd7, 5'd8, 12'd24, 16'd50};
    if (record_of(0, 0, entry) !== want) begin
      $display("ERROR: reference disagrees with the hand-worked corner window");
      errors++;
    end
    entries.push_back(entry);
  endtask

  // Peak at (20,30), B = 16383, all 25 used, centre 2000, (21,30) 1000,
  // (20,32) 3000, the rest 0: I = -313575, MX = 16000 (125), MY = 96000 (750)
  task automatic centre_window;
    logic [127:0] want;
    logic [62:0]  entry;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[0][y][x] = 16'd0;
        masked[0][y][x] = 1'b0;
      end
    end
    pixel[0][30][20] = 16'd2000;
    pixel[0][30][21] = 16'd1000;
    pixel[0][32][20] = 16'd3000;
    entry = {3'd0, 6'd20, 6'd30, 4'd6, 5'd31, 14'd16383, usable_of(0, 20, 30)};
    want = {26'(-313575), 19'd125, 19'd750, 2'b10, 8'd5, 6'd20, 6'd30, 4'd6, 5'd31, 5'd25, 12'd4095, 16'd2000};
    if (record_of(0, 5, entry) !== want) begin
      $display("ERROR: reference disagrees with the hand-worked centre window");
      errors++;
    end
    entries.push_back(entry);
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  int cut_frames = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // The two hand-worked windows, each alone in its frame
    corner_window();
    run_frame(0, -1);
    centre_window();
    run_frame(5, -1);

    // 24 peaks of ten reads each, pushed ahead, stream ready
    fill_buffer(1, 0);
    for (int k = 0; k < 24; k++) begin
      entries.push_back(make_entry(1, 1, 15 + 16 * (k % 3), 4 + 2 * k, 500));
    end
    run_frame(6, -1, 1'b1);
    $display("integrator: 24 peaks of 10 reads in %0d cycles from start to done", frame_cycles);
    if (frame_cycles > 260) begin
      $display("ERROR: 24 ten-read peaks took %0d cycles", frame_cycles);
      errors++;
    end

    // Random frames: dense, edge-heavy, empty, cut, with back-pressure
    for (int frame = 10; frame < 10 + FRAMES; frame++) begin
      int buffer;
      int peaks;
      int cut_after;
      buffer = frame % 5;
      fill_buffer(buffer, frame % 2);
      ready_mode = (frame % 7 == 3) ? 2 : ((frame % 3 == 1) ? 1 : 0);
      peaks = (frame % 11 == 0) ? 0 : $urandom_range(1, 24);
      for (int k = 0; k < peaks; k++) begin
        int x;
        int y;
        if (frame % 4 == 2) begin
          x = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 2) : $urandom_range(61, 63);
          y = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 2) : $urandom_range(61, 63);
        end
        else begin
          x = $urandom_range(0, 63);
          y = $urandom_range(0, 63);
        end
        entries.push_back(make_entry(buffer, buffer, x, y, $urandom_range(0, 16383)));
      end
      cut_after = -1;
      if (frame % 9 == 4 && peaks > 0) begin
        cut_after = $urandom_range(0, 8 * peaks);
        cut_frames++;
      end
      if (frame % 9 == 7 && peaks > 1) begin
        cut_after = -2;
        cut_frames++;
      end
      run_frame(frame, cut_after);
    end
    ready_mode = 0;

    $display("integrator: %0d records, %0d reads, %0d cut frames", received, reads, cut_frames);
    if (errors == 0) begin
      $display("PASS pkf_integrator_tb");
    end
    else begin
      $display("FAIL pkf_integrator_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
