module transform (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic comb_valid,
  output logic comb_ready,
  input  logic [23:0] comb_whitened,
  input  logic [23:0] comb_unwhitened,
  input  logic comb_first,
  input  logic comb_last,
  input  logic [100:0] comb_occasion,
  output logic xf_valid,
  input  logic xf_ready,
  output logic [39:0] xf_whitened,
  output logic [39:0] xf_unwhitened,
  output logic xf_first,
  output logic xf_last,
  output logic [100:0] xf_occasion
);

  localparam logic [1:0] FILL_EMPTY = 2'd0;
  localparam logic [1:0] FILL_PART = 2'd1;
  localparam logic [1:0] FILL_FULL = 2'd2;

  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_THREE = 2'd1;
  localparam logic [1:0] ENGINE_FOUR = 2'd2;
  localparam logic [1:0] ENGINE_DRAIN = 2'd3;

  // entry of 18-bit fields from the low end: whitened real and imag, unwhitened real and imag
  typedef logic [71:0] entry_t;

  function automatic logic signed [19:0] rotate_real(input logic signed [19:0] re, input logic signed [19:0] im,
                                                     input logic [1:0] turns);
    case (turns)
      2'd0: rotate_real = re;
      2'd1: rotate_real = -im;
      2'd2: rotate_real = -re;
      default: rotate_real = im;
    endcase
  endfunction

  function automatic logic signed [19:0] rotate_imag(input logic signed [19:0] re, input logic signed [19:0] im,
                                                     input logic [1:0] turns);
    case (turns)
      2'd0: rotate_imag = im;
      2'd1: rotate_imag = re;
      2'd2: rotate_imag = -im;
      default: rotate_imag = -re;
    endcase
  endfunction

  function automatic logic signed [17:0] round10(input logic signed [29:0] value);
    logic signed [29:0] biased;
    biased = value + 30'sd512 - ((value < 0) ? 30'sd1 : 30'sd0);
    round10 = 18'(biased >>> 10);
  endfunction

  // three-point step, a[0..2] of one value from x0, x1, x2
  function automatic logic [107:0] three_point(input logic signed [17:0] p0, input logic signed [17:0] q0,
                                               input logic signed [17:0] p1, input logic signed [17:0] q1,
                                               input logic signed [17:0] p2, input logic signed [17:0] q2);
    logic signed [29:0] base_real;
    logic signed [29:0] base_imag;
    logic signed [29:0] cross_real;
    logic signed [29:0] cross_imag;
    logic signed [17:0] a0_real;
    logic signed [17:0] a0_imag;
    base_real = (30'(p0) <<< 10) - (30'(p1 + p2) <<< 9);
    base_imag = (30'(q0) <<< 10) - (30'(q1 + q2) <<< 9);
    cross_real = 30'(q1 - q2) * 30'sd887;
    cross_imag = 30'(p1 - p2) * 30'sd887;
    a0_real = p0 + p1 + p2;
    a0_imag = q0 + q1 + q2;
    three_point = {round10(base_imag - cross_imag), round10(base_real + cross_real),
                   round10(base_imag + cross_imag), round10(base_real - cross_real),
                   a0_imag, a0_real};
  endfunction

  // radix-4 step over m1 of one complex value
  function automatic logic [33:0] four_point(input logic signed [17:0] a0r, input logic signed [17:0] a0i,
                                             input logic signed [17:0] a1r, input logic signed [17:0] a1i,
                                             input logic signed [17:0] a2r, input logic signed [17:0] a2i,
                                             input logic signed [17:0] a3r, input logic signed [17:0] a3i,
                                             input logic [1:0] ka);
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    case (ka)
      2'd0: begin
        sum_real = 17'(a0r + a1r + a2r + a3r);
        sum_imag = 17'(a0i + a1i + a2i + a3i);
      end
      2'd1: begin
        sum_real = 17'(a0r - a1i - a2r + a3i);
        sum_imag = 17'(a0i + a1r - a2i - a3r);
      end
      2'd2: begin
        sum_real = 17'(a0r - a1r + a2r - a3r);
        sum_imag = 17'(a0i - a1i + a2i - a3i);
      end
      default: begin
        sum_real = 17'(a0r + a1i - a2r - a3i);
        sum_imag = 17'(a0i - a1r - a2i + a3r);
      end
    endcase
    four_point = {sum_imag, sum_real};
  endfunction

  // input side
  logic [1:0] fill_state;
  logic [1:0] fill_size;
  logic fill_first;
  logic fill_last;
  logic input_format3;
  logic [1:0] input_size;
  logic [100:0] input_occasion;
  logic current_format3;
  logic [1:0] current_size;
  logic [5:0] fill_count;
  logic [1:0] fill_bank;
  logic [3:0] fill_row;
  logic [5:0] size_values;
  logic [3:0] row_mask;
  logic [1:0] bank_step;
  logic [3:0] row_step;
  logic [2:0] bank_sum;
  logic fill_accept;
  logic bypass_accept;
  logic first_output_pending;
  logic engine_idle;
  logic xf_load;
  logic xf_free;
  logic [1:0] engine_phase;
  logic [1:0] size;
  logic engine_start;
  logic fill_release;
  logic xf_load_drain;
  logic drain_first;
  logic drain_last;

  assign current_format3 = comb_first ? comb_occasion[8] : input_format3;
  assign current_size = comb_first ? (comb_occasion[11] ? 2'd2 : {1'b0, comb_occasion[10]}) : input_size;
  assign engine_idle = (engine_phase == ENGINE_IDLE) && fill_state == FILL_EMPTY;
  assign xf_free = !xf_valid || xf_ready;

  // a first value that finds a symbol half filled, which only a descriptor out of range leaves, closes it
  logic close_partial;

  assign close_partial = comb_valid && comb_first && fill_state == FILL_PART;

  always_comb begin
    if (close_partial || (comb_first && first_output_pending)) begin
      comb_ready = 1'b0;
    end else if (current_format3) begin
      comb_ready = (fill_state != FILL_FULL) && !(engine_phase == ENGINE_THREE && current_size != size);
    end else begin
      comb_ready = engine_idle && xf_free;
    end
  end

  assign fill_accept = comb_valid && comb_ready && current_format3;
  assign bypass_accept = comb_valid && comb_ready && !current_format3;

  // value i of a symbol goes to bank n1 and row n2 with i = (P n1 + 3 n2) mod M
  assign size_values = (current_size == 2'd2) ? 6'd47 : (current_size == 2'd1) ? 6'd23 : 6'd11;
  assign row_mask = (current_size == 2'd2) ? 4'd15 : (current_size == 2'd1) ? 4'd7 : 4'd3;
  assign bank_step = (current_size == 2'd1) ? 2'd2 : 2'd1;
  assign row_step = (current_size == 2'd2) ? 4'd11 : 4'd3;
  assign bank_sum = 3'(fill_bank) + 3'(bank_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_format3 <= 1'b0;
      input_size <= '0;
    end else if (comb_valid && comb_ready && comb_first) begin
      input_format3 <= comb_occasion[8];
      input_size <= current_size;
    end
  end

  logic occasion_clock;

  clock_gate u_occasion_gate (
    .clk(clk),
    .enable(rst || (comb_valid && comb_ready && comb_first)),
    .test_enable(test_en),
    .gated_clk(occasion_clock)
  );

  always_ff @(posedge occasion_clock) begin
    input_occasion <= comb_occasion;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_EMPTY;
      fill_count <= '0;
      fill_bank <= '0;
      fill_row <= '0;
      first_output_pending <= 1'b0;
    end else begin
      if (close_partial) begin
        fill_state <= FILL_FULL;
        fill_count <= '0;
        fill_bank <= '0;
        fill_row <= '0;
      end
      if (fill_accept) begin
        if (fill_count == size_values) begin
          fill_state <= FILL_FULL;
          fill_count <= '0;
          fill_bank <= '0;
          fill_row <= '0;
        end else begin
          fill_state <= FILL_PART;
          fill_count <= fill_count + 6'd1;
          fill_bank <= (bank_sum >= 3'd3) ? 2'(bank_sum - 3'd3) : bank_sum[1:0];
          fill_row <= (fill_row + row_step) & row_mask;
        end
        if (comb_first) begin
          first_output_pending <= 1'b1;
        end
      end
      if (fill_release) begin
        fill_state <= FILL_EMPTY;
      end
      if (xf_load_drain && drain_first) begin
        first_output_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept && fill_count == '0) begin
      fill_first <= comb_first;
      fill_last <= comb_last;
      fill_size <= current_size;
    end else if (fill_accept && comb_last) begin
      fill_last <= 1'b1;
    end
  end

  // symbol engine
  logic [3:0] last_m2;
  logic [4:0] rows;
  logic [4:0] three_count;
  logic [3:0] three_read_row;
  logic [3:0] units_left;
  logic [1:0] unit_bank;
  logic [1:0] unit_m2;
  logic [1:0] unit_m1;
  logic [5:0] writes_done;
  logic [3:0] read_row [3];
  logic [3:0] write_row [3];
  logic [2:0] write_enable;
  entry_t write_data [3];
  entry_t read_data [3];
  entry_t read_register [3];
  logic [47:0] fill_data [3];
  logic three_write;
  logic [3:0] three_row;
  logic four_read;
  logic c_write;
  logic drain_read;
  logic drain_reading;
  logic [1:0] drain_m2;
  logic drain_accumulate;
  logic drain_accumulate_last;
  logic drain_ready;
  logic [1:0] drain_emit;
  logic [3:0] drain_k2 [3];
  logic [4:0] drain_group;
  logic drain_group_last;

  logic engine_first;
  logic engine_last;

  always_ff @(posedge clk) begin
    if (engine_start) begin
      size <= fill_size;
      engine_first <= fill_first;
      engine_last <= fill_last;
    end
  end

  assign rows = (size == 2'd2) ? 5'd16 : (size == 2'd1) ? 5'd8 : 5'd4;
  assign last_m2 = (size == 2'd2) ? 4'd3 : (size == 2'd1) ? 4'd1 : 4'd0;
  assign engine_start = (engine_phase == ENGINE_IDLE) && fill_state == FILL_FULL;
  assign fill_release = engine_start;
  assign four_read = (engine_phase == ENGINE_FOUR) && units_left != 4'd0;
  assign drain_read = (engine_phase == ENGINE_DRAIN) && drain_reading;
  assign drain_group_last = (drain_group == rows - 5'd1);
  assign xf_load_drain = drain_ready && xf_free;
  assign drain_first = engine_first && drain_group == '0 && drain_emit == 2'd0;
  assign drain_last = engine_last && drain_group_last && drain_emit == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_phase <= ENGINE_IDLE;
      three_count <= '0;
      units_left <= '0;
      unit_bank <= '0;
      unit_m2 <= '0;
      unit_m1 <= '0;
      writes_done <= '0;
      drain_reading <= 1'b0;
      drain_m2 <= '0;
      drain_group <= '0;
      drain_emit <= '0;
      drain_ready <= 1'b0;
    end else begin
      case (engine_phase)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_phase <= ENGINE_THREE;
            three_count <= '0;
          end
        end
        ENGINE_THREE: begin
          three_count <= three_count + 5'd1;
          if (three_count == rows) begin
            engine_phase <= ENGINE_FOUR;
            unit_bank <= '0;
            unit_m2 <= '0;
            unit_m1 <= '0;
            units_left <= 4'(rows[4:2]) * 4'd3;
            writes_done <= '0;
          end
        end
        ENGINE_FOUR: begin
          if (four_read) begin
            unit_m1 <= unit_m1 + 2'd1;
            if (unit_m1 == 2'd3) begin
              units_left <= units_left - 4'd1;
              if (4'(unit_m2) == last_m2) begin
                unit_m2 <= '0;
                unit_bank <= unit_bank + 2'd1;
              end else begin
                unit_m2 <= unit_m2 + 2'd1;
              end
            end
          end
          if (c_write) begin
            writes_done <= writes_done + 6'd1;
          end
          if (writes_done == 6'(rows) * 6'd3) begin
            engine_phase <= ENGINE_DRAIN;
            drain_reading <= 1'b1;
            drain_m2 <= '0;
            drain_group <= '0;
            drain_emit <= '0;
            drain_ready <= 1'b0;
          end
        end
        default: begin
          if (drain_read) begin
            drain_m2 <= drain_m2 + 2'd1;
            if (4'(drain_m2) == last_m2) begin
              drain_m2 <= '0;
              drain_reading <= 1'b0;
            end
          end
          if (drain_accumulate_last) begin
            drain_ready <= 1'b1;
            drain_emit <= '0;
          end
          if (xf_load_drain) begin
            drain_emit <= drain_emit + 2'd1;
            if (drain_emit == 2'd2) begin
              drain_ready <= 1'b0;
              drain_group <= drain_group + 5'd1;
              drain_reading <= 1'b1;
              if (drain_group_last) begin
                engine_phase <= ENGINE_IDLE;
                drain_reading <= 1'b0;
              end
            end
          end
        end
      endcase
    end
  end

  // read rows of the three banks
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (engine_phase == ENGINE_FOUR) begin
        read_row[k] = (4'(unit_m1) << size) | 4'(unit_m2);
      end else if (engine_phase == ENGINE_DRAIN) begin
        read_row[k] = (4'(drain_k2[k][1:0]) << size) | 4'(drain_m2);
      end else begin
        read_row[k] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (engine_phase == ENGINE_THREE) begin
        read_register[k] <= {18'(signed'(fill_data[k][47:36])), 18'(signed'(fill_data[k][35:24])),
                             18'(signed'(fill_data[k][23:12])), 18'(signed'(fill_data[k][11:0]))};
      end else begin
        read_register[k] <= read_data[k];
      end
    end
  end

  // The three-point pass visits the rows in the order in which the next symbol fills them, so the fill may
  // start at once and never overtakes the pass. A symbol of another size waits for the end of the pass.
  always_ff @(posedge clk) begin
    if (engine_phase != ENGINE_THREE) begin
      three_read_row <= '0;
    end else begin
      three_read_row <= (three_read_row + ((size == 2'd2) ? 4'd11 : 4'd3)) & (4'(rows) - 4'd1);
    end
  end

  // three-point pass writes the row that it read in the cycle before
  logic [107:0] three_whitened;
  logic [107:0] three_unwhitened;
  entry_t three_entry [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      three_write <= 1'b0;
    end else begin
      three_write <= (engine_phase == ENGINE_THREE) && three_count < rows;
    end
    three_row <= three_read_row;
  end

  assign three_whitened = three_point(read_register[0][17:0], read_register[0][35:18],
                                      read_register[1][17:0], read_register[1][35:18],
                                      read_register[2][17:0], read_register[2][35:18]);
  assign three_unwhitened = three_point(read_register[0][53:36], read_register[0][71:54],
                                        read_register[1][53:36], read_register[1][71:54],
                                        read_register[2][53:36], read_register[2][71:54]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      three_entry[k] = {three_unwhitened[36 * k + 18 +: 18], three_unwhitened[36 * k +: 18],
                        three_whitened[36 * k + 18 +: 18], three_whitened[36 * k +: 18]};
    end
  end

  // four-point pass, one unit (k1, m2) per four reads
  entry_t a_hold [3];
  entry_t a_last;
  logic a_capture;
  logic a_capture_last;
  logic [1:0] a_capture_index;
  logic [1:0] a_capture_bank;
  logic [1:0] a_capture_m2;
  logic hold_load;
  logic [1:0] hold_bank;
  logic [1:0] hold_m2;
  logic issue;
  logic [1:0] issue_ka;
  logic signed [16:0] b_real [2][4];
  logic signed [16:0] b_imag [2][4];
  logic [33:0] b_value [2][4];

  // units read back to back, so the issue of the previous unit always ends as the next one loads
  assign hold_load = a_capture_last;
  always_comb begin
    case (a_capture_bank)
      2'd0: a_last = read_register[0];
      2'd1: a_last = read_register[1];
      default: a_last = read_register[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_capture <= 1'b0;
      a_capture_last <= 1'b0;
      issue <= 1'b0;
      issue_ka <= '0;
    end else begin
      a_capture <= four_read;
      a_capture_last <= four_read && unit_m1 == 2'd3;
      if (hold_load) begin
        issue <= 1'b1;
        issue_ka <= '0;
      end else if (issue) begin
        issue_ka <= issue_ka + 2'd1;
        if (issue_ka == 2'd3) begin
          issue <= 1'b0;
        end
      end
    end
    a_capture_index <= unit_m1;
    a_capture_bank <= unit_bank;
    a_capture_m2 <= unit_m2;
  end

  always_ff @(posedge clk) begin
    if (a_capture && a_capture_index != 2'd3) begin
      a_hold[a_capture_index] <= a_last;
    end
  end

  always_comb begin
    for (int ka = 0; ka < 4; ka++) begin
      b_value[0][ka] = four_point(a_hold[0][17:0], a_hold[0][35:18], a_hold[1][17:0], a_hold[1][35:18],
                                  a_hold[2][17:0], a_hold[2][35:18], a_last[17:0], a_last[35:18], 2'(ka));
      b_value[1][ka] = four_point(a_hold[0][53:36], a_hold[0][71:54], a_hold[1][53:36], a_hold[1][71:54],
                                  a_hold[2][53:36], a_hold[2][71:54], a_last[53:36], a_last[71:54], 2'(ka));
    end
  end

  logic b_clock;

  clock_gate u_b_gate (
    .clk(clk),
    .enable(rst || hold_load),
    .test_enable(test_en),
    .gated_clk(b_clock)
  );

  always_ff @(posedge b_clock) begin
    hold_bank <= a_capture_bank;
    hold_m2 <= a_capture_m2;
    for (int h = 0; h < 2; h++) begin
      for (int ka = 0; ka < 4; ka++) begin
        b_real[h][ka] <= b_value[h][ka][16:0];
        b_imag[h][ka] <= b_value[h][ka][33:17];
      end
    end
  end

  // twiddle T((48 / P) m2 ka)
  logic [3:0] twiddle_product;
  logic [5:0] twiddle_index;
  logic signed [11:0] twiddle_real;
  logic signed [11:0] twiddle_imag;

  assign twiddle_product = 4'(hold_m2) * 4'(issue_ka);
  assign twiddle_index = (size == 2'd2) ? 6'(twiddle_product) * 6'd3 : 6'(twiddle_product) * 6'd6;

  twiddle_table u_twiddle (
    .index(twiddle_index),
    .real_part(twiddle_real),
    .imag_part(twiddle_imag)
  );

  logic signed [16:0] operand_real [2];
  logic signed [16:0] operand_imag [2];
  logic signed [11:0] operand_twiddle_real;
  logic signed [11:0] operand_twiddle_imag;
  logic [2:0] c_valid;
  logic [3:0] c_row [3];
  logic [1:0] c_bank [3];
  logic signed [29:0] product_real [2];
  logic signed [29:0] product_imag [2];
  entry_t c_entry;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      operand_real[h] <= b_real[h][issue_ka];
      operand_imag[h] <= b_imag[h][issue_ka];
    end
    operand_twiddle_real <= twiddle_real;
    operand_twiddle_imag <= twiddle_imag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= '0;
    end else begin
      c_valid <= {c_valid[1:0], issue};
    end
    c_row[0] <= (4'(issue_ka) << size) | 4'(hold_m2);
    c_bank[0] <= hold_bank;
    for (int i = 1; i < 3; i++) begin
      c_row[i] <= c_row[i - 1];
      c_bank[i] <= c_bank[i - 1];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_multiplier
    complex_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(12)
    ) u_multiplier (
      .clk(clk),
      .a_real(operand_real[h]),
      .a_imag(operand_imag[h]),
      .b_real(operand_twiddle_real),
      .b_imag(operand_twiddle_imag),
      .conjugate(1'b0),
      .product_real(product_real[h]),
      .product_imag(product_imag[h])
    );
  end

  assign c_write = c_valid[2];
  assign c_entry = {round10(product_imag[1]), round10(product_real[1]), round10(product_imag[0]), round10(product_real[0])};

  // engine writes into the banks of its set
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      write_enable[k] = three_write;
      write_row[k] = three_row;
      write_data[k] = three_entry[k];
      if (c_write && c_bank[2] == 2'(k)) begin
        write_enable[k] = 1'b1;
        write_row[k] = c_row[2];
        write_data[k] = c_entry;
      end
    end
  end

  // drain, output 3u + k1 from bank k1
  logic [1:0] drain_turns [3];
  logic [1:0] accumulate_turns [3];
  logic [1:0] accumulate_m2;
  logic signed [19:0] x_acc [3][4];

  always_ff @(posedge clk) begin
    if (engine_phase != ENGINE_DRAIN) begin
      for (int k = 0; k < 3; k++) begin
        drain_k2[k] <= 4'(k);
      end
    end else if (xf_load_drain && drain_emit == 2'd2) begin
      for (int k = 0; k < 3; k++) begin
        drain_k2[k] <= (drain_k2[k] + 4'd3) & (4'(rows) - 4'd1);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (size)
        2'd2: drain_turns[k] = 2'(drain_m2 * drain_k2[k][3:2]);
        2'd1: drain_turns[k] = {drain_m2[0] & drain_k2[k][2], 1'b0};
        default: drain_turns[k] = 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_accumulate <= 1'b0;
      drain_accumulate_last <= 1'b0;
    end else begin
      drain_accumulate <= drain_read;
      drain_accumulate_last <= drain_read && 4'(drain_m2) == last_m2;
    end
    accumulate_m2 <= drain_m2;
    for (int k = 0; k < 3; k++) begin
      accumulate_turns[k] <= drain_turns[k];
    end
  end

  logic accumulate_clock;

  clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(rst || drain_accumulate),
    .test_enable(test_en),
    .gated_clk(accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    for (int k = 0; k < 3; k++) begin
      for (int h = 0; h < 2; h++) begin
        x_acc[k][2 * h] <= ((accumulate_m2 == 2'd0) ? 20'sd0 : x_acc[k][2 * h])
                           + rotate_real(20'(signed'(read_register[k][36 * h +: 18])),
                                         20'(signed'(read_register[k][36 * h + 18 +: 18])), accumulate_turns[k]);
        x_acc[k][2 * h + 1] <= ((accumulate_m2 == 2'd0) ? 20'sd0 : x_acc[k][2 * h + 1])
                               + rotate_imag(20'(signed'(read_register[k][36 * h +: 18])),
                                             20'(signed'(read_register[k][36 * h + 18 +: 18])), accumulate_turns[k]);
      end
    end
  end

  logic signed [19:0] drain_value [4];

  always_comb begin
    case (drain_emit)
      2'd0: drain_value = x_acc[0];
      2'd1: drain_value = x_acc[1];
      default: drain_value = x_acc[2];
    endcase
  end

  // output register, shared by the bypass of format 2 and the drain
  assign xf_load = bypass_accept || xf_load_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      xf_valid <= 1'b0;
    end else if (xf_load) begin
      xf_valid <= 1'b1;
    end else if (xf_ready) begin
      xf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_accept) begin
      xf_whitened <= {20'(signed'(comb_whitened[23:12])), 20'(signed'(comb_whitened[11:0]))};
      xf_unwhitened <= {20'(signed'(comb_unwhitened[23:12])), 20'(signed'(comb_unwhitened[11:0]))};
      xf_first <= comb_first;
      xf_last <= comb_last;
      if (comb_first) begin
        xf_occasion <= comb_occasion;
      end
    end else if (xf_load_drain) begin
      xf_whitened <= {drain_value[1], drain_value[0]};
      xf_unwhitened <= {drain_value[3], drain_value[2]};
      xf_first <= drain_first;
      xf_last <= drain_last;
      if (drain_first) begin
        xf_occasion <= input_occasion;
      end
    end
  end

  // The fill buffer holds the symbol that arrives and the engine buffer the one in work. The three-point pass
  // reads the first and writes the second. Every row sits behind its own clock gate.
  for (genvar k = 0; k < 3; k++) begin : g_bank
    logic [47:0] fill_rows [16];
    entry_t engine_rows [16];

    for (genvar r = 0; r < 16; r++) begin : g_row
      logic fill_clock;
      logic engine_clock;
      logic [47:0] fill_entry;
      entry_t engine_entry;

      clock_gate u_fill_gate (
        .clk(clk),
        .enable(rst || (fill_accept && fill_bank == k[1:0] && fill_row == r[3:0])),
        .test_enable(test_en),
        .gated_clk(fill_clock)
      );

      always_ff @(posedge fill_clock) begin
        fill_entry <= {comb_unwhitened, comb_whitened};
      end

      clock_gate u_engine_gate (
        .clk(clk),
        .enable(rst || (write_enable[k] && write_row[k] == r[3:0])),
        .test_enable(test_en),
        .gated_clk(engine_clock)
      );

      always_ff @(posedge engine_clock) begin
        engine_entry <= write_data[k];
      end

      assign fill_rows[r] = fill_entry;
      assign engine_rows[r] = engine_entry;
    end

    assign fill_data[k] = fill_rows[three_read_row];
    assign read_data[k] = engine_rows[read_row[k]];
  end

endmodule
