module complex_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a_real,
  input  logic signed [A_WIDTH-1:0] a_imag,
  input  logic signed [B_WIDTH-1:0] b_real,
  input  logic signed [B_WIDTH-1:0] b_imag,
  input  logic conjugate,
  output logic signed [A_WIDTH+B_WIDTH:0] product_real,
  output logic signed [A_WIDTH+B_WIDTH:0] product_imag
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1;

  // Each product is formed from the two halves of b, which are summed in the second stage,
  // because a whole 17 x 12 product in one cycle left almost no slack at the slow corner.
  function automatic logic signed [A_WIDTH+LOW:0] low_part(input logic signed [A_WIDTH-1:0] a,
                                                           input logic [LOW-1:0] b_low);
    low_part = a * $signed({1'b0, b_low});
  endfunction

  function automatic logic signed [A_WIDTH+HIGH-1:0] high_part(input logic signed [A_WIDTH-1:0] a,
                                                               input logic signed [HIGH-1:0] b_high);
    high_part = a * b_high;
  endfunction

  logic signed [A_WIDTH+LOW:0] real_real_low;
  logic signed [A_WIDTH+LOW:0] imag_imag_low;
  logic signed [A_WIDTH+LOW:0] real_imag_low;
  logic signed [A_WIDTH+LOW:0] imag_real_low;
  logic signed [A_WIDTH+HIGH-1:0] real_real_high;
  logic signed [A_WIDTH+HIGH-1:0] imag_imag_high;
  logic signed [A_WIDTH+HIGH-1:0] real_imag_high;
  logic signed [A_WIDTH+HIGH-1:0] imag_real_high;
  logic conjugate_product;

  always_ff @(posedge clk) begin
    real_real_low <= low_part(a_real, b_real[LOW-1:0]);
    imag_imag_low <= low_part(a_imag, b_imag[LOW-1:0]);
    real_imag_low <= low_part(a_real, b_imag[LOW-1:0]);
    imag_real_low <= low_part(a_imag, b_real[LOW-1:0]);
    real_real_high <= high_part(a_real, b_real[B_WIDTH-1:LOW]);
    imag_imag_high <= high_part(a_imag, b_imag[B_WIDTH-1:LOW]);
    real_imag_high <= high_part(a_real, b_imag[B_WIDTH-1:LOW]);
    imag_real_high <= high_part(a_imag, b_real[B_WIDTH-1:LOW]);
    conjugate_product <= conjugate;
  end

  logic signed [P_WIDTH-1:0] real_real;
  logic signed [P_WIDTH-1:0] imag_imag;
  logic signed [P_WIDTH-1:0] real_imag;
  logic signed [P_WIDTH-1:0] imag_real;

  assign real_real = (P_WIDTH'(real_real_high) <<< LOW) + P_WIDTH'(real_real_low);
  assign imag_imag = (P_WIDTH'(imag_imag_high) <<< LOW) + P_WIDTH'(imag_imag_low);
  assign real_imag = (P_WIDTH'(real_imag_high) <<< LOW) + P_WIDTH'(real_imag_low);
  assign imag_real = (P_WIDTH'(imag_real_high) <<< LOW) + P_WIDTH'(imag_real_low);

  // a times b, or a times the conjugate of b
  always_ff @(posedge clk) begin
    if (conjugate_product) begin
      product_real <= real_real + imag_imag;
      product_imag <= imag_real - real_imag;
    end else begin
      product_real <= real_real - imag_imag;
      product_imag <= imag_real + real_imag;
    end
  end

endmodule
