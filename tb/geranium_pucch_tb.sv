`timescale 1ns / 1ps

module geranium_pucch_tb;

  localparam int MAX_ACTIONS = 32768;
  localparam int MAX_REPORTS = 1024;
  localparam int MAX_ERRORS = 20;
  localparam int DRAIN_CYCLES = 3600;
  localparam int LATENCY_BOUND = 3500;
  localparam logic [31:0] MAGIC = 32'h47455241;

  // action channels and kinds
  localparam logic [3:0] CH_HEADER = 4'h0;
  localparam logic [3:0] CH_RE = 4'h1;
  localparam logic [3:0] CH_MX = 4'h2;
  localparam logic [3:0] CH_AHB = 4'h3;
  localparam logic [3:0] CH_END = 4'hf;

  localparam logic [3:0] KIND_BEAT = 4'h0;
  localparam logic [3:0] KIND_WRITE = 4'h1;
  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_POLL = 4'h3;
  localparam logic [3:0] KIND_TEST = 4'h4;
  localparam logic [3:0] KIND_RESET = 4'h5;
  localparam logic [3:0] KIND_AT_LEAST = 4'h6;
  localparam logic [3:0] KIND_PIPELINED = 4'h7;
  localparam logic [3:0] KIND_AT_MOST = 4'h8;
  localparam logic [3:0] KIND_IDLE = 4'hd;
  localparam logic [3:0] KIND_WAIT = 4'he;
  localparam logic [3:0] KIND_SIGNAL = 4'hf;

  // counters that wait actions can name
  localparam int CNT_RE = 16;
  localparam int CNT_RE_LAST = 17;
  localparam int CNT_MX = 18;
  localparam int CNT_REPORTS = 19;
  localparam int CNT_CLK = 20;
  localparam int CNT_HCLK = 21;
  localparam int CNT_AHB = 22;
  localparam int CNT_RE_COUNTED = 23;
  localparam int CNT_TOTAL = 24;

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
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  assign hready = hreadyout;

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
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  string test_name;
  real period_ns = 1.25;
  real hclk_half_ns = 1.25;
  int hclk_phase_ps = 370;
  int hclk_drift_every = 4;

  logic [159:0] actions [MAX_ACTIONS];
  logic [127:0] reports [MAX_REPORTS];
  int action_count;
  int report_count;
  longint watchdog_cycles;

  int errors = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  bit re_done = 1'b0;
  bit mx_done = 1'b0;
  bit ahb_done = 1'b0;
  longint counters [CNT_TOTAL];
  bit condition = 1'b1;
  bit ahb_reset_seen = 1'b1;
  bit core_reset_request = 1'b1;
  longint clk_cycles = 0;
  longint hclk_cycles = 0;
  longint last_re_cycles [$];
  int last_re_occasions [$];
  longint first_re_cycle = -1;
  longint last_re_cycle = -1;
  longint previous_re_cycle = -1;
  longint re_transfers = 0;
  int reports_seen = 0;
  int max_latency = 0;
  logic [77:0] held_report;
  bit held_valid = 1'b0;
  int core_reset_age = 0;
  int core_release_age = 100;
  int wait_state_faults = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t] %s", $time, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (wait_state_faults > 0) begin
      errors++;
      $display("BENCH FAIL %0d AHB transfer(s) with wait states outside the first transfer after hresetn",
               wait_state_faults);
    end
    $display("FIGURE report_latency_cycles %0d", max_latency);
    if (test_name == "workload") report_ingress_figure();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s) in run %s", errors, test_name);
    $finish;
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // hclk is a nominal 2.5 ns clock that starts with a phase offset and
  // loses 1 ps every few cycles, so its edges walk across the whole clk period.
  initial begin
    longint cycle;
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    cycle = 0;
    #(hclk_phase_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #(hclk_half_ns);
      hclk = 1'b0;
      cycle++;
      if (hclk_drift_every > 0 && cycle % hclk_drift_every == 0) #(hclk_half_ns + 0.001);
      else #(hclk_half_ns);
    end
  end

  always @(posedge clk) clk_cycles <= clk_cycles + 1;
  always @(posedge hclk) hclk_cycles <= hclk_cycles + 1;

  // case files

  function automatic logic [3:0] channel_of(input logic [159:0] action);
    return action[159:156];
  endfunction

  function automatic logic [3:0] kind_of(input logic [159:0] action);
    return action[155:152];
  endfunction

  function automatic logic [23:0] arg_of(input logic [159:0] action);
    return action[151:128];
  endfunction

  task automatic load_case();
    string path;
    path = {"tests/cases/", test_name, "/actions.hex"};
    foreach (actions[i]) actions[i] = '0;
    foreach (reports[i]) reports[i] = '0;
    $readmemh(path, actions);
    if (channel_of(actions[0]) !== CH_HEADER || actions[0][31:0] !== MAGIC) begin
      fail({"no action file header in ", path});
      finish_run();
    end
    watchdog_cycles = actions[0][63:32];
    action_count = 0;
    for (int i = 1; i < MAX_ACTIONS; i++) begin
      if ($isunknown(actions[i]) || actions[i] == '0) begin
        fail($sformatf("action %0d is empty or unknown", i));
        finish_run();
      end
      if (actions[i][159:152] == {CH_END, 4'hf}) begin
        action_count = i;
        break;
      end
    end
    if (action_count == 0) begin
      fail({"no end record in ", path});
      finish_run();
    end
    if (action_count != actions[0][95:64]) fail($sformatf("action count %0d, header says %0d",
                                                           action_count, actions[0][95:64]));

    path = {"tests/cases/", test_name, "/reports.hex"};
    $readmemh(path, reports);
    if (reports[0][31:0] !== MAGIC) begin
      fail({"no report file header in ", path});
      finish_run();
    end
    report_count = reports[0][63:32];
    for (int i = 1; i <= report_count; i++) begin
      if ($isunknown(reports[i]) || reports[i][127:112] == 16'hffff) begin
        fail($sformatf("expected report %0d is missing", i));
        finish_run();
      end
    end
    if (reports[report_count + 1][127:112] !== 16'hffff) fail("no end record in reports.hex");
    $display("run %s: %0d actions, %0d expected reports, watchdog %0d cycles", test_name,
             action_count - 1, report_count, watchdog_cycles);
  endtask

  function automatic longint counter(input int select);
    if (select == CNT_CLK) return clk_cycles;
    if (select == CNT_HCLK) return hclk_cycles;
    return counters[select];
  endfunction

  task automatic wait_counter(input int select, input longint value, input bit on_hclk);
    while (counter(select) < value) begin
      if (on_hclk) @(negedge hclk);
      else @(negedge clk);
    end
  endtask

  // RE stream

  // every thread drives inputs and samples outputs on the falling edge of its
  // clock, so a beat offered while ready is high is taken at the next rising edge.
  task automatic re_thread();
    for (int i = 1; i < action_count; i++) begin
      logic [159:0] action;
      logic [23:0] arg;
      action = actions[i];
      arg = arg_of(action);
      if (channel_of(action) != CH_RE) continue;
      case (kind_of(action))
        KIND_BEAT: begin
          if (arg[11:0] != 0) begin
            re_valid = 1'b0;
            repeat (arg[11:0]) @(negedge clk);
          end
          re_valid = 1'b1;
          re_data = action[95:0];
          re_tag = action[103:96];
          re_first = arg[12];
          re_last = arg[13];
          while (re_ready !== 1'b1) @(negedge clk);
          re_transferred(arg[15], arg[14], action[127:112]);
          @(negedge clk);
        end
        KIND_IDLE: begin
          re_valid = 1'b0;
          repeat (action[31:0]) @(negedge clk);
        end
        KIND_WAIT: begin
          re_valid = 1'b0;
          wait_counter(arg[4:0], action[63:0], 1'b0);
        end
        KIND_SIGNAL: counters[arg[3:0]]++;
        default: fail($sformatf("unknown RE action %0d", i));
      endcase
    end
    re_valid = 1'b0;
    re_first = 1'b0;
    re_last = 1'b0;
    re_done = 1'b1;
  endtask

  // the beat is taken at the coming clk edge, in the cycle counted now
  task automatic re_transferred(input bit last, input bit counted, input int occasion);
    if (previous_re_cycle >= 0 && clk_cycles - previous_re_cycle < 5)
      fail($sformatf("RE transfers %0d cycles apart", clk_cycles - previous_re_cycle));
    previous_re_cycle = clk_cycles;
    if (first_re_cycle < 0) first_re_cycle = clk_cycles;
    last_re_cycle = clk_cycles;
    re_transfers++;
    counters[CNT_RE]++;
    if (last) counters[CNT_RE_LAST]++;
    if (last && counted) begin
      counters[CNT_RE_COUNTED]++;
      last_re_cycles.push_back(clk_cycles);
      last_re_occasions.push_back(occasion);
    end
  endtask

  // matrix stream

  task automatic mx_thread();
    for (int i = 1; i < action_count; i++) begin
      logic [159:0] action;
      logic [23:0] arg;
      action = actions[i];
      arg = arg_of(action);
      if (channel_of(action) != CH_MX) continue;
      case (kind_of(action))
        KIND_BEAT: begin
          if (arg[11:0] != 0) begin
            mx_valid = 1'b0;
            repeat (arg[11:0]) @(negedge clk);
          end
          mx_valid = 1'b1;
          mx_data = action[95:0];
          mx_prb = action[103:96];
          mx_last = arg[12];
          while (mx_ready !== 1'b1) @(negedge clk);
          counters[CNT_MX]++;
          @(negedge clk);
        end
        KIND_IDLE: begin
          mx_valid = 1'b0;
          repeat (action[31:0]) @(negedge clk);
        end
        KIND_WAIT: begin
          mx_valid = 1'b0;
          wait_counter(arg[4:0], action[63:0], 1'b0);
        end
        KIND_SIGNAL: counters[arg[3:0]]++;
        default: fail($sformatf("unknown matrix action %0d", i));
      endcase
    end
    mx_valid = 1'b0;
    mx_done = 1'b1;
  endtask

  // AHB master

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    int waits;
    bit first_error_cycle;
    bit first_after_reset;

    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    while (hready !== 1'b1) @(negedge hclk);
    first_after_reset = ahb_reset_seen;
    ahb_reset_seen = 1'b0;
    @(negedge hclk);

    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waits = 0;
    first_error_cycle = 1'b0;
    error = 1'b0;
    forever begin
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("AHB hreadyout/hresp unknown at 0x%03h", address));
        error = 1'b1;
        break;
      end
      if (first_error_cycle) begin
        if (!(hreadyout && hresp)) fail($sformatf("AHB ERROR at 0x%03h not two cycles long", address));
        error = 1'b1;
        break;
      end
      if (hresp) begin
        if (hreadyout) begin
          fail($sformatf("AHB ERROR at 0x%03h without its first cycle", address));
          error = 1'b1;
          break;
        end
        first_error_cycle = 1'b1;
      end else if (hreadyout) begin
        break;
      end else begin
        waits++;
        if (waits > 256) begin
          fail($sformatf("AHB transfer at 0x%03h stuck in wait states", address));
          error = 1'b1;
          break;
        end
      end
      @(negedge hclk);
    end
    // a CMAP_WRITE takes exactly one wait state
    if (waits > (write && address == 12'h120 ? 1 : 0) && !first_after_reset) begin
      wait_state_faults++;
      if (wait_state_faults <= 3)
        $display("BENCH FAIL [%0t] AHB %0s at 0x%03h took %0d wait state(s) outside the first transfer after hresetn",
                 $time, write ? "write" : "read", address, waits);
    end
    read_data = hrdata;
    counters[CNT_AHB]++;
    @(negedge hclk);
  endtask

  // Follows one data phase cycle by cycle from its first cycle to its last, in which it returns.
  // Each cycle is written as hreadyout and hresp: "10" zero-wait OKAY, "00 10" one wait
  // state, "01 11" ERROR.
  task automatic data_phase(input logic [11:0] address, input string expected);
    string seen;
    seen = "";
    for (int cycle = 0; cycle < 256; cycle++) begin
      seen = {seen, cycle == 0 ? "" : " ", $sformatf("%b%b", hreadyout, hresp)};
      if (hreadyout !== 1'b0) break;
      @(negedge hclk);
    end
    if (seen != expected)
      fail($sformatf("AHB transfer at 0x%03h: hreadyout/hresp by cycle %0s, expected %0s", address, seen, expected));
  endtask

  // Two writes back to back: the address phase of the second is driven in the data phase of the first.
  task automatic ahb_pipelined(input logic [11:0] address, input logic [31:0] data, input bit error,
                               input logic [11:0] address2, input logic [31:0] data2, input bit error2);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    while (hready !== 1'b1) @(negedge hclk);
    if (ahb_reset_seen) fail("back-to-back writes as the first transfer after hresetn");
    ahb_reset_seen = 1'b0;
    @(negedge hclk);
    haddr = address2;
    hwdata = data;
    data_phase(address, error ? "01 11" : address == 12'h120 ? "00 10" : "10");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data2;
    data_phase(address2, error2 ? "01 11" : address2 == 12'h120 ? "00 10" : "10");
    counters[CNT_AHB] += 2;
    @(negedge hclk);
  endtask

  // hold leaves the reset asserted; a later reset action releases it
  task automatic ahb_reset(input logic [1:0] which, input int length, input bit hold);
    if (which[1]) begin
      hresetn = 1'b0;
      ahb_reset_seen = 1'b1;
    end
    if (which[0]) core_reset_request = 1'b1;
    repeat (length) @(negedge hclk);
    if (hold) return;
    hresetn = 1'b1;
    core_reset_request = 1'b0;
  endtask

  task automatic ahb_thread();
    logic [31:0] read_data;
    bit error;
    @(negedge hclk);
    for (int i = 1; i < action_count; i++) begin
      logic [159:0] action;
      logic [23:0] arg;
      action = actions[i];
      arg = arg_of(action);
      if (channel_of(action) != CH_AHB) continue;
      case (kind_of(action))
        KIND_WRITE: begin
          if (arg[14] && !condition) continue;
          for (int attempt = 0; ; attempt++) begin
            ahb_transfer(arg[11:0], 1'b1, arg[18:16], action[31:0], read_data, error);
            if (!(error && arg[13])) break;
            if (attempt == 1000) begin
              fail($sformatf("action %0d: write to 0x%03h still ERROR after 1000 tries", i, arg[11:0]));
              break;
            end
          end
          if (error != arg[12])
            fail($sformatf("action %0d: write 0x%08h to 0x%03h answered %0s, expected %0s", i, action[31:0],
                           arg[11:0], error ? "ERROR" : "OKAY", arg[12] ? "ERROR" : "OKAY"));
        end
        KIND_READ: begin
          ahb_transfer(arg[11:0], 1'b0, arg[18:16], 32'h0, read_data, error);
          if (error != arg[12])
            fail($sformatf("action %0d: read of 0x%03h answered %0s, expected %0s", i, arg[11:0],
                           error ? "ERROR" : "OKAY", arg[12] ? "ERROR" : "OKAY"));
          else if (!error && ((read_data & action[63:32]) !== (action[31:0] & action[63:32])))
            fail($sformatf("action %0d: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", i,
                           arg[11:0], read_data, action[31:0], action[63:32]));
        end
        KIND_POLL: begin
          int polls;
          polls = 0;
          forever begin
            ahb_transfer(arg[11:0], 1'b0, 3'd2, 32'h0, read_data, error);
            if (!error && ((read_data & action[63:32]) === (action[31:0] & action[63:32]))) break;
            polls++;
            if (polls >= action[95:64]) begin
              fail($sformatf("action %0d: 0x%03h read 0x%08h after %0d polls, waiting for 0x%08h under mask 0x%08h",
                             i, arg[11:0], read_data, polls, action[31:0], action[63:32]));
              break;
            end
          end
        end
        KIND_TEST: begin
          ahb_transfer(arg[11:0], 1'b0, 3'd2, 32'h0, read_data, error);
          condition = !error && ((read_data & action[63:32]) === (action[31:0] & action[63:32]));
        end
        KIND_RESET: ahb_reset(arg[1:0], action[31:0], arg[2]);
        KIND_AT_LEAST:
          if (counter(arg[4:0]) < action[63:0])
            fail($sformatf("action %0d: counter %0d is %0d, expected at least %0d", i, arg[4:0],
                           counter(arg[4:0]), action[63:0]));
        KIND_AT_MOST:
          if (counter(arg[4:0]) > action[63:0])
            fail($sformatf("action %0d: counter %0d is %0d, expected at most %0d", i, arg[4:0],
                           counter(arg[4:0]), action[63:0]));
        KIND_PIPELINED: ahb_pipelined(arg[11:0], action[31:0], arg[12], action[43:32], action[95:64], action[44]);
        KIND_IDLE: repeat (action[31:0]) @(negedge hclk);
        KIND_WAIT: wait_counter(arg[4:0], action[63:0], 1'b1);
        KIND_SIGNAL: counters[arg[3:0]]++;
        default: fail($sformatf("unknown AHB action %0d", i));
      endcase
    end
    ahb_done = 1'b1;
  endtask

  // core reset and the handshakes it holds low

  always @(negedge clk) begin
    rst_n = !core_reset_request;
    if (!rst_n) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      core_reset_age = 0;
      if (core_release_age < 100) core_release_age++;
    end
    if (checks_on && ((core_reset_age > 4) || (core_release_age >= 1 && core_release_age <= 4))) begin
      if (re_ready !== 1'b0) fail("re_ready not low during or just after rst_n");
      if (mx_ready !== 1'b0) fail("mx_ready not low during or just after rst_n");
    end
    if (checks_on && core_reset_age == 0 && core_release_age > 4 && $isunknown({re_ready, mx_ready, rpt_valid}))
      fail($sformatf("control output unknown: re_ready %b mx_ready %b rpt_valid %b", re_ready, mx_ready, rpt_valid));
  end

  always @(negedge hclk) begin
    if (checks_on && hresetn && $isunknown({hreadyout, hresp}))
      fail($sformatf("control output unknown: hreadyout %b hresp %b", hreadyout, hresp));
  end

  // report checker

  function automatic int spec_latency(input bit format3, input int log2n);
    int tail;
    int window;
    tail = format3 ? 360 : 64;
    if (log2n == 0) return tail + 112 + 80;
    case (log2n)
      5: window = 84;
      6: window = 160;
      7: window = 324;
      8: window = 676;
      9: window = 1428;
      default: window = -100000;
    endcase
    return tail + 136 + 2 * window + 80;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) held_valid = 1'b0;
    if (checks_on && held_valid && rpt_valid !== 1'b1 &&
        {rpt_tag, rpt_format, rpt_whitened, rpt_crc_ok, rpt_length, rpt_metric, rpt_payload} !== held_report) begin
      fail("report outputs changed between reports");
      held_valid = 1'b0;
    end
    if (checks_on && rpt_valid === 1'b1) check_report();
  end

  task automatic check_report();
    logic [127:0] expected;
    int occasion;
    int latency;
    int spec;
    longint t;
    string where;

    reports_seen++;
    counters[CNT_REPORTS]++;
    held_report = {rpt_tag, rpt_format, rpt_whitened, rpt_crc_ok, rpt_length, rpt_metric, rpt_payload};
    held_valid = 1'b1;
    if (reports_seen > report_count) begin
      fail($sformatf("unexpected report %0d (tag %0d), only %0d expected", reports_seen, rpt_tag, report_count));
      return;
    end
    expected = reports[reports_seen];
    occasion = expected[127:112];
    where = $sformatf("report %0d (occasion %0d, tag %0d)", reports_seen, occasion, expected[87:80]);

    if (last_re_cycles.size() == 0) begin
      fail({where, ": report before its last RE was transferred"});
      return;
    end
    t = last_re_cycles.pop_front();
    if (last_re_occasions.pop_front() != occasion)
      fail($sformatf("%s: reports and counted occasions out of step", where));
    latency = clk_cycles - t;
    if (latency > max_latency) max_latency = latency;
    spec = spec_latency(expected[74], expected[79:76]);
    if (spec != expected[99:88]) fail($sformatf("%s: case file latency %0d, specification %0d", where, expected[99:88], spec));
    if (latency != spec) fail($sformatf("%s: latency expected %0d got %0d", where, spec, latency));
    if (latency > LATENCY_BOUND) fail($sformatf("%s: latency %0d above %0d", where, latency, LATENCY_BOUND));

    if (rpt_tag !== expected[87:80]) fail($sformatf("%s: tag expected %0d got %0d", where, expected[87:80], rpt_tag));
    if (rpt_format !== expected[74]) fail($sformatf("%s: format expected %0d got %0d", where, expected[74], rpt_format));
    if (rpt_whitened !== expected[73])
      fail($sformatf("%s: whitened expected %0d got %0d", where, expected[73], rpt_whitened));
    if (rpt_crc_ok !== expected[72]) fail($sformatf("%s: crc_ok expected %0d got %0d", where, expected[72], rpt_crc_ok));
    if (rpt_length !== expected[69:64])
      fail($sformatf("%s: length expected %0d got %0d", where, expected[69:64], rpt_length));
    if (rpt_metric !== expected[63:56])
      fail($sformatf("%s: metric expected %0d got %0d", where, expected[63:56], rpt_metric));
    if (rpt_payload !== expected[52:0])
      fail($sformatf("%s: payload expected 0x%014h got 0x%014h", where, expected[52:0], rpt_payload));
  endtask

  // ingress rate figure

  task automatic report_ingress_figure();
    real rate;
    if (re_transfers < 2) begin
      fail("workload transferred fewer than two REs");
      return;
    end
    rate = real'(last_re_cycle - first_re_cycle) * 100.0 / real'(re_transfers - 1);
    $display("FIGURE ingress_cycles_per_100_re %0.2f", rate);
    if (rate > 500.0) fail($sformatf("ingress took %0.2f cycles per 100 REs, above 500", rate));
  endtask

  // run control

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("hclk_drift_every=%d", hclk_drift_every));
    foreach (counters[i]) counters[i] = 0;
    load_case();

    ahb_reset(2'b11, 20, 1'b0);
    repeat (4) @(negedge clk);
    checks_on = 1'b1;

    fork
      re_thread();
      mx_thread();
      ahb_thread();
    join_none

    wait (re_done && mx_done && ahb_done);
    while (reports_seen < report_count) @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (last_re_cycles.size() != 0)
      fail($sformatf("%0d counted occasion(s) never reported", last_re_cycles.size()));
    finish_run();
  end

  // watchdog

  initial begin
    @(posedge checks_on);
    while (clk_cycles < watchdog_cycles) @(negedge clk);
    fail({$sformatf("watchdog after %0d cycles: RE %0s (%0d transferred, re_ready %b), ", watchdog_cycles,
                    re_done ? "done" : "busy", counters[CNT_RE], re_ready),
          $sformatf("matrix %0s (%0d beats, mx_ready %b), AHB %0s (%0d transfers), %0d of %0d reports",
                    mx_done ? "done" : "busy", counters[CNT_MX], mx_ready, ahb_done ? "done" : "busy",
                    counters[CNT_AHB], reports_seen, report_count)});
    finish_run();
  end

endmodule
