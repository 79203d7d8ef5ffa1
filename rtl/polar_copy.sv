module polar_copy (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic job_buffer,
  input  logic [3:0] log2n,
  input  logic [10:0] e,
  input  logic [1:0] mode,
  output logic cr_valid,
  output logic [7:0] cr_address,
  input  logic [63:0] cr_data,
  output logic cr_release,
  output logic cr_release_buffer,
  output logic write_valid,
  output logic [4:0] write_address,
  output logic [255:0] write_data
);

  localparam logic [1:0] MODE_PUNCTURING = 2'd1;
  localparam logic [1:0] MODE_SHORTENING = 2'd2;
  localparam logic [159:0] INVERSE_PATTERN = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24,
    5'd23, 5'd21, 5'd19, 5'd17, 5'd15, 5'd13, 5'd11, 5'd9,
    5'd22, 5'd20, 5'd18, 5'd16, 5'd14, 5'd12, 5'd10, 5'd8,
    5'd7, 5'd6, 5'd5, 5'd3, 5'd4, 5'd2, 5'd1, 5'd0
  };

  logic active;
  logic [7:0] count;
  logic reading;
  logic [6:0] read_word;
  logic [6:0] last_word;
  logic buffer;
  logic [3:0] code_log2;
  logic [10:0] length;
  logic [1:0] match_mode;

  assign last_word = 7'((10'd1 << code_log2) / 10'd4 - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      reading <= 1'b0;
      count <= '0;
      read_word <= '0;
      cr_release <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      reading <= 1'b1;
      count <= 8'd1;
      read_word <= '0;
      cr_release <= 1'b0;
    end else begin
      cr_release <= active && count == 8'd134;
      if (active) begin
        count <= count + 8'd1;
        if (count == 8'd135) begin
          active <= 1'b0;
        end
      end
      if (reading) begin
        read_word <= read_word + 7'd1;
        if (read_word == last_word) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer <= job_buffer;
      code_log2 <= log2n;
      length <= e;
      match_mode <= mode;
    end
  end

  assign cr_valid = reading;
  assign cr_address = {buffer, read_word};
  assign cr_release_buffer = buffer;

  // read data returns two cycles after the request
  logic [1:0] data_valid;
  logic [6:0] data_word [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[0], reading};
    end
    data_word[0] <= read_word;
    data_word[1] <= data_word[0];
  end

  // the decoder keeps llrs as sign and magnitude
  function automatic logic [7:0] sign_magnitude(input logic [7:0] value);
    return {value[7], value[7] ? 7'(-value) : value[6:0]};
  endfunction

  // shortened positions read +127, punctured ones 0
  logic [11:0] puncture_limit;
  logic [7:0] whitened [4];
  logic [7:0] unwhitened [4];

  assign puncture_limit = 12'((13'd1 << code_log2) - {2'b00, length});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0] position;
      logic [4:0] block;
      logic [8:0] inner;
      logic [8:0] inner_mask;
      logic [11:0] interleaved;
      logic [3:0] block_shift;
      position = {data_word[1], 2'(i)};
      block_shift = code_log2 - 4'd5;
      block = 5'(position >> block_shift);
      inner_mask = 9'((10'd1 << block_shift) - 10'd1);
      inner = position & inner_mask;
      interleaved = ({7'd0, INVERSE_PATTERN[5 * block +: 5]} << block_shift) | {3'b000, inner};
      whitened[i] = sign_magnitude(cr_data[16 * i +: 8]);
      unwhitened[i] = sign_magnitude(cr_data[16 * i + 8 +: 8]);
      if (match_mode == MODE_SHORTENING && interleaved >= {1'b0, length}) begin
        whitened[i] = 8'd127;
        unwhitened[i] = 8'd127;
      end else if (match_mode == MODE_PUNCTURING && !puncture_limit[11] && interleaved < puncture_limit) begin
        whitened[i] = 8'd0;
        unwhitened[i] = 8'd0;
      end
    end
  end

  // four read words make one channel word, whitened in slot 2 and unwhitened in slot 3
  always_ff @(posedge clk) begin
    if (data_valid[1]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (data_word[1][1:0] == 2'(quarter)) begin
          for (int i = 0; i < 4; i++) begin
            write_data[8 * (4 * quarter + i) +: 8] <= whitened[i];
            write_data[128 + 8 * (4 * quarter + i) +: 8] <= unwhitened[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_valid[1] && data_word[1][1:0] == 2'd3;
    end
    write_address <= data_word[1][6:2];
  end

endmodule
