// Register file

module pcon_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_wr_valid,
  input  logic [15:0] cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  input  logic        cfg_rd_valid,
  input  logic [15:0] cfg_rd_addr,
  input  logic        event_header_error,
  input  logic        event_malformed,
  input  logic        event_fifo_overflow,

  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  output logic        reg_video_enable,
  output logic        reg_audio_enable,
  output logic [3:0]  reg_frl_rate,
  output logic        reg_frl_four_lanes,
  output logic [11:0] reg_fill_target,
  output logic [19:0] reg_audio_n,
  output logic [4:0]  reg_audio_window,
  output logic        config_written,

  input  logic        status_stream_active,
  input  logic [11:0] status_fill_level,
  input  logic [19:0] status_audio_cts,
  input  logic [3:0]  status_frl_rate,
  input  logic        status_frl_four_lanes,
  input  logic        event_underflow,
  input  logic        event_audio_overflow,
  input  logic        event_line_overflow
);

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_FRL_CONFIG    = 16'h0008;
  localparam logic [15:0] ADDR_FILL_TARGET   = 16'h000C;
  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_HEADER_ERRORS = 16'h0014;
  localparam logic [15:0] ADDR_MALFORMED     = 16'h0018;
  localparam logic [15:0] ADDR_FILL_LEVEL    = 16'h001C;
  localparam logic [15:0] ADDR_AUDIO_N       = 16'h0020;
  localparam logic [15:0] ADDR_AUDIO_CTS     = 16'h0024;
  localparam logic [15:0] ADDR_AUDIO_WINDOW  = 16'h0028;
  localparam logic [15:0] ADDR_SCRATCH       = 16'h002C;
  localparam logic [15:0] ADDR_FRL_ACTIVE    = 16'h0030;

  localparam logic [31:0] BLOCK_ID = 32'h5043_4F4E;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Decode the write
  logic write_control;
  logic write_frl_config;
  logic write_fill_target;
  logic write_status;
  logic write_header_errors;
  logic write_malformed;
  logic write_audio_n;
  logic write_audio_window;
  logic write_scratch;
  logic rate_supported;
  logic window_supported;

  logic fill_supported;
  logic [15:0] write_address;
  logic [15:0] read_address;

  // Ignore the byte-offset bits of the address
  assign write_address = {cfg_wr_addr[15:2], 2'b00};
  assign read_address = {cfg_rd_addr[15:2], 2'b00};

  assign fill_supported = (cfg_wr_data[11:0] >= 12'd16) && (cfg_wr_data[11:0] <= 12'd1984);
  assign rate_supported = (cfg_wr_data[3:0] == 4'd3) || (cfg_wr_data[3:0] == 4'd6) || (cfg_wr_data[3:0] == 4'd8)
                          || (cfg_wr_data[3:0] == 4'd10) || (cfg_wr_data[3:0] == 4'd12);
  assign window_supported = (cfg_wr_data[4:0] >= 5'd10) && (cfg_wr_data[4:0] <= 5'd20);

  assign write_control       = cfg_wr_valid && (write_address == ADDR_CONTROL);
  assign write_frl_config    = cfg_wr_valid && (write_address == ADDR_FRL_CONFIG) && rate_supported;
  assign write_fill_target   = cfg_wr_valid && (write_address == ADDR_FILL_TARGET) && fill_supported;
  assign write_status        = cfg_wr_valid && (write_address == ADDR_STATUS);
  assign write_header_errors = cfg_wr_valid && (write_address == ADDR_HEADER_ERRORS);
  assign write_malformed     = cfg_wr_valid && (write_address == ADDR_MALFORMED);
  assign write_audio_n       = cfg_wr_valid && (write_address == ADDR_AUDIO_N);
  assign write_audio_window  = cfg_wr_valid && (write_address == ADDR_AUDIO_WINDOW) && window_supported;
  assign write_scratch       = cfg_wr_valid && (write_address == ADDR_SCRATCH);

  // Hold the configuration registers
  logic [1:0]  control_q;
  logic [3:0]  frl_rate_q;
  logic        frl_four_lanes_q;
  logic [11:0] fill_target_q;
  logic [19:0] audio_n_q;
  logic [4:0]  audio_window_q;
  logic [31:0] scratch_q;
  logic        config_written_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      control_q        <= 2'b11;
      frl_rate_q       <= 4'd12;
      frl_four_lanes_q <= 1'b1;
      fill_target_q    <= 12'h400;
      audio_n_q        <= 20'h01800;
      audio_window_q   <= 5'd20;
      scratch_q        <= 32'd0;
      config_written_q <= 1'b0;
    end else begin
      if (write_control) begin
        control_q <= cfg_wr_data[1:0];
      end
      if (write_frl_config) begin
        frl_rate_q       <= cfg_wr_data[3:0];
        frl_four_lanes_q <= cfg_wr_data[4];
      end
      if (write_fill_target) begin
        fill_target_q <= cfg_wr_data[11:0];
      end
      if (write_audio_n) begin
        audio_n_q <= cfg_wr_data[19:0];
      end
      if (write_audio_window) begin
        audio_window_q <= cfg_wr_data[4:0];
      end
      if (write_scratch) begin
        scratch_q <= cfg_wr_data;
      end
      config_written_q <= write_control || write_frl_config || write_fill_target || write_audio_n
                          || write_audio_window;
    end
  end

  assign reg_video_enable   = control_q[0];
  assign reg_audio_enable   = control_q[1];
  assign reg_frl_rate       = frl_rate_q;
  assign reg_frl_four_lanes = frl_four_lanes_q;
  assign reg_fill_target    = fill_target_q;
  assign reg_audio_n        = audio_n_q;
  assign reg_audio_window   = audio_window_q;
  assign config_written     = config_written_q;

  // Queue the responses
  logic        response_valid_q;
  logic [31:0] response_data_q;
  logic [31:0] queue_q [3];
  logic [1:0]  queue_count_q;
  logic        take;
  logic        response_free;
  logic        queue_full;
  logic        read_accept;
  logic        read_drop;
  logic [31:0] read_data;

  assign take          = cfg_rsp_valid && cfg_rsp_ready;
  assign response_free = !response_valid_q || take;
  assign queue_full    = response_valid_q && (queue_count_q == 2'd3);
  assign read_accept   = cfg_rd_valid && !queue_full;
  assign read_drop     = cfg_rd_valid && queue_full;

  // Step the queue with the unregistered ready
  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_valid_q <= 1'b0;
      queue_count_q    <= 2'd0;
      response_data_q  <= 32'd0;
    end else if (response_free) begin
      if (queue_count_q != 2'd0) begin
        response_valid_q <= 1'b1;
        response_data_q  <= queue_q[0];
        queue_q[0]       <= queue_q[1];
        queue_q[1]       <= queue_q[2];
        if (read_accept) begin
          queue_q[queue_count_q - 2'd1] <= read_data;
        end else begin
          queue_count_q <= queue_count_q - 2'd1;
        end
      end else begin
        response_valid_q <= read_accept;
        if (read_accept) begin
          response_data_q <= read_data;
        end
      end
    end else if (read_accept) begin
      queue_q[queue_count_q] <= read_data;
      queue_count_q          <= queue_count_q + 2'd1;
    end
  end

  // Stop offering at once when the domain enters reset
  assign cfg_rsp_valid = response_valid_q && rst_n;
  assign cfg_rsp_data  = response_data_q;

  // Keep the sticky status bits, the hardware set wins over a clear
  logic [7:1] sticky_q;
  logic [7:1] sticky_set;
  logic [7:1] sticky_clear;

  assign sticky_set   = {event_line_overflow, event_audio_overflow, event_underflow, event_fifo_overflow,
                         event_malformed, event_header_error, read_drop};
  assign sticky_clear = write_status ? cfg_wr_data[7:1] : 7'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sticky_q <= 7'd0;
    end else if (write_status || sticky_set != 7'd0) begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // Count errors, the increment of a clearing cycle survives
  logic [15:0] header_errors_q;
  logic [15:0] malformed_q;
  logic [15:0] header_errors_base;
  logic [15:0] malformed_base;

  assign header_errors_base = write_header_errors ? 16'd0 : header_errors_q;
  assign malformed_base     = write_malformed ? 16'd0 : malformed_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      header_errors_q <= 16'd0;
      malformed_q     <= 16'd0;
    end else begin
      if (write_header_errors || event_header_error) begin
        header_errors_q <= header_errors_base;
        if (event_header_error && header_errors_base != 16'hFFFF) begin
          header_errors_q <= header_errors_base + 16'd1;
        end
      end
      if (write_malformed || event_malformed) begin
        malformed_q <= malformed_base;
        if (event_malformed && malformed_base != 16'hFFFF) begin
          malformed_q <= malformed_base + 16'd1;
        end
      end
    end
  end

  // Read the register as it is in this cycle
  always_comb begin
    case (read_address)
      ADDR_ID:            read_data = BLOCK_ID;
      ADDR_CONTROL:       read_data = {30'd0, control_q};
      ADDR_FRL_CONFIG:    read_data = {27'd0, frl_four_lanes_q, frl_rate_q};
      ADDR_FILL_TARGET:   read_data = {20'd0, fill_target_q};
      ADDR_STATUS:        read_data = {24'd0, sticky_q, status_stream_active};
      ADDR_HEADER_ERRORS: read_data = {16'd0, header_errors_q};
      ADDR_MALFORMED:     read_data = {16'd0, malformed_q};
      ADDR_FILL_LEVEL:    read_data = {20'd0, status_fill_level};
      ADDR_AUDIO_N:       read_data = {12'd0, audio_n_q};
      ADDR_AUDIO_CTS:     read_data = {12'd0, status_audio_cts};
      ADDR_AUDIO_WINDOW:  read_data = {27'd0, audio_window_q};
      ADDR_SCRATCH:       read_data = scratch_q;
      ADDR_FRL_ACTIVE:    read_data = {27'd0, status_frl_four_lanes, status_frl_rate};
      default:            read_data = 32'd0;
    endcase
  end

endmodule
