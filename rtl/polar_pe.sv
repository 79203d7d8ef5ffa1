module polar_pe (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic g_mode,
  input  logic u,
  output logic [7:0] result
);

  // llrs are kept as sign and magnitude with the sign in bit 7. A zero may carry either sign.
  logic sign_a;
  logic sign_b;
  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic a_smaller;
  logic [6:0] magnitude_min;
  logic [7:0] sum;
  logic [6:0] difference;
  logic [7:0] g_value;

  assign sign_a = a[7] ^ (g_mode & u);
  assign sign_b = b[7];
  assign magnitude_a = a[6:0];
  assign magnitude_b = b[6:0];
  assign a_smaller = magnitude_a < magnitude_b;
  assign magnitude_min = a_smaller ? magnitude_a : magnitude_b;

  // g node magnitudes add when the signs agree, else the larger one wins
  assign sum = {1'b0, magnitude_a} + {1'b0, magnitude_b};
  assign difference = a_smaller ? magnitude_b - magnitude_a : magnitude_a - magnitude_b;

  always_comb begin
    if (sign_a == sign_b) begin
      g_value = {sign_b, sum[7] ? 7'd127 : sum[6:0]};
    end else begin
      g_value = {a_smaller ? sign_b : sign_a, difference};
    end
  end

  assign result = g_mode ? g_value : {a[7] ^ b[7], magnitude_min};

endmodule
