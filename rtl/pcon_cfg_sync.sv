// Configuration crossing

module pcon_cfg_sync (
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        core_in_reset_link,

  input  logic        reg_video_enable,
  input  logic        reg_audio_enable,
  input  logic [3:0]  reg_frl_rate,
  input  logic        reg_frl_four_lanes,
  input  logic [11:0] reg_fill_target,
  input  logic [19:0] reg_audio_n,
  input  logic [4:0]  reg_audio_window,
  input  logic        config_written,

  output logic        status_stream_active,
  output logic [11:0] status_fill_level,
  output logic [19:0] status_audio_cts,
  output logic [3:0]  status_frl_rate,
  output logic        status_frl_four_lanes,
  output logic        event_underflow,
  output logic        event_audio_overflow,
  output logic        event_line_overflow,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        link_in_reset_core,

  output logic        core_video_enable,
  output logic        core_audio_enable,
  output logic [3:0]  core_frl_rate,
  output logic        core_frl_four_lanes,
  output logic [11:0] core_fill_target,
  output logic [19:0] core_audio_n,
  output logic [4:0]  core_audio_window,
  output logic        core_config_valid,

  input  logic        stream_active,
  input  logic [11:0] fill_level,
  input  logic [19:0] audio_cts,
  input  logic        underflow_event,
  input  logic        audio_overflow_event,
  input  logic        line_overflow_event
);

  // Register reset values as one vector
  localparam logic [43:0] CONFIG_RESET = {1'b1, 1'b1, 4'd12, 1'b1, 12'h400, 20'h01800, 5'd20};

  logic link_reset_q;
  logic core_reset_q;

  always_ff @(posedge clk_link) begin
    link_reset_q <= ~link_rst_n;
  end

  always_ff @(posedge clk_core) begin
    core_reset_q <= ~core_rst_n;
  end

  // Link side of the configuration copy
  logic [43:0] config_value;
  logic [43:0] config_hold_q;
  logic        config_request_q;
  logic        config_dirty_q;
  logic        config_ack_sync;
  logic        config_need_sync;
  logic        config_launch;

  logic        config_ack_q;
  logic        config_need_q;
  logic        config_request_sync;

  assign config_value = {reg_video_enable, reg_audio_enable, reg_frl_rate, reg_frl_four_lanes, reg_fill_target,
                         reg_audio_n, reg_audio_window};

  pcon_sync u_sync_config_ack (
    .clk (clk_link),
    .d   (config_ack_q),
    .q   (config_ack_sync)
  );

  pcon_sync u_sync_config_need (
    .clk (clk_link),
    .d   (config_need_q),
    .q   (config_need_sync)
  );

  assign config_launch = (config_dirty_q || config_need_sync) && (config_request_q == config_ack_sync)
                         && !core_in_reset_link;

  // Mark the set dirty on a write, and keep it dirty if a write meets the launch
  always_ff @(posedge clk_link) begin
    if (link_reset_q) begin
      config_dirty_q <= 1'b0;
    end else if (config_written) begin
      config_dirty_q <= 1'b1;
    end else if (config_launch) begin
      config_dirty_q <= 1'b0;
    end
  end

  // Launch a copy, and forget an outstanding one while the core domain is in reset
  always_ff @(posedge clk_link) begin
    if (link_reset_q || core_in_reset_link) begin
      config_request_q <= 1'b0;
    end else if (config_launch) begin
      config_request_q <= ~config_request_q;
    end
  end

  // The holding register has no reset, so a link reset can never hand reset values to the core.
  always_ff @(posedge clk_link) begin
    if (config_launch) begin
      config_hold_q <= config_value;
    end
  end

  // Core side of the configuration copy
  logic [43:0] shadow_q;
  logic        config_valid_q;

  pcon_sync u_sync_config_request (
    .clk (clk_core),
    .d   (config_request_q),
    .q   (config_request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset_q) begin
      shadow_q       <= CONFIG_RESET;
      config_valid_q <= 1'b0;
      config_ack_q   <= 1'b0;
    end else if (link_in_reset_core) begin
      config_ack_q <= 1'b0;
    end else if (config_request_sync != config_ack_q) begin
      shadow_q       <= config_hold_q;
      config_valid_q <= 1'b1;
      config_ack_q   <= config_request_sync;
    end
  end

  // Ask for every value again until a copy has arrived
  always_ff @(posedge clk_core) begin
    config_need_q <= core_reset_q || !config_valid_q;
  end

  assign core_video_enable   = shadow_q[43];
  assign core_audio_enable   = shadow_q[42];
  assign core_frl_rate       = shadow_q[41:38];
  assign core_frl_four_lanes = shadow_q[37];
  assign core_fill_target    = shadow_q[36:25];
  assign core_audio_n        = shadow_q[24:5];
  assign core_audio_window   = shadow_q[4:0];
  assign core_config_valid   = config_valid_q;

  // Core side of the status copy
  logic [37:0] status_value;
  logic [40:0] status_hold_q;
  logic        status_request_q;
  logic        status_ack_sync;
  logic        status_resend_q;
  logic        underflow_seen_q;
  logic        overflow_seen_q;
  logic        line_lost_seen_q;
  logic        status_launch;

  logic        status_ack_q;
  logic        status_request_sync;

  assign status_value = {core_frl_four_lanes, core_frl_rate, stream_active, fill_level, audio_cts};

  pcon_sync u_sync_status_ack (
    .clk (clk_core),
    .d   (status_ack_q),
    .q   (status_ack_sync)
  );

  // Send when the status changed or an event is waiting
  assign status_launch = (status_request_q == status_ack_sync) && !core_reset_q && !link_in_reset_core
                         && (status_resend_q || underflow_seen_q || overflow_seen_q || line_lost_seen_q
                             || (status_value != status_hold_q[37:0]));

  always_ff @(posedge clk_core) begin
    if (core_reset_q) begin
      status_request_q <= 1'b0;
      status_resend_q  <= 1'b1;
      underflow_seen_q <= 1'b0;
      overflow_seen_q  <= 1'b0;
      line_lost_seen_q <= 1'b0;
    end else begin
      if (link_in_reset_core) begin
        status_request_q <= 1'b0;
        status_resend_q  <= 1'b1;
      end else if (status_launch) begin
        status_request_q <= ~status_request_q;
        status_resend_q  <= 1'b0;
      end
      if (underflow_event) begin
        underflow_seen_q <= 1'b1;
      end else if (status_launch) begin
        underflow_seen_q <= 1'b0;
      end
      if (audio_overflow_event) begin
        overflow_seen_q <= 1'b1;
      end else if (status_launch) begin
        overflow_seen_q <= 1'b0;
      end
      if (line_overflow_event) begin
        line_lost_seen_q <= 1'b1;
      end else if (status_launch) begin
        line_lost_seen_q <= 1'b0;
      end
    end
  end

  // The holding register has no reset, so a copy still crossing when the core is reset arrives whole.
  always_ff @(posedge clk_core) begin
    if (status_launch) begin
      status_hold_q <= {line_lost_seen_q, underflow_seen_q, overflow_seen_q, status_value};
    end
  end

  // Link side of the status copy
  logic        stream_active_q;
  logic [11:0] fill_level_q;
  logic [19:0] audio_cts_q;
  logic [3:0]  frl_rate_q;
  logic        frl_four_lanes_q;
  logic        event_underflow_q;
  logic        event_audio_overflow_q;
  logic        event_line_overflow_q;
  logic        status_arrived;

  pcon_sync u_sync_status_request (
    .clk (clk_link),
    .d   (status_request_q),
    .q   (status_request_sync)
  );

  assign status_arrived = (status_request_sync != status_ack_q) && !core_in_reset_link;

  always_ff @(posedge clk_link) begin
    if (link_reset_q) begin
      status_ack_q           <= 1'b0;
      stream_active_q        <= 1'b0;
      fill_level_q           <= 12'd0;
      audio_cts_q            <= 20'd0;
      frl_rate_q             <= 4'd0;
      frl_four_lanes_q       <= 1'b0;
      event_underflow_q      <= 1'b0;
      event_audio_overflow_q <= 1'b0;
      event_line_overflow_q  <= 1'b0;
    end else begin
      event_underflow_q      <= 1'b0;
      event_audio_overflow_q <= 1'b0;
      event_line_overflow_q  <= 1'b0;
      if (core_in_reset_link) begin
        status_ack_q <= 1'b0;
      end else if (status_arrived) begin
        status_ack_q           <= status_request_sync;
        stream_active_q        <= status_hold_q[32];
        fill_level_q           <= status_hold_q[31:20];
        audio_cts_q            <= status_hold_q[19:0];
        frl_rate_q             <= status_hold_q[36:33];
        frl_four_lanes_q       <= status_hold_q[37];
        event_underflow_q      <= status_hold_q[39];
        event_audio_overflow_q <= status_hold_q[38];
        event_line_overflow_q  <= status_hold_q[40];
      end
    end
  end

  assign status_stream_active = stream_active_q;
  assign status_fill_level    = fill_level_q;
  assign status_audio_cts     = audio_cts_q;
  assign status_frl_rate      = frl_rate_q;
  assign status_frl_four_lanes = frl_four_lanes_q;
  assign event_underflow      = event_underflow_q;
  assign event_audio_overflow = event_audio_overflow_q;
  assign event_line_overflow  = event_line_overflow_q;

endmodule
