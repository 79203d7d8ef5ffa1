module combiner (
  input  logic clk,
  input  logic rst,
  input  logic est_valid,
  output logic est_ready,
  input  logic [95:0] est_data,
  input  logic [95:0] est_h,
  input  logic [95:0] est_g,
  input  logic est_first,
  input  logic est_last,
  input  logic [100:0] est_occasion,
  output logic comb_valid,
  input  logic comb_ready,
  output logic [23:0] comb_whitened,
  output logic [23:0] comb_unwhitened,
  output logic comb_first,
  output logic comb_last,
  output logic [100:0] comb_occasion
);

  function automatic logic signed [11:0] round_saturate(input logic signed [26:0] value, input logic [3:0] shift);
    logic signed [27:0] biased;
    logic signed [27:0] shifted;
    logic signed [27:0] half;
    half = (shift == 4'd0) ? 28'sd0 : (28'sd1 <<< (shift - 4'd1));
    biased = 28'(value) + half - ((shift != 4'd0 && value < 0) ? 28'sd1 : 28'sd0);
    shifted = biased >>> shift;
    if (shifted > 28'sd2047) begin
      round_saturate = 12'sd2047;
    end else if (shifted < -28'sd2047) begin
      round_saturate = -12'sd2047;
    end else begin
      round_saturate = shifted[11:0];
    end
  endfunction

  // issue one antenna per cycle while the output has room
  logic [1:0] antenna;
  logic issue;
  logic [1:0] in_flight;
  logic [1:0] queued;
  logic result_push;
  logic [3:0] zshift;

  assign issue = est_valid && (antenna != 2'd0 || (2'(in_flight) + queued < 2'd2));
  assign est_ready = issue && antenna == 2'd3;
  assign zshift = est_first ? est_occasion[3:0] : comb_occasion[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      antenna <= '0;
      in_flight <= '0;
    end else begin
      if (issue) begin
        antenna <= antenna + 2'd1;
      end
      in_flight <= in_flight + 2'(issue && antenna == 2'd0) - 2'(result_push);
    end
  end

  always_ff @(posedge clk) begin
    if (issue && antenna == 2'd0 && est_first) begin
      comb_occasion <= est_occasion;
    end
  end

  logic signed [11:0] sample_real;
  logic signed [11:0] sample_imag;
  logic signed [11:0] h_real;
  logic signed [11:0] h_imag;
  logic signed [11:0] g_real;
  logic signed [11:0] g_imag;
  logic [2:0] tag_valid;
  logic [2:0] tag_start;
  logic [2:0] tag_end;
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [3:0] tag_shift [3];

  always_ff @(posedge clk) begin
    sample_real <= est_data[24 * antenna +: 12];
    sample_imag <= est_data[24 * antenna + 12 +: 12];
    h_real <= est_h[24 * antenna +: 12];
    h_imag <= est_h[24 * antenna + 12 +: 12];
    g_real <= est_g[24 * antenna +: 12];
    g_imag <= est_g[24 * antenna + 12 +: 12];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
    tag_start <= {tag_start[1:0], antenna == 2'd0};
    tag_end <= {tag_end[1:0], antenna == 2'd3};
    tag_first <= {tag_first[1:0], est_first};
    tag_last <= {tag_last[1:0], est_last};
    tag_shift[0] <= zshift;
    for (int i = 1; i < 3; i++) begin
      tag_shift[i] <= tag_shift[i - 1];
    end
  end

  // y times conj(h) and y times conj(g)
  logic signed [24:0] unwhitened_real;
  logic signed [24:0] unwhitened_imag;
  logic signed [24:0] whitened_real;
  logic signed [24:0] whitened_imag;

  complex_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(12)
  ) u_unwhitened (
    .clk(clk),
    .a_real(sample_real),
    .a_imag(sample_imag),
    .b_real(h_real),
    .b_imag(h_imag),
    .conjugate(1'b1),
    .product_real(unwhitened_real),
    .product_imag(unwhitened_imag)
  );

  complex_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(12)
  ) u_whitened (
    .clk(clk),
    .a_real(sample_real),
    .a_imag(sample_imag),
    .b_real(g_real),
    .b_imag(g_imag),
    .conjugate(1'b1),
    .product_real(whitened_real),
    .product_imag(whitened_imag)
  );

  // sum over antennas
  logic signed [26:0] sum_u_real;
  logic signed [26:0] sum_u_imag;
  logic signed [26:0] sum_w_real;
  logic signed [26:0] sum_w_imag;
  logic signed [26:0] next_u_real;
  logic signed [26:0] next_u_imag;
  logic signed [26:0] next_w_real;
  logic signed [26:0] next_w_imag;
  logic sum_done;
  logic sum_first;
  logic sum_last;
  logic [3:0] sum_shift;

  assign next_u_real = tag_start[2] ? 27'(unwhitened_real) : sum_u_real + 27'(unwhitened_real);
  assign next_u_imag = tag_start[2] ? 27'(unwhitened_imag) : sum_u_imag + 27'(unwhitened_imag);
  assign next_w_real = tag_start[2] ? 27'(whitened_real) : sum_w_real + 27'(whitened_real);
  assign next_w_imag = tag_start[2] ? 27'(whitened_imag) : sum_w_imag + 27'(whitened_imag);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= tag_valid[2] && tag_end[2];
    end
    if (tag_valid[2]) begin
      sum_u_real <= next_u_real;
      sum_u_imag <= next_u_imag;
      sum_w_real <= next_w_real;
      sum_w_imag <= next_w_imag;
      sum_first <= tag_first[2];
      sum_last <= tag_last[2];
      sum_shift <= tag_shift[2];
    end
  end

  // output queue of two results
  logic [49:0] queue [2];
  logic [49:0] queue_entry;
  logic queue_write;
  logic queue_read;
  logic comb_pop;

  assign result_push = sum_done;
  assign queue_entry = {sum_last, sum_first,
                        round_saturate(sum_u_imag, sum_shift), round_saturate(sum_u_real, sum_shift),
                        round_saturate(sum_w_imag, sum_shift), round_saturate(sum_w_real, sum_shift)};
  assign comb_pop = comb_valid && comb_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queued <= queued + 2'(result_push) - 2'(comb_pop);
      if (result_push) begin
        queue_write <= !queue_write;
      end
      if (comb_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      queue[queue_write] <= queue_entry;
    end
  end

  assign comb_valid = (queued != 2'd0);
  assign comb_whitened = queue[queue_read][23:0];
  assign comb_unwhitened = queue[queue_read][47:24];
  assign comb_first = queue[queue_read][48];
  assign comb_last = queue[queue_read][49];

endmodule
