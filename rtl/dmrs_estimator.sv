module dmrs_estimator (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic fe_valid,
  output logic fe_ready,
  input  logic [95:0] fe_data,
  input  logic fe_first,
  input  logic fe_last,
  input  logic [415:0] fe_desc,
  input  logic wm_valid,
  output logic wm_ready,
  input  logic [7:0] wm_prb,
  input  logic [191:0] wm_data,
  output logic est_done,
  input  logic [1:0] chllr_busy,
  output logic est_valid,
  input  logic est_ready,
  output logic [95:0] est_data,
  output logic [95:0] est_h,
  output logic [95:0] est_g,
  output logic est_first,
  output logic est_last,
  output logic [100:0] est_occasion
);

  localparam logic [1:0] KIND_DMRS = 2'd0;
  localparam logic [1:0] KIND_HW = 2'd1;
  localparam logic [1:0] KIND_G = 2'd2;

  function automatic logic signed [11:0] round_saturate(input logic signed [29:0] value, input logic [4:0] shift);
    logic signed [30:0] biased;
    logic signed [30:0] shifted;
    biased = 31'(value) + (31'sd1 <<< (shift - 5'd1)) - ((value < 0) ? 31'sd1 : 31'sd0);
    shifted = biased >>> shift;
    if (shifted > 31'sd2047) begin
      round_saturate = 12'sd2047;
    end else if (shifted < -31'sd2047) begin
      round_saturate = -12'sd2047;
    end else begin
      round_saturate = shifted[11:0];
    end
  endfunction

  // occasion descriptor
  logic accept;
  logic accept_first;
  logic format3;
  logic [2:0] prb_count;
  logic [7:0] first_prb;
  logic [3:0] symbol_count;
  logic [2:0] dmrs_symbol_count;
  logic [2:0] hshift;
  logic [62:0] dmrs_words [4];
  logic buffer_next;
  logic occasion_buffer;
  logic [3:0] zshift;
  logic [3:0] llrshift;
  logic [10:0] rate_e;
  logic reed_muller;
  logic [3:0] log2n;
  logic [1:0] rate_mode;
  logic [7:0] interleaver_t;
  logic [30:0] scrambling_x1;
  logic [30:0] scrambling_x2;

  assign accept = fe_valid && fe_ready;
  assign accept_first = accept && fe_first;

  logic descriptor_clock;

  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(rst || accept_first),
    .test_enable(test_en),
    .gated_clk(descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    format3 <= fe_desc[8];
    prb_count <= fe_desc[11:9];
    first_prb <= fe_desc[23:16];
    symbol_count <= fe_desc[35:32];
    dmrs_symbol_count <= fe_desc[38:36];
    reed_muller <= (fe_desc[45:40] < 6'd12);
    log2n <= fe_desc[51:48];
    rate_mode <= fe_desc[53:52];
    interleaver_t <= fe_desc[63:56];
    rate_e <= fe_desc[74:64];
    hshift <= fe_desc[78:76];
    zshift <= fe_desc[83:80];
    llrshift <= fe_desc[87:84];
    scrambling_x1 <= fe_desc[126:96];
    scrambling_x2 <= fe_desc[158:128];
    for (int d = 0; d < 4; d++) begin
      dmrs_words[d] <= fe_desc[160 + 64 * d +: 63];
    end
    occasion_buffer <= buffer_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_next <= 1'b0;
    end else if (accept_first) begin
      buffer_next <= !buffer_next;
    end
  end

  // products still in flight when a damaged occasion is cut short must not count for the next one
  logic generation;

  assign generation = buffer_next;

  assign est_occasion = {occasion_buffer, scrambling_x2, scrambling_x1, interleaver_t, rate_mode, log2n,
                         reed_muller, rate_e, prb_count, format3, llrshift, zshift};

  // position of the next RE
  logic current_format3;
  logic [2:0] current_prbs;
  logic [3:0] current_symbols;
  logic [2:0] current_dmrs;
  logic position_data;
  logic [3:0] position_symbol;
  logic [1:0] position_prb;
  logic [3:0] position_re;
  logic [3:0] position_re_last;
  logic [3:0] position_symbol_last;
  logic position_prb_end;
  logic position_symbol_end;

  assign current_format3 = fe_first ? fe_desc[8] : format3;
  assign current_prbs = fe_first ? fe_desc[11:9] : prb_count;
  assign current_symbols = fe_first ? fe_desc[35:32] : symbol_count;
  assign current_dmrs = fe_first ? fe_desc[38:36] : dmrs_symbol_count;

  logic this_data;
  logic [3:0] this_symbol;
  logic [1:0] this_prb;
  logic [3:0] this_re;

  assign this_data = fe_first ? 1'b0 : position_data;
  assign this_symbol = fe_first ? 4'd0 : position_symbol;
  assign this_prb = fe_first ? 2'd0 : position_prb;
  assign this_re = fe_first ? 4'd0 : position_re;

  always_comb begin
    if (current_format3) begin
      position_re_last = 4'd11;
    end else if (this_data) begin
      position_re_last = 4'd7;
    end else begin
      position_re_last = 4'd3;
    end
    if (!current_format3) begin
      position_symbol_last = current_symbols - 4'd1;
    end else if (this_data) begin
      position_symbol_last = current_symbols - 4'(current_dmrs) - 4'd1;
    end else begin
      position_symbol_last = 4'(current_dmrs) - 4'd1;
    end
  end

  assign position_prb_end = (this_re == position_re_last);
  assign position_symbol_end = position_prb_end && (3'(this_prb) == current_prbs - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      position_data <= 1'b0;
      position_symbol <= '0;
      position_prb <= '0;
      position_re <= '0;
    end else if (accept) begin
      position_data <= this_data;
      position_symbol <= this_symbol;
      position_prb <= this_prb;
      position_re <= this_re + 4'd1;
      if (position_prb_end) begin
        position_re <= '0;
        position_prb <= this_prb + 2'd1;
      end
      if (position_symbol_end) begin
        position_prb <= '0;
        position_symbol <= this_symbol + 4'd1;
        if (this_symbol == position_symbol_last) begin
          position_symbol <= '0;
          position_data <= 1'b1;
        end
      end
    end
  end

  // RE held for its products or for the output
  logic hold_valid;
  logic hold_data;
  logic [95:0] hold_sample;
  logic [1:0] hold_prb;
  logic [1:0] hold_symbol;
  logic hold_init;
  logic hold_complete;
  logic hold_symbol_end;
  logic hold_first_data;
  logic hold_last;
  logic [1:0] hold_antenna;
  logic hold_release;
  logic dmrs_issue;
  logic data_move;
  logic weights_pending;
  logic first_data_pending;

  assign dmrs_issue = hold_valid && !hold_data;
  assign hold_release = (dmrs_issue && hold_antenna == 2'd3) || data_move;
  assign fe_ready = !hold_valid || hold_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_antenna <= '0;
      first_data_pending <= 1'b0;
    end else begin
      if (accept) begin
        hold_valid <= 1'b1;
        hold_antenna <= '0;
      end else if (hold_release) begin
        hold_valid <= 1'b0;
      end else if (dmrs_issue) begin
        hold_antenna <= hold_antenna + 2'd1;
      end
      if (accept_first) begin
        first_data_pending <= 1'b1;
      end else if (accept && this_data) begin
        first_data_pending <= 1'b0;
      end
    end
  end

  logic hold_clock;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(rst || accept),
    .test_enable(test_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= this_data;
    hold_sample <= fe_data;
    hold_prb <= this_prb;
    hold_symbol <= this_symbol[1:0];
    hold_init <= (this_symbol == 4'd0) && (this_re == 4'd0);
    hold_complete <= position_prb_end && (this_symbol == position_symbol_last);
    hold_symbol_end <= position_symbol_end;
    hold_first_data <= this_data && first_data_pending;
    hold_last <= fe_last;
  end

  // reference of the DMRS RE in hold
  logic reference_load;
  logic reference_advance;
  logic [1:0] reference_symbol;
  logic [62:0] reference_word;
  logic signed [11:0] phase_real;
  logic signed [11:0] phase_imag;
  logic [1:0] gold_chips;
  logic signed [11:0] reference_real;
  logic signed [11:0] reference_imag;

  // the first DMRS symbol loads straight from the descriptor, so its first RE issues in the cycle after it arrives
  logic reference_zadoff_chu;

  assign reference_load = accept_first || (dmrs_issue && hold_antenna == 2'd3 && hold_symbol_end);
  assign reference_advance = dmrs_issue && hold_antenna == 2'd3;
  assign reference_symbol = hold_symbol + 2'd1;
  assign reference_word = accept_first ? fe_desc[222:160] : dmrs_words[reference_symbol];
  assign reference_zadoff_chu = accept_first ? (fe_desc[11:9] == 3'd4) : (prb_count == 3'd4);

  phase_generator u_phase (
    .clk(clk),
    .load(reference_load),
    .advance(reference_advance),
    .zadoff_chu(reference_zadoff_chu),
    .pattern(reference_word[47:0]),
    .cyclic_shift(reference_word[51:48]),
    .root(reference_word[61:56]),
    .reference_real(phase_real),
    .reference_imag(phase_imag)
  );

  gold_sequence u_gold (
    .clk(clk),
    .load(reference_load),
    .advance(reference_advance),
    .x1_start(reference_word[30:0]),
    .x2_start(reference_word[62:32]),
    .chips(gold_chips)
  );

  assign reference_real = format3 ? phase_real : (gold_chips[0] ? -12'sd724 : 12'sd724);
  assign reference_imag = format3 ? phase_imag : (gold_chips[1] ? -12'sd724 : 12'sd724);

  // weight job of one PRB
  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_ROUND = 3'd1;
  localparam logic [2:0] JOB_HW = 3'd2;
  localparam logic [2:0] JOB_HW_WAIT = 3'd3;
  localparam logic [2:0] JOB_G = 3'd4;
  localparam logic [2:0] JOB_G_WAIT = 3'd5;

  logic [2:0] job_state;
  logic [1:0] job_prb;
  logic [2:0] prbs_complete;
  logic [2:0] prbs_weighted;
  logic [3:0] job_step;
  logic [2:0] job_writes;
  logic job_issue;
  logic job_finish;
  logic weight_write;
  logic matrix_read;
  logic matrix_capture;
  logic [191:0] matrix;
  logic [191:0] matrix_read_data;
  logic signed [23:0] job_h [4];
  logic signed [23:0] hw [4];
  logic [1:0] step_row;
  logic [1:0] step_column;
  logic step_first;
  logic step_last;
  logic signed [11:0] element_real;
  logic signed [11:0] element_imag;

  // accumulator read for rounding h
  logic acc_write;
  logic round_read;
  logic round_valid;
  logic [1:0] round_antenna;
  logic signed [29:0] round_real;
  logic signed [29:0] round_imag;

  assign job_issue = (job_state == JOB_HW || job_state == JOB_G) && !dmrs_issue;
  assign round_read = (job_state == JOB_ROUND) && (job_step < 4'd4) && !acc_write;
  assign matrix_read = (job_state == JOB_IDLE) && (prbs_complete > 3'(job_prb)) && weights_pending;
  assign job_finish = (job_state == JOB_G_WAIT) && (job_writes == 3'd4);

  // element W[a][b] of each step, taken by column in the G pass
  logic [3:0] step_element;
  logic [23:0] element;

  always_comb begin
    if (job_state == JOB_G) begin
      case (job_step)
        4'd0: step_element = 4'b0000;
        4'd1: step_element = 4'b0100;
        4'd2: step_element = 4'b1000;
        4'd3: step_element = 4'b1100;
        4'd4: step_element = 4'b0101;
        4'd5: step_element = 4'b1001;
        4'd6: step_element = 4'b1101;
        4'd7: step_element = 4'b1010;
        4'd8: step_element = 4'b1110;
        default: step_element = 4'b1111;
      endcase
    end else begin
      case (job_step)
        4'd0: step_element = 4'b0000;
        4'd1: step_element = 4'b0100;
        4'd2: step_element = 4'b0101;
        4'd3: step_element = 4'b1000;
        4'd4: step_element = 4'b1001;
        4'd5: step_element = 4'b1010;
        4'd6: step_element = 4'b1100;
        4'd7: step_element = 4'b1101;
        4'd8: step_element = 4'b1110;
        default: step_element = 4'b1111;
      endcase
    end
  end

  assign step_row = step_element[3:2];
  assign step_column = step_element[1:0];
  assign step_first = (job_state == JOB_G) ? (step_row == step_column) : (step_column == 2'd0);
  assign step_last = (job_state == JOB_G) ? (step_row == 2'd3) : (step_column == step_row);

  // W[a][b] as {imag, real}
  always_comb begin
    case (step_element)
      4'b0000: element = {12'd0, matrix[11:0]};
      4'b0101: element = {12'd0, matrix[23:12]};
      4'b1010: element = {12'd0, matrix[35:24]};
      4'b1111: element = {12'd0, matrix[47:36]};
      4'b0100: element = matrix[71:48];
      4'b1000: element = matrix[95:72];
      4'b1001: element = matrix[119:96];
      4'b1100: element = matrix[143:120];
      4'b1101: element = matrix[167:144];
      default: element = matrix[191:168];
    endcase
  end

  assign element_real = element[11:0];
  assign element_imag = element[23:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      job_prb <= '0;
      job_step <= '0;
      job_writes <= '0;
      weights_pending <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;
      case (job_state)
        JOB_IDLE: begin
          if (matrix_read) begin
            job_state <= JOB_ROUND;
            job_step <= '0;
            job_writes <= '0;
          end
        end
        JOB_ROUND: begin
          if (round_read) begin
            job_step <= job_step + 4'd1;
          end
          if (job_writes == 3'd4) begin
            job_state <= JOB_HW;
            job_step <= '0;
            job_writes <= '0;
          end else if (round_valid) begin
            job_writes <= job_writes + 3'd1;
          end
        end
        JOB_HW: begin
          if (job_issue) begin
            job_step <= job_step + 4'd1;
            if (job_step == 4'd9) begin
              job_state <= JOB_HW_WAIT;
            end
          end
        end
        JOB_HW_WAIT: begin
          if (job_writes == 3'd4) begin
            job_state <= JOB_G;
            job_step <= '0;
            job_writes <= '0;
          end
        end
        JOB_G: begin
          if (job_issue) begin
            job_step <= job_step + 4'd1;
            if (job_step == 4'd9) begin
              job_state <= JOB_G_WAIT;
            end
          end
        end
        default: begin
          if (job_finish) begin
            job_state <= JOB_IDLE;
            job_prb <= job_prb + 2'd1;
            if (3'(job_prb) == prb_count - 3'd1) begin
              weights_pending <= 1'b0;
              est_done <= 1'b1;
            end
          end
        end
      endcase
      if (job_state == JOB_HW_WAIT || job_state == JOB_G_WAIT || job_state == JOB_HW || job_state == JOB_G) begin
        if (weight_write) begin
          job_writes <= job_writes + 3'd1;
        end
      end
      // A new occasion closes a job that is still open, which only a descriptor out of range leaves behind.
      // The closed occasion still gets its est_done.
      if (accept_first) begin
        job_state <= JOB_IDLE;
        job_prb <= '0;
        weights_pending <= 1'b1;
        est_done <= weights_pending;
      end
    end
  end

  // matrix memories, written by ingress when the estimator is not reading
  assign wm_ready = !matrix_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_capture <= 1'b0;
    end else begin
      matrix_capture <= matrix_read;
    end
  end

  sram_256x128 u_wmat_lo (
    .clk(clk),
    .enable(matrix_read || wm_valid),
    .write(!matrix_read),
    .address(matrix_read ? first_prb + 8'(job_prb) : wm_prb),
    .write_data(wm_data[127:0]),
    .read_data(matrix_read_data[127:0])
  );

  sram_256x64 u_wmat_hi (
    .clk(clk),
    .enable(matrix_read || wm_valid),
    .write(!matrix_read),
    .address(matrix_read ? first_prb + 8'(job_prb) : wm_prb),
    .write_data(wm_data[191:128]),
    .read_data(matrix_read_data[191:128])
  );

  logic matrix_clock;

  clock_gate u_matrix_gate (
    .clk(clk),
    .enable(rst || matrix_capture),
    .test_enable(test_en),
    .gated_clk(matrix_clock)
  );

  always_ff @(posedge matrix_clock) begin
    matrix <= matrix_read_data;
  end

  // multiplier operands
  logic operand_valid;
  logic [1:0] operand_kind;
  logic [1:0] operand_prb;
  logic [1:0] operand_index;
  logic operand_first;
  logic operand_last;
  logic operand_generation;
  logic signed [11:0] operand_a_real;
  logic signed [11:0] operand_a_imag;
  logic signed [11:0] operand_b_real;
  logic signed [11:0] operand_b_imag;
  logic operand_conjugate;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= dmrs_issue || job_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (dmrs_issue) begin
      operand_kind <= KIND_DMRS;
      operand_prb <= hold_prb;
      operand_index <= hold_antenna;
      operand_first <= hold_init;
      operand_last <= hold_complete && hold_antenna == 2'd3;
      operand_generation <= generation;
      operand_a_real <= hold_sample[24 * hold_antenna +: 12];
      operand_a_imag <= hold_sample[24 * hold_antenna + 12 +: 12];
      operand_b_real <= reference_real;
      operand_b_imag <= reference_imag;
      operand_conjugate <= 1'b1;
    end else if (job_state == JOB_HW) begin
      operand_kind <= KIND_HW;
      operand_prb <= job_prb;
      operand_index <= step_row;
      operand_first <= step_first;
      operand_last <= step_last;
      operand_a_real <= job_h[step_column][11:0];
      operand_a_imag <= job_h[step_column][23:12];
      operand_b_real <= element_real;
      operand_b_imag <= element_imag;
      operand_conjugate <= 1'b0;
    end else begin
      operand_kind <= KIND_G;
      operand_prb <= job_prb;
      operand_index <= step_column;
      operand_first <= step_first;
      operand_last <= step_last;
      operand_a_real <= hw[step_row][11:0];
      operand_a_imag <= hw[step_row][23:12];
      operand_b_real <= element_real;
      operand_b_imag <= element_imag;
      operand_conjugate <= 1'b1;
    end
  end

  logic signed [24:0] product_real;
  logic signed [24:0] product_imag;

  complex_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(12)
  ) u_multiplier (
    .clk(clk),
    .a_real(operand_a_real),
    .a_imag(operand_a_imag),
    .b_real(operand_b_real),
    .b_imag(operand_b_imag),
    .conjugate(operand_conjugate),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  logic [1:0] tag_valid;
  logic [1:0] tag_kind [2];
  logic [1:0] tag_prb [2];
  logic [1:0] tag_index [2];
  logic [1:0] tag_first;
  logic [1:0] tag_last;
  logic [1:0] tag_generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], operand_valid};
    end
    tag_kind[0] <= operand_kind;
    tag_kind[1] <= tag_kind[0];
    tag_prb[0] <= operand_prb;
    tag_prb[1] <= tag_prb[0];
    tag_index[0] <= operand_index;
    tag_index[1] <= tag_index[0];
    tag_first <= {tag_first[0], operand_first};
    tag_last <= {tag_last[0], operand_last};
    tag_generation <= {tag_generation[0], operand_generation};
  end

  // accumulators, one per PRB and antenna
  logic [3:0] acc_select;
  logic [3:0] acc_write_select;
  logic signed [29:0] acc_real [16];
  logic signed [29:0] acc_imag [16];
  logic signed [29:0] acc_next_real;
  logic signed [29:0] acc_next_imag;
  logic [15:0] acc_clock;

  assign acc_write = tag_valid[1] && tag_kind[1] == KIND_DMRS;
  assign acc_write_select = {tag_prb[1], tag_index[1]};
  assign acc_select = acc_write ? acc_write_select : {job_prb, job_step[1:0]};
  assign acc_next_real = tag_first[1] ? 30'(product_real) : acc_real[acc_select] + 30'(product_real);
  assign acc_next_imag = tag_first[1] ? 30'(product_imag) : acc_imag[acc_select] + 30'(product_imag);

  for (genvar i = 0; i < 16; i++) begin : g_acc
    clock_gate u_gate (
      .clk(clk),
      .enable(rst || (acc_write && acc_write_select == i[3:0])),
      .test_enable(test_en),
      .gated_clk(acc_clock[i])
    );

    logic signed [29:0] entry_real;
    logic signed [29:0] entry_imag;

    always_ff @(posedge acc_clock[i]) begin
      entry_real <= acc_next_real;
      entry_imag <= acc_next_imag;
    end

    assign acc_real[i] = entry_real;
    assign acc_imag[i] = entry_imag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prbs_complete <= '0;
    end else if (accept_first) begin
      prbs_complete <= '0;
    end else if (acc_write && tag_last[1] && tag_generation[1] == generation) begin
      prbs_complete <= prbs_complete + 3'd1;
    end
  end

  // h = sat(rnd(acc, 10 + hshift), 12)
  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= round_read;
    end
    if (round_read) begin
      round_antenna <= job_step[1:0];
      round_real <= acc_real[acc_select];
      round_imag <= acc_imag[acc_select];
    end
  end

  logic signed [11:0] h_round_real;
  logic signed [11:0] h_round_imag;

  assign h_round_real = round_saturate(round_real, 5'd10 + 5'(hshift));
  assign h_round_imag = round_saturate(round_imag, 5'd10 + 5'(hshift));

  always_ff @(posedge clk) begin
    if (round_valid) begin
      job_h[round_antenna] <= {h_round_imag, h_round_real};
    end
  end

  // weight sums
  logic signed [26:0] sum_real;
  logic signed [26:0] sum_imag;
  logic signed [26:0] sum_next_real;
  logic signed [26:0] sum_next_imag;
  logic sum_done;
  logic [1:0] sum_kind;
  logic [1:0] sum_prb;
  logic [1:0] sum_index;
  logic signed [26:0] sum_final_real;
  logic signed [26:0] sum_final_imag;
  logic signed [11:0] weight_real;
  logic signed [11:0] weight_imag;

  assign sum_next_real = tag_first[1] ? 27'(product_real) : sum_real + 27'(product_real);
  assign sum_next_imag = tag_first[1] ? 27'(product_imag) : sum_imag + 27'(product_imag);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= tag_valid[1] && tag_kind[1] != KIND_DMRS && tag_last[1];
    end
    if (tag_valid[1] && tag_kind[1] != KIND_DMRS) begin
      sum_real <= sum_next_real;
      sum_imag <= sum_next_imag;
      sum_final_real <= sum_next_real;
      sum_final_imag <= sum_next_imag;
      sum_kind <= tag_kind[1];
      sum_prb <= tag_prb[1];
      sum_index <= tag_index[1];
    end
  end

  assign weight_write = sum_done;
  assign weight_real = round_saturate(30'(sum_final_real), 5'd10);
  assign weight_imag = round_saturate(30'(sum_final_imag), 5'd10);

  always_ff @(posedge clk) begin
    if (sum_done && sum_kind == KIND_HW) begin
      hw[sum_index] <= {weight_imag, weight_real};
    end
  end

  // stored weights of every PRB
  logic [23:0] h_store [16];
  logic [23:0] g_store [16];
  logic [15:0] h_clock;
  logic [15:0] g_clock;
  logic [3:0] h_write_select;
  logic [3:0] g_write_select;

  assign h_write_select = {job_prb, round_antenna};
  assign g_write_select = {sum_prb, sum_index};

  for (genvar i = 0; i < 16; i++) begin : g_weights
    clock_gate u_h_gate (
      .clk(clk),
      .enable(rst || (round_valid && h_write_select == i[3:0])),
      .test_enable(test_en),
      .gated_clk(h_clock[i])
    );

    clock_gate u_g_gate (
      .clk(clk),
      .enable(rst || (sum_done && sum_kind == KIND_G && g_write_select == i[3:0])),
      .test_enable(test_en),
      .gated_clk(g_clock[i])
    );

    logic [23:0] h_entry;
    logic [23:0] g_entry;

    always_ff @(posedge h_clock[i]) begin
      h_entry <= {h_round_imag, h_round_real};
    end

    always_ff @(posedge g_clock[i]) begin
      g_entry <= {weight_imag, weight_real};
    end

    assign h_store[i] = h_entry;
    assign g_store[i] = g_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prbs_weighted <= '0;
    end else if (accept_first) begin
      prbs_weighted <= '0;
    end else if (job_finish) begin
      prbs_weighted <= prbs_weighted + 3'd1;
    end
  end

  // data REs leave with the weights of their PRB
  assign data_move = hold_valid && hold_data && (prbs_weighted > 3'(hold_prb)) && (!est_valid || est_ready)
                     && !(hold_first_data && chllr_busy[occasion_buffer]);

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else if (data_move) begin
      est_valid <= 1'b1;
    end else if (est_ready) begin
      est_valid <= 1'b0;
    end
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(rst || data_move),
    .test_enable(test_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    est_data <= hold_sample;
    est_first <= hold_first_data;
    est_last <= hold_last;
    for (int a = 0; a < 4; a++) begin
      est_h[24 * a +: 24] <= h_store[{hold_prb, 2'(a)}];
      est_g[24 * a +: 24] <= g_store[{hold_prb, 2'(a)}];
    end
  end

endmodule
