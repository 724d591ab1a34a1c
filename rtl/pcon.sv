// DisplayPort to HDMI FRL converter

module pcon #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_control,
  input  logic        rx_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [63:0] tx_chars,
  output logic        tx_valid,
  input  logic        tx_ready,

  input  logic        scan_enable,
  input  logic        scan_mode,
  // Scan inputs are wired by the scan insertion step
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in_core,
  output logic [19:0] scan_out_core,
  input  logic [7:0]  scan_in_link,
  output logic [7:0]  scan_out_link
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Tie the scan outputs until the chains are stitched
  assign scan_out_core = 20'd0;
  assign scan_out_link = 8'd0;

  // Synchronize the resets
  logic link_rst_n;
  logic core_rst_n;
  logic link_in_reset_core;
  logic core_in_reset_link;

  pcon_reset_sync u_reset_sync_link (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (link_rst_n)
  );

  pcon_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // Tell each domain that the other one is in reset
  pcon_sync u_sync_link_reset (
    .clk (clk_core),
    .d   (~link_rst_n),
    .q   (link_in_reset_core)
  );

  pcon_sync u_sync_core_reset (
    .clk (clk_link),
    .d   (~core_rst_n),
    .q   (core_in_reset_link)
  );

  // Ingress unpacker
  logic         ingress_gate_enable;
  logic         ingress_clk_gated;
  logic         cfg_wr_valid;
  logic [15:0]  cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         cfg_rd_valid;
  logic [15:0]  cfg_rd_addr;
  logic         event_header_error;
  logic         event_malformed;
  logic         event_fifo_overflow;
  logic         fifo_wr_valid;
  logic [121:0] fifo_wr_entry;
  logic         fifo_full;

  pcon_clock_gate u_gate_ingress (
    .clk         (clk_link),
    .enable      (ingress_gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (ingress_clk_gated)
  );

  pcon_ingress u_ingress (
    .clk                 (clk_link),
    .clk_gated           (ingress_clk_gated),
    .rst_n               (link_rst_n),
    .gate_enable         (ingress_gate_enable),
    .core_in_reset_link  (core_in_reset_link),
    .rx_data             (rx_data),
    .rx_control          (rx_control),
    .rx_valid            (rx_valid),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_wr_addr         (cfg_wr_addr),
    .cfg_wr_data         (cfg_wr_data),
    .cfg_rd_valid        (cfg_rd_valid),
    .cfg_rd_addr         (cfg_rd_addr),
    .event_header_error  (event_header_error),
    .event_malformed     (event_malformed),
    .event_fifo_overflow (event_fifo_overflow),
    .fifo_wr_valid       (fifo_wr_valid),
    .fifo_wr_entry       (fifo_wr_entry),
    .fifo_full           (fifo_full)
  );

  // Register file
  logic        reg_video_enable;
  logic        reg_audio_enable;
  logic [3:0]  reg_frl_rate;
  logic        reg_frl_four_lanes;
  logic [11:0] reg_fill_target;
  logic [19:0] reg_audio_n;
  logic [4:0]  reg_audio_window;
  logic        config_written;
  logic        status_stream_active;
  logic [11:0] status_fill_level;
  logic [19:0] status_audio_cts;
  logic [3:0]  status_frl_rate;
  logic        status_frl_four_lanes;
  logic        event_underflow;
  logic        event_audio_overflow;
  logic        event_line_overflow;

  pcon_regs u_regs (
    .clk                  (clk_link),
    .rst_n                (link_rst_n),
    .cfg_wr_valid         (cfg_wr_valid),
    .cfg_wr_addr          (cfg_wr_addr),
    .cfg_wr_data          (cfg_wr_data),
    .cfg_rd_valid         (cfg_rd_valid),
    .cfg_rd_addr          (cfg_rd_addr),
    .event_header_error   (event_header_error),
    .event_malformed      (event_malformed),
    .event_fifo_overflow  (event_fifo_overflow),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_ready        (cfg_rsp_ready),
    .reg_video_enable     (reg_video_enable),
    .reg_audio_enable     (reg_audio_enable),
    .reg_frl_rate         (reg_frl_rate),
    .reg_frl_four_lanes   (reg_frl_four_lanes),
    .reg_fill_target      (reg_fill_target),
    .reg_audio_n          (reg_audio_n),
    .reg_audio_window     (reg_audio_window),
    .config_written       (config_written),
    .status_stream_active (status_stream_active),
    .status_fill_level    (status_fill_level),
    .status_audio_cts     (status_audio_cts),
    .status_frl_rate      (status_frl_rate),
    .status_frl_four_lanes (status_frl_four_lanes),
    .event_underflow      (event_underflow),
    .event_audio_overflow (event_audio_overflow),
    .event_line_overflow  (event_line_overflow)
  );

  // Crossing FIFO
  logic         fifo_rd_valid;
  logic [121:0] fifo_rd_entry;
  logic         fifo_rd_pop;

  pcon_cdc_fifo u_cdc_fifo (
    .clk_link           (clk_link),
    .link_rst_n         (link_rst_n),
    .core_in_reset_link (core_in_reset_link),
    .wr_valid           (fifo_wr_valid),
    .wr_entry           (fifo_wr_entry),
    .full               (fifo_full),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .link_in_reset_core (link_in_reset_core),
    .rd_valid           (fifo_rd_valid),
    .rd_entry           (fifo_rd_entry),
    .rd_pop             (fifo_rd_pop)
  );

  // Configuration crossing
  logic        core_video_enable;
  logic        core_audio_enable;
  logic [3:0]  core_frl_rate;
  logic        core_frl_four_lanes;
  logic [11:0] core_fill_target;
  logic [19:0] core_audio_n;
  logic [4:0]  core_audio_window;
  logic        core_config_valid;
  logic        stream_active;
  logic [11:0] fill_level;
  logic [19:0] audio_cts;
  logic        underflow;
  logic        line_overflow;
  logic        audio_overflow_event;

  pcon_cfg_sync u_cfg_sync (
    .clk_link             (clk_link),
    .link_rst_n           (link_rst_n),
    .core_in_reset_link   (core_in_reset_link),
    .reg_video_enable     (reg_video_enable),
    .reg_audio_enable     (reg_audio_enable),
    .reg_frl_rate         (reg_frl_rate),
    .reg_frl_four_lanes   (reg_frl_four_lanes),
    .reg_fill_target      (reg_fill_target),
    .reg_audio_n          (reg_audio_n),
    .reg_audio_window     (reg_audio_window),
    .config_written       (config_written),
    .status_stream_active (status_stream_active),
    .status_fill_level    (status_fill_level),
    .status_audio_cts     (status_audio_cts),
    .status_frl_rate      (status_frl_rate),
    .status_frl_four_lanes (status_frl_four_lanes),
    .event_underflow      (event_underflow),
    .event_audio_overflow (event_audio_overflow),
    .event_line_overflow  (event_line_overflow),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .link_in_reset_core   (link_in_reset_core),
    .core_video_enable    (core_video_enable),
    .core_audio_enable    (core_audio_enable),
    .core_frl_rate        (core_frl_rate),
    .core_frl_four_lanes  (core_frl_four_lanes),
    .core_fill_target     (core_fill_target),
    .core_audio_n         (core_audio_n),
    .core_audio_window    (core_audio_window),
    .core_config_valid    (core_config_valid),
    .stream_active        (stream_active),
    .fill_level           (fill_level),
    .audio_cts            (audio_cts),
    .underflow_event      (underflow),
    .audio_overflow_event (audio_overflow_event),
    .line_overflow_event  (line_overflow)
  );

  // Video gate, shared by the rate buffer and the timing regenerator
  logic video_clk_gated;
  logic buffer_gate_enable;
  logic regen_gate_enable;

  pcon_clock_gate u_gate_video (
    .clk         (clk_core),
    .enable      (buffer_gate_enable | regen_gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (video_clk_gated)
  );

  // Rate buffer
  logic                          pkt_valid;
  logic [7:0]                    pkt_type;
  logic [7:0]                    pkt_hb1;
  logic [3:0]                    pkt_index;
  logic                          pkt_last;
  logic [31:0]                   pkt_data;
  logic                          event_valid;
  logic [4:0]                    event_bits;
  logic                          frame_buffered;
  logic signed [5:0]             fill_trim;
  logic                          frame_wanted;
  logic                          fill_high;
  logic [11:0]                   write_address;
  logic [11:0]                   start_address;
  logic [11:0]                   due_address;
  logic                          trim_window;
  logic                          video_begin;
  logic                          video_flush;
  logic                          rd_issue;
  logic                          rd_slot;
  logic                          rd_slot_ahead;
  logic                          rd_skip;
  logic [116:0]                  desc_set;
  logic                          desc_hold;
  logic                          desc_dirty;
  logic                          desc_now;
  logic                          desc_bypass_set;
  logic                          desc_written;
  logic [11:0]                   desc_address;
  logic                          desc_request;
  logic                          desc_held;
  logic                          frame_applied;
  logic                          desc_write_next;
  logic                          desc_bypass;
  logic                          desc_coming;
  logic                          desc_valid;
  logic                          desc_tag;
  logic [116:0]                  desc_data;
  logic                          rd_available;
  logic [PIXELS_PER_CYCLE*30-1:0] rd_pixels;
  logic                          rd_half;
  logic                          rd_data_valid;

  pcon_rate_buffer #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_rate_buffer (
    .clk              (clk_core),
    .clk_gated        (video_clk_gated),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .gate_enable      (buffer_gate_enable),
    .rd_valid         (fifo_rd_valid),
    .rd_entry         (fifo_rd_entry),
    .rd_pop           (fifo_rd_pop),
    .pkt_valid        (pkt_valid),
    .pkt_type         (pkt_type),
    .pkt_hb1          (pkt_hb1),
    .pkt_index        (pkt_index),
    .pkt_last         (pkt_last),
    .pkt_data         (pkt_data),
    .event_valid      (event_valid),
    .event_bits       (event_bits),
    .core_fill_target (core_fill_target),
    .frame_buffered   (frame_buffered),
    .frame_wanted     (frame_wanted),
    .fill_level       (fill_level),
    .fill_trim        (fill_trim),
    .write_address    (write_address),
    .start_address    (start_address),
    .due_address      (due_address),
    .trim_window      (trim_window),
    .video_begin      (video_begin),
    .video_flush      (video_flush),
    .desc_set         (desc_set),
    .desc_hold        (desc_hold),
    .desc_dirty       (desc_dirty),
    .desc_now         (desc_now),
    .desc_bypass_set  (desc_bypass_set),
    .desc_written     (desc_written),
    .desc_address     (desc_address),
    .desc_request     (desc_request),
    .desc_held        (desc_held),
    .frame_applied    (frame_applied),
    .desc_write_next  (desc_write_next),
    .desc_bypass      (desc_bypass),
    .desc_coming      (desc_coming),
    .desc_valid       (desc_valid),
    .desc_tag         (desc_tag),
    .desc_data        (desc_data),
    .rd_issue         (rd_issue),
    .rd_slot          (rd_slot),
    .rd_slot_ahead    (rd_slot_ahead),
    .rd_skip          (rd_skip),
    .rd_available     (rd_available),
    .rd_pixels        (rd_pixels),
    .rd_half          (rd_half),
    .rd_data_valid    (rd_data_valid),
    .fill_high        (fill_high)
  );

  // Timing regenerator
  logic        line_valid;
  logic        line_frame_start;
  logic        line_frame_set;
  logic        line_active;
  logic [13:0] line_number;
  logic [13:0] line_hwidth;
  logic        word_due;
  logic        video_active;
  logic        video_stop;
  logic        video_request;
  logic        packer_ready;
  logic        frame_start_pulse;
  logic        regen_wrap;
  logic [11:0] line_wraps_left;
  logic [11:0] due_words_left;
  logic        pixel_rate_steady;

  pcon_timing_regen u_timing_regen (
    .clk                (clk_core),
    .clk_gated          (video_clk_gated),
    .rst_n              (core_rst_n),
    .gate_enable        (regen_gate_enable),
    .pkt_valid          (pkt_valid),
    .pkt_type           (pkt_type),
    .pkt_hb1            (pkt_hb1),
    .pkt_index          (pkt_index),
    .pkt_last           (pkt_last),
    .pkt_data           (pkt_data),
    .event_valid        (event_valid),
    .event_bits         (event_bits),
    .frame_buffered     (frame_buffered),
    .fill_trim          (fill_trim),
    .start_address      (start_address),
    .due_address        (due_address),
    .desc_set           (desc_set),
    .desc_hold          (desc_hold),
    .desc_dirty         (desc_dirty),
    .desc_now           (desc_now),
    .desc_bypass_set    (desc_bypass_set),
    .desc_written       (desc_written),
    .desc_address       (desc_address),
    .desc_request       (desc_request),
    .desc_held          (desc_held),
    .desc_write_next    (desc_write_next),
    .desc_bypass        (desc_bypass),
    .desc_coming        (desc_coming),
    .desc_valid         (desc_valid),
    .desc_tag           (desc_tag),
    .desc_data          (desc_data),
    .frame_applied      (frame_applied),
    .trim_window        (trim_window),
    .frame_wanted       (frame_wanted),
    .video_begin        (video_begin),
    .video_flush        (video_flush),
    .core_video_enable  (core_video_enable),
    .core_config_valid  (core_config_valid),
    .link_in_reset_core (link_in_reset_core),
    .line_valid         (line_valid),
    .line_frame_start   (line_frame_start),
    .line_frame_set     (line_frame_set),
    .line_active        (line_active),
    .line_number        (line_number),
    .line_hwidth        (line_hwidth),
    .word_due           (word_due),
    .video_active       (video_active),
    .video_stop         (video_stop),
    .underflow          (underflow),
    .line_overflow      (line_overflow),
    .video_request      (video_request),
    .packer_ready       (packer_ready),
    .frame_start_pulse  (frame_start_pulse),
    .stream_active      (stream_active),
    .wrap               (regen_wrap),
    .line_wraps_left    (line_wraps_left),
    .due_words_left     (due_words_left),
    .pixel_rate_steady  (pixel_rate_steady)
  );

  // Audio and infoframe re-framer
  logic        audio_gate_enable;
  logic        audio_clk_gated;
  logic        reframer_gate_enable;
  logic        reframer_clk_gated;
  logic        island_valid;
  logic [63:0] island_part;
  logic        island_take;

  pcon_clock_gate u_gate_audio (
    .clk         (clk_core),
    .enable      (audio_gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (audio_clk_gated)
  );

  pcon_clock_gate u_gate_reframer (
    .clk         (clk_core),
    .enable      (reframer_gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (reframer_clk_gated)
  );

  pcon_audio u_audio (
    .clk_core             (clk_core),
    .clk_gated            (audio_clk_gated),
    .reframer_clk         (reframer_clk_gated),
    .rst_n                (core_rst_n),
    .clk_link             (clk_link),
    .link_rst_n           (link_rst_n),
    .scan_enable          (scan_enable),
    .pkt_valid            (pkt_valid),
    .pkt_type             (pkt_type),
    .pkt_hb1              (pkt_hb1),
    .pkt_index            (pkt_index),
    .pkt_last             (pkt_last),
    .pkt_data             (pkt_data),
    .event_valid          (event_valid),
    .event_bits           (event_bits),
    .frame_start_pulse    (frame_start_pulse),
    .link_in_reset_core   (link_in_reset_core),
    .core_audio_enable    (core_audio_enable),
    .core_audio_n         (core_audio_n),
    .core_audio_window    (core_audio_window),
    .core_config_valid    (core_config_valid),
    .island_valid         (island_valid),
    .island_part          (island_part),
    .island_take          (island_take),
    .audio_cts            (audio_cts),
    .audio_overflow_event (audio_overflow_event),
    .gate_enable          (audio_gate_enable),
    .reframer_gate_enable (reframer_gate_enable)
  );

  // FRL packer
  logic packer_gate_enable;
  logic packer_clk_gated;

  pcon_clock_gate u_gate_packer (
    .clk         (clk_core),
    .enable      (packer_gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (packer_clk_gated)
  );

  pcon_frl_packer #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_frl_packer (
    .clk                 (clk_core),
    .clk_gated           (packer_clk_gated),
    .rst_n               (core_rst_n),
    .gate_enable         (packer_gate_enable),
    .core_frl_rate       (core_frl_rate),
    .core_frl_four_lanes (core_frl_four_lanes),
    .core_config_valid   (core_config_valid),
    .core_audio_enable   (core_audio_enable),
    .core_audio_window   (core_audio_window),
    .line_valid          (line_valid),
    .line_frame_start    (line_frame_start),
    .line_frame_set      (line_frame_set),
    .line_active         (line_active),
    .line_number         (line_number),
    .line_hwidth         (line_hwidth),
    .word_due            (word_due),
    .video_active        (video_active),
    .video_stop          (video_stop),
    .underflow           (underflow),
    .line_overflow       (line_overflow),
    .video_request       (video_request),
    .packer_ready        (packer_ready),
    .wrap                (regen_wrap),
    .line_wraps_left     (line_wraps_left),
    .due_words_left      (due_words_left),
    .pixel_rate_steady   (pixel_rate_steady),
    .fill_high           (fill_high),
    .rd_issue            (rd_issue),
    .rd_slot             (rd_slot),
    .rd_slot_ahead       (rd_slot_ahead),
    .rd_skip             (rd_skip),
    .rd_available        (rd_available),
    .rd_pixels           (rd_pixels),
    .rd_half             (rd_half),
    .rd_data_valid       (rd_data_valid),
    .island_valid        (island_valid),
    .island_part         (island_part),
    .island_take         (island_take),
    .tx_chars            (tx_chars),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready)
  );

endmodule
