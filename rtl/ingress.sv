module ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [95:0]  re_data,
  input  logic         re_first,
  input  logic         re_last,
  input  logic [7:0]   re_tag,
  input  logic         mx_valid,
  output logic         mx_ready,
  input  logic [95:0]  mx_data,
  input  logic [7:0]   mx_prb,
  input  logic         mx_last,
  input  logic [1:0]   dq_count,
  input  logic         dq_open,
  input  logic [415:0] dq_entry0,
  // the second entry is read only for its matrices and code map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [415:0] dq_entry1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         dq_pop,
  output logic         fe_valid,
  input  logic         fe_ready,
  output logic [95:0]  fe_data,
  output logic         fe_first,
  output logic         fe_last,
  output logic [415:0] fe_desc,
  input  logic         est_done,
  output logic         wm_valid,
  input  logic         wm_ready,
  output logic [7:0]   wm_prb,
  output logic [191:0] wm_data,
  output logic         dec_start,
  output logic         rm_start,
  output logic         job_buffer,
  output logic [3:0]   job_log2n,
  output logic [10:0]  job_e,
  output logic [1:0]   job_mode,
  output logic [3:0]   job_map,
  output logic [5:0]   job_a,
  output logic         adm_valid,
  output logic [7:0]   adm_tag,
  output logic         adm_format,
  output logic [5:0]   adm_a,
  output logic         adm_rm,
  output logic [11:0]  adm_latency,
  input  logic         rpt_done,
  output logic         core_idle,
  output logic [15:0]  map_inuse,
  output logic         re_error
);

  // descriptor fields
  logic [7:0] head_tag;
  logic       head_format;
  logic [2:0] head_prbs;
  logic [7:0] head_first_prb;
  logic       head_new_matrices;
  logic [3:0] head_map;
  logic [3:0] head_symbols;
  logic [2:0] head_dmrs_symbols;
  logic [5:0] head_a;
  logic [3:0] head_log2n;
  logic [1:0] head_mode;
  logic [10:0] head_e;
  logic       next_new_matrices;
  logic [2:0] next_prbs;
  logic [3:0] next_map;

  assign head_tag = dq_entry0[7:0];
  assign head_format = dq_entry0[8];
  assign head_prbs = dq_entry0[11:9];
  assign head_first_prb = dq_entry0[23:16];
  assign head_new_matrices = dq_entry0[24];
  assign head_map = dq_entry0[31:28];
  assign head_symbols = dq_entry0[35:32];
  assign head_dmrs_symbols = dq_entry0[38:36];
  assign head_a = dq_entry0[45:40];
  assign head_log2n = dq_entry0[51:48];
  assign head_mode = dq_entry0[53:52];
  assign head_e = dq_entry0[74:64];
  assign next_prbs = dq_entry1[11:9];
  assign next_new_matrices = dq_entry1[24];
  assign next_map = dq_entry1[31:28];

  // reset hold of both streams
  logic [2:0] hold;
  logic       hold_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 3'd4;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign hold_ok = !rst && hold <= 3'd1;

  // occasion sizes and schedule, one cycle ahead of the first RE
  logic [6:0]  prb_symbols;
  logic [10:0] all_res;
  logic [10:0] dmrs_res;
  logic [8:0]  head_tail;
  logic [8:0]  head_window;
  logic        head_rm;
  logic [11:0] head_latency;
  logic [11:0] head_decode;
  logic [10:0] pre_dmrs;
  logic [10:0] pre_total;
  logic [8:0]  pre_tail;
  logic [8:0]  pre_window;
  logic        pre_rm;
  logic [11:0] pre_latency;
  logic [11:0] pre_decode;

  assign prb_symbols = 7'(head_prbs) * 7'(head_symbols);
  assign all_res = 11'(prb_symbols) * 11'd12;
  assign dmrs_res = head_format ? 11'(head_prbs) * 11'(head_dmrs_symbols) * 11'd12 : 11'(prb_symbols) * 11'd4;
  assign head_tail = head_format ? 9'd360 : 9'd64;
  assign head_rm = head_a <= 6'd11;
  assign head_window = head_tail + (head_rm ? 9'd112 : 9'd136);

  // polar decoder busy with the copy and both decode windows
  always_comb begin
    case (head_log2n)
      4'd5: head_decode = 12'(head_tail) + 12'd136 + 12'd168;
      4'd6: head_decode = 12'(head_tail) + 12'd136 + 12'd320;
      4'd7: head_decode = 12'(head_tail) + 12'd136 + 12'd648;
      4'd8: head_decode = 12'(head_tail) + 12'd136 + 12'd1352;
      default: head_decode = 12'(head_tail) + 12'd136 + 12'd2856;
    endcase
  end

  assign head_latency = head_rm ? 12'(head_tail) + 12'd192 : head_decode + 12'd80;

  // a malformed descriptor still gives at least one DMRS RE and one data RE
  logic [10:0] dmrs_least;

  assign dmrs_least = (dmrs_res == 11'd0) ? 11'd1 : dmrs_res;

  always_ff @(posedge clk) begin
    pre_dmrs <= dmrs_least;
    pre_total <= (all_res > dmrs_least) ? all_res : dmrs_least + 11'd1;
    pre_tail <= head_tail;
    pre_window <= head_window;
    pre_rm <= head_rm;
    pre_latency <= head_latency;
    pre_decode <= head_decode;
  end

  // back-end resources, each counting down to the cycle it is free
  logic [8:0]  tail_left;
  logic [8:0]  window_left;
  logic [11:0] decoder_left;
  logic [8:0]  rm_left;
  logic [11:0] report_left;
  logic [2:0]  admitted;

  // occasion being received
  logic        receiving;
  logic [10:0] re_index;
  logic [10:0] occasion_dmrs;
  logic [10:0] occasion_last;
  logic [8:0]  occasion_tail;
  logic [8:0]  occasion_window;
  logic [11:0] occasion_decode;
  logic        occasion_rm;
  logic [11:0] occasion_latency;
  logic [7:0]  occasion_tag;
  logic        occasion_format;
  logic [5:0]  occasion_a;
  logic [3:0]  occasion_log2n;
  logic [10:0] occasion_e;
  logic [1:0]  occasion_mode;
  logic [3:0]  occasion_map;

  // matrix progress of the two visible descriptors
  logic [2:0] head_written;
  logic [2:0] next_written;
  logic       head_complete;
  logic       next_complete;

  assign head_complete = !head_new_matrices || head_written >= head_prbs;
  assign next_complete = !next_new_matrices || next_written >= next_prbs;

  // occasions started but not yet estimated, and occasions in the core
  logic [7:0] estimating_first [2];
  logic [2:0] estimating_prbs [2];
  logic [1:0] estimating_count;
  logic       estimating_read;
  logic       estimating_write;
  logic [3:0] core_map [8];
  logic [2:0] core_read;
  logic [2:0] core_write;
  logic [3:0] core_count;

  // RE stream
  logic re_transfer;
  logic tag_match;
  logic start_ok;
  logic first_waiting;
  logic start;
  logic forward;
  logic last_re;
  logic admit_ok;
  logic data_ok;
  logic beat_ok;
  logic [2:0] pace;

  assign re_transfer = re_valid && re_ready;
  assign tag_match = re_tag == head_tag;
  assign start_ok = dq_open && dq_count != 2'd0 && head_complete && estimating_count != 2'd2 && core_count != 4'd8;
  assign start = re_transfer && first_waiting && dq_count != 2'd0;
  assign forward = start || (re_transfer && receiving);
  assign last_re = re_transfer && receiving && re_index == occasion_last;

  // re_ready is a register, so each rule is checked for the next cycle and
  // every down-counter limit is one above the rule
  logic decoder_ok;

  assign decoder_ok = occasion_rm ? 12'(rm_left) <= 12'(occasion_tail) + 12'd1 : decoder_left <= 12'(occasion_tail) + 12'd1;
  assign admit_ok = tail_left <= 9'd1 && window_left <= 9'd1 && report_left <= occasion_latency && admitted != 3'd4 && decoder_ok;
  assign data_ok = tail_left <= 9'd1;

  // fe_ready high in one cycle lets an RE pass in the next, because re_ready
  // cannot follow it combinationally
  always_comb begin
    if (!receiving) begin
      beat_ok = !re_first || (dq_open && dq_count != 2'd0 && (!tag_match || (first_waiting && fe_ready)));
    end else if (re_index == occasion_last) begin
      beat_ok = admit_ok && fe_ready;
    end else if (re_index == occasion_dmrs) begin
      beat_ok = data_ok && fe_ready;
    end else begin
      beat_ok = fe_ready;
    end
  end

  // the first RE of an occasion is marked a cycle before it may pass, so that
  // fe_ready already covers fe_first and the tag compare stays off the RE path
  always_ff @(posedge clk) begin
    if (rst) begin
      re_ready <= 1'b0;
      pace <= 3'd0;
      first_waiting <= 1'b0;
    end else begin
      first_waiting <= re_valid && !re_transfer && !receiving && re_first && start_ok && tag_match;
      re_ready <= hold_ok && re_valid && !re_transfer && pace <= 3'd1 && beat_ok;
      if (re_transfer) begin
        pace <= 3'd4;
      end else if (pace != 3'd0) begin
        pace <= pace - 3'd1;
      end
    end
  end

  assign fe_valid = forward;
  assign fe_data = re_data;
  assign fe_first = first_waiting;
  assign fe_last = last_re;
  assign fe_desc = dq_entry0;
  assign dq_pop = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      re_index <= 11'd0;
      re_error <= 1'b0;
    end else begin
      if (start) begin
        receiving <= 1'b1;
        re_index <= 11'd1;
      end else if (last_re) begin
        receiving <= 1'b0;
      end else if (re_transfer && receiving) begin
        re_index <= re_index + 11'd1;
      end
      if (re_transfer && !forward) begin
        re_error <= 1'b1;
      end
      if (start && re_last) begin
        re_error <= 1'b1;
      end
      if (re_transfer && receiving && (re_first || re_last != (re_index == occasion_last))) begin
        re_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      occasion_dmrs <= pre_dmrs;
      occasion_last <= pre_total - 11'd1;
      occasion_tail <= pre_tail;
      occasion_window <= pre_window;
      occasion_decode <= pre_decode;
      occasion_rm <= pre_rm;
      occasion_latency <= pre_latency;
      occasion_tag <= head_tag;
      occasion_format <= head_format;
      occasion_a <= head_a;
      occasion_log2n <= head_log2n;
      occasion_e <= head_e;
      occasion_mode <= head_mode;
      occasion_map <= head_map;
    end
  end

  // admission in the cycle of the last RE
  assign adm_valid = last_re;
  assign adm_tag = occasion_tag;
  assign adm_format = occasion_format;
  assign adm_a = occasion_a;
  assign adm_rm = occasion_rm;
  assign adm_latency = occasion_latency;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_left <= 9'd0;
      window_left <= 9'd0;
      decoder_left <= 12'd0;
      rm_left <= 9'd0;
      report_left <= 12'd0;
    end else begin
      if (last_re) begin
        tail_left <= occasion_tail - 9'd1;
        window_left <= occasion_window - 9'd1;
        report_left <= occasion_latency - 12'd1;
      end else begin
        if (tail_left != 9'd0) begin
          tail_left <= tail_left - 9'd1;
        end
        if (window_left != 9'd0) begin
          window_left <= window_left - 9'd1;
        end
        if (report_left != 12'd0) begin
          report_left <= report_left - 12'd1;
        end
      end
      if (last_re && !occasion_rm) begin
        decoder_left <= occasion_decode - 12'd1;
      end else if (decoder_left != 12'd0) begin
        decoder_left <= decoder_left - 12'd1;
      end
      if (last_re && occasion_rm) begin
        rm_left <= occasion_tail + 9'd111;
      end else if (rm_left != 9'd0) begin
        rm_left <= rm_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admitted <= 3'd0;
    end else begin
      admitted <= admitted + 3'(last_re) - 3'(rpt_done && admitted != 3'd0);
    end
  end

  // back-end job, started when the front-end tail ends
  logic       job_pending;
  logic       pending_rm;
  logic       pending_buffer;
  logic       buffer_toggle;
  logic [3:0] pending_log2n;
  logic [10:0] pending_e;
  logic [1:0] pending_mode;
  logic [3:0] pending_map;
  logic [5:0] pending_a;
  logic       job_due;

  assign job_due = job_pending && tail_left == 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending <= 1'b0;
      buffer_toggle <= 1'b0;
      dec_start <= 1'b0;
      rm_start <= 1'b0;
    end else begin
      dec_start <= job_due && !pending_rm;
      rm_start <= job_due && pending_rm;
      if (last_re) begin
        job_pending <= 1'b1;
        buffer_toggle <= !buffer_toggle;
      end else if (job_due) begin
        job_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_re) begin
      pending_rm <= occasion_rm;
      pending_buffer <= buffer_toggle;
      pending_log2n <= occasion_log2n;
      pending_e <= occasion_e;
      pending_mode <= occasion_mode;
      pending_map <= occasion_map;
      pending_a <= occasion_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_buffer <= 1'b0;
      job_log2n <= 4'd0;
      job_e <= 11'd0;
      job_mode <= 2'd0;
      job_map <= 4'd0;
      job_a <= 6'd0;
    end else if (job_due) begin
      job_buffer <= pending_buffer;
      job_log2n <= pending_log2n;
      job_e <= pending_e;
      job_mode <= pending_mode;
      job_map <= pending_map;
      job_a <= pending_a;
    end
  end

  // estimates outstanding, by PRB range
  always_ff @(posedge clk) begin
    if (start) begin
      estimating_first[estimating_write] <= head_first_prb;
      estimating_prbs[estimating_write] <= head_prbs;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      estimating_count <= 2'd0;
      estimating_read <= 1'b0;
      estimating_write <= 1'b0;
    end else begin
      if (start) begin
        estimating_write <= !estimating_write;
      end
      if (est_done && estimating_count != 2'd0) begin
        estimating_read <= !estimating_read;
      end
      estimating_count <= estimating_count + 2'(start) - 2'(est_done && estimating_count != 2'd0);
    end
  end

  // code maps of the occasions in the core
  always_ff @(posedge clk) begin
    if (start) begin
      core_map[core_write] <= head_map;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_count <= 4'd0;
      core_read <= 3'd0;
      core_write <= 3'd0;
    end else begin
      if (start) begin
        core_write <= core_write + 3'd1;
      end
      if (rpt_done && core_count != 4'd0) begin
        core_read <= core_read + 3'd1;
      end
      core_count <= core_count + 4'(start) - 4'(rpt_done && core_count != 4'd0);
    end
  end

  logic [15:0] map_used;

  always_comb begin
    map_used = 16'd0;
    if (dq_count != 2'd0) begin
      map_used[head_map] = 1'b1;
    end
    if (dq_count == 2'd2) begin
      map_used[next_map] = 1'b1;
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (4'(3'(3'(slot) - core_read)) < core_count) begin
        map_used[core_map[slot]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_inuse <= 16'd0;
      core_idle <= 1'b1;
    end else begin
      map_inuse <= map_used;
      core_idle <= core_count == 4'd0 && !receiving;
    end
  end

  // matrix stream
  typedef enum logic [1:0] {
    MATRIX_LOW,
    MATRIX_HIGH,
    MATRIX_WRITE
  } matrix_state_t;

  matrix_state_t matrix_state;
  logic          mx_transfer;
  logic          target_exists;
  logic          target;
  logic          matrix_target;
  logic          conflict;
  logic          matrix_ok;
  logic          write_done;

  function automatic logic covers(logic [7:0] first, logic [2:0] prbs, logic [7:0] prb);
    logic [8:0] offset;
    offset = {1'b0, prb} - {1'b0, first};
    return !offset[8] && offset < 9'(prbs);
  endfunction

  assign mx_transfer = mx_valid && mx_ready;
  assign write_done = wm_valid && wm_ready;

  always_comb begin
    target_exists = 1'b1;
    target = 1'b0;
    if (dq_count != 2'd0 && !head_complete) begin
      target = 1'b0;
    end else if (dq_count == 2'd2 && !next_complete) begin
      target = 1'b1;
    end else begin
      target_exists = 1'b0;
    end
  end

  always_comb begin
    conflict = target && covers(head_first_prb, head_prbs, mx_prb);
    for (int slot = 0; slot < 2; slot++) begin
      if (estimating_count == 2'd2 || (estimating_count == 2'd1 && estimating_read == 1'(slot))) begin
        if (covers(estimating_first[slot], estimating_prbs[slot], mx_prb)) begin
          conflict = 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (matrix_state)
      MATRIX_LOW: matrix_ok = mx_last || dq_open && target_exists && !conflict;
      MATRIX_HIGH: matrix_ok = 1'b1;
      default: matrix_ok = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mx_ready <= 1'b0;
      matrix_state <= MATRIX_LOW;
      wm_valid <= 1'b0;
    end else begin
      mx_ready <= hold_ok && mx_valid && !mx_transfer && matrix_ok;
      case (matrix_state)
        MATRIX_LOW: begin
          if (mx_transfer && !mx_last) begin
            matrix_state <= MATRIX_HIGH;
          end
        end
        MATRIX_HIGH: begin
          if (mx_transfer) begin
            matrix_state <= MATRIX_WRITE;
            wm_valid <= 1'b1;
          end
        end
        default: begin
          if (write_done) begin
            matrix_state <= MATRIX_LOW;
            wm_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (matrix_state == MATRIX_LOW && mx_transfer) begin
      wm_prb <= mx_prb;
      wm_data[95:0] <= mx_data;
    end
    if (matrix_state == MATRIX_HIGH && mx_transfer) begin
      wm_data[191:96] <= mx_data;
    end
  end

  // the target moves to entry 0 when the head descriptor leaves
  always_ff @(posedge clk) begin
    if (matrix_state == MATRIX_LOW && mx_transfer) begin
      matrix_target <= target && !start;
    end else if (start) begin
      matrix_target <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_written <= 3'd0;
      next_written <= 3'd0;
    end else if (start) begin
      head_written <= next_written + 3'(write_done && matrix_target);
      next_written <= 3'd0;
    end else begin
      if (dq_count == 2'd0) begin
        head_written <= 3'd0;
      end else if (write_done && !matrix_target) begin
        head_written <= head_written + 3'd1;
      end
      if (dq_count != 2'd2) begin
        next_written <= 3'd0;
      end else if (write_done && matrix_target) begin
        next_written <= next_written + 3'd1;
      end
    end
  end

endmodule
