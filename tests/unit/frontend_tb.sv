`timescale 1ns / 1ps

module frontend_tb;

  localparam int MAX_OCCASIONS = 16;
  localparam int MAX_RES = 4096;
  localparam int MAX_VALUES = 4096;
  localparam int MAX_MATRICES = 64;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;

  always #0.625 clk = !clk;

  // vectors, a later copy start that moves a copy window onto the tail of the next occasion, and a mode for
  // damaged descriptors in which only the images of the sound occasions are compared
  string vectors;
  int copy_delay;
  logic images_only;
  logic [31:0] counts [5];
  logic [99:0] re_vectors [MAX_RES];
  logic [415:0] desc_vectors [MAX_OCCASIONS];
  logic [63:0] occasion_vectors [MAX_OCCASIONS];
  logic [199:0] matrix_vectors [MAX_MATRICES];
  logic [191:0] est_vectors [MAX_VALUES];
  logic [47:0] comb_vectors [MAX_VALUES];
  logic [79:0] xf_vectors [MAX_VALUES];
  logic [63:0] image_vectors [MAX_OCCASIONS * 128];

  int occasions;
  int total_res;
  int total_matrices;
  int total_data;
  int total_values;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIRECTORY given");
    end
    if (!$value$plusargs("copy_delay=%d", copy_delay)) begin
      copy_delay = 0;
    end
    images_only = $test$plusargs("images_only");
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/re.hex"}, re_vectors);
    $readmemh({vectors, "/desc.hex"}, desc_vectors);
    $readmemh({vectors, "/occasion.hex"}, occasion_vectors);
    $readmemh({vectors, "/matrix.hex"}, matrix_vectors);
    $readmemh({vectors, "/est.hex"}, est_vectors);
    $readmemh({vectors, "/comb.hex"}, comb_vectors);
    $readmemh({vectors, "/xf.hex"}, xf_vectors);
    $readmemh({vectors, "/image.hex"}, image_vectors);
    occasions = int'(counts[0]);
    total_res = int'(counts[1]);
    total_matrices = int'(counts[2]);
    total_data = int'(counts[3]);
    total_values = int'(counts[4]);
    if (occasions == 0 || occasions > MAX_OCCASIONS || total_res > MAX_RES || total_values > MAX_VALUES) begin
      $fatal(1, "vector counts out of range");
    end
  end

  function automatic int occasion_tail(int j);
    occasion_tail = int'(occasion_vectors[j][63:52]);
  endfunction

  // units under test
  logic fe_valid = 1'b0;
  logic fe_ready;
  logic [95:0] fe_data = '0;
  logic fe_first = 1'b0;
  logic fe_last = 1'b0;
  logic [415:0] fe_desc = '0;
  logic wm_valid = 1'b0;
  logic wm_ready;
  logic [7:0] wm_prb = '0;
  logic [191:0] wm_data = '0;
  logic est_done;
  logic [1:0] chllr_busy;
  logic est_valid;
  logic est_ready;
  logic [95:0] est_data;
  logic [95:0] est_h;
  logic [95:0] est_g;
  logic est_first;
  logic est_last;
  logic [100:0] est_occasion;
  logic comb_valid;
  logic comb_ready;
  logic [23:0] comb_whitened;
  logic [23:0] comb_unwhitened;
  logic comb_first;
  logic comb_last;
  logic [100:0] comb_occasion;
  logic xf_valid;
  logic xf_ready;
  logic [39:0] xf_whitened;
  logic [39:0] xf_unwhitened;
  logic xf_first;
  logic xf_last;
  logic [100:0] xf_occasion;
  logic cr_valid = 1'b0;
  logic [7:0] cr_address = '0;
  logic [63:0] cr_data;
  logic cr_release = 1'b0;
  logic cr_release_buffer = 1'b0;
  logic llr_done;

  // +ignore_busy hides the buffer flags from the estimator, so that the buffer order check can be seen to fail
  logic [1:0] busy_seen;

  assign busy_seen = $test$plusargs("ignore_busy") ? 2'b00 : chllr_busy;

  dmrs_estimator u_dmrs (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_desc(fe_desc),
    .wm_valid(wm_valid),
    .wm_ready(wm_ready),
    .wm_prb(wm_prb),
    .wm_data(wm_data),
    .est_done(est_done),
    .chllr_busy(busy_seen),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_h(est_h),
    .est_g(est_g),
    .est_first(est_first),
    .est_last(est_last),
    .est_occasion(est_occasion)
  );

  combiner u_combiner (
    .clk(clk),
    .rst(rst),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_h(est_h),
    .est_g(est_g),
    .est_first(est_first),
    .est_last(est_last),
    .est_occasion(est_occasion),
    .comb_valid(comb_valid),
    .comb_ready(comb_ready),
    .comb_whitened(comb_whitened),
    .comb_unwhitened(comb_unwhitened),
    .comb_first(comb_first),
    .comb_last(comb_last),
    .comb_occasion(comb_occasion)
  );

  transform u_transform (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .comb_valid(comb_valid),
    .comb_ready(comb_ready),
    .comb_whitened(comb_whitened),
    .comb_unwhitened(comb_unwhitened),
    .comb_first(comb_first),
    .comb_last(comb_last),
    .comb_occasion(comb_occasion),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_whitened(xf_whitened),
    .xf_unwhitened(xf_unwhitened),
    .xf_first(xf_first),
    .xf_last(xf_last),
    .xf_occasion(xf_occasion)
  );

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

  // cycle count and error tally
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

  // Matrices come at random gaps, so that some meet the estimator's own reads. An occasion starts only when
  // its matrices are written.
  int matrix_index = 0;

  function automatic int occasion_matrices(int j);
    occasion_matrices = int'(occasion_vectors[j][47:36]);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      wm_valid <= 1'b0;
    end else if (wm_valid && !wm_ready) begin
      wm_valid <= 1'b1;
    end else if (matrix_index < total_matrices && $urandom_range(0, 31) == 0) begin
      wm_valid <= 1'b1;
      wm_prb <= matrix_vectors[matrix_index][199:192];
      wm_data <= matrix_vectors[matrix_index][191:0];
      matrix_index <= matrix_index + 1;
    end else begin
      wm_valid <= 1'b0;
    end
  end

  // RE source: one RE every five cycles, and the last RE of an occasion only when admission allows it
  int re_index = 0;
  int occasion_index = 0;
  int gap = 0;
  int last_cycle [MAX_OCCASIONS];
  logic [MAX_OCCASIONS-1:0] last_seen = '0;
  int copies_done = 0;
  int stall_cycles = 0;
  int stall_run = 0;
  int stall_longest = 0;
  int stall_data_cycles = 0;
  int occasion_stall [MAX_OCCASIONS] = '{default: 0};
  int occasion_stall_longest [MAX_OCCASIONS] = '{default: 0};
  logic admitted;

  always_comb begin
    admitted = 1'b1;
    if (re_vectors[re_index][96]) begin
      admitted = (matrix_index >= occasion_matrices(occasion_index)) && !wm_valid;
    end
    if (re_vectors[re_index][97] && occasion_index > 0 && !$test$plusargs("no_admission")) begin
      admitted = (copies_done >= occasion_index)
                 && (cycle >= last_cycle[occasion_index - 1] + occasion_tail(occasion_index - 1));
    end
  end

  // Like ingress, the source offers an RE only after a cycle with fe_ready high, and fe_ready must then still
  // be high. A cycle in which an RE is due but fe_ready is low counts as a stall.
  logic due;

  assign due = !fe_valid && gap >= 4 && re_index < total_res && admitted;

  always @(posedge clk) begin
    if (rst) begin
      fe_valid <= 1'b0;
      gap <= 0;
    end else if (fe_valid) begin
      if (!fe_ready) begin
        fail("fe_ready fell in the cycle after it announced room");
      end
      fe_valid <= 1'b0;
      gap <= 1;
      re_index <= re_index + 1;
      if (fe_last) begin
        last_cycle[occasion_index] <= cycle;
        last_seen[occasion_index] <= 1'b1;
        occasion_index <= occasion_index + 1;
      end
    end else begin
      gap <= gap + 1;
      if (due && !fe_ready) begin
        stall_cycles <= stall_cycles + 1;
        stall_run <= stall_run + 1;
        if (stall_run + 1 > stall_longest) begin
          stall_longest <= stall_run + 1;
        end
        if (u_dmrs.position_data) begin
          stall_data_cycles <= stall_data_cycles + 1;
        end
        occasion_stall[occasion_index] <= occasion_stall[occasion_index] + 1;
        if (stall_run + 1 > occasion_stall_longest[occasion_index]) begin
          occasion_stall_longest[occasion_index] <= stall_run + 1;
        end
      end else begin
        stall_run <= 0;
      end
      if (due && fe_ready) begin
        fe_valid <= 1'b1;
        fe_data <= re_vectors[re_index][95:0];
        fe_first <= re_vectors[re_index][96];
        fe_last <= re_vectors[re_index][97];
        fe_desc <= desc_vectors[occasion_index];
      end
    end
  end

  // checks at the unit boundaries
  int est_index = 0;
  int comb_index = 0;
  int xf_index = 0;
  int done_count = 0;
  int llr_done_count = 0;
  int llr_done_cycle [MAX_OCCASIONS];
  int data_started = 0;
  int buffer_violations = 0;

  always @(posedge clk) begin
    if (!rst && !images_only && est_valid && est_ready && est_first) begin
      checks++;
      if (copies_done < data_started - 1) begin
        buffer_violations <= buffer_violations + 1;
        fail($sformatf("occasion %0d: first data RE left before buffer %0d was released", data_started,
                       data_started % 2));
      end
      data_started <= data_started + 1;
    end
    if (!rst && !images_only && est_valid && est_ready) begin
      checks++;
      if ({est_g, est_h} !== est_vectors[est_index]) begin
        fail($sformatf("estimate %0d: h %h g %h, expected h %h g %h", est_index, est_h, est_g,
                       est_vectors[est_index][95:0], est_vectors[est_index][191:96]));
      end
      est_index <= est_index + 1;
    end
    if (!rst && !images_only && comb_valid && comb_ready) begin
      checks++;
      if ({comb_unwhitened, comb_whitened} !== comb_vectors[comb_index]) begin
        fail($sformatf("combined value %0d: zu %h zw %h, expected %h", comb_index, comb_unwhitened,
                       comb_whitened, comb_vectors[comb_index]));
      end
      comb_index <= comb_index + 1;
    end
    if (!rst && !images_only && xf_valid && xf_ready) begin
      checks++;
      if ({xf_unwhitened, xf_whitened} !== xf_vectors[xf_index]) begin
        fail($sformatf("transform output %0d: %h %h, expected %h", xf_index, xf_unwhitened, xf_whitened,
                       xf_vectors[xf_index]));
      end
      xf_index <= xf_index + 1;
    end
    if (!rst && est_done) begin
      done_count <= done_count + 1;
    end
    if (!rst && llr_done) begin
      llr_done_cycle[llr_done_count] <= cycle;
      llr_done_count <= llr_done_count + 1;
    end
  end

  // channel copy of each occasion at t + Tf, all 128 words so that stale words are seen, then the release
  int copy_occasion = 0;
  int copy_word = 0;
  logic copy_active = 1'b0;
  logic [1:0] read_pending = '0;
  logic [7:0] read_address [2];
  int read_occasion [2];

  always @(posedge clk) begin
    cr_release <= 1'b0;
    cr_valid <= 1'b0;
    read_pending <= {read_pending[0], cr_valid};
    read_address[1] <= read_address[0];
    read_address[0] <= cr_address;
    read_occasion[1] <= read_occasion[0];
    read_occasion[0] <= copy_occasion;
    if (read_pending[1] && !occasion_vectors[read_occasion[1]][49]) begin
      checks++;
      if (cr_data !== image_vectors[128 * read_occasion[1] + int'(read_address[1][6:0])]) begin
        fail($sformatf("occasion %0d word %0d: %h, expected %h", read_occasion[1], read_address[1][6:0], cr_data,
                       image_vectors[128 * read_occasion[1] + int'(read_address[1][6:0])]));
      end
    end
    if (!rst && copy_occasion < occasions && last_seen[copy_occasion]) begin
      if (!copy_active && cycle >= last_cycle[copy_occasion] + occasion_tail(copy_occasion) + copy_delay) begin
        if (images_only) begin
          $display("occasion %0d: copy started", copy_occasion);
        end else if (llr_done_count <= copy_occasion
                     || llr_done_cycle[copy_occasion] - last_cycle[copy_occasion] > occasion_tail(copy_occasion)) begin
          fail($sformatf("occasion %0d: LLRs not written within %0d cycles", copy_occasion,
                         occasion_tail(copy_occasion)));
        end else begin
          $display("occasion %0d: last LLR written %0d cycles after its last RE (limit %0d)", copy_occasion,
                   llr_done_cycle[copy_occasion] - last_cycle[copy_occasion], occasion_tail(copy_occasion));
        end
        copy_active <= 1'b1;
        copy_word <= 0;
      end else if (copy_active && copy_word < 128) begin
        cr_valid <= 1'b1;
        cr_address <= {occasion_vectors[copy_occasion][48], 7'(copy_word)};
        copy_word <= copy_word + 1;
      end else if (copy_active && read_pending == 2'b00 && !cr_valid) begin
        cr_release <= 1'b1;
        cr_release_buffer <= occasion_vectors[copy_occasion][48];
        copy_active <= 1'b0;
        copy_occasion <= copy_occasion + 1;
        copies_done <= copies_done + 1;
      end
    end
  end

  // run and summary
  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (copies_done == occasions && occasions > 0);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail("timeout");
      end
    join_any
    repeat (4) @(posedge clk);
    if (!images_only && (est_index != total_data || comb_index != total_data || xf_index != total_values)) begin
      fail($sformatf("counts: %0d estimates, %0d combined, %0d transform outputs, expected %0d, %0d, %0d",
                     est_index, comb_index, xf_index, total_data, total_data, total_values));
    end
    if (!images_only && done_count != occasions) begin
      fail($sformatf("est_done pulsed %0d times for %0d occasions", done_count, occasions));
    end
    for (int j = 0; j < occasions; j++) begin
      if (occasion_stall[j] != 0) begin
        $display("occasion %0d: fe_ready low with an RE waiting for %0d cycles, longest run %0d", j,
                 occasion_stall[j], occasion_stall_longest[j]);
      end
    end
    $display("fe_ready low with an RE waiting: %0d cycles (%0d in data phase), longest %0d", stall_cycles,
             stall_data_cycles, stall_longest);
    if ($test$plusargs("no_stall") && stall_cycles != 0) begin
      fail("the RE stream stalled at the design point");
    end
    $display("first data REs ahead of their buffer release: %0d", buffer_violations);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "front-end test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
