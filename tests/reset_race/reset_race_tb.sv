`timescale 1ns / 1ps

module reset_race_tb;

  localparam int MAX_ACTIONS = 256;
  localparam int RE_COUNT = 12;
  localparam int MAX_PRINTED = 12;
  localparam int RESET_HCLK = 16;
  localparam real HCLK_NS = 2.5;
  localparam logic [31:0] MAGIC = 32'h47455241;

  localparam logic [3:0] CH_RE = 4'h1;
  localparam logic [3:0] CH_MX = 4'h2;
  localparam logic [3:0] CH_AHB = 4'h3;
  localparam logic [3:0] KIND_BEAT = 4'h0;
  localparam logic [3:0] KIND_WRITE = 4'h1;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DESC = 12'h040;
  localparam logic [11:0] DESC_PUSH = 12'h080;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic re_valid = 1'b0;
  logic re_ready;
  logic [95:0] re_data = '0;
  logic re_first = 1'b0;
  logic re_last = 1'b0;
  logic [7:0] re_tag = '0;

  logic mx_valid = 1'b0;
  logic mx_ready;
  logic [95:0] mx_data = '0;
  logic [7:0] mx_prb = '0;
  logic mx_last = 1'b0;

  logic first_taken = 1'b0;
  logic matrix_sent = 1'b0;

  logic rpt_valid;
  logic [7:0] rpt_tag;
  logic rpt_format;
  logic rpt_whitened;
  logic rpt_crc_ok;
  logic [5:0] rpt_length;
  logic [7:0] rpt_metric;
  logic [52:0] rpt_payload;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  geranium_pucch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_data     (re_data),
    .re_first    (re_first),
    .re_last     (re_last),
    .re_tag      (re_tag),
    .mx_valid    (mx_valid),
    .mx_ready    (mx_ready),
    .mx_data     (mx_data),
    .mx_prb      (mx_prb),
    .mx_last     (mx_last),
    .rpt_valid   (rpt_valid),
    .rpt_tag     (rpt_tag),
    .rpt_format  (rpt_format),
    .rpt_whitened(rpt_whitened),
    .rpt_crc_ok  (rpt_crc_ok),
    .rpt_length  (rpt_length),
    .rpt_metric  (rpt_metric),
    .rpt_payload (rpt_payload),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (3'd0),
    .hprot       (4'b0011),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  real period_ns = 1.25;
  int phases = 8;
  int edges = 4;
  int steps = 5;
  bit loaded = 1'b0;
  real clk_stretch_ns = 0.0;
  real clk_rise_ns = 0.0;
  longint clk_cycles = 0;
  int errors = 0;
  int printed = 0;

  // occasion from tests/cases/reset_race
  logic [159:0] actions [MAX_ACTIONS];
  logic [127:0] reports [4];
  logic [31:0] desc_words [2][13];
  logic [95:0] re_words [2][RE_COUNT];
  logic [103:0] mx_beats [2];
  logic [127:0] expected;
  int latency;

  // trial state
  string trial_name;
  bit taken = 1'b0;
  bit abandon = 1'b0;
  bit report_due = 1'b0;
  bit report_seen = 1'b0;
  longint last_re_cycle;
  logic [7:0] trial_tag;
  bit hold_ready_check = 1'b0;

  // clocks

  // clk's low phase is stretched once by clk_stretch_ns, which moves its phase against hclk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clk_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
      if (clk_stretch_ns > 0.0) begin
        #(clk_stretch_ns);
        clk_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    forever begin
      #(HCLK_NS / 2.0) hclk = 1'b1;
      #(HCLK_NS / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    clk_rise_ns = $realtime;
  end

  task automatic fail(input string message);
    errors++;
    if (printed < MAX_PRINTED) $display("BENCH FAIL [%0t] %s: %s", $time, trial_name, message);
    printed++;
  endtask

  // case files

  task automatic load_case();
    int pushes;
    int occasion;
    int index;
    int beats;
    foreach (actions[i]) actions[i] = '0;
    $readmemh("tests/cases/reset_race/actions.hex", actions);
    $readmemh("tests/cases/reset_race/reports.hex", reports);
    if (actions[0][31:0] !== MAGIC || reports[0][31:0] !== MAGIC || reports[0][63:32] !== 2) begin
      $display("BENCH FAIL no occasion in tests/cases/reset_race");
      $finish;
    end
    pushes = 0;
    occasion = -1;
    index = 0;
    beats = 0;
    for (int i = 1; i < MAX_ACTIONS; i++) begin
      logic [159:0] action;
      action = actions[i];
      if ($isunknown(action) || action[159:152] == 8'hff) break;
      if (action[159:156] == CH_AHB && action[155:152] == KIND_WRITE) begin
        if (action[139:128] >= DESC && action[139:128] < DESC + 52 && pushes < 2)
          desc_words[pushes][(action[139:128] - DESC) / 4] = action[31:0];
        if (action[139:128] == DESC_PUSH) pushes++;
      end
      if (action[159:156] == CH_MX && action[155:152] == KIND_BEAT && beats < 2) begin
        mx_beats[beats] = action[103:0];
        beats++;
      end
      if (action[159:156] == CH_RE && action[155:152] == KIND_BEAT) begin
        if (action[140]) begin
          occasion++;
          index = 0;
        end
        if (occasion >= 0 && occasion < 2 && index < RE_COUNT) re_words[occasion][index] = action[95:0];
        index++;
      end
    end
    if (pushes != 2 || occasion != 1 || index != RE_COUNT || beats != 2) begin
      $display("BENCH FAIL tests/cases/reset_race is not two occasions of %0d REs", RE_COUNT);
      $finish;
    end
    expected = reports[2];
    latency = expected[99:88];
  endtask

  // AHB master

  // Drives and samples on the falling edge of hclk, and returns on the one before the rising
  // edge that ends the data phase.
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    while (hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waits = 0;
    error = 1'b0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) error = 1'b1;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB transfer at 0x%03h stuck in wait states", address));
        break;
      end
      @(negedge hclk);
    end
    if (hresp === 1'b1) error = 1'b1;
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(address, 1'b1, data, unused, error);
    if (error) fail($sformatf("write to 0x%03h answered ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic poll_status(input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] status;
    for (int polls = 0; polls < 100; polls++) begin
      ahb_read(STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS 0x%08h after 100 reads, expected 0x%08h under mask 0x%08h", status, value, mask));
  endtask

  // Writes the descriptor and pushes it. The push completes at the next rising edge of hclk,
  // which the task returns on.
  task automatic push_descriptor(input int occasion, input logic [7:0] tag);
    logic [31:0] unused;
    bit error;
    for (int word = 0; word < 13; word++)
      ahb_write(DESC + 12'(4 * word), word == 0 ? {desc_words[occasion][0][31:8], tag} : desc_words[occasion][word]);
    ahb_transfer(DESC_PUSH, 1'b1, 32'h0, unused, error);
    if (error) fail("DESC_PUSH answered ERROR");
    @(posedge hclk);
  endtask

  task automatic reset_pulse(input bit ahb, input bit core);
    @(negedge hclk);
    if (ahb) hresetn = 1'b0;
    @(negedge clk);
    if (core) rst_n = 1'b0;
    repeat (RESET_HCLK) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    poll_status(32'h0000_0008, 32'hffff_000f);
  endtask

  // RE stream, driven and sampled on the falling edge of clk

  task automatic offer_first(input int occasion, input logic [7:0] tag);
    @(negedge clk);
    re_valid = 1'b1;
    re_data = re_words[occasion][0];
    re_first = 1'b1;
    re_last = 1'b0;
    re_tag = tag;
  endtask

  task automatic wait_first();
    while (re_ready !== 1'b1) begin
      if (abandon) return;
      @(negedge clk);
    end
    taken = 1'b1;
    @(negedge clk);
    re_valid = 1'b0;
    re_first = 1'b0;
  endtask

  task automatic send_rest(input int occasion);
    for (int index = 1; index < RE_COUNT; index++) begin
      repeat (4) @(negedge clk);
      re_valid = 1'b1;
      re_data = re_words[occasion][index];
      re_last = index == RE_COUNT - 1;
      while (re_ready !== 1'b1) @(negedge clk);
      if (index == RE_COUNT - 1) begin
        last_re_cycle = clk_cycles;
        report_due = 1'b1;
      end
      @(negedge clk);
      re_valid = 1'b0;
      re_last = 1'b0;
    end
  endtask

  // reports

  always @(negedge clk) begin
    if (rst_n && rpt_valid === 1'b1) begin
      if (!report_due) begin
        fail($sformatf("report with tag %0d that no occasion is due to give", rpt_tag));
      end else begin
        report_due = 1'b0;
        report_seen = 1'b1;
        if (clk_cycles - last_re_cycle != latency)
          fail($sformatf("report latency %0d cycles, expected %0d", clk_cycles - last_re_cycle, latency));
        if (rpt_tag !== trial_tag) fail($sformatf("report tag %0d, expected %0d", rpt_tag, trial_tag));
        if ({rpt_format, rpt_whitened, rpt_crc_ok} !== expected[74:72] || rpt_length !== expected[69:64] ||
            rpt_metric !== expected[63:56] || rpt_payload !== expected[52:0])
          fail($sformatf("report format %b whitened %b crc_ok %b A %0d metric %0d payload 0x%h, expected %b %b %b %0d %0d 0x%h",
                         rpt_format, rpt_whitened, rpt_crc_ok, rpt_length, rpt_metric, rpt_payload, expected[74],
                         expected[73], expected[72], expected[69:64], expected[63:56], expected[52:0]));
      end
    end
  end

  // a lost descriptor leaves the first RE waiting with re_ready low until the next push
  always @(negedge clk) begin
    if (hold_ready_check && re_ready === 1'b1) begin
      fail("first RE accepted after hresetn had emptied the queue, with no new push");
      hold_ready_check = 1'b0;
    end
  end

  // One occasion whose push is followed by hresetn. A trial that fails resets the block to go on.
  task automatic trial(input real phase_ns, input int edges, input real delay_ns, input logic [7:0] tag,
                       output bit requeued);
    logic [31:0] status;
    real rise;
    real push_phase_ns;
    longint deadline;
    bit broken;
    requeued = 1'b0;
    taken = 1'b0;
    abandon = 1'b0;
    report_seen = 1'b0;
    broken = 1'b0;
    trial_tag = tag;

    // clk phase against hclk, set on a rising edge of hclk
    @(posedge hclk);
    rise = clk_rise_ns + period_ns;
    while (rise < $realtime) rise += period_ns;
    clk_stretch_ns = phase_ns - (rise - $realtime);
    while (clk_stretch_ns < 0.0) clk_stretch_ns += period_ns;
    if (clk_stretch_ns < 0.001) clk_stretch_ns = 0.0;
    @(negedge hclk);

    ahb_read(ID, status);
    offer_first(1, tag);
    fork
      wait_first();
    join_none
    push_descriptor(1, tag);
    push_phase_ns = clk_rise_ns + period_ns - $realtime;
    while (push_phase_ns < 0.0) push_phase_ns += period_ns;
    trial_name = {trial_name, $sformatf(" (clk rises %0.3f ns after the push)", push_phase_ns)};
    #(edges * HCLK_NS + delay_ns);
    hresetn = 1'b0;
    #(RESET_HCLK * HCLK_NS);
    hresetn = 1'b1;

    // a first RE still waiting lost its descriptor with the queue, so it is pushed again
    if (!taken) begin
      hold_ready_check = 1'b1;
      repeat (10) @(negedge hclk);
      ahb_read(STATUS, status);
      if (status[1:0] !== 2'd0) fail($sformatf("STATUS 0x%08h after hresetn, expected an empty queue", status));
      hold_ready_check = 1'b0;
      if (!taken) begin
        requeued = 1'b1;
        push_descriptor(1, tag);
      end
    end
    deadline = clk_cycles + 200;
    while (!taken && clk_cycles < deadline) @(negedge clk);
    if (!taken) begin
      fail("first RE not accepted after the descriptor was pushed again");
      abandon = 1'b1;
      broken = 1'b1;
    end else begin
      send_rest(1);
      deadline = last_re_cycle + latency + 100;
      while (!report_seen && clk_cycles < deadline) @(negedge clk);
      if (!report_seen) begin
        fail(requeued ? "first RE accepted after the second push, no report" : "first RE accepted, no report");
        report_due = 1'b0;
        broken = 1'b1;
      end
    end

    repeat (8) @(negedge hclk);
    ahb_read(STATUS, status);
    if (status[5] !== 1'b0) fail($sformatf("STATUS 0x%08h, REs dropped as strays (STATUS[5])", status));
    if (status[1:0] !== 2'd0) fail($sformatf("STATUS 0x%08h, descriptors left in the queue", status));
    if (broken || status[5] !== 1'b0 || status[1:0] !== 2'd0) begin
      @(negedge clk);
      re_valid = 1'b0;
      re_first = 1'b0;
      re_last = 1'b0;
      reset_pulse(1'b1, 1'b1);
    end
  endtask

  // run control

  initial begin
    int trials;
    int failed;
    int requeued_count;
    logic [31:0] status;

    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("edges=%d", edges));
    load_case();
    loaded = 1'b1;

    // reset, then the occasion with its matrices and no reset
    trial_name = "first occasion";
    reset_pulse(1'b1, 1'b1);
    repeat (4) @(negedge clk);
    ahb_read(ID, status);
    if (status !== 32'h47505543) fail($sformatf("ID 0x%08h", status));
    trial_tag = desc_words[0][0][7:0];
    offer_first(0, trial_tag);
    // join_none and flags, because a plain join does not build with split functions
    first_taken = 1'b0;
    matrix_sent = 1'b0;
    fork
      begin
        wait_first();
        first_taken = 1'b1;
      end
      begin
        for (int beat = 0; beat < 2; beat++) begin
          @(negedge clk);
          mx_valid = 1'b1;
          mx_data = mx_beats[beat][95:0];
          mx_prb = mx_beats[beat][103:96];
          mx_last = beat == 1;
          while (mx_ready !== 1'b1) @(negedge clk);
          @(negedge clk);
          mx_valid = 1'b0;
        end
        matrix_sent = 1'b1;
      end
    join_none
    push_descriptor(0, trial_tag);
    wait (first_taken && matrix_sent);
    send_rest(0);
    repeat (latency + 20) @(negedge clk);
    if (!report_seen) fail("no report");

    trials = 0;
    failed = 0;
    requeued_count = 0;
    for (int phase = 0; phase < phases; phase++) begin
      for (int edge_index = 0; edge_index < edges; edge_index++) begin
        for (int step = 0; step < steps; step++) begin
          real phase_ns;
          real delay_ns;
          int errors_before;
          bit requeued;
          phase_ns = 0.05 + period_ns * phase / phases;
          delay_ns = 0.05 + 1.2 * step / (steps - 1);
          trial_name = $sformatf("clk %0.2f ns, phase %0.3f ns, hresetn %0d hclk + %0.2f ns after the push", period_ns,
                                 phase_ns, edge_index, delay_ns);
          errors_before = errors;
          trial(phase_ns, edge_index, delay_ns, 8'(8'd100 + trials), requeued);
          trials++;
          if (errors != errors_before) failed++;
          if (requeued) requeued_count++;
        end
      end
    end

    if (printed > MAX_PRINTED) $display("BENCH FAIL %0d more failure lines not printed", printed - MAX_PRINTED);
    $display("clk %0.2f ns: %0d trials, %0d with the descriptor lost and pushed again, %0d failed", period_ns,
             trials, requeued_count, failed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s) in %0d of %0d trials", errors, failed, trials);
    $finish;
  end

  // watchdog

  initial begin
    wait (loaded);
    #(phases * edges * steps * 4.0 * (latency + 200) * period_ns + 20000.0);
    $display("BENCH FAIL watchdog at %0t: %s", $time, trial_name);
    $finish;
  end

endmodule
