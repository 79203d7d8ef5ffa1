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

  // path state. Penalised holds the metric with the coming leaf's penalty already added, so the
  // leaf cycle has no adder.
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
  logic candidate_u [16];
  logic kept [8];
  logic [7:0] right_candidate [16];
  logic survivor_u [8];
  logic [7:0] normalised_metric [16];
  logic [7:0] candidate_penalised [16];
  logic [7:0] right_llr [16];
  logic earlier [16][16];
  logic [8:0] count_low [16];
  logic [8:0] count_high [16];
  logic [15:0] select [8];
  logic [7:0] next_metric [8];
  logic [7:0] next_penalised [8];
  logic next_negative [8];
  logic next_active [8];
  logic [10:0] crc_view [8];
  logic [4:0] parity_view [8];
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

  // candidate 2p+d of slot p agrees with the llr sign for d = 0 and takes the penalty for d = 1,
  // so the compares see registers alone. The candidate's bit is u = d xor the sign.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      candidate_metric[2 * p] = metric[p];
      candidate_metric[2 * p + 1] = penalised[p];
      candidate_u[2 * p] = negative[p];
      candidate_u[2 * p + 1] = !negative[p];
      rotated[p] = {parity_view[p][0], parity_view[p][4:1]};
      kept[p] = 1'(leaf_pc & !leaf_frozen & rotated[p][0]) ^ negative[p];
    end
  end

  // normalisation is decided on the candidates, because the survivors are all at 128 or more
  // exactly when every active candidate is.
  always_comb begin
    normalise = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (info) begin
        normalise = normalise & (!active[p] | (candidate_metric[2 * p][7] & candidate_metric[2 * p + 1][7]));
      end else begin
        normalise = normalise & (!active[p] | candidate_metric[2 * p + 32'(kept[p])][7]);
      end
    end
    for (int i = 0; i < 16; i++) begin
      normalised_metric[i] = {candidate_metric[i][7] & !(normalise & active[i / 2]), candidate_metric[i][6:0]};
      right_candidate[i] = candidate_u[i] ? right_llr[2 * (i / 2) + 1] : right_llr[2 * (i / 2)];
      candidate_penalised[i] = add_penalty(normalised_metric[i], active[i / 2] ? right_candidate[i][6:0] : 7'd0);
    end
  end

  // rank by counting. Ties between slots go to the lower slot, and within a slot to u = 0.
  // Active paths always fill the lowest slots, so a higher slot can only precede a lower one
  // when it is active itself, and the flag need not enter the compare.
  logic [7:0] value [8][2];
  logic below [8][8][2][2];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      value[p][0] = metric[p];
      value[p][1] = penalised[p];
    end
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            below[p][q][a][b] = active[q] && value[q][b] < value[p][a];
          end
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      earlier[i][i] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      earlier[2 * p][2 * p + 1] = negative[p] && metric[p] == penalised[p];
      earlier[2 * p + 1][2 * p] = !earlier[2 * p][2 * p + 1];
      for (int q = p + 1; q < 8; q++) begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            earlier[2 * p + a][2 * q + b] = below[p][q][a][b];
            earlier[2 * q + b][2 * p + a] = !below[p][q][a][b];
          end
        end
      end
    end
  end

  // the count is kept as one-hot partial counts to find rank k without an adder chain
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] quarter [4];
      for (int g = 0; g < 4; g++) begin
        logic [2:0] ones;
        ones = 3'(earlier[i][4 * g]) + 3'(earlier[i][4 * g + 1]) + 3'(earlier[i][4 * g + 2])
               + 3'(earlier[i][4 * g + 3]);
        quarter[g] = 5'(1 << ones);
      end
      count_low[i] = '0;
      count_high[i] = '0;
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          count_low[i][x + y] = count_low[i][x + y] | (quarter[0][x] & quarter[1][y]);
          count_high[i][x + y] = count_high[i][x + y] | (quarter[2][x] & quarter[3][y]);
        end
      end
    end
  end

  // survivor select. Frozen and pc leaves keep every path in its slot.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (info) begin
          select[k][i] = 1'b0;
          for (int x = 0; x <= k; x++) begin
            select[k][i] = select[k][i] | (count_low[i][x] & count_high[i][k - x]);
          end
        end else begin
          select[k][i] = (i / 2 == k) && (1'(i % 2) == kept[k]);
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
      for (int i = 0; i < 16; i++) begin
        next_metric[k] = next_metric[k] | ({8{select[k][i]}} & normalised_metric[i]);
        next_penalised[k] = next_penalised[k] | ({8{select[k][i]}} & candidate_penalised[i]);
        next_negative[k] = next_negative[k] | (select[k][i] & right_candidate[i][7]);
        next_active[k] = next_active[k] | (select[k][i] & active[i / 2]);
      end
      survivor_u[k] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        survivor_u[k] = survivor_u[k] | (select[k][i] & candidate_u[i]);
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
      end
      offset <= '0;
    end else if (leaf) begin
      for (int k = 0; k < 8; k++) begin
        metric[k] <= next_metric[k];
        active[k] <= next_active[k];
      end
      if (normalise) begin
        offset <= offset + 16'd128;
      end
    end
  end

  // a left leaf takes its llr from the size 2 node and a right leaf from its survivor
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

  // crc and pc registers follow the survivors a cycle after the decision
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [10:0] crc_in;
      logic [4:0] parity_in;
      logic [4:0] parity_turned;
      crc_in = '0;
      parity_in = '0;
      for (int p = 0; p < 8; p++) begin
        crc_in = crc_in | ({11{decision_parent_onehot[8 * k + p]}} & crc[p]);
        parity_in = parity_in | ({5{decision_parent_onehot[8 * k + p]}} & parity[p]);
      end
      parity_turned = {parity_in[0], parity_in[4:1]};
      if (!decision_valid) begin
        crc_view[k] = crc[k];
        parity_view[k] = parity[k];
      end else if (decision_info) begin
        crc_view[k] = crc_step(crc_in, decision_u[k], crc_long);
        parity_view[k] = {parity_turned[4:1], parity_turned[0] ^ decision_u[k]};
      end else begin
        crc_view[k] = crc_in;
        parity_view[k] = parity_turned;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst || start) begin
        crc[k] <= '0;
        parity[k] <= '0;
      end else begin
        crc[k] <= crc_view[k];
        parity[k] <= parity_view[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaf) begin
      for (int k = 0; k < 8; k++) begin
        decision_parent_onehot[8 * k +: 8] <= survivor_parent[8 * k +: 8];
        decision_u[k] <= survivor_u[k];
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
      slot_crc_zero[k] = crc_long ? (crc_view[k] == 11'd0) : (crc_view[k][5:0] == 6'd0);
    end
  end

endmodule
