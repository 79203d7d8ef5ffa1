module polar_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [3:0] log2n,
  output logic read_valid,
  output logic read_second,
  output logic [5:0] read_address,
  output logic op_low,
  output logic op_high,
  output logic op_single,
  output logic op_leaf,
  output logic op_g,
  output logic [3:0] op_level,
  output logic [3:0] op_word,
  output logic [8:0] op_leaf_index,
  output logic op_last_leaf,
  output logic ahead_low,
  output logic ahead_high,
  output logic ahead_single,
  output logic ahead_channel,
  output logic [3:0] ahead_level,
  output logic [3:0] ahead_word
);

  // issue side, two cycles ahead of the processing elements
  logic running;
  logic at_leaf;
  logic [3:0] code_log2;
  logic [3:0] level;
  logic g_node;
  logic [1:0] phase;
  logic [3:0] word;
  logic [8:0] leaf_index;
  logic [8:0] last_index;
  logic [9:0] next_leaf;
  logic [3:0] next_zeros;
  logic [3:0] last_word;
  logic [4:0] words;
  logic channel_parent;
  logic [5:0] parent_base;

  assign last_index = 9'((10'd1 << code_log2) - 10'd1);
  assign next_leaf = {1'b0, leaf_index} + 10'd1;
  assign words = (level >= 4'd4) ? 5'd1 << (level - 4'd4) : 5'd1;
  assign last_word = 4'(words - 5'd1);
  assign channel_parent = (level + 4'd1) == code_log2;

  always_comb begin
    next_zeros = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (next_leaf[b]) begin
        next_zeros = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      at_leaf <= 1'b0;
      code_log2 <= 4'd5;
      level <= '0;
      g_node <= 1'b0;
      phase <= '0;
      word <= '0;
      leaf_index <= '0;
    end else if (start) begin
      running <= 1'b1;
      at_leaf <= 1'b0;
      code_log2 <= log2n;
      level <= log2n - 4'd1;
      g_node <= 1'b0;
      phase <= '0;
      word <= '0;
      leaf_index <= '0;
    end else if (running) begin
      if (at_leaf) begin
        if (leaf_index == last_index) begin
          running <= 1'b0;
          at_leaf <= 1'b0;
        end else begin
          leaf_index <= next_leaf[8:0];
          if (next_zeros != 4'd0) begin
            at_leaf <= 1'b0;
            level <= next_zeros;
            g_node <= 1'b1;
            phase <= '0;
            word <= '0;
          end
        end
      end else if ((level >= 4'd5 && phase == 2'd2 && word == last_word)
                   || (level == 4'd4 && phase == 2'd1)) begin
        level <= level - 4'd1;
        g_node <= 1'b0;
        phase <= '0;
        word <= '0;
      end else if (level >= 4'd5 && phase == 2'd2) begin
        phase <= '0;
        word <= word + 4'd1;
      end else if (level >= 4'd4) begin
        phase <= phase + 2'd1;
      end else if (level == 4'd1) begin
        at_leaf <= 1'b1;
      end else begin
        level <= level - 4'd1;
        g_node <= 1'b0;
      end
    end
  end

  // parent reads
  always_comb begin
    case (level + 4'd1)
      4'd8: parent_base = 6'd32;
      4'd7: parent_base = 6'd48;
      4'd6: parent_base = 6'd56;
      default: parent_base = 6'd60;
    endcase
    if (channel_parent) begin
      parent_base = 6'd0;
    end
  end

  assign read_valid = running && !at_leaf && level >= 4'd4 && phase != 2'd2;
  assign read_second = phase == 2'd1;
  assign read_address = parent_base + 6'(word) + (read_second ? 6'(words) : 6'd0);

  // two stages to the processing elements
  logic [1:0] delay_low;
  logic [1:0] delay_high;
  logic [1:0] delay_single;
  logic [1:0] delay_leaf;
  logic [1:0] delay_last;
  logic delay_g [2];
  logic delay_channel [1];
  logic [3:0] delay_level [2];
  logic [3:0] delay_word [2];
  logic [8:0] delay_leaf_index [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_low <= '0;
      delay_high <= '0;
      delay_single <= '0;
      delay_leaf <= '0;
      delay_last <= '0;
    end else begin
      delay_low <= {delay_low[0], running && !at_leaf && level >= 4'd4 && phase == 2'd0};
      delay_high <= {delay_high[0], running && !at_leaf && level >= 4'd4 && phase == 2'd1};
      delay_single <= {delay_single[0], running && !at_leaf && level <= 4'd3};
      delay_leaf <= {delay_leaf[0], running && at_leaf};
      delay_last <= {delay_last[0], running && at_leaf && leaf_index == last_index};
    end
  end

  always_ff @(posedge clk) begin
    delay_g[0] <= g_node;
    delay_channel[0] <= channel_parent;
    delay_level[0] <= level;
    delay_word[0] <= word;
    delay_leaf_index[0] <= leaf_index;
    delay_g[1] <= delay_g[0];
    delay_level[1] <= delay_level[0];
    delay_word[1] <= delay_word[0];
    delay_leaf_index[1] <= delay_leaf_index[0];
  end

  assign ahead_low = delay_low[0];
  assign ahead_high = delay_high[0];
  assign ahead_single = delay_single[0];
  assign ahead_channel = delay_channel[0];
  assign ahead_level = delay_level[0];
  assign ahead_word = delay_word[0];

  assign op_low = delay_low[1];
  assign op_high = delay_high[1];
  assign op_single = delay_single[1];
  assign op_leaf = delay_leaf[1];
  assign op_last_leaf = delay_last[1];
  assign op_g = delay_g[1];
  assign op_level = delay_level[1];
  assign op_word = delay_word[1];
  assign op_leaf_index = delay_leaf_index[1];

endmodule
