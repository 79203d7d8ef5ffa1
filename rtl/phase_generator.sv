module phase_generator (
  input  logic clk,
  input  logic load,
  input  logic advance,
  input  logic zadoff_chu,
  input  logic [47:0] pattern,
  input  logic [3:0] cyclic_shift,
  input  logic [5:0] root,
  output logic signed [11:0] reference_real,
  output logic signed [11:0] reference_imag
);

  // Phases are held in units of two points of the 2,256-point circle, because every DMRS phase is
  // even. The sine table then holds only the even entries, and no phase register has a constant low bit.
  localparam logic [10:0] CIRCLE = 11'd1128;
  localparam logic [10:0] QUARTER = 11'd282;

  function automatic logic [10:0] wrap_add(input logic [10:0] left, input logic [10:0] right);
    logic [11:0] sum;
    sum = 12'(left) + 12'(right);
    wrap_add = (sum >= 12'(CIRCLE)) ? 11'(sum - 12'(CIRCLE)) : sum[10:0];
  endfunction

  function automatic logic [10:0] wrap_sub(input logic [10:0] left, input logic [10:0] right);
    wrap_sub = (left >= right) ? left - right : left + CIRCLE - right;
  endfunction

  // 141 phi' for the codes -3, -1, 1, 3
  function automatic logic [10:0] pattern_phase(input logic [1:0] code);
    case (code)
      2'd0: pattern_phase = 11'd705;
      2'd1: pattern_phase = 11'd987;
      2'd2: pattern_phase = 11'd141;
      default: pattern_phase = 11'd423;
    endcase
  endfunction

  // unit vector of the pattern phases, which sit on the diagonals
  function automatic logic signed [11:0] pattern_real(input logic [1:0] code);
    pattern_real = (code == 2'd1 || code == 2'd2) ? 12'sd724 : -12'sd724;
  endfunction

  function automatic logic signed [11:0] pattern_imag(input logic code_high);
    pattern_imag = code_high ? 12'sd724 : -12'sd724;
  endfunction

  // sequence state of the next subcarrier
  logic mode_zadoff_chu;
  logic [43:0] codes;
  logic [10:0] sequence_phase;
  logic [10:0] shift_phase;
  logic [10:0] shift_step;
  logic [10:0] root_step;
  logic [10:0] root_decrement;
  logic [5:0] root_index;
  logic [11:0] root_product;
  logic [10:0] load_root_step;
  logic [10:0] load_shift_step;

  assign root_product = 12'(root) * 12'd24;
  assign load_root_step = (root_product >= 12'(CIRCLE)) ? 11'(root_product - 12'(CIRCLE)) : root_product[10:0];
  assign load_shift_step = 11'(cyclic_shift) * 11'd94;

  always_ff @(posedge clk) begin
    if (load) begin
      mode_zadoff_chu <= zadoff_chu;
      codes <= pattern[47:4];
      shift_step <= load_shift_step;
      shift_phase <= load_shift_step;
      root_step <= load_root_step;
      root_decrement <= wrap_add(load_root_step, load_root_step);
      root_index <= 6'd1;
      if (zadoff_chu) begin
        sequence_phase <= wrap_sub(11'd0, load_root_step);
      end else begin
        sequence_phase <= pattern_phase(pattern[3:2]);
      end
    end else if (advance) begin
      codes <= {2'd0, codes[43:2]};
      shift_phase <= wrap_add(shift_phase, shift_step);
      if (mode_zadoff_chu && root_index == 6'd46) begin
        sequence_phase <= '0;
        root_decrement <= root_step;
        root_index <= '0;
      end else if (mode_zadoff_chu) begin
        sequence_phase <= wrap_sub(sequence_phase, root_decrement);
        root_decrement <= wrap_add(root_decrement, root_step);
        root_index <= root_index + 6'd1;
      end else begin
        sequence_phase <= pattern_phase(codes[1:0]);
      end
    end
  end

  // phase, quadrant fold and table lookup, one register each
  logic [10:0] phase;
  logic [1:0] quadrant;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic [1:0] lookup_quadrant;
  logic [10:0] sine_value;
  logic [10:0] cosine_value;
  logic signed [11:0] next_real;
  logic signed [11:0] next_imag;

  always_ff @(posedge clk) begin
    phase <= wrap_add(sequence_phase, shift_phase);
  end

  always_comb begin
    if (phase >= 3 * QUARTER) begin
      quadrant = 2'd3;
    end else if (phase >= 2 * QUARTER) begin
      quadrant = 2'd2;
    end else if (phase >= QUARTER) begin
      quadrant = 2'd1;
    end else begin
      quadrant = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    sine_index <= 9'(phase - 11'(quadrant) * QUARTER);
    cosine_index <= 9'(QUARTER - (phase - 11'(quadrant) * QUARTER));
    lookup_quadrant <= quadrant;
  end

  sine_table u_sine (
    .index(sine_index),
    .value(sine_value)
  );

  sine_table u_cosine (
    .index(cosine_index),
    .value(cosine_value)
  );

  always_ff @(posedge clk) begin
    case (lookup_quadrant)
      2'd0: begin
        next_real <= 12'(cosine_value);
        next_imag <= 12'(sine_value);
      end
      2'd1: begin
        next_real <= -12'(sine_value);
        next_imag <= 12'(cosine_value);
      end
      2'd2: begin
        next_real <= -12'(cosine_value);
        next_imag <= -12'(sine_value);
      end
      default: begin
        next_real <= 12'(sine_value);
        next_imag <= -12'(cosine_value);
      end
    endcase
  end

  // reference in use, subcarrier 0 straight from a load
  always_ff @(posedge clk) begin
    if (load && zadoff_chu) begin
      reference_real <= 12'sd1024;
      reference_imag <= 12'sd0;
    end else if (load) begin
      reference_real <= pattern_real(pattern[1:0]);
      reference_imag <= pattern_imag(pattern[1]);
    end else if (advance) begin
      reference_real <= next_real;
      reference_imag <= next_imag;
    end
  end

endmodule
