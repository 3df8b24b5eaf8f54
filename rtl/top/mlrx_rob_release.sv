// Release engine

module mlrx_rob_release #(
  parameter int CREDITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [10:0]  job_addr,
  input  logic [1:0]   job_lane,
  input  logic [13:0]  job_length,
  input  logic [17:0]  job_user,

  output logic [6:0]   chain_page,
  input  logic [6:0]   chain_next,

  output logic         read_request,
  output logic [10:0]  read_addr,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  output logic         done_valid,
  output logic [6:0]   done_page,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_bytes,
  output logic         beat_last,
  output logic [17:0]  beat_user,
  input  logic         beat_taken
);

  typedef struct packed {
    logic        read;
    logic        carry;
    logic        emit;
    logic        last;
    logic [1:0]  lane;
    logic [3:0]  bytes;
    logic [17:0] user;
  } slot_t;

  logic        next_valid_q;
  logic [10:0] next_addr_q;
  logic [1:0]  next_lane_q;
  logic [3:0]  next_bytes_q;
  logic [17:0] next_user_q;
  logic [9:0]  next_slots_q;
  logic [9:0]  next_words_q;
  logic [9:0]  job_beats;
  logic [9:0]  job_words;
  logic        next_clk;

  logic        active_q;
  logic [6:0]  page_q;
  logic [3:0]  word_q;
  logic [9:0]  slots_q;
  logic [9:0]  words_q;
  logic        first_q;
  logic [1:0]  lane_q;
  logic [3:0]  bytes_q;
  logic [17:0] user_q;
  logic [6:0]  start_q;
  logic        current_clk;

  logic        slot_read;
  logic        last_slot;
  logic        merge;
  logic        any_read;
  logic        credit_ok;
  logic        issue;
  logic        load_next;
  logic [2:0]  pending_q;
  slot_t       slot;

  logic [2:0]  stage_valid_q;
  slot_t [2:0] stage_q;
  logic [127:32] prev_q;
  logic [127:0] cur_word;
  logic         prev_clk;

  // Size the next MPDU
  // A packet that starts in lane L > 0 takes one slot more than its beats,
  // because its first word only fills the realignment register.
  assign job_ready = !next_valid_q;
  assign job_beats = 10'((job_length + 14'd15) >> 4);
  assign job_words = 10'((job_length + 14'({job_lane, 2'b00}) + 14'd15) >> 4);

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
    next_words_q <= job_words;
    if (job_lane == 2'd0) begin
      next_slots_q <= job_beats - 10'd1;
    end else begin
      next_slots_q <= job_beats;
    end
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

  // Issue one slot per cycle
  // A last slot that only empties the realignment register also reads the
  // first word of the next MPDU when that one starts in lane 1 to 3, so
  // its filling slot costs no cycle.
  assign slot_read = words_q != 10'd0;
  assign last_slot = slots_q == 10'd0;
  assign merge = active_q && last_slot && !slot_read && next_valid_q && next_lane_q != 2'd0;
  assign any_read = slot_read || merge;
  assign credit_ok = pending_q < 3'(CREDITS);
  assign read_request = active_q && credit_ok && any_read;
  assign read_addr = merge ? next_addr_q : {page_q, word_q};
  assign chain_page = merge ? next_addr_q[10:4] : page_q;
  assign issue = active_q && credit_ok && (!any_read || read_grant);
  assign load_next = next_valid_q && (!active_q || (issue && last_slot));

  assign slot.read = any_read;
  assign slot.carry = merge;
  assign slot.emit = lane_q == 2'd0 || !first_q;
  assign slot.last = last_slot;
  assign slot.lane = lane_q;
  assign slot.bytes = bytes_q;
  assign slot.user = user_q;

  // Step through the page chain
  mlrx_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (issue || load_next),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (load_next && merge) begin
      page_q <= next_addr_q[3:0] == 4'd15 ? chain_next : next_addr_q[10:4];
      word_q <= next_addr_q[3:0] + 4'd1;
      slots_q <= next_slots_q - 10'd1;
      words_q <= next_words_q - 10'd1;
      first_q <= 1'b0;
      lane_q <= next_lane_q;
      bytes_q <= next_bytes_q;
      user_q <= next_user_q;
      start_q <= next_addr_q[10:4];
    end else if (load_next) begin
      page_q <= next_addr_q[10:4];
      word_q <= next_addr_q[3:0];
      slots_q <= next_slots_q;
      words_q <= next_words_q;
      first_q <= 1'b1;
      lane_q <= next_lane_q;
      bytes_q <= next_bytes_q;
      user_q <= next_user_q;
      start_q <= next_addr_q[10:4];
    end else begin
      slots_q <= slots_q - 10'd1;
      first_q <= 1'b0;
      if (slot_read) begin
        words_q <= words_q - 10'd1;
        word_q <= word_q + 4'd1;
        if (word_q == 4'd15) begin
          page_q <= chain_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (load_next) begin
      active_q <= 1'b1;
    end else if (issue && last_slot) begin
      active_q <= 1'b0;
    end
  end

  // Count beats that hold an output place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 3'd0;
    end else begin
      pending_q <= pending_q + 3'(issue && slot.emit) - 3'(beat_taken);
    end
  end

  // Report the start page once every word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= issue && last_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && last_slot) begin
      done_page <= start_q;
    end
  end

  // Follow the read through the bank pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 3'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], issue};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic  stage_clk;
    slot_t stage_in;
    slot_t stage_r;

    if (s == 0) begin : g_first
      assign stage_in = slot;
    end else begin : g_later
      assign stage_in = stage_q[s-1];
    end

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (s == 0 ? issue : stage_valid_q[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_r <= stage_in;
    end

    assign stage_q[s] = stage_r;
  end

  // Realign to byte 0
  assign cur_word = stage_q[2].read && !stage_q[2].carry ? read_data : '0;

  mlrx_clock_gate u_prev_gate (
    .clk       (clk),
    .enable    (stage_valid_q[2] && stage_q[2].read),
    .scan_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_q <= read_data[127:32];
  end

  always_comb begin
    case (stage_q[2].lane)
      2'd0: beat_data = cur_word;
      2'd1: beat_data = {cur_word[31:0], prev_q[127:32]};
      2'd2: beat_data = {cur_word[63:0], prev_q[127:64]};
      default: beat_data = {cur_word[95:0], prev_q[127:96]};
    endcase
  end

  assign beat_valid = stage_valid_q[2] && stage_q[2].emit;
  assign beat_last = stage_q[2].last;
  assign beat_bytes = stage_q[2].bytes;
  assign beat_user = stage_q[2].user;

endmodule
