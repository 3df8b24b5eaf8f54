// MPDU record boundary registers

module mlrx_record_in (
  input  logic             clk,
  input  logic             rst_n,

  // partition ports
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

  // Register the grants, the records and the safe pages
  // The reorder buffer counts four cycles from a grant to its record: this
  // grant register, two in the partition and the record register below. A
  // record and the safe page that leaves it out pass the same number of
  // registers, so the safe page never overtakes its record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_ready <= '0;
      rob_pd_valid <= '0;
      safe_valid <= '0;
    end else begin
      pd_ready <= rob_pd_ready;
      rob_pd_valid <= pd_valid;
      safe_valid <= st_safe_valid;
    end
  end

  always_ff @(posedge clk) begin
    rob_pd_addr <= pd_addr;
    rob_pd_lane <= pd_lane;
    rob_pd_length <= pd_length;
    rob_pd_sn <= pd_sn;
    rob_pd_tid <= pd_tid;
    rob_pd_verdict <= pd_verdict;
    safe_page <= st_safe_page;
  end

endmodule
