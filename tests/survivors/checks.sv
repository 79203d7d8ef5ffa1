// mutant 11, the sequencer's word with bit 1 set from an even leaf to the next one
module survivor_sequencer_check (
  input logic clk,
  input logic rst,
  input logic start,
  input logic [3:0] log2n,
  input logic read_valid,
  input logic read_second,
  input logic [5:0] read_address,
  input logic op_low,
  input logic op_high,
  input logic op_single,
  input logic op_leaf,
  input logic op_g,
  input logic [3:0] op_level,
  input logic [3:0] op_word,
  input logic [8:0] op_leaf_index,
  input logic op_last_leaf,
  input logic ahead_low,
  input logic ahead_high,
  input logic ahead_single,
  input logic ahead_channel,
  input logic [3:0] ahead_level,
  input logic [3:0] ahead_word
);

  logic m_read_valid;
  logic m_read_second;
  logic [5:0] m_read_address;
  logic m_op_low;
  logic m_op_high;
  logic m_op_single;
  logic m_op_leaf;
  logic m_op_g;
  logic [3:0] m_op_level;
  logic [3:0] m_op_word;
  logic [8:0] m_op_leaf_index;
  logic m_op_last_leaf;
  logic m_ahead_low;
  logic m_ahead_high;
  logic m_ahead_single;
  logic m_ahead_channel;
  logic [3:0] m_ahead_level;
  logic [3:0] m_ahead_word;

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

  // word bits that the partial-sum group of each level takes
  function automatic logic [3:0] group_mask(input logic [3:0] level);
    return level >= 4'd5 ? 4'((5'd1 << (level - 4'd4)) - 5'd1) : 4'd0;
  endfunction

  logic [1:0] settled;
  int compared;
  int differing;
  int failures;

  always @(posedge clk) begin
    if (rst) begin
      settled <= 2'd0;
    end else if (settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst && settled == 2'd3) begin
      compared++;
      if (m_ahead_word !== ahead_word || m_op_word !== op_word) begin
        differing++;
      end
      if ({m_read_valid, m_read_second, m_op_low, m_op_high, m_op_single, m_op_leaf, m_op_g, m_op_level,
           m_op_leaf_index, m_op_last_leaf, m_ahead_low, m_ahead_high, m_ahead_single, m_ahead_channel,
           m_ahead_level}
          !== {read_valid, read_second, op_low, op_high, op_single, op_leaf, op_g, op_level,
               op_leaf_index, op_last_leaf, ahead_low, ahead_high, ahead_single, ahead_channel,
               ahead_level}) begin
        failures++;
        $display("SURVIVOR FAIL 11: a control output of the mutated sequencer differs at %0t", $time);
      end
      if (read_valid && m_read_address !== read_address) begin
        failures++;
        $display("SURVIVOR FAIL 11: read address %0d, mutant %0d at %0t", read_address, m_read_address,
                 $time);
      end
      if (op_high && op_level >= 4'd5 && m_op_word !== op_word) begin
        failures++;
        $display("SURVIVOR FAIL 11: write word %0d, mutant %0d at %0t", op_word, m_op_word, $time);
      end
      if (((m_ahead_word ^ ahead_word) & group_mask(ahead_level)) != 4'd0) begin
        failures++;
        $display("SURVIVOR FAIL 11: partial-sum group of level %0d differs, word %0d, mutant %0d at %0t",
                 ahead_level, ahead_word, m_ahead_word, $time);
      end
    end
  end

  final begin
    $display("- survivor 11: %0d cycles compared, %0d with another word in the mutant, %0d failures",
             compared, differing, failures);
  end

endmodule

// mutants 27 (u_pllr1 enabled in every cycle) and 109 (upper half of node16 loaded at every op_high)
module survivor_decoder_check (
  input logic gated_clk,
  input logic rst,
  input logic [4:0] source_kind,
  input logic read_pending,
  input logic op_high,
  input logic [3:0] op_level
);

  logic upper_replaced;
  int direct_reads;
  int node16_reads;
  int node16_loads;
  int direct_failures;
  int node16_failures;

  always @(posedge gated_clk) begin
    if (!rst && source_kind[0]) begin
      direct_reads++;
      if (!read_pending) begin
        direct_failures++;
        $display("SURVIVOR FAIL 27: second word taken from the memory outside a read at %0t", $time);
      end
    end
  end

  // the mutant's extra loads wait in node16 until a size-16 node's high half replaces them
  always @(posedge gated_clk) begin
    if (source_kind[2]) begin
      node16_reads++;
      if (upper_replaced !== 1'b1) begin
        node16_failures++;
        $display("SURVIVOR FAIL 109: node16 read while it holds the mutant's extra load at %0t", $time);
      end
    end
    if (rst) begin
      upper_replaced <= 1'b1;
    end else if (op_high) begin
      upper_replaced <= op_level == 4'd4;
      if (op_level != 4'd4) begin
        node16_loads++;
      end
    end
  end

  final begin
    $display("- survivor 27: %0d second-word operands, %0d failures", direct_reads, direct_failures);
    $display("- survivor 109: %0d reads of the upper half, %0d extra loads, %0d failures", node16_reads,
             node16_loads, node16_failures);
  end

endmodule

// mutant 99, bit 15 of the hypothesis offset
module survivor_metric_check (
  input logic clk,
  input logic rst,
  input logic [15:0] offset
);

  logic [15:0] largest = '0;
  int failures;

  always @(posedge clk) begin
    if (!rst && offset !== 16'hxxxx) begin
      if (offset > largest) begin
        largest <= offset;
      end
      if (offset[15] !== 1'b0) begin
        failures++;
        $display("SURVIVOR FAIL 99: hypothesis offset %0d at %0t", offset, $time);
      end
    end
  end

  final begin
    $display("- survivor 99: largest hypothesis offset %0d, %0d failures", largest, failures);
  end

endmodule

// mutant 24, code-map acknowledge toggled when the request is taken
module survivor_cmap_check (
  input logic clk,
  input logic hclk,
  input logic link_clear,
  input logic request_clear,
  input logic take,
  input logic cm_valid,
  input logic cm_ready,
  input logic request_seen,
  input logic request_toggle,
  input logic cmap_pending,
  input logic cmap_request
);

  int held;
  int longest;
  int writes;
  int early_views;
  int failures;

  // cycles from the take to the write, the write cycle included
  always @(posedge clk) begin
    if (link_clear) begin
      held = 0;
    end else if (cm_valid) begin
      held++;
      if (cm_ready) begin
        writes++;
        if (held > longest) begin
          longest = held;
        end
        if (held > 3) begin
          failures++;
          $display("SURVIVOR FAIL 24: code-map word written %0d cycles after the take at %0t", held, $time);
        end
        held = 0;
      end
    end
  end

  // An hclk edge that samples STATUS[4] low, for a read or for the error check of a CMAP write,
  // must come after the word is written. Checked from the request until a reset clears it.
  logic armed;

  always @(posedge hclk) begin
    if (armed && !cmap_pending && cm_valid && request_seen == request_toggle && !link_clear) begin
      early_views++;
      failures++;
      $display("SURVIVOR FAIL 24: STATUS[4] low before the code-map word is written at %0t", $time);
    end
    if (request_clear) begin
      armed <= 1'b0;
    end else if (cmap_request && !cmap_pending) begin
      armed <= 1'b1;
    end
  end

  final begin
    $display("- survivor 24: %0d code-map writes, at most %0d cycles after the take, %0d failures", writes,
             longest, failures);
  end

endmodule

// mutant 100, the G weight gates loaded by every kind of sum
module survivor_dmrs_check (
  input logic clk,
  input logic rst,
  input logic sum_done,
  input logic [1:0] sum_kind,
  input logic [3:0] g_write_select,
  input logic data_move,
  input logic [1:0] hold_prb
);

  localparam logic [1:0] KIND_G = 2'd2;

  logic [15:0] replaced;
  int reads;
  int other_loads;
  int failures;

  always @(posedge clk) begin
    if (!rst && data_move) begin
      for (int a = 0; a < 4; a++) begin
        reads++;
        if (replaced[{hold_prb, 2'(a)}] !== 1'b1) begin
          failures++;
          $display("SURVIVOR FAIL 100: G weight %0d of PRB %0d read after a sum of another kind at %0t", a,
                   hold_prb, $time);
        end
      end
    end
    if (rst) begin
      replaced <= '1;
    end else if (sum_done) begin
      replaced[g_write_select] <= sum_kind == KIND_G;
      if (sum_kind != KIND_G) begin
        other_loads++;
      end
    end
  end

  final begin
    $display("- survivor 100: %0d G weights read, %0d sums of another kind, %0d failures", reads,
             other_loads, failures);
  end

endmodule

// mutant 102, matrix_target taken in the idle MATRIX_LOW cycles instead of at the low beat
module survivor_ingress_check (
  input logic clk,
  input logic rst,
  input logic [1:0] matrix_state,
  input logic mx_transfer,
  input logic target,
  input logic start,
  input logic write_done,
  input logic matrix_target,
  input logic [1:0] dq_count
);

  logic mutant_target;
  int writes;
  int unlike;
  int failures;

  always @(posedge clk) begin
    if (matrix_state == 2'd0 && !mx_transfer) begin
      mutant_target <= target && !start;
    end else if (start) begin
      mutant_target <= 1'b0;
    end
  end

  // a differing target changes nothing only while the queue is empty and no descriptor leaves
  always @(posedge clk) begin
    if (!rst && write_done) begin
      writes++;
      if (mutant_target !== matrix_target) begin
        unlike++;
        if (start || dq_count != 2'd0) begin
          failures++;
          $display("SURVIVOR FAIL 102: matrix written to entry %0d, mutant %0d, queue %0d at %0t",
                   matrix_target, mutant_target, dq_count, $time);
        end
      end
    end
  end

  final begin
    $display("- survivor 102: %0d matrix writes, %0d with another target in the mutant, %0d failures",
             writes, unlike, failures);
  end

endmodule
