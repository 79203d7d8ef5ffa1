`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  int cycles = 2400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // both clocks at 100 MHz, hclk a quarter period behind clk
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  geranium_pucch dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hready(1'b1),
    .hsel(1'b0),
    .hwrite(1'b0),
    .haddr(12'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hsize(3'd2),
    .htrans(2'd0),
    .hwdata(32'd0),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .mx_valid(1'b0),
    .mx_last(1'b0),
    .mx_data(96'd0),
    .mx_prb(8'd0),
    .mx_ready(),
    .re_valid(1'b0),
    .re_first(1'b0),
    .re_last(1'b0),
    .re_data(96'd0),
    .re_tag(8'd0),
    .re_ready(),
    .rpt_valid(),
    .rpt_format(),
    .rpt_whitened(),
    .rpt_crc_ok(),
    .rpt_length(),
    .rpt_metric(),
    .rpt_payload(),
    .rpt_tag()
  );

  // one xorshift sequence a chain, from its own seed
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] state [16];
  initial foreach (state[chain]) state[chain] = 32'h9e37_79b9 * (chain + 1);

  // A line holds the input driven ahead of rising edge t and the output sampled before it, so a
  // chain of n flops shows the input of line t on the output of line t + n.
  task automatic shift(input string domain, input int first, input int last);
    logic [15:0] sampled;
    for (int t = 0; t < cycles; t++) begin
      if (domain == "clk") @(negedge clk);
      else @(negedge hclk);
      sampled = scan_out;
      for (int chain = first; chain <= last; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $display("TRACE %s %0d %b %b", domain, t, scan_in, sampled);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    fork
      shift("clk", 0, 14);
      shift("hclk", 15, 15);
    join
    $display("TRACE end");
    $finish;
  end

endmodule
