module polar_crossbar (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [3:0] ahead_parent_level,
  input  logic ahead_parent_channel,
  input  logic [2:0] channel_slot,
  input  logic set_self,
  input  logic [3:0] set_level,
  input  logic leaf_valid,
  input  logic [63:0] leaf_parent,
  input  logic decision_valid,
  input  logic [63:0] decision_parent,
  input  logic [511:0] a_source,
  input  logic [511:0] b_source,
  output logic [511:0] a_operand,
  output logic [511:0] b_operand
);

  localparam int LEVELS = 7;

  // pointer of slot k for node size 2^(level), levels 2 to 8
  logic [2:0] pointer [LEVELS][8];
  logic [2:0] pointer_next [LEVELS][8];
  logic [2:0] ahead_pointer [8];
  logic [7:0] ahead_decoded [8];
  logic [7:0] survivor_source [8];
  logic [7:0] source_onehot [8];

  // pointers follow the survivors a cycle after the decision, and a node written now points to itself
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k < 8; k++) begin
        if (rst || start || (set_self && set_level == 4'(level + 2))) begin
          pointer_next[level][k] = 3'(k);
        end else if (decision_valid) begin
          pointer_next[level][k] = '0;
          for (int p = 0; p < 8; p++) begin
            pointer_next[level][k] = pointer_next[level][k]
                                     | ({3{decision_parent[8 * k + p]}} & pointer[level][p]);
          end
        end else begin
          pointer_next[level][k] = pointer[level][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pointer <= pointer_next;
  end

  // the source of every slot for the next cycle is decoded a cycle early, and the survivor
  // select of a leaf in this cycle, which comes late, only steers the decoded pointers
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ahead_pointer[p] = pointer_next[0][p];
      for (int level = 0; level < LEVELS; level++) begin
        if (ahead_parent_level == 4'(level + 2)) begin
          ahead_pointer[p] = pointer_next[level][p];
        end
      end
      ahead_decoded[p] = 8'(1 << ahead_pointer[p]);
    end
    for (int k = 0; k < 8; k++) begin
      survivor_source[k] = '0;
      for (int p = 0; p < 8; p++) begin
        survivor_source[k] = survivor_source[k] | ({8{leaf_parent[8 * k + p]}} & ahead_decoded[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        source_onehot[k] <= 8'(1 << k);
      end else if (ahead_parent_channel) begin
        source_onehot[k] <= 8'(1 << channel_slot);
      end else if (leaf_valid) begin
        source_onehot[k] <= survivor_source[k];
      end else begin
        source_onehot[k] <= ahead_decoded[k];
      end
    end
  end

  // selectors
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      a_operand[64 * k +: 64] = '0;
      b_operand[64 * k +: 64] = '0;
      for (int j = 0; j < 8; j++) begin
        a_operand[64 * k +: 64] = a_operand[64 * k +: 64] | ({64{source_onehot[k][j]}} & a_source[64 * j +: 64]);
        b_operand[64 * k +: 64] = b_operand[64 * k +: 64] | ({64{source_onehot[k][j]}} & b_source[64 * j +: 64]);
      end
    end
  end

endmodule
