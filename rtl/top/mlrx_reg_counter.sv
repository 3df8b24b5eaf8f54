// Register counter

module mlrx_reg_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  events,
  output logic [31:0] count
);

  logic [1:0] events_q;
  logic       count_gclk;

  // Register events at the source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // Count and wrap
  mlrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (|events_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(events_q);
    end
  end

endmodule
