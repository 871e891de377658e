// ----------------------------------------------------------------------
// brisk_pkf_tb.sv: self-checking top-level testbench of the slice
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module brisk_pkf_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int          FRAME_BEATS     = 256;
  localparam int          EXPECT_LINES    = 52;
  localparam int          MAX_CASE_FRAMES = 32;
  localparam int          MAX_FRAMES      = 128;
  localparam int          KEPT_LIMIT      = 24;
  localparam int          LATENCY_LIMIT   = 1280;
  localparam int          RESET_SETTLE    = 5;
  localparam int          DISCARD_SLACK   = 16;
  localparam int          APB_TIMEOUT     = 1000;
  localparam int          ERROR_LIMIT     = 20;
  localparam real         PCLK_PERIOD_NS  = 10.0;
  localparam real         PCLK_PHASE_NS   = 3.217;
  localparam real         CORE_SLOW_NS    = 25.0;
  localparam logic [31:0] ID_VALUE        = 32'h504B_0100;

  localparam logic [12:0] ADDR_ID          = 13'h000;
  localparam logic [12:0] ADDR_CTRL        = 13'h004;
  localparam logic [12:0] ADDR_K_CLIP      = 13'h008;
  localparam logic [12:0] ADDR_SNR         = 13'h00C;
  localparam logic [12:0] ADDR_STATUS      = 13'h010;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h014;
  localparam logic [12:0] ADDR_DISCARDS    = 13'h018;
  localparam logic [12:0] ADDR_DROPS       = 13'h01C;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURSTS = 3;

  localparam int FRAME_PENDING    = 0;
  localparam int FRAME_SUMMARIZED = 1;
  localparam int FRAME_NO_ROOM    = 2;
  localparam int FRAME_LOST       = 3;

  // ----------------------------------------------------------------------
  // Ports and design under test
  // ----------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_sol;
  logic [255:0] pix_data;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [12:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // Inputs change on falling edges and outputs are sampled on a strobe just
  // before each rising edge, so the bench never races the design's flops.

  real    clk_period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  real    clk_strobe_ns;
  logic   clk_strobe;
  logic   pclk_strobe;
  longint cycle;

  // A new period takes effect at the next falling edge
  function automatic void set_core_period(input real period_ns);
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk_high_ns = high_ps * 0.001;
    clk_low_ns = (period_ps - high_ps) * 0.001;
    clk_strobe_ns = (period_ps - high_ps) > 400 ? 0.1 : (period_ps - high_ps) * 0.00025;
  endfunction

  initial begin : core_clock
    clk = 1'b0;
    clk_strobe = 1'b0;
    clk_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    set_core_period(clk_period_ns);
    forever begin
      #(clk_low_ns - clk_strobe_ns);
      clk_strobe = 1'b1;
      #(clk_strobe_ns);
      clk_strobe = 1'b0;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    pclk_strobe = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0 - 1.0);
      pclk_strobe = 1'b1;
      #(1.0);
      pclk_strobe = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  string  test_name;
  string  case_dir;
  int     error_count;
  longint watchdog_cycle;

  // case data
  string        case_name;
  int           case_frames;
  logic [31:0]  case_params [8];
  logic [255:0] case_pixels [MAX_CASE_FRAMES * FRAME_BEATS];
  logic [63:0]  case_expect [MAX_CASE_FRAMES * EXPECT_LINES];
  logic [127:0] case_map    [256];
  logic [3:0]   case_banks  [MAX_CASE_FRAMES];

  // configuration as written over APB
  int           cfg_bank;
  int           cfg_min_patch;
  int           cfg_k_clip;
  int           cfg_snr;
  logic [127:0] map_shadow [256];
  bit           map_known  [256];
  bit           apb_busy;
  bit           apb_chain;
  bit           apb_jitter;

  // pixel sender and framing prediction
  int     sender_case_frame;
  int     sender_beat_index;
  longint beats_sent;
  int     frames_started;
  bit     track_active;
  int     track_beats;
  longint track_first_cycle;
  int     track_case_frame;
  int     track_bank;

  // frames expected at the output
  int          valid_count;
  int          valid_head;
  longint      valid_first_cycle [MAX_FRAMES];
  longint      valid_done_cycle  [MAX_FRAMES];
  int          valid_case_frame  [MAX_FRAMES];
  int          valid_bank        [MAX_FRAMES];
  int          valid_state       [MAX_FRAMES];
  logic [63:0] valid_expect      [MAX_FRAMES][EXPECT_LINES];

  // malformed frames and error summaries
  longint bad_reveal [$];
  int     reported_bad;
  int     reported_room;
  int     room_discards;
  int     error_summaries;

  // output checking
  bit           strict_mode;
  bit           check_latency;
  bit           monitor_armed;
  bit           have_beat0;
  logic [63:0]  beat0;
  logic [127:0] pending_records [$];
  int           numbered;
  bit           offset_known;
  longint       ts_offset;
  longint       worst_latency;
  int           total_dropped;
  int           total_beyond;
  int           summaries_seen;
  longint       last_output_cycle;

  // core reset view
  int     reset_low_cycles;
  int     reset_high_cycles;
  longint release_cycle;
  bit     core_ready_view;

  // stream sink
  int   ready_mode;
  int   ready_percent;
  int   burst_left;
  logic burst_level;
  bit   prev_valid;
  bit   prev_ready;
  logic [63:0] prev_data;
  logic prev_last;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
    if (error_count == ERROR_LIMIT)
      $display("further errors are not printed");
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void abort(input string message);
    fail(message);
    finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      abort($sformatf("missing case file %s", path));
    $fclose(handle);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    logic [255:0] pixel_mark;
    logic [63:0]  expect_mark;
    logic [127:0] map_mark;
    int last;
    base = {case_dir, "/", name};
    require_file({base, ".params.hex"});
    require_file({base, ".pixels.hex"});
    require_file({base, ".expect.hex"});
    require_file({base, ".map.hex"});
    case_name = name;

    // parameters
    foreach (case_params[i])
      case_params[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".params.hex"}, case_params);
    case_frames = int'(case_params[0]);
    if (case_frames < 1 || case_frames > MAX_CASE_FRAMES)
      abort($sformatf("%s: frame count %0d is outside 1..%0d", name, case_frames, MAX_CASE_FRAMES));
    if (case_params[7] === 32'hFFFF_FFFF)
      abort($sformatf("%s.params.hex is short", name));

    // pixels, expectations and map, each checked for length
    pixel_mark = {8{32'hDEAD_BEEF}};
    expect_mark = {2{32'hDEAD_BEEF}};
    map_mark = {4{32'hDEAD_BEEF}};
    foreach (case_pixels[i])
      case_pixels[i] = pixel_mark;
    foreach (case_expect[i])
      case_expect[i] = expect_mark;
    foreach (case_map[i])
      case_map[i] = map_mark;
    $readmemh({base, ".pixels.hex"}, case_pixels);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".map.hex"}, case_map);
    last = case_frames * FRAME_BEATS;
    if (case_pixels[last - 1] === pixel_mark)
      abort($sformatf("%s.pixels.hex holds fewer than %0d lines", name, last));
    if (last < MAX_CASE_FRAMES * FRAME_BEATS && case_pixels[last] !== pixel_mark)
      abort($sformatf("%s.pixels.hex holds more than %0d lines", name, last));
    last = case_frames * EXPECT_LINES;
    if (case_expect[last - 1] === expect_mark)
      abort($sformatf("%s.expect.hex holds fewer than %0d lines", name, last));
    if (last < MAX_CASE_FRAMES * EXPECT_LINES && case_expect[last] !== expect_mark)
      abort($sformatf("%s.expect.hex holds more than %0d lines", name, last));
    if (case_map[255] === map_mark)
      abort($sformatf("%s.map.hex holds fewer than 256 lines", name));

    // per-frame bank
    foreach (case_banks[i])
      case_banks[i] = 4'(case_params[4]);
    if (file_exists({base, ".banks.hex"}))
      $readmemh({base, ".banks.hex"}, case_banks);

    // expectations hang together
    for (int frame = 0; frame < case_frames; frame++) begin
      logic [63:0] summary;
      summary = case_expect[frame * EXPECT_LINES + 48];
      if (summary[63:62] != 2'b11
          || case_expect[frame * EXPECT_LINES + 50] > KEPT_LIMIT
          || summary[53:43] != case_expect[frame * EXPECT_LINES + 51][10:0]
          || summary[42:38] != case_expect[frame * EXPECT_LINES + 50][4:0]
          || case_banks[frame] > 3)
        abort($sformatf("%s: expectations of frame %0d do not hang together", name, frame));
    end
    note($sformatf("case %s: %0d frames, K_CLIP 0x%02h, SNR 0x%02h, MIN_PATCH %0d, bank %0d, CA depth %0d",
                   name, case_frames, case_params[1][7:0], case_params[2][7:0], case_params[3],
                   case_params[4], case_params[5]));
  endtask

  function automatic int expected_kept(input int frame);
    return int'(case_expect[frame * EXPECT_LINES + 50]);
  endfunction

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    if (apb_busy)
      abort("two APB accesses overlap in the bench");
    apb_busy = 1'b1;

    // An access takes a whole number of pclk cycles, close to a multiple of
    // four clk cycles, so without a random start it would meet the engines'
    // map reads in the same phase every time.
    if (apb_jitter)
      repeat ($urandom_range(3)) @(negedge pclk);

    // setup phase
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'($urandom);

    // access phase
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk_strobe);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        abort($sformatf("APB %s of 0x%03h: no pready in %0d pclk cycles",
                        write ? "write" : "read", address, APB_TIMEOUT));
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;

    // back to idle, or with apb_chain set straight into the next setup phase
    if (!apb_chain) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'($urandom);
      apb_paddr = 13'($urandom);
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error != expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, expected %0d",
                     data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (error && data != 32'h0)
      fail($sformatf("APB read of 0x%03h ended in pslverr with prdata 0x%08h, expected 0",
                     address, data));
  endtask

  task automatic apb_check(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, expected));
  endtask

  // ----------------------------------------------------------------------
  // Registers and ring map
  // ----------------------------------------------------------------------

  task automatic write_ctrl(input int bank, input int min_patch);
    apb_write(ADDR_CTRL, 32'((min_patch << 8) | bank), 1'b0);
    cfg_bank = bank;
    cfg_min_patch = min_patch;
  endtask

  task automatic write_config(input int k_clip, input int snr, input int bank, input int min_patch);
    apb_write(ADDR_K_CLIP, 32'(k_clip), 1'b0);
    apb_write(ADDR_SNR, 32'(snr), 1'b0);
    cfg_k_clip = k_clip;
    cfg_snr = snr;
    write_ctrl(bank, min_patch);
  endtask

  task automatic check_config(input string what);
    apb_check(ADDR_CTRL, 32'((cfg_min_patch << 8) | cfg_bank), {what, ", CTRL"});
    apb_check(ADDR_K_CLIP, 32'(cfg_k_clip), {what, ", K_CLIP"});
    apb_check(ADDR_SNR, 32'(cfg_snr), {what, ", SNR"});
  endtask

  function automatic logic [12:0] map_address(input int bank, input int row, input int lane);
    return 13'h1000 | 13'(bank << 10) | 13'(row << 4) | 13'(lane << 2);
  endfunction

  task automatic map_write_word(input int bank, input int row, input logic [127:0] word,
                                input bit expect_error);
    for (int lane = 0; lane < 4; lane++)
      apb_write(map_address(bank, row, lane), word[32 * lane +: 32], expect_error);
    if (!expect_error) begin
      map_shadow[bank * 64 + row] = word;
      map_known[bank * 64 + row] = 1'b1;
    end
  endtask

  task automatic map_check_word(input int bank, input int row, input logic [127:0] expected,
                                input string what);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(map_address(bank, row, lane), data, 1'b0);
      if (data !== expected[32 * lane +: 32])
        fail($sformatf("%s: map bank %0d row %0d lane %0d reads 0x%08h, expected 0x%08h",
                       what, bank, row, lane, data, expected[32 * lane +: 32]));
    end
  endtask

  // A bank cannot be written while it is the active bank, so the active bank
  // is parked on a bank that is not being loaded.
  task automatic load_maps(input logic [3:0] banks);
    int park;
    int written;
    park = 0;
    while (park < 3 && banks[park])
      park++;
    if (banks[cfg_bank])
      write_ctrl(park, cfg_min_patch);
    written = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (!banks[bank])
        continue;
      for (int row = 0; row < 64; row++) begin
        if (map_known[bank * 64 + row] && map_shadow[bank * 64 + row] === case_map[bank * 64 + row])
          continue;
        map_write_word(bank, row, case_map[bank * 64 + row], 1'b0);
        written++;
      end
    end
    note($sformatf("map of %s: %0d row words written over APB", case_name, written));
  endtask

  function automatic logic [3:0] case_bank_set();
    logic [3:0] banks;
    banks = 4'b0;
    for (int frame = 0; frame < case_frames; frame++)
      banks[case_banks[frame][1:0]] = 1'b1;
    return banks;
  endfunction

  task automatic configure_case(input string name, input int min_patch_override);
    int min_patch;
    load_case(name);
    min_patch = min_patch_override >= 0 ? min_patch_override : int'(case_params[3]);
    cfg_min_patch = min_patch;
    load_maps(case_bank_set());
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_banks[0][1:0]), min_patch);
  endtask

  // Totals since the last core reset, from the bench's own bookkeeping.
  task automatic check_totals(input string what);
    int beyond;
    int dropped;
    int bad;
    int room;
    beyond = total_beyond > 65535 ? 65535 : total_beyond;
    dropped = total_dropped > 65535 ? 65535 : total_dropped;
    bad = bad_reveal.size() > 65535 ? 65535 : bad_reveal.size();
    room = room_discards > 65535 ? 65535 : room_discards;
    apb_check(ADDR_FRAME_COUNT, 32'(numbered), {what, ", FRAME_COUNT"});
    apb_check(ADDR_DISCARDS, {16'(room), 16'(bad)}, {what, ", DISCARDS"});
    apb_check(ADDR_DROPS, {16'(beyond), 16'(dropped)}, {what, ", DROPS"});
    apb_check(ADDR_STATUS, 32'(1 << cfg_bank), {what, ", STATUS when idle"});
    apb_check(ADDR_ID, ID_VALUE, {what, ", ID"});
  endtask

  // ----------------------------------------------------------------------
  // Pixel sender
  // ----------------------------------------------------------------------

  // Framing prediction, applied to every beat the bench sends.
  function automatic void note_malformed();
    bad_reveal.push_back(cycle);
  endfunction

  function automatic void register_frame();
    int slot;
    if (valid_count - valid_head >= MAX_FRAMES)
      abort("too many frames outstanding in the bench");
    slot = valid_count % MAX_FRAMES;
    valid_first_cycle[slot] = track_first_cycle;
    valid_done_cycle[slot] = -1;
    valid_case_frame[slot] = track_case_frame;
    valid_bank[slot] = track_bank;
    valid_state[slot] = FRAME_PENDING;
    for (int line = 0; line < EXPECT_LINES; line++)
      valid_expect[slot][line] = case_expect[track_case_frame * EXPECT_LINES + line];
    valid_count++;
  endfunction

  function automatic void track_beat(input logic sof, input logic sol);
    if (!rst_n || !core_ready_view) begin
      track_active = 1'b0;
      return;
    end
    if (sof) begin
      if (track_active)
        note_malformed();
      track_active = 1'b0;
      if (sol) begin
        track_active = 1'b1;
        track_beats = 1;
        track_first_cycle = cycle;
        track_case_frame = sender_case_frame;
        track_bank = cfg_bank;
      end else begin
        note_malformed();
      end
    end else if (track_active) begin
      if (sol != (track_beats % 4 == 0)) begin
        note_malformed();
        track_active = 1'b0;
      end else begin
        track_beats++;
        if (track_beats == FRAME_BEATS) begin
          track_active = 1'b0;
          register_frame();
        end
      end
    end
  endfunction

  task automatic send_beat(input logic sof, input logic sol, input logic [255:0] data);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_sof = sof;
    pix_sol = sol;
    pix_data = data;
    beats_sent++;
    track_beat(sof, sol);
  endtask

  // Idle cycles carry random markers and data, which must be ignored.
  task automatic send_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sof = 1'($urandom);
      pix_sol = 1'($urandom);
      pix_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // One frame of a case, truncated to beats. pix_sol is inverted on
  // bad_sol_beat, and on the first beat with sof_without_sol.
  task automatic send_frame_shaped(input int frame, input int beats, input int bad_sol_beat,
                                   input bit sof_without_sol, input int idle_percent);
    logic sol;
    sender_case_frame = frame;
    for (int beat = 0; beat < beats; beat++) begin
      if (idle_percent > 0 && beat > 0)
        while ($urandom_range(99) < idle_percent)
          send_idle(1);
      sender_beat_index = beat;
      sol = (beat % 4 == 0);
      if (beat == bad_sol_beat || (beat == 0 && sof_without_sol))
        sol = !sol;
      send_beat(beat == 0, sol, case_pixels[frame * FRAME_BEATS + beat]);
      if (beat == 0)
        frames_started++;
    end
  endtask

  task automatic send_frame(input int frame);
    send_frame_shaped(frame, FRAME_BEATS, -1, 1'b0, 0);
  endtask

  // Beats with pix_sof low and no frame in progress.
  task automatic send_stray(input int beats);
    for (int beat = 0; beat < beats; beat++)
      send_beat(1'b0, 1'($urandom), {$urandom, $urandom, $urandom, $urandom,
                                     $urandom, $urandom, $urandom, $urandom});
  endtask

  // ----------------------------------------------------------------------
  // Stream sink
  // ----------------------------------------------------------------------

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_LOW:    m_axis_tready = 1'b0;
      READY_RANDOM: m_axis_tready = ($urandom_range(99) < ready_percent);
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? $urandom_range(24, 1) : $urandom_range(40, 1);
        end
        burst_left--;
        m_axis_tready = burst_level;
      end
    endcase
  end

  // ----------------------------------------------------------------------
  // Output checker
  // ----------------------------------------------------------------------

  function automatic string frame_label(input int index);
    return $sformatf("frame %0d (%s frame %0d)", numbered, case_name,
                     valid_case_frame[index % MAX_FRAMES]);
  endfunction

  function automatic void flush_for_reset();
    for (int index = valid_head; index < valid_count; index++)
      valid_state[index % MAX_FRAMES] = FRAME_LOST;
    if (valid_count > valid_head)
      note($sformatf("core reset: %0d frames in flight are lost", valid_count - valid_head));
    valid_head = valid_count;
    pending_records.delete();
    have_beat0 = 1'b0;
    bad_reveal.delete();
    reported_bad = 0;
    reported_room = 0;
    room_discards = 0;
    numbered = 0;
    offset_known = 1'b0;
    total_dropped = 0;
    total_beyond = 0;
    monitor_armed = 1'b1;
  endfunction

  function automatic int count_bad_before(input longint limit);
    int count;
    count = 0;
    foreach (bad_reveal[i])
      if (bad_reveal[i] <= limit)
        count++;
    return count;
  endfunction

  function automatic void check_record(input int index, input int record, input int frame_number,
                                       input logic [127:0] seen);
    logic [63:0] expected0;
    logic [63:0] expected1;
    int slot;
    slot = index % MAX_FRAMES;
    expected0 = valid_expect[slot][2 * record];
    expected1 = valid_expect[slot][2 * record + 1];
    expected0[61:54] = 8'(frame_number);
    if (seen[63:0] !== expected0 || seen[127:64] !== expected1)
      fail($sformatf("%s record %0d: seen %016h %016h, expected %016h %016h",
                     frame_label(index), record, seen[63:0], seen[127:64], expected0, expected1));
  endfunction

  function automatic void handle_summary(input logic [63:0] word0, input logic [63:0] word1,
                                         input longint at_cycle);
    int index;
    int slot;
    int frame_number;
    int found;
    int sent;
    int dropped;
    int bank;
    int kept;
    int expected_found_value;
    longint timestamp;
    longint latency;

    frame_number = int'(word0[61:54]);
    found = int'(word0[53:43]);
    sent = int'(word0[42:38]);
    dropped = int'(word0[37:33]);
    bank = int'(word0[32:31]);
    timestamp = longint'(word1[63:32]);
    summaries_seen++;

    if (word0[30:0] != 0 || word1[31:0] != 0)
      fail($sformatf("summary %016h %016h has non-zero reserved bits", word0, word1));

    // which sent frame this is
    if (valid_head == valid_count) begin
      fail($sformatf("summary %016h %016h with no frame outstanding", word0, word1));
      pending_records.delete();
      return;
    end
    index = valid_head;
    if (!offset_known) begin
      ts_offset = timestamp - valid_first_cycle[index % MAX_FRAMES];
      offset_known = 1'b1;
      if (timestamp - (valid_first_cycle[index % MAX_FRAMES] - release_cycle) > 16
          || timestamp - (valid_first_cycle[index % MAX_FRAMES] - release_cycle) < -16)
        fail($sformatf("timestamp %0d of the first frame after reset, %0d cycles after reset",
                       timestamp, valid_first_cycle[index % MAX_FRAMES] - release_cycle));
    end else if (!strict_mode) begin
      while (index < valid_count
             && 32'(valid_first_cycle[index % MAX_FRAMES] + ts_offset) != 32'(timestamp))
        index++;
      if (index == valid_count) begin
        fail($sformatf("summary %016h %016h: timestamp %0d matches no frame sent", word0, word1,
                       timestamp));
        index = valid_head;
      end
    end else if (32'(valid_first_cycle[index % MAX_FRAMES] + ts_offset) != 32'(timestamp)) begin
      fail($sformatf("%s: timestamp %0d, expected %0d from its first beat at bench cycle %0d",
                     frame_label(index), timestamp,
                     32'(valid_first_cycle[index % MAX_FRAMES] + ts_offset),
                     valid_first_cycle[index % MAX_FRAMES]));
    end
    for (int skipped = valid_head; skipped < index; skipped++) begin
      valid_state[skipped % MAX_FRAMES] = FRAME_NO_ROOM;
      room_discards++;
      note($sformatf("%s frame %0d sent at cycle %0d got no summary: taken as a no-room discard",
                     case_name, valid_case_frame[skipped % MAX_FRAMES],
                     valid_first_cycle[skipped % MAX_FRAMES]));
    end
    valid_head = index + 1;
    slot = index % MAX_FRAMES;
    valid_state[slot] = FRAME_SUMMARIZED;
    valid_done_cycle[slot] = at_cycle;

    // summary fields
    kept = int'(valid_expect[slot][50]);
    expected_found_value = int'(valid_expect[slot][51]);
    if (frame_number != numbered % 256)
      fail($sformatf("%s: summary frame number %0d, expected %0d", frame_label(index), frame_number,
                     numbered % 256));
    if (found != expected_found_value)
      fail($sformatf("%s: FOUND %0d, expected %0d", frame_label(index), found, expected_found_value));
    if (bank != valid_bank[slot] || bank != int'(valid_expect[slot][48][32:31]))
      fail($sformatf("%s: bank %0d, active bank at its first beat %0d, case file %0d",
                     frame_label(index), bank, valid_bank[slot], valid_expect[slot][48][32:31]));
    if (strict_mode && (sent != kept || dropped != 0))
      fail($sformatf("%s: SENT %0d DROPPED %0d, expected SENT %0d DROPPED 0",
                     frame_label(index), sent, dropped, kept));
    if (!strict_mode && sent + dropped != kept)
      fail($sformatf("%s: SENT %0d + DROPPED %0d differs from %0d kept peaks",
                     frame_label(index), sent, dropped, kept));
    if (pending_records.size() != sent)
      fail($sformatf("%s: %0d records arrived, summary says SENT %0d (expected %0d kept)",
                     frame_label(index), pending_records.size(), sent, kept));

    // records, bit exact
    foreach (pending_records[record])
      if (record < kept)
        check_record(index, record, frame_number, pending_records[record]);
      else
        fail($sformatf("%s: record %0d beyond the %0d kept peaks: %032h", frame_label(index), record,
                       kept, pending_records[record]));
    pending_records.delete();

    // latency from the first beat to the summary's last beat
    latency = at_cycle - valid_first_cycle[slot];
    if (latency > worst_latency)
      worst_latency = latency;
    if (check_latency && latency > LATENCY_LIMIT)
      fail($sformatf("%s: latency %0d cycles exceeds %0d", frame_label(index), latency, LATENCY_LIMIT));
    note($sformatf("summary of %s: FOUND %0d SENT %0d DROPPED %0d bank %0d latency %0d",
                   frame_label(index), found, sent, dropped, bank, latency));

    total_dropped += dropped;
    total_beyond += found - kept;
    numbered++;
  endfunction

  function automatic void handle_error_summary(input logic [63:0] word0, input logic [63:0] word1,
                                               input longint at_cycle);
    int frame_number;
    int bad;
    int room;
    int lower;
    int upper;
    longint queued;

    frame_number = int'(word0[61:54]);
    bad = int'(word0[53:38]);
    room = int'(word0[37:22]);
    error_summaries++;
    note($sformatf("error summary: next frame %0d, malformed %0d, no room %0d", frame_number, bad, room));
    if (word0[21:0] != 0 || word1[31:0] != 0)
      fail($sformatf("error summary %016h %016h has non-zero reserved bits", word0, word1));
    if (bad == 0 && room == 0)
      fail($sformatf("error summary %016h %016h with both counts zero", word0, word1));
    if (pending_records.size() != 0)
      fail($sformatf("error summary %016h %016h inside a frame's packet, after %0d records",
                     word0, word1, pending_records.size()));
    if (frame_number != numbered % 256)
      fail($sformatf("error summary: next frame number %0d, expected %0d", frame_number, numbered % 256));
    if (strict_mode && room != 0)
      fail($sformatf("error summary reports %0d no-room discards where none may occur", room));
    reported_room += room;

    // The count covers the discards before it was queued, give or take the
    // input pipeline. A saturated count stands for 65,535 or more.
    if (offset_known) begin
      queued = longint'(word1[63:32]) - ts_offset;
      if (queued > at_cycle)
        fail($sformatf("error summary queued at cycle %0d, after it was sent at %0d", queued, at_cycle));
      lower = count_bad_before(queued - DISCARD_SLACK);
      upper = count_bad_before(queued + DISCARD_SLACK);
      if (bad == 65535 && reported_bad + bad <= upper && reported_bad + bad < lower)
        reported_bad = lower;
      else
        reported_bad += bad;
      if (reported_bad < lower || reported_bad > upper)
        fail($sformatf("error summaries report %0d malformed frames up to cycle %0d, the bench made %0d to %0d",
                       reported_bad, queued, lower, upper));
    end else begin
      reported_bad += bad;
    end
    if (reported_bad > bad_reveal.size())
      fail($sformatf("error summaries report %0d malformed frames, the bench made %0d",
                     reported_bad, bad_reveal.size()));
  endfunction

  function automatic void handle_item(input logic [63:0] word0, input logic [63:0] word1, input logic last,
                                      input longint at_cycle);
    case (word0[63:62])
      2'b10: begin
        if (last)
          fail($sformatf("record %016h %016h carries tlast", word0, word1));
        pending_records.push_back({word1, word0});
        if (pending_records.size() > KEPT_LIMIT)
          fail($sformatf("more than %0d records before a summary", KEPT_LIMIT));
      end
      2'b11: begin
        if (!last)
          fail($sformatf("summary %016h %016h without tlast", word0, word1));
        handle_summary(word0, word1, at_cycle);
      end
      2'b01: begin
        if (!last)
          fail($sformatf("error summary %016h %016h without tlast", word0, word1));
        handle_error_summary(word0, word1, at_cycle);
      end
      default:
        fail($sformatf("output item %016h %016h of unknown type", word0, word1));
    endcase
  endfunction

  // Every cycle: stream rules, core reset, transfers.
  always @(posedge clk_strobe) begin
    if (!rst_n) begin
      reset_high_cycles = 0;
      if (reset_low_cycles < RESET_SETTLE + 1)
        reset_low_cycles++;
      if (reset_low_cycles == RESET_SETTLE)
        flush_for_reset();
    end else begin
      if (reset_high_cycles == 0)
        release_cycle = cycle;
      if (reset_high_cycles < RESET_SETTLE + 1)
        reset_high_cycles++;
      reset_low_cycles = 0;
    end
    core_ready_view = rst_n && reset_high_cycles >= RESET_SETTLE;

    if (monitor_armed && !rst_n && reset_low_cycles >= RESET_SETTLE) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while the core is in reset");
    end else if (monitor_armed) begin
      if (rst_n && prev_valid && !prev_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid dropped before the beat %016h was accepted", prev_data));
        else if (m_axis_tdata !== prev_data || m_axis_tlast !== prev_last)
          fail($sformatf("beat changed while stalled: %016h/%0d became %016h/%0d",
                         prev_data, prev_last, m_axis_tdata, m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        last_output_cycle = cycle;
        if (!have_beat0) begin
          beat0 = m_axis_tdata;
          have_beat0 = 1'b1;
          if (m_axis_tlast)
            fail($sformatf("tlast on the first beat %016h of an item", m_axis_tdata));
        end else begin
          have_beat0 = 1'b0;
          handle_item(beat0, m_axis_tdata, m_axis_tlast, cycle);
        end
      end
    end
    prev_valid = rst_n && monitor_armed && m_axis_tvalid === 1'b1;
    prev_ready = m_axis_tready;
    prev_data = m_axis_tdata;
    prev_last = m_axis_tlast;

    if (cycle > watchdog_cycle)
      abort($sformatf("watchdog: run still going at cycle %0d", cycle));
  end

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic start_run(input longint watchdog_cycles);
    watchdog_cycle = cycle + watchdog_cycles;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(8);
    note($sformatf("run %s, clk period %0.3f ns", test_name, clk_period_ns));
  endtask

  // Waits until every frame sent has its summary and every malformed frame
  // is reported, then for a quiet stretch that must bring no more output.
  task automatic drain(input int limit_cycles, input int quiet_cycles);
    longint start;
    start = cycle;
    while (!(valid_head == valid_count && reported_bad >= bad_reveal.size()
             && pending_records.size() == 0 && !have_beat0)) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("drain: after %0d cycles %0d frames have no summary and %0d of %0d malformed frames are unreported",
                       limit_cycles, valid_count - valid_head, bad_reveal.size() - reported_bad,
                       bad_reveal.size()));
        break;
      end
    end
    while (cycle - last_output_cycle < quiet_cycles && cycle - start <= limit_cycles + quiet_cycles)
      @(negedge clk);
    if (reported_bad != bad_reveal.size())
      fail($sformatf("error summaries report %0d malformed frames, the bench made %0d",
                     reported_bad, bad_reveal.size()));
    if (reported_room != room_discards)
      fail($sformatf("error summaries report %0d no-room discards, %0d frames got no summary",
                     reported_room, room_discards));
  endtask

  // Waits for a long quiet stretch on the stream. Frames never summarized
  // count as no-room discards, which the error summaries must account for.
  task automatic drain_loose(input int limit_cycles, input int quiet_cycles);
    longint start;
    start = cycle;
    while (cycle - (last_output_cycle > start ? last_output_cycle : start) < quiet_cycles) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("drain: output still busy after %0d cycles", limit_cycles));
        break;
      end
    end
    for (int index = valid_head; index < valid_count; index++) begin
      valid_state[index % MAX_FRAMES] = FRAME_NO_ROOM;
      room_discards++;
      note($sformatf("%s frame %0d sent at cycle %0d got no summary: taken as a no-room discard",
                     case_name, valid_case_frame[index % MAX_FRAMES], valid_first_cycle[index % MAX_FRAMES]));
    end
    valid_head = valid_count;
    if (pending_records.size() != 0 || have_beat0)
      fail($sformatf("%0d records arrived with no summary after them", pending_records.size()));
    if (reported_bad != bad_reveal.size())
      fail($sformatf("error summaries report %0d malformed frames, the bench made %0d",
                     reported_bad, bad_reveal.size()));
    if (reported_room != room_discards)
      fail($sformatf("error summaries report %0d no-room discards, %0d frames got no summary",
                     reported_room, room_discards));
  endtask

  task automatic send_case_frames(input int first, input int count, input int gap);
    for (int frame = first; frame < first + count; frame++) begin
      send_frame(frame);
      if (gap > 0)
        send_idle(gap);
    end
    send_idle(1);
  endtask

  // ----------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------

  // Back-to-back frames with the stream always ready. The sustained rate is
  // taken between two copies of one frame, so their latencies match.
  localparam int WORKLOAD_REFERENCE = 4;

  task automatic run_workload();
    int base;
    int last;
    int reference;
    int frame_cycles;
    start_run(50_000);
    configure_case("workload", -1);
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;
    if (case_frames <= WORKLOAD_REFERENCE + 2)
      abort("workload needs more frames for the sustained rate");
    base = valid_count;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int frame = 0; frame < case_frames; frame++)
      send_frame(frame);
    send_frame(WORKLOAD_REFERENCE);
    send_idle(1);
    drain(6000, 300);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    reference = (base + WORKLOAD_REFERENCE) % MAX_FRAMES;
    last = (base + case_frames) % MAX_FRAMES;
    if (valid_state[reference] == FRAME_SUMMARIZED && valid_state[last] == FRAME_SUMMARIZED) begin
      frame_cycles = int'((valid_done_cycle[last] - valid_done_cycle[reference]
                          + (case_frames - WORKLOAD_REFERENCE) / 2) / (case_frames - WORKLOAD_REFERENCE));
      $display("FIGURE frame_cycles %0d", frame_cycles);
    end else begin
      fail("no sustained rate: a reference frame has no summary");
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    check_totals("after the workload");
  endtask

  // ----------------------------------------------------------------------
  // Run: dense peaks with a changing background
  // ----------------------------------------------------------------------

  task automatic report_peak_rows();
    for (int frame = 0; frame < case_frames; frame++) begin
      bit [63:0] rows;
      int distinct;
      rows = 64'b0;
      for (int record = 0; record < expected_kept(frame); record++)
        rows[case_expect[frame * EXPECT_LINES + 2 * record][47:42]] = 1'b1;
      distinct = $countones(rows);
      note($sformatf("%s frame %0d: %0d kept peaks on %0d rows", case_name, frame, expected_kept(frame),
                     distinct));
    end
  endtask

  bit stop_traffic;

  // Map reads of the frames' bank and writes to a free bank, which meet the
  // engines' map reads at the map port
  task automatic map_traffic(input int read_bank, input int write_bank);
    logic [127:0] word;
    int           row;
    int           accesses;
    accesses = 0;
    apb_jitter = 1'b1;
    while (!stop_traffic) begin
      row = $urandom_range(63);
      map_check_word(read_bank, row, case_map[read_bank * 64 + row], "map read while frames run");
      word = {3'b000, 29'($urandom), $urandom, $urandom, $urandom};
      map_write_word(write_bank, row, word, 1'b0);
      map_check_word(write_bank, row, word, "map word written while frames run");
      accesses += 12;
    end
    apb_jitter = 1'b0;
    note($sformatf("%0d MAP accesses while frames ran", accesses));
  endtask

  task automatic run_dense24();
    start_run(45_000);
    configure_case("dense24", -1);
    report_peak_rows();
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;
    stop_traffic = 1'b0;
    fork
      begin
        send_case_frames(0, case_frames, 0);
        drain(4000, 300);
        stop_traffic = 1'b1;
      end
      map_traffic(cfg_bank, (cfg_bank + 2) % 4);
    join
    check_totals("after dense24");
  endtask

  // ----------------------------------------------------------------------
  // Run: frame gaps
  // ----------------------------------------------------------------------

  localparam int SWEEP_STEPS = 24;

  task automatic run_gaps();
    int     gaps [3];
    int     count;
    int     sweep_frame;
    int     slot;
    longint latency;
    gaps = '{19, 96, 352};
    start_run(90_000);
    configure_case("workload", -1);
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;
    count = case_frames < 12 ? case_frames : 12;
    for (int frame = 0; frame < count; frame++) begin
      send_frame(frame);
      send_idle(gaps[frame % 3]);
    end
    drain(4000, 300);

    // Gaps just short of a frame's latency. The frame ahead is then the only
    // one in flight, and over the sweep one first beat meets the cycle in
    // which it retires.
    sweep_frame = 0;
    for (int frame = 1; frame < case_frames; frame++)
      if (expected_kept(frame) < expected_kept(sweep_frame))
        sweep_frame = frame;
    send_frame(sweep_frame);
    send_idle(1);
    drain(4000, 100);
    slot = (valid_count - 1) % MAX_FRAMES;
    latency = valid_done_cycle[slot] - valid_first_cycle[slot];
    note($sformatf("gap sweep on %s frame %0d, latency %0d", case_name, sweep_frame, latency));
    for (int step = 0; step <= SWEEP_STEPS; step++) begin
      send_frame(sweep_frame);
      send_idle(int'(latency) - FRAME_BEATS - step);
    end
    drain(4000, 300);
    check_totals("after the gap run");
  endtask

  // ----------------------------------------------------------------------
  // Run: peaks in the edge rows
  // ----------------------------------------------------------------------

  task automatic run_rows_edge();
    start_run(45_000);
    configure_case("rows_edge", -1);
    report_peak_rows();
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;
    send_case_frames(0, case_frames, 0);
    drain(4000, 300);

    // again with a random sink, latency not held
    check_latency = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_case_frames(0, case_frames, 0);
    drain(8000, 300);
    ready_mode = READY_ALWAYS;
    check_totals("after rows_edge");
  endtask

  // ----------------------------------------------------------------------
  // Run: map bank switches
  // ----------------------------------------------------------------------

  int switch_ready;

  task automatic run_map_switch();
    logic [3:0]   banks;
    int           spare;
    int           test_frame;
    int           held;
    logic [127:0] staged;
    logic [127:0] probe;
    logic [31:0]  status;
    start_run(90_000);
    load_case("map_switch");
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;
    cfg_min_patch = int'(case_params[3]);
    banks = case_bank_set();
    if ($countones(banks) < 2)
      abort("map_switch uses a single bank");
    load_maps(banks);
    for (int bank = 0; bank < 4; bank++)
      if (banks[bank]) begin
        map_check_word(bank, 0, case_map[bank * 64], "map read back");
        map_check_word(bank, 37, case_map[bank * 64 + 37], "map read back");
        map_check_word(bank, 63, case_map[bank * 64 + 63], "map read back");
      end

    // staging register: lanes 0..2 now, lane 3 after the frames
    spare = 3;
    while (spare > 0 && (banks[spare] || spare == cfg_bank))
      spare--;
    staged = {32'h3C3C_0F0F, 32'h0123_4567, 32'h89AB_CDEF, 32'h1357_9BDF};
    for (int lane = 0; lane < 3; lane++)
      apb_write(map_address(spare, 5, lane), staged[32 * lane +: 32], 1'b0);

    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_banks[0][1:0]),
                 cfg_min_patch);
    test_frame = case_frames > 5 ? 5 : case_frames - 1;
    switch_ready = 1;
    fork
      begin
        for (int frame = 0; frame < case_frames; frame++) begin
          while (switch_ready <= frame)
            send_idle(1);
          send_frame(frame);
        end
        send_idle(1);
      end
      begin
        for (int frame = 1; frame < case_frames; frame++) begin
          wait (frames_started >= frame);
          write_ctrl(int'(case_banks[frame][1:0]), cfg_min_patch);
          switch_ready = frame + 1;

          // frame - 1 has just started on the other bank, so that bank is held
          if (frame == test_frame) begin
            held = int'(case_banks[frame - 1][1:0]);
            if (held == cfg_bank)
              held = int'(case_banks[frame - 2][1:0]);
            note($sformatf("MAP writes to bank %0d, held by frames in flight", held));
            apb_write(map_address(held, 9, 0), 32'hFFFF_0000, 1'b1);
            apb_write(map_address(held, 9, 3), 32'h0000_FFFF, 1'b1);
            apb_read(ADDR_STATUS, status, 1'b0);
            if (!status[held] || !status[cfg_bank] || status[6:4] < 2 || status[6:4] > 5
                || status[31:9] != 0 || status[7] != 0)
              fail($sformatf("STATUS 0x%08h with frames in flight on banks %0d and %0d",
                             status, held, cfg_bank));
            map_check_word(held, 9, case_map[held * 64 + 9], "held bank after rejected writes");
          end
        end
      end
    join
    drain(6000, 300);
    check_totals("after the bank switches");

    // rejected lane writes left the staging register alone
    apb_write(map_address(spare, 5, 3), staged[127:96], 1'b0);
    map_check_word(spare, 5, staged, "staging register after rejected writes");

    // the bank is free again once its frames are done
    probe = ~case_map[held * 64 + 9];
    probe[127:125] = 3'b000;
    map_write_word(held, 9, probe, 1'b0);
    map_check_word(held, 9, probe, "released bank");
    map_write_word(held, 9, case_map[held * 64 + 9], 1'b0);
  endtask

  // ----------------------------------------------------------------------
  // Run: writes to a bank released by a switch
  // ----------------------------------------------------------------------

  localparam int SWITCH_OLD_BANK   = 1;
  localparam int SWITCH_NEW_BANK   = 2;
  localparam int SWITCH_ROW        = 5;
  localparam int SWITCH_FRAMES     = 5;

  // Setup phases run from 67 cycles before to 13 cycles after a first beat,
  // about 40 cycles either side of a setup whose write the core executes as
  // the frame takes its buffer.
  localparam int SWITCH_OFFSET_MIN = -67;
  localparam int SWITCH_OFFSET_MAX = 13;
  localparam int SWITCH_SLOTS      = 8;
  localparam int SWITCH_BINS       = (SWITCH_OFFSET_MAX - SWITCH_OFFSET_MIN + 1) * SWITCH_SLOTS;
  localparam int SWITCH_LEAD       = 80;
  localparam int SWITCH_SPACING    = 7;
  localparam int SWITCH_ROUNDS     = 40;

  realtime first_beat_ns;
  realtime apb_setup_ns;
  bit      switch_covered [SWITCH_BINS];
  bit      switch_planned [SWITCH_BINS];

  always @(posedge clk)
    if (pix_valid === 1'b1 && pix_sof === 1'b1)
      first_beat_ns = $realtime;

  always @(posedge apb_psel)
    apb_setup_ns = $realtime;

  // Frames of one case run on either bank, so the bank field of each
  // expected summary follows the bank in use.
  function automatic void expect_bank(input int bank);
    for (int frame = 0; frame < case_frames; frame++)
      case_expect[frame * EXPECT_LINES + 48][32:31] = 2'(bank);
  endfunction

  task automatic wait_status(input logic [31:0] expected, input int limit_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    do begin
      apb_read(ADDR_STATUS, status, 1'b0);
      if (status !== expected && cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS 0x%08h after %0d cycles, expected 0x%08h", what, status,
                       limit_cycles, expected));
        break;
      end
    end while (status !== expected);
  endtask

  function automatic int offset_cycles(input realtime delta_ns);
    return int'($floor(delta_ns / (clk_high_ns + clk_low_ns)));
  endfunction

  // A setup time covers the bins, eight to a clk period, that lie within
  // half a period of it less half a bin. With every bin covered, no two
  // neighbouring setup times are more than a period apart.
  function automatic int switch_cover(input realtime delta_ns, input bit mark);
    real position;
    real distance;
    int  centre;
    int  gain;
    position = (delta_ns / (clk_high_ns + clk_low_ns) - SWITCH_OFFSET_MIN) * SWITCH_SLOTS;
    if (position < 0.0 || position >= SWITCH_BINS)
      return 0;
    centre = int'($floor(position));
    gain = 0;
    for (int bin = centre - SWITCH_SLOTS / 2; bin <= centre + SWITCH_SLOTS / 2; bin++) begin
      distance = bin + 0.5 - position;
      if (bin >= 0 && bin < SWITCH_BINS && !switch_planned[bin]
          && distance * distance <= 0.25 * (SWITCH_SLOTS - 1) * (SWITCH_SLOTS - 1)) begin
        gain++;
        if (mark)
          switch_planned[bin] = 1'b1;
      end
    end
    return gain;
  endfunction

  // pclk fall that opens the most bins
  function automatic int switch_fall(input realtime sync_ns, input realtime beat_ns, input int first_fall,
                                     output int gain);
    int best;
    best = -1;
    gain = -1;
    for (int fall = first_fall; fall < first_fall + 40; fall++) begin
      realtime delta;
      int      offset;
      int      opened;
      delta = sync_ns + PCLK_PERIOD_NS * fall - beat_ns;
      offset = offset_cycles(delta);
      opened = switch_cover(delta, 1'b0);
      if (offset >= SWITCH_OFFSET_MIN && offset <= SWITCH_OFFSET_MAX && opened > gain) begin
        best = fall;
        gain = opened;
      end
    end
    return best;
  endfunction

  // writes for frames from clk_ns + lead cycles
  function automatic int switch_plan(input realtime sync_ns, input realtime clk_ns, input int lead,
                                     output int falls [SWITCH_FRAMES]);
    realtime beat_ns;
    int      gain;
    int      total;
    total = 0;
    beat_ns = clk_ns + lead * (clk_high_ns + clk_low_ns) + clk_low_ns;
    for (int write = 0; write < SWITCH_FRAMES; write++) begin
      falls[write] = switch_fall(sync_ns, beat_ns, write == 0 ? 1 : falls[write - 1] + SWITCH_SPACING, gain);
      total += gain;
      void'(switch_cover(sync_ns + PCLK_PERIOD_NS * falls[write] - beat_ns, 1'b1));
      beat_ns += FRAME_BEATS * (clk_high_ns + clk_low_ns);
    end
    return total;
  endfunction

  // Writes 0 to 3 fill row SWITCH_ROW lane by lane, and write 4 is a lane-3
  // write to the next row, which takes the same staged lanes 0 to 2.
  function automatic logic [12:0] switch_address(input int write);
    return write < 4 ? map_address(SWITCH_OLD_BANK, SWITCH_ROW, write)
                     : map_address(SWITCH_OLD_BANK, SWITCH_ROW + 1, 3);
  endfunction

  // Setup phases start on the pclk grid, whose phase to clk drifts by about
  // 1 ps per pclk period. The writes are therefore planned and counted by
  // their time from the first beat, not by clk offset alone, so that no clk
  // cycle of the window is skipped.
  task automatic run_held_switch();
    int           open_bins;
    int           rounds;
    int           frame;
    int           lead;
    int           gain;
    int           best_gain;
    int           falls    [SWITCH_FRAMES];
    int           trial    [SWITCH_FRAMES];
    realtime      first_ns [SWITCH_FRAMES];
    realtime      setup_ns [SWITCH_FRAMES];
    bit           refused  [SWITCH_FRAMES];
    logic [31:0]  values   [SWITCH_FRAMES];
    realtime      sync_ns;
    realtime      clk_ns;
    realtime      delta;
    int           offset;
    int           writes;
    logic [127:0] word;
    logic [31:0]  data;
    bit           error;
    string        offsets;
    start_run(250_000);
    load_case("dense24");
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;

    // one map in both banks
    for (int row = 0; row < 64; row++) begin
      word = case_map[SWITCH_OLD_BANK * 64 + row];
      case_map[SWITCH_NEW_BANK * 64 + row] = word;
      for (int lane = 0; lane < 3; lane++)
        apb_write(map_address(SWITCH_OLD_BANK, row, lane), word[32 * lane +: 32], 1'b0);
      apb_write(map_address(SWITCH_OLD_BANK, row, 3), word[127:96], 1'b0);
      apb_write(map_address(SWITCH_NEW_BANK, row, 3), word[127:96], 1'b0);
      map_shadow[SWITCH_OLD_BANK * 64 + row] = word;
      map_shadow[SWITCH_NEW_BANK * 64 + row] = word;
      map_known[SWITCH_OLD_BANK * 64 + row] = 1'b1;
      map_known[SWITCH_NEW_BANK * 64 + row] = 1'b1;
    end
    map_check_word(SWITCH_NEW_BANK, 63, word, "row stored in both banks");
    cfg_min_patch = int'(case_params[3]);
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), SWITCH_OLD_BANK, cfg_min_patch);

    foreach (switch_covered[bin])
      switch_covered[bin] = 1'b0;
    open_bins = SWITCH_BINS;
    writes = 0;
    frame = 0;
    for (rounds = 0; rounds < SWITCH_ROUNDS && open_bins > 0; rounds++) begin

      // old bank in every frame buffer
      if (cfg_bank != SWITCH_OLD_BANK)
        write_ctrl(SWITCH_OLD_BANK, cfg_min_patch);
      expect_bank(SWITCH_OLD_BANK);
      repeat (SWITCH_FRAMES) begin
        send_frame(frame % case_frames);
        frame++;
      end
      send_idle(1);
      wait_status(32'(1 << SWITCH_OLD_BANK), 3000, "frames on the old bank");
      write_ctrl(SWITCH_NEW_BANK, cfg_min_patch);
      apb_check(ADDR_STATUS, 32'(1 << SWITCH_NEW_BANK), "STATUS after the switch");
      expect_bank(SWITCH_NEW_BANK);

      // plan the writes
      @(negedge pclk);
      sync_ns = $realtime;
      @(negedge clk);
      clk_ns = $realtime;
      best_gain = -1;
      for (int option = 0; option < 11; option++) begin
        switch_planned = switch_covered;
        gain = switch_plan(sync_ns, clk_ns, SWITCH_LEAD + option, trial);
        if (gain > best_gain) begin
          best_gain = gain;
          lead = SWITCH_LEAD + option;
          falls = trial;
        end
      end
      foreach (values[write])
        values[write] = {4'h0, 12'(rounds), 4'(write), 12'(falls[write])};

      // frames and writes
      fork
        begin
          send_idle(lead - 1);
          for (int write = 0; write < SWITCH_FRAMES; write++) begin
            send_frame(frame % case_frames);
            frame++;
            first_ns[write] = first_beat_ns;
          end
          send_idle(1);
        end
        begin
          for (int write = 0; write < SWITCH_FRAMES; write++) begin
            realtime start_ns;
            start_ns = sync_ns + PCLK_PERIOD_NS * (falls[write] - 1) + 2.0;
            if ($realtime < start_ns)
              #(start_ns - $realtime);
            apb_access(1'b1, switch_address(write), values[write], data, error);
            setup_ns[write] = apb_setup_ns;
            refused[write] = error;
          end

          // read back, then restore
          map_check_word(SWITCH_OLD_BANK, SWITCH_ROW, {values[3], values[2], values[1], values[0]},
                         "row written near first beats on the new bank");
          apb_read(switch_address(4), data, 1'b0);
          if (data !== values[4])
            fail($sformatf("lane-3 write to 0x%03h near a first beat on the new bank: reads 0x%08h, expected 0x%08h",
                           switch_address(4), data, values[4]));
          map_write_word(SWITCH_OLD_BANK, SWITCH_ROW, case_map[SWITCH_OLD_BANK * 64 + SWITCH_ROW], 1'b0);
          map_write_word(SWITCH_OLD_BANK, SWITCH_ROW + 1, case_map[SWITCH_OLD_BANK * 64 + SWITCH_ROW + 1],
                         1'b0);
        end
      join

      // responses and coverage seen
      switch_planned = switch_covered;
      offsets = "";
      for (int write = 0; write < SWITCH_FRAMES; write++) begin
        delta = setup_ns[write] - first_ns[write];
        offset = offset_cycles(delta);
        offsets = {offsets, $sformatf(" %0d", offset)};
        writes++;
        void'(switch_cover(delta, 1'b1));
        if (refused[write])
          fail($sformatf("MAP write to 0x%03h with setup %0.3f ns (%0d clk cycles) from a first beat on bank %0d ended in pslverr",
                         switch_address(write), delta, offset, SWITCH_NEW_BANK));
      end
      switch_covered = switch_planned;
      open_bins = 0;
      foreach (switch_covered[bin])
        if (!switch_covered[bin])
          open_bins++;
      note($sformatf("round %0d: MAP writes to bank %0d at clk offsets%s", rounds, SWITCH_OLD_BANK, offsets));
    end

    if (open_bins > 0)
      fail($sformatf("setup times %0d to %0d clk cycles from a first beat leave %0d of %0d bins open after %0d rounds",
                     SWITCH_OFFSET_MIN, SWITCH_OFFSET_MAX + 1, open_bins, SWITCH_BINS, rounds));
    note($sformatf("%0d MAP writes in %0d rounds, setup times %0d to %0d clk cycles from a first beat, no gap over one cycle",
                   writes, rounds, SWITCH_OFFSET_MIN, SWITCH_OFFSET_MAX + 1));
    drain(4000, 300);
    check_totals("after the writes to the released bank");
  endtask

  // ----------------------------------------------------------------------
  // Run: automaton shapes and registers
  // ----------------------------------------------------------------------

  task automatic check_register_file();
    logic [31:0] data;

    // identification and reset values
    apb_check(ADDR_ID, ID_VALUE, "ID");
    apb_check(ADDR_CTRL, 32'h0000_0100, "CTRL after reset");
    apb_check(ADDR_K_CLIP, 32'h0000_0030, "K_CLIP after reset");
    apb_check(ADDR_SNR, 32'h0000_0050, "SNR after reset");
    apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after reset");
    apb_check(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
    apb_check(ADDR_DISCARDS, 32'h0, "DISCARDS after reset");
    apb_check(ADDR_DROPS, 32'h0, "DROPS after reset");

    // read-only registers refuse writes
    apb_write(ADDR_ID, 32'h1234_5678, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_FRAME_COUNT, 32'h0000_0007, 1'b1);
    apb_write(ADDR_DISCARDS, 32'h0001_0001, 1'b1);
    apb_write(ADDR_DROPS, 32'h0001_0001, 1'b1);
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after a write");
    apb_check(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    apb_check(ADDR_DISCARDS, 32'h0, "DISCARDS after a write");
    apb_check(ADDR_DROPS, 32'h0, "DROPS after a write");

    // unmapped addresses
    apb_read(13'h020, data, 1'b1);
    apb_read(13'h0FFC, data, 1'b1);
    apb_read(13'h0804, data, 1'b1);
    apb_write(13'h024, 32'hFFFF_FFFF, 1'b1);
    apb_write(13'h0FF0, 32'hFFFF_FFFF, 1'b1);

    // unused bits, byte lanes of the address
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_check(ADDR_CTRL, 32'h0000_0303, "CTRL with every bit written");
    apb_check(ADDR_STATUS, 32'h0000_0008, "STATUS with bank 3 active");
    apb_write(ADDR_K_CLIP | 13'h3, 32'hABCD_EF5A, 1'b0);
    apb_check(ADDR_K_CLIP, 32'h0000_005A, "K_CLIP written at a byte offset");
    apb_write(ADDR_SNR, 32'h1234_56C3, 1'b0);
    apb_check(ADDR_SNR | 13'h2, 32'h0000_00C3, "SNR read at a byte offset");
    apb_write(ADDR_CTRL, 32'h0000_0002, 1'b0);
    apb_check(ADDR_CTRL, 32'h0000_0002, "CTRL with MIN_PATCH 0");
    cfg_bank = 2;
    cfg_min_patch = 0;
    cfg_k_clip = 'h5A;
    cfg_snr = 'hC3;
  endtask

  task automatic run_ca_shapes();
    string names [3];
    names = '{"ca_shapes", "ca_shapes_m2", "ca_shapes_m3"};
    start_run(60_000);
    check_register_file();
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;
    foreach (names[i]) begin
      configure_case(names[i], -1);
      send_case_frames(0, case_frames, 0);
      drain(4000, 200);
    end

    // MIN_PATCH 0 acts as 1
    configure_case("ca_shapes", 0);
    if (case_params[3] != 1)
      fail("ca_shapes is not the MIN_PATCH 1 case");
    send_case_frames(0, case_frames, 0);
    drain(4000, 200);
    check_totals("after the shapes");
  endtask

  // ----------------------------------------------------------------------
  // Run: ring statistics with clipping
  // ----------------------------------------------------------------------

  task automatic run_rings_clip();
    start_run(90_000);
    configure_case("rings_clip", -1);
    strict_mode = 1'b1;
    check_latency = 1'b0;
    ready_mode = READY_ALWAYS;

    // idle cycles inside frames
    for (int frame = 0; frame < case_frames; frame++)
      send_frame_shaped(frame, FRAME_BEATS, -1, 1'b0, 20);
    send_idle(1);
    drain(6000, 200);

    // ring statistics at their limits, with K_CLIP and SNR at 0xFF
    configure_case("ring_limits", -1);
    send_case_frames(0, case_frames, 0);
    drain(4000, 200);
    check_totals("after rings_clip");
  endtask

  // ----------------------------------------------------------------------
  // Run: rows that touch a ring
  // ----------------------------------------------------------------------

  task automatic run_touch_ring();
    start_run(45_000);
    configure_case("touch_ring", -1);
    strict_mode = 1'b1;
    check_latency = 1'b0;
    ready_mode = READY_BURSTS;
    send_case_frames(0, case_frames, 0);
    send_case_frames(0, case_frames, 0);
    drain(8000, 300);
    ready_mode = READY_ALWAYS;
    check_totals("after touch_ring");
  endtask

  // ----------------------------------------------------------------------
  // Run: more than 24 peaks
  // ----------------------------------------------------------------------

  task automatic run_many_peaks();
    start_run(45_000);
    configure_case("many_peaks", -1);
    strict_mode = 1'b1;
    check_latency = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_case_frames(0, case_frames, 0);
    drain(8000, 300);
    ready_mode = READY_ALWAYS;
    check_totals("after many_peaks");
  endtask

  // ----------------------------------------------------------------------
  // Run: malformed frames between valid ones
  // ----------------------------------------------------------------------

  localparam int FLOOD_BEATS = 65_600;

  task automatic run_discards();
    int          frames;
    logic [31:0] status;
    start_run(130_000);
    configure_case("dense24", -1);
    strict_mode = 1'b1;
    check_latency = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    frames = case_frames;

    // four one-beat frames, each cut by the next start
    send_frame(0);
    send_idle(150);
    for (int junk = 0; junk < 4; junk++)
      send_frame_shaped(junk % frames, 1, -1, 1'b0, 0);
    send_frame(1 % frames);

    // a truncated frame cut by a valid one, with idle cycles inside frames
    send_idle(150);
    send_frame_shaped(2 % frames, 100, -1, 1'b0, 10);
    send_frame_shaped(2 % frames, FRAME_BEATS, -1, 1'b0, 10);

    // stray beats, a misplaced pix_sol, a start without pix_sol
    send_stray(10);
    send_idle(150);
    send_frame_shaped(3 % frames, 60, 37, 1'b0, 0);
    send_frame_shaped(3 % frames, 40, -1, 1'b1, 0);
    send_stray(6);
    send_frame(3 % frames);

    // an early start that also lacks pix_sol, then pix_sol missing at a row start
    send_idle(300);
    send_frame_shaped(4 % frames, 50, -1, 1'b0, 0);
    send_frame_shaped(4 % frames, 3, -1, 1'b1, 0);
    send_idle(20);
    send_frame_shaped(4 % frames, 255, -1, 1'b0, 0);
    send_frame_shaped(4 % frames, 255, -1, 1'b0, 0);
    send_frame(4 % frames);
    send_idle(150);
    send_frame_shaped(5 % frames, 12, 8, 1'b0, 0);
    send_idle(150);
    send_frame(5 % frames);
    send_idle(1);
    drain(8000, 300);
    ready_mode = READY_ALWAYS;
    note($sformatf("malformed frames sent %0d, reported %0d in %0d error summaries",
                   bad_reveal.size(), reported_bad, error_summaries));
    check_totals("after the discards");

    // a start without pix_sol in every cycle while the stream stalls, so the
    // summary queue fills and the discard counts saturate
    ready_mode = READY_LOW;
    fork
      for (int beat = 0; beat < FLOOD_BEATS; beat++)
        send_beat(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom,
                               $urandom, $urandom, $urandom, $urandom});
      begin
        wait_clk(2000);
        apb_read(ADDR_STATUS, status, 1'b0);
        if (!status[8])
          fail($sformatf("STATUS 0x%08h: summary queue not full during the flood of discards", status));
      end
    join
    send_idle(20);
    apb_check(ADDR_DISCARDS, {16'(room_discards), 16'hFFFF}, "DISCARDS after the flood");
    ready_mode = READY_ALWAYS;
    drain(4000, 300);
    send_frame(0);
    send_idle(1);
    drain(4000, 300);
    note($sformatf("malformed frames sent %0d, reported %0d in %0d error summaries",
                   bad_reveal.size(), reported_bad, error_summaries));
    check_totals("after the flood");
  endtask

  // ----------------------------------------------------------------------
  // Run: each reset alone
  // ----------------------------------------------------------------------

  bit stop_sender;

  task automatic traffic(input int count);
    for (int frame = 0; frame < count && !stop_sender; frame++)
      send_frame(frame % case_frames);
    send_idle(1);
  endtask

  // The first access after a core reset may still meet the reset in the
  // bridge, and it then ends in pslverr and must have no effect.
  task automatic check_first_read_after_reset(input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error ? data != 32'h0 : data != expected)
      fail($sformatf("first read of 0x%03h after reset: pslverr %0d prdata 0x%08h, expected 0x%08h",
                     address, error, data, expected));
    else
      note($sformatf("first read after reset: pslverr %0d prdata 0x%08h", error, data));
  endtask

  task automatic run_resets();
    logic [127:0] word_before;
    logic [127:0] word_present;
    logic [31:0]  data;
    logic [31:0]  first_lane;
    logic [31:0]  kept_value;
    bit           error;
    longint       phase_beats;
    start_run(60_000);
    configure_case("workload", -1);
    strict_mode = 1'b1;
    check_latency = 1'b1;
    ready_mode = READY_ALWAYS;

    // A: rst_n alone while frames and records flow. The last access is a
    // lane-3 MAP write, so a replay after reset would store the cleared stage.
    word_before = {32'hA5A5_0003, 32'h5A5A_0002, 32'hC3C3_0001, 32'h3C3C_0000};
    map_write_word(3, 7, word_before, 1'b0);
    stop_sender = 1'b0;
    phase_beats = beats_sent;
    fork
      traffic(64);
      begin
        wait (beats_sent >= phase_beats + 5 * FRAME_BEATS + 100);
        @(negedge clk);
        rst_n = 1'b0;
        note("rst_n low with frames in flight");
        wait_pclk(6);
        apb_write(ADDR_K_CLIP, 32'h0000_0011, 1'b1);
        apb_read(ADDR_ID, data, 1'b1);
        apb_write(map_address(3, 7, 3), 32'hDEAD_0003, 1'b1);
        wait (sender_beat_index == 100);
        @(negedge clk);
        rst_n = 1'b1;
        stop_sender = 1'b1;
        note("rst_n high in mid-frame");
        check_first_read_after_reset(ADDR_CTRL, 32'h0000_0100);
        wait_pclk(4);
      end
    join
    apb_check(ADDR_CTRL, 32'h0000_0100, "CTRL after rst_n");
    apb_check(ADDR_K_CLIP, 32'h0000_0030, "K_CLIP after rst_n");
    apb_check(ADDR_SNR, 32'h0000_0050, "SNR after rst_n");
    apb_check(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after rst_n");
    apb_check(ADDR_DISCARDS, 32'h0, "DISCARDS after rst_n");
    apb_check(ADDR_DROPS, 32'h0, "DROPS after rst_n");
    apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after rst_n");
    map_check_word(3, 7, word_before, "map word last written before rst_n");
    cfg_bank = 0;
    cfg_min_patch = 1;
    cfg_k_clip = 'h30;
    cfg_snr = 'h50;

    // B: rst_n alone, released while an access waits
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                 int'(case_params[3]));
    stop_sender = 1'b0;
    phase_beats = beats_sent;
    fork
      traffic(64);
      begin
        wait (beats_sent >= phase_beats + 5 * FRAME_BEATS + 60);
        @(negedge clk);
        rst_n = 1'b0;
        stop_sender = 1'b1;
        note("rst_n low with frames in flight");
      end
    join
    wait_pclk(20);
    fork
      apb_access(1'b1, ADDR_K_CLIP, 32'h0000_0077, data, error);
      begin
        wait (apb_penable === 1'b1);
        @(negedge clk);
        rst_n = 1'b1;
        note("rst_n high during an access");
      end
    join
    kept_value = error ? 32'h0000_0030 : 32'h0000_0077;
    note($sformatf("K_CLIP write across the end of rst_n: pslverr %0d", error));
    wait_pclk(4);
    apb_check(ADDR_K_CLIP, kept_value, "K_CLIP written across the end of rst_n");
    apb_check(ADDR_SNR, 32'h0000_0050, "SNR after the second rst_n");
    apb_check(ADDR_CTRL, 32'h0000_0100, "CTRL after the second rst_n");
    cfg_bank = 0;
    cfg_min_patch = 1;

    // C: presetn alone while frames and records flow
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                 int'(case_params[3]));
    word_before = {32'h0F0F_1003, 32'hF0F0_1002, 32'h6969_1001, 32'h9696_1000};
    map_write_word(3, 9, word_before, 1'b0);
    stop_sender = 1'b0;
    phase_beats = beats_sent;
    fork
      traffic(8);
      begin
        wait (beats_sent >= phase_beats + 4 * FRAME_BEATS + 40);
        fork
          apb_access(1'b1, map_address(3, 9, 0), 32'h7777_1000, data, error);
          begin
            wait (apb_penable === 1'b1);
            @(negedge pclk);
            presetn = 1'b0;
            note("presetn low during a MAP lane-0 write");
          end
        join
        wait_pclk(5);
        apb_read(ADDR_ID, data, 1'b0);
        if (data !== 32'h0)
          fail($sformatf("read while presetn is low returned 0x%08h", data));
        apb_write(map_address(3, 9, 3), 32'hBAD0_1003, 1'b0);
        wait_pclk(3);
        @(negedge pclk);
        presetn = 1'b1;
        note("presetn high");

        // The first access may still be ignored, but a later one is executed.
        apb_write(map_address(3, 9, 3), 32'h1234_1003, 1'b0);
        wait_pclk(4);
        apb_read(map_address(3, 9, 3), data, 1'b0);
        if (data !== 32'h1234_1003 && data !== word_before[127:96])
          fail($sformatf("lane 3 reads 0x%08h after presetn, neither before nor the first write", data));
        if (data === 32'h1234_1003)
          note("first write after presetn executed");
        else
          note("first write after presetn ignored");
        apb_write(map_address(3, 9, 3), 32'h5678_1003, 1'b0);
        apb_read(map_address(3, 9, 0), first_lane, 1'b0);
        if (first_lane !== word_before[31:0] && first_lane !== 32'h7777_1000)
          fail($sformatf("lane 0 reads 0x%08h after presetn, neither before nor the cut write",
                         first_lane));
        word_present = {32'h5678_1003, word_before[95:32], first_lane};
        map_check_word(3, 9, word_present, "map word after presetn");
        check_config("after presetn");
        wait_pclk(30);
        map_check_word(3, 9, word_present, "map word later after presetn");
      end
    join
    drain(6000, 300);
    check_totals("after presetn");

    // D: rst_n falls once the request has gone to the core
    fork
      apb_access(1'b1, ADDR_SNR, 32'h0000_0066, data, error);
      begin
        wait (apb_penable === 1'b1);
        repeat (2) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        note("rst_n low while an SNR write waits for the core");
      end
    join
    if (!error)
      fail("SNR write cut by rst_n ended without pslverr");
    wait_clk(10);
    @(negedge clk);
    rst_n = 1'b1;
    wait_pclk(6);
    apb_check(ADDR_SNR, 32'h0000_0050, "SNR after a write cut by rst_n");
    cfg_bank = 0;
    cfg_min_patch = 1;
    cfg_k_clip = 'h30;
    cfg_snr = 'h50;

    // E: a core reset too short for the bridge to see, so the core finds the
    // request still high when it comes out of reset
    fork
      apb_access(1'b0, ADDR_ID, 32'h0, data, error);
      begin
        wait (apb_penable === 1'b1);
        repeat (2) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(3);
        rst_n = 1'b1;
        note("rst_n low for three cycles while an ID read waits for the core");
      end
    join
    flush_for_reset();
    if (!error || data !== 32'h0)
      fail($sformatf("ID read cut by a short rst_n: pslverr %0d prdata 0x%08h, expected pslverr and 0",
                     error, data));
    wait_pclk(6);
    apb_check(ADDR_ID, ID_VALUE, "ID after a short rst_n");
    apb_check(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a short rst_n");

    // F: a core reset of a single cycle after traffic, with a configuration
    // written last. The engines are idle then, and the reset must still
    // clear the configuration, the counters and the frame numbering.
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                 int'(case_params[3]));
    send_case_frames(0, 2, 0);
    drain(6000, 300);
    write_ctrl(int'(case_banks[0][1:0]) ^ 1, 2);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    note("rst_n low for one cycle after traffic");
    flush_for_reset();
    wait_pclk(6);
    cfg_bank = 0;
    cfg_min_patch = 1;
    cfg_k_clip = 'h30;
    cfg_snr = 'h50;
    check_config("after a one-cycle rst_n");
    check_totals("after a one-cycle rst_n");
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                 int'(case_params[3]));
    send_case_frames(0, 2, 0);
    drain(6000, 300);
    check_totals("traffic after a one-cycle rst_n");

    // G: core clock slower than pclk and accesses back to back, so each new
    // access meets the acknowledge of the one before
    set_core_period(CORE_SLOW_NS);
    wait_clk(2);
    apb_chain = 1'b1;
    apb_write(ADDR_K_CLIP, 32'h0000_0021, 1'b0);
    apb_write(ADDR_SNR, 32'h0000_0043, 1'b0);
    apb_check(ADDR_K_CLIP, 32'h0000_0021, "K_CLIP written with a slow core clock");
    apb_write(ADDR_ID, 32'h0000_0000, 1'b1);
    apb_chain = 1'b0;
    apb_check(ADDR_SNR, 32'h0000_0043, "SNR written with a slow core clock");
    set_core_period(clk_period_ns);
    wait_clk(4);
    cfg_k_clip = 'h21;
    cfg_snr = 'h43;
    check_config("after the slow core clock");

    // H: with test_mode set the reset synchronizers are bypassed, so a core
    // reset acts at the next clock edge. This leaves functional operation.
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                 int'(case_params[3]));
    test_mode = 1'b1;
    ready_mode = READY_LOW;
    send_frame(0);
    send_idle(1);
    wait (m_axis_tvalid === 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk_strobe);
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid still high one cycle after rst_n fell with test_mode set");
    wait_clk(10);
    rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_pclk(6);
    cfg_bank = 0;
    cfg_min_patch = 1;
    cfg_k_clip = 'h30;
    cfg_snr = 'h50;
    check_config("after rst_n with test_mode set");
    write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                 int'(case_params[3]));
    send_frame(1);
    send_idle(1);
    drain(4000, 300);
    test_mode = 1'b0;
    check_totals("after the resets");
  endtask

  // ----------------------------------------------------------------------
  // Run: reads cut by a core reset
  // ----------------------------------------------------------------------

  localparam int  CUT_STEPS    = 110;
  localparam real CUT_STEP_NS  = 0.5;
  localparam int  CUT_LOW_MIN  = 8;
  localparam int  CUT_LOW_SPAN = 13;
  localparam int  CUT_SETTLE   = 6;

  int cut_completed;
  int cut_refused;

  // rst_n falls fall_ns after penable rises and stays low for low_cycles
  task automatic cut_read(input logic [12:0] address, input logic [31:0] expected, input real fall_ns,
                          input int low_cycles);
    logic [31:0] data;
    bit          error;
    fork
      apb_access(1'b0, address, 32'h0, data, error);
      begin
        wait (apb_penable === 1'b1);
        #(fall_ns);
        rst_n = 1'b0;
        wait_clk(low_cycles);
        rst_n = 1'b1;
      end
    join
    if (error ? data !== 32'h0 : data !== expected)
      fail($sformatf("read of 0x%03h with rst_n low %0.1f ns after penable for %0d cycles: pslverr %0d prdata 0x%08h, expected 0x%08h",
                     address, fall_ns, low_cycles, error, data, expected));
    if (error)
      cut_refused++;
    else
      cut_completed++;
    wait_pclk(CUT_SETTLE);
  endtask

  task automatic run_reset_read();
    real          points [4];
    int           row;
    int           lane;
    logic [127:0] word;
    start_run(150_000);
    load_case("dense24");
    load_maps(4'b0010);

    // a bank 1 row with no zero lane
    row = -1;
    for (int candidate = 0; candidate < 64 && row < 0; candidate++) begin
      word = case_map[64 + candidate];
      if (word[31:0] != 0 && word[63:32] != 0 && word[95:64] != 0 && word[127:96] != 0)
        row = candidate;
    end
    if (row < 0)
      abort("dense24 has no bank 1 row without a zero lane");
    cut_completed = 0;
    cut_refused = 0;

    // every phase
    for (int step = 0; step < CUT_STEPS; step++) begin
      lane = step % 4;
      cut_read(ADDR_ID, ID_VALUE, step * CUT_STEP_NS, CUT_LOW_MIN + step % CUT_LOW_SPAN);
      cut_read(map_address(1, row, lane), word[32 * lane +: 32], step * CUT_STEP_NS,
               CUT_LOW_MIN + (step + 6) % CUT_LOW_SPAN);
    end

    // every low time at four phases
    points = '{22.0, 28.5, 35.0, 41.5};
    foreach (points[point])
      for (int low = CUT_LOW_MIN; low < CUT_LOW_MIN + CUT_LOW_SPAN; low++) begin
        lane = low % 4;
        cut_read(ADDR_ID, ID_VALUE, points[point], low);
        cut_read(map_address(1, row, lane), word[32 * lane +: 32], points[point], low);
      end

    note($sformatf("reads cut by rst_n: %0d completed, %0d ended in pslverr", cut_completed, cut_refused));
    if (cut_completed == 0 || cut_refused == 0)
      fail("the reset phases never both completed a read and ended one in pslverr");
    cfg_bank = 0;
    cfg_min_patch = 1;
    cfg_k_clip = 'h30;
    cfg_snr = 'h50;
    check_config("after the cut reads");
    map_check_word(1, row, word, "map word after the cut reads");
    check_totals("after the cut reads");
  endtask

  // ----------------------------------------------------------------------
  // Run: back-pressure
  // ----------------------------------------------------------------------

  localparam int CUT_CHAIN = 8;

  // A counter shows a port event within 16 cycles (interface, section 5.7).
  localparam int COUNT_WINDOW  = 16;
  localparam int FRAME_BUFFERS = 5;
  localparam int RESET_LOW     = 8;

  // Fills every frame buffer while the stream is stalled, then sends the
  // first beats of a frame that reclaims the oldest one and drops its
  // records. With fall_cycles >= 0, rst_n falls that many cycles after the
  // reclaiming first beat and stays low for RESET_LOW cycles.
  task automatic reclaim_then_reset(input int fall_cycles);
    int started;
    ready_mode = READY_LOW;
    for (int frame = 0; frame < FRAME_BUFFERS; frame++)
      send_frame(frame % case_frames);
    started = frames_started;
    fork
      send_frame_shaped(FRAME_BUFFERS % case_frames, COUNT_WINDOW + RESET_LOW, -1, 1'b0, 0);
      if (fall_cycles >= 0) begin
        wait (frames_started == started + 1);
        repeat (fall_cycles) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_LOW) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    send_idle(1);
  endtask

  // A core reset in each cycle of the counting window after a reclaim. The
  // counters take their reset values at a core reset (interface, section 2),
  // so a count still on its way when the reset comes must not show after it.
  task automatic run_reclaim_resets();
    logic [31:0] drops_before;
    logic [31:0] drops;
    apb_read(ADDR_DROPS, drops_before, 1'b0);
    reclaim_then_reset(-1);
    wait_clk(COUNT_WINDOW);
    apb_read(ADDR_DROPS, drops, 1'b0);
    note($sformatf("DROPS 0x%08h before and 0x%08h after a reclaim under back-pressure, no reset",
                   drops_before, drops));
    if (drops[15:0] <= drops_before[15:0])
      fail("no record was dropped by the reclaim that precedes the reset sweep");
    for (int fall = 0; fall <= COUNT_WINDOW; fall++) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_clk(RESET_LOW);
      rst_n = 1'b1;
      wait_pclk(6);
      write_config(int'(case_params[1][7:0]), int'(case_params[2][7:0]), int'(case_params[4][1:0]),
                   int'(case_params[3]));
      reclaim_then_reset(fall);
      wait_pclk(6);
      cfg_bank = 0;
      cfg_min_patch = 1;
      cfg_k_clip = 'h30;
      cfg_snr = 'h50;
      check_totals($sformatf("rst_n falling %0d cycles after a reclaiming first beat", fall));
    end
    note($sformatf("rst_n swept over %0d cycles after a reclaiming first beat", COUNT_WINDOW + 1));
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_backpressure();
    logic [31:0] status;
    int          frames;
    int          room_before;
    start_run(100_000);
    configure_case("dense24", -1);
    strict_mode = 1'b0;
    check_latency = 1'b0;
    ready_mode = READY_ALWAYS;
    frames = 32;
    fork
      begin
        for (int frame = 0; frame < frames; frame++)
          send_frame(frame % case_frames);
        send_idle(1);
      end
      begin
        wait (summaries_seen >= 1);
        ready_mode = READY_LOW;
        note("tready low");
        wait_clk(2600);
        apb_read(ADDR_STATUS, status, 1'b0);
        if (!status[8])
          fail($sformatf("STATUS 0x%08h: summary queue not full after %0d cycles without tready",
                         status, 2600));
        wait_clk(400);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        note("tready random");
        wait_clk(1000);
        ready_mode = READY_LOW;
        note("tready low");
        wait_clk(1000);
        ready_mode = READY_ALWAYS;
        note("tready high");
      end
    join
    drain_loose(12000, 3000);
    note($sformatf("frames sent %0d, summarized %0d, no room %0d, records dropped %0d",
                   frames, numbered, room_discards, total_dropped));
    if (room_discards == 0)
      fail("no frame was refused for lack of summary space");
    if (total_dropped == 0)
      fail("no record was dropped by a buffer reclaim");
    check_totals("after back-pressure");

    // Frames each cut by the next start while the stream stalls. Every cut
    // leaves an error summary waiting, and a start after a cut needs two
    // summary entries, so the full frame that cuts the eighth finds one entry
    // free and is discarded for lack of room.
    ready_mode = READY_LOW;
    room_before = room_discards;
    for (int link = 0; link < CUT_CHAIN; link++)
      send_frame_shaped(link % case_frames, 60, -1, 1'b0, 0);
    send_frame(0);
    send_idle(20);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (!status[8])
      fail($sformatf("STATUS 0x%08h: summary queue not full after %0d cut frames", status, CUT_CHAIN));
    ready_mode = READY_ALWAYS;
    drain_loose(4000, 1000);
    if (room_discards != room_before + 1)
      fail($sformatf("%0d frames discarded for lack of room after %0d cut frames, expected 1",
                     room_discards - room_before, CUT_CHAIN));
    send_frame(1);
    send_idle(1);
    drain(4000, 300);
    check_totals("after the cut frames");

    run_reclaim_resets();
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin : main
    rst_n = 1'b0;
    presetn = 1'b0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    pix_data = '0;
    m_axis_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    watchdog_cycle = 100_000;
    cfg_bank = 0;
    cfg_min_patch = 1;
    cfg_k_clip = 'h30;
    cfg_snr = 'h50;
    foreach (map_known[i])
      map_known[i] = 1'b0;
    foreach (map_shadow[i])
      map_shadow[i] = '0;
    apb_busy = 1'b0;
    apb_chain = 1'b0;
    apb_jitter = 1'b0;
    sender_case_frame = 0;
    sender_beat_index = 0;
    beats_sent = 0;
    frames_started = 0;
    track_active = 1'b0;
    track_beats = 0;
    track_first_cycle = 0;
    track_case_frame = 0;
    track_bank = 0;
    valid_count = 0;
    valid_head = 0;
    reported_bad = 0;
    reported_room = 0;
    room_discards = 0;
    error_summaries = 0;
    strict_mode = 1'b1;
    check_latency = 1'b0;
    monitor_armed = 1'b0;
    have_beat0 = 1'b0;
    beat0 = '0;
    numbered = 0;
    offset_known = 1'b0;
    ts_offset = 0;
    worst_latency = 0;
    total_dropped = 0;
    total_beyond = 0;
    summaries_seen = 0;
    last_output_cycle = 0;
    reset_low_cycles = 0;
    reset_high_cycles = 0;
    release_cycle = 0;
    core_ready_view = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    burst_left = 0;
    burst_level = 1'b0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data = '0;
    prev_last = 1'b0;
    stop_sender = 1'b0;
    stop_traffic = 1'b0;
    switch_ready = 0;
    case_frames = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    case (test_name)
      "workload":     run_workload();
      "dense24":      run_dense24();
      "gaps":         run_gaps();
      "rows_edge":    run_rows_edge();
      "map_switch": begin
        run_map_switch();
        run_held_switch();
      end
      "ca_shapes":    run_ca_shapes();
      "rings_clip":   run_rings_clip();
      "touch_ring":   run_touch_ring();
      "many_peaks":   run_many_peaks();
      "discards":     run_discards();
      "resets": begin
        run_resets();
        run_reset_read();
      end
      "backpressure": run_backpressure();
      default:        abort($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
