`timescale 1ns / 1ps

module llr_writer_tb;

  localparam int MAX_OCCASIONS = 16;
  localparam int MAX_VALUES = 8192;
  localparam int TIMEOUT = 100000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  string vectors;
  logic [31:0] counts [2];
  logic [79:0] value_vectors [MAX_VALUES];
  logic [115:0] occasion_vectors [MAX_OCCASIONS];
  logic [63:0] image_vectors [MAX_OCCASIONS * 128];
  int occasions;
  int total_values;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIRECTORY given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/values.hex"}, value_vectors);
    $readmemh({vectors, "/occasions.hex"}, occasion_vectors);
    $readmemh({vectors, "/images.hex"}, image_vectors);
    occasions = int'(counts[0]);
    total_values = int'(counts[1]);
    if (occasions == 0 || occasions > MAX_OCCASIONS || total_values > MAX_VALUES) begin
      $fatal(1, "vector counts out of range");
    end
  end

  logic xf_valid = 1'b0;
  logic xf_ready;
  logic [39:0] xf_whitened = '0;
  logic [39:0] xf_unwhitened = '0;
  logic xf_first = 1'b0;
  logic xf_last = 1'b0;
  logic [100:0] xf_occasion = '0;
  logic [1:0] chllr_busy;
  logic cr_valid = 1'b0;
  logic [7:0] cr_address = '0;
  logic [63:0] cr_data;
  logic cr_release = 1'b0;
  logic cr_release_buffer = 1'b0;
  logic llr_done;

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
    .llr_done(llr_done)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // values in bursts and gaps, each occasion once its buffer is free
  int value_index = 0;
  int occasion_index = 0;
  int in_occasion = 0;
  int occasion_values;
  logic occasion_buffer;

  assign occasion_values = int'(occasion_vectors[occasion_index][11:0]);
  assign occasion_buffer = occasion_vectors[occasion_index][112];

  always @(posedge clk) begin
    if (rst) begin
      xf_valid <= 1'b0;
    end else if (xf_valid && !xf_ready) begin
      xf_valid <= 1'b1;
    end else if (occasion_index < occasions && ($urandom_range(0, 3) != 0)
                 && (in_occasion != 0 || !chllr_busy[occasion_buffer])) begin
      xf_valid <= 1'b1;
      xf_whitened <= value_vectors[value_index][39:0];
      xf_unwhitened <= value_vectors[value_index][79:40];
      xf_first <= (in_occasion == 0);
      xf_last <= (in_occasion == occasion_values - 1);
      xf_occasion <= occasion_vectors[occasion_index][112:12];
      value_index <= value_index + 1;
      if (in_occasion == occasion_values - 1) begin
        in_occasion <= 0;
        occasion_index <= occasion_index + 1;
      end else begin
        in_occasion <= in_occasion + 1;
      end
    end else begin
      xf_valid <= 1'b0;
    end
  end

  // reads of finished buffers at random cycles, then release
  int done_count = 0;
  int read_occasion = 0;
  int read_word = 0;
  logic [1:0] read_pending = '0;
  logic [7:0] pending_address [2];
  int pending_occasion [2];
  int released = 0;

  always @(posedge clk) begin
    if (!rst && llr_done) begin
      done_count <= done_count + 1;
    end
  end

  always @(posedge clk) begin
    cr_valid <= 1'b0;
    cr_release <= 1'b0;
    read_pending <= {read_pending[0], cr_valid};
    pending_address[0] <= cr_address;
    pending_address[1] <= pending_address[0];
    pending_occasion[0] <= read_occasion;
    pending_occasion[1] <= pending_occasion[0];
    if (read_pending[1]) begin
      checks++;
      if (cr_data !== image_vectors[128 * pending_occasion[1] + int'(pending_address[1][6:0])]) begin
        fail($sformatf("occasion %0d word %0d: %h, expected %h", pending_occasion[1], pending_address[1][6:0],
                       cr_data, image_vectors[128 * pending_occasion[1] + int'(pending_address[1][6:0])]));
      end
    end
    if (!rst && read_occasion < occasions && done_count > read_occasion) begin
      if (read_word < 128 && $urandom_range(0, 2) != 0) begin
        cr_valid <= 1'b1;
        cr_address <= {occasion_vectors[read_occasion][112], 7'(read_word)};
        read_word <= read_word + 1;
      end else if (read_word == 128 && read_pending == 2'b00 && !cr_valid) begin
        cr_release <= 1'b1;
        cr_release_buffer <= occasion_vectors[read_occasion][112];
        read_word <= 0;
        read_occasion <= read_occasion + 1;
        released <= released + 1;
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (released == occasions && occasions > 0);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail("timeout");
      end
    join_any
    repeat (4) @(posedge clk);
    if (value_index != total_values || done_count != occasions) begin
      fail($sformatf("%0d values sent of %0d, llr_done %0d times for %0d occasions", value_index, total_values,
                     done_count, occasions));
    end
    if (chllr_busy != 2'b00) begin
      fail("a buffer is still busy after its release");
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "llr_writer test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
