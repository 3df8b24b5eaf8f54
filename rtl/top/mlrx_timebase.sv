// Core time base

module mlrx_timebase (
  input  logic            clk,
  input  logic            rst_n,
  output logic [15:0]     time_next,
  output logic [3:0][15:0] time_base
);

  logic [15:0] count;

  // Count core cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

  // Drive one copy per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        time_base[n] <= count;
      end
    end
  end

  // The partitions see the count one cycle late, so the count is the time
  // that their ports will show in the next cycle.
  assign time_next = count;

endmodule
