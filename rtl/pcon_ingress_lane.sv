// Ingress lane bit buffer

module pcon_ingress_lane (
  input  logic        clk,
  input  logic        load,
  input  logic [7:0]  data_byte,
  input  logic        deep_color,
  input  logic [3:0]  phase,
  output logic [29:0] pixel
);

  logic [27:0] bits_q;
  logic [35:0] bits;

  // Append the new byte below the bits still unread
  assign bits = {bits_q[27:0], data_byte};

  always_ff @(posedge clk) begin
    if (load) begin
      bits_q <= bits[27:0];
    end
  end

  // Pick the pixel that ends at this phase
  logic [29:0] pixel_8bit;
  logic [29:0] pixel_10bit;

  assign pixel_8bit  = {bits[23:16], 2'b00, bits[15:8], 2'b00, bits[7:0], 2'b00};
  assign pixel_10bit = (phase == 4'd3)  ? bits[31:2] :
                       (phase == 4'd7)  ? bits[33:4] :
                       (phase == 4'd11) ? bits[35:6] : bits[29:0];
  assign pixel       = deep_color ? pixel_10bit : pixel_8bit;

endmodule
