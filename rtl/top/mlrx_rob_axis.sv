// AXI4-Stream output stage

module mlrx_rob_axis #(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     alloc_valid,
  input  logic [3:0]               alloc_bytes,
  input  logic                     alloc_last,
  input  logic [17:0]              alloc_user,
  input  logic [3:0]               alloc_filled,
  output logic [$clog2(DEPTH)-1:0] alloc_index,
  output logic                     alloc_room,

  input  logic                     fill_low,
  input  logic                     fill_high,
  input  logic [$clog2(DEPTH)-1:0] fill_index,
  input  logic [1:0]               fill_lane,
  input  logic [127:0]             fill_data,

  output logic                     count_released,

  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic [127:0]             m_axis_tdata,
  output logic [15:0]              m_axis_tkeep,
  output logic                     m_axis_tlast,
  output logic [17:0]              m_axis_tuser
);

  localparam int IW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [3:0]  bytes;
    logic        last;
    logic [17:0] user;
  } info_t;

  info_t [DEPTH-1:0]        info_q;
  logic [DEPTH-1:0][127:0]  data_q;
  logic [DEPTH-1:0][3:0]    filled_q;
  logic [DEPTH-1:0]         complete;
  logic [IW-1:0]            head_q;
  logic [IW-1:0]            tail_q;
  logic [CW-1:0]            count_q;
  logic [IW-1:0]            fill_prev;
  logic [3:0]               low_chunks;
  logic [127:0]             rotated;
  info_t                    alloc_info;
  info_t                    head;
  logic [15:0]              head_keep;
  logic                     head_ready;
  logic                     pop;
  logic [IW-1:0]            head_step;
  logic [CW-1:0]            count_kept;
  logic [CW-1:0]            count_popped;

  // Rotate the word to its beat position
  // Chunk c of a beat of an MPDU that starts in lane L comes from chunk
  // (c + L) mod 4 of a word. The low chunks (c < 4 - L) belong to the beat
  // of the same word index and the high chunks to the one before it.
  always_comb begin
    case (fill_lane)
      2'd0: rotated = fill_data;
      2'd1: rotated = {fill_data[31:0], fill_data[127:32]};
      2'd2: rotated = {fill_data[63:0], fill_data[127:64]};
      default: rotated = {fill_data[95:0], fill_data[127:96]};
    endcase
  end

  always_comb begin
    case (fill_lane)
      2'd0: low_chunks = 4'b1111;
      2'd1: low_chunks = 4'b0111;
      2'd2: low_chunks = 4'b0011;
      default: low_chunks = 4'b0001;
    endcase
  end

  assign fill_prev = fill_index == '0 ? IW'(DEPTH - 1) : fill_index - 1'b1;

  // Beat places
  // A place is taken in beat order and filled chunk by chunk as its words
  // arrive, in any order. Chunks that no word fills are marked at the start.
  assign alloc_info.bytes = alloc_bytes;
  assign alloc_info.last = alloc_last;
  assign alloc_info.user = alloc_user;
  assign alloc_index = tail_q;
  assign alloc_room = count_q != CW'(DEPTH);

  for (genvar e = 0; e < DEPTH; e++) begin : g_place
    logic       take;
    logic       low_hit;
    logic       high_hit;
    logic [3:0] write;
    logic       info_clk;
    info_t      info_r;

    assign take = alloc_valid && tail_q == IW'(e);
    assign low_hit = fill_low && fill_index == IW'(e);
    assign high_hit = fill_high && fill_prev == IW'(e);
    assign write = ({4{low_hit}} & low_chunks) | ({4{high_hit}} & ~low_chunks);

    mlrx_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (take),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_r <= alloc_info;
    end

    assign info_q[e] = info_r;

    for (genvar c = 0; c < 4; c++) begin : g_chunk
      logic        chunk_clk;
      logic [31:0] chunk_r;

      mlrx_clock_gate u_gate (
        .clk       (clk),
        .enable    (write[c]),
        .scan_en   (scan_en),
        .gated_clk (chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        chunk_r <= rotated[32*c +: 32];
      end

      assign data_q[e][32*c +: 32] = chunk_r;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q[e] <= 4'd0;
      end else if (take) begin
        filled_q[e] <= alloc_filled;
      end else begin
        filled_q[e] <= filled_q[e] | write;
      end
    end

    assign complete[e] = &filled_q[e];
  end

  // Pop the head place once every chunk is filled
  // The next count and head are formed for both values of the output ready
  // and selected by it last, because the ready arrives late from the east
  // edge.
  assign head_ready = count_q != '0 && complete[head_q];
  assign pop = head_ready && (!m_axis_tvalid || m_axis_tready);
  assign head_step = head_q == IW'(DEPTH - 1) ? '0 : head_q + 1'b1;
  assign count_kept = count_q + CW'(alloc_valid);
  assign count_popped = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q == IW'(DEPTH - 1) ? '0 : tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_step;
      end
      count_q <= pop ? count_popped : count_kept;
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops start at random values
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    do @(posedge clk); while (rst_n !== 1'b0);
    reset_seen = 1'b1;
  end

  // Places are taken only when free, and words fill only taken places
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(alloc_valid && count_q == CW'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((fill_low || fill_high) && count_q == '0));
`endif

  // Load the output register from the head place
  assign head = info_q[head_q];
  assign head_keep = head.last && head.bytes != 4'd0 ? 16'hFFFF >> (5'd16 - {1'b0, head.bytes}) : 16'hFFFF;

  // The output register takes its load as a data enable on the free clock,
  // not through a clock gate. The load depends on m_axis_tready, which
  // arrives 520 ps into the cycle, and a clock gate's enable must settle
  // before the gate's own clock, which the top's tree brings about 220 ps
  // ahead of its registers: on the fourth build's global routes that enable
  // missed setup by 27.7 ps at the slow corner.
  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= data_q[head_q];
      m_axis_tkeep <= head_keep;
      m_axis_tuser <= head.user;
    end
  end

  // Reset the control bits, so that none is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      count_released <= 1'b0;
    end else begin
      if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= head.last;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      count_released <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
