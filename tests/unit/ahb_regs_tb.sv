`timescale 1ps / 1ps

module ahb_regs_tb;

  localparam int CLK_HALF_PS = 625;
  localparam int HCLK_HALF_PS = 1253;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam logic [31:0] ID_VALUE = 32'h47505543;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DESC = 12'h040;
  localparam logic [11:0] PUSH = 12'h080;
  localparam logic [11:0] CMAP = 12'h100;
  localparam logic [11:0] CMAP_WRITE = 12'h120;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic core_idle;
  logic [15:0] map_inuse;
  logic re_error;

  logic [31:0] write_data;
  logic desc_write;
  logic [3:0] desc_word;
  logic desc_push;
  logic [1:0] desc_count;
  logic [15:0] desc_maps;
  logic [415:0] desc_slot;
  logic [63:0] desc_next;
  logic stage_write;
  logic [2:0] stage_index;
  logic cmap_request;
  logic cmap_pending;
  logic [255:0] stage_data;

  logic [1:0] dq_count;
  logic dq_open;
  logic [415:0] dq_entry0;
  logic [415:0] dq_entry1;
  logic dq_pop;
  logic cm_valid;
  logic cm_ready = 1'b1;
  logic [3:0] cm_map;
  logic [1:0] cm_word;
  logic [255:0] cm_data;

  int errors = 0;
  int transfers = 0;
  bit started = 1'b0;

  assign hready = hreadyout;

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

  ahb_regs u_regs (
    .hclk         (hclk),
    .hrst         (hrst),
    .hresetn      (hresetn),
    .rst_n        (rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .core_idle    (core_idle),
    .map_inuse    (map_inuse),
    .re_error     (re_error),
    .write_data   (write_data),
    .desc_write   (desc_write),
    .desc_word    (desc_word),
    .desc_push    (desc_push),
    .desc_count   (desc_count),
    .desc_maps    (desc_maps),
    .desc_slot    (desc_slot),
    .desc_next    (desc_next),
    .stage_write  (stage_write),
    .stage_index  (stage_index),
    .cmap_request (cmap_request),
    .cmap_pending (cmap_pending),
    .stage_data   (stage_data)
  );

  desc_fifo u_desc_fifo (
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
    .desc_next  (desc_next),
    .clk        (clk),
    .rst        (rst),
    .hresetn    (hresetn),
    .dq_count   (dq_count),
    .dq_open    (dq_open),
    .dq_entry0  (dq_entry0),
    .dq_entry1  (dq_entry1),
    .dq_pop     (dq_pop)
  );

  cmap_link u_cmap_link (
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
    if (errors <= 30) begin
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

  // core model on clk
  bit pop_allowed = 1'b0;
  int hold_min = 4;
  int hold_span = 40;
  logic [4:0] inuse_count [16];
  int release_wait [16];
  logic error_request = 1'b0;
  int pops = 0;
  int code_map_writes = 0;
  logic [3:0] last_cm_map;
  logic [1:0] last_cm_word;
  logic [255:0] last_cm_data;

  assign dq_pop = pop_allowed && dq_open && dq_count != 2'd0;

  always @(posedge clk) begin
    logic [15:0] flags;
    if (rst) begin
      for (int map = 0; map < 16; map++) begin
        inuse_count[map] <= '0;
        release_wait[map] <= 0;
      end
      map_inuse <= '0;
      core_idle <= 1'b1;
      re_error <= 1'b0;
    end else begin
      for (int map = 0; map < 16; map++) begin
        logic [4:0] count;
        count = inuse_count[map];
        if (dq_pop && dq_entry0[31:28] == 4'(map)) begin
          count = count + 5'd1;
          pops++;
        end
        if (count != 0 && release_wait[map] == 0) begin
          release_wait[map] <= hold_min + int'($urandom % hold_span);
        end else if (count != 0 && release_wait[map] == 1) begin
          count = count - 5'd1;
          release_wait[map] <= 0;
        end else if (release_wait[map] > 1) begin
          release_wait[map] <= release_wait[map] - 1;
        end
        inuse_count[map] <= count;
        flags[map] = count != 0;
      end
      map_inuse <= flags;
      core_idle <= flags == '0;
      re_error <= re_error || error_request;
    end
    if (started && !rst && cm_valid && cm_ready) begin
      code_map_writes++;
      last_cm_map = cm_map;
      last_cm_word = cm_word;
      last_cm_data = cm_data;
    end
  end

  // protocol monitor
  logic sample_ready;
  logic sample_response;
  logic [31:0] sample_data;
  logic previous_first_error = 1'b0;
  logic previous_hresetn = 1'b1;

  always @(posedge hclk) begin
    sample_ready = hreadyout;
    sample_response = hresp;
    sample_data = hrdata;
    if (hresetn && !$isunknown(u_regs.active)) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp unknown");
      end
      if (previous_first_error && !(hreadyout && hresp)) begin
        fail("ERROR response not two cycles long");
      end
      if (u_regs.active && hreadyout && hrst) begin
        fail("data phase ended while hrst was high");
      end
    end
    if (!hresetn && !previous_hresetn && hreadyout !== 1'b1) begin
      fail("hreadyout low during hresetn");
    end
    previous_first_error <= hresp && !hreadyout;
    previous_hresetn <= hresetn;
  end

  // busy flags must never drop while a map is queued or in use
  int owned [16];
  bit ownership_checked = 1'b0;

  always @(posedge hclk) begin
    if (ownership_checked && !hrst && !u_regs.core_in_reset) begin
      for (int map = 0; map < 16; map++) begin
        if (owned[map] > 0 && !u_regs.busy_next[map]) begin
          fail($sformatf("map %0d read free while owned", map));
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (desc_push && !hrst) begin
      owned[desc_slot[31:28]]++;
    end
  end

  always @(posedge clk) begin
    for (int map = 0; map < 16; map++) begin
      if (!rst && inuse_count[map] != 0 && release_wait[map] == 1 && owned[map] > 0) begin
        owned[map]--;
      end
    end
  end

  // AHB master, pipelined, driven on the falling edge
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    int          waits;
  } transfer_t;

  transfer_t queue [64];
  int queue_length = 0;

  task automatic add(input logic [11:0] address, input logic write, input logic [31:0] data,
                     input logic [2:0] size = 3'd2);
    queue[queue_length].address = address;
    queue[queue_length].write = write;
    queue[queue_length].size = size;
    queue[queue_length].data = data;
    queue[queue_length].read_data = '0;
    queue[queue_length].error = 1'b0;
    queue[queue_length].waits = 0;
    queue_length++;
  endtask

  task automatic present(input int index);
    if (index < queue_length) begin
      hsel <= 1'b1;
      htrans <= 2'b10;
      haddr <= queue[index].address;
      hwrite <= queue[index].write;
      hsize <= queue[index].size;
    end else begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
    end
  endtask

  task automatic run_queue(input bit allow_waits = 1'b0, input bit presented = 1'b0);
    int next;
    int data_phase;
    int completed;
    bit first_error;
    next = 0;
    data_phase = -1;
    completed = 0;
    first_error = 1'b0;
    if (!presented) begin
      @(negedge hclk);
      present(next);
    end
    while (completed < queue_length) begin
      @(negedge hclk);
      if (sample_ready) begin
        if (data_phase >= 0) begin
          queue[data_phase].read_data = sample_data;
          queue[data_phase].error = sample_response;
          if (sample_response && !first_error) begin
            fail($sformatf("ERROR at 0x%03h without its first cycle", queue[data_phase].address));
          end
          completed++;
          transfers++;
        end
        first_error = 1'b0;
        data_phase = -1;
        if (next < queue_length) begin
          data_phase = next;
          hwdata <= queue[next].write ? queue[next].data : 32'hdeadbeef;
          next++;
        end
        present(next);
      end else if (sample_response) begin
        first_error = 1'b1;
      end else if (data_phase >= 0) begin
        queue[data_phase].waits++;
        // a CMAP_WRITE takes exactly one wait state
        if (!allow_waits && !(queue[data_phase].address == 12'h120 && queue[data_phase].waits == 1)) begin
          fail($sformatf("wait state at 0x%03h", queue[data_phase].address));
        end
        if (queue[data_phase].waits > 64) begin
          fail("transfer stuck");
          break;
        end
      end
    end
  endtask

  task automatic expect_result(input int index, input bit error, input logic [31:0] data = '0,
                               input logic [31:0] mask = '0);
    if (queue[index].error != error) begin
      fail($sformatf("0x%03h %s size %0d: %s, expected %s", queue[index].address,
                     queue[index].write ? "write" : "read", queue[index].size,
                     queue[index].error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
    end else if (!error && !queue[index].write && (queue[index].read_data & mask) !== (data & mask)) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                     queue[index].address, queue[index].read_data, data, mask));
    end
  endtask

  task automatic single(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    queue_length = 0;
    add(address, write, data);
    run_queue();
    read_data = queue[0].read_data;
    error = queue[0].error;
  endtask

  function automatic logic [31:0] descriptor_word(input int seq, input int word, input int map);
    logic [31:0] value;
    value = 32'(seq) * 32'h7feb352d ^ 32'(word) * 32'h846ca68b;
    // words 0 and 1 stay inside the ranges that a push checks
    if (word == 0) begin
      value = {4'(map), 4'd0, 8'(seq % 200), 4'(seq >> 8), 3'(1 + seq % 4), 1'b0, 8'(seq)};
    end
    if (word == 1) begin
      value = {value[31:24], 2'd0, 2'(seq % 3), 4'(5 + seq % 5), 2'd0, 6'(12 + seq % 42), value[7:4], 4'(1 + seq % 2)};
    end
    return value;
  endfunction

  task automatic write_descriptor(input int seq, input int map, input bit push);
    queue_length = 0;
    for (int word = 0; word < 13; word++) begin
      add(DESC + 12'(4 * word), 1'b1, descriptor_word(seq, word, map));
    end
    if (push) begin
      add(PUSH, 1'b1, '0);
    end
    run_queue();
    for (int index = 0; index < queue_length; index++) begin
      expect_result(index, 1'b0);
    end
  endtask

  function automatic logic [31:0] stage_word(input int seq, input int index);
    return 32'(seq) * 32'h9e3779b9 + 32'(index) * 32'h01000193;
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      single(STATUS, 1'b0, '0, data, error);
      tries++;
    end while ((data & mask) !== value && tries < 200);
    if ((data & mask) !== value) begin
      fail($sformatf("STATUS never showed %s (0x%08h)", what, data));
    end
  endtask

  // first transfer after hresetn, presented a number of cycles after the rise
  task automatic first_transfer(input int delay, input logic [11:0] address, input logic write,
                                input logic [31:0] data, input bit error, input int max_waits);
    queue_length = 0;
    add(address, write, data);
    @(negedge hclk);
    hresetn <= 1'b1;
    if (delay == 0) begin
      present(0);
    end else begin
      repeat (delay - 1) @(negedge hclk);
    end
    run_queue(1'b1, delay == 0);
    expect_result(0, error, data, '1);
    if (queue[0].waits > max_waits) begin
      fail($sformatf("first transfer took %0d wait states", queue[0].waits));
    end
    $display("first transfer 0x%03h after %0d idle cycles: %0d wait states, %s", address, delay,
             queue[0].waits, queue[0].error ? "ERROR" : "OKAY");
  endtask

  task automatic ahb_reset_only();
    @(negedge hclk);
    hresetn <= 1'b0;
    hsel <= 1'b0;
    htrans <= 2'b00;
    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
  endtask

  task automatic core_reset(output bit ok);
    logic [31:0] data;
    bit error;
    ok = 1'b1;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (6) @(negedge hclk);
    single(STATUS, 1'b0, '0, data, error);
    if (!data[2]) begin
      fail("STATUS[2] low during the core reset");
    end
    single(PUSH, 1'b1, '0, data, error);
    if (!error) begin
      fail("DESC_PUSH during the core reset not refused");
    end
    single(CMAP_WRITE, 1'b1, 32'h0, data, error);
    if (!error) begin
      fail("CMAP_WRITE during the core reset not refused");
    end
    repeat (RESET_HCLK_CYCLES - 8) @(negedge hclk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    bit ok;

    for (int map = 0; map < 16; map++) begin
      owned[map] = 0;
    end

    // power-up with both resets, first transfer right after hresetn
    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
    started = 1'b1;
    rst_n <= 1'b1;
    first_transfer(0, 12'h000, 1'b0, ID_VALUE, 1'b0, 2);
    repeat (10) @(negedge hclk);

    // register map
    wait_status(32'hffff_003f, 32'h0000_0008, "idle after reset");
    queue_length = 0;
    add(12'h000, 1'b0, '0);
    add(12'h000, 1'b1, 32'h12345678);
    add(12'h000, 1'b0, '0);
    add(STATUS, 1'b1, 32'hffffffff);
    add(STATUS, 1'b0, '0);
    add(PUSH, 1'b0, '0);
    add(CMAP_WRITE, 1'b0, '0);
    for (int index = 0; index < 8; index++) begin
      add(CMAP + 12'(4 * index), 1'b1, stage_word(1, index));
    end
    for (int index = 0; index < 8; index++) begin
      add(CMAP + 12'(4 * index), 1'b0, '0);
    end
    run_queue();
    expect_result(0, 1'b0, ID_VALUE, '1);
    expect_result(1, 1'b0);
    expect_result(2, 1'b0, ID_VALUE, '1);
    expect_result(3, 1'b0);
    expect_result(4, 1'b0, 32'h0000_0008, 32'hffff_003f);
    expect_result(5, 1'b0, '0, '1);
    expect_result(6, 1'b0, '0, '1);
    for (int index = 0; index < 8; index++) begin
      expect_result(15 + index, 1'b0, stage_word(1, index), '1);
    end

    // error responses, and an ERROR write changes nothing
    queue_length = 0;
    add(CMAP, 1'b1, 32'hbad0bad0, 3'd0);
    add(CMAP, 1'b1, 32'hbad0bad0, 3'd1);
    add(CMAP, 1'b1, 32'hbad0bad0, 3'd3);
    add(12'h000, 1'b0, '0, 3'd1);
    add(12'h008, 1'b0, '0);
    add(12'h03c, 1'b1, '0);
    add(12'h074, 1'b0, '0);
    add(12'h07c, 1'b1, '0);
    add(12'h084, 1'b0, '0);
    add(12'h0fc, 1'b0, '0);
    add(12'h124, 1'b1, '0);
    add(12'h200, 1'b0, '0);
    add(12'hffc, 1'b1, '0);
    add(12'h041, 1'b0, '0);
    add(12'h102, 1'b1, '0);
    add(CMAP, 1'b0, '0);
    run_queue();
    for (int index = 0; index < 15; index++) begin
      expect_result(index, 1'b1);
    end
    expect_result(15, 1'b0, stage_word(1, 0), '1);

    // descriptors: fill the queue, read back, refuse a third
    write_descriptor(1, 5, 1'b0);
    queue_length = 0;
    for (int word = 0; word < 13; word++) begin
      add(DESC + 12'(4 * word), 1'b0, '0);
    end
    add(PUSH, 1'b1, '0);
    add(STATUS, 1'b0, '0);
    add(CMAP_WRITE, 1'b1, 32'h5);
    run_queue();
    for (int word = 0; word < 13; word++) begin
      expect_result(word, 1'b0, descriptor_word(1, word, 5), '1);
    end
    expect_result(13, 1'b0);
    expect_result(14, 1'b0, 32'h0020_0001, 32'h0020_0003);
    expect_result(15, 1'b1);
    write_descriptor(2, 6, 1'b1);
    wait_status(32'h3, 32'h2, "two descriptors queued");
    queue_length = 0;
    add(DESC, 1'b1, 32'h0);
    add(DESC + 12'h30, 1'b1, 32'h0);
    add(PUSH, 1'b1, '0);
    add(STATUS, 1'b0, '0);
    run_queue();
    expect_result(0, 1'b1);
    expect_result(1, 1'b1);
    expect_result(2, 1'b1);
    expect_result(3, 1'b0, 32'h0060_0002, 32'hffff_0003);
    repeat (4) @(negedge clk);
    if (dq_count !== 2'd2) begin
      fail($sformatf("core sees %0d descriptors, expected 2", dq_count));
    end
    for (int word = 0; word < 13; word++) begin
      if (dq_entry0[32 * word +: 32] !== descriptor_word(1, word, 5)
          || dq_entry1[32 * word +: 32] !== descriptor_word(2, word, 6)) begin
        fail($sformatf("queued descriptor word %0d differs in the core", word));
      end
    end

    // code-map write to a free map, pending until written
    cm_ready <= 1'b0;
    queue_length = 0;
    for (int index = 0; index < 8; index++) begin
      add(CMAP + 12'(4 * index), 1'b1, stage_word(7, index));
    end
    add(CMAP_WRITE, 1'b1, 32'h29);
    add(CMAP, 1'b1, 32'h0);
    add(STATUS, 1'b0, '0);
    add(CMAP_WRITE, 1'b1, 32'h29);
    add(CMAP + 12'h4, 1'b0, '0);
    run_queue();
    expect_result(8, 1'b0);
    expect_result(9, 1'b1);
    expect_result(10, 1'b0, 32'h0000_0010, 32'h0000_0010);
    expect_result(11, 1'b1);
    expect_result(12, 1'b0, stage_word(7, 1), '1);
    repeat (60) @(negedge clk);
    single(STATUS, 1'b0, '0, data, error);
    if (!data[4]) begin
      fail("STATUS[4] fell while cm_ready was low");
    end
    cm_ready <= 1'b1;
    wait_status(32'h10, 32'h0, "code-map write done");
    if (code_map_writes != 1 || last_cm_map !== 4'd9 || last_cm_word !== 2'd2) begin
      fail($sformatf("code-map write: %0d writes, map %0d word %0d", code_map_writes, last_cm_map,
                     last_cm_word));
    end
    for (int index = 0; index < 8; index++) begin
      if (last_cm_data[32 * index +: 32] !== stage_word(7, index)) begin
        fail($sformatf("code-map data word %0d differs", index));
      end
    end

    // pops hand the busy flag from the queue to the core
    hold_min = 20;
    ownership_checked = 1'b1;
    pop_allowed = 1'b1;
    wait_status(32'hffff_0003, 32'h0000_0000, "queue drained and maps free");
    for (int round = 0; round < 40; round++) begin
      int map;
      map = round % 16;
      write_descriptor(100 + round, map, 1'b1);
      queue_length = 0;
      add(CMAP_WRITE, 1'b1, 32'(map));
      add(STATUS, 1'b0, '0);
      run_queue();
      expect_result(0, 1'b1);
      expect_result(1, 1'b0, 32'h1 << (16 + map), 32'h1 << (16 + map));
      repeat ($urandom % 8) @(negedge hclk);
    end
    wait_status(32'hffff_0003, 32'h0000_0000, "maps free after the rounds");
    ownership_checked = 1'b0;
    hold_min = 4;
    if (pops != 42) begin
      fail($sformatf("%0d descriptors popped, expected 42", pops));
    end

    // a push followed at once by a code-map write of the same map
    pop_allowed = 1'b0;
    write_descriptor(200, 11, 1'b0);
    queue_length = 0;
    add(PUSH, 1'b1, '0);
    add(CMAP_WRITE, 1'b1, 32'h0b);
    add(CMAP_WRITE, 1'b1, 32'h0c);
    run_queue();
    expect_result(0, 1'b0);
    expect_result(1, 1'b1);
    expect_result(2, 1'b0);
    wait_status(32'h10, 32'h0, "second code-map write done");

    // status from the core
    error_request <= 1'b1;
    wait_status(32'h20, 32'h20, "re_error");
    error_request <= 1'b0;

    // core reset alone empties the queue and drops nothing else
    core_reset(ok);
    wait_status(32'hffff_003f, 32'h0000_0008, "core out of reset, queue empty");
    if (dq_count !== 2'd0) begin
      fail("core still sees a descriptor after its reset");
    end

    // hresetn alone while the core is busy: maps stay busy until idle
    hold_min = 400;
    hold_span = 1;
    write_descriptor(300, 3, 1'b1);
    pop_allowed = 1'b1;
    wait_status(32'h0000_0003, 32'h0, "descriptor taken by the core");
    write_descriptor(301, 4, 1'b0);
    ahb_reset_only();
    first_transfer(1, CMAP + 12'h4, 1'b0, stage_word(7, 1), 1'b0, 2);
    single(STATUS, 1'b0, '0, data, error);
    if (data[31:16] !== 16'hffff || data[3]) begin
      fail($sformatf("STATUS 0x%08h after hresetn with a busy core", data));
    end
    single(CMAP_WRITE, 1'b1, 32'h1, data, error);
    if (!error) begin
      fail("CMAP_WRITE accepted while every map reads busy");
    end
    wait_status(32'hffff_0008, 32'h0000_0008, "maps free once the core is idle");
    hold_min = 4;
    hold_span = 40;

    // first transfer after hresetn, at several distances from the rise
    for (int delay = 0; delay < 4; delay++) begin
      ahb_reset_only();
      first_transfer(delay, CMAP + 12'h8, 1'b1, 32'(delay) + 32'h5500, 1'b0, 2);
      single(CMAP + 12'h8, 1'b0, '0, data, error);
      if (data !== 32'(delay) + 32'h5500) begin
        fail($sformatf("first write lost (0x%08h)", data));
      end
    end
    ahb_reset_only();
    first_transfer(0, PUSH, 1'b1, '0, 1'b0, 2);
    wait_status(32'h3, 32'h0, "pushed descriptor taken");
    ahb_reset_only();
    first_transfer(0, CMAP_WRITE, 1'b1, 32'h2, 1'b1, 2);

    $display("ahb_regs_tb: %0d transfers, %0d pops, %0d code-map writes, %0d errors", transfers,
             pops, code_map_writes, errors);
    if (errors != 0) begin
      $error("ahb_regs_tb FAILED");
    end else begin
      $display("ahb_regs_tb PASSED");
    end
    $finish;
  end

  initial begin
    #(200_000_000 * 1ps);
    $error("ahb_regs_tb timed out");
    $finish;
  end

endmodule
