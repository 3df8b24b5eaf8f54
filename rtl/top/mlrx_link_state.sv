// Per-link reset and flush state

module mlrx_link_state (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] st_active,
  input  logic [3:0] dw_ready,
  input  logic [3:0] issue,
  input  logic [3:0] close,

  output logic [3:0] link_active,
  output logic [3:0] link_ready,
  output logic [3:0] flushing
);

  logic [3:0]      issue_q;
  logic [3:0]      close_q;
  logic [3:0][6:0] jobs_open;
  logic [3:0]      jobs_any;

  // Register partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_active <= '0;
      link_ready  <= '0;
      issue_q     <= '0;
      close_q     <= '0;
    end else begin
      link_active <= st_active;
      link_ready  <= dw_ready;
      issue_q     <= issue;
      close_q     <= close;
    end
  end

  // Count jobs in the pool
  // A job counts from its first offered descriptor, because an offered
  // descriptor always completes its handshake. Only a core reset clears the
  // count. A link reset leaves it, so that the link's old returns are still
  // recognized and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_open <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (issue_q[n] && !close_q[n]) begin
          jobs_open[n] <= jobs_open[n] + 7'd1;
        end else if (close_q[n] && !issue_q[n] && jobs_any[n]) begin
          jobs_open[n] <= jobs_open[n] - 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      jobs_any[n] = |jobs_open[n];
    end
  end

  // Flush from a link reset until the count drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= '0;
    end else begin
      flushing <= ~link_active | (flushing & jobs_any);
    end
  end

endmodule
