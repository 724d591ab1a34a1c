// Audio and infoframe re-framer

module pcon_audio (
  input  logic        clk_core,
  input  logic        reframer_clk,
  input  logic        rst_n,
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        scan_enable,

  input  logic        pkt_valid,
  input  logic [7:0]  pkt_type,
  input  logic [7:0]  pkt_hb1,
  input  logic [3:0]  pkt_index,
  input  logic        pkt_last,
  input  logic [31:0] pkt_data,
  input  logic        event_valid,
  input  logic [4:0]  event_bits,
  input  logic        frame_start_pulse,
  input  logic        link_in_reset_core,

  input  logic        core_audio_enable,
  input  logic [19:0] core_audio_n,
  input  logic [4:0]  core_audio_window,
  input  logic        core_config_valid,

  output logic        island_valid,
  output logic [63:0] island_part,
  input  logic        island_take,

  output logic [19:0] audio_cts,
  output logic        audio_overflow_event,
  output logic        reframer_gate_enable
);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_SAMPLE,
    KIND_TIMESTAMP,
    KIND_INFOFRAME
  } kind_t;

  // Register the reset and the broadcast on the free clock
  logic        reset_q;
  logic        word_valid_q;
  kind_t       word_kind_q;
  logic [7:0]  word_hb1_q;
  logic [3:0]  word_index_q;
  logic        word_last_q;
  logic [31:0] word_data_q;
  logic        event_valid_q;
  logic        event_good_q;
  logic        frame_start_q;
  logic        busy;
  kind_t       kind;

  always_comb begin
    case (pkt_type)
      8'h02:   kind = KIND_SAMPLE;
      8'h03:   kind = KIND_TIMESTAMP;
      8'h04:   kind = KIND_INFOFRAME;
      default: kind = KIND_NONE;
    endcase
  end

  logic event_relevant;

  assign event_relevant = event_valid && (event_bits[0] || event_bits[1] || event_bits[4]);

  always_ff @(posedge clk_core) begin
    reset_q <= !rst_n;
    if (reset_q) begin
      word_valid_q  <= 1'b0;
      event_valid_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      word_valid_q  <= pkt_valid;
      event_valid_q <= event_relevant;
      frame_start_q <= frame_start_pulse;
    end
    if (pkt_valid) begin
      word_kind_q  <= kind;
      word_hb1_q   <= pkt_hb1;
      word_index_q <= pkt_index;
      word_last_q  <= pkt_last;
      word_data_q  <= pkt_data;
    end
    if (event_valid) begin
      event_good_q <= event_bits[0] && !event_bits[1] && !event_bits[4];
    end
  end

  // Open the gate a cycle ahead of every input and keep it open while work is left. A link reset needs one gated
  // edge to clear the held state, so only its first cycle opens the gate. The CTS measurement has gates of its own
  // and opens this one only for the end of a window.
  logic link_reset_seen_q;
  logic reframer_enable_q;
  logic measure_ending;
  logic measure_valid;

  always_ff @(posedge clk_core) begin
    link_reset_seen_q <= link_in_reset_core;
    reframer_enable_q <= !rst_n || reset_q || pkt_valid || event_relevant || frame_start_pulse
                      || (link_in_reset_core && !link_reset_seen_q)
                      || word_valid_q || event_valid_q || frame_start_q || busy || measure_ending || measure_valid;
  end

  assign reframer_gate_enable = reframer_enable_q;

  // Audio runs once the shadows are loaded and the link is out of reset
  logic audio_active;

  assign audio_active = core_audio_enable && core_config_valid && !link_in_reset_core;

  // Sample store pointers, in rows of two channel words
  logic [8:0] write_row_q;
  logic [8:0] read_row_q;
  logic [8:0] used_rows;
  logic [8:0] free_rows;

  assign used_rows = write_row_q - read_row_q;
  assign free_rows = 9'd256 - used_rows;

  // Stage the packet in flight
  kind_t       stage_kind_q;
  logic [3:0]  stage_count_q;
  logic        stage_error_q;
  logic        stage_last_q;
  logic        stage_layout_q;
  logic [4:0]  stage_slot_q;
  logic        sample_accept_q;
  logic        sample_overflow_q;
  logic [8:0]  stage_row_q;
  logic [31:0] stage_word_q [8];
  logic [23:0] maud_q;
  logic [23:0] naud_q;
  logic        timestamp_seen_q;

  logic [3:0]  stage_expected;
  logic        stage_complete;
  logic        word_first;
  logic        word_next;
  logic        first_layout;
  logic        first_fits;
  logic        sample_write;

  always_comb begin
    case (stage_kind_q)
      KIND_SAMPLE:    stage_expected = stage_layout_q ? 4'd8 : 4'd2;
      KIND_TIMESTAMP: stage_expected = 4'd2;
      default:        stage_expected = 4'd8;
    endcase
  end

  assign stage_complete = (stage_kind_q != KIND_NONE) && !stage_error_q && stage_last_q
                       && (stage_count_q == stage_expected);
  assign word_first     = word_valid_q && (word_index_q == 4'd0);
  assign word_next      = word_valid_q && !word_first && (stage_kind_q != KIND_NONE) && (word_kind_q == stage_kind_q)
                       && (word_index_q == stage_count_q) && (stage_count_q < stage_expected) && !stage_last_q;
  assign first_layout   = (word_hb1_q == 8'd7);
  assign first_fits     = free_rows >= (first_layout ? 9'd4 : 9'd1);

  assign sample_write = word_next && (stage_kind_q == KIND_SAMPLE) && sample_accept_q && word_index_q[0];

  logic commit_sample;
  logic commit_timestamp;
  logic commit_infoframe;
  logic overflow_now;

  assign commit_sample    = event_valid_q && event_good_q && stage_complete && (stage_kind_q == KIND_SAMPLE)
                         && sample_accept_q && audio_active;
  assign commit_timestamp = event_valid_q && event_good_q && stage_complete && (stage_kind_q == KIND_TIMESTAMP);
  assign commit_infoframe = event_valid_q && event_good_q && stage_complete && (stage_kind_q == KIND_INFOFRAME);
  assign overflow_now     = event_valid_q && event_good_q && stage_complete && (stage_kind_q == KIND_SAMPLE)
                         && sample_overflow_q && audio_active;

  always_ff @(posedge reframer_clk) begin
    if (reset_q || link_in_reset_core) begin
      stage_kind_q     <= KIND_NONE;
      timestamp_seen_q <= 1'b0;
    end else if (event_valid_q) begin
      stage_kind_q <= KIND_NONE;
      if (commit_timestamp) begin
        timestamp_seen_q <= 1'b1;
      end
    end else if (word_first) begin
      stage_kind_q  <= word_kind_q;
      stage_count_q <= 4'd1;
      stage_last_q  <= word_last_q;
      stage_error_q <= (word_kind_q == KIND_SAMPLE) && (word_hb1_q != 8'd1) && (word_hb1_q != 8'd7);
    end else if (word_next) begin
      stage_count_q <= stage_count_q + 4'd1;
      stage_last_q  <= word_last_q;
    end else if (word_valid_q) begin
      stage_error_q <= 1'b1;
    end
  end

  // Keep every payload word by its index, for whichever packet is in flight
  always_ff @(posedge reframer_clk) begin
    if (word_first) begin
      stage_layout_q    <= first_layout;
      stage_slot_q      <= word_hb1_q[4:0];
      sample_accept_q   <= audio_active && first_fits;
      sample_overflow_q <= audio_active && !first_fits;
      stage_row_q       <= write_row_q;
    end else if (sample_write) begin
      stage_row_q <= stage_row_q + 9'd1;
    end
    if (word_valid_q && !word_index_q[3]) begin
      stage_word_q[word_index_q[2:0]] <= word_data_q;
    end
    if (commit_timestamp) begin
      maud_q <= stage_word_q[0][23:0];
      naud_q <= stage_word_q[1][23:0];
    end
  end

  // Drop sample sets and the store while audio is off, and reset the pointers with the link
  logic       sample_pop;
  logic [2:0] sample_pop_rows;
  logic       audio_overflow_event_q;

  always_ff @(posedge reframer_clk) begin
    if (reset_q || link_in_reset_core) begin
      write_row_q            <= '0;
      read_row_q             <= '0;
      audio_overflow_event_q <= 1'b0;
    end else begin
      audio_overflow_event_q <= overflow_now;
      if (commit_sample) begin
        write_row_q <= stage_row_q;
      end
      if (!audio_active) begin
        read_row_q <= write_row_q;
      end else if (sample_pop) begin
        read_row_q <= read_row_q + {6'd0, sample_pop_rows};
      end
    end
  end

  assign audio_overflow_event = audio_overflow_event_q;

  // Check that the store never holds more rows than it has
  always_ff @(posedge reframer_clk) begin
    if (!reset_q) begin
      assert (used_rows <= 9'd256);
    end
  end

  // Sample store port, where a write always wins over a read
  logic        sample_read_request;
  logic [7:0]  sample_read_row;
  logic        sample_read_grant;
  logic [63:0] sample_read_data;
  logic        sample_ce_q;
  logic        sample_we_q;
  logic [7:0]  sample_addr_q;
  logic [1:0]  sample_pair_q;
  logic [63:0] sample_wdata;

  assign sample_read_grant = sample_read_request && !sample_write;

  // Write the channel pair straight from the staging words, which hold until the macro edge, and mark the set
  // layout in bit 29
  assign sample_wdata = {2'b00, stage_layout_q, stage_word_q[{sample_pair_q, 1'b1}][28:0],
                         2'b00, stage_layout_q, stage_word_q[{sample_pair_q, 1'b0}][28:0]};

  always_ff @(posedge reframer_clk) begin
    if (reset_q) begin
      sample_ce_q <= 1'b0;
      sample_we_q <= 1'b0;
    end else begin
      sample_ce_q <= sample_write || sample_read_grant;
      sample_we_q <= sample_write;
    end
    if (sample_write) begin
      sample_addr_q <= stage_row_q[7:0];
      sample_pair_q <= word_index_q[2:1];
    end else if (sample_read_grant) begin
      sample_addr_q <= sample_read_row;
    end
  end

  pcon_sram_256x32 u_sample_even (
    .clk         (reframer_clk),
    .scan_enable (scan_enable),
    .ce          (sample_ce_q),
    .we          (sample_we_q),
    .addr        (sample_addr_q),
    .wdata       (sample_wdata[31:0]),
    .rdata       (sample_read_data[31:0])
  );

  pcon_sram_256x32 u_sample_odd (
    .clk         (reframer_clk),
    .scan_enable (scan_enable),
    .ce          (sample_ce_q),
    .we          (sample_we_q),
    .addr        (sample_addr_q),
    .wdata       (sample_wdata[63:32]),
    .rdata       (sample_read_data[63:32])
  );

  // Infoframe store, four rows per type written in the four cycles from the good event
  logic [31:0] infoframe_valid_q;
  logic        commit_active_q;
  logic [1:0]  commit_row_q;
  logic [4:0]  commit_slot_q;
  logic        infoframe_writing;
  logic        infoframe_read_request;
  logic [6:0]  infoframe_read_row;
  logic        infoframe_read_grant;
  logic [63:0] infoframe_read_data;
  logic        infoframe_ce_q;
  logic        infoframe_we_q;
  logic [6:0]  infoframe_addr_q;
  logic [63:0] infoframe_wdata;

  assign infoframe_writing    = commit_infoframe || commit_active_q;
  assign infoframe_read_grant = infoframe_read_request && !infoframe_writing;

  // Write each row straight from the staging words. The macro takes row r no later than the edge at which the next
  // packet can first replace word 2r, so it still sees the old words.
  assign infoframe_wdata = {stage_word_q[{infoframe_addr_q[1:0], 1'b1}], stage_word_q[{infoframe_addr_q[1:0], 1'b0}]};

  always_ff @(posedge reframer_clk) begin
    if (reset_q || link_in_reset_core) begin
      infoframe_valid_q <= '0;
    end else if (commit_infoframe) begin
      infoframe_valid_q[stage_slot_q] <= 1'b1;
    end
    if (reset_q) begin
      commit_active_q <= 1'b0;
      infoframe_ce_q  <= 1'b0;
      infoframe_we_q  <= 1'b0;
    end else begin
      if (commit_infoframe) begin
        commit_active_q <= 1'b1;
        commit_row_q    <= 2'd1;
        commit_slot_q   <= stage_slot_q;
      end else if (commit_active_q) begin
        commit_row_q <= commit_row_q + 2'd1;
        if (commit_row_q == 2'd3) begin
          commit_active_q <= 1'b0;
        end
      end
      infoframe_ce_q <= infoframe_writing || infoframe_read_grant;
      infoframe_we_q <= infoframe_writing;
    end
    if (commit_infoframe) begin
      infoframe_addr_q <= {stage_slot_q, 2'd0};
    end else if (commit_active_q) begin
      infoframe_addr_q <= {commit_slot_q, commit_row_q};
    end else if (infoframe_read_grant) begin
      infoframe_addr_q <= infoframe_read_row;
    end
  end

  pcon_sram_128x64 u_infoframe (
    .clk         (reframer_clk),
    .scan_enable (scan_enable),
    .ce          (infoframe_ce_q),
    .we          (infoframe_we_q),
    .addr        (infoframe_addr_q),
    .wdata       (infoframe_wdata),
    .rdata       (infoframe_read_data)
  );

  // Measure the link clock and derive CTS while audio runs
  logic        measure_enable;
  logic [20:0] measure_length;
  logic [4:0]  measure_window;
  logic [19:0] acr_cts;
  logic [19:0] acr_n;
  logic        acr_ready;
  logic        acr_taken;
  logic        cts_busy;

  assign measure_enable = audio_active && timestamp_seen_q;

  pcon_audio_measure u_measure (
    .clk_link      (clk_link),
    .link_rst_n    (link_rst_n),
    .clk           (clk_core),
    .scan_enable   (scan_enable),
    .reset         (reset_q),
    .enable        (measure_enable),
    .reframer_open (reframer_enable_q),
    .window        (core_audio_window),
    .length        (measure_length),
    .length_window (measure_window),
    .length_valid  (measure_valid),
    .ending        (measure_ending)
  );

  pcon_audio_cts u_cts (
    .clk     (reframer_clk),
    .reset   (reset_q),
    .cancel  (!measure_enable),
    .start   (measure_valid),
    .audio_n (core_audio_n),
    .maud    (maud_q),
    .naud    (naud_q),
    .length  (measure_length),
    .window  (measure_window),
    .taken   (acr_taken),
    .cts     (acr_cts),
    .cts_n   (acr_n),
    .ready   (acr_ready),
    .busy    (cts_busy)
  );

  // Build the packets for the packer
  logic builder_busy;

  pcon_audio_builder u_builder (
    .clk                    (reframer_clk),
    .reset                  (reset_q),
    .clear                  (link_in_reset_core),
    .sample_flush           (!audio_active),
    .acr_ready              (acr_ready),
    .acr_cts                (acr_cts),
    .acr_n                  (acr_n),
    .acr_taken              (acr_taken),
    .sample_available       (write_row_q != read_row_q),
    .sample_row             (read_row_q[7:0]),
    .sample_read_request    (sample_read_request),
    .sample_read_row        (sample_read_row),
    .sample_read_grant      (sample_read_grant),
    .sample_read_data       (sample_read_data),
    .sample_pop             (sample_pop),
    .sample_pop_rows        (sample_pop_rows),
    .frame_start            (frame_start_q),
    .infoframe_valid        (infoframe_valid_q),
    .infoframe_writing      (infoframe_writing),
    .infoframe_read_request (infoframe_read_request),
    .infoframe_read_row     (infoframe_read_row),
    .infoframe_read_grant   (infoframe_read_grant),
    .infoframe_read_data    (infoframe_read_data),
    .island_valid           (island_valid),
    .island_part            (island_part),
    .island_take            (island_take),
    .audio_cts              (audio_cts),
    .busy                   (builder_busy)
  );

  assign busy = commit_active_q || sample_ce_q || infoframe_ce_q || (write_row_q != read_row_q)
             || audio_overflow_event_q || cts_busy || builder_busy;

endmodule
