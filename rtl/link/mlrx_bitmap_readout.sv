// Bitmap read-out

module mlrx_bitmap_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic [11:0]      request_start,
  input  logic [11:0]      window_start,
  input  logic [3:0]       agreement_tid,
  input  logic [15:0][63:0] board_words,
  input  logic [15:0]      board_stale,

  output logic             fifo_valid,
  input  logic             fifo_ready,
  output logic [64:0]      fifo_data,

  output logic             bitmap_sent
);

  logic        busy;
  logic        pending;
  logic        settle;
  logic        header_phase;
  logic [3:0]  word_count;
  logic [3:0]  word_index;
  logic [5:0]  first_block;

  logic        early_header;
  logic        write;
  logic        last_write;
  logic        position_enable;
  logic        position_clk;

  logic [63:0] header_word;
  logic [63:0] early_header_word;
  logic [63:0] selected_word;
  logic        selected_stale;
  logic [5:0]  start_offset;
  logic [5:0]  start_bit;
  logic        window_passed;
  logic        word_gone;
  logic        word_cut;
  logic [63:0] start_mask;
  logic [63:0] live_mask;

  // Write the header of a request that finds the read-out idle in the
  // request cycle itself, from the window start that the score stage is
  // loading. The board takes that score one cycle later, so the first word
  // waits for one settle cycle.
  assign early_header = request & ~busy & fifo_ready;
  assign fifo_valid = (busy & ~settle) | (request & ~busy);
  assign write = busy & ~settle & fifo_ready;
  assign last_write = write & ~header_phase & (word_count == 4'd15);

  // Track the request and merge those that arrive during a read-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
    end else if (last_write) begin
      busy <= pending | request;
      pending <= 1'b0;
    end else if (request) begin
      busy <= 1'b1;
      pending <= busy;
    end
  end

  // Skip one cycle after an early header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= early_header;
    end
  end

  // Advance the read-out position
  assign position_enable = write | early_header | ~rst_n;

  mlrx_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (position_enable),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      header_phase <= 1'b1;
      word_count <= '0;
      word_index <= '0;
      first_block <= '0;
    end else if (early_header) begin
      header_phase <= 1'b0;
      word_count <= '0;
      word_index <= request_start[9:6];
      first_block <= request_start[11:6];
    end else if (header_phase) begin
      header_phase <= 1'b0;
      word_count <= '0;
      word_index <= window_start[9:6];
      first_block <= window_start[11:6];
    end else begin
      header_phase <= (word_count == 4'd15);
      word_count <= word_count + 4'd1;
      word_index <= word_index + 4'd1;
    end
  end

  // Build the header from the live or the next window start
  assign header_word = {36'd0, window_start[11:6], 6'd0, agreement_tid, window_start};
  assign early_header_word = {36'd0, request_start[11:6], 6'd0, agreement_tid, request_start};

  // Select one scoreboard word
  assign selected_word = board_words[word_index];
  assign selected_stale = board_stale[word_index];

  // Mask the SNs that are below the live window start. A window move during
  // the read-out reuses those bits for SNs 1,024 later, so they must read 0.
  assign start_offset = window_start[11:6] - first_block;
  assign word_gone = window_passed | (start_offset > {2'd0, word_count});
  assign word_cut = (start_offset == {2'd0, word_count});

  assign start_bit = window_start[5:0];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      start_mask[i] = (6'(i) >= start_bit);
    end
  end

  // Hold the whole bitmap at 0 once the window has passed its end
  // The offset counts blocks modulo 64. The window moves by at most 3,071 SNs
  // in one cycle (a broadcast of 2,047 and a far SN 1,024 beyond it), so the
  // offset cannot step from below 16 past 63 and wrap unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_passed <= 1'b0;
    end else if (header_phase) begin
      window_passed <= 1'b0;
    end else if (busy && start_offset[5:4] != 2'd0) begin
      window_passed <= 1'b1;
    end
  end

  assign live_mask = word_gone ? 64'd0 : (word_cut ? start_mask : {64{1'b1}});

  // Write the header or the masked word
  always_comb begin
    if (!busy) begin
      fifo_data = {1'b0, early_header_word};
    end else if (header_phase) begin
      fifo_data = {1'b0, header_word};
    end else begin
      fifo_data = {word_count == 4'd15, selected_word & live_mask & {64{~selected_stale}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_sent <= 1'b0;
    end else begin
      bitmap_sent <= last_write;
    end
  end

endmodule
