`timescale 1ps / 1ps

module desc_fifo_tb;

  localparam int CLK_HALF_PS = 625;
  localparam int HCLK_HALF_PS = 1253;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int CORE_OFFSETS = 48;
  localparam int AHB_OFFSETS = 24;
  localparam int DESCRIPTORS_PER_TRIAL = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  logic [31:0] write_data = '0;
  logic desc_write = 1'b0;
  logic [3:0] desc_word = '0;
  logic desc_push = 1'b0;
  logic [1:0] desc_count;
  logic [15:0] desc_maps;
  logic [415:0] desc_slot;
  logic [1:0] dq_count;
  logic dq_open;
  logic [415:0] dq_entry0;
  logic [415:0] dq_entry1;
  logic dq_pop;
  logic pop_enable = 1'b0;

  int errors = 0;
  bit checking = 1'b0;
  int pops = 0;
  int pushes = 0;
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

  desc_fifo u_dut (
    .hclk       (hclk),
    .hrst       (hrst),
    .rst_n      (rst_n),
    .write_data (write_data),
    .desc_write (desc_write),
    .desc_word  (desc_word),
    .desc_push  (desc_push),
    .desc_count (desc_count),
    .desc_maps  (desc_maps),
    .desc_slot  (desc_slot),
    .clk        (clk),
    .rst        (rst),
    .hresetn    (hresetn),
    .dq_count   (dq_count),
    .dq_open    (dq_open),
    .dq_entry0  (dq_entry0),
    .dq_entry1  (dq_entry1),
    .dq_pop     (dq_pop)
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

  // descriptor contents
  function automatic logic [31:0] pattern(input int seq, input int word);
    logic [31:0] value;
    value = 32'(seq) * 32'h9e3779b1 ^ 32'(word) * 32'h85ebca6b ^ 32'h5a5a0f0f;
    if (word == 0) begin
      value = {4'(seq), 28'(seq)};
    end
    return value;
  endfunction

  function automatic bit well_formed(input logic [415:0] entry);
    int seq;
    seq = int'(entry[27:0]);
    for (int word = 0; word < 13; word++) begin
      if (entry[32 * word +: 32] !== pattern(seq, word)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // producer on hclk
  int next_seq = 1;
  int last_pushed = 0;
  int core_epoch = 0;
  int settle_seq = 1 << 30;
  int pushed_after_settle = 0;
  bit producer_run = 1'b0;
  bit producer_busy = 1'b0;
  bit descriptor_started = 1'b0;

  function automatic bit ahb_down();
    return !hresetn || hrst;
  endfunction

  task automatic write_descriptor();
    int epoch;
    bit restart;
    producer_busy = 1'b1;
    do begin
      epoch = core_epoch;
      for (int word = 0; word < 13; word++) begin
        while (desc_count[1] && !ahb_down()) begin
          @(negedge hclk);
        end
        if (ahb_down()) begin
          desc_write <= 1'b0;
          producer_busy = 1'b0;
          return;
        end
        if (word == 0) begin
          descriptor_started = 1'b1;
        end
        desc_write <= 1'b1;
        desc_word <= 4'(word);
        write_data <= pattern(next_seq, word);
        @(negedge hclk);
        desc_write <= 1'b0;
      end
      restart = epoch != core_epoch;
    end while (restart);
    if (ahb_down()) begin
      producer_busy = 1'b0;
      return;
    end
    desc_push <= 1'b1;
    @(negedge hclk);
    desc_push <= 1'b0;
    pushes++;
    last_pushed = next_seq;
    if (next_seq >= settle_seq) begin
      pushed_after_settle++;
    end
    next_seq++;
    repeat ($urandom % 3) @(negedge hclk);
    producer_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge hclk);
      if (producer_run && !ahb_down()) begin
        write_descriptor();
      end
    end
  end

  // consumer on clk
  int pop_rate = 2;
  int last_popped = 0;
  int boundary_armed = 0;
  int boundary = 0;
  int popped_after_settle = 0;

  assign dq_pop = pop_enable && dq_open && dq_count != 2'd0;

  always @(posedge clk) begin
    pop_enable <= ($urandom % pop_rate) == 0;
  end

  logic [1:0] previous_count = '0;
  logic [415:0] previous_entry0;
  logic [415:0] previous_entry1;
  logic previous_pop = 1'b0;
  logic previous_clear = 1'b1;

  always @(posedge clk) begin
    int seq;
    logic clear;
    clear = u_dut.read_clear;
    if (clear) begin
      boundary = boundary_armed;
    end
    if (checking && !clear) begin
      if (dq_count > 2'd2) begin
        fail($sformatf("dq_count is %0d", dq_count));
      end
      if (!previous_clear) begin
        if (previous_pop) begin
          if (previous_count >= 2'd2 && dq_count >= 2'd1 && dq_entry0 !== previous_entry1) begin
            fail("entry 1 changed while it moved to entry 0");
          end
          if (dq_count + 2'd1 < previous_count) begin
            fail("dq_count fell by more than one pop");
          end
        end else begin
          if (previous_count >= 2'd1 && dq_count >= 2'd1 && dq_entry0 !== previous_entry0) begin
            fail("entry 0 changed while counted");
          end
          if (previous_count >= 2'd2 && dq_count >= 2'd2 && dq_entry1 !== previous_entry1) begin
            fail("entry 1 changed while counted");
          end
          if (dq_count < previous_count) begin
            fail("dq_count fell without a pop");
          end
        end
      end
      if (dq_pop) begin
        seq = int'(dq_entry0[27:0]);
        pops++;
        if (!well_formed(dq_entry0)) begin
          fail($sformatf("popped descriptor is torn (word 0 0x%08h)", dq_entry0[31:0]));
        end else if (seq <= last_popped) begin
          fail($sformatf("popped %0d after %0d", seq, last_popped));
        end else if (seq < boundary) begin
          fail($sformatf("descriptor %0d survived a reset (boundary %0d)", seq, boundary));
        end else if (seq > last_pushed) begin
          fail($sformatf("descriptor %0d popped before its push", seq));
        end
        last_popped = seq;
        if (seq >= settle_seq) begin
          popped_after_settle++;
        end
      end
    end
    previous_count <= dq_count;
    previous_entry0 <= dq_entry0;
    previous_entry1 <= dq_entry1;
    previous_pop <= dq_pop;
    previous_clear <= clear;
  end

  // busy view on hclk: every queued descriptor's map is marked
  always @(posedge hclk) begin
    if (checking && !u_dut.write_clear && desc_count != 2'd0) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (desc_count == 2'd2 || slot == int'(!u_dut.write_binary[0])) begin
          if (!desc_maps[u_dut.storage[slot][0][31:28]]) begin
            fail($sformatf("queued map %0d not marked", u_dut.storage[slot][0][31:28]));
          end
        end
      end
    end
  end

  // trial sequence
  task automatic wait_for_start();
    descriptor_started = 1'b0;
    do @(negedge hclk); while (!descriptor_started);
  endtask

  task automatic drain_and_check(input string name);
    producer_run = 1'b0;
    do @(negedge hclk); while (producer_busy);
    pop_rate = 1;
    repeat (40) @(negedge hclk);
    if (dq_count !== 2'd0 || desc_count !== 2'd0) begin
      fail($sformatf("%s: queue not empty after drain (hclk %0d, clk %0d)", name, desc_count,
                     dq_count));
    end
    if (last_popped != last_pushed) begin
      fail($sformatf("%s: last pushed %0d, last popped %0d", name, last_pushed, last_popped));
    end
    if (popped_after_settle != pushed_after_settle) begin
      fail($sformatf("%s: %0d pushed after the reset, %0d popped", name, pushed_after_settle,
                     popped_after_settle));
    end
  endtask

  task automatic run_trial(input int kind, input int offset, input int rate);
    string name;
    name = $sformatf("reset %0d offset %0d", kind, offset);
    trials++;
    pop_rate = rate;
    producer_run = 1'b1;
    wait_for_start();
    boundary_armed = next_seq;
    if (kind == 0 || kind == 2) begin
      repeat (offset) @(negedge clk);
      @(negedge clk);
      rst_n <= 1'b0;
      core_epoch++;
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
    pushed_after_settle = 0;
    popped_after_settle = 0;
    do @(negedge hclk); while (next_seq < settle_seq + DESCRIPTORS_PER_TRIAL);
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
        run_trial(kind, offset, offset % 2 == 0 ? 2 : 6);
      end
    end
    $display("desc_fifo_tb: %0d trials, %0d pushes, %0d pops, %0d errors", trials, pushes, pops,
             errors);
    if (errors != 0) begin
      $error("desc_fifo_tb FAILED");
    end else begin
      $display("desc_fifo_tb PASSED");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000 * 1ps);
    $error("desc_fifo_tb timed out");
    $finish;
  end

endmodule
