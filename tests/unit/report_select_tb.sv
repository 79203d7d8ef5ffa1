module report_select_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        adm_valid = 1'b0;
  logic [7:0]  adm_tag = 8'd0;
  logic        adm_format = 1'b0;
  logic [5:0]  adm_a = 6'd0;
  logic        adm_rm = 1'b0;
  logic [11:0] adm_latency = 12'd0;
  logic        res_valid = 1'b0;
  logic        res_hyp = 1'b0;
  logic        res_crc_ok = 1'b0;
  logic [15:0] res_metric = 16'd0;
  logic [52:0] res_payload = 53'd0;
  logic        rm_res_valid = 1'b0;
  logic        rm_res_hyp = 1'b0;
  logic        rm_res_crc_ok = 1'b0;
  logic [15:0] rm_res_metric = 16'd0;
  logic [12:0] rm_res_scale = 13'd0;
  logic [52:0] rm_res_payload = 53'd0;
  logic        rpt_valid;
  logic [7:0]  rpt_tag;
  logic        rpt_format;
  logic        rpt_whitened;
  logic        rpt_crc_ok;
  logic [5:0]  rpt_length;
  logic [7:0]  rpt_metric;
  logic [52:0] rpt_payload;
  logic        rpt_done;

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

  always #0.625 clk = !clk;

  typedef struct {
    longint cycle;
    int     kind;
    longint field [7];
  } event_t;

  event_t events [$];
  event_t expected [$];
  int     errors = 0;
  int     reports = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL: cycle %0d: %s", cycle, message);
  endtask

  task automatic load(string name);
    int     file;
    event_t item;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while (!$feof(file)) begin
      int count;
      item.field = '{default: 0};
      count = $fscanf(file, "%h %h", item.cycle, item.kind);
      if (count != 2) begin
        break;
      end
      for (int index = 0; index < (item.kind == 0 ? 5 : (item.kind == 3 ? 7 : (item.kind == 2 ? 5 : 4))); index++) begin
        void'($fscanf(file, "%h", item.field[index]));
      end
      if (item.kind == 3) begin
        expected.push_back(item);
      end else begin
        events.push_back(item);
      end
    end
    $fclose(file);
  endtask

  // every expected report is checked in its own cycle, and no other cycle has one

  task automatic check_outputs();
    if (expected.size() != 0 && expected[0].cycle == cycle) begin
      event_t item;
      item = expected.pop_front();
      reports++;
      if (!rpt_valid || !rpt_done) begin
        fail($sformatf("report of tag %0h missing", item.field[0]));
      end else if (rpt_tag != 8'(item.field[0]) || rpt_format != 1'(item.field[1]) || rpt_whitened != 1'(item.field[2])
                   || rpt_crc_ok != 1'(item.field[3]) || rpt_length != 6'(item.field[4])
                   || rpt_metric != 8'(item.field[5]) || rpt_payload != 53'(item.field[6])) begin
        fail($sformatf("report tag %0h fmt %0d white %0d crc %0d A %0d metric %0d payload %h, expected %0h %0d %0d %0d %0d %0d %h",
                       rpt_tag, rpt_format, rpt_whitened, rpt_crc_ok, rpt_length, rpt_metric, rpt_payload,
                       item.field[0], item.field[1], item.field[2], item.field[3], item.field[4], item.field[5],
                       item.field[6]));
      end
    end else if (rpt_valid || rpt_done) begin
      fail("unexpected report");
    end
  endtask

  task automatic drive(event_t item);
    case (item.kind)
      0: begin
        adm_valid = 1'b1;
        adm_tag = 8'(item.field[0]);
        adm_format = 1'(item.field[1]);
        adm_a = 6'(item.field[2]);
        adm_rm = 1'(item.field[3]);
        adm_latency = 12'(item.field[4]);
      end
      1: begin
        res_valid = 1'b1;
        res_hyp = 1'(item.field[0]);
        res_crc_ok = 1'(item.field[1]);
        res_metric = 16'(item.field[2]);
        res_payload = 53'(item.field[3]);
      end
      2: begin
        rm_res_valid = 1'b1;
        rm_res_hyp = 1'(item.field[0]);
        rm_res_crc_ok = 1'(item.field[1]);
        rm_res_metric = 16'(item.field[2]);
        rm_res_payload = 53'(item.field[3]);
        rm_res_scale = 13'(item.field[4]);
      end
      default: expected.push_back(item);
    endcase
  endtask

  // one cycle: inputs and checks after the falling edge
  task automatic step();
    @(posedge clk);
    cycle++;
    @(negedge clk);
    adm_valid = 1'b0;
    res_valid = 1'b0;
    rm_res_valid = 1'b0;
    adm_tag = 8'hxx;
    res_payload = 53'h0;
    rm_res_payload = 53'h0;
    check_outputs();
    while (events.size() != 0 && events[0].cycle == cycle) begin
      drive(events.pop_front());
    end
  endtask

  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    load(vector_file);
    if (events.size() == 0) begin
      $fatal(1, "no events in %s", vector_file);
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    cycle = 0;
    while (events.size() != 0 || expected.size() != 0) begin
      step();
    end
    repeat (10) step();

    // reset with three occasions waiting: none of them reports
    rst = 1'b1;
    step();
    rst = 1'b0;
    for (int index = 0; index < 3; index++) begin
      event_t item;
      item.cycle = cycle;
      item.kind = 0;
      item.field = '{longint'(index), 0, 20, 0, 300 + longint'(index), 0, 0};
      drive(item);
      step();
    end
    repeat (50) step();
    rst = 1'b1;
    repeat (2) step();
    rst = 1'b0;
    repeat (400) step();

    // afterwards a Reed-Muller occasion reports normally, whitened on a tie
    begin
      event_t item;
      longint admitted;
      admitted = cycle;
      item.cycle = cycle;
      item.kind = 0;
      item.field = '{'h5a, 1, 7, 1, 256, 0, 0};
      drive(item);
      repeat (200) step();
      item.kind = 2;
      item.field = '{0, 0, 100, 7, 900, 0, 0};
      drive(item);
      step();
      item.field = '{1, 0, 50, 3, 450, 0, 0};
      drive(item);
      item.kind = 3;
      item.cycle = admitted + 256;
      item.field = '{'h5a, 1, 1, 0, 7, 6, 7};
      drive(item);
      while (expected.size() != 0) begin
        step();
      end
      repeat (10) step();
    end

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS: %0d reports", reports);
    $finish;
  end

endmodule
