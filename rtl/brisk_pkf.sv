// ----------------------------------------------------------------------
// brisk_pkf.sv: Bragg-peak finder slice, top level
// ----------------------------------------------------------------------

module brisk_pkf #(
  parameter int CA_DEPTH = 5
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Pixel stream
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic [255:0] pix_data,

  // Record stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [12:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets and test
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  pkf_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  pkf_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  // Chains are stitched after placement
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // Byte offset of APB addresses
  logic unused_byte_offset;

  assign unused_byte_offset = ^apb_paddr[1:0];

  // ----------------------------------------------------------------------
  // Configuration and status
  // ----------------------------------------------------------------------

  logic [1:0]  active_bank;
  logic [1:0]  min_patch;
  logic [7:0]  k_clip;
  logic [7:0]  snr;
  logic [3:0]  held_banks;
  logic [3:0]  frame_banks;
  logic [2:0]  frames_in_flight;
  logic        summary_full;
  logic        count_frame;
  logic [1:0]  count_malformed;
  logic        count_no_room;
  logic [4:0]  count_dropped;
  logic [10:0] count_beyond;

  // ----------------------------------------------------------------------
  // APB bridge and registers
  // ----------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;

  logic        map_access_request;
  logic        map_access_write;
  logic [1:0]  map_access_bank;
  logic [5:0]  map_access_row;
  logic [1:0]  map_access_lane;
  logic [31:0] map_access_wdata;
  logic        map_access_done;
  logic        map_access_error;
  logic [31:0] map_access_rdata;

  pkf_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[12:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .core_reset_n      (core_rst_n)
  );

  pkf_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .map_request       (map_access_request),
    .map_write         (map_access_write),
    .map_bank          (map_access_bank),
    .map_row           (map_access_row),
    .map_lane          (map_access_lane),
    .map_wdata         (map_access_wdata),
    .map_done          (map_access_done),
    .map_error         (map_access_error),
    .map_rdata         (map_access_rdata),
    .active_bank       (active_bank),
    .min_patch         (min_patch),
    .k_clip            (k_clip),
    .snr               (snr),
    .held_banks        (held_banks),
    .frame_banks       (frame_banks),
    .frames_in_flight  (frames_in_flight),
    .summary_full      (summary_full),
    .count_frame       (count_frame),
    .count_malformed   (count_malformed),
    .count_no_room     (count_no_room),
    .count_dropped     (count_dropped),
    .count_beyond      (count_beyond)
  );

  // ----------------------------------------------------------------------
  // Pixel input
  // ----------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [7:0]   beat_index;
  logic [255:0] beat_pixels;
  logic         frame_cut;
  logic         frame_misplaced;
  logic         start_malformed;

  pkf_pixel_in u_pixel_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_sol         (pix_sol),
    .pix_data        (pix_data),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_index      (beat_index),
    .beat_pixels     (beat_pixels),
    .frame_cut       (frame_cut),
    .frame_misplaced (frame_misplaced),
    .start_malformed (start_malformed)
  );

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  logic         ingest_write;
  logic         ingest_first;
  logic         ingest_last;
  logic [2:0]   ingest_buffer;
  logic         ingest_half;
  logic [3:0]   ingest_flushed;
  logic [3:0]   clip_flushed;

  logic         limits_start;
  logic         limits_half;
  logic         limits_set;
  logic [7:0]   limits_scale;
  logic         limits_done;

  logic         clip_start;
  logic [2:0]   clip_buffer;
  logic [1:0]   clip_bank;
  logic         clip_half;
  logic         clip_set;
  logic         clip_ready;

  logic         background_start;
  logic         background_half;
  logic         background_set;
  logic [7:0]   background_scale;
  logic         background_done;

  logic         detect_start;
  logic [2:0]   detect_tag;
  logic [2:0]   detect_buffer;
  logic [1:0]   detect_bank;
  logic         detect_set;
  logic [1:0]   detect_min_patch;
  logic         detect_ready;
  logic         detect_reads_done;
  logic [2:0]   detect_reads_done_tag;
  logic         detect_frame_done;
  logic [2:0]   detect_frame_done_tag;
  logic [10:0]  detect_found;
  logic [4:0]   detect_kept;
  logic [10:0]  detect_beyond;

  logic         integrate_start;
  logic [2:0]   integrate_tag;
  logic [2:0]   integrate_buffer;
  logic [7:0]   integrate_frame;
  logic         integrate_peaks_complete;
  logic         integrate_cut;
  logic         integrate_busy;
  logic         integrate_done;
  logic         record_push;
  logic         record_enable;

  logic         queue_flush;
  logic [2:0]   queue_flush_tag;
  logic         peak_push;
  logic         peak_queue_full;
  logic [6:0]   peak_queue_count;

  logic [4:0]   owner_ingest;
  logic [4:0]   owner_clip;
  logic [4:0]   owner_detect;
  logic [4:0]   owner_integrate;

  logic         frame_summary_write;
  logic [2:0]   frame_summary_slot;
  logic [30:0]  frame_summary_head;
  logic [31:0]  frame_summary_tail;
  logic         error_summary_write;
  logic [2:0]   error_summary_slot;
  logic [39:0]  error_summary_head;
  logic [31:0]  error_summary_tail;
  logic         summary_sent;

  pkf_sequencer u_sequencer (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .active_bank              (active_bank),
    .min_patch                (min_patch),
    .k_clip                   (k_clip),
    .snr                      (snr),
    .beat_valid               (beat_valid),
    .beat_first               (beat_first),
    .beat_last                (beat_last),
    .frame_cut                (frame_cut),
    .frame_misplaced          (frame_misplaced),
    .start_malformed          (start_malformed),
    .ingest_write             (ingest_write),
    .ingest_first             (ingest_first),
    .ingest_last              (ingest_last),
    .ingest_buffer            (ingest_buffer),
    .ingest_half              (ingest_half),
    .ingest_flushed           (ingest_flushed),
    .clip_flushed             (clip_flushed),
    .limits_start             (limits_start),
    .limits_half              (limits_half),
    .limits_set               (limits_set),
    .limits_scale             (limits_scale),
    .limits_done              (limits_done),
    .clip_start               (clip_start),
    .clip_buffer              (clip_buffer),
    .clip_bank                (clip_bank),
    .clip_half                (clip_half),
    .clip_set                 (clip_set),
    .clip_ready               (clip_ready),
    .background_start         (background_start),
    .background_half          (background_half),
    .background_set           (background_set),
    .background_scale         (background_scale),
    .background_done          (background_done),
    .detect_start             (detect_start),
    .detect_tag               (detect_tag),
    .detect_buffer            (detect_buffer),
    .detect_bank              (detect_bank),
    .detect_set               (detect_set),
    .detect_min_patch         (detect_min_patch),
    .detect_ready             (detect_ready),
    .detect_reads_done        (detect_reads_done),
    .detect_reads_done_tag    (detect_reads_done_tag),
    .detect_frame_done        (detect_frame_done),
    .detect_frame_done_tag    (detect_frame_done_tag),
    .detect_found             (detect_found),
    .detect_kept              (detect_kept),
    .detect_beyond            (detect_beyond),
    .peak_pushed              (peak_push & !peak_queue_full),
    .queue_count              (peak_queue_count),
    .integrate_start          (integrate_start),
    .integrate_tag            (integrate_tag),
    .integrate_buffer         (integrate_buffer),
    .integrate_frame          (integrate_frame),
    .integrate_peaks_complete (integrate_peaks_complete),
    .integrate_cut            (integrate_cut),
    .integrate_busy           (integrate_busy),
    .integrate_done           (integrate_done),
    .record_push              (record_push),
    .record_enable            (record_enable),
    .queue_flush              (queue_flush),
    .queue_flush_tag          (queue_flush_tag),
    .owner_ingest             (owner_ingest),
    .owner_clip               (owner_clip),
    .owner_detect             (owner_detect),
    .owner_integrate          (owner_integrate),
    .frame_summary_write      (frame_summary_write),
    .frame_summary_slot       (frame_summary_slot),
    .frame_summary_head       (frame_summary_head),
    .frame_summary_tail       (frame_summary_tail),
    .error_summary_write      (error_summary_write),
    .error_summary_slot       (error_summary_slot),
    .error_summary_head       (error_summary_head),
    .error_summary_tail       (error_summary_tail),
    .summary_sent             (summary_sent),
    .frame_banks              (frame_banks),
    .frames_in_flight         (frames_in_flight),
    .summary_full             (summary_full),
    .count_frame              (count_frame),
    .count_malformed          (count_malformed),
    .count_no_room            (count_no_room),
    .count_dropped            (count_dropped),
    .count_beyond             (count_beyond)
  );

  // ----------------------------------------------------------------------
  // Ring map
  // ----------------------------------------------------------------------

  logic         ingest_map_request;
  logic [7:0]   ingest_map_address;
  logic [127:0] ingest_map_data;
  logic         clip_map_request;
  logic [7:0]   clip_map_address;
  logic         clip_map_grant;
  logic         clip_map_valid;
  logic         detect_map_request;
  logic [7:0]   detect_map_address;
  logic         detect_map_grant;
  logic         detect_map_valid;
  logic [127:0] map_data;

  pkf_ring_map u_ring_map (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ingest_request    (ingest_map_request),
    .ingest_address    (ingest_map_address),
    .ingest_data       (ingest_map_data),
    .clip_request      (clip_map_request),
    .clip_address      (clip_map_address),
    .clip_grant        (clip_map_grant),
    .clip_data_valid   (clip_map_valid),
    .detect_request    (detect_map_request),
    .detect_address    (detect_map_address),
    .detect_grant      (detect_map_grant),
    .detect_data_valid (detect_map_valid),
    .map_data          (map_data),
    .access_request    (map_access_request),
    .access_write      (map_access_write),
    .access_bank       (map_access_bank),
    .access_row        (map_access_row),
    .access_lane       (map_access_lane),
    .access_wdata      (map_access_wdata),
    .held_banks        (held_banks),
    .access_done       (map_access_done),
    .access_error      (map_access_error),
    .access_rdata      (map_access_rdata)
  );

  // ----------------------------------------------------------------------
  // Frame store
  // ----------------------------------------------------------------------

  logic         clip_read;
  logic [2:0]   clip_read_buffer;
  logic [7:0]   clip_address;
  logic [255:0] clip_data;
  logic         detect_read;
  logic [2:0]   detect_read_buffer;
  logic [7:0]   detect_address;
  logic [255:0] detect_data;
  logic         integrate_read;
  logic [2:0]   integrate_read_buffer;
  logic [7:0]   integrate_address;
  logic [255:0] integrate_data;

  logic [7:0]   ingest_index_3;
  logic [255:0] ingest_pixels_3;

  pkf_frame_store u_frame_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .owner_ingest      (owner_ingest),
    .owner_clip        (owner_clip),
    .owner_detect      (owner_detect),
    .owner_integrate   (owner_integrate),
    .write_valid       (ingest_write),
    .write_buffer      (ingest_buffer),
    .write_address     (ingest_index_3),
    .write_data        (ingest_pixels_3),
    .clip_read         (clip_read),
    .clip_buffer       (clip_read_buffer),
    .clip_address      (clip_address),
    .clip_data         (clip_data),
    .detect_read       (detect_read),
    .detect_buffer     (detect_read_buffer),
    .detect_address    (detect_address),
    .detect_data       (detect_data),
    .integrate_read    (integrate_read),
    .integrate_buffer  (integrate_read_buffer),
    .integrate_address (integrate_address),
    .integrate_data    (integrate_data)
  );

  // ----------------------------------------------------------------------
  // Ingest path
  // ----------------------------------------------------------------------

  // The row word is read at each row's first beat and arrives three cycles
  // later. The pixels wait in a delay line while the word is decoded.
  logic [1:0]   ingest_map_bank;

  assign ingest_map_request = beat_valid & (beat_index[1:0] == 2'd0);
  assign ingest_map_address = {beat_first ? active_bank : ingest_map_bank, beat_index[7:2]};

  always_ff @(posedge clk) begin
    if (beat_first) begin
      ingest_map_bank <= active_bank;
    end
  end

  // Past the frame store only the low ten bits of a pixel and whether it
  // is at most 1,023 are used.
  logic [159:0] ingest_values_3;
  logic [15:0]  ingest_small_3;
  logic [159:0] clip_values;
  logic [15:0]  clip_small;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ingest_values_3[10 * i +: 10] = ingest_pixels_3[16 * i +: 10];
      ingest_small_3[i]             = (ingest_pixels_3[16 * i + 10 +: 6] == 6'd0);
      clip_values[10 * i +: 10]     = clip_data[16 * i +: 10];
      clip_small[i]                 = (clip_data[16 * i + 10 +: 6] == 6'd0);
    end
  end

  logic         ingest_valid_4;
  logic         ingest_first_4;
  logic         ingest_last_4;
  logic         ingest_half_4;
  logic [1:0]   ingest_word_4;
  logic [159:0] ingest_values_4;
  logic [15:0]  ingest_small_4;
  logic         ingest_valid_5;
  logic         ingest_first_5;
  logic         ingest_last_5;
  logic         ingest_half_5;
  logic [1:0]   ingest_word_5;
  logic [159:0] ingest_values_5;
  logic [15:0]  ingest_small_5;
  logic [79:0]  ingest_ring_5;
  logic [15:0]  ingest_masked_5;
  logic         ingest_valid_6;
  logic         ingest_first_6;
  logic         ingest_last_6;
  logic         ingest_half_6;
  logic [159:0] ingest_values_6;
  logic [15:0]  ingest_small_6;
  logic [79:0]  ingest_ring_6;
  logic [15:0]  ingest_masked_6;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ingest_valid_4 <= 1'b0;
      ingest_valid_5 <= 1'b0;
      ingest_valid_6 <= 1'b0;
    end
    else begin
      ingest_valid_4 <= ingest_write;
      ingest_valid_5 <= ingest_valid_4;
      ingest_valid_6 <= ingest_valid_5;
    end
  end

  always_ff @(posedge clk) begin
    ingest_index_3  <= beat_index;
    ingest_pixels_3 <= beat_pixels;
    ingest_first_4  <= ingest_first;
    ingest_last_4   <= ingest_last;
    ingest_half_4   <= ingest_half;
    ingest_word_4   <= ingest_index_3[1:0];
    ingest_values_4 <= ingest_values_3;
    ingest_small_4  <= ingest_small_3;
    ingest_first_5  <= ingest_first_4;
    ingest_last_5   <= ingest_last_4;
    ingest_half_5   <= ingest_half_4;
    ingest_word_5   <= ingest_word_4;
    ingest_values_5 <= ingest_values_4;
    ingest_small_5  <= ingest_small_4;
    ingest_first_6  <= ingest_first_5;
    ingest_last_6   <= ingest_last_5;
    ingest_half_6   <= ingest_half_5;
    ingest_values_6 <= ingest_values_5;
    ingest_small_6  <= ingest_small_5;
    ingest_ring_6   <= ingest_ring_5;
    ingest_masked_6 <= ingest_masked_5;
  end

  pkf_ring_decode u_ingest_decode (
    .descriptor (ingest_map_data),
    .word       (ingest_word_5),
    .ring       (ingest_ring_5),
    .masked     (ingest_masked_5)
  );

  // ----------------------------------------------------------------------
  // Clip pass
  // ----------------------------------------------------------------------

  // Passes follow each other without a gap. A second pass may be queued
  // while the first is read, and its row words are fetched as soon as
  // slots free up. Row words wait in four slots in row order, and a beat
  // is read only once its row word has arrived.
  logic [1:0]   pass_valid;
  logic [2:0]   pass_buffer [2];
  logic [1:0]   pass_bank [2];
  logic         pass_half [2];
  logic         pass_set [2];
  logic         pass_write;
  logic         request_pass;
  logic         read_pass;
  logic [5:0]   request_row;
  logic [7:0]   read_beat;
  logic [2:0]   rows_requested;
  logic [2:0]   rows_received;
  logic [2:0]   rows_consumed;
  logic [2:0]   rows_read;
  logic [127:0] clip_slot [4];
  logic         clip_issue;
  logic         clip_row_copy;
  logic [2:0]   rows_requested_next;
  logic [2:0]   rows_consumed_next;
  logic         request_pass_next;

  assign clip_ready          = !pass_valid[pass_write];
  assign clip_issue          = pass_valid[read_pass] & (rows_received != rows_read);
  assign rows_requested_next = rows_requested + 3'(clip_map_grant);
  assign rows_consumed_next  = rows_consumed + 3'(clip_row_copy);
  assign request_pass_next   = request_pass ^ (clip_map_grant & (request_row == 6'd63));
  assign clip_map_address    = {pass_bank[request_pass], request_row};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_valid       <= '0;
      pass_write       <= 1'b0;
      request_pass     <= 1'b0;
      read_pass        <= 1'b0;
      request_row      <= '0;
      read_beat        <= '0;
      rows_requested   <= '0;
      rows_received    <= '0;
      rows_consumed    <= '0;
      rows_read        <= '0;
      clip_map_request <= 1'b0;
    end
    else begin
      if (clip_start) begin
        pass_valid[pass_write] <= 1'b1;
        pass_write             <= !pass_write;
      end
      if (clip_issue && (read_beat == 8'd255)) begin
        pass_valid[read_pass] <= 1'b0;
        read_pass             <= !read_pass;
      end
      if (clip_map_grant) begin
        request_row <= request_row + 6'd1;
      end
      if (clip_issue) begin
        read_beat <= read_beat + 8'd1;
      end
      if (clip_issue && (read_beat[1:0] == 2'd3)) begin
        rows_read <= rows_read + 3'd1;
      end
      if (clip_map_valid) begin
        rows_received <= rows_received + 3'd1;
      end
      request_pass     <= request_pass_next;
      rows_requested   <= rows_requested_next;
      rows_consumed    <= rows_consumed_next;
      clip_map_request <= pass_valid[request_pass_next] & ((rows_requested_next - rows_consumed_next) < 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (clip_start) begin
      pass_buffer[pass_write] <= clip_buffer;
      pass_bank[pass_write]   <= clip_bank;
      pass_half[pass_write]   <= clip_half;
      pass_set[pass_write]    <= clip_set;
    end
    if (clip_map_valid) begin
      clip_slot[rows_received[1:0]] <= map_data;
    end
  end

  // Beat pipeline
  logic         clip_read_half;
  logic         clip_read_set;
  logic [2:0]   clip_pipe_valid;
  logic [7:0]   clip_pipe_beat [3];
  logic         clip_pipe_half [3];
  logic         clip_pipe_set [3];
  logic [127:0] clip_row_word;
  logic [79:0]  clip_ring_2;
  logic [15:0]  clip_masked_2;
  logic [79:0]  clip_ring;
  logic [15:0]  clip_masked;
  logic         clip_beat_valid;
  logic [7:0]   clip_beat_index;
  logic         clip_lookup_delay;
  logic         clip_limit_set;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clip_read       <= 1'b0;
      clip_pipe_valid <= '0;
    end
    else begin
      clip_read       <= clip_issue;
      clip_pipe_valid <= {clip_pipe_valid[1:0], clip_read};
    end
  end

  always_ff @(posedge clk) begin
    if (clip_issue) begin
      clip_address     <= read_beat;
      clip_read_buffer <= pass_buffer[read_pass];
      clip_read_half   <= pass_half[read_pass];
      clip_read_set    <= pass_set[read_pass];
    end
    clip_pipe_beat[0] <= clip_address;
    clip_pipe_half[0] <= clip_read_half;
    clip_pipe_set[0]  <= clip_read_set;
    for (int stage = 1; stage < 3; stage++) begin
      clip_pipe_beat[stage] <= clip_pipe_beat[stage-1];
      clip_pipe_half[stage] <= clip_pipe_half[stage-1];
      clip_pipe_set[stage]  <= clip_pipe_set[stage-1];
    end
  end

  // The row word leaves its slot as the row's first beat passes, and each
  // beat's rings are decoded in the cycle before its pixels arrive.
  assign clip_row_copy = clip_pipe_valid[0] & (clip_pipe_beat[0][1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (clip_row_copy) begin
      clip_row_word <= clip_slot[rows_consumed[1:0]];
    end
  end

  pkf_ring_decode u_clip_decode (
    .descriptor (clip_row_word),
    .word       (clip_pipe_beat[1][1:0]),
    .ring       (clip_ring_2),
    .masked     (clip_masked_2)
  );

  always_ff @(posedge clk) begin
    clip_ring   <= clip_ring_2;
    clip_masked <= clip_masked_2;
  end

  assign clip_beat_valid = clip_pipe_valid[2];
  assign clip_beat_index = clip_pipe_beat[2];

  // The clip front looks its limits up one cycle after it takes a beat,
  // so the set follows the beat by one more register.
  always_ff @(posedge clk) begin
    clip_lookup_delay <= clip_pipe_set[2];
  end

  assign clip_limit_set = clip_lookup_delay;

  // ----------------------------------------------------------------------
  // Ring statistics
  // ----------------------------------------------------------------------

  logic [3:0]   ingest_acc_valid;
  logic [19:0]  ingest_acc_ring;
  logic [19:0]  ingest_acc_count;
  logic [55:0]  ingest_acc_sum;
  logic [95:0]  ingest_acc_square;
  logic         ingest_acc_first;
  logic         ingest_acc_last;
  logic         ingest_acc_half;
  logic [19:0]  unused_ingest_limit_ring;

  logic [3:0]   clip_acc_valid;
  logic [19:0]  clip_acc_ring;
  logic [19:0]  clip_acc_count;
  logic [55:0]  clip_acc_sum;
  logic [95:0]  clip_acc_square;
  logic         clip_acc_first;
  logic         clip_acc_last;
  logic         clip_acc_half;
  logic [19:0]  clip_limit_ring;
  logic [39:0]  clip_limit_lo;
  logic [39:0]  clip_limit_hi;

  pkf_stats_front #(.CLIP(1'b0)) u_ingest_front (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (ingest_valid_6),
    .beat_first  (ingest_first_6),
    .beat_last   (ingest_last_6),
    .beat_half   (ingest_half_6),
    .beat_values (ingest_values_6),
    .beat_small  (ingest_small_6),
    .beat_ring   (ingest_ring_6),
    .beat_masked (ingest_masked_6),
    .limit_ring  (unused_ingest_limit_ring),
    .limit_lo    (40'd0),
    .limit_hi    (40'd0),
    .acc_valid   (ingest_acc_valid),
    .acc_ring    (ingest_acc_ring),
    .acc_count   (ingest_acc_count),
    .acc_sum     (ingest_acc_sum),
    .acc_square  (ingest_acc_square),
    .acc_first   (ingest_acc_first),
    .acc_last    (ingest_acc_last),
    .acc_half    (ingest_acc_half)
  );

  pkf_stats_front #(.CLIP(1'b1)) u_clip_front (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (clip_beat_valid),
    .beat_first  (clip_beat_index == 8'd0),
    .beat_last   (clip_beat_index == 8'd255),
    .beat_half   (clip_pipe_half[2]),
    .beat_values (clip_values),
    .beat_small  (clip_small),
    .beat_ring   (clip_ring),
    .beat_masked (clip_masked),
    .limit_ring  (clip_limit_ring),
    .limit_lo    (clip_limit_lo),
    .limit_hi    (clip_limit_hi),
    .acc_valid   (clip_acc_valid),
    .acc_ring    (clip_acc_ring),
    .acc_count   (clip_acc_count),
    .acc_sum     (clip_acc_sum),
    .acc_square  (clip_acc_square),
    .acc_first   (clip_acc_first),
    .acc_last    (clip_acc_last),
    .acc_half    (clip_acc_half)
  );

  logic [3:0]   limits_read;
  logic         limits_read_half;
  logic [11:0]  limits_read_index;
  logic [3:0]   limits_grant;
  logic [3:0]   limits_data_valid;
  logic [255:0] limits_data;
  logic [3:0]   background_read;
  logic         background_read_half;
  logic [11:0]  background_read_index;
  logic [3:0]   background_grant;
  logic [3:0]   background_data_valid;
  logic [255:0] background_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    pkf_ring_bank #(.BANK(b)) u_ring_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .ing_valid      (ingest_acc_valid[b]),
      .ing_first      (ingest_acc_first),
      .ing_last       (ingest_acc_last),
      .ing_half       (ingest_acc_half),
      .ing_ring       (ingest_acc_ring[5 * b +: 5]),
      .ing_count      (ingest_acc_count[5 * b +: 5]),
      .ing_sum        (ingest_acc_sum[14 * b +: 14]),
      .ing_square     (ingest_acc_square[24 * b +: 24]),
      .clp_valid      (clip_acc_valid[b]),
      .clp_first      (clip_acc_first),
      .clp_last       (clip_acc_last),
      .clp_half       (clip_acc_half),
      .clp_ring       (clip_acc_ring[5 * b +: 5]),
      .clp_count      (clip_acc_count[5 * b +: 5]),
      .clp_sum        (clip_acc_sum[14 * b +: 14]),
      .clp_square     (clip_acc_square[24 * b +: 24]),
      .ing_flushed    (ingest_flushed[b]),
      .clp_flushed    (clip_flushed[b]),
      .lim_read       (limits_read[b]),
      .lim_half       (limits_read_half),
      .lim_index      (limits_read_index[3 * b +: 3]),
      .lim_grant      (limits_grant[b]),
      .lim_data_valid (limits_data_valid[b]),
      .lim_data       (limits_data[64 * b +: 64]),
      .bg_read        (background_read[b]),
      .bg_half        (background_read_half),
      .bg_index       (background_read_index[3 * b +: 3]),
      .bg_grant       (background_grant[b]),
      .bg_data_valid  (background_data_valid[b]),
      .bg_data        (background_data[64 * b +: 64])
    );
  end

  // ----------------------------------------------------------------------
  // Finalizers
  // ----------------------------------------------------------------------

  logic         unused_limits_busy;
  logic [63:0]  unused_limits_threshold;
  logic [13:0]  unused_limits_background;
  logic         unused_background_busy;
  logic [39:0]  unused_background_lo;
  logic [39:0]  unused_background_hi;

  logic         threshold_set;
  logic [19:0]  threshold_ring;
  logic [63:0]  threshold_value;
  logic         peak_set;
  logic [4:0]   peak_ring;
  logic [13:0]  peak_background;

  pkf_finalizer #(.BACKGROUND(1'b0)) u_limits (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (limits_start),
    .start_half       (limits_half),
    .start_set        (limits_set),
    .start_scale      (limits_scale),
    .done             (limits_done),
    .busy             (unused_limits_busy),
    .read             (limits_read),
    .read_half        (limits_read_half),
    .read_index       (limits_read_index),
    .grant            (limits_grant),
    .data_valid       (limits_data_valid),
    .data             (limits_data),
    .lookup_set       (clip_limit_set),
    .lookup_ring      (clip_limit_ring),
    .lookup_lo        (clip_limit_lo),
    .lookup_hi        (clip_limit_hi),
    .lookup_threshold (unused_limits_threshold),
    .peak_set         (1'b0),
    .peak_ring        (5'd0),
    .peak_background  (unused_limits_background)
  );

  pkf_finalizer #(.BACKGROUND(1'b1)) u_background (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (background_start),
    .start_half       (background_half),
    .start_set        (background_set),
    .start_scale      (background_scale),
    .done             (background_done),
    .busy             (unused_background_busy),
    .read             (background_read),
    .read_half        (background_read_half),
    .read_index       (background_read_index),
    .grant            (background_grant),
    .data_valid       (background_data_valid),
    .data             (background_data),
    .lookup_set       (threshold_set),
    .lookup_ring      (threshold_ring),
    .lookup_lo        (unused_background_lo),
    .lookup_hi        (unused_background_hi),
    .lookup_threshold (threshold_value),
    .peak_set         (peak_set),
    .peak_ring        (peak_ring),
    .peak_background  (peak_background)
  );

  // ----------------------------------------------------------------------
  // Detection
  // ----------------------------------------------------------------------

  logic [62:0]  peak_push_entry;
  logic         peak_head_valid;
  logic [62:0]  peak_head_entry;
  logic         peak_pop;

  pkf_detect_front #(.CA_DEPTH(CA_DEPTH)) u_detect_front (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (detect_start),
    .start_tag       (detect_tag),
    .start_buffer    (detect_buffer),
    .start_bank      (detect_bank),
    .start_set       (detect_set),
    .start_min_patch (detect_min_patch),
    .ready           (detect_ready),
    .reads_done      (detect_reads_done),
    .reads_done_tag  (detect_reads_done_tag),
    .frame_done      (detect_frame_done),
    .frame_done_tag  (detect_frame_done_tag),
    .frame_found     (detect_found),
    .frame_kept      (detect_kept),
    .frame_beyond    (detect_beyond),
    .buf_read        (detect_read),
    .buf_buffer      (detect_read_buffer),
    .buf_address     (detect_address),
    .buf_data        (detect_data),
    .map_request     (detect_map_request),
    .map_address     (detect_map_address),
    .map_grant       (detect_map_grant),
    .map_data_valid  (detect_map_valid),
    .map_data        (map_data),
    .thr_set         (threshold_set),
    .thr_ring        (threshold_ring),
    .thr_value       (threshold_value),
    .peak_set        (peak_set),
    .peak_ring       (peak_ring),
    .peak_background (peak_background),
    .push            (peak_push),
    .push_entry      (peak_push_entry),
    .queue_full      (peak_queue_full)
  );

  pkf_peak_queue #(.DEPTH(72)) u_peak_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (peak_push),
    .push_entry (peak_push_entry),
    .full       (peak_queue_full),
    .head_valid (peak_head_valid),
    .head_entry (peak_head_entry),
    .pop        (peak_pop),
    .flush      (queue_flush),
    .flush_tag  (queue_flush_tag),
    .count      (peak_queue_count)
  );

  // ----------------------------------------------------------------------
  // Integration and output
  // ----------------------------------------------------------------------

  logic         record_valid;
  logic [125:0] record_data;
  logic         record_ready;
  logic [4:0]   unused_done_sent;
  logic [2:0]   unused_done_tag;

  pkf_integrator u_integrator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (integrate_start),
    .start_tag      (integrate_tag),
    .start_buffer   (integrate_buffer),
    .start_frame    (integrate_frame),
    .peaks_complete (integrate_peaks_complete),
    .cut            (integrate_cut),
    .busy           (integrate_busy),
    .done           (integrate_done),
    .done_sent      (unused_done_sent),
    .done_tag       (unused_done_tag),
    .head_valid     (peak_head_valid),
    .head_entry     (peak_head_entry),
    .pop            (peak_pop),
    .buf_read       (integrate_read),
    .buf_buffer     (integrate_read_buffer),
    .buf_address    (integrate_address),
    .buf_data       (integrate_data),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready)
  );

  pkf_record_out u_record_out (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_ready        (record_ready),
    .record_enable       (record_enable),
    .record_push         (record_push),
    .frame_summary_write (frame_summary_write),
    .frame_summary_slot  (frame_summary_slot),
    .frame_summary_head  (frame_summary_head),
    .frame_summary_tail  (frame_summary_tail),
    .error_summary_write (error_summary_write),
    .error_summary_slot  (error_summary_slot),
    .error_summary_head  (error_summary_head),
    .error_summary_tail  (error_summary_tail),
    .summary_sent        (summary_sent),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready)
  );

endmodule
