`timescale 1ns / 1ps

module polar_decoder_tb;

  localparam int RECORD = 160;
  localparam int MAX_CASES = 256;
  localparam int COPY_CYCLES = 136;
  localparam int RESULT_CYCLES = 80;

  logic clk;
  logic rst;
  logic test_en;
  logic dec_start;
  logic job_buffer;
  logic [3:0] job_log2n;
  logic [10:0] job_e;
  logic [1:0] job_mode;
  logic [3:0] job_map;
  logic [5:0] job_a;
  logic cr_valid;
  logic [7:0] cr_address;
  logic [63:0] cr_data;
  logic cr_release;
  logic cr_release_buffer;
  logic cm_valid;
  logic cm_ready;
  logic [3:0] cm_map;
  logic [1:0] cm_word;
  logic [255:0] cm_data;
  logic res_valid;
  logic res_hyp;
  logic res_crc_ok;
  logic [15:0] res_metric;
  logic [52:0] res_payload;

  polar_decoder u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  logic [63:0] vectors [RECORD * MAX_CASES];
  logic [63:0] channel [256];
  int cases;
  int passed;
  int failed;
  longint cycle;
  string path;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // channel llr read port, data two cycles after the request
  logic pipe_valid [2];
  logic [7:0] pipe_address [2];
  logic [63:0] noise;

  always @(posedge clk) begin
    pipe_valid[0] <= cr_valid;
    pipe_address[0] <= cr_address;
    pipe_valid[1] <= pipe_valid[0];
    pipe_address[1] <= pipe_address[0];
    noise <= {$urandom, $urandom};
  end

  assign cr_data = pipe_valid[1] ? channel[pipe_address[1]] : noise;

  // code-map writes
  logic map_accepted;

  always @(posedge clk) begin
    map_accepted <= cm_valid && cm_ready;
  end

  // maps 14 and 15 take random writes while the decoder runs, and none may be lost
  logic [255:0] spare [8];

  task automatic write_spare();
    int address;
    logic [255:0] value;
    address = 56 + int'($urandom % 8);
    value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    cm_valid = 1'b1;
    cm_map = 4'(address / 4);
    cm_word = 2'(address % 4);
    cm_data = value;
    do begin
      @(negedge clk);
    end while (!map_accepted);
    cm_valid = 1'b0;
    spare[address - 56] = value;
    check(u_dut.u_cmap.u_macro.mem[address] == value, $sformatf("code-map write to word %0d lost", address));
  endtask

  task automatic write_map(input int index);
    logic [63:0] job;
    job = vectors[RECORD * index];
    for (int word = 0; word < 4; word++) begin
      @(negedge clk);
      cm_valid = 1'b1;
      cm_map = job[20:17];
      cm_word = 2'(word);
      for (int chunk = 0; chunk < 4; chunk++) begin
        cm_data[64 * chunk +: 64] = vectors[RECORD * index + 129 + 4 * word + chunk];
      end
      do begin
        @(negedge clk);
      end while (!map_accepted);
      cm_valid = 1'b0;
      cm_data = {8{$urandom}};
    end
  endtask

  // expected results and timing of the current case
  int current;
  longint start_cycle;
  int window;
  int results;
  int decode_cycles [2];
  int longest [5:9];
  int late [2];
  longint release_cycle;

  function automatic int window_of(input int log2n);
    case (log2n)
      5: return 84;
      6: return 160;
      7: return 324;
      8: return 676;
      default: return 1428;
    endcase
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL case %0d: %s", current, what);
    end
  endtask

  always @(posedge clk) begin
    if (res_valid && !rst) begin
      logic [63:0] status;
      logic [63:0] payload;
      longint limit;
      status = vectors[RECORD * current + 145 + 2 * results];
      payload = vectors[RECORD * current + 146 + 2 * results];
      limit = start_cycle + COPY_CYCLES + (results + 1) * window + RESULT_CYCLES - results;
      if (int'(cycle - start_cycle) - COPY_CYCLES - (results + 1) * window > late[results]) begin
        late[results] <= int'(cycle - start_cycle) - COPY_CYCLES - (results + 1) * window;
      end
      check(res_hyp == 1'(results), $sformatf("result %0d has hyp %0d", results, res_hyp));
      check(res_crc_ok == status[16], $sformatf("hyp %0d crc_ok %0d, expected %0d", results, res_crc_ok, status[16]));
      check(res_metric == status[15:0], $sformatf("hyp %0d metric %0d, expected %0d", results, res_metric, status[15:0]));
      check(res_payload == payload[52:0], $sformatf("hyp %0d payload %h, expected %h", results, res_payload, payload[52:0]));
      check(cycle <= limit, $sformatf("hyp %0d result at %0d, limit %0d", results, cycle - start_cycle, limit - start_cycle));
      results <= results + 1;
    end
  end

  always @(posedge clk) begin
    if (u_dut.op_last_leaf) begin
      int hyp;
      int used;
      hyp = int'(u_dut.hyp);
      used = int'(cycle - start_cycle) - COPY_CYCLES - hyp * window + 1;
      decode_cycles[hyp] <= used;
      if (used > longest[int'(u_dut.code_log2)]) begin
        longest[int'(u_dut.code_log2)] <= used;
      end
    end
    if (cr_release) begin
      release_cycle <= cycle;
    end
  end

  int gated_edges;

  always @(posedge u_dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // one memory access per cycle on the path llr port, and only second words are forwarded
  always @(posedge clk) begin
    if (!rst && u_dut.llr_write && u_dut.read_valid) begin
      failed++;
      $display("FAIL case %0d: read and write on the path llr port at cycle %0d", current, cycle - start_cycle);
    end
    if (!rst && u_dut.forward && !u_dut.read_pending_second) begin
      failed++;
      $display("FAIL case %0d: first word forwarded at cycle %0d", current, cycle - start_cycle);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "cases.hex";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 40;
    end
    $readmemh(path, vectors);
    passed = 0;
    failed = 0;
    cycle = 0;
    results = 0;
    current = 0;
    start_cycle = 0;
    window = 84;
    for (int n = 5; n <= 9; n++) begin
      longest[n] = 0;
    end
    late[0] = -1000;
    late[1] = -1000;
    for (int i = 0; i < 8; i++) begin
      spare[i] = '0;
    end
    rst = 1'b1;
    test_en = 1'b0;
    dec_start = 1'b0;
    cm_valid = 1'b0;
    cm_map = '0;
    cm_word = '0;
    cm_data = '0;
    job_buffer = 1'b0;
    job_log2n = 4'd5;
    job_e = '0;
    job_mode = '0;
    job_map = '0;
    job_a = '0;
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges >= 3, "clock gate closed during reset");
    rst = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      cm_valid = 1'b1;
      cm_map = 4'(14 + i / 4);
      cm_word = 2'(i % 4);
      cm_data = '0;
      do begin
        @(negedge clk);
      end while (!map_accepted);
      cm_valid = 1'b0;
    end
    write_map(0);

    for (int index = 0; index < cases; index++) begin
      logic [63:0] job;
      job = vectors[RECORD * index];
      for (int w = 0; w < 128; w++) begin
        channel[128 * int'(job[27]) + w] = vectors[RECORD * index + 1 + w];
      end
      @(negedge clk);
      current = index;
      results = 0;
      window = window_of(int'(job[3:0]));
      start_cycle = cycle;
      release_cycle = 0;
      dec_start = 1'b1;
      job_log2n = job[3:0];
      job_e = job[14:4];
      job_mode = job[16:15];
      job_map = job[20:17];
      job_a = job[26:21];
      job_buffer = job[27];
      @(negedge clk);
      dec_start = 1'b0;

      // the next case's map goes in while this one decodes
      if (index + 1 < cases) begin
        repeat (COPY_CYCLES + window / 2) @(negedge clk);
        write_map(index + 1);
      end

      while (cycle < start_cycle + COPY_CYCLES + 2 * window - 4) begin
        if ($urandom % 4 == 0) begin
          write_spare();
        end else begin
          @(negedge clk);
        end
      end
      while (cycle < start_cycle + COPY_CYCLES + 2 * window) begin
        @(negedge clk);
      end
      check(decode_cycles[0] <= window && decode_cycles[1] <= window,
            $sformatf("decode took %0d and %0d cycles, window %0d", decode_cycles[0], decode_cycles[1], window));
      check(release_cycle == start_cycle + COPY_CYCLES - 1,
            $sformatf("release at %0d", release_cycle - start_cycle));

      // the next job starts as soon as the decoder is free, so the last traceback overlaps the copy
      if (index + 1 == cases) begin
        repeat (RESULT_CYCLES + 8) @(negedge clk);
      end
      if (index + 1 == cases || results < 2) begin
        while (results < 2 && cycle < start_cycle + COPY_CYCLES + 2 * window + RESULT_CYCLES) begin
          @(negedge clk);
        end
        check(results == 2, $sformatf("%0d results", results));
      end
    end

    for (int i = 0; i < 8; i++) begin
      check(u_dut.u_cmap.u_macro.mem[56 + i] == spare[i], $sformatf("code-map write to word %0d lost", 56 + i));
    end

    // the decoder's clock stops while it is idle
    gated_edges = 0;
    repeat (100) @(negedge clk);
    check(gated_edges == 0, $sformatf("%0d clock edges while idle", gated_edges));
    $display("results after the window end: whitened %0d, unwhitened %0d cycles at most", late[0], late[1]);
    for (int n = 5; n <= 9; n++) begin
      $display("decode cycles N=%0d: %0d (window %0d)", 1 << n, longest[n], window_of(n));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
