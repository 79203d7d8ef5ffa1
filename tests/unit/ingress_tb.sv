module ingress_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [95:0]  re_data = '0;
  logic         re_first = 1'b0;
  logic         re_last = 1'b0;
  logic [7:0]   re_tag = 8'd0;
  logic         mx_valid = 1'b0;
  logic         mx_ready;
  logic [95:0]  mx_data = '0;
  logic [7:0]   mx_prb = 8'd0;
  logic         mx_last = 1'b0;
  logic [1:0]   dq_count;
  logic         dq_open;
  logic [415:0] dq_entry0;
  logic [415:0] dq_entry1;
  logic         dq_pop;
  logic         fe_valid;
  logic         fe_ready;
  logic [95:0]  fe_data;
  logic         fe_first;
  logic         fe_last;
  logic [415:0] fe_desc;
  logic         est_done = 1'b0;
  logic         wm_valid;
  logic         wm_ready = 1'b1;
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
  logic         core_idle;
  logic [15:0]  map_inuse;
  logic         re_error;
  logic         res_valid = 1'b0;
  logic         res_hyp = 1'b0;
  logic [15:0]  res_metric = 16'd0;
  logic         rm_res_valid = 1'b0;
  logic         rm_res_hyp = 1'b0;
  logic [15:0]  rm_res_metric = 16'd0;
  logic         rpt_valid;
  logic [7:0]   rpt_tag;
  logic         rpt_format;
  logic         rpt_whitened;
  logic         rpt_crc_ok;
  logic [5:0]   rpt_length;
  logic [7:0]   rpt_metric;
  logic [52:0]  rpt_payload;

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
    .res_crc_ok(1'b0),
    .res_metric(res_metric),
    .res_payload(53'd0),
    .rm_res_valid(rm_res_valid),
    .rm_res_hyp(rm_res_hyp),
    .rm_res_crc_ok(1'b0),
    .rm_res_metric(rm_res_metric),
    .rm_res_scale(13'd0),
    .rm_res_payload(53'd0),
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

  always #0.625 clk = !clk;

  int cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL: cycle %0d: %s", cycle, message);
  endtask

  // descriptors
  typedef struct {
    logic [415:0] words;
    int           tag;
    int           format;
    int           prbs;
    int           first_prb;
    int           new_matrices;
    int           map;
    int           symbols;
    int           dmrs_symbols;
    int           a;
    int           log2n;
    int           dmrs_res;
    int           total_res;
    int           tail;
    int           window;
    int           decode;
    int           latency;
    bit           rm;
  } descriptor_t;

  function automatic int decode_window(int log2n);
    case (log2n)
      5: return 84;
      6: return 160;
      7: return 324;
      8: return 676;
      default: return 1428;
    endcase
  endfunction

  function automatic descriptor_t make(int tag, int format, int prbs, int first_prb, int new_matrices, int map,
                                       int symbols, int dmrs_symbols, int a, int log2n);
    descriptor_t desc;
    desc.tag = tag;
    desc.format = format;
    desc.prbs = prbs;
    desc.first_prb = first_prb;
    desc.new_matrices = new_matrices;
    desc.map = map;
    desc.symbols = symbols;
    desc.dmrs_symbols = dmrs_symbols;
    desc.a = a;
    desc.log2n = log2n;
    desc.words = '0;
    desc.words[7:0] = 8'(tag);
    desc.words[8] = format == 3;
    desc.words[11:9] = 3'(prbs);
    desc.words[23:16] = 8'(first_prb);
    desc.words[24] = 1'(new_matrices);
    desc.words[31:28] = 4'(map);
    desc.words[35:32] = 4'(symbols);
    desc.words[38:36] = 3'(dmrs_symbols);
    desc.words[45:40] = 6'(a);
    desc.words[51:48] = 4'(log2n);
    desc.words[53:52] = 2'd1;
    desc.words[74:64] = 11'(100 + tag);
    desc.words[415:96] = {10{32'h5eed_0000 + 32'(tag)}};
    desc.total_res = 12 * prbs * symbols;
    desc.dmrs_res = format == 3 ? 12 * prbs * dmrs_symbols : 4 * prbs * symbols;
    desc.tail = format == 3 ? 360 : 64;
    desc.rm = a <= 11;
    desc.window = desc.tail + (desc.rm ? 112 : 136);
    desc.decode = desc.rm ? desc.tail + 112 : desc.tail + 136 + 2 * decode_window(log2n);
    desc.latency = desc.rm ? desc.tail + 192 : desc.tail + 136 + 2 * decode_window(log2n) + 80;
    return desc;
  endfunction

  // descriptor queue of the AHB side, applied between clock edges
  descriptor_t queued [$];
  descriptor_t started [$];
  bit          pop_seen;

  task automatic show_queue();
    dq_count = queued.size() > 2 ? 2'd2 : 2'(queued.size());
    dq_entry0 = queued.size() > 0 ? queued[0].words : {13{32'hdead_beef}};
    dq_entry1 = queued.size() > 1 ? queued[1].words : {13{32'hdead_beef}};
  endtask

  initial begin
    show_queue();
  end

  // stream sources, their beats changed only after the falling edge
  typedef struct {
    logic [95:0] data;
    logic        first;
    logic        last;
    logic [7:0]  tag;
  } beat_t;

  typedef struct {
    logic [95:0] data;
    logic [7:0]  prb;
    logic        last;
  } matrix_beat_t;

  beat_t        re_beats [$];
  matrix_beat_t mx_beats [$];
  bit           re_taken;
  bit           mx_taken;
  int           last_re_transfer = -100;
  int           re_presented;
  int           re_transfers = 0;

  task automatic send_occasion(descriptor_t desc, int tag, int last_index = -2);
    for (int index = 0; index < desc.total_res; index++) begin
      beat_t beat;
      beat.data = {32'(tag), 32'(index), 32'hcafe_0000};
      beat.first = index == 0;
      beat.last = index == (last_index == -2 ? desc.total_res - 1 : last_index);
      beat.tag = 8'(tag);
      re_beats.push_back(beat);
    end
  endtask

  task automatic send_stray(int count);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.data = {32'hffff_ffff, 32'(index), 32'hbad0_0000};
      beat.first = 1'b0;
      beat.last = index == count - 1;
      beat.tag = 8'hee;
      re_beats.push_back(beat);
    end
  endtask

  task automatic send_matrices(descriptor_t desc);
    for (int prb = desc.first_prb; prb < desc.first_prb + desc.prbs; prb++) begin
      mx_beats.push_back('{data: {8'(desc.tag), 8'(prb), 80'h10}, prb: 8'(prb), last: 1'b0});
      mx_beats.push_back('{data: {8'(desc.tag), 8'(prb), 80'h11}, prb: 8'(prb), last: 1'b1});
    end
  endtask

  // front end: estimate done a fixed time after the last DMRS RE
  int fe_count = 0;
  int fe_dmrs = 0;
  int est_delay = 30;
  int est_due [$];
  int est_cycles [$];
  bit random_fe_ready = 1'b0;
  bit fe_ready_base = 1'b1;
  bit fe_accepted = 1'b0;
  int fe_hold = 0;
  bit weights_pending;

  // the queue model is cleared by the core reset alone
  assign dq_open = !rst;

  // like the estimator: busy for a while after an RE, and a new occasion waits for
  // the estimate of the previous one
  assign fe_ready = fe_ready_base && !(fe_first && weights_pending);

  // matrix owners in queue order, and write times per PRB
  typedef struct {
    int tag;
    int needed;
    int written;
  } owner_t;

  owner_t owners [$];
  int     write_cycle [int];

  // schedule of admitted occasions
  typedef struct {
    descriptor_t desc;
    int          t;
    bit          buffer;
  } admitted_t;

  admitted_t admitted [$];
  admitted_t started_jobs [$];
  admitted_t reporting [$];
  int        admissions = 0;
  int        reports = 0;
  int        polar_result_due [$];
  int        rm_result_due [$];
  bit        expect_buffer = 1'b0;
  int        earliest_admission;
  int        first_data_cycle;

  function automatic int earliest(descriptor_t desc);
    int result = 0;
    for (int index = 0; index < admitted.size(); index++) begin
      admitted_t entry;
      entry = admitted[index];
      result = result > entry.t + entry.desc.tail ? result : entry.t + entry.desc.tail;
      result = result > entry.t + entry.desc.window ? result : entry.t + entry.desc.window;
      if (entry.desc.rm == desc.rm) begin
        result = result > entry.t + entry.desc.decode - desc.tail ? result : entry.t + entry.desc.decode - desc.tail;
      end
      result = result > entry.t + entry.desc.latency - desc.latency + 1 ? result : entry.t + entry.desc.latency - desc.latency + 1;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // stream rules
      if (re_valid && re_ready) begin
        re_taken = 1'b1;
        re_transfers++;
        if (cycle - last_re_transfer < 5) begin
          fail($sformatf("REs %0d cycles apart", cycle - last_re_transfer));
        end
        last_re_transfer = cycle;
      end
      if (mx_valid && mx_ready) begin
        mx_taken = 1'b1;
      end
      if (fe_valid && !fe_ready) begin
        fail("RE passed to the front end while fe_ready was low");
      end
      if (fe_valid && fe_ready) begin
        fe_accepted = 1'b1;
      end

      // occasion start and RE count
      if (dq_pop) begin
        pop_seen = 1'b1;
        if (queued.size() == 0) begin
          fail("pop with an empty queue");
        end else begin
          started.push_back(queued[0]);
          if (!fe_first || fe_desc != queued[0].words) begin
            fail("pop without the first RE and its descriptor");
          end
          if (queued[0].new_matrices) begin
            if (owners.size() == 0 || owners[0].tag != queued[0].tag || owners[0].written != owners[0].needed) begin
              fail($sformatf("occasion %0h started before its matrices were written", queued[0].tag));
            end
            void'(owners.pop_front());
          end
        end
      end
      if (fe_valid) begin
        if (fe_first) begin
          fe_count = 0;
        end
        fe_count++;
        if (started.size() > 0 && fe_count == started[started.size()-1].dmrs_res) begin
          est_due.push_back(cycle + est_delay);
        end
        if (started.size() > 0 && fe_count == started[started.size()-1].dmrs_res + 1) begin
          first_data_cycle = cycle;
          if (admitted.size() > 0 && cycle < admitted[admitted.size()-1].t + admitted[admitted.size()-1].desc.tail) begin
            fail("data RE during the front-end tail of the previous occasion");
          end
        end
        if (fe_last != (started.size() > 0 && fe_count == started[started.size()-1].total_res)) begin
          fail($sformatf("fe_last wrong at RE %0d", fe_count));
        end
      end
      if (est_done) begin
        est_cycles.push_back(cycle);
      end

      // admission
      if (adm_valid) begin
        admitted_t entry;
        if (!(re_valid && re_ready) || !fe_last) begin
          fail("admission outside the last RE transfer");
        end
        entry.desc = started[started.size()-1];
        entry.t = cycle;
        entry.buffer = expect_buffer;
        expect_buffer = !expect_buffer;
        earliest_admission = earliest(entry.desc);
        if (cycle < earliest_admission) begin
          fail($sformatf("occasion %0h admitted at %0d, earliest %0d", entry.desc.tag, cycle, earliest_admission));
        end
        if (adm_tag != 8'(entry.desc.tag) || adm_rm != entry.desc.rm || adm_latency != 12'(entry.desc.latency)
            || adm_a != 6'(entry.desc.a) || adm_format != (entry.desc.format == 3)) begin
          fail($sformatf("admission fields of occasion %0h", entry.desc.tag));
        end
        admitted.push_back(entry);
        started_jobs.push_back(entry);
        reporting.push_back(entry);
        admissions++;
      end

      // back-end start exactly Tf after admission
      if (dec_start || rm_start) begin
        if (started_jobs.size() == 0) begin
          fail("start without an admitted occasion");
        end else begin
          admitted_t entry;
          entry = started_jobs.pop_front();
          if (cycle != entry.t + entry.desc.tail || rm_start != entry.desc.rm || dec_start == entry.desc.rm) begin
            fail($sformatf("start of occasion %0h at t + %0d", entry.desc.tag, cycle - entry.t));
          end
          if (job_buffer != entry.buffer || job_a != 6'(entry.desc.a) || job_map != 4'(entry.desc.map)
              || job_log2n != 4'(entry.desc.log2n) || job_e != 11'(100 + entry.desc.tag) || job_mode != 2'd1) begin
            fail($sformatf("job fields of occasion %0h", entry.desc.tag));
          end
          if (entry.desc.rm) begin
            rm_result_due.push_back(cycle + 100);
          end else begin
            polar_result_due.push_back(entry.t + entry.desc.latency - 30);
          end
        end
      end

      // reports exactly L after admission, in order
      if (rpt_valid) begin
        if (reporting.size() == 0) begin
          fail("report without an occasion");
        end else begin
          admitted_t entry;
          entry = reporting.pop_front();
          reports++;
          if (cycle != entry.t + entry.desc.latency || rpt_tag != 8'(entry.desc.tag)) begin
            fail($sformatf("report of %0h at t + %0d, expected %0h at t + %0d", rpt_tag, cycle - entry.t,
                           entry.desc.tag, entry.desc.latency));
          end
        end
      end

    end
  end

  // matrix writes wait for the estimate of every earlier occasion on the PRB
  always @(posedge clk) begin
    if (!rst && wm_valid && wm_ready) begin
      int owner;
      owner = -1;
      write_cycle[int'(wm_prb)] = cycle;
      for (int index = 0; index < owners.size(); index++) begin
        if (owner < 0 && owners[index].written < owners[index].needed) begin
          owner = owners[index].tag;
          owners[index].written++;
        end
      end
      if (owner < 0) begin
        fail("matrix write for no descriptor");
      end
      for (int index = est_cycles.size(); index < started.size(); index++) begin
        if (int'(wm_prb) >= started[index].first_prb && int'(wm_prb) < started[index].first_prb + started[index].prbs) begin
          fail($sformatf("matrix of PRB %0d written before the estimate of occasion %0h", wm_prb, started[index].tag));
        end
      end
      for (int index = 0; index < queued.size() && queued[index].tag != owner; index++) begin
        if (int'(wm_prb) >= queued[index].first_prb && int'(wm_prb) < queued[index].first_prb + queued[index].prbs) begin
          fail($sformatf("matrix of PRB %0d written ahead of queued occasion %0h", wm_prb, queued[index].tag));
        end
      end
    end
  end

  // drivers after the falling edge
  always @(negedge clk) begin
    if (pop_seen) begin
      void'(queued.pop_front());
      show_queue();
      pop_seen = 1'b0;
    end
    if (re_taken) begin
      void'(re_beats.pop_front());
      re_taken = 1'b0;
      re_valid = 1'b0;
    end
    if (mx_taken) begin
      void'(mx_beats.pop_front());
      mx_taken = 1'b0;
      mx_valid = 1'b0;
    end
    if (!re_valid && re_beats.size() > 0 && !rst) begin
      re_valid = 1'b1;
      re_data = re_beats[0].data;
      re_first = re_beats[0].first;
      re_last = re_beats[0].last;
      re_tag = re_beats[0].tag;
      re_presented = cycle;
    end
    if (!mx_valid && mx_beats.size() > 0 && !rst) begin
      mx_valid = 1'b1;
      mx_data = mx_beats[0].data;
      mx_prb = mx_beats[0].prb;
      mx_last = mx_beats[0].last;
    end
    est_done = 1'b0;
    if (est_due.size() > 0 && est_due[0] <= cycle) begin
      void'(est_due.pop_front());
      est_done = 1'b1;
    end
    res_valid = 1'b0;
    rm_res_valid = 1'b0;
    if (polar_result_due.size() > 0 && polar_result_due[0] <= cycle) begin
      res_valid = 1'b1;
      res_hyp = polar_result_due[0] < cycle;
      res_metric = 16'd10;
      if (res_hyp) begin
        void'(polar_result_due.pop_front());
      end
    end
    if (rm_result_due.size() > 0 && rm_result_due[0] <= cycle) begin
      rm_res_valid = 1'b1;
      rm_res_hyp = rm_result_due[0] < cycle;
      rm_res_metric = 16'd10;
      if (rm_res_hyp) begin
        void'(rm_result_due.pop_front());
      end
    end
    if (fe_accepted) begin
      fe_hold = random_fe_ready ? $urandom % 9 : 0;
      fe_accepted = 1'b0;
    end else if (fe_hold > 0) begin
      fe_hold--;
    end
    fe_ready_base = fe_hold == 0;
    weights_pending = est_cycles.size() < started.size();
    wm_ready = ($urandom % 3) != 0;
  end

  task automatic push(descriptor_t desc);
    @(negedge clk);
    queued.push_back(desc);
    show_queue();
    if (desc.new_matrices) begin
      owners.push_back('{tag: desc.tag, needed: desc.prbs, written: 0});
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while ((re_beats.size() != 0 || reporting.size() != 0 || mx_beats.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail("time-out waiting for the block to drain");
    end
    wait_cycles(10);
  endtask

  task automatic apply_reset(int length, bit probe = 1'b0);
    @(negedge clk);
    rst = 1'b1;
    re_valid = 1'b0;
    mx_valid = 1'b0;
    re_beats.delete();
    mx_beats.delete();
    queued.delete();
    show_queue();
    started.delete();
    admitted.delete();
    started_jobs.delete();
    reporting.delete();
    est_due.delete();
    est_cycles.delete();
    polar_result_due.delete();
    rm_result_due.delete();
    owners.delete();
    expect_buffer = 1'b0;
    if (probe) begin
      queued.push_back(make(8'h01, 2, 1, 0, 0, 1, 1, 0, 5, 5));
      show_queue();
      send_occasion(make(8'h01, 2, 1, 0, 0, 1, 1, 0, 5, 5), 8'h01);
      mx_beats.push_back('{data: 96'h0, prb: 8'd0, last: 1'b1});
    end
    repeat (length) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (re_ready || mx_ready) begin
        fail("stream ready within four cycles of reset");
      end
      @(negedge clk);
    end
    if (probe && !(re_ready && mx_ready)) begin
      fail("stream not ready in the fifth cycle after reset");
    end
  endtask

  int count_before;

  initial begin
    descriptor_t design_point;
    descriptor_t short_rm;
    descriptor_t first;
    descriptor_t second;
    descriptor_t third;
    descriptor_t brief;
    int          start_cycle;
    int          base;

    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (6) @(negedge clk);

    // ready stays low during reset and four cycles after
    push(make(8'h02, 2, 1, 0, 0, 1, 1, 0, 5, 5));
    send_occasion(make(8'h02, 2, 1, 0, 0, 1, 1, 0, 5, 5), 8'h02);
    wait_cycles(30);
    apply_reset(5, 1'b1);
    wait_idle(2000);
    if (map_inuse != 16'd0 || !core_idle || reports != 1) begin
      fail("map_inuse, core_idle or the report count wrong after reset");
    end

    // a design-point polar occasion, then a short Reed-Muller occasion held until its report follows
    design_point = make(8'h10, 3, 4, 20, 0, 2, 14, 2, 20, 9);
    short_rm = make(8'h11, 2, 1, 40, 0, 3, 1, 0, 5, 5);
    push(design_point);
    push(short_rm);
    if (dq_count != 2'd2) begin
      fail("queue model");
    end
    @(negedge clk);
    if (map_inuse != 16'b1100) begin
      fail($sformatf("map_inuse %b with two queued descriptors", map_inuse));
    end
    start_cycle = cycle;
    send_occasion(design_point, 8'h10);
    send_occasion(short_rm, 8'h11);
    base = admitted.size();
    while (admitted.size() < base + 1) begin
      @(posedge clk);
    end
    if (admitted[base].t - start_cycle > 5 * 672 + 6) begin
      fail($sformatf("design-point occasion took %0d cycles for 672 REs", admitted[base].t - start_cycle));
    end
    $display("design point: 672 REs in %0d cycles", admitted[base].t - start_cycle);
    while (admitted.size() < base + 2) begin
      @(posedge clk);
    end
    if (admitted[base+1].t != admitted[base].t + 3177) begin
      fail($sformatf("short Reed-Muller occasion admitted at t + %0d, expected t + 3177", admitted[base+1].t - admitted[base].t));
    end
    $display("short occasion admitted %0d cycles after the design-point occasion", admitted[base+1].t - admitted[base].t);
    wait_idle(8000);
    if (reports != 3) begin
      fail($sformatf("%0d reports after three occasions", reports));
    end
    if (re_error) begin
      fail("re_error set by clean occasions");
    end
    if (map_inuse != 16'd0 || !core_idle) begin
      fail("map_inuse or core_idle left set");
    end

    // two occasions announcing matrices for the same PRBs behind a running one
    first = make(8'h20, 3, 4, 100, 0, 4, 4, 1, 30, 6);
    second = make(8'h21, 2, 4, 100, 1, 5, 1, 0, 8, 5);
    third = make(8'h22, 2, 2, 102, 1, 6, 2, 0, 40, 5);
    est_delay = 200;
    push(first);
    send_occasion(first, 8'h20);
    wait_cycles(20);
    push(second);
    push(third);
    send_matrices(second);
    send_matrices(third);
    send_occasion(second, 8'h21);
    send_occasion(third, 8'h22);
    wait_idle(20000);
    if (reports != 6) begin
      fail($sformatf("%0d reports after six occasions", reports));
    end
    $display("matrices: PRB 100 written at %0d, estimates at %p", write_cycle[100], est_cycles);
    est_delay = 30;

    // matrices wait while no descriptor awaits them
    brief = make(8'h30, 2, 1, 7, 1, 7, 2, 0, 4, 5);
    send_matrices(brief);
    wait_cycles(50);
    if (mx_beats.size() != 2) begin
      fail("matrix accepted with no descriptor waiting");
    end
    push(brief);
    send_occasion(brief, 8'h30);
    wait_idle(4000);

    // a wrong tag and stray REs are dropped, the descriptor waits for the right tag
    count_before = admissions;
    brief = make(8'h40, 2, 1, 9, 0, 8, 1, 0, 6, 5);
    push(brief);
    send_occasion(brief, 8'h41);
    send_stray(3);
    send_occasion(brief, 8'h40);
    wait_idle(4000);
    if (!re_error) begin
      fail("re_error not set by a wrong tag");
    end
    if (admissions != count_before + 1 || reports != 8) begin
      fail($sformatf("tag recovery: %0d admissions, %0d reports", admissions - count_before, reports));
    end

    // a missing re_last only sets re_error
    apply_reset(3);
    if (re_error) begin
      fail("re_error survives reset");
    end
    brief = make(8'h50, 2, 2, 0, 0, 9, 2, 0, 7, 5);
    push(brief);
    send_occasion(brief, 8'h50, -1);
    wait_idle(4000);
    if (!re_error || reports != 9) begin
      fail("missing re_last");
    end

    // re_last on the first RE
    apply_reset(3);
    brief = make(8'h51, 2, 1, 0, 0, 9, 1, 0, 7, 5);
    push(brief);
    send_occasion(brief, 8'h51, 0);
    re_beats[re_beats.size()-1].last = 1'b1;
    wait_idle(4000);
    if (!re_error || reports != 10) begin
      fail("re_last on the first RE");
    end

    // reset with occasions in flight, then normal operation with a stalling front end
    apply_reset(2);
    push(design_point);
    send_occasion(design_point, 8'h10);
    wait_cycles(1000);
    apply_reset(4);
    wait_cycles(4000);
    if (u_report.rpt_valid) begin
      fail("report after reset");
    end
    random_fe_ready = 1'b1;
    count_before = reports;
    for (int index = 0; index < 6; index++) begin
      brief = make(8'h60 + index, 2 + index % 2, 1 + index % 2, 10 * index, index % 2, index, 4, 1, 3 + 9 * index, 5 + index % 5);
      push(brief);
      if (brief.new_matrices) begin
        send_matrices(brief);
      end
      send_occasion(brief, 8'h60 + index);
    end
    wait_idle(40000);
    random_fe_ready = 1'b0;
    if (reports != count_before + 6) begin
      fail($sformatf("%0d reports after reset, expected 6", reports - count_before));
    end
    if (re_error) begin
      fail("re_error after reset and clean occasions");
    end

    // a first RE waits while the front end still estimates the previous occasion
    est_delay = 300;
    count_before = reports;
    first = make(8'h70, 2, 1, 30, 0, 10, 1, 0, 4, 5);
    second = make(8'h71, 2, 1, 31, 0, 11, 1, 0, 9, 5);
    push(first);
    push(second);
    send_occasion(first, 8'h70);
    send_occasion(second, 8'h71);
    wait_idle(4000);
    first = make(8'h72, 2, 1, 32, 0, 12, 1, 0, 4, 5);
    second = make(8'h73, 2, 1, 33, 0, 13, 1, 0, 9, 5);
    push(first);
    push(second);
    send_occasion(first, 8'h72);
    while (re_beats.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    send_occasion(second, 8'h73);
    wait_idle(4000);
    if (reports != count_before + 4 || est_cycles.size() != started.size()) begin
      fail("back-to-back occasions behind a slow estimate");
    end

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS: %0d admissions, %0d reports, %0d REs", admissions, reports, re_transfers);
    $finish;
  end

endmodule
