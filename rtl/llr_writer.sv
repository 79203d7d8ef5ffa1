module llr_writer (
  input  logic clk,
  input  logic rst,
  input  logic xf_valid,
  output logic xf_ready,
  input  logic [39:0] xf_whitened,
  input  logic [39:0] xf_unwhitened,
  input  logic xf_first,
  input  logic xf_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [100:0] xf_occasion,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] chllr_busy,
  input  logic cr_valid,
  input  logic [7:0] cr_address,
  output logic [63:0] cr_data,
  input  logic cr_release,
  input  logic cr_release_buffer,
  output logic llr_done
);

  // format 2 values may queue only half as deep, so that a backlog left by a channel read still drains within Tf
  localparam int DEPTH = 8;
  localparam int DEPTH_FORMAT2 = 4;

  // occasion fields
  logic occ_format3;
  logic [3:0] occ_llrshift;
  logic [10:0] occ_e;
  logic occ_reed_muller;
  logic [3:0] occ_log2n;
  logic [1:0] occ_mode;
  logic [7:0] occ_t;
  logic [30:0] occ_x1;
  logic [30:0] occ_x2;
  logic occ_buffer;

  assign occ_format3 = xf_occasion[8];
  assign occ_llrshift = xf_occasion[7:4];
  assign occ_e = xf_occasion[22:12];
  assign occ_reed_muller = xf_occasion[23];
  assign occ_log2n = xf_occasion[27:24];
  assign occ_mode = xf_occasion[29:28];
  assign occ_t = xf_occasion[37:30];
  assign occ_x1 = xf_occasion[68:38];
  assign occ_x2 = xf_occasion[99:69];
  assign occ_buffer = xf_occasion[100];

  function automatic logic signed [5:0] demap(input logic signed [19:0] value, input logic [3:0] shift);
    logic signed [20:0] biased;
    logic signed [20:0] shifted;
    logic signed [20:0] half;
    half = (shift == 4'd0) ? 21'sd0 : (21'sd1 <<< (shift - 4'd1));
    biased = 21'(value) + half - ((shift != 4'd0 && value < 0) ? 21'sd1 : 21'sd0);
    shifted = biased >>> shift;
    if (shifted > 21'sd31) begin
      demap = 6'sd31;
    end else if (shifted < -21'sd31) begin
      demap = -6'sd31;
    end else begin
      demap = shifted[5:0];
    end
  endfunction

  function automatic logic [30:0] gold_x1_step(input logic [30:0] state);
    gold_x1_step = {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] gold_x2_step(input logic [30:0] state);
    gold_x2_step = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  // demapping and descrambling
  logic [3:0] llrshift;
  logic [30:0] scr_x1;
  logic [30:0] scr_x2;
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic [3:0] fifo_count;
  logic fifo_push;
  logic fifo_pop;
  logic [2:0] fifo_write_pointer;
  logic [2:0] fifo_read_pointer;
  logic [25:0] fifo_data [DEPTH];
  logic [25:0] fifo_head;
  logic [3:0] shift_now;
  logic signed [5:0] llr_w_re;
  logic signed [5:0] llr_w_im;
  logic signed [5:0] llr_u_re;
  logic signed [5:0] llr_u_im;
  logic chip_re;
  logic chip_im;

  logic format3;
  logic format3_now;

  assign format3_now = xf_first ? occ_format3 : format3;
  assign xf_ready = fifo_count < (format3_now ? 4'(DEPTH) : 4'(DEPTH_FORMAT2));
  assign fifo_push = xf_valid && xf_ready;
  assign shift_now = xf_first ? occ_llrshift : llrshift;
  assign gold_x1 = xf_first ? occ_x1 : scr_x1;
  assign gold_x2 = xf_first ? occ_x2 : scr_x2;
  assign chip_re = gold_x1[0] ^ gold_x2[0];
  assign chip_im = gold_x1[1] ^ gold_x2[1];
  assign llr_w_re = chip_re ? -demap(xf_whitened[19:0], shift_now) : demap(xf_whitened[19:0], shift_now);
  assign llr_w_im = chip_im ? -demap(xf_whitened[39:20], shift_now) : demap(xf_whitened[39:20], shift_now);
  assign llr_u_re = chip_re ? -demap(xf_unwhitened[19:0], shift_now) : demap(xf_unwhitened[19:0], shift_now);
  assign llr_u_im = chip_im ? -demap(xf_unwhitened[39:20], shift_now) : demap(xf_unwhitened[39:20], shift_now);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      llrshift <= shift_now;
      scr_x1 <= gold_x1_step(gold_x1_step(gold_x1));
      scr_x2 <= gold_x2_step(gold_x2_step(gold_x2));
      fifo_data[fifo_write_pointer] <= {xf_last, xf_first, llr_u_im, llr_u_re, llr_w_im, llr_w_re};
    end
  end

  // walker fields wait here while the previous occasion drains
  logic [10:0] next_e;
  logic next_reed_muller;
  logic [3:0] next_log2n;
  logic [1:0] next_mode;
  logic [7:0] next_t;
  logic next_buffer;

  always_ff @(posedge clk) begin
    if (fifo_push && xf_first) begin
      next_e <= occ_e;
      next_reed_muller <= occ_reed_muller;
      next_log2n <= occ_log2n;
      next_mode <= occ_mode;
      next_t <= occ_t;
      next_buffer <= occ_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      format3 <= 1'b0;
    end else if (fifo_push) begin
      format3 <= format3_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
    end
  end

  assign fifo_head = fifo_data[fifo_read_pointer];

  // buffer ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      chllr_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (cr_release && cr_release_buffer == b[0]) begin
          chllr_busy[b] <= 1'b0;
        end
        if (fifo_push && xf_first && occ_buffer == b[0]) begin
          chllr_busy[b] <= 1'b1;
        end
      end
    end
  end

  // rate-matching address walker
  logic [10:0] walk_e;
  logic walk_reed_muller;
  logic [3:0] walk_log2n;
  logic [1:0] walk_mode;
  logic [7:0] walk_t;
  logic walk_buffer;
  logic [10:0] walk_index;
  logic [7:0] walk_row;
  logic [7:0] walk_column;
  logic [10:0] walk_f;
  logic [10:0] row_next_f;
  logic row_continues;
  logic [10:0] size;
  logic [10:0] selected;
  logic [4:0] block_shift;
  logic [4:0] block_index;
  logic [4:0] block_pattern;
  logic [8:0] code_position;
  logic [8:0] bit_position;

  logic addr_busy;
  logic addr_phase;
  logic addr_last;
  logic signed [5:0] addr_llr [4];
  logic [8:0] addr_position_a;
  logic job_load;

  assign size = 11'd1 << walk_log2n;
  assign row_next_f = walk_f + 11'(walk_t) - 11'(walk_row);
  assign row_continues = (9'(walk_row) + 9'(walk_column) + 9'd2 <= 9'(walk_t)) && (row_next_f < walk_e);

  always_comb begin
    case (walk_mode)
      2'd0: selected = walk_f & (size - 11'd1);
      2'd1: selected = walk_f + size - walk_e;
      default: selected = walk_f;
    endcase
  end

  assign block_shift = 5'(walk_log2n) - 5'd5;
  assign block_index = 5'(selected >> block_shift);

  always_comb begin
    case (block_index)
      5'd3: block_pattern = 5'd4;
      5'd4: block_pattern = 5'd3;
      5'd9: block_pattern = 5'd16;
      5'd10: block_pattern = 5'd9;
      5'd11: block_pattern = 5'd17;
      5'd12: block_pattern = 5'd10;
      5'd13: block_pattern = 5'd18;
      5'd14: block_pattern = 5'd11;
      5'd15: block_pattern = 5'd19;
      5'd16: block_pattern = 5'd12;
      5'd17: block_pattern = 5'd20;
      5'd18: block_pattern = 5'd13;
      5'd19: block_pattern = 5'd21;
      5'd20: block_pattern = 5'd14;
      5'd21: block_pattern = 5'd22;
      5'd22: block_pattern = 5'd15;
      5'd23: block_pattern = 5'd23;
      5'd27: block_pattern = 5'd28;
      5'd28: block_pattern = 5'd27;
      default: block_pattern = block_index;
    endcase
  end

  assign code_position = 9'((11'(block_pattern) << block_shift) | (selected & ((11'd1 << block_shift) - 11'd1)));
  assign bit_position = walk_reed_muller ? {4'd0, walk_index[4:0]} : code_position;

  // job handed to the memory sequencer, two bits each
  logic job_valid;
  logic job_done;
  logic job_last;
  logic job_buffer;
  logic [6:0] job_word_a;
  logic [6:0] job_word_b;
  logic [1:0] job_lane_a;
  logic [1:0] job_lane_b;
  logic signed [5:0] job_llr [4];

  assign fifo_pop = (fifo_count != 4'd0) && !addr_busy;
  assign job_load = addr_busy && addr_phase && (!job_valid || job_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_busy <= 1'b0;
      addr_phase <= 1'b0;
    end else if (fifo_pop) begin
      addr_busy <= 1'b1;
      addr_phase <= 1'b0;
    end else if (addr_busy && !addr_phase) begin
      addr_phase <= 1'b1;
    end else if (job_load) begin
      addr_busy <= 1'b0;
      addr_phase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      addr_last <= fifo_head[25];
      addr_llr[0] <= fifo_head[5:0];
      addr_llr[1] <= fifo_head[11:6];
      addr_llr[2] <= fifo_head[17:12];
      addr_llr[3] <= fifo_head[23:18];
      if (fifo_head[24]) begin
        walk_e <= next_e;
        walk_reed_muller <= next_reed_muller;
        walk_log2n <= next_log2n;
        walk_mode <= next_mode;
        walk_t <= next_t;
        walk_buffer <= next_buffer;
        walk_index <= '0;
        walk_row <= '0;
        walk_column <= '0;
        walk_f <= '0;
      end
    end else if (addr_busy && (!addr_phase || job_load)) begin
      walk_index <= walk_index + 11'd1;
      if (row_continues) begin
        walk_row <= walk_row + 8'd1;
        walk_f <= row_next_f;
      end else begin
        walk_row <= '0;
        walk_column <= walk_column + 8'd1;
        walk_f <= 11'(walk_column) + 11'd1;
      end
      if (!addr_phase) begin
        addr_position_a <= bit_position;
      end
    end
  end

  // read-modify-write sequencer: read a, read b, write a, write b
  localparam logic [1:0] OP_READ_A = 2'd0;
  localparam logic [1:0] OP_READ_B = 2'd1;
  localparam logic [1:0] OP_WRITE_A = 2'd2;
  localparam logic [1:0] OP_WRITE_B = 2'd3;

  logic same_word;
  logic [1:0] op;
  logic op_ready;
  logic op_go;
  logic capture_a;
  logic capture_b;
  logic captured_a;
  logic captured_b;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic read_valid_bit;
  logic [63:0] read_word;
  logic [255:0] word_valid;
  logic request_valid;
  logic [7:0] request_address;
  logic request_valid_bit;
  logic [7:0] op_address;

  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign same_word = (job_word_a == job_word_b);
  assign op_address = {job_buffer, (op == OP_READ_A || op == OP_WRITE_A) ? job_word_a : job_word_b};

  always_comb begin
    case (op)
      OP_READ_A: op_ready = 1'b1;
      OP_READ_B: op_ready = 1'b1;
      OP_WRITE_A: op_ready = captured_a;
      default: op_ready = same_word ? captured_a : captured_b;
    endcase
  end

  assign op_go = job_valid && op_ready && !request_valid;
  assign job_done = job_valid && op_go && (op == OP_WRITE_B);

  function automatic logic [63:0] merge(input logic [63:0] word, input logic [1:0] lane,
                                        input logic signed [5:0] whitened, input logic signed [5:0] unwhitened);
    logic [7:0] old_w;
    logic [7:0] old_u;
    logic signed [8:0] sum_w;
    logic signed [8:0] sum_u;
    logic [7:0] new_w;
    logic [7:0] new_u;
    logic [63:0] result;
    old_w = 8'd0;
    old_u = 8'd0;
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index)) begin
        old_w = word[16 * index +: 8];
        old_u = word[16 * index + 8 +: 8];
      end
    end
    sum_w = {old_w[7], old_w} + {{3{whitened[5]}}, whitened};
    sum_u = {old_u[7], old_u} + {{3{unwhitened[5]}}, unwhitened};
    new_w = (sum_w > 9'sd127) ? 8'sd127 : (sum_w < -9'sd127) ? -8'sd127 : sum_w[7:0];
    new_u = (sum_u > 9'sd127) ? 8'sd127 : (sum_u < -9'sd127) ? -8'sd127 : sum_u[7:0];
    // constant part-selects only, because synthesis misread the indexed form
    result = word;
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index)) begin
        result[16 * index +: 8] = new_w;
        result[16 * index + 8 +: 8] = new_u;
      end
    end
    return result;
  endfunction

  assign read_word = read_valid_bit ? sram_read_data : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      op <= OP_READ_A;
      capture_a <= 1'b0;
      capture_b <= 1'b0;
      captured_a <= 1'b0;
      captured_b <= 1'b0;
    end else begin
      capture_a <= op_go && (op == OP_READ_A);
      capture_b <= op_go && (op == OP_READ_B);
      if (capture_a) begin
        captured_a <= 1'b1;
      end
      if (capture_b) begin
        captured_b <= 1'b1;
      end
      if (job_load) begin
        job_valid <= 1'b1;
        op <= OP_READ_A;
        captured_a <= 1'b0;
        captured_b <= 1'b0;
      end else if (job_done) begin
        job_valid <= 1'b0;
      end else if (op_go) begin
        case (op)
          OP_READ_A: op <= same_word ? OP_WRITE_B : OP_READ_B;
          OP_READ_B: op <= OP_WRITE_A;
          default: op <= OP_WRITE_B;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_last <= addr_last;
      job_buffer <= walk_buffer;
      job_word_a <= addr_position_a[8:2];
      job_lane_a <= addr_position_a[1:0];
      job_word_b <= bit_position[8:2];
      job_lane_b <= bit_position[1:0];
      job_llr <= addr_llr;
    end
    if (capture_a && same_word) begin
      word_a <= merge(merge(read_word, job_lane_a, job_llr[0], job_llr[2]), job_lane_b, job_llr[1], job_llr[3]);
    end else if (capture_a) begin
      word_a <= merge(read_word, job_lane_a, job_llr[0], job_llr[2]);
    end
    if (capture_b) begin
      word_b <= merge(read_word, job_lane_b, job_llr[1], job_llr[3]);
    end
  end

  // channel read port, registered in front of the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cr_valid;
    end
    request_address <= cr_address;
    read_valid_bit <= word_valid[sram_address];
    request_valid_bit <= request_valid;
  end

  assign cr_data = request_valid_bit ? read_word : 64'd0;

  always_comb begin
    sram_enable = request_valid || op_go;
    sram_write = !request_valid && op_go && (op == OP_WRITE_A || op == OP_WRITE_B);
    sram_address = request_valid ? request_address : op_address;
    sram_write_data = (op == OP_WRITE_A || same_word) ? word_a : word_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
    end else begin
      if (cr_release) begin
        word_valid[128 * cr_release_buffer +: 128] <= '0;
      end
      if (sram_write) begin
        word_valid[sram_address] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_done <= 1'b0;
    end else begin
      llr_done <= job_done && job_last;
    end
  end

  sram_256x64 u_chllr (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

endmodule
