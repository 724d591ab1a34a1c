// Video timing regenerator

module pcon_timing_regen (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        rst_n,
  output logic        gate_enable,

  input  logic        pkt_valid,
  input  logic [7:0]  pkt_type,
  input  logic [7:0]  pkt_hb1,
  input  logic [3:0]  pkt_index,
  input  logic        pkt_last,
  input  logic [31:0] pkt_data,
  input  logic        event_valid,
  input  logic [4:0]  event_bits,

  input  logic        frame_buffered,
  input  logic signed [5:0] fill_trim,
  input  logic [11:0] start_address,
  output logic [11:0] due_address,
  output logic [116:0] desc_set,
  output logic        desc_hold,
  output logic        desc_dirty,
  output logic        desc_now,
  output logic [11:0] desc_address,
  output logic        desc_request,
  output logic        desc_held,
  input  logic        desc_write_next,
  input  logic        desc_bypass,
  input  logic        desc_bypass_set,
  input  logic        desc_written,
  input  logic        desc_coming,
  input  logic        desc_valid,
  input  logic        desc_tag,
  input  logic [116:0] desc_data,
  output logic        frame_applied,
  output logic        trim_window,
  output logic        frame_wanted,
  output logic        video_begin,
  output logic        video_flush,

  input  logic        core_video_enable,
  input  logic        core_config_valid,
  input  logic        link_in_reset_core,

  output logic        line_valid,
  output logic        line_frame_start,
  output logic        line_frame_set,
  output logic        line_active,
  output logic [13:0] line_number,
  output logic [13:0] line_hwidth,
  output logic        word_due,
  output logic        video_active,
  output logic        video_stop,
  input  logic        underflow,
  input  logic        line_overflow,
  output logic        video_request,
  input  logic        packer_ready,

  output logic        frame_start_pulse,
  output logic        stream_active,

  // lookahead for the packer
  output logic        wrap,
  output logic [11:0] line_wraps_left,
  output logic [11:0] due_words_left,
  output logic        pixel_rate_steady
);

  typedef enum logic [1:0] {
    Idle,
    Starting,
    Active
  } state_t;

  logic   reset_q;
  logic   gate_enable_q;
  state_t state_q;
  logic [1:0] start_count_q;
  logic   video_begin_q;
  logic   video_flush_q;
  logic   video_stop_q;
  logic   video_request_q;
  logic   frame_wanted_q;
  logic   announced_q;

  // MSA staging
  logic [7:0]  msa_seen_q;
  logic        msa_last_q;
  logic [23:0] msa_mvid_q;
  logic [23:0] msa_nvid_q;
  logic [15:0] msa_htotal_q;
  logic [15:0] msa_vtotal_q;
  logic [15:0] msa_hwidth_q;
  logic [15:0] msa_vheight_q;
  logic [2:0]  msa_depth_q;

  // MSA arithmetic, one stage a cycle on shared registers
  logic        s1_valid_q;
  logic        s2_valid_q;
  logic        s3_valid_q;
  logic        s4_valid_q;
  logic        calc_ok_q;
  logic [28:0] calc_m_q;
  logic [30:0] calc_n_q;
  logic [25:0] calc_n_low_q;
  logic [13:0] calc_step_q;
  logic [24:0] calc_m_top_q;
  logic [13:0] msa_hwidth_copy_q;
  logic [11:0] msa_words_per_line_q;
  logic [1:0]  msa_htotal_rest_q;
  logic [13:0] msa_vtotal_copy_q;
  logic [13:0] msa_vheight_copy_q;
  logic [23:0] msa_mvid_copy_q;
  logic [23:0] msa_nvid_copy_q;

  // Pending parameters, which each frame start in the rate buffer carries, and those of the next frame
  logic        pend_valid_q;
  logic [23:0] pend_m_q;
  logic [23:0] pend_n_q;
  logic [13:0] pend_step_q;
  logic [11:0] pend_wa_q;
  logic [11:0] pend_wpl_minus_one_q;
  logic [1:0]  pend_htotal_rest_q;
  logic [13:0] pend_vtotal_minus_two_q;
  logic [13:0] pend_vheight_minus_one_q;
  logic        set_dirty_q;
  logic        next_loaded_q;
  logic        next_has_set_q;
  logic        next_valid_q;
  logic [23:0] next_m_q;
  logic [23:0] next_n_q;
  logic [13:0] next_step_q;
  logic [11:0] next_wa_q;
  logic [11:0] next_wpl_minus_one_q;
  logic        next_wpl_is_one_q;
  logic [1:0]  next_htotal_rest_q;
  logic [13:0] next_vtotal_minus_two_q;
  logic        next_vtotal_is_one_q;
  logic [13:0] next_vheight_minus_one_q;
  logic        desc_known_q;
  logic [11:0] desc_address_q;
  logic [11:0] due_address_q;

  // Current stream parameters
  logic        cur_has_set_q;
  logic [13:0] cur_hwidth_q;
  logic [11:0] cur_wpl_minus_one_q;
  logic [11:0] cur_wpl_minus_two_q;
  logic        cur_wpl_is_one_q;
  logic [1:0]  cur_htotal_rest_q;
  logic [11:0] cur_wa_minus_one_q;
  logic [13:0] cur_vtotal_minus_two_q;
  logic        cur_vtotal_is_one_q;
  logic [13:0] cur_vheight_minus_one_q;

  // Pixel-rate accumulator and trim
  logic [23:0] base_q;
  logic [23:0] n_q;
  logic [13:0] step_q;
  logic signed [5:0] trim_q;
  logic [19:0] offset_q;
  logic [23:0] m_next_q;
  logic [23:0] m_q;
  logic [23:0] d_q;
  logic [23:0] acc_q;
  logic        wrap_q;
  logic        n_changed_q;
  logic        n_changed_late_q;
  logic        trim_due_q;
  logic        seq_start_q;
  logic        seq_busy_q;
  logic [3:0]  seq_count_q;
  logic [8:0]  seq_magnitude_q;
  logic        seq_negative_q;
  logic [22:0] seq_addend_q;
  logic [22:0] seq_sum_q;
  logic        blank_due_q;
  logic        blank_q;
  logic        mean_due_q;
  logic signed [17:0] mean_change_q;
  logic signed [17:0] mean_q;
  logic signed [9:0]  mean_round_q;
  logic [8:0]  mean_magnitude_q;
  logic        mean_negative_q;

  // Line and frame position of the next wrap
  logic [11:0] word_q;
  logic [13:0] line_q;
  logic [1:0]  excess_q;
  logic        long_line_q;
  logic        line_start_q;
  logic        first_line_q;
  logic        line_end_q;
  logic        frame_end_q;
  logic        active_line_q;
  logic        due_q;

  // Outputs to the packer
  logic        line_valid_q;
  logic        line_frame_start_q;
  logic        line_frame_set_q;
  logic        line_active_q;
  logic [13:0] line_number_q;
  logic [13:0] line_hwidth_q;
  logic        word_due_q;
  logic        frame_start_pulse_q;

  // Register the unit reset
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Decide start and stop
  logic msa_busy;
  logic stop_event;
  logic frame_stop;
  logic stop_now;
  logic stream_ready;
  logic begin_now;
  logic flush_now;
  logic running;
  logic msa_change;
  logic frame_next;

  assign msa_busy   = s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q;
  assign stop_event = event_valid & (event_bits[3] | event_bits[4]);
  assign running    = state_q == Active;
  assign frame_next = running & wrap_q & line_end_q & frame_end_q;
  assign frame_stop = frame_next & next_loaded_q & ~next_valid_q;

  assign stop_now  = (state_q != Idle)
                     & (stop_event | underflow | line_overflow | link_in_reset_core | ~core_video_enable
                        | frame_stop);
  assign stream_ready = (state_q == Idle) & pend_valid_q & core_video_enable & core_config_valid
                        & ~link_in_reset_core;
  assign begin_now    = stream_ready & frame_buffered & next_loaded_q & next_valid_q & ~msa_busy & ~stop_event
                        & ~video_flush_q & video_request_q & packer_ready;
  assign flush_now    = stop_now | ((state_q == Idle) & (stop_event | link_in_reset_core | (msa_change & ~begin_now)));

  // Ask the packer for its datapath and hold line 0 back until it answers, because with short lines a second line
  // group would otherwise overwrite the first while it waits. The packer joins within a few cycles, even in the
  // middle of a gap super block.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      video_request_q <= 1'b0;
    end else begin
      video_request_q <= stream_ready & (announced_q | frame_buffered);
    end
  end

  assign video_request = video_request_q;

  // Step the video state. Starting covers the three edges that load the parameters, M and D.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q       <= Idle;
      start_count_q <= '0;
    end else begin
      case (state_q)
        Idle: begin
          if (begin_now) begin
            state_q       <= Starting;
            start_count_q <= '0;
          end
        end
        Starting: begin
          if (stop_now) begin
            state_q <= Idle;
          end else if (start_count_q == 2'd2) begin
            state_q <= Active;
          end else begin
            start_count_q <= start_count_q + 2'd1;
          end
        end
        default: begin
          if (stop_now) begin
            state_q <= Idle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      video_begin_q <= 1'b0;
      video_flush_q <= 1'b0;
      video_stop_q  <= 1'b0;
    end else begin
      video_begin_q <= begin_now;
      video_flush_q <= flush_now;
      video_stop_q  <= stop_now;
    end
  end

  assign video_begin   = video_begin_q;
  assign video_flush   = video_flush_q;
  assign video_stop    = video_stop_q;
  assign video_active  = state_q != Idle;
  assign stream_active = state_q != Idle;

  // Open the gate one cycle ahead of every change of a gated register
  always_ff @(posedge clk) begin
    gate_enable_q <= ~rst_n | reset_q | (state_q != Idle) | begin_now | flush_now | link_in_reset_core
                     | event_valid | msa_busy | desc_write_next | desc_coming;
  end

  assign gate_enable = gate_enable_q;

  // Collect the MSA words. A complete MSA whose values are refused ends with a bad-packet event, and it still
  // replaces the pending set, so that video stays stopped until a valid MSA arrives. Any other bad MSA is dropped.
  logic msa_word;
  logic msa_complete;
  logic msa_commit;
  logic shape_ok;

  assign msa_word     = pkt_valid & (pkt_type == 8'h01) & (pkt_hb1 == 8'h00) & ~pkt_index[3];
  assign msa_complete = (msa_seen_q == 8'hFF) & msa_last_q;
  assign msa_commit   = event_valid & msa_complete & (event_bits[0] | (event_bits[1] & ~shape_ok));

  // Note an MSA since the last stop. A stopped stream thus releases the packer even while its MSA stays valid.
  always_ff @(posedge clk) begin
    if (reset_q || stop_event || link_in_reset_core) begin
      announced_q <= 1'b0;
    end else if (msa_commit) begin
      announced_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q || event_valid || (pkt_valid && !msa_word)) begin
      msa_seen_q <= '0;
      msa_last_q <= 1'b0;
    end else if (msa_word) begin
      if (pkt_index == 4'd0) begin
        msa_seen_q <= 8'h01;
      end else begin
        msa_seen_q[pkt_index[2:0]] <= 1'b1;
      end
      msa_last_q <= pkt_last & (pkt_index == 4'd7);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (msa_word) begin
      case (pkt_index[2:0])
        3'd0: msa_mvid_q <= pkt_data[23:0];
        3'd1: msa_nvid_q <= pkt_data[23:0];
        3'd2: begin
          msa_htotal_q <= pkt_data[15:0];
          msa_vtotal_q <= pkt_data[31:16];
        end
        3'd5: begin
          msa_hwidth_q  <= pkt_data[15:0];
          msa_vheight_q <= pkt_data[31:16];
        end
        3'd6: msa_depth_q <= pkt_data[7:5];
        default: ;
      endcase
    end
  end

  // Check the MSA and form 18 Mvid and the two partial sums of 100 Nvid
  assign shape_ok = ((msa_depth_q == 3'b001) | (msa_depth_q == 3'b010))
                    & (msa_hwidth_q != 16'd0) & (msa_hwidth_q[1:0] == 2'b00) & (msa_hwidth_q <= msa_htotal_q)
                    & (msa_vheight_q != 16'd0) & (msa_vheight_q <= msa_vtotal_q)
                    & (msa_htotal_q[15:14] == 2'b00) & (msa_vtotal_q[15:14] == 2'b00)
                    & (msa_mvid_q != 24'd0) & (msa_nvid_q != 24'd0);

  // Step the stages. A following MSA needs at least nine FIFO entries, so it never meets one in progress.
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= msa_commit;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  // Copy the MSA values, which the next MSA may overwrite before the stages finish
  always_ff @(posedge clk_gated) begin
    if (msa_commit) begin
      msa_mvid_copy_q      <= msa_mvid_q;
      msa_nvid_copy_q      <= msa_nvid_q;
      msa_hwidth_copy_q    <= msa_hwidth_q[13:0];
      msa_words_per_line_q <= msa_htotal_q[13:2];
      msa_htotal_rest_q    <= msa_htotal_q[1:0];
      msa_vtotal_copy_q    <= msa_vtotal_q[13:0];
      msa_vheight_copy_q   <= msa_vheight_q[13:0];
    end
  end

  // Shift M and N right by the least count that brings N below 2^24
  logic [2:0]  shift;
  logic [28:0] m_shifted;
  logic [23:0] n_shifted;
  logic [13:0] step_shifted;

  always_comb begin
    shift = 3'd0;
    for (int bit_index = 24; bit_index <= 30; bit_index++) begin
      if (calc_n_q[bit_index]) begin
        shift = 3'(bit_index - 23);
      end
    end
  end

  assign m_shifted    = calc_m_q >> shift;
  assign n_shifted    = 24'(calc_n_q >> shift);
  assign step_shifted = 14'(m_shifted >> 10);

  // Make the trim step at least 1. The checks on M only refuse pixel clocks outside the range of a DisplayPort
  // link, where sixteen trim steps could take M to zero or up to N.
  logic [13:0] step_at_least_one;

  assign step_at_least_one = (calc_step_q == 14'd0) ? 14'd1 : calc_step_q;

  always_ff @(posedge clk_gated) begin
    if (msa_commit) begin
      calc_ok_q    <= shape_ok & event_bits[0];
      calc_m_q     <= {msa_mvid_q, 4'd0} + {4'd0, msa_mvid_q, 1'b0};
      calc_n_q     <= {1'b0, msa_nvid_q, 6'd0} + {2'd0, msa_nvid_q, 5'd0};
      calc_n_low_q <= {msa_nvid_q, 2'd0};
    end else if (s1_valid_q) begin
      calc_n_q <= calc_n_q + {5'd0, calc_n_low_q};
    end else if (s2_valid_q) begin
      calc_ok_q   <= calc_ok_q & ({2'd0, calc_m_q} < calc_n_q);
      calc_m_q    <= m_shifted;
      calc_n_q    <= {7'd0, n_shifted};
      calc_step_q <= step_shifted;
    end else if (s3_valid_q) begin
      calc_ok_q    <= calc_ok_q & (calc_m_q[23:0] > 24'd16);
      calc_step_q  <= step_at_least_one;
      calc_m_top_q <= {1'b0, calc_m_q[23:0]} + {7'd0, step_at_least_one, 4'd0};
    end
  end

  // Load the pending parameters
  always_ff @(posedge clk_gated) begin
    if (reset_q || link_in_reset_core) begin
      pend_valid_q <= 1'b0;
    end else if (s4_valid_q) begin
      pend_valid_q <= calc_ok_q & (calc_m_top_q < {1'b0, calc_n_q[23:0]});
    end
  end

  // Let the rate buffer hold a frame start only while video may start with it, from a valid MSA on. An MSA still in
  // the stages counts once its shape has passed, because the frame start can follow it within a few entries.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_wanted_q <= 1'b0;
    end else begin
      frame_wanted_q <= core_video_enable & core_config_valid & ~link_in_reset_core
                        & (pend_valid_q | (msa_busy & calc_ok_q) | (msa_commit & shape_ok & event_bits[0]));
    end
  end

  assign frame_wanted = frame_wanted_q;

  always_ff @(posedge clk_gated) begin
    if (s4_valid_q) begin
      pend_m_q                 <= calc_m_q[23:0];
      pend_n_q                 <= calc_n_q[23:0];
      pend_step_q              <= calc_step_q;
      pend_wa_q                <= msa_hwidth_copy_q[13:2];
      pend_wpl_minus_one_q     <= msa_words_per_line_q - 12'd1;
      pend_htotal_rest_q       <= msa_htotal_rest_q;
      pend_vtotal_minus_two_q  <= msa_vtotal_copy_q - 14'd2;
      pend_vheight_minus_one_q <= msa_vheight_copy_q - 14'd1;
    end
  end

  // Hand the pending set to the rate buffer, which writes it ahead of the next frame start once an MSA has changed
  // it, and holds each frame start while an MSA is in the stages
  assign desc_set  = {pend_valid_q, pend_m_q, pend_n_q, pend_step_q, pend_wa_q, pend_wpl_minus_one_q,
                      pend_htotal_rest_q, pend_vtotal_minus_two_q, pend_vheight_minus_one_q};
  assign desc_hold = msa_busy;

  // Find an MSA that changes the pending set, which drops a frame start held while stopped. The copies still hold
  // the MSA before it, whose stages have finished.
  logic msa_same;

  assign msa_same   = pend_valid_q & event_bits[0] & shape_ok
                      & (msa_mvid_q == msa_mvid_copy_q) & (msa_nvid_q == msa_nvid_copy_q)
                      & (msa_hwidth_q[13:0] == msa_hwidth_copy_q)
                      & (msa_htotal_q[13:0] == {msa_words_per_line_q, msa_htotal_rest_q})
                      & (msa_vtotal_q[13:0] == msa_vtotal_copy_q) & (msa_vheight_q[13:0] == msa_vheight_copy_q);
  assign msa_change = msa_commit & ~msa_same;

  always_ff @(posedge clk) begin
    if (reset_q || msa_change) begin
      set_dirty_q <= 1'b1;
    end else if (desc_written) begin
      set_dirty_q <= 1'b0;
    end
  end

  // Write a refused set at once, because no frame start follows it before a valid MSA, and its frame must still
  // stop the video at its regenerated start
  assign desc_dirty = set_dirty_q;
  assign desc_now   = set_dirty_q & ~pend_valid_q & ~msa_busy;

  // Find the wraps that are sent and the wrap that ends a frame
  logic fire;
  logic emit;
  logic frame_wrap;
  logic apply;

  assign fire       = running & wrap_q;
  assign emit       = fire & ~stop_now;
  assign frame_wrap = fire & line_end_q & frame_end_q;
  assign apply      = frame_wrap;

  // Count the words due, skipping the set that heads each frame
  logic [11:0] due_address_next;

  assign due_address_next = video_begin_q ? start_address + 12'(next_has_set_q)
                                          : due_address_q + 12'(fire & due_q) + 12'(apply & next_loaded_q & next_has_set_q);

  always_ff @(posedge clk_gated) begin
    if (video_begin_q || (fire && due_q) || apply) begin
      due_address_q <= due_address_next;
    end
  end

  assign due_address = due_address_q;

  // Take the next frame's set from the rate buffer, as its first word is written or by a read once it is
  // The set of a frame start held while stopped comes with its write, so that video begins with that frame's own
  // values. While video runs, the next frame's first word is asked for from the start of the last active line,
  // whose end places it. A first word without the set tag heads a frame that keeps the values of the frame before.
  // A stream within the fill rules has written it by the regenerated frame start. A frame whose first word has not
  // arrived then, as at the end of a stream, also keeps the values of the frame before, and a read of its missing
  // words is an underflow.
  logic [116:0] desc_source;
  logic         desc_load;
  logic         desc_has_set;

  assign desc_load    = desc_bypass | desc_valid;
  assign desc_has_set = desc_bypass ? desc_bypass_set : desc_tag;
  assign desc_source  = desc_bypass ? desc_set : desc_data;

  always_ff @(posedge clk_gated) begin
    if (desc_bypass || (desc_valid && desc_tag)) begin
      {next_valid_q, next_m_q, next_n_q, next_step_q, next_wa_q, next_wpl_minus_one_q, next_htotal_rest_q,
       next_vtotal_minus_two_q, next_vheight_minus_one_q} <= desc_source;
      next_wpl_is_one_q    <= desc_source[41:30] == 12'd0;
      next_vtotal_is_one_q <= desc_source[27:14] == 14'h3FFF;
    end
    if (desc_load) begin
      next_has_set_q <= desc_has_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      next_loaded_q <= 1'b0;
    end else if (desc_load) begin
      next_loaded_q <= 1'b1;
    end else if (video_begin_q || apply || video_flush_q) begin
      next_loaded_q <= 1'b0;
    end
  end

  logic last_active_next;

  assign last_active_next = fire & line_end_q & ~frame_end_q & active_line_q
                            & ((line_q + 14'd1) == cur_vheight_minus_one_q);

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      desc_known_q <= 1'b0;
    end else if (video_begin_q || apply) begin
      desc_known_q   <= next_vheight_minus_one_q == 14'd0;
      desc_address_q <= due_address_next + next_wa_q;
    end else if (last_active_next) begin
      desc_known_q   <= 1'b1;
      desc_address_q <= due_address_next + cur_hwidth_q[13:2];
    end
  end

  assign desc_address  = desc_address_q;
  assign desc_request  = (state_q != Idle) & desc_known_q & ~next_loaded_q;
  assign desc_held     = next_loaded_q & next_has_set_q;
  assign frame_applied = apply & next_loaded_q & next_has_set_q;

  // Take the next set at video begin and at the regenerated frame start that it describes
  always_ff @(posedge clk_gated) begin
    if (video_begin_q || apply) begin
      cur_has_set_q           <= next_loaded_q & next_has_set_q;
      cur_hwidth_q            <= {next_wa_q, 2'b00};
      cur_wpl_minus_one_q     <= next_wpl_minus_one_q;
      cur_wpl_minus_two_q     <= next_wpl_minus_one_q - 12'd1;
      cur_wpl_is_one_q        <= next_wpl_is_one_q;
      cur_htotal_rest_q       <= next_htotal_rest_q;
      cur_wa_minus_one_q      <= next_wa_q - 12'd1;
      cur_vtotal_minus_two_q  <= next_vtotal_minus_two_q;
      cur_vtotal_is_one_q     <= next_vtotal_is_one_q;
      cur_vheight_minus_one_q <= next_vheight_minus_one_q;
      base_q                  <= next_m_q;
      n_q                     <= next_n_q;
      step_q                  <= next_step_q;
    end
  end

  // Clear the accumulator for two edges after N changes, because a smaller N could leave it out of range
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      n_changed_q      <= 1'b0;
      n_changed_late_q <= 1'b0;
    end else begin
      n_changed_q      <= apply & (next_n_q != n_q);
      n_changed_late_q <= n_changed_q;
    end
  end

  // Step the trim of M once an active line towards the level that the fill asks for. Blanking lines are skipped,
  // because no pixels enter or leave then and the fill that they see is low by up to the width of the blanking.
  logic trim_up;
  logic trim_down;

  assign trim_up   = trim_due_q & (trim_q < fill_trim);
  assign trim_down = trim_due_q & (trim_q > fill_trim);

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      trim_due_q  <= 1'b0;
      blank_due_q <= 1'b0;
      seq_start_q <= 1'b0;
    end else begin
      trim_due_q  <= emit & line_start_q & active_line_q;
      blank_due_q <= emit & line_start_q & ~active_line_q & ~blank_q;
      seq_start_q <= apply | trim_up | trim_down | blank_due_q | (trim_due_q & blank_q);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (video_begin_q) begin
      trim_q <= '0;
    end else if (trim_up) begin
      trim_q <= trim_q + 6'sd1;
    end else if (trim_down) begin
      trim_q <= trim_q - 6'sd1;
    end
  end

  // Average the trim over the active lines, a thirty-second of the difference a line, in 1/4096 of a step. Lines
  // whose fill asks for more than seven steps are left out, so that a fill far from a new target does not carry
  // its trim into the mean.
  always_ff @(posedge clk_gated) begin
    if (reset_q || video_begin_q) begin
      mean_due_q <= 1'b0;
      mean_q     <= '0;
    end else begin
      mean_due_q <= trim_due_q & (fill_trim[5:3] == 3'b000 || fill_trim[5:3] == 3'b111);
      if (mean_due_q) begin
        mean_q <= mean_q + mean_change_q;
      end
    end
  end

  // Form the change and the rounded magnitude only in the cycles after the trim or the mean may have moved
  logic mean_moved_q;
  logic mean_rounded_q;

  always_ff @(posedge clk_gated) begin
    mean_moved_q   <= reset_q | video_begin_q | mean_due_q;
    mean_rounded_q <= mean_moved_q;
  end

  always_ff @(posedge clk_gated) begin
    if (trim_due_q) begin
      mean_change_q <= $signed({{5{trim_q[5]}}, trim_q, 7'd0}) - $signed({{5{mean_q[17]}}, mean_q[17:5]});
    end
    if (mean_moved_q) begin
      mean_round_q <= mean_q[17:8] + {9'd0, mean_q[7]};
    end
    if (mean_rounded_q) begin
      mean_magnitude_q <= mean_round_q[9] ? 9'(-mean_round_q) : mean_round_q[8:0];
      mean_negative_q  <= mean_round_q[9];
    end
  end

  // Apply the mean in place of the trim from the first blanking line to the next active line, so that the blanking
  // sees the stream's own offset and not the point of the trim's cycle that the last active line left.
  always_ff @(posedge clk_gated) begin
    if (reset_q || video_begin_q) begin
      blank_q <= 1'b0;
    end else if (blank_due_q) begin
      blank_q <= 1'b1;
    end else if (trim_due_q) begin
      blank_q <= 1'b0;
    end
  end

  // Multiply the trim or the mean by the step, one bit a cycle, whenever either changes. The mean is in sixteenths
  // of a step and takes nine cycles. The trim enters four bits up, so that it keeps its five cycles.
  always_ff @(posedge clk_gated) begin
    if (reset_q || video_begin_q) begin
      seq_busy_q <= 1'b0;
      offset_q   <= '0;
    end else if (seq_start_q) begin
      seq_busy_q <= 1'b1;
      seq_sum_q  <= '0;
      if (blank_q) begin
        seq_count_q     <= 4'd0;
        seq_addend_q    <= {9'd0, step_q};
        seq_magnitude_q <= mean_magnitude_q;
        seq_negative_q  <= mean_negative_q;
      end else begin
        seq_count_q     <= 4'd4;
        seq_addend_q    <= {5'd0, step_q, 4'd0};
        seq_magnitude_q <= {4'd0, trim_q[5] ? 5'(-trim_q) : trim_q[4:0]};
        seq_negative_q  <= trim_q[5];
      end
    end else if (seq_busy_q) begin
      if (seq_count_q == 4'd9) begin
        seq_busy_q <= 1'b0;
        offset_q   <= seq_negative_q ? -{1'b0, seq_sum_q[22:4]} : {1'b0, seq_sum_q[22:4]};
      end else begin
        if (seq_magnitude_q[0]) begin
          seq_sum_q <= seq_sum_q + seq_addend_q;
        end
        seq_addend_q    <= {seq_addend_q[21:0], 1'b0};
        seq_magnitude_q <= {1'b0, seq_magnitude_q[8:1]};
        seq_count_q     <= seq_count_q + 4'd1;
      end
    end
  end

  // Form M and D = M - N a cycle apart, so that the accumulator always sees a matching pair. They are loaded only
  // in the two cycles after the base, N or the offset changed.
  logic operands_change;
  logic operands_changed_q;
  logic operands_settling_q;

  assign operands_change = reset_q | video_begin_q | apply | (~seq_start_q & seq_busy_q & (seq_count_q == 4'd9));

  always_ff @(posedge clk_gated) begin
    operands_changed_q  <= operands_change;
    operands_settling_q <= operands_changed_q;
  end

  always_ff @(posedge clk_gated) begin
    if (operands_changed_q) begin
      m_next_q <= base_q + {{4{offset_q[19]}}, offset_q};
    end
    if (operands_changed_q | operands_settling_q) begin
      m_q <= m_next_q;
      d_q <= m_next_q - n_q;
    end
  end

  // Accumulate. The carry of acc + D is set exactly when acc + M >= N, and each carry is one four-pixel word.
  logic [23:0] sum_m;
  logic [24:0] sum_d;

  assign sum_m = acc_q + m_q;
  assign sum_d = {1'b0, acc_q} + {1'b0, d_q};

  always_ff @(posedge clk_gated) begin
    if (reset_q || video_begin_q || n_changed_q || n_changed_late_q) begin
      acc_q  <= '0;
      wrap_q <= 1'b0;
    end else if (running) begin
      acc_q  <= sum_d[24] ? sum_d[23:0] : sum_m;
      wrap_q <= sum_d[24];
    end else begin
      wrap_q <= 1'b0;
    end
  end

  // Advance the line position at each wrap, working out the flags of the next wrap ahead of it. A line is
  // htotal / 4 wraps, one more while the pixels carried over from earlier lines are fewer than htotal mod 4.
  logic [1:0] excess_next;
  logic       long_next_line;
  logic       long_next_frame;

  assign excess_next        = excess_q - cur_htotal_rest_q;
  assign long_next_line     = cur_htotal_rest_q > excess_next;
  assign long_next_frame    = next_htotal_rest_q > excess_next;

  always_ff @(posedge clk_gated) begin
    if (video_begin_q) begin
      word_q        <= '0;
      line_q        <= '0;
      excess_q      <= '0;
      long_line_q   <= next_htotal_rest_q != 2'd0;
      line_start_q  <= 1'b1;
      first_line_q  <= 1'b1;
      line_end_q    <= next_wpl_is_one_q & (next_htotal_rest_q == 2'd0);
      frame_end_q   <= next_vtotal_is_one_q;
      active_line_q <= 1'b1;
      due_q         <= 1'b1;
    end else if (fire) begin
      if (line_end_q) begin
        word_q       <= '0;
        excess_q     <= excess_next;
        line_start_q <= 1'b1;
        if (frame_end_q) begin
          line_q        <= '0;
          long_line_q   <= long_next_frame;
          first_line_q  <= 1'b1;
          line_end_q    <= next_wpl_is_one_q & ~long_next_frame;
          frame_end_q   <= next_vtotal_is_one_q;
          active_line_q <= 1'b1;
          due_q         <= 1'b1;
        end else begin
          line_q        <= line_q + 14'd1;
          long_line_q   <= long_next_line;
          first_line_q  <= 1'b0;
          line_end_q    <= cur_wpl_is_one_q & ~long_next_line;
          frame_end_q   <= line_q == cur_vtotal_minus_two_q;
          active_line_q <= active_line_q & (line_q != cur_vheight_minus_one_q);
          due_q         <= active_line_q & (line_q != cur_vheight_minus_one_q);
        end
      end else begin
        word_q       <= word_q + 12'd1;
        line_start_q <= 1'b0;
        line_end_q   <= word_q == (long_line_q ? cur_wpl_minus_one_q : cur_wpl_minus_two_q);
        due_q        <= due_q & (word_q != cur_wa_minus_one_q);
      end
    end
  end

  // Ask the fill monitor for its level from the wrap before a line end to the cycle after the line start, which
  // covers the two edges of its pipeline before the trim reads it even with a wrap in every cycle
  logic trim_window_q;

  always_ff @(posedge clk_gated) begin
    trim_window_q <= line_start_q;
  end

  assign trim_window = trim_window_q | line_start_q | line_end_q;

  // Hand the packer its line groups and word credits
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      line_valid_q        <= 1'b0;
      word_due_q          <= 1'b0;
      frame_start_pulse_q <= 1'b0;
    end else begin
      line_valid_q        <= emit & line_start_q;
      word_due_q          <= emit & due_q;
      frame_start_pulse_q <= emit & line_start_q & first_line_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (emit && line_start_q) begin
      line_frame_start_q <= first_line_q;
      line_frame_set_q   <= first_line_q & cur_has_set_q;
      line_active_q      <= active_line_q;
      line_number_q      <= line_q;
      line_hwidth_q      <= cur_hwidth_q;
    end
  end

  // Count the wraps and due words left before the next line start, for the packer's deadline. The flags stay on
  // the ungated clock, and the counts load only with a line group or a word credit.
  logic        wrap_out_q;
  logic        rate_steady_q;
  logic [11:0] line_wraps_left_q;
  logic [11:0] due_words_left_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wrap_out_q    <= 1'b0;
      rate_steady_q <= 1'b0;
    end else begin
      wrap_out_q    <= emit;
      rate_steady_q <= running & ~(apply & ((next_n_q != n_q) | (next_m_q != base_q)));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q || video_begin_q) begin
      line_wraps_left_q <= '0;
      due_words_left_q  <= '0;
    end else if (emit) begin
      if (line_start_q) begin
        line_wraps_left_q <= cur_wpl_minus_one_q + 12'(long_line_q);
        due_words_left_q  <= active_line_q ? cur_wa_minus_one_q : 12'd0;
      end else begin
        line_wraps_left_q <= line_wraps_left_q - 12'd1;
        if (due_q) begin
          due_words_left_q <= due_words_left_q - 12'd1;
        end
      end
    end
  end

  assign wrap              = wrap_out_q;
  assign line_wraps_left   = line_wraps_left_q;
  assign due_words_left    = due_words_left_q;
  assign pixel_rate_steady = rate_steady_q;

  assign line_valid        = line_valid_q;
  assign line_frame_start  = line_frame_start_q;
  assign line_frame_set    = line_frame_set_q;
  assign line_active       = line_active_q;
  assign line_number       = line_number_q;
  assign line_hwidth       = line_hwidth_q;
  assign word_due          = word_due_q;
  assign frame_start_pulse = frame_start_pulse_q;

  // Check that the trimmed increment stays below N while the accumulator uses it, and the lookahead counts against
  // the line flags
  always_ff @(posedge clk) begin
    if (!reset_q && running) begin
      assert (n_changed_q || n_changed_late_q || m_q < n_q)
        else $error("pixel-rate increment %0d not below N %0d", m_q, n_q);
      assert ((line_wraps_left_q == 12'd0) == line_start_q)
        else $error("%0d wraps left before the line start where the next wrap starts a line: %0d", line_wraps_left_q,
                    line_start_q);
      assert (due_q || due_words_left_q == 12'd0)
        else $error("%0d words left to fall due with no word due at the next wrap", due_words_left_q);
    end
  end

endmodule
