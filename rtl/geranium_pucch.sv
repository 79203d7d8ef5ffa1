module geranium_pucch (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         rpt_valid,
  output logic [7:0]   rpt_tag,
  output logic         rpt_format,
  output logic         rpt_whitened,
  output logic         rpt_crc_ok,
  output logic [5:0]   rpt_length,
  output logic [7:0]   rpt_metric,
  output logic [52:0]  rpt_payload,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // burst and protection information carry no meaning for this slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode
);

  // resets and test enable
  logic rst;
  logic hrst;
  logic test_en;

  reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  reset_sync u_ahb_reset (
    .clk(hclk),
    .reset_n(hresetn),
    .test_mode(test_mode),
    .rst(hrst)
  );

  assign test_en = scan_en | test_mode;

  // register file and crossings
  logic         core_idle;
  logic [15:0]  map_inuse;
  logic         re_error;
  logic [31:0]  write_data;
  logic         desc_write;
  logic [3:0]   desc_word;
  logic         desc_push;
  logic [1:0]   desc_count;
  logic [15:0]  desc_maps;
  logic [415:0] desc_slot;
  logic [63:0]  desc_next;
  logic         stage_write;
  logic [2:0]   stage_index;
  logic         cmap_request;
  logic         cmap_pending;
  logic [255:0] stage_data;

  ahb_regs u_regs (
    .hclk(hclk),
    .hrst(hrst),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .core_idle(core_idle),
    .map_inuse(map_inuse),
    .re_error(re_error),
    .write_data(write_data),
    .desc_write(desc_write),
    .desc_word(desc_word),
    .desc_push(desc_push),
    .desc_count(desc_count),
    .desc_maps(desc_maps),
    .desc_slot(desc_slot),
    .desc_next(desc_next),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .cmap_request(cmap_request),
    .cmap_pending(cmap_pending),
    .stage_data(stage_data)
  );

  logic [1:0]   dq_count;
  logic         dq_open;
  logic [415:0] dq_entry0;
  logic [415:0] dq_entry1;
  logic         dq_pop;

  desc_fifo u_desc_fifo (
    .hclk(hclk),
    .hrst(hrst),
    .rst_n(rst_n),
    .write_data(write_data),
    .desc_write(desc_write),
    .desc_word(desc_word),
    .desc_push(desc_push),
    .desc_count(desc_count),
    .desc_maps(desc_maps),
    .desc_slot(desc_slot),
    .desc_next(desc_next),
    .clk(clk),
    .rst(rst),
    .hresetn(hresetn),
    .dq_count(dq_count),
    .dq_open(dq_open),
    .dq_entry0(dq_entry0),
    .dq_entry1(dq_entry1),
    .dq_pop(dq_pop)
  );

  logic         cm_valid;
  logic         cm_ready;
  logic [3:0]   cm_map;
  logic [1:0]   cm_word;
  logic [255:0] cm_data;

  cmap_link u_cmap_link (
    .hclk(hclk),
    .hrst(hrst),
    .rst_n(rst_n),
    .write_data(write_data),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .cmap_request(cmap_request),
    .cmap_pending(cmap_pending),
    .stage_data(stage_data),
    .clk(clk),
    .rst(rst),
    .hresetn(hresetn),
    .cm_valid(cm_valid),
    .cm_ready(cm_ready),
    .cm_map(cm_map),
    .cm_word(cm_word),
    .cm_data(cm_data)
  );

  // ingress
  logic         fe_valid;
  logic         fe_ready;
  logic [95:0]  fe_data;
  logic         fe_first;
  logic         fe_last;
  logic [415:0] fe_desc;
  logic         est_done;
  logic         wm_valid;
  logic         wm_ready;
  logic [7:0]   wm_prb;
  logic [191:0] wm_data;
  logic         dec_start;
  logic         rm_start;
  logic         job_buffer;
  logic [3:0]   job_log2n;
  logic [10:0]  job_e;
  logic [1:0]   job_mode;
  logic [3:0]   job_map;
  logic [5:0]   job_a;
  logic         adm_valid;
  logic [7:0]   adm_tag;
  logic         adm_format;
  logic [5:0]   adm_a;
  logic         adm_rm;
  logic [11:0]  adm_latency;
  logic         rpt_done;

  ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .re_first(re_first),
    .re_last(re_last),
    .re_tag(re_tag),
    .mx_valid(mx_valid),
    .mx_ready(mx_ready),
    .mx_data(mx_data),
    .mx_prb(mx_prb),
    .mx_last(mx_last),
    .dq_count(dq_count),
    .dq_open(dq_open),
    .dq_entry0(dq_entry0),
    .dq_entry1(dq_entry1),
    .dq_pop(dq_pop),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_desc(fe_desc),
    .est_done(est_done),
    .wm_valid(wm_valid),
    .wm_ready(wm_ready),
    .wm_prb(wm_prb),
    .wm_data(wm_data),
    .dec_start(dec_start),
    .rm_start(rm_start),
    .job_buffer(job_buffer),
    .job_log2n(job_log2n),
    .job_e(job_e),
    .job_mode(job_mode),
    .job_map(job_map),
    .job_a(job_a),
    .adm_valid(adm_valid),
    .adm_tag(adm_tag),
    .adm_format(adm_format),
    .adm_a(adm_a),
    .adm_rm(adm_rm),
    .adm_latency(adm_latency),
    .rpt_done(rpt_done),
    .core_idle(core_idle),
    .map_inuse(map_inuse),
    .re_error(re_error)
  );

  // front end
  logic [1:0]   chllr_busy;
  logic         est_valid;
  logic         est_ready;
  logic [95:0]  est_data;
  logic [95:0]  est_h;
  logic [95:0]  est_g;
  logic         est_first;
  logic         est_last;
  logic [100:0] est_occasion;

  dmrs_estimator u_dmrs (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_desc(fe_desc),
    .wm_valid(wm_valid),
    .wm_ready(wm_ready),
    .wm_prb(wm_prb),
    .wm_data(wm_data),
    .est_done(est_done),
    .chllr_busy(chllr_busy),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_h(est_h),
    .est_g(est_g),
    .est_first(est_first),
    .est_last(est_last),
    .est_occasion(est_occasion)
  );

  logic         comb_valid;
  logic         comb_ready;
  logic [23:0]  comb_whitened;
  logic [23:0]  comb_unwhitened;
  logic         comb_first;
  logic         comb_last;
  logic [100:0] comb_occasion;

  combiner u_combiner (
    .clk(clk),
    .rst(rst),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_h(est_h),
    .est_g(est_g),
    .est_first(est_first),
    .est_last(est_last),
    .est_occasion(est_occasion),
    .comb_valid(comb_valid),
    .comb_ready(comb_ready),
    .comb_whitened(comb_whitened),
    .comb_unwhitened(comb_unwhitened),
    .comb_first(comb_first),
    .comb_last(comb_last),
    .comb_occasion(comb_occasion)
  );

  logic         xf_valid;
  logic         xf_ready;
  logic [39:0]  xf_whitened;
  logic [39:0]  xf_unwhitened;
  logic         xf_first;
  logic         xf_last;
  logic [100:0] xf_occasion;

  transform u_transform (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .comb_valid(comb_valid),
    .comb_ready(comb_ready),
    .comb_whitened(comb_whitened),
    .comb_unwhitened(comb_unwhitened),
    .comb_first(comb_first),
    .comb_last(comb_last),
    .comb_occasion(comb_occasion),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_whitened(xf_whitened),
    .xf_unwhitened(xf_unwhitened),
    .xf_first(xf_first),
    .xf_last(xf_last),
    .xf_occasion(xf_occasion)
  );

  // channel LLR memory, read by the channel copy or the Reed-Muller decoder
  logic         cr_valid;
  logic [7:0]   cr_address;
  logic [63:0]  cr_data;
  logic         cr_release;
  logic         cr_release_buffer;
  logic         polar_cr_valid;
  logic [7:0]   polar_cr_address;
  logic         polar_cr_release;
  logic         polar_cr_release_buffer;
  logic         rm_cr_valid;
  logic [7:0]   rm_cr_address;
  logic         rm_cr_release;
  logic         rm_cr_release_buffer;

  // admission keeps the copy and the Reed-Muller read in separate windows
  assign cr_valid = polar_cr_valid | rm_cr_valid;
  assign cr_address = polar_cr_valid ? polar_cr_address : rm_cr_address;
  assign cr_release = polar_cr_release | rm_cr_release;
  assign cr_release_buffer = polar_cr_release ? polar_cr_release_buffer : rm_cr_release_buffer;

  llr_writer u_llr (
    .clk(clk),
    .rst(rst),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_whitened(xf_whitened),
    .xf_unwhitened(xf_unwhitened),
    .xf_first(xf_first),
    .xf_last(xf_last),
    .xf_occasion(xf_occasion),
    .chllr_busy(chllr_busy),
    .cr_valid(cr_valid),
    .cr_address(cr_address),
    .cr_data(cr_data),
    .cr_release(cr_release),
    .cr_release_buffer(cr_release_buffer),
    .llr_done()
  );

  // decoders
  logic         res_valid;
  logic         res_hyp;
  logic         res_crc_ok;
  logic [15:0]  res_metric;
  logic [52:0]  res_payload;

  polar_decoder u_polar (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .dec_start(dec_start),
    .job_buffer(job_buffer),
    .job_log2n(job_log2n),
    .job_e(job_e),
    .job_mode(job_mode),
    .job_map(job_map),
    .job_a(job_a),
    .cr_valid(polar_cr_valid),
    .cr_address(polar_cr_address),
    .cr_data(cr_data),
    .cr_release(polar_cr_release),
    .cr_release_buffer(polar_cr_release_buffer),
    .cm_valid(cm_valid),
    .cm_ready(cm_ready),
    .cm_map(cm_map),
    .cm_word(cm_word),
    .cm_data(cm_data),
    .res_valid(res_valid),
    .res_hyp(res_hyp),
    .res_crc_ok(res_crc_ok),
    .res_metric(res_metric),
    .res_payload(res_payload)
  );

  logic         rm_res_valid;
  logic         rm_res_hyp;
  logic         rm_res_crc_ok;
  logic [15:0]  rm_res_metric;
  logic [12:0]  rm_res_scale;
  logic [52:0]  rm_res_payload;

  rm_decoder u_rm (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .rm_start(rm_start),
    .job_buffer(job_buffer),
    .job_a(job_a),
    .rm_cr_valid(rm_cr_valid),
    .rm_cr_address(rm_cr_address),
    .cr_data(cr_data),
    .rm_cr_release(rm_cr_release),
    .rm_cr_release_buffer(rm_cr_release_buffer),
    .rm_res_valid(rm_res_valid),
    .rm_res_hyp(rm_res_hyp),
    .rm_res_crc_ok(rm_res_crc_ok),
    .rm_res_metric(rm_res_metric),
    .rm_res_scale(rm_res_scale),
    .rm_res_payload(rm_res_payload)
  );

  // report
  report_select u_report (
    .clk(clk),
    .rst(rst),
    .adm_valid(adm_valid),
    .adm_tag(adm_tag),
    .adm_format(adm_format),
    .adm_a(adm_a),
    .adm_rm(adm_rm),
    .adm_latency(adm_latency),
    .res_valid(res_valid),
    .res_hyp(res_hyp),
    .res_crc_ok(res_crc_ok),
    .res_metric(res_metric),
    .res_payload(res_payload),
    .rm_res_valid(rm_res_valid),
    .rm_res_hyp(rm_res_hyp),
    .rm_res_crc_ok(rm_res_crc_ok),
    .rm_res_metric(rm_res_metric),
    .rm_res_scale(rm_res_scale),
    .rm_res_payload(rm_res_payload),
    .rpt_valid(rpt_valid),
    .rpt_tag(rpt_tag),
    .rpt_format(rpt_format),
    .rpt_whitened(rpt_whitened),
    .rpt_crc_ok(rpt_crc_ok),
    .rpt_length(rpt_length),
    .rpt_metric(rpt_metric),
    .rpt_payload(rpt_payload),
    .rpt_done(rpt_done)
  );

endmodule
