module pair_proof (
  input logic [7:0] first,
  input logic [7:0] second,
  input logic left_u,
  input logic right_u
);

  logic [6:0] left_magnitude;
  logic left_negative;
  logic [7:0] right_llr;
  logic [7:0] total;

  // left leaf as the decoder forms it, right leaf from the processing element
  assign left_magnitude = (first[6:0] < second[6:0]) ? first[6:0] : second[6:0];
  assign left_negative = first[7] ^ second[7];

  polar_pe u_right (
    .a(first),
    .b(second),
    .g_mode(1'b1),
    .u(left_u),
    .result(right_llr)
  );

  assign total = (left_u != left_negative ? {1'b0, left_magnitude} : 8'd0)
                 + (right_u != right_llr[7] ? {1'b0, right_llr[6:0]} : 8'd0);

  always_comb begin
    assert (total <= 8'd127);
  end

endmodule
