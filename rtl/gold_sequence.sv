module gold_sequence (
  input  logic clk,
  input  logic load,
  input  logic advance,
  input  logic [30:0] x1_start,
  input  logic [30:0] x2_start,
  output logic [1:0] chips
);

  logic [30:0] x1;
  logic [30:0] x2;

  function automatic logic [30:0] x1_step(input logic [30:0] state);
    x1_step = {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] state);
    x2_step = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= x1_start;
      x2 <= x2_start;
    end else if (advance) begin
      x1 <= x1_step(x1_step(x1));
      x2 <= x2_step(x2_step(x2));
    end
  end

  assign chips = x1[1:0] ^ x2[1:0];

endmodule
