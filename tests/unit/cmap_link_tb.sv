`timescale 1ps / 1ps

module cmap_link_tb;

  localparam int CLK_HALF_PS = 625;
  localparam int HCLK_HALF_PS = 1253;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int CORE_OFFSETS = 60;
  localparam int AHB_OFFSETS = 30;
  localparam int REQUESTS_PER_TRIAL = 4;
  localparam int WRITE_BOUND_CYCLES = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  logic [31:0] write_data = '0;
  logic stage_write = 1'b0;
  logic [2:0] stage_index = '0;
  logic cmap_request = 1'b0;
  logic cmap_pending;
  logic [255:0] stage_data;
  logic cm_valid;
  logic cm_ready = 1'b0;
  logic [3:0] cm_map;
  logic [1:0] cm_word;
  logic [255:0] cm_data;

  int errors = 0;
  bit checking = 1'b0;
  int requests = 0;
  int writes = 0;
  int trials = 0;

  reset_sync u_clk_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (1'b0),
    .rst       (hrst)
  );

  cmap_link u_dut (
    .hclk         (hclk),
    .hrst         (hrst),
    .rst_n        (rst_n),
    .write_data   (write_data),
    .stage_write  (stage_write),
    .stage_index  (stage_index),
    .cmap_request (cmap_request),
    .cmap_pending (cmap_pending),
    .stage_data   (stage_data),
    .clk          (clk),
    .rst          (rst),
    .hresetn      (hresetn),
    .cm_valid     (cm_valid),
    .cm_ready     (cm_ready),
    .cm_map       (cm_map),
    .cm_word      (cm_word),
    .cm_data      (cm_data)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL [%0t] %s", $time, message);
    end
  endtask

  // clocks with a drifting phase
  initial begin
    #(CLK_HALF_PS * 1ps);
    forever begin
      clk = !clk;
      #(CLK_HALF_PS * 1ps);
    end
  end

  initial begin
    #(($urandom % 2500) * 1ps);
    forever begin
      hclk = !hclk;
      #(HCLK_HALF_PS * 1ps);
    end
  end

  // code-map word contents
  function automatic logic [31:0] pattern(input int seq, input int index);
    logic [31:0] value;
    value = 32'(seq) * 32'h2545f491 ^ 32'(index) * 32'h9e3779b9 ^ 32'hc3a5c3a5;
    if (index == 0) begin
      value = 32'(seq);
    end
    return value;
  endfunction

  function automatic logic [5:0] target(input int seq);
    return 6'(seq * 7);
  endfunction

  // producer on hclk
  int next_seq = 1;
  int last_requested = 0;
  longint request_time = 0;
  int settle_seq = 1 << 30;
  int requested_after_settle = 0;
  bit producer_run = 1'b0;
  bit producer_busy = 1'b0;
  bit transfer_started = 1'b0;

  function automatic bit ahb_down();
    return !hresetn || hrst;
  endfunction

  task automatic wait_not_pending();
    while (cmap_pending && !ahb_down()) begin
      @(negedge hclk);
    end
  endtask

  task automatic send_word();
    producer_busy = 1'b1;
    for (int index = 0; index < 8; index++) begin
      wait_not_pending();
      if (ahb_down()) begin
        producer_busy = 1'b0;
        return;
      end
      if (index == 0) begin
        transfer_started = 1'b1;
      end
      stage_write <= 1'b1;
      stage_index <= 3'(index);
      write_data <= pattern(next_seq, index);
      @(negedge hclk);
      stage_write <= 1'b0;
    end
    wait_not_pending();
    if (ahb_down()) begin
      producer_busy = 1'b0;
      return;
    end
    cmap_request <= 1'b1;
    write_data <= {26'd0, target(next_seq)};
    @(negedge hclk);
    cmap_request <= 1'b0;
    requests++;
    last_requested = next_seq;
    request_time = $time - HCLK_HALF_PS;
    if (next_seq >= settle_seq) begin
      requested_after_settle++;
    end
    next_seq++;
    @(negedge hclk);
    wait_not_pending();
    repeat ($urandom % 3) @(negedge hclk);
    producer_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge hclk);
      if (producer_run && !ahb_down()) begin
        send_word();
      end
    end
  end

  // pending flag on hclk
  logic previous_pending = 1'b0;
  logic previous_request = 1'b0;
  logic previous_request_clear = 1'b1;
  int last_written = 0;

  always @(posedge hclk) begin
    logic clear;
    clear = u_dut.request_clear;
    if (checking && !clear && !previous_request_clear) begin
      if (previous_request && !previous_pending && !cmap_pending) begin
        fail("request did not raise the pending flag");
      end
      if (previous_pending && !cmap_pending && last_written != last_requested) begin
        fail($sformatf("pending fell before word %0d was written (last %0d)", last_requested,
                       last_written));
      end
    end
    previous_pending <= cmap_pending;
    previous_request <= cmap_request;
    previous_request_clear <= clear;
  end

  // consumer on clk
  int ready_rate = 1;
  int boundary_armed = 0;
  int boundary = 0;
  int written_after_settle = 0;
  longint longest_write = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [261:0] previous_beat;
  logic previous_link_clear = 1'b1;

  always @(posedge clk) begin
    cm_ready <= ($urandom % ready_rate) == 0;
  end

  always @(posedge clk) begin
    int seq;
    logic clear;
    bit intact;
    clear = u_dut.link_clear;
    if (clear) begin
      boundary = boundary_armed;
    end
    if (checking && !clear) begin
      if (!previous_link_clear && previous_valid && !previous_ready) begin
        if (!cm_valid) begin
          fail("cm_valid fell without cm_ready");
        end else if ({cm_map, cm_word, cm_data} !== previous_beat) begin
          fail("code-map beat changed while waiting");
        end
      end
      if (cm_valid && cm_ready) begin
        seq = int'(cm_data[31:0]);
        intact = {cm_word, cm_map} === target(seq);
        for (int index = 0; index < 8; index++) begin
          if (cm_data[32 * index +: 32] !== pattern(seq, index)) begin
            intact = 1'b0;
          end
        end
        writes++;
        if (!intact) begin
          fail($sformatf("code-map word is torn (word 0 0x%08h)", cm_data[31:0]));
        end else if (seq <= last_written) begin
          fail($sformatf("word %0d written after %0d", seq, last_written));
        end else if (seq < boundary) begin
          fail($sformatf("word %0d survived a reset (boundary %0d)", seq, boundary));
        end else if (seq > last_requested) begin
          fail($sformatf("word %0d written before its request", seq));
        end
        last_written = seq;
        if (seq >= settle_seq) begin
          written_after_settle++;
        end
        if (ready_rate == 1 && seq == last_requested) begin
          if (($time - request_time) / (2 * CLK_HALF_PS) > longest_write) begin
            longest_write = ($time - request_time) / (2 * CLK_HALF_PS);
          end
        end
      end
    end
    previous_valid <= cm_valid;
    previous_ready <= cm_ready;
    previous_beat <= {cm_map, cm_word, cm_data};
    previous_link_clear <= clear;
  end

  // trial sequence
  task automatic wait_for_start();
    transfer_started = 1'b0;
    do @(negedge hclk); while (!transfer_started);
  endtask

  task automatic drain_and_check(input string name);
    producer_run = 1'b0;
    do @(negedge hclk); while (producer_busy);
    ready_rate = 1;
    repeat (40) @(negedge hclk);
    if (cmap_pending !== 1'b0 || cm_valid !== 1'b0) begin
      fail($sformatf("%s: transfer left pending after drain", name));
    end
    if (last_written != last_requested) begin
      fail($sformatf("%s: last requested %0d, last written %0d", name, last_requested,
                     last_written));
    end
    if (written_after_settle != requested_after_settle) begin
      fail($sformatf("%s: %0d requested after the reset, %0d written", name,
                     requested_after_settle, written_after_settle));
    end
  endtask

  task automatic run_trial(input int kind, input int offset, input int rate);
    string name;
    name = $sformatf("reset %0d offset %0d", kind, offset);
    trials++;
    ready_rate = rate;
    producer_run = 1'b1;
    wait_for_start();
    boundary_armed = next_seq;
    if (kind == 0 || kind == 2) begin
      repeat (offset) @(negedge clk);
      @(negedge clk);
      rst_n <= 1'b0;
    end
    if (kind == 1) begin
      repeat (offset) @(negedge hclk);
    end
    if (kind == 1 || kind == 2) begin
      @(negedge hclk);
      hresetn <= 1'b0;
    end
    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
    if (kind == 1 || kind == 2) begin
      hresetn <= 1'b1;
    end
    if (kind == 0 || kind == 2) begin
      @(negedge clk);
      rst_n <= 1'b1;
    end
    repeat (6) @(negedge hclk);
    settle_seq = next_seq + 1;
    requested_after_settle = 0;
    written_after_settle = 0;
    do @(negedge hclk); while (next_seq < settle_seq + REQUESTS_PER_TRIAL);
    drain_and_check(name);
  endtask

  initial begin
    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
    checking = 1'b1;
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (8) @(negedge hclk);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < (kind == 0 ? CORE_OFFSETS : AHB_OFFSETS); offset++) begin
        run_trial(kind, offset, offset % 2 == 0 ? 1 : 4);
      end
    end
    if (longest_write > longint'(WRITE_BOUND_CYCLES)) begin
      fail($sformatf("a code-map write took %0d clk cycles with cm_ready high", longest_write));
    end
    $display("cmap_link_tb: %0d trials, %0d requests, %0d writes, longest %0d clk, %0d errors",
             trials, requests, writes, longest_write, errors);
    if (errors != 0) begin
      $error("cmap_link_tb FAILED");
    end else begin
      $display("cmap_link_tb PASSED");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000 * 1ps);
    $error("cmap_link_tb timed out");
    $finish;
  end

endmodule
