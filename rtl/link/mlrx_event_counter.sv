// Status counter

module mlrx_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  logic counter_clk;

  mlrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (increment != 3'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 32'(increment);
    end
  end

endmodule
