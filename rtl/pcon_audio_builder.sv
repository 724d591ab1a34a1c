// Data-island packet builder

module pcon_audio_builder (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        sample_flush,

  input  logic        acr_ready,
  input  logic [19:0] acr_cts,
  input  logic [19:0] acr_n,
  output logic        acr_taken,

  input  logic        sample_available,
  input  logic [7:0]  sample_row,
  output logic        sample_read_request,
  output logic [7:0]  sample_read_row,
  input  logic        sample_read_grant,
  input  logic [63:0] sample_read_data,
  output logic        sample_pop,
  output logic [2:0]  sample_pop_rows,

  input  logic        frame_start,
  input  logic [31:0] infoframe_valid,
  input  logic        infoframe_writing,
  output logic        infoframe_read_request,
  output logic [6:0]  infoframe_read_row,
  input  logic        infoframe_read_grant,
  input  logic [63:0] infoframe_read_data,

  output logic        island_valid,
  output logic [63:0] island_part,
  input  logic        island_take,

  output logic [19:0] audio_cts,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH_SAMPLE,
    FETCH_INFOFRAME,
    LOAD,
    OFFER
  } state_t;

  state_t       state_q;
  logic [247:0] packet_q;
  logic [63:0]  part_q;
  logic [2:0]   part_index_q;
  logic         island_valid_q;
  logic [31:0]  pending_q;
  logic [4:0]   slot_q;
  logic [1:0]   row_q;
  logic         read_wait_q;
  logic [1:0]   read_pipe_q;
  logic         sample_pop_q;
  logic [2:0]   sample_pop_rows_q;
  logic [19:0]  audio_cts_q;

  // Find the lowest infoframe type still to send
  logic [4:0] lowest_slot;

  always_comb begin
    lowest_slot = '0;
    for (int i = 31; i >= 0; i--) begin
      if (pending_q[i]) begin
        lowest_slot = 5'(i);
      end
    end
  end

  // Drop a type from the list while it is fetched
  logic        infoframe_select;
  logic [31:0] fetched_slot;
  logic [31:0] pending_next;

  assign infoframe_select = (state_q == IDLE) && !acr_ready && !(sample_available && !sample_flush)
                         && (pending_q != '0) && !clear;
  assign fetched_slot     = (state_q == FETCH_INFOFRAME) ? (32'd1 << slot_q) : '0;
  assign pending_next     = (frame_start ? infoframe_valid : pending_q) & ~fetched_slot;

  // Issue one row read at a time and take its data two cycles after the grant
  logic read_issued;
  logic read_returned;

  assign sample_read_request    = (state_q == FETCH_SAMPLE) && !read_wait_q && !sample_flush;
  assign sample_read_row        = sample_row + {6'd0, row_q};
  assign infoframe_read_request = (state_q == FETCH_INFOFRAME) && !read_wait_q && !infoframe_writing && !clear;
  assign infoframe_read_row     = {slot_q, row_q};
  assign read_issued            = (sample_read_request && sample_read_grant)
                               || (infoframe_read_request && infoframe_read_grant);
  assign read_returned          = read_pipe_q[1];

  // Map two channel words onto one audio subpacket
  logic [55:0] sample_subpacket;
  logic        sample_block_start;
  logic        sample_layout;

  assign sample_subpacket   = {sample_read_data[59:56], sample_read_data[27:24],
                               sample_read_data[55:32], sample_read_data[23:0]};
  assign sample_block_start = sample_read_data[28];
  assign sample_layout      = sample_read_data[29];

  // Form the clock regeneration subpacket
  logic [55:0] acr_subpacket;

  assign acr_subpacket = {acr_n[7:0], acr_n[15:8], 4'd0, acr_n[19:16],
                          acr_cts[7:0], acr_cts[15:8], 4'd0, acr_cts[19:16], 8'h00};

  // Compute the header and subpacket parity from the held packet
  logic [39:0] parity;

  pcon_bch_parity #(
    .BYTES (3)
  ) u_bch_header (
    .data   (packet_q[23:0]),
    .parity (parity[7:0])
  );

  for (genvar k = 0; k < 4; k++) begin : gen_subpacket_parity
    pcon_bch_parity #(
      .BYTES (7)
    ) u_bch_subpacket (
      .data   (packet_q[24+56*k +: 56]),
      .parity (parity[8+8*k +: 8])
    );
  end

  // Lay out the 36 packet bytes with their parity
  logic [287:0] packet_bytes;

  always_comb begin
    packet_bytes[23:0]  = packet_q[23:0];
    packet_bytes[31:24] = parity[7:0];
    for (int k = 0; k < 4; k++) begin
      packet_bytes[32+64*k +: 56] = packet_q[24+56*k +: 56];
      packet_bytes[88+64*k +: 8]  = parity[8+8*k +: 8];
    end
  end

  // Prepare the part that follows the one on offer
  logic [2:0]  next_index;
  logic [63:0] next_part;

  assign next_index = (state_q == LOAD) ? 3'd0 : part_index_q + 3'd1;

  always_comb begin
    case (next_index)
      3'd0:    next_part = {packet_bytes[47:0], 9'd0, 3'd0, 4'd3};
      3'd1:    next_part = {packet_bytes[95:48], 9'd0, 3'd1, 4'd3};
      3'd2:    next_part = {packet_bytes[143:96], 9'd0, 3'd2, 4'd3};
      3'd3:    next_part = {packet_bytes[191:144], 9'd0, 3'd3, 4'd3};
      3'd4:    next_part = {packet_bytes[239:192], 9'd0, 3'd4, 4'd3};
      default: next_part = {packet_bytes[287:240], 9'd0, 3'd5, 4'd3};
    endcase
  end

  // Take the clock regeneration packet first, then samples, then infoframes
  assign acr_taken = (state_q == IDLE) && acr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= IDLE;
      island_valid_q <= 1'b0;
      pending_q      <= '0;
      read_wait_q    <= 1'b0;
      read_pipe_q    <= '0;
      sample_pop_q   <= 1'b0;
      audio_cts_q    <= '0;
    end else begin
      read_pipe_q  <= {read_pipe_q[0], read_issued};
      sample_pop_q <= 1'b0;

      // Arm every held infoframe at a frame start
      if (clear) begin
        pending_q <= '0;
      end else begin
        pending_q <= pending_next;
      end

      case (state_q)
        IDLE: begin
          row_q       <= '0;
          read_wait_q <= 1'b0;
          if (acr_ready) begin
            packet_q    <= {{4{acr_subpacket}}, 8'h00, 8'h00, 8'h01};
            audio_cts_q <= acr_cts;
            state_q     <= LOAD;
          end else if (sample_available && !sample_flush) begin
            packet_q <= '0;
            state_q  <= FETCH_SAMPLE;
          end else if (infoframe_select) begin
            slot_q  <= lowest_slot;
            state_q <= FETCH_INFOFRAME;
          end
        end

        FETCH_SAMPLE: begin
          if (sample_flush) begin
            state_q     <= IDLE;
            read_pipe_q <= '0;
          end else begin
            if (read_issued) begin
              read_wait_q <= 1'b1;
            end
            if (read_returned) begin
              read_wait_q <= 1'b0;
              row_q       <= row_q + 2'd1;
              case (row_q)
                2'd0:    packet_q[79:24]   <= sample_subpacket;
                2'd1:    packet_q[135:80]  <= sample_subpacket;
                2'd2:    packet_q[191:136] <= sample_subpacket;
                default: packet_q[247:192] <= sample_subpacket;
              endcase
              if (row_q == 2'd0) begin
                packet_q[23:0]    <= {3'd0, sample_block_start, 4'd0, 3'd0, sample_layout,
                                      sample_layout ? 4'b1111 : 4'b0001, 8'h02};
                sample_pop_rows_q <= sample_layout ? 3'd4 : 3'd1;
              end
              if ((row_q == 2'd0 && !sample_layout) || row_q == 2'd3) begin
                sample_pop_q <= 1'b1;
                state_q      <= LOAD;
              end
            end
          end
        end

        FETCH_INFOFRAME: begin
          if (clear) begin
            state_q     <= IDLE;
            read_pipe_q <= '0;
          end else if (infoframe_writing) begin
            // Start the infoframe again so that a packet never mixes an old and a new copy
            row_q       <= '0;
            read_wait_q <= 1'b0;
            read_pipe_q <= '0;
          end else begin
            if (read_issued) begin
              read_wait_q <= 1'b1;
            end
            if (read_returned) begin
              read_wait_q <= 1'b0;
              row_q       <= row_q + 2'd1;
              case (row_q)
                2'd0:    packet_q[63:0]    <= infoframe_read_data;
                2'd1:    packet_q[127:64]  <= infoframe_read_data;
                2'd2:    packet_q[191:128] <= infoframe_read_data;
                default: packet_q[247:192] <= infoframe_read_data[55:0];
              endcase
              if (row_q == 2'd3) begin
                state_q <= LOAD;
              end
            end
          end
        end

        LOAD: begin
          part_q         <= next_part;
          part_index_q   <= 3'd0;
          island_valid_q <= 1'b1;
          state_q        <= OFFER;
        end

        default: begin
          if (island_take) begin
            if (part_index_q == 3'd5) begin
              island_valid_q <= 1'b0;
              state_q        <= IDLE;
            end else begin
              part_q       <= next_part;
              part_index_q <= next_index;
            end
          end
        end
      endcase
    end
  end

  assign sample_pop      = sample_pop_q;
  assign sample_pop_rows = sample_pop_rows_q;
  assign island_valid    = island_valid_q;
  assign island_part     = part_q;
  assign audio_cts       = audio_cts_q;
  assign busy            = (state_q != IDLE) || (pending_q != '0) || sample_pop_q;

endmodule
