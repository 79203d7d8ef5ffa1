module polar_traceback (
  input  logic clk,
  input  logic rst,
  input  logic capture,
  input  logic capture_hyp,
  input  logic [63:0] slot_metric,
  input  logic [7:0] slot_active,
  input  logic [7:0] slot_crc_zero,
  input  logic [15:0] offset,
  input  logic [6:0] info_count,
  input  logic [5:0] payload_length,
  input  logic port_busy,
  output logic read_valid,
  output logic [6:0] read_address,
  input  logic [63:0] read_data,
  output logic busy,
  output logic res_valid,
  output logic res_hyp,
  output logic res_crc_ok,
  output logic [15:0] res_metric,
  output logic [52:0] res_payload
);

  typedef enum logic [1:0] {
    IDLE,
    CHOOSE,
    TRACE,
    REPORT
  } state_t;

  state_t state;
  logic hyp;
  logic [7:0] metric [8];
  logic [7:0] active;
  logic [7:0] crc_zero;
  logic [15:0] base;
  logic [6:0] remaining;
  logic [5:0] length;
  logic [2:0] scan;
  logic crc_found;
  logic [2:0] crc_slot;
  logic any_found;
  logic [2:0] any_slot;
  logic [2:0] slot;
  logic [5:0] position;
  logic pending;
  logic pending_pair;
  logic [5:0] pending_position;
  logic [2:0] lower_parent;
  logic [63:0] payload;

  assign busy = state != IDLE;
  assign read_valid = state == TRACE && remaining != 7'd0 && !port_busy;
  assign read_address = {hyp, position};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      res_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      res_valid <= 1'b0;
      pending <= read_valid;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= CHOOSE;
          end
        end
        CHOOSE: begin
          if (scan == 3'd7) begin
            state <= TRACE;
          end
        end
        TRACE: begin
          if (remaining == 7'd0 && !pending) begin
            state <= REPORT;
          end
        end
        default: begin
          res_valid <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // snapshot of the finished hypothesis
  always_ff @(posedge clk) begin
    if (state == IDLE && capture) begin
      hyp <= capture_hyp;
      for (int k = 0; k < 8; k++) begin
        metric[k] <= slot_metric[8 * k +: 8];
      end
      active <= slot_active;
      crc_zero <= slot_crc_zero;
      base <= offset;
      remaining <= info_count;
      length <= payload_length;
      scan <= '0;
      crc_found <= 1'b0;
      any_found <= 1'b0;
      crc_slot <= '0;
      any_slot <= '0;
    end else if (state == CHOOSE) begin
      // lowest metric with a zero crc, else lowest of all, lower slot first
      scan <= scan + 3'd1;
      if (active[scan] && crc_zero[scan] && (!crc_found || metric[scan] < metric[crc_slot])) begin
        crc_found <= 1'b1;
        crc_slot <= scan;
      end
      if (active[scan] && (!any_found || metric[scan] < metric[any_slot])) begin
        any_found <= 1'b1;
        any_slot <= scan;
      end
      position <= 6'(remaining - 7'd1);
    end else if (state == TRACE) begin
      if (read_valid) begin
        remaining <= (remaining >= 7'd2) ? remaining - 7'd2 : 7'd0;
        position <= position - 6'd2;
      end
    end
  end

  // walk back through the decided bits of the chosen path
  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      slot <= (crc_found || (active[scan] && crc_zero[scan])) ? chosen_crc_slot() : chosen_any_slot();
    end else if (pending) begin
      // a word holds its own leaf in the lower half and the leaf before it in the upper half
      payload[pending_position] <= read_data[4 * slot + 3];
      if (pending_pair) begin
        payload[pending_position - 6'd1] <= read_data[32 + 4 * lower_parent + 3];
        slot <= read_data[32 + 4 * lower_parent +: 3];
      end else begin
        slot <= lower_parent;
      end
    end
    if (read_valid) begin
      pending_position <= position;
      pending_pair <= remaining >= 7'd2;
    end
  end

  assign lower_parent = read_data[4 * slot +: 3];

  function automatic logic [2:0] chosen_crc_slot();
    if (active[scan] && crc_zero[scan] && (!crc_found || metric[scan] < metric[crc_slot])) begin
      return scan;
    end
    return crc_slot;
  endfunction

  function automatic logic [2:0] chosen_any_slot();
    if (active[scan] && (!any_found || metric[scan] < metric[any_slot])) begin
      return scan;
    end
    return any_slot;
  endfunction

  always_ff @(posedge clk) begin
    if (state == REPORT) begin
      res_hyp <= hyp;
      res_crc_ok <= crc_found;
      res_metric <= base + {8'd0, metric[crc_found ? crc_slot : any_slot]};
      for (int b = 0; b < 53; b++) begin
        res_payload[b] <= payload[b] && 6'(b) < length;
      end
    end
  end

endmodule
