module rm_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        rm_start,
  input  logic        job_buffer,
  input  logic [5:0]  job_a,
  output logic        rm_cr_valid,
  output logic [7:0]  rm_cr_address,
  input  logic [63:0] cr_data,
  output logic        rm_cr_release,
  output logic        rm_cr_release_buffer,
  output logic        rm_res_valid,
  output logic        rm_res_hyp,
  output logic        rm_res_crc_ok,
  output logic [15:0] rm_res_metric,
  output logic [12:0] rm_res_scale,
  output logic [52:0] rm_res_payload
);

  // basis sequences M(i, k) of the (32, K) code, bit i of column k
  localparam logic [31:0] COLUMN_1 = 32'h4ba5a933;
  localparam logic [31:0] COLUMN_2 = 32'h7d910e5a;
  localparam logic [31:0] COLUMN_3 = 32'h6d26339c;
  localparam logic [31:0] COLUMN_4 = 32'h71c7c3e0;
  localparam logic [31:0] COLUMN_5 = 32'h7e0ffc00;
  localparam logic [31:0] COLUMN_6 = 32'h731d8e64;
  localparam logic [31:0] COLUMN_7 = 32'h6b44f5b0;
  localparam logic [31:0] COLUMN_8 = 32'h7dc218ec;
  localparam logic [31:0] COLUMN_9 = 32'h4da1b746;
  localparam logic [31:0] COLUMN_10 = 32'h42f0ffff;

  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | rm_start | busy),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  // job
  logic       buffer;
  logic [5:0] length;
  logic [5:0] mask_last;
  logic [5:0] w_limit;

  always_ff @(posedge gated_clk) begin
    if (rm_start) begin
      buffer <= job_buffer;
      length <= job_a;
    end
  end

  always_comb begin
    if (length > 6'd11) begin
      mask_last = 6'd31;
    end else if (length > 6'd6) begin
      mask_last = (6'd1 << (length - 6'd6)) - 6'd1;
    end else begin
      mask_last = 6'd0;
    end
  end

  always_comb begin
    if (length > 6'd5) begin
      w_limit = 6'd32;
    end else if (length > 6'd1) begin
      w_limit = 6'd1 << (length - 6'd1);
    end else begin
      w_limit = 6'd1;
    end
  end

  // read of words 0 to 7
  logic       read_active;
  logic [2:0] read_count;
  logic [2:0] read_delay;
  logic [2:0] last_delay;
  logic [511:0] llr_words;
  logic       feed_active;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      read_active <= 1'b0;
      read_count <= 3'd0;
      rm_cr_valid <= 1'b0;
      read_delay <= 3'd0;
      last_delay <= 3'd0;
      rm_cr_release <= 1'b0;
    end else begin
      if (rm_res_valid && rm_res_hyp) begin
        busy <= 1'b0;
      end
      if (rm_start) begin
        busy <= 1'b1;
        read_active <= 1'b1;
        read_count <= 3'd0;
      end else if (read_active) begin
        read_count <= read_count + 3'd1;
        if (read_count == 3'd7) begin
          read_active <= 1'b0;
        end
      end
      rm_cr_valid <= read_active;
      read_delay <= {read_delay[1:0], read_active};
      last_delay <= {last_delay[1:0], read_active && read_count == 3'd7};
      rm_cr_release <= last_delay[2];
    end
  end

  // address and buffer are zero outside their strobes, because the top ORs them
  // with the polar decoder's port
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rm_cr_address <= 8'd0;
      rm_cr_release_buffer <= 1'b0;
    end else begin
      rm_cr_address <= read_active ? {buffer, 4'd0, read_count} : 8'd0;
      rm_cr_release_buffer <= last_delay[2] && buffer;
    end
  end

  // word w lands at bits 64w+63:64w after eight shifts
  always_ff @(posedge gated_clk) begin
    if (read_delay[2]) begin
      llr_words <= {cr_data, llr_words[511:64]};
    end
  end

  // input scale of each hypothesis, the sum of |r(i)|
  function automatic logic [7:0] magnitude_of(logic [7:0] value);
    return value[7] ? -value : value;
  endfunction

  logic [12:0] scale_whitened;
  logic [12:0] scale_unwhitened;
  logic [12:0] word_whitened;
  logic [12:0] word_unwhitened;

  always_comb begin
    word_whitened = 13'd0;
    word_unwhitened = 13'd0;
    for (int row = 0; row < 4; row++) begin
      word_whitened = word_whitened + 13'(magnitude_of(cr_data[16*row+7 -: 8]));
      word_unwhitened = word_unwhitened + 13'(magnitude_of(cr_data[16*row+15 -: 8]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rm_start) begin
      scale_whitened <= 13'd0;
      scale_unwhitened <= 13'd0;
    end else if (read_delay[2]) begin
      scale_whitened <= scale_whitened + word_whitened;
      scale_unwhitened <= scale_unwhitened + word_unwhitened;
    end
  end

  // mask sequence, whitened hypothesis first
  logic       feed_hyp;
  logic [4:0] feed_mask;
  logic       feed_first;
  logic       feed_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_hyp <= 1'b0;
      feed_mask <= 5'd0;
    end else if (last_delay[2]) begin
      feed_active <= 1'b1;
      feed_hyp <= 1'b0;
      feed_mask <= 5'd0;
    end else if (feed_active) begin
      if ({1'b0, feed_mask} == mask_last) begin
        feed_mask <= 5'd0;
        feed_hyp <= 1'b1;
        if (feed_hyp) begin
          feed_active <= 1'b0;
        end
      end else begin
        feed_mask <= feed_mask + 5'd1;
      end
    end
  end

  assign feed_first = feed_mask == 5'd0;
  assign feed_last = {1'b0, feed_mask} == mask_last;

  // masking and reordering by v(i)
  logic signed [8:0] masked [32];
  logic signed [9:0] step1 [32];

  for (genvar row = 0; row < 32; row++) begin : g_mask
    localparam int V = COLUMN_1[row] + 2 * COLUMN_2[row] + 4 * COLUMN_3[row] + 8 * COLUMN_4[row] + 16 * COLUMN_5[row];
    localparam logic [4:0] MASK_ROW = {COLUMN_10[row], COLUMN_9[row], COLUMN_8[row], COLUMN_7[row], COLUMN_6[row]};
    logic signed [8:0] received;
    logic flip;
    assign received = feed_hyp ? 9'(signed'(llr_words[16*row+15 -: 8])) : 9'(signed'(llr_words[16*row+7 -: 8]));
    assign flip = ^(feed_mask & MASK_ROW);
    assign masked[V] = flip ? -received : received;
  end

  for (genvar index = 0; index < 32; index += 2) begin : g_step1
    assign step1[index] = 10'(masked[index]) + 10'(masked[index+1]);
    assign step1[index+1] = 10'(masked[index]) - 10'(masked[index+1]);
  end

  // pipeline tags
  logic [4:0] tag_valid;
  logic [4:0] tag_hyp;
  logic [4:0] tag_first;
  logic [4:0] tag_last;
  logic [4:0] tag_mask [5];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_valid <= 5'd0;
    end else begin
      tag_valid <= {tag_valid[3:0], feed_active};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_hyp <= {tag_hyp[3:0], feed_hyp};
    tag_first <= {tag_first[3:0], feed_first};
    tag_last <= {tag_last[3:0], feed_last};
    tag_mask[0] <= feed_mask;
    for (int stage = 1; stage < 5; stage++) begin
      tag_mask[stage] <= tag_mask[stage-1];
    end
  end

  // hadamard transform
  logic signed [10:0] step2 [32];
  logic signed [10:0] stage2 [32];
  logic signed [11:0] step3 [32];
  logic signed [12:0] step4 [32];
  logic signed [13:0] step5 [32];
  logic signed [13:0] stage5 [32];

  for (genvar index = 0; index < 32; index++) begin : g_step2
    if ((index & 2) == 0) begin : g_low
      assign step2[index] = 11'(step1[index]) + 11'(step1[index+2]);
      assign step2[index+2] = 11'(step1[index]) - 11'(step1[index+2]);
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2 <= step2;
  end

  for (genvar index = 0; index < 32; index++) begin : g_step3
    if ((index & 4) == 0) begin : g_low
      assign step3[index] = 12'(stage2[index]) + 12'(stage2[index+4]);
      assign step3[index+4] = 12'(stage2[index]) - 12'(stage2[index+4]);
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_step4
    if ((index & 8) == 0) begin : g_low
      assign step4[index] = 13'(step3[index]) + 13'(step3[index+8]);
      assign step4[index+8] = 13'(step3[index]) - 13'(step3[index+8]);
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_step5
    if ((index & 16) == 0) begin : g_low
      assign step5[index] = 14'(step4[index]) + 14'(step4[index+16]);
      assign step5[index+16] = 14'(step4[index]) - 14'(step4[index+16]);
    end
  end

  always_ff @(posedge gated_clk) begin
    stage5 <= step5;
  end

  // magnitudes, with w outside the searched range forced to zero
  logic [12:0] magnitude [32];
  logic        negative [32];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 32; index++) begin
      negative[index] <= stage5[index] < 0;
      if (index >= w_limit) begin
        magnitude[index] <= 13'd0;
      end else if (stage5[index] < 0) begin
        magnitude[index] <= 13'(-stage5[index]);
      end else begin
        magnitude[index] <= 13'(stage5[index]);
      end
    end
  end

  // maximum search, the lower index wins a tie
  typedef struct packed {
    logic [12:0] magnitude;
    logic        negative;
    logic [4:0]  w;
  } candidate_t;

  function automatic candidate_t larger(candidate_t low, candidate_t high);
    return (high.magnitude > low.magnitude) ? high : low;
  endfunction

  candidate_t level0 [32];
  candidate_t level2_next [8];
  candidate_t level2 [8];
  candidate_t level4_next [2];
  candidate_t level4 [2];
  candidate_t mask_best;

  for (genvar index = 0; index < 32; index++) begin : g_level0
    assign level0[index] = '{magnitude: magnitude[index], negative: negative[index], w: 5'(index)};
  end

  for (genvar index = 0; index < 8; index++) begin : g_level2
    assign level2_next[index] = larger(larger(level0[4*index], level0[4*index+1]), larger(level0[4*index+2], level0[4*index+3]));
  end

  always_ff @(posedge gated_clk) begin
    level2 <= level2_next;
  end

  for (genvar index = 0; index < 2; index++) begin : g_level4
    assign level4_next[index] = larger(larger(level2[4*index], level2[4*index+1]), larger(level2[4*index+2], level2[4*index+3]));
  end

  always_ff @(posedge gated_clk) begin
    level4 <= level4_next;
  end

  assign mask_best = larger(level4[0], level4[1]);

  // best over the masks of one hypothesis
  candidate_t best;
  logic [4:0] best_mask;
  logic       take;

  assign take = tag_first[4] || mask_best.magnitude > best.magnitude;

  always_ff @(posedge gated_clk) begin
    if (tag_valid[4] && take) begin
      best <= mask_best;
      best_mask <= tag_mask[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rm_res_valid <= 1'b0;
    end else begin
      rm_res_valid <= tag_valid[4] && tag_last[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid[4] && tag_last[4]) begin
      rm_res_hyp <= tag_hyp[4];
      rm_res_scale <= tag_hyp[4] ? scale_unwhitened : scale_whitened;
      if (take) begin
        rm_res_metric <= {3'd0, mask_best.magnitude};
        rm_res_payload <= {42'd0, tag_mask[4], mask_best.w, mask_best.negative};
      end else begin
        rm_res_metric <= {3'd0, best.magnitude};
        rm_res_payload <= {42'd0, best_mask, best.w, best.negative};
      end
    end
  end

  assign rm_res_crc_ok = 1'b0;

endmodule
