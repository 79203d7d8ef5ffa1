module desc_fifo (
  input  logic         hclk,
  input  logic         hrst,
  input  logic         rst_n,
  input  logic [31:0]  write_data,
  input  logic         desc_write,
  input  logic [3:0]   desc_word,
  input  logic         desc_push,
  output logic [1:0]   desc_count,
  output logic [15:0]  desc_maps,
  output logic [415:0] desc_slot,
  output logic [63:0]  desc_next,
  input  logic         clk,
  input  logic         rst,
  input  logic         hresetn,
  output logic [1:0]   dq_count,
  output logic         dq_open,
  output logic [415:0] dq_entry0,
  output logic [415:0] dq_entry1,
  input  logic         dq_pop
);

  // hclk side
  logic core_running;
  logic write_clear;
  logic [1:0] write_gray;
  logic [1:0] write_binary;
  logic [1:0] write_next;
  logic [1:0] read_gray;
  logic [1:0] read_gray_sync;
  logic [1:0] read_gray_late;
  logic [1:0] read_binary_sync;
  logic [1:0] read_binary_late;
  logic [1:0] write_count;
  logic [1:0] queued_count;

  // Left without reset so that it follows rst_n through the hclk reset.
  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  assign write_clear = hrst || !core_running;
  assign write_binary = {write_gray[1], write_gray[1] ^ write_gray[0]};
  assign write_next = write_binary + 2'd1;

  sync_2ff #(
    .WIDTH (2)
  ) u_read_pointer_sync (
    .clk      (hclk),
    .rst      (write_clear),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign read_binary_sync = {read_gray_sync[1], read_gray_sync[1] ^ read_gray_sync[0]};
  assign write_count = write_binary - read_binary_sync;
  assign desc_count = write_count[1] ? 2'd2 : write_count;

  always_ff @(posedge hclk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (desc_push && !write_count[1]) begin
      write_gray <= {write_next[1], write_next[1] ^ write_next[0]};
    end
  end

  // The busy view lags the read pointer by one cycle so that a popped map
  // is still marked until the core's in-use flag has crossed.
  always_ff @(posedge hclk) begin
    if (write_clear) begin
      read_gray_late <= '0;
    end else begin
      read_gray_late <= read_gray_sync;
    end
  end

  assign read_binary_late = {read_gray_late[1], read_gray_late[1] ^ read_gray_late[0]};
  assign queued_count = write_binary - read_binary_late;

  // storage
  logic [12:0][31:0] storage [2];

  always_ff @(posedge hclk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 0; word < 13; word++) begin
        if (desc_write && write_binary[0] == 1'(slot) && desc_word == 4'(word)) begin
          storage[slot][word] <= write_data;
        end
      end
    end
  end

  assign desc_slot = storage[write_binary[0]];

  // words 0 and 1 of the slot that the next push fills
  // A push completing in this cycle moves the write pointer at this clock edge.
  logic next_slot;

  assign next_slot = write_binary[0] ^ desc_push;
  assign desc_next = {storage[next_slot][1], storage[next_slot][0]};

  // queued maps
  logic [3:0] oldest_map;
  logic [3:0] newest_map;

  assign oldest_map = storage[read_binary_late[0]][0][31:28];
  assign newest_map = storage[!read_binary_late[0]][0][31:28];

  always_comb begin
    desc_maps = '0;
    if (queued_count != 2'd0) begin
      desc_maps[oldest_map] = 1'b1;
    end
    if (queued_count[1]) begin
      desc_maps[newest_map] = 1'b1;
    end
  end

  // clk side
  logic ahb_running;
  logic read_clear;
  logic [1:0] write_gray_sync;
  logic [1:0] write_binary_sync;
  logic [1:0] read_binary;
  logic [1:0] read_next;

  // Left without reset so that it follows hresetn through the clk reset.
  sync_2ff u_ahb_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (hresetn),
    .sync_out (ahb_running)
  );

  assign read_clear = rst || !ahb_running;

  // The pointers clear at the clk edge after read_clear rises, so dq_count
  // still shows the queue in the cycle before. A handshake registered at
  // that edge is offered only while dq_open is high: one offered earlier
  // is taken while the queue still holds its descriptor.
  assign dq_open = !read_clear;

  sync_2ff #(
    .WIDTH (2)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst      (read_clear),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign write_binary_sync = {write_gray_sync[1], write_gray_sync[1] ^ write_gray_sync[0]};
  assign read_binary = {read_gray[1], read_gray[1] ^ read_gray[0]};
  assign read_next = read_binary + 2'd1;
  assign dq_count = write_binary_sync - read_binary;

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_gray <= '0;
    end else if (dq_pop && dq_count != 2'd0) begin
      read_gray <= {read_next[1], read_next[1] ^ read_next[0]};
    end
  end

  assign dq_entry0 = storage[read_binary[0]];
  assign dq_entry1 = storage[!read_binary[0]];

endmodule
