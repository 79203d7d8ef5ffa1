`timescale 1ns / 1ps

module transform_tb;

  localparam int MAX_OCCASIONS = 16;
  localparam int MAX_VALUES = 4096;
  localparam int TIMEOUT = 100000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;

  always #0.625 clk = !clk;

  string vectors;
  logic [31:0] counts [2];
  logic [47:0] input_vectors [MAX_VALUES];
  logic [19:0] occasion_vectors [MAX_OCCASIONS];
  logic [79:0] expected_vectors [MAX_VALUES];
  int occasions;
  int total_values;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIRECTORY given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/inputs.hex"}, input_vectors);
    $readmemh({vectors, "/occasions.hex"}, occasion_vectors);
    $readmemh({vectors, "/expected.hex"}, expected_vectors);
    occasions = int'(counts[0]);
    total_values = int'(counts[1]);
    if (occasions == 0 || occasions > MAX_OCCASIONS || total_values > MAX_VALUES) begin
      $fatal(1, "vector counts out of range");
    end
  end

  logic comb_valid = 1'b0;
  logic comb_ready;
  logic [23:0] comb_whitened = '0;
  logic [23:0] comb_unwhitened = '0;
  logic comb_first = 1'b0;
  logic comb_last = 1'b0;
  logic [100:0] comb_occasion = '0;
  logic xf_valid;
  logic xf_ready = 1'b0;
  logic [39:0] xf_whitened;
  logic [39:0] xf_unwhitened;
  logic xf_first;
  logic xf_last;
  logic [100:0] xf_occasion;

  transform u_transform (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .comb_valid(comb_valid),
    .comb_ready(comb_ready),
    .comb_whitened(comb_whitened),
    .comb_unwhitened(comb_unwhitened),
    .comb_first(comb_first),
    .comb_last(comb_last),
    .comb_occasion(comb_occasion),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_whitened(xf_whitened),
    .xf_unwhitened(xf_unwhitened),
    .xf_first(xf_first),
    .xf_last(xf_last),
    .xf_occasion(xf_occasion)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // inputs at random gaps, each occasion tagged in the spare occasion bits
  int value_index = 0;
  int occasion_index = 0;
  int in_occasion = 0;
  int occasion_values;

  assign occasion_values = int'(occasion_vectors[occasion_index][11:0]);

  always @(posedge clk) begin
    if (rst) begin
      comb_valid <= 1'b0;
    end else if (comb_valid && !comb_ready) begin
      comb_valid <= 1'b1;
    end else if (occasion_index < occasions && $urandom_range(0, 2) != 0) begin
      comb_valid <= 1'b1;
      comb_whitened <= input_vectors[value_index][23:0];
      comb_unwhitened <= input_vectors[value_index][47:24];
      comb_first <= (in_occasion == 0);
      comb_last <= (in_occasion == occasion_values - 1);
      comb_occasion <= {89'(occasion_index), occasion_vectors[occasion_index][14:12], occasion_vectors[occasion_index][16],
                        8'd0};
      value_index <= value_index + 1;
      if (in_occasion == occasion_values - 1) begin
        in_occasion <= 0;
        occasion_index <= occasion_index + 1;
      end else begin
        in_occasion <= in_occasion + 1;
      end
    end else begin
      comb_valid <= 1'b0;
    end
  end

  // outputs under random backpressure
  int output_index = 0;
  int output_occasion = -1;
  logic output_first_expected;

  always @(posedge clk) begin
    xf_ready <= ($urandom_range(0, 3) != 0);
  end

  always @(posedge clk) begin
    if (!rst && xf_valid && xf_ready) begin
      checks++;
      if ({xf_unwhitened, xf_whitened} !== expected_vectors[output_index]) begin
        fail($sformatf("output %0d: %h %h, expected %h", output_index, xf_unwhitened, xf_whitened,
                       expected_vectors[output_index]));
      end
      if (xf_first) begin
        output_occasion <= output_occasion + 1;
        if (int'(xf_occasion[100:12]) != output_occasion + 1) begin
          fail($sformatf("output %0d: occasion %0d with its first value, expected %0d", output_index,
                         int'(xf_occasion[100:12]), output_occasion + 1));
        end
      end
      output_index <= output_index + 1;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (output_index == total_values && total_values > 0);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail("timeout");
      end
    join_any
    repeat (20) @(posedge clk);
    if (output_index != total_values || output_occasion != occasions - 1) begin
      fail($sformatf("%0d outputs in %0d occasions, expected %0d in %0d", output_index, output_occasion + 1,
                     total_values, occasions));
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "transform test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
