module guard_proof (
  input logic         hclk,
  input logic         clk,
  input logic         hresetn,
  input logic         rst_n,
  input logic         hrst_free,
  input logic         rst_free,
  input logic         hsel,
  input logic [11:0]  haddr,
  input logic [1:0]   htrans,
  input logic         hwrite,
  input logic [2:0]   hsize,
  input logic [31:0]  hwdata,
  input logic         hready,
  input logic         core_idle,
  input logic [15:0]  map_inuse,
  input logic         re_error,
  input logic         cmap_pending,
  input logic [255:0] stage_data,
  input logic         dq_pop
);

  logic hrst;
  logic rst;

`ifdef PORTS
  // resets as the block's top level makes them, outside test mode
  reset_sync u_ahb_reset (
    .clk(hclk),
    .reset_n(hresetn),
    .test_mode(1'b0),
    .rst(hrst)
  );

  reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(1'b0),
    .rst(rst)
  );
`else
  assign hrst = hrst_free;
  assign rst = rst_free;
`endif

  // patched block
  logic         hreadyout, m_hreadyout;
  logic [31:0]  hrdata, m_hrdata;
  logic         hresp, m_hresp;
  logic [31:0]  write_data, m_write_data;
  logic         desc_write, m_desc_write;
  logic [3:0]   desc_word, m_desc_word;
  logic         desc_push, m_desc_push;
  logic         stage_write, m_stage_write;
  logic [2:0]   stage_index, m_stage_index;
  logic         cmap_request, m_cmap_request;
  logic [1:0]   desc_count, m_desc_count;
  logic [15:0]  desc_maps, m_desc_maps;
  logic [415:0] desc_slot, m_desc_slot;
  logic [63:0]  desc_next, m_desc_next;
  logic [1:0]   dq_count, m_dq_count;
  logic [415:0] dq_entry0, m_dq_entry0;
  logic [415:0] dq_entry1, m_dq_entry1;

  ahb_regs u_regs (
    .hclk(hclk),
    .hrst(hrst),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .core_idle(core_idle),
    .map_inuse(map_inuse),
    .re_error(re_error),
    .write_data(write_data),
    .desc_write(desc_write),
    .desc_word(desc_word),
    .desc_push(desc_push),
    .desc_count(desc_count),
    .desc_maps(desc_maps),
    .desc_slot(desc_slot),
    .desc_next(desc_next),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .cmap_request(cmap_request),
    .cmap_pending(cmap_pending),
    .stage_data(stage_data)
  );

  desc_fifo u_desc_fifo (
    .hclk(hclk),
    .hrst(hrst),
    .rst_n(rst_n),
    .write_data(write_data),
    .desc_write(desc_write),
    .desc_word(desc_word),
    .desc_push(desc_push),
    .desc_count(desc_count),
    .desc_maps(desc_maps),
    .desc_slot(desc_slot),
    .desc_next(desc_next),
    .clk(clk),
    .rst(rst),
    .hresetn(hresetn),
    .dq_count(dq_count),
    .dq_entry0(dq_entry0),
    .dq_entry1(dq_entry1),
    .dq_pop(dq_pop)
  );

  // the same without the full-queue guard
  ahb_regs_guard u_mutant_regs (
    .hclk(hclk),
    .hrst(hrst),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(m_hreadyout),
    .hrdata(m_hrdata),
    .hresp(m_hresp),
    .core_idle(core_idle),
    .map_inuse(map_inuse),
    .re_error(re_error),
    .write_data(m_write_data),
    .desc_write(m_desc_write),
    .desc_word(m_desc_word),
    .desc_push(m_desc_push),
    .desc_count(m_desc_count),
    .desc_maps(m_desc_maps),
    .desc_slot(m_desc_slot),
    .desc_next(m_desc_next),
    .stage_write(m_stage_write),
    .stage_index(m_stage_index),
    .cmap_request(m_cmap_request),
    .cmap_pending(cmap_pending),
    .stage_data(stage_data)
  );

  desc_fifo u_mutant_fifo (
    .hclk(hclk),
    .hrst(hrst),
    .rst_n(rst_n),
    .write_data(m_write_data),
    .desc_write(m_desc_write),
    .desc_word(m_desc_word),
    .desc_push(m_desc_push),
    .desc_count(m_desc_count),
    .desc_maps(m_desc_maps),
    .desc_slot(m_desc_slot),
    .desc_next(m_desc_next),
    .clk(clk),
    .rst(rst),
    .hresetn(hresetn),
    .dq_count(m_dq_count),
    .dq_entry0(m_dq_entry0),
    .dq_entry1(m_dq_entry1),
    .dq_pop(dq_pop)
  );

`ifdef PORTS
  // Only the interface's reset rules are assumed. Each reset is held low for 16 hclk cycles, and clk
  // (800 MHz) rises at least once in every hclk (400 MHz) cycle. The proof fails without either.
  logic hclk_last = 1'b0;
  logic clk_last = 1'b0;
  logic hresetn_last = 1'b0;
  logic rst_n_last = 1'b0;
  logic [4:0] hresetn_low = '0;
  logic [4:0] rst_n_low = '0;
  logic clk_rose = 1'b1;
  logic hclk_edge;
  logic clk_edge;

  assign hclk_edge = hclk && !hclk_last;
  assign clk_edge = clk && !clk_last;

  always_ff @($global_clock) begin
    hclk_last <= hclk;
    clk_last <= clk;
    hresetn_last <= hresetn;
    rst_n_last <= rst_n;
    if (hresetn) begin
      hresetn_low <= '0;
    end else if (hclk_edge && !hresetn_low[4]) begin
      hresetn_low <= hresetn_low + 5'd1;
    end
    if (rst_n) begin
      rst_n_low <= '0;
    end else if (hclk_edge && !rst_n_low[4]) begin
      rst_n_low <= rst_n_low + 5'd1;
    end
    if (hclk_edge) begin
      clk_rose <= clk_edge;
    end else if (clk_edge) begin
      clk_rose <= 1'b1;
    end
  end

  always_comb begin
    if (hresetn && !hresetn_last) begin
      assume (hresetn_low[4]);
    end
    if (rst_n && !rst_n_last) begin
      assume (rst_n_low[4]);
    end
    if (hclk_edge) begin
      assume (clk_rose || clk_edge);
    end
  end
`endif

  // outputs of both modules, in every step
  always_comb begin
    assert ({m_hrdata, m_hresp, m_hreadyout} == {hrdata, hresp, hreadyout});
  end

  always_comb begin
    assert ({m_write_data, m_desc_write, m_desc_word, m_desc_push, m_stage_write, m_stage_index, m_cmap_request}
            == {write_data, desc_write, desc_word, desc_push, stage_write, stage_index, cmap_request});
  end

  always_comb begin
    assert ({m_desc_count, m_desc_maps, m_desc_slot, m_desc_next, m_dq_count, m_dq_entry0, m_dq_entry1}
            == {desc_count, desc_maps, desc_slot, desc_next, dq_count, dq_entry0, dq_entry1});
  end

endmodule
