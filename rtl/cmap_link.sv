module cmap_link (
  input  logic         hclk,
  input  logic         hrst,
  input  logic         rst_n,
  input  logic [31:0]  write_data,
  input  logic         stage_write,
  input  logic [2:0]   stage_index,
  input  logic         cmap_request,
  output logic         cmap_pending,
  output logic [255:0] stage_data,
  input  logic         clk,
  input  logic         rst,
  input  logic         hresetn,
  output logic         cm_valid,
  input  logic         cm_ready,
  output logic [3:0]   cm_map,
  output logic [1:0]   cm_word,
  output logic [255:0] cm_data
);

  // hclk side
  logic core_running;
  logic request_clear;
  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_sync;
  logic [7:0][31:0] stage;
  logic [3:0] request_map;
  logic [1:0] request_word;

  // Left without reset so that it follows rst_n through the hclk reset.
  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  assign request_clear = hrst || !core_running;

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst      (request_clear),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  assign cmap_pending = request_toggle ^ acknowledge_sync;

  // The staged word is frozen while a request is pending, because the clk
  // side copies it without a handshake of its own.
  always_ff @(posedge hclk) begin
    if (stage_write && !cmap_pending) begin
      stage[stage_index] <= write_data;
    end
  end

  assign stage_data = stage;

  always_ff @(posedge hclk) begin
    if (cmap_request && !cmap_pending) begin
      request_map <= write_data[3:0];
      request_word <= write_data[5:4];
    end
  end

  always_ff @(posedge hclk) begin
    if (request_clear) begin
      request_toggle <= 1'b0;
    end else if (cmap_request && !cmap_pending) begin
      request_toggle <= !request_toggle;
    end
  end

  // clk side
  logic ahb_running;
  logic link_clear;
  logic request_sync;
  logic request_seen;
  logic take;

  // Left without reset so that it follows hresetn through the clk reset.
  sync_2ff u_ahb_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (hresetn),
    .sync_out (ahb_running)
  );

  assign link_clear = rst || !ahb_running;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst      (link_clear),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign take = !cm_valid && request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (link_clear) begin
      request_seen <= 1'b0;
      cm_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (take) begin
      request_seen <= request_sync;
      cm_valid <= 1'b1;
    end else if (cm_valid && cm_ready) begin
      cm_valid <= 1'b0;
      acknowledge_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cm_data <= stage;
      cm_map <= request_map;
      cm_word <= request_word;
    end
  end

endmodule
