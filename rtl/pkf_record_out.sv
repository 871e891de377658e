// ----------------------------------------------------------------------
// pkf_record_out.sv: record FIFO, summary queue and AXI4-Stream output
// ----------------------------------------------------------------------

module pkf_record_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records from the integrator
  input  logic         record_valid,
  input  logic [125:0] record_data,
  output logic         record_ready,
  input  logic         record_enable,
  output logic         record_push,

  // Summary entries, written into their reserved slots
  input  logic         frame_summary_write,
  input  logic [2:0]   frame_summary_slot,
  input  logic [30:0]  frame_summary_head,
  input  logic [31:0]  frame_summary_tail,
  input  logic         error_summary_write,
  input  logic [2:0]   error_summary_slot,
  input  logic [39:0]  error_summary_head,
  input  logic [31:0]  error_summary_tail,
  output logic         summary_sent,

  // AXI4-Stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  localparam int RECORDS = 8;
  localparam int SLOTS   = 8;

  // Beat 0 gets its marker bits 63:62 here and no register stores them,
  // because synthesis replaces constant register bits by tie cells.
  localparam logic [1:0] RECORD_MARKER  = 2'b10;
  localparam logic [1:0] SUMMARY_MARKER = 2'b11;
  localparam logic [1:0] ERROR_MARKER   = 2'b01;

  // ----------------------------------------------------------------------
  // Record FIFO
  // ----------------------------------------------------------------------

  logic [125:0] record_memory [RECORDS];
  logic [3:0]   record_write_pointer;
  logic [3:0]   record_read_pointer;
  logic         record_full;
  logic         record_empty;
  logic         record_pop;

  assign record_full  = (record_write_pointer[2:0] == record_read_pointer[2:0]) & (record_write_pointer[3] != record_read_pointer[3]);
  assign record_empty = (record_write_pointer == record_read_pointer);
  assign record_ready = !record_full;
  assign record_push  = record_valid & record_enable & !record_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_pointer <= '0;
      record_read_pointer  <= '0;
    end
    else begin
      if (record_push) begin
        record_write_pointer <= record_write_pointer + 4'd1;
      end
      if (record_pop) begin
        record_read_pointer <= record_read_pointer + 4'd1;
      end
    end
  end

  // Each record entry has its own clock gate, so its bits need no enable mux
  for (genvar e = 0; e < RECORDS; e++) begin : g_record
    logic         entry_clk;
    logic [125:0] entry;

    pkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_push & (record_write_pointer[2:0] == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= record_data;
    end

    assign record_memory[e] = entry;
  end

  // ----------------------------------------------------------------------
  // Summary queue
  // ----------------------------------------------------------------------

  // A frame summary leaves only after every record pushed before it was
  // written. The record write pointer of that moment is kept as its mark.
  // An error summary follows the previous frame summary at once.
  logic [39:0] summary_head [SLOTS];
  logic [31:0] summary_tail [SLOTS];
  logic [3:0]  summary_mark [SLOTS];
  logic        summary_filled [SLOTS];
  logic        summary_error [SLOTS];
  logic [2:0]  summary_pointer;
  logic        summary_take;
  logic        summary_ready;
  logic [3:0]  record_mark;

  assign record_mark   = record_write_pointer + 4'(record_push);
  assign summary_ready = summary_filled[summary_pointer] & (summary_error[summary_pointer] | (summary_mark[summary_pointer] == record_read_pointer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        summary_filled[s] <= 1'b0;
      end
      summary_pointer <= '0;
    end
    else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((frame_summary_write && (frame_summary_slot == 3'(s))) || (error_summary_write && (error_summary_slot == 3'(s)))) begin
          summary_filled[s] <= 1'b1;
        end
        else if (summary_take && (summary_pointer == 3'(s))) begin
          summary_filled[s] <= 1'b0;
        end
      end
      if (summary_take) begin
        summary_pointer <= summary_pointer + 3'd1;
      end
    end
  end

  // Slots are clock gated like the record entries. An error summary's slot
  // also takes the mark, which nothing reads for it.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic        frame_hit;
    logic        error_hit;
    logic [39:0] slot_head;
    logic [31:0] slot_tail;
    logic [3:0]  slot_mark;
    logic        slot_error;

    assign frame_hit = frame_summary_write & (frame_summary_slot == 3'(s));
    assign error_hit = error_summary_write & (error_summary_slot == 3'(s));

    pkf_clock_gate u_gate (
      .clk       (clk),
      .enable    (frame_hit | error_hit),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_head  <= error_hit ? error_summary_head : {frame_summary_head, 9'd0};
      slot_tail  <= error_hit ? error_summary_tail : frame_summary_tail;
      slot_mark  <= record_mark;
      slot_error <= error_hit;
    end

    assign summary_head[s]  = slot_head;
    assign summary_tail[s]  = slot_tail;
    assign summary_mark[s]  = slot_mark;
    assign summary_error[s] = slot_error;
  end

  // ----------------------------------------------------------------------
  // Beat selection
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    ITEM_START,
    RECORD_SECOND,
    SUMMARY_SECOND
  } beat_phase_t;

  beat_phase_t  phase;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_free;
  logic         skid_valid;
  logic [125:0] record_head;
  logic [1:0]   summary_marker;

  assign record_head    = record_memory[record_read_pointer[2:0]];
  assign summary_marker = summary_error[summary_pointer] ? ERROR_MARKER : SUMMARY_MARKER;
  assign beat_free      = !beat_valid | !skid_valid;
  assign record_pop     = beat_free & (phase == RECORD_SECOND);
  assign summary_take   = beat_free & (phase == SUMMARY_SECOND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= ITEM_START;
      beat_valid <= 1'b0;
    end
    else if (beat_free) begin
      case (phase)
        RECORD_SECOND: begin
          beat_valid <= 1'b1;
          phase      <= ITEM_START;
        end
        SUMMARY_SECOND: begin
          beat_valid <= 1'b1;
          phase      <= ITEM_START;
        end
        default: begin
          beat_valid <= summary_ready | !record_empty;
          if (summary_ready) begin
            phase <= SUMMARY_SECOND;
          end
          else if (!record_empty) begin
            phase <= RECORD_SECOND;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      case (phase)
        RECORD_SECOND: begin
          beat_data <= record_head[125:62];
          beat_last <= 1'b0;
        end
        SUMMARY_SECOND: begin
          beat_data <= {summary_tail[summary_pointer], 32'd0};
          beat_last <= 1'b1;
        end
        default: begin
          beat_data <= summary_ready ? {summary_marker, summary_head[summary_pointer], 22'd0}
                                     : {RECORD_MARKER, record_head[61:0]};
          beat_last <= 1'b0;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Output registers with skid
  // ----------------------------------------------------------------------

  // m_axis_tready only enables the output registers. The skid register
  // follows the beat stage while it is empty, and the beat stage sees only
  // registered state, so the port keeps its input budget.
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_load;
  logic        beat_take;

  assign output_load = !m_axis_tvalid | m_axis_tready;
  assign beat_take   = beat_valid & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end
    else if (output_load) begin
      m_axis_tvalid <= skid_valid | beat_take;
      skid_valid    <= 1'b0;
    end
    else if (beat_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= skid_valid ? skid_data : beat_data;
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_sent <= 1'b0;
    end
    else begin
      summary_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
