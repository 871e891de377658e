// ----------------------------------------------------------------------
// pkf_regs.sv: core registers, counters and APB request execution
// ----------------------------------------------------------------------

module pkf_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request from the APB bridge, held while request is high
  input  logic         request,
  input  logic         request_write,
  input  logic [10:0]  request_address,
  input  logic [31:0]  request_wdata,

  // Acknowledge, held while acknowledge is high
  output logic         acknowledge,
  output logic         acknowledge_error,
  output logic [31:0]  acknowledge_rdata,

  // Ring map access
  output logic         map_request,
  output logic         map_write,
  output logic [1:0]   map_bank,
  output logic [5:0]   map_row,
  output logic [1:0]   map_lane,
  output logic [31:0]  map_wdata,
  input  logic         map_done,
  input  logic         map_error,
  input  logic [31:0]  map_rdata,

  // Configuration
  output logic [1:0]   active_bank,
  output logic [1:0]   min_patch,
  output logic [7:0]   k_clip,
  output logic [7:0]   snr,
  output logic [3:0]   held_banks,

  // Status and counters
  input  logic [3:0]   frame_banks,
  input  logic [2:0]   frames_in_flight,
  input  logic         summary_full,
  input  logic         count_frame,
  input  logic [1:0]   count_malformed,
  input  logic         count_no_room,
  input  logic [4:0]   count_dropped,
  input  logic [10:0]  count_beyond
);

  localparam logic [31:0] IDENTITY = 32'h504B_0100;

  localparam logic [2:0] ADDRESS_ID          = 3'd0;
  localparam logic [2:0] ADDRESS_CTRL        = 3'd1;
  localparam logic [2:0] ADDRESS_K_CLIP      = 3'd2;
  localparam logic [2:0] ADDRESS_SNR         = 3'd3;
  localparam logic [2:0] ADDRESS_STATUS      = 3'd4;
  localparam logic [2:0] ADDRESS_FRAME_COUNT = 3'd5;
  localparam logic [2:0] ADDRESS_DISCARDS    = 3'd6;
  localparam logic [2:0] ADDRESS_DROPS       = 3'd7;

  // ----------------------------------------------------------------------
  // Request handshake
  // ----------------------------------------------------------------------

  logic request_seen;
  logic request_low_seen;

  pkf_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MAP_WAIT
  } access_state_t;

  access_state_t access_state;
  logic          access_start;
  logic          access_refuse;

  // After a core reset a request already high is refused, since it was
  // raised before the reset and may have been executed. The refusal waits
  // 40 cycles (36 ns) after the reset, longer than the three pclk periods
  // in which the bridge can still take an acknowledge that the reset cut,
  // so that the acknowledge values do not change while the bridge's copy
  // of the acknowledge can be high.
  logic [5:0] refuse_wait;
  logic       refuse_ready;

  assign refuse_ready  = (refuse_wait == 6'd40);
  assign access_start  = (access_state == IDLE) & request_seen & !acknowledge & request_low_seen;
  assign access_refuse = (access_state == IDLE) & request_seen & !acknowledge & !request_low_seen & refuse_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_wait <= '0;
    end
    else if (!refuse_ready) begin
      refuse_wait <= refuse_wait + 6'd1;
    end
  end

  logic        command_write;
  logic [10:0] command_address;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    if (access_start) begin
      command_write   <= request_write;
      command_address <= request_address;
      command_wdata   <= request_wdata;
    end
  end

  // ----------------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------------

  logic       command_map;
  logic       command_register;
  logic [2:0] command_index;
  logic       command_read_only;
  logic       command_error;
  logic       config_write;

  assign command_map       = command_address[10];
  assign command_register  = !command_address[10] & (command_address[9:3] == 7'd0);
  assign command_index     = command_address[2:0];
  assign command_read_only = (command_index == ADDRESS_ID) | (command_index >= ADDRESS_STATUS);
  assign command_error     = !command_map & (!command_register | (command_write & command_read_only));
  assign config_write      = (access_state == EXECUTE) & command_register & command_write & !command_read_only;

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  // The gate opens on a copy of the core reset registered beside it, to
  // keep the reset tree out of the enable path. The registers take their
  // reset from either, which holds them in reset one cycle after the core
  // with the gate open. Without that extra reset the open cycle would apply
  // the last command again, because only the gate qualifies the write.
  logic config_clk;
  logic local_reset_n;
  logic config_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  assign config_reset_n = rst_n & local_reset_n;

  pkf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | !local_reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!config_reset_n) begin
      active_bank <= 2'd0;
      min_patch   <= 2'd1;
      k_clip      <= 8'h30;
      snr         <= 8'h50;
    end
    else begin
      if (command_index == ADDRESS_CTRL) begin
        active_bank <= command_wdata[1:0];
        min_patch   <= command_wdata[9:8];
      end
      if (command_index == ADDRESS_K_CLIP) begin
        k_clip <= command_wdata[7:0];
      end
      if (command_index == ADDRESS_SNR) begin
        snr <= command_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_banks <= 4'b0001;
    end
    else begin
      held_banks <= frame_banks | (4'b0001 << active_bank);
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  logic [31:0] frame_count;
  logic [15:0] malformed_total;
  logic [15:0] no_room_total;
  logic [15:0] dropped_total;
  logic [15:0] beyond_total;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [10:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count     <= '0;
      malformed_total <= '0;
      no_room_total   <= '0;
      dropped_total   <= '0;
      beyond_total    <= '0;
    end
    else begin
      frame_count     <= frame_count + 32'(count_frame);
      malformed_total <= saturate_add(malformed_total, 11'(count_malformed));
      no_room_total   <= saturate_add(no_room_total, 11'(count_no_room));
      dropped_total   <= saturate_add(dropped_total, 11'(count_dropped));
      beyond_total    <= saturate_add(beyond_total, count_beyond);
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] register_rdata;

  always_comb begin
    case (command_index)
      ADDRESS_ID:          register_rdata = IDENTITY;
      ADDRESS_CTRL:        register_rdata = {22'd0, min_patch, 6'd0, active_bank};
      ADDRESS_K_CLIP:      register_rdata = {24'd0, k_clip};
      ADDRESS_SNR:         register_rdata = {24'd0, snr};
      ADDRESS_STATUS:      register_rdata = {23'd0, summary_full, 1'b0, frames_in_flight, held_banks};
      ADDRESS_FRAME_COUNT: register_rdata = frame_count;
      ADDRESS_DISCARDS:    register_rdata = {no_room_total, malformed_total};
      ADDRESS_DROPS:       register_rdata = {beyond_total, dropped_total};
    endcase
  end

  // ----------------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------------

  // The acknowledge values are loaded only at the edge that raises the
  // acknowledge, and a core reset leaves them as they are: the bridge takes
  // them while its copy of the acknowledge is high, which can outlast the
  // acknowledge itself by three pclk periods.
  logic        acknowledge_load;
  logic        acknowledge_error_next;
  logic [31:0] acknowledge_rdata_next;

  always_comb begin
    acknowledge_load       = 1'b0;
    acknowledge_error_next = 1'b1;
    acknowledge_rdata_next = '0;
    case (access_state)
      IDLE: begin
        acknowledge_load = access_refuse;
      end
      EXECUTE: begin
        acknowledge_load       = !command_map;
        acknowledge_error_next = command_error;
        acknowledge_rdata_next = (command_error || command_write) ? 32'd0 : register_rdata;
      end
      default: begin
        acknowledge_load       = map_done;
        acknowledge_error_next = map_error;
        acknowledge_rdata_next = (map_error || command_write) ? 32'd0 : map_rdata;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state      <= IDLE;
      request_low_seen  <= 1'b0;
      acknowledge       <= 1'b0;
      map_request       <= 1'b0;
    end
    else begin
      map_request <= 1'b0;
      if (!request_seen) begin
        request_low_seen <= 1'b1;
      end
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
      if (acknowledge_load) begin
        acknowledge <= 1'b1;
      end
      case (access_state)
        IDLE: begin
          if (access_start) begin
            access_state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (command_map) begin
            map_request  <= 1'b1;
            access_state <= MAP_WAIT;
          end
          else begin
            access_state <= IDLE;
          end
        end
        default: begin
          if (map_done) begin
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && acknowledge_load) begin
      acknowledge_error <= acknowledge_error_next;
      acknowledge_rdata <= acknowledge_rdata_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((access_state == EXECUTE) && command_map) begin
      map_write <= command_write;
      map_bank  <= command_address[9:8];
      map_row   <= command_address[7:2];
      map_lane  <= command_address[1:0];
      map_wdata <= command_wdata;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The extra reset cycle of the configuration finds no write
  always_ff @(posedge clk) begin
    if (rst_n && !local_reset_n) begin
      assert (!config_write);
    end
  end

endmodule
