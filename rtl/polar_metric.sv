module polar_metric (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic crc_long,
  input  logic load,
  input  logic [55:0] load_magnitude,
  input  logic [7:0] load_negative,
  input  logic [63:0] load_pair_a,
  input  logic [63:0] load_pair_b,
  input  logic leaf,
  input  logic leaf_frozen,
  input  logic leaf_pc,
  input  logic leaf_left,
  output logic [63:0] survivor_parent,
  output logic decision_valid,
  output logic decision_info,
  output logic [23:0] decision_parent,
  output logic [63:0] decision_parent_onehot,
  output logic [7:0] decision_u,
  output logic [63:0] slot_metric,
  output logic [7:0] slot_active,
  output logic [7:0] slot_crc_zero,
  output logic [15:0] offset
);

  // path state; penalised is the metric with the coming leaf's penalty already added
  logic [7:0] metric [8];
  logic [7:0] penalised [8];
  logic negative [8];
  logic active [8];
  logic [10:0] crc [8];
  logic [4:0] parity [8];
  logic [7:0] pair_a [8];
  logic [7:0] pair_b [8];

  logic info;
  logic [4:0] rotated [8];
  logic [7:0] candidate_metric [16];
  logic [7:0] normalised_metric [16];
  logic [7:0] candidate_penalised [16];
  logic [10:0] candidate_crc [16];
  logic [4:0] candidate_parity [16];
  logic [7:0] right_llr [16];
  logic earlier [16][16];
  logic [3:0] rank [16];
  logic [15:0] select [8];
  logic [7:0] next_metric [8];
  logic [7:0] next_penalised [8];
  logic next_negative [8];
  logic next_active [8];
  logic [10:0] next_crc [8];
  logic [4:0] next_parity [8];
  logic normalise;

  assign info = !leaf_frozen && !leaf_pc;

  function automatic logic [7:0] add_penalty(input logic [7:0] value, input logic [6:0] penalty);
    logic [8:0] total;
    total = {1'b0, value} + {2'b00, penalty};
    return total[8] ? 8'd255 : total[7:0];
  endfunction

  function automatic logic [10:0] crc_step(input logic [10:0] register, input logic bit_in,
                                           input logic long_code);
    logic feedback;
    logic [10:0] shifted;
    if (long_code) begin
      feedback = register[10] ^ bit_in;
      shifted = {register[9:0], 1'b0};
      return feedback ? (shifted ^ 11'h621) : shifted;
    end
    feedback = register[5] ^ bit_in;
    shifted = {5'd0, register[4:0], 1'b0};
    return feedback ? (shifted ^ 11'h021) : shifted;
  endfunction

  // right leaf llr of each candidate, ahead of the decision
  genvar c;
  generate
    for (c = 0; c < 16; c++) begin : g_right
      polar_pe u_pe (
        .a(pair_a[c / 2]),
        .b(pair_b[c / 2]),
        .g_mode(1'b1),
        .u(1'(c % 2)),
        .result(right_llr[c])
      );
    end
  endgenerate

  // candidates come straight from registers
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      candidate_metric[2 * p] = negative[p] ? penalised[p] : metric[p];
      candidate_metric[2 * p + 1] = negative[p] ? metric[p] : penalised[p];
      rotated[p] = {parity[p][0], parity[p][4:1]};
      for (int u = 0; u < 2; u++) begin
        if (info) begin
          candidate_crc[2 * p + u] = crc_step(crc[p], 1'(u), crc_long);
          candidate_parity[2 * p + u] = {rotated[p][4:1], rotated[p][0] ^ 1'(u)};
        end else begin
          candidate_crc[2 * p + u] = crc[p];
          candidate_parity[2 * p + u] = {rotated[p][4:1], rotated[p][0] & !leaf_pc};
        end
      end
    end
  end

  // normalisation: the survivors are all at 128 or more exactly when every active candidate is
  always_comb begin
    normalise = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (info) begin
        normalise = normalise & (!active[p] | (candidate_metric[2 * p][7] & candidate_metric[2 * p + 1][7]));
      end else begin
        normalise = normalise & (!active[p] | candidate_metric[2 * p + 32'(leaf_pc & rotated[p][0])][7]);
      end
    end
    for (int i = 0; i < 16; i++) begin
      normalised_metric[i] = {candidate_metric[i][7] & !(normalise & active[i / 2]), candidate_metric[i][6:0]};
      candidate_penalised[i] = add_penalty(normalised_metric[i], active[i / 2] ? right_llr[i][6:0] : 7'd0);
    end
  end

  // rank by counting, ties go to the lower candidate; the compares take registers directly
  // and the llr signs only route their results
  logic [8:0] value [8][2];
  logic later [8][8][2][2];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      value[p][0] = {!active[p], metric[p]};
      value[p][1] = {!active[p], penalised[p]};
    end
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            later[p][q][a][b] = value[q][b] < value[p][a];
          end
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      earlier[i][i] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      earlier[2 * p][2 * p + 1] = negative[p] && metric[p] != penalised[p];
      earlier[2 * p + 1][2 * p] = !earlier[2 * p][2 * p + 1];
      for (int q = p + 1; q < 8; q++) begin
        for (int u = 0; u < 2; u++) begin
          for (int v = 0; v < 2; v++) begin
            earlier[2 * p + u][2 * q + v] = later[p][q][1'(u) ^ negative[p]][1'(v) ^ negative[q]];
            earlier[2 * q + v][2 * p + u] = !earlier[2 * p + u][2 * q + v];
          end
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 16; j++) begin
        rank[i] = rank[i] + 4'(earlier[i][j]);
      end
    end
  end

  // one-hot survivor select; frozen and pc leaves keep every path in its slot
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (info) begin
          select[k][i] = rank[i] == 4'(k);
        end else begin
          select[k][i] = (i / 2 == k) && (1'(i % 2) == (leaf_pc & rotated[k][0]));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_metric[k] = '0;
      next_penalised[k] = '0;
      next_negative[k] = 1'b0;
      next_active[k] = 1'b0;
      next_crc[k] = '0;
      next_parity[k] = '0;
      for (int i = 0; i < 16; i++) begin
        next_metric[k] = next_metric[k] | ({8{select[k][i]}} & normalised_metric[i]);
        next_penalised[k] = next_penalised[k] | ({8{select[k][i]}} & candidate_penalised[i]);
        next_negative[k] = next_negative[k] | (select[k][i] & right_llr[i][7]);
        next_active[k] = next_active[k] | (select[k][i] & active[i / 2]);
        next_crc[k] = next_crc[k] | ({11{select[k][i]}} & candidate_crc[i]);
        next_parity[k] = next_parity[k] | ({5{select[k][i]}} & candidate_parity[i]);
      end
      for (int p = 0; p < 8; p++) begin
        survivor_parent[8 * k + p] = select[k][2 * p] | select[k][2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      for (int k = 0; k < 8; k++) begin
        metric[k] <= '0;
        active[k] <= k == 0;
        crc[k] <= '0;
        parity[k] <= '0;
      end
      offset <= '0;
    end else if (leaf) begin
      for (int k = 0; k < 8; k++) begin
        metric[k] <= next_metric[k];
        active[k] <= next_active[k];
        crc[k] <= next_crc[k];
        parity[k] <= next_parity[k];
      end
      if (normalise) begin
        offset <= offset + 16'd128;
      end
    end
  end

  // leaf llr: from the size 2 node for a left leaf, carried by the survivor for a right leaf
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (load) begin
        penalised[k] <= add_penalty(metric[k], active[k] ? load_magnitude[7 * k +: 7] : 7'd0);
        negative[k] <= load_negative[k];
        pair_a[k] <= load_pair_a[8 * k +: 8];
        pair_b[k] <= load_pair_b[8 * k +: 8];
      end else if (leaf && leaf_left) begin
        penalised[k] <= next_penalised[k];
        negative[k] <= next_negative[k];
      end
    end
  end

  // decisions for the partial sums, pointers and decided-bit store
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_info <= 1'b0;
    end else begin
      decision_valid <= leaf;
      decision_info <= leaf && info;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf) begin
      for (int k = 0; k < 8; k++) begin
        decision_parent_onehot[8 * k +: 8] <= survivor_parent[8 * k +: 8];
        decision_u[k] <= |(select[k] & 16'haaaa);
        decision_parent[3 * k +: 3] <= onehot_index(survivor_parent[8 * k +: 8]);
      end
    end
  end

  function automatic logic [2:0] onehot_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int p = 0; p < 8; p++) begin
      index = index | ({3{onehot[p]}} & 3'(p));
    end
    return index;
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_metric[8 * k +: 8] = metric[k];
      slot_active[k] = active[k];
      slot_crc_zero[k] = crc_long ? (crc[k] == 11'd0) : (crc[k][5:0] == 6'd0);
    end
  end

endmodule
