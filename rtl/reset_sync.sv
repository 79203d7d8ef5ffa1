module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // assertion and release are both taken on the clock; the pin drives the stages as data
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // test mode hands the reset pin to the tester
  assign rst = test_mode ? ~reset_n : ~stage2;

endmodule
