// FRL output stage

module pcon_frl_output (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        rst_n,
  input  logic        reset,

  // east edge
  output logic [63:0] tx_chars,
  output logic        tx_valid,
  input  logic        tx_ready,

  // payload groups from the packet assembly stage
  input  logic        arrival_valid,
  input  logic [63:0] arrival_word,
  input  logic        data_due,
  input  logic        datapath_join,
  input  logic        pipeline_busy,

  // super-block state
  output logic [8:0]  position_q,
  output logic        moved_q,
  output logic        boundary_q,
  output logic        datapath_q,
  output logic        datapath_next_q,
  output logic        slip_empty,
  output logic        group_sent,
  output logic        from_arrival_q
);

  localparam logic [63:0] START_GROUP = {4{16'h5555}};
  localparam logic [8:0] LAST_POSITION = 9'd510;
  localparam logic [8:0] CHOICE_POSITION = 9'd500;

  // Position kinds, one bit each
  localparam int START = 0;
  localparam int PAYLOAD = 1;
  localparam int GAP_THEN_R3 = 2;
  localparam int R2_THEN_R1 = 3;
  localparam int R0_THEN_GAP = 4;
  localparam int R3_THEN_R2 = 5;
  localparam int R1_THEN_R0 = 6;
  localparam int CLOSING = 7;
  localparam int PARITY_DONE = 8;
  localparam int KINDS = 9;

  logic [63:0] tx_chars_q;
  logic        chars_zero_q;
  logic        chars_load;
  logic        tx_valid_q;
  logic        tx_real_q;

  logic [KINDS-1:0] kind_here_q;
  logic [KINDS-1:0] kind_next_q;

  logic [63:0] slip_word_q [8];
  logic [2:0]  slip_read_q;
  logic [2:0]  slip_write_q;
  logic [3:0]  slip_count_q;

  logic [8:0]  next_position;
  logic        head_available;
  logic [63:0] head_word;
  logic        take_next;
  logic        take_same;
  logic        pop_sent;
  logic        push_sent;
  logic        pop_kept;
  logic        push_kept;
  logic [63:0] next_word;
  logic [63:0] parity_word;
  logic [63:0] same_word;

  logic [127:0] parity_state;
  logic [127:0] parity_next;
  logic [31:0]  pair_next [4];
  logic [31:0]  pair_held [4];

  // Test whether the position a fixed offset ahead lies in a range, by comparing against shifted constants
  function automatic logic ahead_within(input logic [8:0] position, input int offset, input int low, input int high);
    if (low - offset >= 0)
      return position >= 9'(low - offset) && position <= 9'(high - offset);
    return position <= 9'(high - offset) || position >= 9'(low - offset + 511);
  endfunction

  function automatic logic ahead_at(input logic [8:0] position, input int offset, input int target);
    return position == 9'((target - offset + 511) % 511);
  endfunction

  // Classify the position a fixed offset ahead
  function automatic logic [KINDS-1:0] position_kind(input logic [8:0] position, input int offset);
    logic [KINDS-1:0] kind;
    kind = '0;
    kind[START] = ahead_at(position, offset, 0);
    kind[PAYLOAD] = ahead_within(position, offset, 1, 125) || ahead_within(position, offset, 129, 253) ||
                    ahead_within(position, offset, 256, 380) || ahead_within(position, offset, 384, 508);
    kind[GAP_THEN_R3] = ahead_at(position, offset, 126) || ahead_at(position, offset, 381);
    kind[R2_THEN_R1] = ahead_at(position, offset, 127) || ahead_at(position, offset, 382);
    kind[R0_THEN_GAP] = ahead_at(position, offset, 128) || ahead_at(position, offset, 383);
    kind[R3_THEN_R2] = ahead_at(position, offset, 254) || ahead_at(position, offset, 509);
    kind[R1_THEN_R0] = ahead_at(position, offset, 255) || ahead_at(position, offset, 510);
    kind[CLOSING] = ahead_at(position, offset, 125) || ahead_at(position, offset, 380);
    kind[PARITY_DONE] = ahead_at(position, offset, 127) || ahead_at(position, offset, 255) ||
                        ahead_at(position, offset, 382) || ahead_at(position, offset, 510);
    return kind;
  endfunction

  // Classify the current and the next position for the following cycle, for a transfer and for none
  always_ff @(posedge clk) begin
    if (tx_ready) begin
      kind_here_q <= reset ? position_kind(9'd0, 0) : position_kind(position_q, 1);
      kind_next_q <= reset ? position_kind(9'd0, 1) : position_kind(position_q, 2);
    end else begin
      kind_here_q <= reset ? position_kind(9'd0, 0) : position_kind(position_q, 0);
      kind_next_q <= reset ? position_kind(9'd0, 1) : position_kind(position_q, 1);
    end
  end

  assign next_position = (position_q == LAST_POSITION) ? 9'd0 : position_q + 9'd1;

  // Offer the oldest payload group, from the slip buffer first
  assign slip_empty = slip_count_q == 4'd0;
  assign head_available = !slip_empty || arrival_valid;
  assign head_word = slip_empty ? arrival_word : slip_word_q[slip_read_q];

  // Place parity bytes r3..r0 of the four codewords. A parity character pair carries one byte of codewords 0 and
  // 1, then the same byte of codewords 2 and 3. The first parity group of a block follows its last payload group,
  // so it takes the encoder state that includes that group, and the later ones take the held state.
  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      pair_next[stage] = {parity_next[96 + 8 * stage +: 8], parity_next[64 + 8 * stage +: 8],
                          parity_next[32 + 8 * stage +: 8], parity_next[8 * stage +: 8]};
      pair_held[stage] = {parity_state[96 + 8 * stage +: 8], parity_state[64 + 8 * stage +: 8],
                          parity_state[32 + 8 * stage +: 8], parity_state[8 * stage +: 8]};
    end
  end

  assign parity_word = ({64{kind_next_q[GAP_THEN_R3]}} & {pair_next[3], 32'd0}) |
                       ({64{kind_next_q[R3_THEN_R2]}} & {pair_next[2], pair_next[3]}) |
                       ({64{kind_next_q[R2_THEN_R1]}} & {pair_held[1], pair_held[2]}) |
                       ({64{kind_next_q[R0_THEN_GAP]}} & {32'd0, pair_held[0]}) |
                       ({64{kind_next_q[R1_THEN_R0]}} & {pair_held[0], pair_held[1]});

  // Build the candidate for a transfer. The idle generator sends zero parity, which is the parity of gap blocks.
  assign take_next = kind_next_q[PAYLOAD] && head_available;
  assign next_word = ({64{kind_next_q[START]}} & START_GROUP) |
                     ({64{take_next}} & head_word) |
                     ({64{datapath_q}} & parity_word);

  // Build the candidate for no transfer, which may fill a waiting gap group
  assign take_same = kind_here_q[PAYLOAD] && !tx_real_q && head_available;
  assign same_word = take_same ? head_word : tx_chars_q;
  assign group_sent = tx_ready && tx_real_q;

  // Form the registers' next values for a transfer and for none. The candidates are kept as nets, so that synthesis
  // leaves tx_ready, which arrives 450 ps into the cycle, as the last select in front of each register.
  (* keep *) logic [63:0] chars_sent;
  (* keep *) logic [63:0] chars_kept;
  (* keep *) logic [8:0]  position_sent;
  (* keep *) logic [1:0]  flags_sent;
  (* keep *) logic [1:0]  flags_kept;

  assign chars_sent = reset ? START_GROUP : next_word;
  assign chars_kept = reset ? START_GROUP : same_word;
  assign position_sent = reset ? 9'd0 : next_position;
  assign flags_sent = reset ? 2'b00 : {take_next && slip_empty, take_next};
  assign flags_kept = reset ? 2'b00 : {take_same && slip_empty, take_same || tx_real_q};

  // Load the characters only when a candidate can differ from them. Without the datapath, a waiting payload group
  // or a start group next, both candidates are zero, so a zero group holds.
  assign chars_load = reset || datapath_q || head_available || kind_next_q[START] || !chars_zero_q;

  // Select rather than branch on the load, so that an unknown load gives unknown characters in simulation
  always_ff @(posedge clk) begin
    tx_chars_q <= chars_load ? (tx_ready ? chars_sent : chars_kept) : tx_chars_q;
    chars_zero_q <= chars_load ? (tx_ready ? chars_sent == 64'd0 : chars_kept == 64'd0) : chars_zero_q;
  end

  always_ff @(posedge clk) begin
    if (tx_ready) begin
      position_q <= position_sent;
      {from_arrival_q, tx_real_q} <= flags_sent;
    end else begin
      position_q <= reset ? 9'd0 : position_q;
      {from_arrival_q, tx_real_q} <= flags_kept;
    end
  end

  always_ff @(posedge clk)
    moved_q <= tx_ready && !reset;

  // Keep tx_valid off while the domain is in reset, at once on the synchronizer output
  always_ff @(posedge clk)
    tx_valid_q <= rst_n;

  assign tx_valid = tx_valid_q && rst_n;
  assign tx_chars = tx_chars_q;

  // Update the slip buffer for either case, and let tx_ready choose
  assign pop_sent = take_next && !slip_empty;
  assign push_sent = arrival_valid && !(take_next && slip_empty);
  assign pop_kept = take_same && !slip_empty;
  assign push_kept = arrival_valid && !(take_same && slip_empty);

  // Write every arrival into the free entry at the write pointer. The pointer moves only when the group stays, so a
  // group passed straight on leaves the entry free.
  always_ff @(posedge clk_gated) begin
    if (arrival_valid)
      slip_word_q[slip_write_q] <= arrival_word;
  end

  (* keep *) logic [9:0] slip_sent;
  (* keep *) logic [9:0] slip_kept;

  assign slip_sent = reset ? 10'd0 : {slip_read_q + 3'(pop_sent), slip_write_q + 3'(push_sent),
                                      slip_count_q + 4'(push_sent) - 4'(pop_sent)};
  assign slip_kept = reset ? 10'd0 : {slip_read_q + 3'(pop_kept), slip_write_q + 3'(push_kept),
                                      slip_count_q + 4'(push_kept) - 4'(pop_kept)};

  always_ff @(posedge clk_gated)
    {slip_read_q, slip_write_q, slip_count_q} <= tx_ready ? slip_sent : slip_kept;

  // Reed-Solomon encoders, one per codeword, fed from the group being sent
  for (genvar word = 0; word < 4; word++) begin : gen_encoder
    pcon_rs_encoder u_encoder (
      .clk        (clk_gated),
      .reset      (reset),
      .transfer   (tx_ready),
      .absorb     (kind_here_q[PAYLOAD]),
      .clear      (kind_here_q[PARITY_DONE]),
      .closing    (kind_here_q[CLOSING]),
      .first_byte (tx_chars_q[8 * word +: 8]),
      .second_byte(tx_chars_q[8 * word + 32 +: 8]),
      .state_q    (parity_state[32 * word +: 32]),
      .state_next (parity_next[32 * word +: 32])
    );
  end

  // Choose the datapath or the idle generator for the next super block. The flag takes the rule at the position
  // before the choice point and can only rise after it, because the scheduler decides slots up to eight positions
  // ahead and a slot already decided must keep its data super block. A group still in a stage at the boundary
  // transfer has missed its slot and needs the next super block.
  // The datapath can also join a gap super block at any position, for a video start. Every character sent in it so
  // far is a start, gap or zero parity character and the encoders hold zero, so the parity that follows is the
  // block's own.
  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_q <= 1'b0;
      datapath_next_q <= 1'b0;
    end else if (tx_ready && position_q == LAST_POSITION) begin
      datapath_q <= datapath_next_q || data_due || pipeline_busy;
      datapath_next_q <= 1'b0;
    end else begin
      if (datapath_join)
        datapath_q <= 1'b1;
      if (position_q == CHOICE_POSITION - 9'd1)
        datapath_next_q <= data_due;
      else if (position_q >= CHOICE_POSITION)
        datapath_next_q <= datapath_next_q || data_due;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      boundary_q <= 1'b0;
    else
      boundary_q <= tx_ready && position_q == LAST_POSITION;
  end

  // Check that no payload group leaves in a gap super block
  always_ff @(posedge clk) begin
    if (!reset && tx_ready && tx_real_q)
      assert (datapath_q) else $error("payload group sent in a gap super block at position %0d", position_q);
  end

endmodule
