module polar_decoder (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic dec_start,
  input  logic job_buffer,
  input  logic [3:0] job_log2n,
  input  logic [10:0] job_e,
  input  logic [1:0] job_mode,
  input  logic [3:0] job_map,
  input  logic [5:0] job_a,
  output logic cr_valid,
  output logic [7:0] cr_address,
  input  logic [63:0] cr_data,
  output logic cr_release,
  output logic cr_release_buffer,
  input  logic cm_valid,
  output logic cm_ready,
  input  logic [3:0] cm_map,
  input  logic [1:0] cm_word,
  input  logic [255:0] cm_data,
  output logic res_valid,
  output logic res_hyp,
  output logic res_crc_ok,
  output logic [15:0] res_metric,
  output logic [52:0] res_payload
);

  localparam int COPY_CYCLES = 136;

  logic gated_clk;
  logic clock_enable;
  logic window_active;
  logic trace_busy;

  // clock gate, open while a job, a traceback, a result or a code-map write is in flight
  assign clock_enable = rst || dec_start || window_active || trace_busy || res_valid || cm_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  // job
  logic [3:0] code_log2;
  logic [5:0] payload_length;
  logic [3:0] map;

  always_ff @(posedge gated_clk) begin
    if (dec_start) begin
      code_log2 <= job_log2n;
      payload_length <= job_a;
      map <= job_map;
    end
  end

  // decode windows follow the copy
  logic [11:0] window_count;
  logic [11:0] window_length;
  logic hyp_start;
  logic hyp;

  always_comb begin
    case (code_log2)
      4'd5: window_length = 12'd84;
      4'd6: window_length = 12'd160;
      4'd7: window_length = 12'd324;
      4'd8: window_length = 12'd676;
      default: window_length = 12'd1428;
    endcase
  end

  assign hyp_start = window_active
                     && (window_count == 12'(COPY_CYCLES) || window_count == 12'(COPY_CYCLES) + window_length);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_count <= '0;
      hyp <= 1'b0;
    end else if (dec_start) begin
      window_active <= 1'b1;
      window_count <= 12'd1;
    end else if (window_active) begin
      window_count <= window_count + 12'd1;
      if (window_count == 12'(COPY_CYCLES) + 2 * window_length - 12'd1) begin
        window_active <= 1'b0;
      end
      if (hyp_start) begin
        hyp <= window_count != 12'(COPY_CYCLES);
      end
    end
  end

  // channel copy
  logic copy_write;
  logic [4:0] copy_address;
  logic [255:0] copy_data;

  polar_copy u_copy (
    .clk(gated_clk),
    .rst(rst),
    .start(dec_start),
    .job_buffer(job_buffer),
    .log2n(job_log2n),
    .e(job_e),
    .mode(job_mode),
    .cr_valid(cr_valid),
    .cr_address(cr_address),
    .cr_data(cr_data),
    .cr_release(cr_release),
    .cr_release_buffer(cr_release_buffer),
    .write_valid(copy_write),
    .write_address(copy_address),
    .write_data(copy_data)
  );

  // schedule
  logic read_valid;
  logic read_second;
  logic [5:0] read_address;
  logic op_low;
  logic op_high;
  logic op_single;
  logic op_leaf;
  logic op_g;
  logic [3:0] op_level;
  logic [3:0] op_word;
  logic [8:0] op_leaf_index;
  logic op_last_leaf;
  logic ahead_low;
  logic ahead_high;
  logic ahead_single;
  logic ahead_channel;
  logic [3:0] ahead_level;
  logic [3:0] ahead_word;

  polar_sequencer u_seq (
    .clk(gated_clk),
    .rst(rst),
    .start(hyp_start),
    .log2n(code_log2),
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

  // path llr memories, macro m holds slots 2m and 2m+1
  logic memory_node;
  logic [1:0] write_due;
  logic [5:0] write_address;
  logic [1023:0] write_word;
  logic [1023:0] read_raw;
  logic [1023:0] second_word;
  logic forward;
  logic read_pending;
  logic read_pending_second;
  logic llr_write;
  logic [5:0] llr_address;

  assign memory_node = op_level >= 4'd5;
  assign llr_write = write_due[1];
  assign llr_address = llr_write ? write_address : read_address;

  sram_64x256 u_pllr0 (
    .clk(gated_clk),
    .enable(llr_write || read_valid),
    .write(llr_write),
    .address(llr_address),
    .write_data(write_word[255:0]),
    .read_data(read_raw[255:0])
  );

  // the channel region of slots 2 and 3 is written by the copy
  sram_64x256 u_pllr1 (
    .clk(gated_clk),
    .enable(llr_write || read_valid || copy_write),
    .write(llr_write || copy_write),
    .address(copy_write ? {1'b0, copy_address} : llr_address),
    .write_data(copy_write ? copy_data : write_word[511:256]),
    .read_data(read_raw[511:256])
  );

  sram_64x256 u_pllr2 (
    .clk(gated_clk),
    .enable(llr_write || read_valid),
    .write(llr_write),
    .address(llr_address),
    .write_data(write_word[767:512]),
    .read_data(read_raw[767:512])
  );

  sram_64x256 u_pllr3 (
    .clk(gated_clk),
    .enable(llr_write || read_valid),
    .write(llr_write),
    .address(llr_address),
    .write_data(write_word[1023:768]),
    .read_data(read_raw[1023:768])
  );

  // a second-word read of the word still waiting in the write register takes it from there
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      forward <= 1'b0;
      read_pending <= 1'b0;
      read_pending_second <= 1'b0;
      write_due <= '0;
    end else begin
      forward <= read_valid && write_due[0] && read_address == write_address;
      read_pending <= read_valid;
      read_pending_second <= read_second;
      write_due <= {write_due[0], op_high && memory_node};
    end
  end

  assign second_word = forward ? write_word : read_raw;

  // operand registers hold the first word whole and the upper half of the second
  logic [1023:0] first_word;
  logic [511:0] second_upper;

  always_ff @(posedge gated_clk) begin
    if (read_pending && !read_pending_second) begin
      first_word <= read_raw;
    end
    if (read_pending && read_pending_second) begin
      for (int j = 0; j < 8; j++) begin
        second_upper[64 * j +: 64] <= second_word[128 * j + 64 +: 64];
      end
    end
  end

  // register stages
  logic [127:0] node16 [8];
  logic [63:0] node8 [8];
  logic [31:0] node4 [8];

  // operand sources, selected by one-hot controls decoded a cycle early
  logic [511:0] a_source;
  logic [511:0] b_source;
  logic [511:0] a_operand;
  logic [511:0] b_operand;
  logic [4:0] source_kind;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      source_kind <= '0;
    end else begin
      source_kind <= {ahead_single && ahead_level == 4'd1,
                      ahead_single && ahead_level == 4'd2,
                      ahead_single && ahead_level == 4'd3,
                      ahead_high,
                      ahead_low};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      a_source[64 * j +: 64] = ({64{source_kind[0]}} & first_word[128 * j +: 64])
                               | ({64{source_kind[1]}} & first_word[128 * j + 64 +: 64])
                               | ({64{source_kind[2]}} & node16[j][63:0])
                               | ({64{source_kind[3]}} & {32'd0, node8[j][31:0]})
                               | ({64{source_kind[4]}} & {48'd0, node4[j][15:0]});
      b_source[64 * j +: 64] = ({64{source_kind[0]}} & second_word[128 * j +: 64])
                               | ({64{source_kind[1]}} & second_upper[64 * j +: 64])
                               | ({64{source_kind[2]}} & node16[j][127:64])
                               | ({64{source_kind[3]}} & {32'd0, node8[j][63:32]})
                               | ({64{source_kind[4]}} & {48'd0, node4[j][31:16]});
    end
  end

  logic [63:0] survivor_parent;
  logic decision_valid;
  logic decision_info;
  logic [23:0] decision_parent;
  logic [63:0] decision_parent_onehot;
  logic [7:0] decision_u;
  logic [8:0] decision_leaf;
  logic decision_last;

  polar_crossbar u_xbar (
    .clk(gated_clk),
    .rst(rst),
    .start(hyp_start),
    .ahead_parent_level(ahead_level + 4'd1),
    .ahead_parent_channel(ahead_channel),
    .channel_slot(hyp ? 3'd3 : 3'd2),
    .set_self(op_high || op_single),
    .set_level(op_level),
    .leaf_valid(op_leaf),
    .leaf_parent(survivor_parent),
    .decision_valid(decision_valid),
    .decision_parent(decision_parent_onehot),
    .a_source(a_source),
    .b_source(b_source),
    .a_operand(a_operand),
    .b_operand(b_operand)
  );

  // partial sums
  logic [63:0] partial_sums;

  polar_psum u_psum (
    .clk(gated_clk),
    .rst(rst),
    .decision_valid(decision_valid),
    .decision_parent_onehot(decision_parent_onehot),
    .decision_u(decision_u),
    .decision_leaf(decision_leaf),
    .ahead_level(ahead_level),
    .ahead_group({ahead_word, ahead_high}),
    .read_bits(partial_sums)
  );

  // processing elements, eight per path
  logic [511:0] pe_result;

  genvar k;
  genvar lane;
  generate
    for (k = 0; k < 8; k++) begin : g_slot
      for (lane = 0; lane < 8; lane++) begin : g_lane
        polar_pe u_pe (
          .a(a_operand[64 * k + 8 * lane +: 8]),
          .b(b_operand[64 * k + 8 * lane +: 8]),
          .g_mode(op_g),
          .u(partial_sums[8 * k + lane]),
          .result(pe_result[64 * k + 8 * lane +: 8])
        );
      end
    end
  endgenerate

  // results of the processing elements
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (op_low && memory_node) begin
        write_word[128 * j +: 64] <= pe_result[64 * j +: 64];
      end
      if (op_high && memory_node) begin
        write_word[128 * j + 64 +: 64] <= pe_result[64 * j +: 64];
      end
      if (op_low && op_level == 4'd4) begin
        node16[j][63:0] <= pe_result[64 * j +: 64];
      end
      if (op_high && op_level == 4'd4) begin
        node16[j][127:64] <= pe_result[64 * j +: 64];
      end
      if (op_single && op_level == 4'd3) begin
        node8[j] <= pe_result[64 * j +: 64];
      end
      if (op_single && op_level == 4'd2) begin
        node4[j] <= pe_result[64 * j +: 32];
      end
    end
    if (op_high && memory_node) begin
      write_address <= node_base(op_level) + 6'(op_word);
    end
  end

  function automatic logic [5:0] node_base(input logic [3:0] level);
    case (level)
      4'd8: return 6'd32;
      4'd7: return 6'd48;
      4'd6: return 6'd56;
      default: return 6'd60;
    endcase
  endfunction

  // left leaf llr of the size 2 node
  logic [55:0] leaf_magnitude;
  logic [7:0] leaf_negative;
  logic [63:0] pair_a;
  logic [63:0] pair_b;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] first;
      logic [7:0] second;
      first = pe_result[64 * j +: 8];
      second = pe_result[64 * j + 8 +: 8];
      leaf_magnitude[7 * j +: 7] = (first[6:0] < second[6:0]) ? first[6:0] : second[6:0];
      leaf_negative[j] = first[7] ^ second[7];
      pair_a[8 * j +: 8] = first;
      pair_b[8 * j +: 8] = second;
    end
  end

  // code map flags of the coming leaves
  logic [255:0] frozen_flags;
  logic [255:0] parity_flags;
  logic [1:0] map_read;
  logic [1:0] map_load;
  logic map_half;
  logic [255:0] map_data;
  logic map_enable;
  logic map_write;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_read <= '0;
      map_load <= '0;
      map_half <= 1'b0;
    end else begin
      map_load <= map_read;
      if (hyp_start) begin
        map_read <= 2'b01;
        map_half <= 1'b0;
      end else if (op_leaf && op_leaf_index == 9'd255 && code_log2 == 4'd9) begin
        map_read <= 2'b01;
        map_half <= 1'b1;
      end else begin
        map_read <= {map_read[0], 1'b0};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (map_load[0]) begin
      frozen_flags <= map_data;
    end else if (op_leaf) begin
      frozen_flags <= {1'b0, frozen_flags[255:1]};
    end
    if (map_load[1]) begin
      parity_flags <= map_data;
    end else if (op_leaf) begin
      parity_flags <= {1'b0, parity_flags[255:1]};
    end
  end

  assign cm_ready = map_read == 2'b00;
  assign map_write = cm_valid && cm_ready;
  assign map_enable = map_write || map_read != 2'b00;

  sram_64x256 u_cmap (
    .clk(gated_clk),
    .enable(map_enable),
    .write(map_write),
    .address(map_write ? {cm_map, cm_word} : {map, map_read[1], map_half}),
    .write_data(cm_data),
    .read_data(map_data)
  );

  // path metric loop
  logic size2_load;
  logic [63:0] slot_metric;
  logic [7:0] slot_active;
  logic [7:0] slot_crc_zero;
  logic [15:0] offset;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      size2_load <= 1'b0;
    end else begin
      size2_load <= ahead_single && ahead_level == 4'd1;
    end
  end

  polar_metric u_metric (
    .clk(gated_clk),
    .rst(rst),
    .start(hyp_start),
    .crc_long(payload_length >= 6'd20),
    .load(size2_load),
    .load_magnitude(leaf_magnitude),
    .load_negative(leaf_negative),
    .load_pair_a(pair_a),
    .load_pair_b(pair_b),
    .leaf(op_leaf),
    .leaf_frozen(frozen_flags[0]),
    .leaf_pc(parity_flags[0]),
    .leaf_left(!op_leaf_index[0]),
    .survivor_parent(survivor_parent),
    .decision_valid(decision_valid),
    .decision_info(decision_info),
    .decision_parent(decision_parent),
    .decision_parent_onehot(decision_parent_onehot),
    .decision_u(decision_u),
    .slot_metric(slot_metric),
    .slot_active(slot_active),
    .slot_crc_zero(slot_crc_zero),
    .offset(offset)
  );

  // decided bits, one word per information leaf
  logic [6:0] info_count;
  logic [6:0] bits_address;
  logic [31:0] bits_word;
  logic [31:0] previous_bits;
  logic trace_read;
  logic [6:0] trace_address;
  logic [63:0] bits_read;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      info_count <= '0;
      decision_last <= 1'b0;
    end else begin
      decision_last <= op_last_leaf;
      if (hyp_start) begin
        info_count <= '0;
      end else if (op_leaf && !frozen_flags[0] && !parity_flags[0]) begin
        info_count <= info_count + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (op_leaf) begin
      bits_address <= {hyp, info_count[5:0]};
      decision_leaf <= op_leaf_index;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bits_word[4 * j +: 4] = {decision_u[j], decision_parent[3 * j +: 3]};
    end
  end

  // the previous leaf rides along in the upper half, so the traceback reads every other word
  always_ff @(posedge gated_clk) begin
    if (decision_info) begin
      previous_bits <= bits_word;
    end
  end

  sram_128x64 u_dbits (
    .clk(gated_clk),
    .enable(decision_info || trace_read),
    .write(decision_info),
    .address(decision_info ? bits_address : trace_address),
    .write_data({previous_bits, bits_word}),
    .read_data(bits_read)
  );

  // traceback and result
  polar_traceback u_trace (
    .clk(gated_clk),
    .rst(rst),
    .capture(decision_valid && decision_last),
    .capture_hyp(hyp),
    .slot_metric(slot_metric),
    .slot_active(slot_active),
    .slot_crc_zero(slot_crc_zero),
    .offset(offset),
    .info_count(info_count),
    .payload_length(payload_length),
    .port_busy(decision_info),
    .read_valid(trace_read),
    .read_address(trace_address),
    .read_data(bits_read),
    .busy(trace_busy),
    .res_valid(res_valid),
    .res_hyp(res_hyp),
    .res_crc_ok(res_crc_ok),
    .res_metric(res_metric),
    .res_payload(res_payload)
  );

endmodule
