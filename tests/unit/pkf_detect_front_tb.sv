// ----------------------------------------------------------------------
// pkf_detect_front_tb.sv: unit bench of the detect front
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pkf_detect_front_tb #(
  parameter int CA_DEPTH = 7
);

  localparam int FRAMES   = 40;
  localparam int WATCHDOG = 200000;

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
  // Device
  // ----------------------------------------------------------------------

  logic         start = 1'b0;
  logic [2:0]   start_tag = '0;
  logic [2:0]   start_buffer = '0;
  logic [1:0]   start_bank = '0;
  logic         start_set = 1'b0;
  logic [1:0]   start_min_patch = 2'd1;
  logic         ready;
  logic         reads_done;
  logic [2:0]   reads_done_tag;
  logic         frame_done;
  logic [2:0]   frame_done_tag;
  logic [10:0]  frame_found;
  logic [4:0]   frame_kept;
  logic [10:0]  frame_beyond;
  logic         buf_read;
  logic [2:0]   buf_buffer;
  logic [7:0]   buf_address;
  logic [255:0] buf_data;
  logic         map_request;
  logic [7:0]   map_address;
  logic         map_grant;
  logic         map_data_valid;
  logic [127:0] map_data;
  logic         thr_set;
  logic [19:0]  thr_ring;
  logic [63:0]  thr_value;
  logic         peak_set;
  logic [4:0]   peak_ring;
  logic [13:0]  peak_background;
  logic         push;
  logic [62:0]  push_entry;
  logic         queue_full = 1'b0;

  pkf_detect_front #(
    .CA_DEPTH (CA_DEPTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .start_tag       (start_tag),
    .start_buffer    (start_buffer),
    .start_bank      (start_bank),
    .start_set       (start_set),
    .start_min_patch (start_min_patch),
    .ready           (ready),
    .reads_done      (reads_done),
    .reads_done_tag  (reads_done_tag),
    .frame_done      (frame_done),
    .frame_done_tag  (frame_done_tag),
    .frame_found     (frame_found),
    .frame_kept      (frame_kept),
    .frame_beyond    (frame_beyond),
    .buf_read        (buf_read),
    .buf_buffer      (buf_buffer),
    .buf_address     (buf_address),
    .buf_data        (buf_data),
    .map_request     (map_request),
    .map_address     (map_address),
    .map_grant       (map_grant),
    .map_data_valid  (map_data_valid),
    .map_data        (map_data),
    .thr_set         (thr_set),
    .thr_ring        (thr_ring),
    .thr_value       (thr_value),
    .peak_set        (peak_set),
    .peak_ring       (peak_ring),
    .peak_background (peak_background),
    .push            (push),
    .push_entry      (push_entry),
    .queue_full      (queue_full)
  );

  // ----------------------------------------------------------------------
  // Frame buffers, three-cycle read
  // ----------------------------------------------------------------------

  logic [15:0] pixel [5][64][64];
  logic        read_stage    [2];
  logic [2:0]  buffer_stage  [2];
  logic [7:0]  address_stage [2];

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

  // ----------------------------------------------------------------------
  // Ring map port: grant within three cycles, data three cycles later
  // ----------------------------------------------------------------------

  logic [127:0] map_word [4][64];
  logic         return_valid   [3];
  logic [7:0]   return_address [3];
  int           request_wait = 0;
  int           map_reads = 0;

  always @(negedge clk) begin
    map_grant <= map_request && (request_wait >= 3 || $urandom_range(0, 1) == 0);
  end

  // The map port is reset with the core, so a request seen before or during
  // reset never returns a word after it.
  always @(posedge clk) begin
    if (map_request && !map_grant) begin
      request_wait <= request_wait + 1;
    end
    else begin
      request_wait <= 0;
    end
    return_valid[0]   <= rst_n && map_request && map_grant;
    return_address[0] <= map_address;
    for (int k = 1; k < 3; k++) begin
      return_valid[k]   <= rst_n && return_valid[k-1];
      return_address[k] <= return_address[k-1];
    end
    map_data_valid <= rst_n && return_valid[2];
    if (rst_n && return_valid[2]) begin
      map_data <= map_word[return_address[2][7:6]][return_address[2][5:0]];
      map_reads <= map_reads + 1;
    end
    else begin
      map_data <= {4{$urandom}};
    end
  end

  // ----------------------------------------------------------------------
  // Threshold and background tables, two sets
  // ----------------------------------------------------------------------

  logic [15:0] threshold_table  [2][32];
  logic [13:0] background_table [2][32];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      thr_value[16*b +: 16] = threshold_table[thr_set][{thr_ring[5*b + 2 +: 3], 2'(b)}];
    end
  end

  assign peak_background = background_table[peak_set][peak_ring];

  // ----------------------------------------------------------------------
  // Reference: map decode, active image, automaton, kept peaks
  // ----------------------------------------------------------------------

  int          frame_buffer    [FRAMES];
  int          frame_bank      [FRAMES];
  int          frame_set       [FRAMES];
  int          frame_patch     [FRAMES];
  int          frame_gap       [FRAMES];
  int          frame_found_ref [FRAMES];
  logic [62:0] expected [$];
  int          expected_frame [$];

  bit          active   [66][66];
  bit          value    [CA_DEPTH+1][66][66];
  bit [3:0]    iter     [CA_DEPTH+1][66][66];
  int          ring_of  [64][64];
  bit          mask_of  [64][64];

  task automatic decode_bank(int bank);
    for (int y = 0; y < 64; y++) begin
      logic [127:0] word;
      word = map_word[bank][y];
      for (int x = 0; x < 64; x++) begin
        int ring;
        ring = int'(word[68:64]);
        for (int j = 0; j < 8; j++) begin
          int column;
          column = int'(word[69 + 7*j +: 6]);
          if (column != 0 && column <= x) begin
            ring += word[69 + 7*j + 6] ? -1 : 1;
          end
        end
        ring_of[y][x] = ring & 31;
        mask_of[y][x] = word[x];
      end
    end
  endtask

  function automatic bit rule_on(int stage, int patch, int rule);
    int m;
    m = (patch == 0) ? 1 : patch;
    if (stage == CA_DEPTH) begin
      return rule != 0;
    end
    if (stage == 1) begin
      return (rule == 0) || (m == 1);
    end
    if (stage == 2) begin
      return (rule != 2) || (m <= 2);
    end
    return 1'b1;
  endfunction

  task automatic reference(int frame);
    int buffer;
    int set;
    int count;
    buffer = frame_buffer[frame];
    set = frame_set[frame];
    decode_bank(frame_bank[frame]);
    for (int s = 0; s <= CA_DEPTH; s++) begin
      for (int y = 0; y < 66; y++) begin
        for (int x = 0; x < 66; x++) begin
          value[s][y][x] = 1'b0;
          iter[s][y][x] = 4'd0;
        end
      end
    end
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        value[0][y+1][x+1] = !mask_of[y][x] && pixel[buffer][y][x] > threshold_table[set][ring_of[y][x]];
      end
    end
    for (int s = 1; s <= CA_DEPTH; s++) begin
      for (int y = 1; y <= 64; y++) begin
        for (int x = 1; x <= 64; x++) begin
          bit around [8];
          bit previous_around [8];
          bit centre;
          bit previous_centre;
          bit middle;
          bit alone;
          bit group;
          bit erode;
          bit keep;
          bit resurrect;
          int changes;
          around[0] = value[s-1][y-1][x-1];
          around[1] = value[s-1][y-1][x];
          around[2] = value[s-1][y-1][x+1];
          around[3] = value[s-1][y][x+1];
          around[4] = value[s-1][y+1][x+1];
          around[5] = value[s-1][y+1][x];
          around[6] = value[s-1][y+1][x-1];
          around[7] = value[s-1][y][x-1];
          centre = value[s-1][y][x];
          for (int k = 0; k < 8; k++) begin
            previous_around[k] = 1'b0;
          end
          previous_centre = 1'b0;
          if (s >= 2) begin
            previous_around[0] = value[s-2][y-1][x-1];
            previous_around[1] = value[s-2][y-1][x];
            previous_around[2] = value[s-2][y-1][x+1];
            previous_around[3] = value[s-2][y][x+1];
            previous_around[4] = value[s-2][y+1][x+1];
            previous_around[5] = value[s-2][y+1][x];
            previous_around[6] = value[s-2][y+1][x-1];
            previous_around[7] = value[s-2][y][x-1];
            previous_centre = value[s-2][y][x];
          end
          middle = (around[7] && around[3]) || (around[1] && around[5])
                || (around[0] && around[4]) || (around[2] && around[6]);
          alone = 1'b1;
          group = 1'b0;
          changes = 0;
          for (int k = 0; k < 8; k++) begin
            alone = alone && !around[k];
            group = group || previous_around[k];
            if (around[k] != around[(k + 1) % 8]) begin
              changes++;
            end
          end
          erode = rule_on(s, frame_patch[frame], 0) && middle && !(!centre && changes > 2);
          keep = rule_on(s, frame_patch[frame], 1) && centre && alone;
          resurrect = rule_on(s, frame_patch[frame], 2) && previous_centre && !centre && alone && group
                   && !previous_around[6] && !previous_around[5] && !previous_around[4] && !previous_around[3];
          value[s][y][x] = erode || keep || resurrect;
          iter[s][y][x] = !value[s][y][x] ? 4'd0
                        : (iter[s-1][y][x] != 4'd0) ? iter[s-1][y][x]
                        : (keep || resurrect) ? 4'(s) : 4'd0;
        end
      end
    end

    // Kept peaks in raster order
    count = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        if (value[CA_DEPTH][y+1][x+1]) begin
          if (count < 24) begin
            logic [24:0] usable;
            usable = '0;
            for (int dy = -2; dy <= 2; dy++) begin
              for (int dx = -2; dx <= 2; dx++) begin
                if (y + dy >= 0 && y + dy < 64 && x + dx >= 0 && x + dx < 64 && !mask_of[y+dy][x+dx]) begin
                  usable[(dy + 2) * 5 + dx + 2] = 1'b1;
                end
              end
            end
            expected.push_back({3'(buffer), 6'(x), 6'(y), iter[CA_DEPTH][y+1][x+1], 5'(ring_of[y][x]),
                                background_table[set][ring_of[y][x]], usable});
            expected_frame.push_back(frame);
          end
          count++;
        end
      end
    end
    frame_found_ref[frame] = count;
  endtask

  // ----------------------------------------------------------------------
  // Stimulus builders
  // ----------------------------------------------------------------------

  // Valid map: runs of at least 8 pixels, boundaries of +1 or -1
  task automatic make_map(int bank, int mask_percent);
    for (int y = 0; y < 64; y++) begin
      logic [127:0] word;
      int           ring;
      int           column;
      int           slot;
      word = '0;
      ring = $urandom_range(4, 27);
      word[68:64] = 5'(ring);
      column = $urandom_range(8, 20);
      slot = 0;
      while (column < 64 && slot < 8) begin
        int target;
        target = $urandom_range(0, 7);
        if (word[69 + 7*target +: 6] == 6'd0) begin
          word[69 + 7*target +: 6] = 6'(column);
          word[69 + 7*target + 6] = ($urandom_range(0, 1) == 1);
          slot++;
          column += $urandom_range(8, 24);
        end
      end
      for (int x = 0; x < 64; x++) begin
        word[x] = ($urandom_range(0, 99) < mask_percent);
      end
      map_word[bank][y] = word;
    end
  endtask

  task automatic clear_buffer(int buffer);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[buffer][y][x] = 16'($urandom_range(0, 400));
      end
    end
  endtask

  task automatic blob(int buffer, int x0, int y0, int w, int h, int level);
    for (int y = y0; y < y0 + h && y < 64; y++) begin
      for (int x = x0; x < x0 + w && x < 64; x++) begin
        pixel[buffer][y][x] = 16'(level);
      end
    end
  endtask

  int frames_used = 0;

  function automatic int new_frame(int bank, int set, int patch, int gap);
    int frame;
    frame = frames_used;
    frames_used++;
    frame_buffer[frame] = frame % 5;
    frame_bank[frame] = bank;
    frame_set[frame] = set;
    frame_patch[frame] = patch;
    frame_gap[frame] = gap;
    return frame;
  endfunction

  // ----------------------------------------------------------------------
  // Checks of the outputs
  // ----------------------------------------------------------------------

  int unsigned start_cycle [FRAMES];
  int unsigned reads_end   [FRAMES];
  int          start_to_reads_done = 0;
  int          start_to_reads_least = 1 << 30;
  int unsigned row_out_cycle [8][64];
  int          push_delay_least = 1 << 30;
  int          push_delay_most = 0;
  int pushes = 0;
  int reads_done_seen = 0;
  int frames_done_seen = 0;
  int history_most = 0;
  int held_most = 0;
  int full_mode = 0;

  always @(posedge clk) begin
    if (rst_n && dut.ca_valid) begin
      row_out_cycle[dut.ca_info[9:7]][dut.ca_info[5:0]] = cycle;
    end
    if (rst_n && push && !queue_full) begin
      int delay;
      delay = int'(cycle - row_out_cycle[push_entry[62:60]][push_entry[53:48]]);
      if (delay < push_delay_least) begin
        push_delay_least = delay;
      end
      if (delay > push_delay_most) begin
        push_delay_most = delay;
      end
      pushes++;
      if (expected.size() == 0) begin
        $display("ERROR: cycle %0d unexpected push %h", cycle, push_entry);
        errors++;
      end
      else begin
        logic [62:0] want;
        int          frame;
        want = expected.pop_front();
        frame = expected_frame.pop_front();
        if (push_entry !== want) begin
          $display("ERROR: cycle %0d frame %0d push %h expected %h", cycle, frame, push_entry, want);
          errors++;
        end
      end
    end
    if (rst_n && frame_done) begin
      int frame;
      int found;
      frame = frames_done_seen;
      frames_done_seen++;
      found = frame_found_ref[frame];
      if (frame_done_tag != 3'(frame_buffer[frame]) || int'(frame_found) != found
          || int'(frame_kept) != (found < 24 ? found : 24) || int'(frame_beyond) != (found < 24 ? 0 : found - 24)) begin
        $display("ERROR: frame %0d done tag %0d found %0d kept %0d beyond %0d, expected found %0d",
                 frame, frame_done_tag, frame_found, frame_kept, frame_beyond, found);
        errors++;
      end
      foreach (expected_frame[e]) begin
        if (expected_frame[e] <= frame) begin
          $display("ERROR: frame %0d done before all its peaks were pushed", frame);
          errors++;
          break;
        end
      end
    end
    if (rst_n && reads_done) begin
      if (reads_done_tag != 3'(frame_buffer[reads_done_seen])) begin
        $display("ERROR: reads_done tag %0d for frame %0d", reads_done_tag, reads_done_seen);
        errors++;
      end
      reads_end[reads_done_seen] = cycle;
      reads_done_seen++;
    end
    if (int'(dut.history_count) > history_most) begin
      history_most = int'(dut.history_count);
    end
    if (int'(dut.held_count) > held_most) begin
      held_most = int'(dut.held_count);
    end
  end

  // Reads: 256 consecutive words of the frame's buffer, and a frame started
  // during the reads of the one before follows it without a gap
  int          read_frame = 0;
  int          read_next = 0;
  int unsigned last_read = 0;
  int          queued_frames = 0;

  always @(posedge clk) begin
    if (rst_n && buf_read && buf_address == 8'd0 && read_frame > 0 && start_cycle[read_frame] < last_read) begin
      queued_frames++;
      if (cycle != last_read + 1) begin
        $display("ERROR: frame %0d reads start %0d cycles after the last frame's", read_frame, cycle - last_read);
        errors++;
      end
    end
    if (rst_n && buf_read) begin
      last_read = cycle;
    end
    if (rst_n && buf_read) begin
      if (int'(buf_address) != read_next || int'(buf_buffer) != frame_buffer[read_frame]) begin
        $display("ERROR: cycle %0d read %0d of buffer %0d, expected %0d of %0d",
                 cycle, buf_address, buf_buffer, read_next, frame_buffer[read_frame]);
        errors++;
      end
      if (read_next == 255) begin
        read_next = 0;
        read_frame++;
      end
      else begin
        read_next++;
      end
    end
    else if (rst_n && read_next != 0) begin
      $display("ERROR: cycle %0d gap inside the reads of frame %0d", cycle, read_frame);
      errors++;
    end
  end

  // Queue full: never, or in random bursts the front must wait out. It
  // changes after the rising edge, as a register output would.
  always @(posedge clk) begin
    case (full_mode)
      0: queue_full <= 1'b0;
      default: queue_full <= ($urandom_range(0, 9) < 3);
    endcase
  end

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------



  // ----------------------------------------------------------------------
  // Scenarios
  // ----------------------------------------------------------------------

  // Pixels of a frame, written into its buffer just before it starts
  task automatic build_frame(int frame);
    int buffer;
    buffer = frame_buffer[frame];
    clear_buffer(buffer);
    case (frame)
      // 24 peaks in a frame's last row, then 24 in the next frame's first
      0: begin
        for (int k = 0; k < 24; k++) begin
          blob(buffer, 2 * k + 8, 63, 1, 1, 3000);
        end
      end
      1: begin
        for (int k = 0; k < 24; k++) begin
          blob(buffer, 2 * k + 1, 0, 1, 1, 3000);
        end
      end
      // 24 peaks in one row, then 24 pairs in row 0
      2: begin
        for (int k = 0; k < 24; k++) begin
          blob(buffer, 2 * k + 10, 30, 1, 1, 3000);
        end
      end
      3: begin
        for (int k = 0; k < 21; k++) begin
          blob(buffer, 3 * k, 0, 2, 1, 3000);
        end
        for (int k = 0; k < 3; k++) begin
          blob(buffer, 10 * k + 5, 2, 1, 2, 3000);
        end
      end
      // 40 peaks and more, corners included
      4: begin
        for (int k = 0; k < 40; k++) begin
          blob(buffer, 6 * (k % 10) + 1, 6 * (k / 10) + 1, 3, 3, 3000);
        end
        blob(buffer, 0, 60, 4, 4, 3000);
        blob(buffer, 61, 0, 3, 3, 3000);
      end
      // 24 peaks in the last row, then four in each of the next frame's
      // first six rows, which all wait behind them
      5: begin
        for (int k = 0; k < 24; k++) begin
          blob(buffer, 2 * k + 9, 63, 1, 1, 3000);
        end
      end
      6: begin
        for (int r = 0; r < 6; r++) begin
          for (int k = 0; k < 4; k++) begin
            blob(buffer, 12 * k + 5 * (r % 2) + 3, r, 1, 1, 3000);
          end
        end
      end
      // Random blobs over the masked maps
      default: begin
        int blobs;
        blobs = $urandom_range(0, 40);
        for (int b = 0; b < blobs; b++) begin
          blob(buffer, $urandom_range(0, 63), $urandom_range(0, 63),
               $urandom_range(1, 5), $urandom_range(1, 5), $urandom_range(1200, 65535));
        end
      end
    endcase
  endtask

  initial begin
    for (int set = 0; set < 2; set++) begin
      for (int ring = 0; ring < 32; ring++) begin
        threshold_table[set][ring] = 16'($urandom_range(500, 1500));
        background_table[set][ring] = 14'($urandom);
      end
    end
    threshold_table[1][9] = 16'd65535;
    for (int bank = 0; bank < 4; bank++) begin
      make_map(bank, bank == 3 ? 0 : 6);
    end

    void'(new_frame(3, 0, 1, 0));
    void'(new_frame(3, 1, 1, 0));
    void'(new_frame(3, 0, 1, 0));
    void'(new_frame(3, 1, 2, 0));
    void'(new_frame(3, 0, 1, 0));
    void'(new_frame(3, 1, 1, 0));
    void'(new_frame(3, 0, 1, 0));
    while (frames_used < FRAMES) begin
      void'(new_frame($urandom_range(0, 2), $urandom_range(0, 1), $urandom_range(0, 3),
                      $urandom_range(0, 3) == 0 ? $urandom_range(1, 300) : 0));
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // A buffer is written again only once the frame before in it has been read
    for (int f = 0; f < frames_used; f++) begin
      while (f >= 5 && reads_done_seen < f - 4) begin
        @(negedge clk);
      end
      build_frame(f);
      reference(f);
      while (!ready) begin
        @(negedge clk);
      end
      full_mode = (f >= 10 && f < 20) ? 1 : 0;
      start = 1'b1;
      start_tag = 3'(frame_buffer[f]);
      start_buffer = 3'(frame_buffer[f]);
      start_bank = 2'(frame_bank[f]);
      start_set = frame_set[f][0];
      start_min_patch = 2'(frame_patch[f]);
      start_cycle[f] = cycle;
      @(negedge clk);
      start = 1'b0;
      repeat (frame_gap[f]) @(negedge clk);
    end

    while (frames_done_seen < frames_used) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    for (int f = 0; f < frames_used; f++) begin
      if (int'(reads_end[f] - start_cycle[f]) > start_to_reads_done) begin
        start_to_reads_done = int'(reads_end[f] - start_cycle[f]);
      end
      if (int'(reads_end[f] - start_cycle[f]) < start_to_reads_least) begin
        start_to_reads_least = int'(reads_end[f] - start_cycle[f]);
      end
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d peaks never pushed", expected.size());
      errors++;
    end
    $display("detect_front CA_DEPTH=%0d: %0d frames, %0d started during the reads before, %0d pushes, %0d map reads",
             CA_DEPTH, frames_used, queued_frames, pushes, map_reads);
    $display("detect_front: history most %0d of %0d rows, held rows most %0d",
             history_most, dut.HISTORY, held_most);
    $display("detect_front: start to reads_done %0d to %0d cycles, automaton row to push %0d to %0d cycles",
             start_to_reads_least, start_to_reads_done, push_delay_least, push_delay_most);
    if (errors == 0) begin
      $display("PASS pkf_detect_front_tb");
    end
    else begin
      $display("FAIL pkf_detect_front_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
