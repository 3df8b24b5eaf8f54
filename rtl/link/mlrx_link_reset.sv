// Partition reset handshake

module mlrx_link_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic lnk_rst_n,

  output logic core_pin_rst_n,
  output logic core_side_rst_n,
  output logic link_side_rst_n,
  output logic core_up_at_link,
  output logic active
);

  logic link_pin_rst_n;
  logic request;
  logic request_at_link;
  logic acknowledge;
  logic acknowledge_at_core;
  logic link_up_at_core;

  // Synchronize the port resets
  mlrx_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_pin_rst_n)
  );

  mlrx_reset_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (lnk_rst_n),
    .rst_n_out (link_pin_rst_n)
  );

  // Hold the link reset request until the link side acknowledges it
  always_ff @(posedge core_clk) begin
    if (!core_pin_rst_n) begin
      request <= 1'b1;
    end else if (acknowledge_at_core) begin
      request <= 1'b0;
    end
  end

  mlrx_sync u_request_sync (
    .clk (link_clk),
    .d   (request),
    .q   (request_at_link)
  );

  // Reset the link side and acknowledge once its flops have seen the reset
  always_ff @(posedge link_clk) begin
    link_side_rst_n <= link_pin_rst_n & ~request_at_link;
    acknowledge <= request_at_link & ~link_side_rst_n;
  end

  mlrx_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_at_core)
  );

  mlrx_sync u_link_up_sync (
    .clk (core_clk),
    .d   (link_side_rst_n),
    .q   (link_up_at_core)
  );

  // Release the core side only after the whole handshake and with the link side up
  always_ff @(posedge core_clk) begin
    core_side_rst_n <= core_pin_rst_n & ~request & ~acknowledge_at_core & link_up_at_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  mlrx_sync u_core_up_sync (
    .clk (link_clk),
    .d   (core_side_rst_n),
    .q   (core_up_at_link)
  );

endmodule
