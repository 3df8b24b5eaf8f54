// AXI4-Stream output stage

module mlrx_rob_axis #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic         beat_last,
  input  logic [17:0]  beat_user,
  output logic         beat_taken,
  output logic         count_released,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [17:0]  m_axis_tuser
);

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   bytes;
    logic         last;
    logic [17:0]  user;
  } beat_t;

  beat_t                        beat;
  beat_t                        head;
  logic [$clog2(DEPTH+1)-1:0]   count;
  logic                         pop;
  logic [15:0]                  head_keep;
  logic                         out_clk;

  // Queue the beats in flight
  // Every beat goes through the queue, so the output ready reaches only the
  // queue head and the output register enable.
  assign beat.data = beat_data;
  assign beat.bytes = beat_bytes;
  assign beat.last = beat_last;
  assign beat.user = beat_user;
  assign pop = count != '0 && (!m_axis_tvalid || m_axis_tready);

  mlrx_rob_queue #(
    .WIDTH ($bits(beat_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data (beat),
    .pop       (pop),
    .head_data (head),
    .count     (count)
  );

  // Load the output register from the queue head
  assign head_keep = head.last && head.bytes != 4'd0 ? 16'hFFFF >> (5'd16 - {1'b0, head.bytes}) : 16'hFFFF;

  mlrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= head.data;
    m_axis_tkeep <= head_keep;
    m_axis_tlast <= head.last;
    m_axis_tuser <= head.user;
  end

  assign beat_taken = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      count_released <= 1'b0;
    end else begin
      if (pop) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      count_released <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
