// Ingress unpacker

module pcon_ingress (
  input  logic         clk,
  input  logic         clk_gated,
  input  logic         rst_n,
  output logic         gate_enable,
  input  logic         core_in_reset_link,

  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_control,
  input  logic         rx_valid,

  output logic         cfg_wr_valid,
  output logic [15:0]  cfg_wr_addr,
  output logic [31:0]  cfg_wr_data,
  output logic         cfg_rd_valid,
  output logic [15:0]  cfg_rd_addr,
  output logic         event_header_error,
  output logic         event_malformed,
  output logic         event_fifo_overflow,

  output logic         fifo_wr_valid,
  output logic [121:0] fifo_wr_entry,
  input  logic         fifo_full
);

  // Symbol classes
  localparam logic [3:0] SYMBOL_NONE = 4'd0;
  localparam logic [3:0] SYMBOL_DATA = 4'd1;
  localparam logic [3:0] SYMBOL_BS   = 4'd2;
  localparam logic [3:0] SYMBOL_BE   = 4'd3;
  localparam logic [3:0] SYMBOL_SS   = 4'd4;
  localparam logic [3:0] SYMBOL_SE   = 4'd5;
  localparam logic [3:0] SYMBOL_FS   = 4'd6;
  localparam logic [3:0] SYMBOL_FE   = 4'd7;
  localparam logic [3:0] SYMBOL_BF   = 4'd8;
  localparam logic [3:0] SYMBOL_BAD  = 4'd9;

  // Line and packet states
  localparam logic [2:0] STATE_BLANK       = 3'd0;
  localparam logic [2:0] STATE_VBID        = 3'd1;
  localparam logic [2:0] STATE_PACKET_HEAD = 3'd2;
  localparam logic [2:0] STATE_PACKET_BODY = 3'd3;
  localparam logic [2:0] STATE_PACKET_END  = 3'd4;
  localparam logic [2:0] STATE_PACKET_SKIP = 3'd5;
  localparam logic [2:0] STATE_PIXEL       = 3'd6;
  localparam logic [2:0] STATE_STUFF       = 3'd7;

  // Packet kinds
  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_MSA     = 2'd1;
  localparam logic [1:0] KIND_WRITE   = 2'd2;
  localparam logic [1:0] KIND_READ    = 2'd3;

  // FIFO tags
  localparam logic [1:0] TAG_PIXEL       = 2'd0;
  localparam logic [1:0] TAG_PIXEL_FIRST = 2'd1;
  localparam logic [1:0] TAG_PACKET      = 2'd2;
  localparam logic [1:0] TAG_EVENT       = 2'd3;

  // Event bits
  localparam logic [4:0] EVENT_GOOD = 5'b00001;
  localparam logic [4:0] EVENT_BAD  = 5'b00010;
  localparam logic [4:0] EVENT_LINE = 5'b00100;
  localparam logic [4:0] EVENT_STOP = 5'b01000;
  localparam logic [4:0] EVENT_LOST = 5'b11000;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Capture the symbols, nothing while the domain is in reset
  logic [31:0] rx_data_q;
  logic [3:0]  rx_control_q;
  logic        rx_valid_q;

  always_ff @(posedge clk) begin
    rx_valid_q   <= rx_valid & rst_n;
    rx_data_q    <= rx_data;
    rx_control_q <= rx_control;
  end

  // Classify the cycle
  logic       lanes_equal;
  logic [3:0] symbol;

  assign lanes_equal = (rx_data_q[7:0] == rx_data_q[15:8]) && (rx_data_q[7:0] == rx_data_q[23:16])
                       && (rx_data_q[7:0] == rx_data_q[31:24]);

  always_comb begin
    if (!rx_valid_q) begin
      symbol = SYMBOL_NONE;
    end else if (rx_control_q == 4'h0) begin
      symbol = SYMBOL_DATA;
    end else if (rx_control_q != 4'hF || !lanes_equal) begin
      symbol = SYMBOL_BAD;
    end else begin
      case (rx_data_q[7:0])
        8'hBC:   symbol = SYMBOL_BS;
        8'h1C:   symbol = SYMBOL_BS;
        8'hFB:   symbol = SYMBOL_BE;
        8'h5C:   symbol = SYMBOL_SS;
        8'hFD:   symbol = SYMBOL_SE;
        8'hFE:   symbol = SYMBOL_FS;
        8'hF7:   symbol = SYMBOL_FE;
        8'h7C:   symbol = SYMBOL_BF;
        default: symbol = SYMBOL_BAD;
      endcase
    end
  end

  // Delay the classified symbols by two cycles so that the gate opens ahead of them
  logic [3:0]  symbol_q;
  logic [31:0] word_q;
  logic [3:0]  symbol_d1_q;
  logic [31:0] word_d1_q;
  logic [3:0]  symbol_d2_q;
  logic [31:0] word_d2_q;

  always_ff @(posedge clk) begin
    symbol_q    <= symbol;
    symbol_d1_q <= symbol_q;
    symbol_d2_q <= symbol_d1_q;
  end

  // Move the words of data cycles only, so that fill symbols toggle nothing
  always_ff @(posedge clk) begin
    if (symbol == SYMBOL_DATA) begin
      word_q <= rx_data_q;
    end
    if (symbol_q == SYMBOL_DATA) begin
      word_d1_q <= word_q;
    end
    if (symbol_d1_q == SYMBOL_DATA) begin
      word_d2_q <= word_d1_q;
    end
  end

  // Split the header word
  logic [7:0] head_type;
  logic [7:0] head_info;
  logic [7:0] head_length;
  logic [7:0] head_ecc;
  logic [7:0] head_parity;

  assign head_type   = word_d2_q[7:0];
  assign head_info   = word_d2_q[15:8];
  assign head_length = word_d2_q[23:16];
  assign head_ecc    = word_d2_q[31:24];

  pcon_bch_parity #(
    .BYTES (3)
  ) u_header_parity (
    .data   (word_d2_q[23:0]),
    .parity (head_parity)
  );

  // Check the header fields
  logic       head_ecc_ok;
  logic       head_length_ok;
  logic       head_known;
  logic       head_fields_ok;
  logic [1:0] head_kind;

  assign head_ecc_ok    = (head_parity == head_ecc);
  assign head_length_ok = (head_length >= 8'd1) && (head_length <= 8'd16);

  always_comb begin
    head_known     = 1'b1;
    head_fields_ok = 1'b0;
    head_kind      = KIND_FORWARD;
    case (head_type)
      8'h01: begin
        head_kind      = KIND_MSA;
        head_fields_ok = (head_info == 8'd0) && (head_length == 8'd8);
      end
      8'h02: begin
        head_fields_ok = ((head_info == 8'd1) && (head_length == 8'd2))
                         || ((head_info == 8'd7) && (head_length == 8'd8));
      end
      8'h03: begin
        head_fields_ok = (head_info == 8'd0) && (head_length == 8'd2);
      end
      8'h04: begin
        head_fields_ok = (head_length == 8'd8);
      end
      8'h80: begin
        head_kind      = KIND_WRITE;
        head_fields_ok = (head_info == 8'd0) && (head_length == 8'd2);
      end
      8'h81: begin
        head_kind      = KIND_READ;
        head_fields_ok = (head_info == 8'd0) && (head_length == 8'd1);
      end
      default: begin
        head_known = 1'b0;
      end
    endcase
  end

  // Packet section registers, clocked only while the gate is open
  logic [7:0]  packet_type_q;
  logic [7:0]  packet_info_q;
  logic [3:0]  packet_last_q;
  logic [3:0]  packet_index_q;
  logic [1:0]  packet_kind_q;
  logic        packet_damaged_q;
  logic [15:0] register_addr_q;
  logic [31:0] register_data_q;
  logic        msa_mvid_zero_q;
  logic        msa_nvid_zero_q;
  logic [15:0] msa_htotal_q;
  logic [15:0] msa_vtotal_q;
  logic [15:0] msa_hwidth_q;
  logic [15:0] msa_vheight_q;
  logic [2:0]  msa_depth_q;

  // State and flags on the free clock
  logic [2:0] state_q;
  logic [1:0] vbid_count_q;
  logic       frame_flag_q;
  logic       video_seen_q;
  logic       lost_pending_q;

  // Pixel section outputs
  logic         pixel_word_valid;
  logic [119:0] pixel_word;
  logic         pixel_word_first;
  logic         pixel_malformed;
  logic         pad_pending;
  logic         pad_first;
  logic [11:0]  pad_words;
  logic         line_end_pending;

  // Decisions of this cycle
  logic [2:0]   state_next;
  logic         line_start;
  logic         line_data;
  logic         line_end;
  logic         head_accept;
  logic         body_accept;
  logic         msa_commit;
  logic         stream_valid;
  logic [121:0] stream_entry;
  logic         fsm_malformed;
  logic         fsm_header_error;
  logic         write_strobe;
  logic         read_strobe;
  logic         stop_video;
  logic         msa_valid;
  logic         packet_forward;

  assign packet_forward = (packet_kind_q == KIND_FORWARD) || (packet_kind_q == KIND_MSA);

  // Validate the MSA at its SE
  assign msa_valid = ((msa_depth_q == 3'b001) || (msa_depth_q == 3'b010))
                     && (msa_hwidth_q != 16'd0) && (msa_hwidth_q[1:0] == 2'b00)
                     && (msa_hwidth_q <= msa_htotal_q)
                     && (msa_vheight_q != 16'd0) && (msa_vheight_q <= msa_vtotal_q)
                     && (msa_htotal_q[15:14] == 2'b00) && (msa_vtotal_q[15:14] == 2'b00)
                     && !msa_mvid_zero_q && !msa_nvid_zero_q;

  // Follow the line and packet structure
  always_comb begin
    state_next       = state_q;
    line_start       = 1'b0;
    line_data        = 1'b0;
    line_end         = 1'b0;
    head_accept      = 1'b0;
    body_accept      = 1'b0;
    msa_commit       = 1'b0;
    stream_valid     = 1'b0;
    stream_entry     = '0;
    fsm_malformed    = 1'b0;
    fsm_header_error = 1'b0;
    write_strobe     = 1'b0;
    read_strobe      = 1'b0;
    stop_video       = 1'b0;

    case (state_q)
      STATE_VBID: begin
        if (symbol_d2_q == SYMBOL_DATA) begin
          if (vbid_count_q == 2'd0 && word_d2_q[3] && video_seen_q) begin
            stream_valid = 1'b1;
            stream_entry = {TAG_EVENT, 115'd0, EVENT_STOP};
            stop_video   = 1'b1;
          end
          if (vbid_count_q == 2'd2) begin
            state_next = STATE_BLANK;
          end
        end
      end

      STATE_PACKET_HEAD: begin
        if (symbol_d2_q == SYMBOL_DATA) begin
          if (!head_ecc_ok) begin
            fsm_header_error = 1'b1;
            state_next       = STATE_PACKET_SKIP;
          end else if (!head_length_ok || (head_known && !head_fields_ok)) begin
            fsm_malformed = 1'b1;
            state_next    = STATE_PACKET_SKIP;
          end else if (!head_known) begin
            state_next = STATE_PACKET_SKIP;
          end else begin
            head_accept = 1'b1;
            state_next  = STATE_PACKET_BODY;
          end
        end else if (symbol_d2_q != SYMBOL_NONE) begin
          fsm_malformed = 1'b1;
          state_next    = STATE_BLANK;
        end
      end

      STATE_PACKET_BODY: begin
        if (symbol_d2_q == SYMBOL_DATA) begin
          body_accept = 1'b1;
          if (packet_forward) begin
            stream_valid = 1'b1;
            stream_entry = {TAG_PACKET, 67'd0, packet_index_q == packet_last_q, packet_index_q, packet_info_q,
                            packet_type_q, word_d2_q};
          end
          if (packet_index_q == packet_last_q) begin
            state_next = STATE_PACKET_END;
          end
        end else if (symbol_d2_q != SYMBOL_NONE) begin
          fsm_malformed = 1'b1;
          state_next    = STATE_BLANK;
          if (packet_forward && packet_index_q != 4'd0) begin
            stream_valid = 1'b1;
            stream_entry = {TAG_EVENT, 115'd0, EVENT_BAD};
          end
        end
      end

      STATE_PACKET_END: begin
        if (symbol_d2_q == SYMBOL_SE) begin
          state_next = STATE_BLANK;
          case (packet_kind_q)
            KIND_WRITE: write_strobe = 1'b1;
            KIND_READ:  read_strobe = 1'b1;
            KIND_MSA: begin
              stream_valid  = 1'b1;
              msa_commit    = msa_valid && !packet_damaged_q;
              fsm_malformed = !msa_valid;
              stream_entry  = {TAG_EVENT, 115'd0, msa_commit ? EVENT_GOOD : EVENT_BAD};
            end
            default: begin
              stream_valid = 1'b1;
              stream_entry = {TAG_EVENT, 115'd0, packet_damaged_q ? EVENT_BAD : EVENT_GOOD};
            end
          endcase
        end else if (symbol_d2_q != SYMBOL_NONE) begin
          fsm_malformed = 1'b1;
          state_next    = (symbol_d2_q == SYMBOL_DATA) ? STATE_PACKET_SKIP : STATE_BLANK;
          if (packet_forward) begin
            stream_valid = 1'b1;
            stream_entry = {TAG_EVENT, 115'd0, EVENT_BAD};
          end
        end
      end

      STATE_PACKET_SKIP: begin
        if (symbol_d2_q == SYMBOL_SE) begin
          state_next = STATE_BLANK;
        end
      end

      STATE_PIXEL: begin
        if (symbol_d2_q == SYMBOL_DATA) begin
          line_data = 1'b1;
        end else if (symbol_d2_q == SYMBOL_FS) begin
          state_next = STATE_STUFF;
        end
      end

      STATE_STUFF: begin
        if (symbol_d2_q == SYMBOL_FE) begin
          state_next = STATE_PIXEL;
        end
      end

      default: begin
      end
    endcase

    // Start a line, a packet or a blanking period from any state
    if (symbol_d2_q == SYMBOL_BS) begin
      line_end   = (state_q == STATE_PIXEL) || (state_q == STATE_STUFF);
      state_next = STATE_VBID;
    end else if (symbol_d2_q == SYMBOL_SS && state_q != STATE_PIXEL && state_q != STATE_STUFF) begin
      state_next = STATE_PACKET_HEAD;
    end else if (symbol_d2_q == SYMBOL_BE && state_q != STATE_PIXEL && state_q != STATE_STUFF) begin
      line_start = 1'b1;
      state_next = STATE_PIXEL;
    end

    // Count a malformed cycle once, inside a packet as the packet
    if (symbol_d2_q == SYMBOL_BAD) begin
      fsm_malformed = 1'b1;
    end
  end

  // Step the free-running state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q      <= STATE_BLANK;
      vbid_count_q <= 2'd0;
      frame_flag_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (symbol_d2_q == SYMBOL_BS) begin
        vbid_count_q <= 2'd0;
      end else if (state_q == STATE_VBID && symbol_d2_q == SYMBOL_DATA) begin
        vbid_count_q <= vbid_count_q + 2'd1;
        if (vbid_count_q == 2'd0) begin
          frame_flag_q <= word_d2_q[0];
        end
      end
    end
  end

  // Capture packet headers and payload
  always_ff @(posedge clk_gated) begin
    if (head_accept) begin
      packet_type_q  <= head_type;
      packet_info_q  <= head_info;
      packet_last_q  <= 4'(head_length - 8'd1);
      packet_kind_q  <= head_kind;
      packet_index_q <= 4'd0;
    end else if (body_accept) begin
      packet_index_q <= packet_index_q + 4'd1;
    end

    if (body_accept && packet_kind_q == KIND_WRITE && packet_index_q == 4'd0) begin
      register_addr_q <= word_d2_q[15:0];
    end
    if (body_accept && packet_kind_q == KIND_READ && packet_index_q == 4'd0) begin
      register_addr_q <= word_d2_q[15:0];
    end
    if (body_accept && packet_index_q == 4'd1) begin
      register_data_q <= word_d2_q;
    end

    if (body_accept && packet_kind_q == KIND_MSA) begin
      case (packet_index_q)
        4'd0: begin
          msa_mvid_zero_q <= word_d2_q[23:0] == 24'd0;
        end
        4'd1: begin
          msa_nvid_zero_q <= word_d2_q[23:0] == 24'd0;
        end
        4'd2: begin
          msa_htotal_q <= word_d2_q[15:0];
          msa_vtotal_q <= word_d2_q[31:16];
        end
        4'd5: begin
          msa_hwidth_q  <= word_d2_q[15:0];
          msa_vheight_q <= word_d2_q[31:16];
        end
        4'd6: begin
          msa_depth_q <= word_d2_q[7:5];
        end
        default: begin
        end
      endcase
    end
  end

  // Hold back frame starts after an invalid MSA, so video cannot start again until a valid MSA arrives
  logic msa_blocked_q;

  always_ff @(posedge clk_gated) begin
    if (reset_q || msa_commit) begin
      msa_blocked_q <= 1'b0;
    end else if (state_q == STATE_PACKET_END && symbol_d2_q == SYMBOL_SE && packet_kind_q == KIND_MSA
                 && !msa_valid) begin
      msa_blocked_q <= 1'b1;
    end
  end

  // Mark a forwarded packet that lost an entry
  logic dropped;

  assign dropped = fifo_wr_valid & fifo_full;

  always_ff @(posedge clk_gated) begin
    if (reset_q || head_accept) begin
      packet_damaged_q <= 1'b0;
    end else if (dropped && packet_forward && (state_q == STATE_PACKET_BODY || state_q == STATE_PACKET_END)) begin
      packet_damaged_q <= 1'b1;
    end
  end

  // Assemble pixels
  logic pad_take;
  logic line_end_take;
  logic pending_abort;

  pcon_ingress_pixel u_pixel (
    .clk              (clk_gated),
    .reset            (reset_q),
    .line_start       (line_start),
    .frame_start      (frame_flag_q && !msa_blocked_q),
    .apply_msa        (msa_commit),
    .msa_deep         (msa_depth_q[1]),
    .msa_words        (msa_hwidth_q[15:2]),
    .line_data        (line_data),
    .data             (word_d2_q),
    .line_end         (line_end),
    .word_valid       (pixel_word_valid),
    .word             (pixel_word),
    .word_first       (pixel_word_first),
    .malformed        (pixel_malformed),
    .pad_pending      (pad_pending),
    .pad_first        (pad_first),
    .pad_words        (pad_words),
    .line_end_pending (line_end_pending),
    .pad_take         (pad_take),
    .line_end_take    (line_end_take),
    .pending_abort    (pending_abort)
  );

  // Choose the FIFO entry, stream entries first
  logic         entry_valid;
  logic [121:0] entry;
  logic         lost_take;

  always_comb begin
    entry_valid   = 1'b1;
    entry         = stream_entry;
    lost_take     = 1'b0;
    pad_take      = 1'b0;
    line_end_take = 1'b0;
    if (stream_valid) begin
      entry = stream_entry;
    end else if (lost_pending_q) begin
      entry     = {TAG_EVENT, 115'd0, EVENT_LOST};
      lost_take = 1'b1;
    end else if (pixel_word_valid) begin
      entry = {pixel_word_first ? TAG_PIXEL_FIRST : TAG_PIXEL, pixel_word};
    end else if (pad_pending) begin
      entry    = {pad_first ? TAG_PIXEL_FIRST : TAG_PIXEL, 120'd0};
      pad_take = 1'b1;
    end else if (line_end_pending) begin
      entry         = {TAG_EVENT, 100'd0, pad_words, 3'd0, EVENT_LINE};
      line_end_take = 1'b1;
    end else begin
      entry_valid = 1'b0;
    end
  end

  // Drop a pending line end when video stops or the next line begins first
  assign pending_abort = stop_video || lost_take || (line_start && (pad_pending || line_end_pending));

  // Note a lost entry and report it once there is room
  always_ff @(posedge clk) begin
    if (reset_q || lost_take) begin
      lost_pending_q <= 1'b0;
    end else if (dropped || (line_start && (pad_pending || line_end_pending))) begin
      lost_pending_q <= 1'b1;
    end
  end

  // Remember whether video ran since the last stop
  always_ff @(posedge clk) begin
    if (reset_q || stop_video || lost_take) begin
      video_seen_q <= 1'b0;
    end else if (pixel_word_valid) begin
      video_seen_q <= 1'b1;
    end
  end

  // Register the FIFO write
  logic         fifo_wr_valid_q;
  logic [121:0] fifo_wr_entry_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fifo_wr_valid_q <= 1'b0;
    end else begin
      fifo_wr_valid_q <= entry_valid;
    end
    if (entry_valid) begin
      fifo_wr_entry_q <= entry;
    end
  end

  assign fifo_wr_valid = fifo_wr_valid_q;
  assign fifo_wr_entry = fifo_wr_entry_q;

  // Register the requests and events for the register file
  logic        cfg_wr_valid_q;
  logic        cfg_rd_valid_q;
  logic [15:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        event_header_error_q;
  logic        event_malformed_q;
  logic        event_fifo_overflow_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_wr_valid_q        <= 1'b0;
      cfg_rd_valid_q        <= 1'b0;
      event_header_error_q  <= 1'b0;
      event_malformed_q     <= 1'b0;
      event_fifo_overflow_q <= 1'b0;
    end else begin
      cfg_wr_valid_q        <= write_strobe;
      cfg_rd_valid_q        <= read_strobe;
      event_header_error_q  <= fsm_header_error;
      event_malformed_q     <= fsm_malformed || pixel_malformed;
      event_fifo_overflow_q <= dropped && !core_in_reset_link;
    end
    if (write_strobe || read_strobe) begin
      cfg_addr_q <= register_addr_q;
      cfg_data_q <= register_data_q;
    end
  end

  assign cfg_wr_valid        = cfg_wr_valid_q;
  assign cfg_wr_addr         = cfg_addr_q;
  assign cfg_wr_data         = cfg_data_q;
  assign cfg_rd_valid        = cfg_rd_valid_q;
  assign cfg_rd_addr         = cfg_addr_q;
  assign event_header_error  = event_header_error_q;
  assign event_malformed     = event_malformed_q;
  assign event_fifo_overflow = event_fifo_overflow_q;

  // Open the section gate two cycles ahead of a packet or a line
  logic gate_busy;
  logic gate_enable_q;

  assign gate_busy = (state_q == STATE_PACKET_HEAD) || (state_q == STATE_PACKET_BODY) || (state_q == STATE_PACKET_END)
                     || (state_q == STATE_PIXEL) || (state_q == STATE_STUFF) || pad_pending || line_end_pending
                     || (symbol_q == SYMBOL_SS) || (symbol_q == SYMBOL_BE)
                     || (symbol_d1_q == SYMBOL_SS) || (symbol_d1_q == SYMBOL_BE)
                     || (symbol_d2_q == SYMBOL_SS) || (symbol_d2_q == SYMBOL_BE);

  always_ff @(posedge clk) begin
    gate_enable_q <= ~rst_n || reset_q || gate_busy;
  end

  assign gate_enable = gate_enable_q;

endmodule
