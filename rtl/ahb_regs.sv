module ahb_regs (
  input  logic         hclk,
  input  logic         hrst,
  input  logic         hresetn,
  input  logic         rst_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  // htrans[0] only tells SEQ from NONSEQ, and both start a transfer here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         core_idle,
  input  logic [15:0]  map_inuse,
  input  logic         re_error,
  output logic [31:0]  write_data,
  output logic         desc_write,
  output logic [3:0]   desc_word,
  output logic         desc_push,
  input  logic [1:0]   desc_count,
  input  logic [15:0]  desc_maps,
  input  logic [415:0] desc_slot,
  input  logic [63:0]  desc_next,
  output logic         stage_write,
  output logic [2:0]   stage_index,
  output logic         cmap_request,
  input  logic         cmap_pending,
  input  logic [255:0] stage_data
);

  localparam logic [31:0] ID_VALUE = 32'h47505543;

  // address decode
  function automatic logic [5:0] decode(input logic [11:0] address);
    logic [5:0] flags;
    flags[0] = address == 12'h000;
    flags[1] = address == 12'h004;
    flags[2] = address[11:6] == 6'b000001 && address[5:2] <= 4'd12 && address[1:0] == 2'b00;
    flags[3] = address == 12'h080;
    flags[4] = address[11:5] == 7'b0001000 && address[1:0] == 2'b00;
    flags[5] = address == 12'h120;
    return flags;
  endfunction

  localparam int GROUP_ID = 0;
  localparam int GROUP_STATUS = 1;
  localparam int GROUP_DESC = 2;
  localparam int GROUP_PUSH = 3;
  localparam int GROUP_STAGE = 4;
  localparam int GROUP_CMAP = 5;

  // core reset seen from hclk
  logic core_running_sync;
  logic [1:0] core_running_delay;
  logic core_in_reset;

  // This synchronizer has no reset because it must keep following rst_n
  // while hclk is in reset, so that STATUS[2] is valid when hrst ends.
  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_running_sync)
  );

  // The release is held two more cycles so that the synchronizers of rst_n in
  // the queue and the code-map link have both let go before a push or a
  // code-map write is accepted.
  always_ff @(posedge hclk) begin
    core_running_delay <= {core_running_delay[0], core_running_sync};
  end

  assign core_in_reset = !(core_running_sync && core_running_delay[0] && core_running_delay[1]);

  // status synchronizers
  logic core_idle_sync;
  logic [15:0] map_inuse_sync;
  logic re_error_sync;

  sync_2ff u_idle_sync (
    .clk      (hclk),
    .rst      (hrst),
    .async_in (core_idle),
    .sync_out (core_idle_sync)
  );

  sync_2ff #(
    .WIDTH       (16),
    .RESET_VALUE (16'hffff)
  ) u_inuse_sync (
    .clk      (hclk),
    .rst      (hrst),
    .async_in (map_inuse),
    .sync_out (map_inuse_sync)
  );

  sync_2ff u_error_sync (
    .clk      (hclk),
    .rst      (hrst),
    .async_in (re_error),
    .sync_out (re_error_sync)
  );

  // busy maps
  logic [2:0] refill_count;
  logic maps_held;
  logic [15:0] pushed_map;
  logic [15:0] busy_next;
  logic [15:0] busy;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      refill_count <= '0;
    end else if (!refill_count[2]) begin
      refill_count <= refill_count + 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      maps_held <= 1'b1;
    end else if (refill_count[2] && core_idle_sync) begin
      maps_held <= 1'b0;
    end
  end

  // A push completing in this cycle marks its map at once, because a
  // CMAP_WRITE whose address phase ends now is checked against busy.
  always_comb begin
    pushed_map = '0;
    pushed_map[desc_slot[31:28]] = desc_push;
  end

  assign busy_next = {16{maps_held}} | map_inuse_sync | desc_maps | pushed_map;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      busy <= '1;
    end else begin
      busy <= busy_next;
    end
  end

  // transfer errors
  function automatic logic transfer_error(
    input logic [5:0] flags,
    input logic [2:0] transfer_size,
    input logic       transfer_write,
    input logic       queue_full,
    input logic       link_pending,
    input logic       core_reset
  );
    logic error;
    error = transfer_size != 3'd2 || flags == '0;
    if (transfer_write && (flags[GROUP_DESC] || flags[GROUP_PUSH]) && queue_full) begin
      error = 1'b1;
    end
    if (transfer_write && (flags[GROUP_PUSH] || flags[GROUP_CMAP]) && core_reset) begin
      error = 1'b1;
    end
    if (transfer_write && (flags[GROUP_STAGE] || flags[GROUP_CMAP]) && link_pending) begin
      error = 1'b1;
    end
    return error;
  endfunction

  // descriptor ranges
  // only the fields with a range are read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic descriptor_invalid(input logic [31:0] word0, input logic [31:0] word1);
    logic format3;
    logic [2:0] prbs;
    logic [8:0] prb_end;
    logic [3:0] symbols;
    logic [2:0] dmrs;
    logic [5:0] payload;
    logic [3:0] log2_length;
    logic [1:0] mode;
    logic invalid;
    format3 = word0[8];
    prbs = word0[11:9];
    prb_end = {1'b0, word0[23:16]} + {6'd0, prbs};
    symbols = word1[3:0];
    dmrs = word1[6:4];
    payload = word1[13:8];
    log2_length = word1[19:16];
    mode = word1[21:20];
    invalid = prbs == 3'd0 || prbs > 3'd4 || prb_end > 9'd256;
    invalid = invalid || payload < 6'd3 || payload > 6'd53;
    if (format3) begin
      invalid = invalid || prbs == 3'd3 || symbols < 4'd4 || symbols > 4'd14;
      invalid = invalid || !(dmrs == 3'd1 || dmrs == 3'd2 || dmrs == 3'd4);
    end else begin
      invalid = invalid || symbols == 4'd0 || symbols > 4'd2;
    end
    if (payload >= 6'd12) begin
      invalid = invalid || log2_length < 4'd5 || log2_length > 4'd9 || mode == 2'd3;
    end
    return invalid;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // address phase
  logic active;
  logic ready;
  logic response;
  logic [5:0] group;
  logic [2:0] size;
  logic write;
  logic [3:0] word;
  logic complete;
  logic capture;
  logic [5:0] bus_group;
  logic bus_error;
  logic held_error;
  logic [31:0] check_word0;
  logic [31:0] check_word1;
  logic out_of_range;
  logic bus_full;
  logic bus_refused;
  logic held_refused;
  logic desc_error;

  assign complete = active && ready && !response;
  assign capture = hsel && htrans[1] && hready;
  assign bus_group = decode(haddr);

  // Writes completing in this cycle are counted before the next address
  // phase is checked, because they take effect only at this clock edge.
  // A DESC word written in this cycle is checked as written, because a push
  // whose address phase ends now sees the slot only after this clock edge.
  assign check_word0 = desc_write && desc_word == 4'd0 ? write_data : desc_next[31:0];
  assign check_word1 = desc_write && desc_word == 4'd1 ? write_data : desc_next[63:32];
  assign out_of_range = descriptor_invalid(check_word0, check_word1);

  // A push refused for a full queue or for the core reset is not checked,
  // because its slot then holds a queued descriptor or moves with the reset.
  assign bus_full = desc_count[1] || (desc_count[0] && desc_push);
  assign bus_refused = hwrite && bus_group[GROUP_PUSH] && hsize == 3'd2 && !bus_full && !core_in_reset
                       && out_of_range;
  assign held_refused = write && group[GROUP_PUSH] && size == 3'd2 && !desc_count[1] && !core_in_reset
                        && out_of_range;

  assign bus_error = transfer_error(bus_group, hsize, hwrite, bus_full,
                                    cmap_pending || cmap_request, core_in_reset)
                     || bus_refused;
  assign held_error = transfer_error(group, size, write, desc_count[1], cmap_pending, core_in_reset)
                      || (write && group[GROUP_CMAP] && busy_next[hwdata[3:0]])
                      || held_refused;

  // These flops take the hresetn pin as their reset, so that the first
  // transfer after hresetn rises is captured while hrst is still high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      active <= 1'b0;
      ready <= 1'b1;
      response <= 1'b0;
    end else if (active && response && !ready) begin
      ready <= 1'b1;
    end else if (active && !ready) begin
      if (!hrst) begin
        ready <= !held_error;
        response <= held_error;
      end
    end else if (capture) begin
      active <= 1'b1;
      if (hrst) begin
        ready <= 1'b0;
        response <= 1'b0;
      end else begin
        ready <= !bus_error && !(hwrite && bus_group[GROUP_CMAP]);
        response <= bus_error;
      end
    end else begin
      active <= 1'b0;
      ready <= 1'b1;
      response <= 1'b0;
    end
  end

  // refused descriptors, sticky until hresetn
  always_ff @(posedge hclk) begin
    if (hrst) begin
      desc_error <= 1'b0;
    end else if (active && !ready && !response) begin
      desc_error <= desc_error || held_refused;
    end else if (capture && !(active && !ready)) begin
      desc_error <= desc_error || bus_refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (capture && (!active || ready)) begin
      group <= bus_group;
      size <= hsize;
      write <= hwrite;
      word <= haddr[5:2];
    end
  end

  // A CMAP_WRITE that is not refused at once takes one wait state, because its map
  // number arrives with the data and the busy check must be registered before the response.
  assign hreadyout = ready;
  assign hresp = response;

  // register writes
  logic write_done;

  assign write_done = complete && write;
  assign write_data = hwdata;
  assign desc_write = write_done && group[GROUP_DESC];
  assign desc_word = word;
  assign desc_push = write_done && group[GROUP_PUSH];
  assign stage_write = write_done && group[GROUP_STAGE];
  assign stage_index = word[2:0];
  assign cmap_request = write_done && group[GROUP_CMAP];

  // read data
  logic [31:0] status_word;
  logic [31:0] desc_read;
  logic [31:0] stage_read;

  assign status_word = {busy, 9'd0, desc_error, re_error_sync, cmap_pending, core_idle_sync, core_in_reset,
                        desc_count};

  always_comb begin
    desc_read = '0;
    for (int index = 0; index < 13; index++) begin
      if (word == 4'(index)) begin
        desc_read = desc_slot[32 * index +: 32];
      end
    end
  end

  assign stage_read = stage_data[32 * word[2:0] +: 32];

  always_comb begin
    hrdata = '0;
    if (!write) begin
      if (group[GROUP_ID]) begin
        hrdata = ID_VALUE;
      end
      if (group[GROUP_STATUS]) begin
        hrdata = status_word;
      end
      if (group[GROUP_DESC]) begin
        hrdata = desc_read;
      end
      if (group[GROUP_STAGE]) begin
        hrdata = stage_read;
      end
    end
  end

endmodule
