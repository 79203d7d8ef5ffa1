module polar_psum (
  input  logic clk,
  input  logic rst,
  input  logic decision_valid,
  input  logic [63:0] decision_parent_onehot,
  input  logic [7:0] decision_u,
  input  logic [8:0] decision_leaf,
  input  logic [3:0] ahead_level,
  input  logic [4:0] ahead_group,
  output logic [63:0] read_bits
);

  logic [255:0] mask;
  logic [63:0] source_onehot;
  logic [7:0] group_bits [1:8][8];
  logic [8:1] level_select;

  // read selects are decoded a cycle early
  always_ff @(posedge clk) begin
    for (int l = 1; l <= 8; l++) begin
      level_select[l] <= !rst && ahead_level == 4'(l);
    end
  end

  // bit j of a left node takes leaf r of that node when j is contained in r
  always_comb begin
    for (int j = 0; j < 256; j++) begin
      mask[j] = (8'(j) & ~decision_leaf[7:0]) == 8'd0;
    end
    for (int k = 0; k < 8; k++) begin
      source_onehot[8 * k +: 8] = decision_valid ? decision_parent_onehot[8 * k +: 8] : 8'(1 << k);
    end
  end

  genvar level;
  generate
    for (level = 1; level <= 8; level++) begin : g_level
      localparam int WIDTH = 1 << level;
      logic [WIDTH-1:0] store [8];
      logic [WIDTH-1:0] next_value [8];
      logic enable;
      logic clear;

      assign enable = decision_valid && !decision_leaf[level];
      assign clear = decision_leaf[level-1:0] == '0;

      // the survivors take their parent's sums and add the new bit
      always_comb begin
        for (int k = 0; k < 8; k++) begin
          logic [WIDTH-1:0] inherited;
          inherited = '0;
          for (int p = 0; p < 8; p++) begin
            inherited = inherited | ({WIDTH{source_onehot[8 * k + p]}} & store[p]);
          end
          if (enable) begin
            next_value[k] = (inherited & {WIDTH{!clear}}) ^ ({WIDTH{decision_u[k]}} & mask[WIDTH-1:0]);
          end else begin
            next_value[k] = inherited;
          end
        end
      end

      // each slot's own group for the next cycle, taken from the value being stored
      if (WIDTH >= 16) begin : g_groups
        logic [level-4:0] group;
        assign group = ahead_group[level-4:0];
        always_ff @(posedge clk) begin
          for (int k = 0; k < 8; k++) begin
            group_bits[level][k] <= next_value[k][8 * group +: 8];
          end
        end
      end else begin : g_single
        always_comb begin
          for (int k = 0; k < 8; k++) begin
            group_bits[level][k] = 8'(store[k]);
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
          store[k] <= next_value[k];
        end
      end
    end
  endgenerate

  // a g node right after a leaf reads its parent's sums with the last bit of the left node added
  logic [7:0] own_bits [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      own_bits[k] = '0;
      for (int l = 1; l <= 8; l++) begin
        own_bits[k] = own_bits[k] | ({8{level_select[l]}} & group_bits[l][k]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      logic [7:0] inherited;
      inherited = '0;
      for (int p = 0; p < 8; p++) begin
        inherited = inherited | ({8{source_onehot[8 * k + p]}} & own_bits[p]);
      end
      read_bits[8 * k +: 8] = inherited ^ {8{decision_valid & decision_u[k]}};
    end
  end

endmodule
