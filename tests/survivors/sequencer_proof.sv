module sequencer_proof (
  input logic clk,
  input logic rst,
  input logic start,
  input logic [3:0] log2n
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // inputs are free, except log2 N, which the descriptor limits to 5 to 9
  always_comb begin
    if (first) begin
      assume (rst);
    end
    if (start) begin
      assume (log2n >= 4'd5 && log2n <= 4'd9);
    end
  end

  // original and mutant 11
  logic read_valid, m_read_valid;
  logic read_second, m_read_second;
  logic [5:0] read_address, m_read_address;
  logic op_low, m_op_low;
  logic op_high, m_op_high;
  logic op_single, m_op_single;
  logic op_leaf, m_op_leaf;
  logic op_g, m_op_g;
  logic [3:0] op_level, m_op_level;
  logic [3:0] op_word, m_op_word;
  logic [8:0] op_leaf_index, m_op_leaf_index;
  logic op_last_leaf, m_op_last_leaf;
  logic ahead_low, m_ahead_low;
  logic ahead_high, m_ahead_high;
  logic ahead_single, m_ahead_single;
  logic ahead_channel, m_ahead_channel;
  logic [3:0] ahead_level, m_ahead_level;
  logic [3:0] ahead_word, m_ahead_word;

  polar_sequencer u_original (
    .clk(clk),
    .rst(rst),
    .start(start),
    .log2n(log2n),
    .read_valid(read_valid),
    .read_second(read_second),
    .read_address(read_address),
    .op_low(op_low),
    .op_high(op_high),
    .op_single(op_single),
    .op_leaf(op_leaf),
    .op_g(op_g),
    .op_level(op_level),
    .op_word(op_word),
    .op_leaf_index(op_leaf_index),
    .op_last_leaf(op_last_leaf),
    .ahead_low(ahead_low),
    .ahead_high(ahead_high),
    .ahead_single(ahead_single),
    .ahead_channel(ahead_channel),
    .ahead_level(ahead_level),
    .ahead_word(ahead_word)
  );

  polar_sequencer_m11 u_mutant (
    .clk(clk),
    .rst(rst),
    .start(start),
    .log2n(log2n),
    .read_valid(m_read_valid),
    .read_second(m_read_second),
    .read_address(m_read_address),
    .op_low(m_op_low),
    .op_high(m_op_high),
    .op_single(m_op_single),
    .op_leaf(m_op_leaf),
    .op_g(m_op_g),
    .op_level(m_op_level),
    .op_word(m_op_word),
    .op_leaf_index(m_op_leaf_index),
    .op_last_leaf(m_op_last_leaf),
    .ahead_low(m_ahead_low),
    .ahead_high(m_ahead_high),
    .ahead_single(m_ahead_single),
    .ahead_channel(m_ahead_channel),
    .ahead_level(m_ahead_level),
    .ahead_word(m_ahead_word)
  );

  logic [3:0] group_mask;

  assign group_mask = ahead_level >= 4'd5 ? 4'((5'd1 << (ahead_level - 4'd4)) - 5'd1) : 4'd0;

  // registers of the decoder that the properties of mutants 27 and 109 read
  logic read_pending;
  logic node16_read;
  logic upper_replaced;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      node16_read <= 1'b0;
      upper_replaced <= 1'b1;
    end else begin
      read_pending <= read_valid;
      node16_read <= ahead_single && ahead_level == 4'd3;
      if (op_high) begin
        upper_replaced <= op_level == 4'd4;
      end
    end
  end

  logic source_direct;

  always_ff @(posedge clk) begin
    source_direct <= !rst && ahead_low;
  end

  // The decoder reads the word only through read_address under read_valid, op_word under op_high at
  // levels 5 to 8, and the bits of ahead_word that pick the partial-sum group of ahead_level.
`ifdef WORD
  always_comb begin
    if (!rst) begin
      assert ({m_read_valid, m_read_second, m_op_low, m_op_high, m_op_single, m_op_leaf, m_op_g, m_op_level,
               m_op_leaf_index, m_op_last_leaf, m_ahead_low, m_ahead_high, m_ahead_single, m_ahead_channel,
               m_ahead_level}
              == {read_valid, read_second, op_low, op_high, op_single, op_leaf, op_g, op_level,
                  op_leaf_index, op_last_leaf, ahead_low, ahead_high, ahead_single, ahead_channel,
                  ahead_level});
    end
  end

  always_comb begin
    if (!rst && read_valid) begin
      assert (m_read_address == read_address);
    end
  end

  always_comb begin
    if (!rst && op_high && op_level >= 4'd5) begin
      assert (m_op_word == op_word);
    end
  end

  always_comb begin
    if (!rst) begin
      assert (((m_ahead_word ^ ahead_word) & group_mask) == 4'd0);
    end
  end
`endif

`ifdef PLLR1
  always_comb begin
    if (source_direct) begin
      assert (read_pending);
    end
  end
`endif

`ifdef NODE16
  always_comb begin
    if (node16_read) begin
      assert (upper_replaced);
    end
  end
`endif

endmodule
