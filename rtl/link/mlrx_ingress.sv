// Link event ingress

module mlrx_ingress (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_clear,
  input  logic        core_up,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        scan_en,

  input  logic        lnk_evt_valid,
  output logic        lnk_evt_ready,
  input  logic [63:0] lnk_evt_data,

  output logic        event_valid,
  input  logic        event_ready,
  output logic [63:0] event_data
);

  logic        accept;
  logic        port_valid;
  logic [63:0] port_data;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_load;
  logic        hold_valid_next;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        push;
  logic        port_clk;
  logic        hold_clk;

  assign accept = lnk_evt_valid & lnk_evt_ready;

  // Capture the pin word
  mlrx_clock_gate u_port_gate (
    .clk       (link_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= lnk_evt_data;
  end

  // Offer the hold word first, then the port word
  assign fifo_valid = hold_valid | port_valid;
  assign fifo_data = hold_valid ? hold_data : port_data;
  assign push = fifo_valid & fifo_ready;

  // Park the port word when the FIFO is not ready or the hold word goes first
  assign hold_load = port_valid & (hold_valid ? push : ~push);
  assign hold_valid_next = hold_load | (hold_valid & ~push);

  mlrx_clock_gate u_hold_gate (
    .clk       (link_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= port_data;
  end

  // The ready flop promises room for one more word, so a word taken from
  // the pin can always move on to the FIFO or to the hold register.
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      port_valid <= 1'b0;
      hold_valid <= 1'b0;
      lnk_evt_ready <= 1'b0;
    end else begin
      port_valid <= accept | (port_valid & hold_valid & ~push);
      hold_valid <= hold_valid_next;
      lnk_evt_ready <= core_up & ~hold_valid_next;
    end
  end

  // Cross into core_clk
  mlrx_cdc_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_event_fifo (
    .scan_en   (scan_en),
    .wr_clk    (link_clk),
    .wr_active (link_rst_n),
    .wr_clear  (link_clear),
    .wr_valid  (fifo_valid),
    .wr_ready  (fifo_ready),
    .wr_data   (fifo_data),
    .rd_clk    (core_clk),
    .rd_active (core_rst_n),
    .rd_clear  (core_clear),
    .rd_valid  (event_valid),
    .rd_ready  (event_ready),
    .rd_data   (event_data)
  );

endmodule
