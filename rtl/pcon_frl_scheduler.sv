// FRL packer slot scheduler

module pcon_frl_scheduler (
  input  logic        clk,
  input  logic        reset,

  // projected slot
  input  logic [8:0]  position_q,
  input  logic [9:0]  window_q,
  input  logic        moved_q,
  input  logic        datapath_q,
  input  logic        datapath_next_q,
  input  logic        datapath_join,
  input  logic        slip_empty,
  input  logic        group_sent,

  // timing regenerator
  input  logic        line_valid,
  input  logic        line_frame_start,
  input  logic        line_frame_set,
  input  logic        line_active,
  input  logic [13:0] line_number,
  input  logic [13:0] line_hwidth,
  input  logic        word_due,
  input  logic        video_active,
  input  logic        video_request,
  input  logic        video_stop,
  output logic        underflow,
  output logic        line_overflow,

  // rate buffer and islands
  input  logic        rd_available,
  output logic        rd_issue,
  output logic        rd_slot,
  output logic        rd_slot_ahead,
  output logic        rd_skip,
  input  logic        island_valid,
  input  logic [63:0] island_part,
  output logic        island_take,

  // issued group
  output logic        issue_valid,
  output logic        issue_video,
  output logic [63:0] issue_word,
  output logic        stream_work,
  output logic        projection_load,
  output logic        projection_loaded,
  output logic        line_waiting,
  output logic [13:0] credits_owed,
  output logic        credits_held,
  output logic        credits_event
);

  localparam logic [3:0] KIND_LINE = 4'd2;
  localparam logic [11:0] CREDIT_LIMIT = 12'hFFE;

  logic [8:0]  payload_ahead_q;
  logic [8:0]  wraps_ahead_q;
  logic [7:0]  payload_here;
  logic [7:0]  wraps_here;
  logic [2:0]  transfers_ahead;
  logic        slot_next;
  logic        slot_q;
  logic        slot_open;
  logic [2:0]  slot_transfers;
  logic [2:0]  slot_room;
  logic [2:0]  slot_room_q;
  logic [3:0]  outstanding_q;

  logic        line_pending_q;
  logic        line_frame_start_q;
  logic        line_frame_set_q;
  logic        line_active_q;
  logic [13:0] line_number_q;
  logic [13:0] line_hwidth_q;
  logic [11:0] credits_q;
  logic        video_due_q;
  logic [11:0] next_credits_q;
  logic        second_pending_q;
  logic        second_frame_start_q;
  logic        second_frame_set_q;
  logic        second_active_q;
  logic [13:0] second_number_q;
  logic [13:0] second_hwidth_q;
  logic [11:0] second_credits_q;
  logic        halted_q;
  logic        underflow_q;
  logic        line_overflow_q;

  logic        issue_line;
  logic        starved;
  logic        line_accepted;
  logic        line_lost;
  logic        cut;
  logic        line_pending_next;
  logic        second_pending_next;
  logic        tail_second_kept;
  logic        tail_first_kept;
  logic        tail_second_issued;
  logic        tail_first_issued;
  logic        credits_due;
  logic        credits_grow;
  logic [11:0] credits_read;
  logic [11:0] credits_kept;
  logic [11:0] credits_line;
  logic [11:0] next_credits_kept;
  logic [11:0] next_credits_issued;
  logic [11:0] second_credits_kept;
  logic        projection_load_q;
  logic        credits_load;

  // Test whether the position a fixed offset ahead is a full payload position, by comparing against shifted
  // constants
  function automatic logic ahead_within(input logic [8:0] position, input int offset, input int low, input int high);
    if (low - offset >= 0)
      return position >= 9'(low - offset) && position <= 9'(high - offset);
    return position <= 9'(high - offset) || position >= 9'(low - offset + 511);
  endfunction

  function automatic logic payload_ahead(input logic [8:0] position, input int offset);
    return ahead_within(position, offset, 1, 125) || ahead_within(position, offset, 129, 253) ||
           ahead_within(position, offset, 256, 380) || ahead_within(position, offset, 384, 508);
  endfunction

  // Add the two video groups of a word due, saturating
  function automatic logic [11:0] add_credits(input logic [11:0] credits, input logic add);
    return (add && credits < CREDIT_LIMIT) ? credits + 12'd2 : credits;
  endfunction

  // Classify the positions ahead of the output one cycle early, and pick them with the transfer of the last cycle.
  // No slot opens without the datapath in this or the next super block, so the flags hold while neither can be
  // chosen. The next super block's flag can rise only from position 499 on, so the flags load in every cycle from
  // there, whatever the packer's rule says, which keeps the rule off the path into the pattern copy's prediction. A
  // join in a gap super block loads them in the cycle before the datapath flag rises.
  assign projection_load = datapath_q || datapath_next_q || datapath_join || !slip_empty || position_q >= 9'd499;

  always_ff @(posedge clk) begin
    if (projection_load) begin
      for (int offset = 0; offset < 9; offset++) begin
        payload_ahead_q[offset] <= payload_ahead(position_q, offset);
        wraps_ahead_q[offset] <= position_q >= 9'(511 - offset);
      end
    end
  end

  assign payload_here = moved_q ? payload_ahead_q[8:1] : payload_ahead_q[7:0];
  assign wraps_here = moved_q ? wraps_ahead_q[8:1] : wraps_ahead_q[7:0];

  // Find the slot seven cycles ahead
  always_comb begin
    transfers_ahead = 3'd0;
    for (int index = 2; index <= 8; index++)
      transfers_ahead = transfers_ahead + 3'(window_q[index]);
  end

  assign slot_next = window_q[9] && payload_here[transfers_ahead] &&
                     (wraps_here[transfers_ahead] ? datapath_next_q : datapath_q);

  always_ff @(posedge clk) begin
    if (reset)
      slot_q <= 1'b0;
    else
      slot_q <= slot_next;
  end

  // Count the payload positions sent before the slot. A group issued now is on time only if every group issued
  // before it can take one of them, so after a departure the scheduler leaves slots empty until the lag is gone.
  always_comb begin
    slot_transfers = 3'd0;
    for (int index = 3; index <= 8; index++)
      slot_transfers = slot_transfers + 3'(window_q[index]);
    slot_room = 3'd0;
    for (int index = 0; index < 6; index++)
      slot_room = slot_room + 3'(3'(index) < slot_transfers &&
                                 (window_q[2] ? payload_here[index + 1] : payload_here[index]));
  end

  always_ff @(posedge clk) begin
    if (projection_load)
      slot_room_q <= slot_room;
  end

  always_ff @(posedge clk) begin
    if (reset)
      outstanding_q <= 4'd0;
    else if (group_sent)
      outstanding_q <= outstanding_q + 4'(issue_valid) - 4'd1;
    else
      outstanding_q <= outstanding_q + 4'(issue_valid);
  end

  // Pick the group for the slot. The line group waits for the credits of the line before it, so that a late
  // line never overtakes video groups that are still owed. Island parts go ahead of the current line's video,
  // which the packer holds back on purpose.
  assign slot_open = slot_q && slip_empty && outstanding_q <= {1'b0, slot_room_q};
  assign rd_issue = slot_open && video_due_q && rd_available && (line_pending_q || !island_valid);
  assign starved = slot_open && video_due_q && !rd_available && (line_pending_q || !island_valid);
  assign issue_line = slot_open && !video_due_q && line_pending_q;
  assign island_take = slot_open && !line_pending_q && island_valid;

  assign issue_valid = rd_issue || issue_line || island_take;

  // Step the rate buffer's reader over the set that heads a frame, with the frame's first line group, since the
  // words of the line before have all been read by then
  assign rd_skip = issue_line && line_frame_set_q;
  assign issue_video = rd_issue;
  assign issue_word = issue_line ? {28'd0, line_hwidth_q, line_number_q, 2'b00, line_active_q, line_frame_start_q,
                                    KIND_LINE}
                                 : island_part;

  // Flag a read slot from registers alone. The rate buffer keeps its write out of the read bank while this is
  // high, so that its write side does not wait for rd_issue. It takes every term of rd_issue but rd_available,
  // because a slot that cannot issue, such as one projected through a tx_ready hold, would stall the write.
  assign rd_slot = slot_open && video_due_q && (line_pending_q || !island_valid);

  // Flag a read slot that may come in the next cycle, for the enables of the bank clock gates. Video credits can
  // appear only from a word due or with a waiting line group, so this covers every rd_slot of the next cycle.
  assign rd_slot_ahead = !reset && slot_next && (video_due_q || credits_due || line_pending_q);

  // Hold up to two line groups and the video credits. Credits that arrive while line groups wait belong to the
  // last of them. A third line group while two wait cuts the video as an underflow does, because a hold of
  // tx_ready beyond its bound has left the packer too far behind. The outcomes of the issue are formed beside it
  // from registers, so that the issue only selects.
  assign line_accepted = line_valid && !halted_q;
  assign line_lost = line_accepted && second_pending_q && !issue_line;
  assign cut = starved || line_lost;
  assign line_pending_next = line_accepted || second_pending_q || (line_pending_q && !issue_line);
  assign second_pending_next = issue_line ? second_pending_q && line_accepted
                                          : second_pending_q || (line_pending_q && line_accepted);
  assign credits_due = word_due && !halted_q;

  // Find the last waiting line group, which takes a credit due now, without and with a line group issued
  assign tail_second_kept = second_pending_q || (line_pending_q && line_accepted);
  assign tail_first_kept = !tail_second_kept && (line_pending_q || line_accepted);
  assign tail_second_issued = second_pending_q && line_accepted;
  assign tail_first_issued = !tail_second_issued && (second_pending_q || line_accepted);

  assign credits_grow = credits_due && !line_accepted && !line_pending_q && credits_q < CREDIT_LIMIT;
  assign credits_read = credits_grow ? credits_q + 12'd1 : credits_q - 12'd1;
  assign credits_kept = credits_grow ? credits_q + 12'd2 : credits_q;
  assign credits_line = add_credits(next_credits_q, credits_due && !tail_second_issued && !tail_first_issued);
  assign next_credits_kept = add_credits(next_credits_q, credits_due && tail_first_kept);
  assign next_credits_issued = add_credits(second_credits_q, credits_due && tail_first_issued);
  assign second_credits_kept = add_credits(second_credits_q, credits_due && tail_second_kept);

  // Load the credits only on the events that change them
  assign credits_load = reset || video_stop || starved || line_valid || word_due || issue_line || rd_issue;

  always_ff @(posedge clk) begin
    if (credits_load) begin
      if (reset || video_stop || cut) begin
        line_pending_q <= 1'b0;
        second_pending_q <= 1'b0;
        credits_q <= 12'd0;
        video_due_q <= 1'b0;
        next_credits_q <= 12'd0;
        second_credits_q <= 12'd0;
      end else begin
        line_pending_q <= line_pending_next;
        second_pending_q <= second_pending_next;
        if (issue_line) begin
          credits_q <= credits_line;
          video_due_q <= credits_line != 12'd0;
          next_credits_q <= next_credits_issued;
          second_credits_q <= (credits_due && tail_second_issued) ? 12'd2 : 12'd0;
        end else if (rd_issue) begin
          credits_q <= credits_read;
          video_due_q <= credits_read != 12'd0;
          next_credits_q <= next_credits_kept;
          second_credits_q <= second_credits_kept;
        end else begin
          credits_q <= credits_kept;
          video_due_q <= credits_kept != 12'd0;
          next_credits_q <= next_credits_kept;
          second_credits_q <= second_credits_kept;
        end
      end
    end
  end

  // Check that the projection was loaded in the cycle before any slot decision could read it
  always_ff @(posedge clk)
    projection_load_q <= projection_load;

  always_ff @(posedge clk) begin
    if (!reset && (datapath_q || datapath_next_q))
      assert (projection_load_q) else $error("slot projection was held in the cycle before the datapath needed it");
    if (!reset && !credits_load)
      assert (line_pending_next == line_pending_q && second_pending_next == second_pending_q &&
              credits_kept == credits_q && (credits_kept != 12'd0) == video_due_q &&
              next_credits_kept == next_credits_q && second_credits_kept == second_credits_q)
        else $error("scheduler credits held in a cycle that changes them");
  end

  // Check that every line group taken waits in the queue until it is issued or the video is cut
  logic [1:0] waiting_q;

  always_ff @(posedge clk) begin
    if (reset || video_stop || cut)
      waiting_q <= 2'd0;
    else
      waiting_q <= waiting_q + 2'(line_accepted) - 2'(issue_line);
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (waiting_q == 2'(line_pending_q) + 2'(second_pending_q))
        else $error("line queue holds %0d line groups where %0d were taken and not issued",
                    2'(line_pending_q) + 2'(second_pending_q), waiting_q);
  end

  // Queue the line groups. The second place loads with every line group that finds the first one taken, and is
  // read only once it holds a waiting one.
  always_ff @(posedge clk) begin
    if (issue_line && second_pending_q) begin
      line_frame_start_q <= second_frame_start_q;
      line_frame_set_q <= second_frame_set_q;
      line_active_q <= second_active_q;
      line_number_q <= second_number_q;
      line_hwidth_q <= second_hwidth_q;
    end else if (line_accepted && (issue_line || !line_pending_q)) begin
      line_frame_start_q <= line_frame_start;
      line_frame_set_q <= line_frame_set;
      line_active_q <= line_active;
      line_number_q <= line_number;
      line_hwidth_q <= line_hwidth;
    end
  end

  always_ff @(posedge clk) begin
    if (line_accepted && line_pending_q) begin
      second_frame_start_q <= line_frame_start;
      second_frame_set_q <= line_frame_set;
      second_active_q <= line_active;
      second_number_q <= line_number;
      second_hwidth_q <= line_hwidth;
    end
  end

  // Stop taking video after an underflow or a lost line group until the regenerator has stopped
  always_ff @(posedge clk) begin
    if (reset) begin
      halted_q <= 1'b0;
      underflow_q <= 1'b0;
      line_overflow_q <= 1'b0;
    end else begin
      halted_q <= cut || (halted_q && video_active && !video_stop);
      underflow_q <= starved;
      line_overflow_q <= line_lost;
    end
  end

  // Tell the packer's rule what waits and what is owed
  assign projection_loaded = projection_load_q;
  assign line_waiting = line_pending_q || line_valid;
  assign credits_owed = 14'(credits_q) + 14'(next_credits_q) + 14'(second_credits_q);
  assign credits_held = video_due_q || next_credits_q != 12'd0 || second_credits_q != 12'd0;
  assign credits_event = credits_load;

  assign underflow = underflow_q;
  assign line_overflow = line_overflow_q;
  assign stream_work = video_active || video_request || line_pending_q || video_due_q || next_credits_q != 12'd0 ||
                       island_valid;

endmodule
