// Clock-crossing FIFO

module mlrx_cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_active,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_active,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0]   wr_binary;
  logic [ADDR_BITS:0]   wr_gray;
  logic [ADDR_BITS:0]   rd_binary;
  logic [ADDR_BITS:0]   rd_gray;
  logic [ADDR_BITS:0]   rd_gray_at_wr;
  logic [ADDR_BITS:0]   wr_gray_at_rd;
  logic [WIDTH-1:0]     entry [DEPTH];
  logic                 push;
  logic                 pop;
  logic [ADDR_BITS:0]   wr_binary_next;
  logic [ADDR_BITS:0]   rd_binary_next;
  logic                 full;
  logic                 empty;

  // Cross the pointers
  mlrx_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  mlrx_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // Write side
  // An inactive side holds its pointer until it is told to clear it. The
  // reset handshake clears the two pointers only while both sides are
  // inactive, so neither side acts on the other's pointer as it jumps.
  assign full = (wr_gray ^ rd_gray_at_wr) == {2'b11, {(ADDR_BITS - 1){1'b0}}};
  assign wr_ready = wr_active & ~full;
  assign push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(push);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Store entries under their own clock gates
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    mlrx_clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (push && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[index] = value;
  end

  // Read side
  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_valid = rd_active & ~empty;
  assign rd_data = entry[rd_binary[ADDR_BITS-1:0]];
  assign pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(pop);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
