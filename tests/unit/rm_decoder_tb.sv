module rm_decoder_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_en = 1'b0;
  logic        rm_start = 1'b0;
  logic        job_buffer = 1'b0;
  logic [5:0]  job_a = 6'd0;
  logic        rm_cr_valid;
  logic [7:0]  rm_cr_address;
  logic [63:0] cr_data;
  logic        rm_cr_release;
  logic        rm_cr_release_buffer;
  logic        rm_res_valid;
  logic        rm_res_hyp;
  logic        rm_res_crc_ok;
  logic [15:0] rm_res_metric;
  logic [12:0] rm_res_scale;
  logic [52:0] rm_res_payload;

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

  always #0.625 clk = !clk;

  // channel LLR memory with its two-cycle read
  logic [63:0] memory [256];
  logic [63:0] read_stage1;
  logic [63:0] read_stage2;
  logic        read_valid1;
  logic        read_valid2;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_valid1 <= rm_cr_valid;
    read_valid2 <= read_valid1;
    read_stage1 <= memory[rm_cr_address];
    read_stage2 <= read_stage1;
  end

  assign cr_data = read_valid2 ? read_stage2 : 64'hbad0_bad0_bad0_bad0;

  // transaction log of the job in progress
  int reads [$];
  int read_cycles [$];
  int releases [$];
  int release_cycles [$];
  logic [70:0] results [$];
  logic [12:0] scales [$];
  int result_cycles [$];
  int errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if ((!rm_cr_valid && rm_cr_address != 8'd0) || (!rm_cr_release && rm_cr_release_buffer)) begin
        fail("read port not zero outside its strobes");
      end
      if (rm_cr_valid) begin
        reads.push_back(int'(rm_cr_address));
        read_cycles.push_back(cycle);
      end
      if (rm_cr_release) begin
        releases.push_back(int'(rm_cr_release_buffer));
        release_cycles.push_back(cycle);
      end
      if (rm_res_valid) begin
        results.push_back({rm_res_hyp, rm_res_crc_ok, rm_res_metric, rm_res_payload});
        scales.push_back(rm_res_scale);
        result_cycles.push_back(cycle);
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("FAIL: %s", message);
  endtask

  logic [63:0] vectors [0:4095];
  int          cases;
  int          spacing;

  task automatic run_case(int index, output int start_cycle);
    logic [63:0] header;
    int          buffer;
    header = vectors[1 + 13 * index];
    buffer = int'(header[8]);
    for (int address = 0; address < 256; address++) begin
      memory[address] = {32'(address), 32'hffff_0000};
    end
    for (int word = 0; word < 8; word++) begin
      memory[128 * buffer + word] = vectors[2 + 13 * index + word];
    end
    reads.delete();
    read_cycles.delete();
    releases.delete();
    release_cycles.delete();
    results.delete();
    scales.delete();
    result_cycles.delete();
    @(negedge clk);
    rm_start = 1'b1;
    job_buffer = header[8];
    job_a = header[5:0];
    start_cycle = cycle;
    @(negedge clk);
    rm_start = 1'b0;
    job_buffer = !header[8];
    job_a = 6'd63;
  endtask

  task automatic check_case(int index, int start_cycle);
    logic [63:0] header;
    int          buffer;
    header = vectors[1 + 13 * index];
    buffer = int'(header[8]);
    if (reads.size() != 8) begin
      fail($sformatf("case %0d: %0d reads", index, reads.size()));
    end else begin
      for (int word = 0; word < 8; word++) begin
        if (reads[word] != 128 * buffer + word) begin
          fail($sformatf("case %0d: read %0d at address %0d", index, word, reads[word]));
        end
      end
    end
    if (releases.size() != 1 || releases[0] != buffer) begin
      fail($sformatf("case %0d: %0d releases", index, releases.size()));
    end else if (release_cycles[0] <= read_cycles[read_cycles.size()-1] + 2 || release_cycles[0] - start_cycle > 112) begin
      fail($sformatf("case %0d: release %0d cycles after the start", index, release_cycles[0] - start_cycle));
    end
    if (results.size() != 2) begin
      fail($sformatf("case %0d: %0d results", index, results.size()));
      return;
    end
    for (int hyp = 0; hyp < 2; hyp++) begin
      logic [15:0] metric;
      logic [52:0] payload;
      metric = 16'(vectors[10 + 13 * index + 2 * hyp]);
      payload = 53'(vectors[11 + 13 * index + 2 * hyp]);
      if (results[hyp][70] != 1'(hyp) || results[hyp][69] != 1'b0) begin
        fail($sformatf("case %0d: result %0d has hyp %0d crc_ok %0d", index, hyp, results[hyp][70], results[hyp][69]));
      end
      if (scales[hyp] != 13'(vectors[10 + 13 * index + 2 * hyp] >> 32)) begin
        fail($sformatf("case %0d hyp %0d: scale %0d, expected %0d", index, hyp, scales[hyp],
                       13'(vectors[10 + 13 * index + 2 * hyp] >> 32)));
      end
      if (results[hyp][68:53] != metric || results[hyp][52:0] != payload) begin
        fail($sformatf("case %0d A %0d hyp %0d: metric %0d payload %h, expected %0d %h", index, header[5:0], hyp,
                       results[hyp][68:53], results[hyp][52:0], metric, payload));
      end
    end
    if (result_cycles[1] - start_cycle > 150) begin
      fail($sformatf("case %0d: unwhitened result %0d cycles after the start", index, result_cycles[1] - start_cycle));
    end
  endtask

  // gated clock must stop once the job is done
  task automatic check_idle(int index);
    int edges = 0;
    for (int step = 0; step < 8; step++) begin
      @(posedge clk);
      #0.1;
      if (u_rm.gated_clk) begin
        edges++;
      end
    end
    if (edges != 0 && !test_en) begin
      fail($sformatf("case %0d: clock still running when idle", index));
    end
    if (rm_res_valid || rm_cr_valid || rm_cr_release) begin
      fail($sformatf("case %0d: strobes left high when idle", index));
    end
  endtask

  string vector_file;
  int    start_cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0]);
    if (cases == 0) begin
      $fatal(1, "no cases in %s", vector_file);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < cases; index++) begin
      test_en = index % 17 == 5;
      run_case(index, start_cycle);
      spacing = 112 + (index * 7) % 40;
      while (cycle - start_cycle < spacing) begin
        @(posedge clk);
      end
      check_case(index, start_cycle);
      check_idle(index);
    end

    // reset in the middle of the last (A = 11) job, then a clean job
    run_case(cases - 1, start_cycle);
    repeat (30) @(posedge clk);
    if (results.size() != 0) begin
      fail("A = 11 result too early for the reset test");
    end
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (100) @(posedge clk);
    if (results.size() != 0) begin
      fail("result after a reset in the middle of a job");
    end
    check_idle(0);
    run_case(1, start_cycle);
    repeat (140) @(posedge clk);
    check_case(1, start_cycle);

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS: %0d Reed-Muller cases", cases + 2);
    $finish;
  end

endmodule
