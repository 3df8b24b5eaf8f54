// MPDU record input

module mlrx_record_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       link_active,

  // partition record ports
  input  logic [3:0]       pd_valid,
  output logic [3:0]       pd_ready,
  input  logic [3:0][10:0] pd_addr,
  input  logic [3:0][1:0]  pd_lane,
  input  logic [3:0][13:0] pd_length,
  input  logic [3:0][11:0] pd_sn,
  input  logic [3:0][3:0]  pd_tid,
  input  logic [3:0][2:0]  pd_verdict,
  input  logic [3:0][6:0]  st_safe_page,
  input  logic [3:0]       st_safe_valid,

  // reorder buffer
  output logic [3:0]       rob_pd_valid,
  input  logic [3:0]       rob_pd_ready,
  output logic [3:0][10:0] rob_pd_addr,
  output logic [3:0][1:0]  rob_pd_lane,
  output logic [3:0][13:0] rob_pd_length,
  output logic [3:0][11:0] rob_pd_sn,
  output logic [3:0][3:0]  rob_pd_tid,
  output logic [3:0][2:0]  rob_pd_verdict,
  output logic [3:0][6:0]  safe_page,
  output logic [3:0]       safe_valid
);

  for (genvar n = 0; n < 4; n++) begin : g_link
    logic            in_valid;
    logic [45:0]     in_record;
    logic [6:0]      in_safe_page;
    logic            in_safe_valid;
    logic            ready_d1;
    logic            ready_d2;
    logic [3:0][45:0] entry;
    logic [3:0]      entry_gclk;
    logic [1:0]      wr;
    logic [1:0]      rd;
    logic [2:0]      fill;
    logic            pop;
    logic [2:0]      occupancy;
    logic [2:0]      in_flight;
    logic            safe_gclk;

    // Register the record port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid      <= 1'b0;
        in_safe_valid <= 1'b0;
      end else begin
        in_valid      <= pd_valid[n];
        in_safe_valid <= st_safe_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      in_record    <= {pd_addr[n], pd_lane[n], pd_length[n], pd_sn[n], pd_tid[n], pd_verdict[n]};
      in_safe_page <= st_safe_page[n];
    end

    // Queue records for the reorder buffer
    for (genvar e = 0; e < 4; e++) begin : g_entry
      mlrx_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid && wr == 2'(e)),
        .scan_en   (scan_en),
        .gated_clk (entry_gclk[e])
      );

      logic [45:0] record;

      always_ff @(posedge entry_gclk[e]) begin
        record <= in_record;
      end

      assign entry[e] = record;
    end

    assign pop = fill != 3'd0 && rob_pd_ready[n];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr   <= '0;
        rd   <= '0;
        fill <= '0;
      end else begin
        wr   <= wr + 2'(in_valid);
        rd   <= rd + 2'(pop);
        fill <= fill + 3'(in_valid) - 3'(pop);
      end
    end

    assign rob_pd_valid[n] = fill != 3'd0;
    assign {rob_pd_addr[n], rob_pd_lane[n], rob_pd_length[n],
            rob_pd_sn[n], rob_pd_tid[n], rob_pd_verdict[n]} = entry[rd];

    // Grant records that the queue can always take
    // Every record with valid set is taken, and the partition sends one
    // only in the cycle after it has registered ready, so up to three
    // grants can be in flight when ready falls.
    assign occupancy = fill + 3'(in_valid) - 3'(pop);
    assign in_flight = 3'(pd_ready[n]) + 3'(ready_d1) + 3'(ready_d2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pd_ready[n] <= 1'b0;
        ready_d1    <= 1'b0;
        ready_d2    <= 1'b0;
      end else begin
        pd_ready[n] <= link_active[n] && occupancy + in_flight <= 3'd3;
        ready_d1    <= pd_ready[n];
        ready_d2    <= ready_d1;
      end
    end

    // Pass the safe page on once its records have reached the reorder buffer
    // The partition moves its safe page past an MPDU when it sends the
    // record, so a newer safe page is held back while a record still waits
    // here. Otherwise the reorder buffer could free that MPDU's pages.
    mlrx_clock_gate u_safe_gate (
      .clk       (clk),
      .enable    ((fill == 3'd0 && !in_valid) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (safe_gclk)
    );

    always_ff @(posedge safe_gclk) begin
      if (!rst_n) begin
        safe_page[n]  <= '0;
        safe_valid[n] <= 1'b0;
      end else begin
        safe_page[n]  <= in_safe_page;
        safe_valid[n] <= in_safe_valid;
      end
    end
  end

endmodule
