module report_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        adm_valid,
  input  logic [7:0]  adm_tag,
  input  logic        adm_format,
  input  logic [5:0]  adm_a,
  input  logic        adm_rm,
  input  logic [11:0] adm_latency,
  input  logic        res_valid,
  input  logic        res_hyp,
  input  logic        res_crc_ok,
  input  logic [15:0] res_metric,
  input  logic [52:0] res_payload,
  input  logic        rm_res_valid,
  input  logic        rm_res_hyp,
  input  logic        rm_res_crc_ok,
  input  logic [15:0] rm_res_metric,
  input  logic [12:0] rm_res_scale,
  input  logic [52:0] rm_res_payload,
  output logic        rpt_valid,
  output logic [7:0]  rpt_tag,
  output logic        rpt_format,
  output logic        rpt_whitened,
  output logic        rpt_crc_ok,
  output logic [5:0]  rpt_length,
  output logic [7:0]  rpt_metric,
  output logic [52:0] rpt_payload,
  output logic        rpt_done
);

  typedef struct packed {
    logic [7:0]  tag;
    logic        format;
    logic [5:0]  length;
    logic        rm;
    logic [11:0] due;
  } occasion_t;

  typedef struct packed {
    logic        whitened;
    logic        crc_ok;
    logic [7:0]  metric;
    logic [52:0] payload;
  } choice_t;

  typedef struct packed {
    logic        crc_ok;
    logic [15:0] metric;
    logic [52:0] payload;
  } hypothesis_t;

  // free-running cycle count, the release time is kept modulo 4096
  logic [11:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 12'd0;
    end else begin
      now <= now + 12'd1;
    end
  end

  // occasions waiting for their report cycle
  occasion_t   pending [4];
  logic [1:0]  pending_write;
  logic [1:0]  pending_read;
  logic [2:0]  pending_count;
  occasion_t   head;
  logic        release_now;

  assign head = pending[pending_read];
  assign release_now = pending_count != 3'd0 && head.due == now;

  always_ff @(posedge clk) begin
    if (adm_valid) begin
      pending[pending_write] <= '{tag: adm_tag, format: adm_format, length: adm_a, rm: adm_rm, due: now + adm_latency - 12'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 2'd0;
      pending_read <= 2'd0;
      pending_count <= 3'd0;
    end else begin
      if (adm_valid) begin
        pending_write <= pending_write + 2'd1;
      end
      if (release_now) begin
        pending_read <= pending_read + 2'd1;
      end
      pending_count <= pending_count + 3'(adm_valid) - 3'(release_now);
    end
  end

  // polar: a single passing CRC decides, else the lower metric
  hypothesis_t polar_whitened;
  choice_t     polar_choice;
  logic        polar_push;

  always_ff @(posedge clk) begin
    if (res_valid && !res_hyp) begin
      polar_whitened <= '{crc_ok: res_crc_ok, metric: res_metric, payload: res_payload};
    end
  end

  always_comb begin
    logic pick_unwhitened;
    if (polar_whitened.crc_ok != res_crc_ok) begin
      pick_unwhitened = res_crc_ok;
    end else begin
      pick_unwhitened = res_metric < polar_whitened.metric;
    end
    if (pick_unwhitened) begin
      polar_choice.whitened = 1'b0;
      polar_choice.crc_ok = res_crc_ok;
      polar_choice.metric = (res_metric > 16'd255) ? 8'd255 : res_metric[7:0];
      polar_choice.payload = res_payload;
    end else begin
      polar_choice.whitened = 1'b1;
      polar_choice.crc_ok = polar_whitened.crc_ok;
      polar_choice.metric = (polar_whitened.metric > 16'd255) ? 8'd255 : polar_whitened.metric[7:0];
      polar_choice.payload = polar_whitened.payload;
    end
  end

  assign polar_push = res_valid && res_hyp;

  // reed-muller: each metric against the scale of its own inputs, reported as metric / 16
  // The unwhitened result is registered first, so that the products start from local registers.
  // The choice is pushed in the next cycle, well inside the 80 cycles between decode and report.
  logic [15:0] rm_whitened_metric;
  logic [12:0] rm_whitened_scale;
  logic [52:0] rm_whitened_payload;
  logic [15:0] rm_unwhitened_metric;
  logic [12:0] rm_unwhitened_scale;
  logic [52:0] rm_unwhitened_payload;
  logic [25:0] rm_whitened_weight;
  logic [25:0] rm_unwhitened_weight;
  logic        rm_decide;
  choice_t     rm_choice;
  logic        rm_push;

  always_ff @(posedge clk) begin
    if (rm_res_valid && !rm_res_hyp) begin
      rm_whitened_metric <= rm_res_metric;
      rm_whitened_scale <= rm_res_scale;
      rm_whitened_payload <= rm_res_payload;
    end
    if (rm_res_valid && rm_res_hyp) begin
      rm_unwhitened_metric <= rm_res_metric;
      rm_unwhitened_scale <= rm_res_scale;
      rm_unwhitened_payload <= rm_res_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rm_decide <= 1'b0;
    end else begin
      rm_decide <= rm_res_valid && rm_res_hyp;
    end
  end

  assign rm_whitened_weight = rm_whitened_metric[12:0] * rm_unwhitened_scale;
  assign rm_unwhitened_weight = rm_unwhitened_metric[12:0] * rm_whitened_scale;

  always_comb begin
    if (rm_unwhitened_weight > rm_whitened_weight || (rm_whitened_scale == 13'd0 && rm_unwhitened_scale != 13'd0)) begin
      rm_choice.whitened = 1'b0;
      rm_choice.metric = (rm_unwhitened_metric[15:4] > 12'd255) ? 8'd255 : rm_unwhitened_metric[11:4];
      rm_choice.payload = rm_unwhitened_payload;
    end else begin
      rm_choice.whitened = 1'b1;
      rm_choice.metric = (rm_whitened_metric[15:4] > 12'd255) ? 8'd255 : rm_whitened_metric[11:4];
      rm_choice.payload = rm_whitened_payload;
    end
    rm_choice.crc_ok = 1'b0;
  end

  assign rm_push = rm_decide;

  // chosen hypotheses in occasion order, one queue per decoder
  choice_t    polar_queue [2];
  logic       polar_write;
  logic       polar_read;
  logic [1:0] polar_count;
  choice_t    rm_queue [2];
  logic       rm_write;
  logic       rm_read;
  logic [1:0] rm_count;
  logic       polar_pop;
  logic       rm_pop;
  choice_t    chosen;
  logic       available;

  assign polar_pop = release_now && !head.rm;
  assign rm_pop = release_now && head.rm;

  always_ff @(posedge clk) begin
    if (polar_push) begin
      polar_queue[polar_write] <= polar_choice;
    end
    if (rm_push) begin
      rm_queue[rm_write] <= rm_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      polar_write <= 1'b0;
      polar_read <= 1'b0;
      polar_count <= 2'd0;
      rm_write <= 1'b0;
      rm_read <= 1'b0;
      rm_count <= 2'd0;
    end else begin
      if (polar_push) begin
        polar_write <= !polar_write;
      end
      if (polar_pop && polar_count != 2'd0) begin
        polar_read <= !polar_read;
      end
      polar_count <= polar_count + 2'(polar_push) - 2'(polar_pop && polar_count != 2'd0);
      if (rm_push) begin
        rm_write <= !rm_write;
      end
      if (rm_pop && rm_count != 2'd0) begin
        rm_read <= !rm_read;
      end
      rm_count <= rm_count + 2'(rm_push) - 2'(rm_pop && rm_count != 2'd0);
    end
  end

  assign chosen = head.rm ? rm_queue[rm_read] : polar_queue[polar_read];
  assign available = head.rm ? rm_count != 2'd0 : polar_count != 2'd0;

  // report registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_tag <= 8'd0;
      rpt_format <= 1'b0;
      rpt_whitened <= 1'b0;
      rpt_crc_ok <= 1'b0;
      rpt_length <= 6'd0;
      rpt_metric <= 8'd0;
      rpt_payload <= 53'd0;
    end else begin
      rpt_valid <= release_now;
      if (release_now) begin
        rpt_tag <= head.tag;
        rpt_format <= head.format;
        rpt_length <= head.length;
        rpt_whitened <= chosen.whitened;
        rpt_crc_ok <= chosen.crc_ok;
        rpt_metric <= chosen.metric;
        rpt_payload <= chosen.payload;
      end
    end
  end

  assign rpt_done = rpt_valid;

  // a missing result is reported with whatever the queue holds
  result_present: assert property (@(posedge clk) disable iff (rst !== 1'b0) !release_now || available)
    else $error("report released without a result");

  rm_without_crc: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rm_res_valid && rm_res_crc_ok))
    else $error("reed-muller result with crc_ok set");

  choice_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(polar_push && polar_count == 2'd2) && !(rm_push && rm_count == 2'd2))
    else $error("chosen result queue overflow");

  pending_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !adm_valid || pending_count != 3'd4 || release_now)
    else $error("admission queue overflow");

endmodule
