// Block-ack unit

module mlrx_block_ack (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_clear,
  input  logic        scan_en,

  input  logic        score_valid,
  input  logic [11:0] score_sn,
  input  logic [3:0]  score_tid,
  input  logic        score_fcs_ok,
  input  logic        score_stored,
  input  logic        score_truncated,
  input  logic [10:0] score_addr,
  input  logic [1:0]  score_lane,
  input  logic [13:0] score_length,
  input  logic        ppdu_end,

  output logic        rec_valid,
  output logic [10:0] rec_addr,
  output logic [1:0]  rec_lane,
  output logic [13:0] rec_length,
  output logic [11:0] rec_sn,
  output logic [3:0]  rec_tid,
  output logic [2:0]  rec_verdict,

  output logic [11:0] window_start,
  output logic        count_scored,
  output logic        count_bitmap,

  input  logic [3:0]  cfg_tid,
  input  logic [11:0] cfg_ws,
  input  logic [11:0] cfg_rel,

  output logic        lnk_bmp_valid,
  input  logic        lnk_bmp_ready,
  output logic [63:0] lnk_bmp_data,
  output logic        lnk_bmp_last
);

  localparam logic [2:0] VERDICT_KEEP      = 3'd0;
  localparam logic [2:0] VERDICT_DUPLICATE = 3'd1;
  localparam logic [2:0] VERDICT_OLD       = 3'd2;
  localparam logic [2:0] VERDICT_FAR       = 3'd3;
  localparam logic [2:0] VERDICT_UNSTORED  = 3'd4;
  localparam logic [2:0] VERDICT_OTHER_TID = 3'd5;
  localparam logic [2:0] VERDICT_FCS_BAD   = 3'd6;
  localparam logic [2:0] VERDICT_TRUNCATED = 3'd7;

  logic [15:0][63:0] board_words;
  logic [15:0]       board_stale;

  // Follow the broadcast window start
  // For one cycle after reset the broadcast is taken whatever its distance,
  // because the window reset to 0 may lie more than 2,047 behind it.
  logic       window_loaded;
  logic [1:0] gap_quarter;
  logic       follow;

  assign gap_quarter = 2'((cfg_ws - window_start) >> 10);
  assign follow = ~window_loaded | ((cfg_ws != window_start) & ~gap_quarter[1]);

  // Measure the SN against both window starts and the release point
  logic [1:0] own_quarter;
  logic [1:0] broadcast_quarter;
  logic [1:0] distance_quarter;
  logic       release_near;

  assign own_quarter = 2'((score_sn - window_start) >> 10);
  assign broadcast_quarter = 2'((score_sn - cfg_ws) >> 10);
  assign distance_quarter = follow ? broadcast_quarter : own_quarter;
  assign release_near = (2'((score_sn - cfg_rel) >> 10) == 2'd0);

  // Classify the request
  logic agreement;
  logic is_old;
  logic is_beyond;
  logic in_window;

  assign agreement = score_valid & ~score_truncated & score_fcs_ok & (score_tid == cfg_tid);
  assign is_old = distance_quarter[1];
  assign is_beyond = (distance_quarter == 2'd1);
  assign in_window = (distance_quarter == 2'd0);

  // Read the SN's bit
  // The board lags the window by one cycle. Its bit counts only when the SN
  // lies in the board's own window, and a set still on its way to the board
  // is taken from the record register.
  logic [11:0] board_start;
  logic        board_move;
  logic        board_set;
  logic [63:0] sn_word;
  logic        sn_in_board;
  logic        sn_bit_set;

  assign sn_word = board_words[score_sn[9:6]];
  assign sn_in_board = (2'((score_sn - board_start) >> 10) == 2'd0);
  assign sn_bit_set = in_window
                    & ((sn_word[score_sn[5:0]] & ~board_stale[score_sn[9:6]] & sn_in_board)
                       | (board_set & (rec_sn == score_sn)));

  // Decide the verdict
  logic [2:0] verdict;

  always_comb begin
    if (score_truncated) begin
      verdict = VERDICT_TRUNCATED;
    end else if (!score_fcs_ok) begin
      verdict = VERDICT_FCS_BAD;
    end else if (score_tid != cfg_tid) begin
      verdict = score_stored ? VERDICT_OTHER_TID : VERDICT_UNSTORED;
    end else if (is_old) begin
      verdict = VERDICT_OLD;
    end else if (is_beyond) begin
      verdict = VERDICT_FAR;
    end else if (sn_bit_set) begin
      verdict = VERDICT_DUPLICATE;
    end else if (!release_near) begin
      verdict = VERDICT_FAR;
    end else if (!score_stored) begin
      verdict = VERDICT_UNSTORED;
    end else begin
      verdict = VERDICT_KEEP;
    end
  end

  // Decide the set and the move
  // Setting an already set bit changes nothing, so the set does not wait for
  // the duplicate check.
  logic set_bit;
  logic keep;
  logic score_move;

  assign set_bit = agreement & in_window & release_near & score_stored;
  assign keep = set_bit & ~sn_bit_set;
  assign score_move = agreement & is_beyond;

  // Move the window start
  logic        window_move;
  logic        window_enable;
  logic        window_clk;
  logic [11:0] window_next;

  // Open the gate on every request, so that its enable does not wait for the
  // classification. The data mux then holds the old value.
  assign window_move = score_move | follow;
  assign window_next = score_move ? (score_sn - 12'd1023) : (follow ? cfg_ws : window_start);
  assign window_enable = score_valid | follow | ~core_rst_n;

  mlrx_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!core_rst_n) begin
      window_start <= '0;
    end else begin
      window_start <= window_next;
    end
  end

  // Prepare the board update
  // A far SN ends the departing range at its own index, so the new start is
  // one above it and wraps when the SN index is the last one or below the
  // old start. A move of more than 1,024 clears every word.
  logic score_wrap;
  logic follow_wrap;
  logic board_wrap;
  logic board_all;

  assign score_wrap = (score_sn[9:0] == 10'h3FF) | (score_sn[9:0] < window_start[9:0]);
  assign follow_wrap = (cfg_ws[9:0] <= window_start[9:0]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_loaded <= 1'b0;
      board_move <= 1'b0;
      board_set <= 1'b0;
      board_wrap <= 1'b0;
      board_all <= 1'b0;
    end else begin
      window_loaded <= 1'b1;
      board_move <= window_move;
      board_set <= set_bit;
      board_wrap <= score_move ? score_wrap : follow_wrap;
      board_all <= score_move ? own_quarter[1] : gap_quarter[0];
    end
  end

  // Bring the board up to the window start
  // Every flop of the board is written from registers only: the old and new
  // starts, the flags above and the SN of the record register.
  logic        board_enable;
  logic        board_clk;
  logic [15:0] at_old;
  logic [15:0] at_new;
  logic [15:0] whole;
  logic [63:0] old_part;
  logic [63:0] new_part;
  logic [5:0]  set_bit_index;
  logic [63:0] set_mask;

  mlrx_move_clear u_move_clear (
    .move      (board_move),
    .move_all  (board_all),
    .wrap      (board_wrap),
    .old_start (board_start[9:0]),
    .new_start (window_start[9:0]),
    .at_old    (at_old),
    .at_new    (at_new),
    .whole     (whole),
    .old_part  (old_part),
    .new_part  (new_part)
  );

  assign set_bit_index = rec_sn[5:0];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      set_mask[i] = (set_bit_index == 6'(i));
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    mlrx_scoreboard_word #(
      .INDEX (w)
    ) u_word (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .set      (board_set),
      .set_word (rec_sn[9:6]),
      .set_mask (set_mask),
      .at_old   (at_old[w]),
      .at_new   (at_new[w]),
      .whole    (whole[w]),
      .old_part (old_part),
      .new_part (new_part),
      .bits     (board_words[w]),
      .stale    (board_stale[w])
    );
  end

  // Follow the window start with the board start
  assign board_enable = board_move | ~core_rst_n;

  mlrx_clock_gate u_board_gate (
    .clk       (core_clk),
    .enable    (board_enable),
    .scan_en   (scan_en),
    .gated_clk (board_clk)
  );

  always_ff @(posedge board_clk) begin
    if (!core_rst_n) begin
      board_start <= '0;
    end else begin
      board_start <= window_start;
    end
  end

  // Register the record
  logic record_enable;
  logic record_clk;

  assign record_enable = score_valid | ~core_rst_n;

  mlrx_clock_gate u_record_gate (
    .clk       (core_clk),
    .enable    (record_enable),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!core_rst_n) begin
      rec_addr <= '0;
      rec_lane <= '0;
      rec_length <= '0;
      rec_sn <= '0;
      rec_tid <= '0;
      rec_verdict <= '0;
    end else begin
      rec_addr <= score_addr;
      rec_lane <= score_lane;
      rec_length <= score_length;
      rec_sn <= score_sn;
      rec_tid <= score_tid;
      rec_verdict <= verdict;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
      count_scored <= 1'b0;
    end else begin
      rec_valid <= score_valid;
      count_scored <= keep;
    end
  end

  // Read the bitmap out
  logic        fifo_write_valid;
  logic        fifo_write_ready;
  logic [64:0] fifo_write_data;

  mlrx_bitmap_readout u_readout (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request       (ppdu_end),
    .request_start (window_next),
    .window_start  (window_start),
    .agreement_tid (cfg_tid),
    .board_words   (board_words),
    .board_stale   (board_stale),
    .fifo_valid    (fifo_write_valid),
    .fifo_ready    (fifo_write_ready),
    .fifo_data     (fifo_write_data),
    .bitmap_sent   (count_bitmap)
  );

  // Cross to the link clock
  logic        fifo_read_valid;
  logic        fifo_read_ready;
  logic [64:0] fifo_read_data;

  mlrx_cdc_fifo #(
    .WIDTH (65),
    .DEPTH (16)
  ) u_bitmap_fifo (
    .scan_en   (scan_en),
    .wr_clk    (core_clk),
    .wr_active (core_rst_n),
    .wr_clear  (core_clear),
    .wr_valid  (fifo_write_valid),
    .wr_ready  (fifo_write_ready),
    .wr_data   (fifo_write_data),
    .rd_clk    (link_clk),
    .rd_active (link_rst_n),
    .rd_clear  (link_clear),
    .rd_valid  (fifo_read_valid),
    .rd_ready  (fifo_read_ready),
    .rd_data   (fifo_read_data)
  );

  // Drive the bitmap port
  mlrx_bitmap_output u_output (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_read_valid),
    .fifo_ready    (fifo_read_ready),
    .fifo_data     (fifo_read_data),
    .lnk_bmp_valid (lnk_bmp_valid),
    .lnk_bmp_ready (lnk_bmp_ready),
    .lnk_bmp_data  (lnk_bmp_data),
    .lnk_bmp_last  (lnk_bmp_last)
  );

endmodule
