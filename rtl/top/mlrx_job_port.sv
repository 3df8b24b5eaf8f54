// Job port output stage

module mlrx_job_port #(
  parameter logic [1:0] TYPE = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // link heads of this type
  input  logic [3:0]       eligible,
  input  logic [3:0][15:0] key,
  input  logic [3:0][5:0]  slot,
  input  logic [3:0][15:0] deadline,
  input  logic [3:0][15:0] param,
  output logic [3:0]       consume,

  // job port
  output logic            job_valid,
  input  logic            job_ready,
  output logic [63:0]     job_desc
);

  logic [3:0][3:0] first;
  logic [3:0]      winner;
  logic            load;
  logic [63:0]     desc_next;
  logic            desc_gclk;

  // Compare deadlines between links
  // Link i goes before link j when its key is lower, read as a signed
  // number, or equal with i the lower link.
  for (genvar i = 0; i < 4; i++) begin : g_first
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (i < j) begin : g_lower
        assign first[i][j] = $signed(key[i]) <= $signed(key[j]);
      end else if (i > j) begin : g_higher
        assign first[i][j] = $signed(key[i]) < $signed(key[j]);
      end else begin : g_self
        assign first[i][j] = 1'b1;
      end
    end
  end

  // Pick the earliest eligible link
  for (genvar i = 0; i < 4; i++) begin : g_winner
    assign winner[i] = eligible[i] && &(~eligible | first[i]);
  end

  // Load the output stage when it is empty or its descriptor is taken
  assign load    = |eligible && (!job_valid || job_ready);
  assign consume = winner & {4{load}};

  always_comb begin
    desc_next = '0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i]) begin
        desc_next = desc_next | {2'(i), slot[i], deadline[i], TYPE, 22'd0, param[i]};
      end
    end
  end

  mlrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    job_desc <= desc_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= load || (job_valid && !job_ready);
    end
  end

endmodule
