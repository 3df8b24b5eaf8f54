// Release engine

module mlrx_rob_release #(
  parameter int BEATS = 8,
  parameter int READS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     job_valid,
  output logic                     job_ready,
  input  logic [10:0]              job_addr,
  input  logic [1:0]               job_lane,
  input  logic [13:0]              job_length,
  input  logic [17:0]              job_user,

  output logic [6:0]               chain_page,
  input  logic [6:0]               chain_next,

  input  logic [1:0]               write_valid,
  input  logic [1:0][2:0]          write_bank,
  output logic                     read_valid,
  output logic [10:0]              read_addr,
  output logic [7:0]               read_next,

  output logic                     alloc_valid,
  output logic [3:0]               alloc_bytes,
  output logic                     alloc_last,
  output logic [17:0]              alloc_user,
  output logic [3:0]               alloc_filled,
  input  logic [$clog2(BEATS)-1:0] alloc_index,
  input  logic                     alloc_room,

  output logic                     fill_low,
  output logic                     fill_high,
  output logic [$clog2(BEATS)-1:0] fill_index,
  output logic [1:0]               fill_lane,

  input  logic                     packet_taken,
  output logic                     done_valid,
  output logic [6:0]               done_page
);

  localparam int IW = $clog2(BEATS);
  localparam int RW = $clog2(READS + 1);

  typedef struct packed {
    logic [10:0]   addr;
    logic          low;
    logic          high;
    logic [IW-1:0] index;
    logic [1:0]    lane;
  } read_t;

  typedef struct packed {
    logic          low;
    logic          high;
    logic [IW-1:0] index;
    logic [1:0]    lane;
  } tag_t;

  logic        next_valid_q;
  logic [10:0] next_addr_q;
  logic [1:0]  next_lane_q;
  logic [3:0]  next_bytes_q;
  logic [17:0] next_user_q;
  logic [9:0]  next_beats_q;
  logic [9:0]  next_words_q;
  logic        next_clk;

  logic        active_q;
  logic [6:0]  page_q;
  logic [3:0]  word_q;
  logic [9:0]  beats_q;
  logic [9:0]  words_q;
  logic        first_q;
  logic [1:0]  lane_q;
  logic [3:0]  bytes_q;
  logic [17:0] user_q;
  logic [6:0]  start_q;
  logic        current_clk;

  logic        word_low;
  logic        word_high;
  logic        word_last;
  logic        take_word;
  logic        load_next;
  logic [3:0]  high_chunks;
  read_t       new_read;

  read_t [READS-1:0] read_q;
  logic [RW-1:0]     read_count_q;
  logic [RW-1:0]     new_position;
  logic [7:0]        bank_busy;
  logic [READS-1:0]  eligible;
  logic [READS-1:0]  pick;
  logic [READS-1:0]  shift;
  logic              waiting_read;
  logic              pick_new;
  logic              keep_new;
  read_t             picked;

  logic [2:0]   tag_valid_q;
  tag_t [2:0]   tag_q;

  logic [6:0]                   done_page_next;
  // The page queue cannot overflow, so its count is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(BEATS+3)-1:0]   page_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // Size the next MPDU
  // An MPDU that starts in lane L takes ceil((4L + length) / 16) words and
  // ceil(length / 16) beats, so it can take one word more than beats.
  assign job_ready = !next_valid_q;

  mlrx_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (job_valid && job_ready),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_addr_q <= job_addr;
    next_lane_q <= job_lane;
    next_bytes_q <= job_length[3:0];
    next_user_q <= job_user;
    next_beats_q <= 10'((job_length + 14'd15) >> 4);
    next_words_q <= 10'((job_length + 14'({job_lane, 2'b00}) + 14'd15) >> 4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else if (job_valid && job_ready) begin
      next_valid_q <= 1'b1;
    end else if (load_next) begin
      next_valid_q <= 1'b0;
    end
  end

  // Take one word per cycle in address order
  // Word j of an MPDU fills the low chunks of beat j and the high chunks of
  // beat j - 1, so the place of beat j is taken with word j.
  assign word_low = beats_q != 10'd0;
  assign word_high = lane_q != 2'd0 && !first_q;
  assign word_last = words_q == 10'd1;
  assign take_word = active_q && read_count_q != RW'(READS) && (!word_low || alloc_room);
  assign load_next = next_valid_q && (!active_q || (take_word && word_last));
  assign chain_page = page_q;

  always_comb begin
    case (lane_q)
      2'd0: high_chunks = 4'b0000;
      2'd1: high_chunks = 4'b1000;
      2'd2: high_chunks = 4'b1100;
      default: high_chunks = 4'b1110;
    endcase
  end

  assign alloc_valid = take_word && word_low;
  assign alloc_bytes = bytes_q;
  assign alloc_last = beats_q == 10'd1;
  assign alloc_user = user_q;
  assign alloc_filled = word_last ? high_chunks : 4'b0000;

  mlrx_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (take_word || load_next),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (load_next) begin
      page_q <= next_addr_q[10:4];
      word_q <= next_addr_q[3:0];
      beats_q <= next_beats_q;
      words_q <= next_words_q;
      first_q <= 1'b1;
      lane_q <= next_lane_q;
      bytes_q <= next_bytes_q;
      user_q <= next_user_q;
      start_q <= next_addr_q[10:4];
    end else begin
      beats_q <= beats_q - 10'(word_low);
      words_q <= words_q - 10'd1;
      first_q <= 1'b0;
      word_q <= word_q + 4'd1;
      if (word_q == 4'd15) begin
        page_q <= chain_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (load_next) begin
      active_q <= 1'b1;
    end else if (take_word && word_last) begin
      active_q <= 1'b0;
    end
  end

  // Pick the oldest read whose bank no writer can take
  // A bank is avoided for every candidate word at the port buffer heads,
  // stored or not, so the pick does not wait for the write decision and a
  // read never meets a write. The word taken in this cycle is the youngest
  // candidate and waits only when its bank is busy.
  always_comb begin
    bank_busy = 8'd0;
    for (int l = 0; l < 2; l++) begin
      if (write_valid[l]) begin
        bank_busy[write_bank[l]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < READS; p++) begin
      eligible[p] = RW'(p) < read_count_q && !bank_busy[read_q[p].addr[2:0]];
    end
  end

  always_comb begin
    pick = '0;
    for (int p = READS - 1; p >= 0; p--) begin
      if (eligible[p]) begin
        pick = '0;
        pick[p] = 1'b1;
      end
    end
  end

  assign waiting_read = |eligible;
  assign pick_new = take_word && !waiting_read && !bank_busy[word_q[2:0]];
  assign keep_new = take_word && !pick_new;

  always_comb begin
    picked = {$bits(read_t){pick_new}} & new_read;
    for (int p = 0; p < READS; p++) begin
      picked = picked | ({$bits(read_t){pick[p]}} & read_q[p]);
    end
  end

  assign read_valid = waiting_read || pick_new;
  assign read_addr = picked.addr;

  // Name the banks that the next cycle's read will likely need
  // The port buffers steer their next words off these banks: the oldest
  // waiting read and the word after the one taken now.
  always_comb begin
    read_next = '0;
    if (read_count_q != '0) begin
      read_next[read_q[0].addr[2:0]] = 1'b1;
    end
    if (active_q) begin
      read_next[word_q[2:0] + 3'd1] = 1'b1;
    end
  end

  // Keep the waiting reads in age order
  assign new_read.addr = {page_q, word_q};
  assign new_read.low = word_low;
  assign new_read.high = word_high;
  assign new_read.index = alloc_index;
  assign new_read.lane = lane_q;
  assign new_position = read_count_q - RW'(waiting_read);

  always_comb begin
    for (int p = 0; p < READS; p++) begin
      shift[p] = |(pick & READS'((1 << (p + 1)) - 1));
    end
  end

  for (genvar p = 0; p < READS; p++) begin : g_read
    logic  load_new;
    logic  read_clk;
    read_t read_r;

    assign load_new = keep_new && new_position == RW'(p);

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_new || shift[p]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    if (p == READS - 1) begin : g_top
      always_ff @(posedge read_clk) begin
        read_r <= new_read;
      end
    end else begin : g_lower
      always_ff @(posedge read_clk) begin
        if (load_new) begin
          read_r <= new_read;
        end else begin
          read_r <= read_q[p+1];
        end
      end
    end

    assign read_q[p] = read_r;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q <= '0;
    end else begin
      read_count_q <= read_count_q + RW'(keep_new) - RW'(waiting_read);
    end
  end

  // Follow each read through the bank pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 3'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], read_valid};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic stage_clk;
    tag_t stage_in;
    tag_t stage_r;

    if (s == 0) begin : g_first
      assign stage_in.low = picked.low;
      assign stage_in.high = picked.high;
      assign stage_in.index = picked.index;
      assign stage_in.lane = picked.lane;
    end else begin : g_later
      assign stage_in = tag_q[s-1];
    end

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (s == 0 ? read_valid : tag_valid_q[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_r <= stage_in;
    end

    assign tag_q[s] = stage_r;
  end

  assign fill_low = tag_valid_q[2] && tag_q[2].low;
  assign fill_high = tag_valid_q[2] && tag_q[2].high;
  assign fill_index = tag_q[2].index;
  assign fill_lane = tag_q[2].lane;

  // Report the start page once the last beat has left
  // Reads finish out of order, so the page is given back only after the
  // MPDU's last beat is taken, when every word has been read.
  mlrx_rob_queue #(
    .WIDTH (7),
    .DEPTH (BEATS + 2)
  ) u_pages (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (take_word && first_q),
    .push_data (start_q),
    .pop       (packet_taken),
    .head_data (done_page_next),
    .count     (page_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= packet_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_taken) begin
      done_page <= done_page_next;
    end
  end

endmodule
