// Crossing FIFO

module pcon_cdc_fifo (
  input  logic         clk_link,
  input  logic         link_rst_n,
  input  logic         core_in_reset_link,
  input  logic         wr_valid,
  input  logic [121:0] wr_entry,
  output logic         full,

  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         link_in_reset_core,
  output logic         rd_valid,
  output logic         rd_stored,
  output logic [121:0] rd_entry,
  input  logic         rd_pop
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [4:0] wr_bin_q;
  logic [4:0] wr_gray_q;
  logic [4:0] rd_bin_q;
  logic [4:0] rd_gray_q;
  logic [4:0] wr_gray_sync;
  logic [4:0] rd_gray_sync;

  // Write side
  logic link_reset_q;
  logic write;
  logic [4:0] wr_bin_next;

  always_ff @(posedge clk_link) begin
    link_reset_q <= ~link_rst_n;
  end

  pcon_sync #(
    .WIDTH (5)
  ) u_sync_rd_ptr (
    .clk (clk_link),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // Refuse entries while the core domain is in reset
  assign full        = core_in_reset_link || (wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign write       = wr_valid && !full;
  assign wr_bin_next = wr_bin_q + 5'd1;

  always_ff @(posedge clk_link) begin
    if (link_reset_q) begin
      wr_bin_q  <= 5'd0;
      wr_gray_q <= 5'd0;
    end else if (write) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  // Store the entries in flops
  logic [121:0] entry_q [16];

  for (genvar i = 0; i < 16; i++) begin : gen_entry
    always_ff @(posedge clk_link) begin
      if (write && wr_bin_q[3:0] == 4'(i)) begin
        entry_q[i] <= wr_entry;
      end
    end
  end

  // Read side
  logic         core_reset_q;
  logic         flush;
  logic         stored;
  logic         load_head;
  logic [4:0]   rd_bin_next;
  logic         head_valid_q;
  logic [121:0] head_q;

  always_ff @(posedge clk_core) begin
    core_reset_q <= ~core_rst_n;
  end

  pcon_sync #(
    .WIDTH (5)
  ) u_sync_wr_ptr (
    .clk (clk_core),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  // Move the oldest entry into the head register whenever the head is free or popped
  assign flush       = core_reset_q || link_in_reset_core;
  assign stored      = rd_gray_q != wr_gray_sync;
  assign load_head   = stored && (!head_valid_q || rd_pop);
  assign rd_bin_next = rd_bin_q + 5'd1;

  // Empty the FIFO by moving the read pointer onto the write pointer while either domain is in reset
  always_ff @(posedge clk_core) begin
    if (flush) begin
      rd_bin_q  <= from_gray(wr_gray_sync);
      rd_gray_q <= wr_gray_sync;
    end else if (load_head) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush) begin
      head_valid_q <= 1'b0;
    end else if (load_head) begin
      head_valid_q <= 1'b1;
    end else if (rd_pop) begin
      head_valid_q <= 1'b0;
    end
  end

  // The entry is read only after its write pointer has crossed, so it is stable
  always_ff @(posedge clk_core) begin
    if (load_head) begin
      head_q <= entry_q[rd_bin_q[3:0]];
    end
  end

  assign rd_valid  = head_valid_q;
  assign rd_stored = stored;
  assign rd_entry  = head_q;

endmodule
