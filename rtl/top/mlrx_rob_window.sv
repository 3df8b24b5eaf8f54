// Reorder window

module mlrx_rob_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // record from the intake
  input  logic        rec_valid,
  input  logic [1:0]  rec_link,
  input  logic [10:0] rec_addr,
  input  logic [1:0]  rec_lane,
  input  logic [13:0] rec_length,
  input  logic [11:0] rec_sn,
  input  logic [3:0]  rec_tid,
  input  logic [2:0]  rec_verdict,
  output logic        rec_take,

  // configuration and store state
  input  logic [19:0] reorder_timeout,
  input  logic        bar_valid,
  input  logic [11:0] bar_ssn,
  output logic        bar_done,
  input  logic [7:0]  free_pages,
  input  logic        other_room,
  input  logic        other_spare,
  output logic        other_open,
  input  logic        desc_room,

  // actions
  output logic        store,
  output logic        push_other,
  output logic [31:0] record_desc,
  output logic [11:0] record_sn,
  output logic [3:0]  record_tid,
  output logic        release_read,
  output logic [11:0] release_sn,
  output logic [11:0] window_start,
  output logic        count_dropped,
  output logic        count_hole_skip,

  // oldest page of each link, and the links with a record in these stages
  // that starts in it
  input  logic [3:0][6:0] oldest_page,
  output logic [3:0]      hold,

  // records that the partitions may still hold from before a move
  output logic        drain_arm,
  input  logic        drain_owed
);

  logic        r_valid_q;
  logic [1:0]  r_link_q;
  logic [10:0] r_addr_q;
  logic [1:0]  r_lane_q;
  logic [13:0] r_length_q;
  logic [11:0] r_sn_q;
  logic [3:0]  r_tid_q;
  logic [2:0]  r_verdict_q;

  logic        apply_store_q;
  logic        apply_other_q;
  logic [31:0] apply_desc_q;
  logic [11:0] apply_sn_q;
  logic [3:0]  apply_tid_q;
  logic        apply_clk;

  logic [11:0] ws_q;
  logic [11:0] rel_q;
  logic [1023:0] valid_q;
  logic [10:0] stored_q;
  logic [10:0] stored_kept;
  logic [10:0] stored_left;
  logic [19:0] timer_q;
  logic        timeout_one_q;
  logic        timeout_long_q;
  logic [19:0] timeout_limit_q;
  logic        skipping_q;
  logic        bar_pending_q;
  logic [11:0] bar_ssn_q;
  logic        bar_clk;
  logic        far_pending_q;
  logic [11:0] far_sn_q;
  logic [2:0]  settle_q;
  logic        drain_q;

  logic        is_keep;
  logic        is_other;
  logic        may_move;
  logic [11:0] ahead_ws;
  logic [11:0] ahead_rel;
  logic        beyond;
  logic        row_free;
  logic        stored_at_sn;
  logic        pending_at_sn;
  logic        keep_store;
  logic        other_push;
  logic        stall;
  logic        done;
  logic        far_load;
  logic [11:0] far_ahead_ws;
  logic [11:0] far_ahead_rel;
  logic [11:0] far_gain;
  logic        far_stale;
  logic        far_lag;
  logic        record_move;
  logic        fence;

  logic        stored_at_rel;
  logic        pending_at_rel;
  logic        pending_in_group;
  logic        stored_any;
  logic [7:0]  rel_group;
  logic [127:0] rel_row_q;
  logic [127:0] rel_row_next;
  logic [127:0] ws_row;
  logic        group_clear;
  logic [11:0] group_end;
  logic        reach_ws;
  logic        walk_jump;
  logic [11:0] skip_next;
  logic [11:0] rel_next;
  logic [1:0]  move_gap_q;
  logic        move_wait;
  logic        at_ws;
  logic        conflict;
  logic        release_free;
  logic        walk;
  logic        hole;
  logic        pressure;
  logic        expired_q;
  logic        counting;
  logic        skip_start;
  logic        skip_step;
  logic        skip_ok;
  logic [7:0]  rel_rest;
  logic [2:0]  rest_first;
  logic [127:0] group_any;
  logic [127:0] group_after;
  logic [6:0]  found_group;
  logic        after_any;
  logic [6:0]  after_group;
  logic [6:0]  any_group;
  logic        found_wrap;
  logic        found_any;
  logic [6:0]  found_group_q;
  logic        found_wrap_q;
  logic        found_any_q;
  logic        ws_moved_q;
  logic        ws_step;
  logic [11:0] bar_ahead_ws;
  logic [11:0] bar_ahead_rel;
  logic        bar_apply;
  logic        bar_stale;
  logic [11:0] ws_next;
  logic        ws_load;
  logic        ws_clk;
  logic        rel_step;
  logic        rel_clk;
  logic        dropped;

  // Record stage
  assign done = r_valid_q && !stall;
  assign rec_take = rec_valid && (!r_valid_q || done);

  // The record stage loads through a data enable on the free clock, not
  // through a clock gate. Its load, rec_take, depends on the stage's own
  // SN through the window compares and the stall, and a clock gate's enable
  // must settle before the gate's clock, which the top's tree brings well
  // ahead of the registers behind it: on the ninth build that enable, fed
  // by these registers, was the top's worst setup path (-6.6 ps at the slow
  // corner after the ECO; on the eighth its launch came 130.7 ps after the
  // gate's clock).
  always_ff @(posedge clk) begin
    if (rec_take) begin
      r_link_q <= rec_link;
      r_addr_q <= rec_addr;
      r_lane_q <= rec_lane;
      r_length_q <= rec_length;
      r_sn_q <= rec_sn;
      r_tid_q <= rec_tid;
      r_verdict_q <= rec_verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else if (rec_take) begin
      r_valid_q <= 1'b1;
    end else if (done) begin
      r_valid_q <= 1'b0;
    end
  end

  // Classify against the top's window
  assign is_keep = r_verdict_q == 3'd0;
  assign is_other = r_verdict_q == 3'd5;
  assign may_move = r_verdict_q == 3'd0 || r_verdict_q == 3'd3;
  assign ahead_ws = r_sn_q - ws_q;
  assign ahead_rel = r_sn_q - rel_q;
  assign beyond = may_move && ahead_ws >= 12'd1024 && ahead_ws < 12'd2048;
  assign row_free = ahead_rel < 12'd1024;
  assign pending_at_sn = apply_store_q && apply_sn_q[9:0] == r_sn_q[9:0];
  assign stored_at_sn = valid_q[r_sn_q[9:0]] || pending_at_sn;

  // A kept SN behind ws is still stored while rel has not passed it, because
  // a partition can score it against a window start that has not yet taken
  // the move. Only an MPDU of another TID waits, while its release queue is
  // full.
  assign stall = is_other && !other_room;

  // Offer other-TID records only with room for them
  // A record of another TID that found its queue full would stop the
  // records of every link behind it, so the intake offers one only when the
  // queue has room for it after the record in this stage.
  assign other_open = r_valid_q && is_other ? other_spare : other_room;
  assign keep_store = done && is_keep && row_free && !stored_at_sn;
  assign other_push = done && is_other;
  assign dropped = done && !keep_store && !other_push;

  // Hold the move of a far record
  // The record is dropped at once and its move waits here, so that a move
  // held back by the lag of rel never stops the records that rel waits for.
  // A later far SN replaces the pending one when it lies ahead of it.
  assign far_ahead_ws = far_sn_q - ws_q;
  assign far_ahead_rel = far_sn_q - rel_q;
  assign far_gain = r_sn_q - far_sn_q;
  assign far_stale = far_ahead_ws < 12'd1024 || far_ahead_ws >= 12'd2048;
  assign far_load = done && beyond && (!far_pending_q || far_stale || (far_gain != 12'd0 && far_gain < 12'd2048));

  // The SN loads through a data enable, because its load comes late from
  // the window compares of the record stage.
  always_ff @(posedge clk) begin
    if (far_load) begin
      far_sn_q <= r_sn_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_pending_q <= 1'b0;
    end else if (far_load) begin
      far_pending_q <= 1'b1;
    end else if (record_move || far_stale) begin
      far_pending_q <= 1'b0;
    end
  end

  // A move that would put ws 2,048 or more ahead of rel waits for the
  // release walk, so that SN comparisons against rel stay unambiguous. The
  // target SN - 1023 lies 2,048 or more ahead of rel exactly when SN - rel
  // lies outside 1,023 to 3,070. Moves by a record, a BAR or a hole skip
  // also keep three cycles apart, so that every partition takes each
  // broadcast value before the next.
  assign move_wait = move_gap_q != 2'd0;
  assign far_lag = far_ahead_rel < 12'd1023 || far_ahead_rel >= 12'd3071;
  assign record_move = far_pending_q && !far_stale && !far_lag && !move_wait;

  // Apply the decision a cycle later
  // The row bit, the page start count, the descriptor write and the
  // other-TID push all take effect from this stage, so that the check has a
  // whole cycle. Until the row bit is set, the duplicate check and the
  // release walk read the row of this stage as stored.
  // The stage's data loads with every keep or other-TID record that leaves
  // the record stage, whether or not it is stored, and is read only with
  // apply_store_q or apply_other_q. The gate's enable therefore comes from
  // the stage's registers and the release queue's room alone, not from the
  // row read at the record's SN: the top's tree brings the gate's clock
  // about 270 ps ahead of the registers, and on the fifteenth build the
  // enable through the row read was the worst path after the tree
  // (-388.8 ps before repair, -32.9 ps after).
  mlrx_clock_gate u_apply_gate (
    .clk       (clk),
    .enable    (done && (is_keep || is_other)),
    .scan_en   (scan_en),
    .gated_clk (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_desc_q <= {1'b0, r_sn_q[11:10], r_link_q, r_length_q, r_lane_q, r_addr_q};
    apply_sn_q <= r_sn_q;
    apply_tid_q <= r_tid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_store_q <= 1'b0;
      apply_other_q <= 1'b0;
    end else begin
      apply_store_q <= keep_store;
      apply_other_q <= other_push;
    end
  end

  assign store = apply_store_q;
  assign push_other = apply_other_q;
  assign record_desc = apply_desc_q;
  assign record_sn = apply_sn_q;
  assign record_tid = apply_tid_q;

  // Hold the start page of a record in either stage
  always_comb begin
    hold = 4'd0;
    if (r_valid_q && (is_keep || is_other) && r_addr_q[10:4] == oldest_page[r_link_q]) begin
      hold[r_link_q] = 1'b1;
    end
    if ((apply_store_q || apply_other_q) && apply_desc_q[10:4] == oldest_page[apply_desc_q[28:27]]) begin
      hold[apply_desc_q[28:27]] = 1'b1;
    end
  end

  // Walk rel towards ws
  // Every stored SN lies from rel to rel + 1023, so the row at rel holds
  // rel itself when its bit is set.
  always_comb begin
    rel_group = 8'd0;
    for (int g = 0; g < 128; g++) begin
      rel_group = rel_group | ({8{rel_row_q[g]}} & valid_q[8*g +: 8]);
    end
  end

  assign pending_at_rel = apply_store_q && apply_sn_q[9:0] == rel_q[9:0];
  assign stored_at_rel = rel_group[rel_q[2:0]] || pending_at_rel;
  assign at_ws = rel_q == ws_q;
  assign conflict = store && apply_sn_q[1:0] == rel_q[1:0];
  assign release_free = desc_room && !conflict;
  assign release_read = stored_at_rel && release_free;
  // Pass an SN that is not stored only once no partition can still hold an
  // acknowledged record of it. After each move, the walk waits until the
  // records that the partitions scored against the old window start have
  // passed the record stage.
  assign walk = !at_ws && !stored_at_rel && !drain_q;

  // Pass an empty rest of a group of eight in one step
  // The walk stops at ws or at the group end. A row of the apply stage is
  // not yet in the bits, so its group is never passed in one step.
  assign pending_in_group = apply_store_q && apply_sn_q[9:3] == rel_q[9:3];
  assign group_clear = (rel_group >> rel_q[2:0]) == 8'd0 && !pending_in_group;

  // Since rel never passes ws, ws lies within reach of the jump exactly
  // when it is in the group of rel or at the group end.
  assign group_end = {rel_q[11:3] + 9'd1, 3'd0};
  assign reach_ws = ws_q[11:3] == rel_q[11:3] || ws_q == group_end;
  assign walk_jump = walk && group_clear;

  always_comb begin
    rel_next = rel_q + 12'd1;
    if (walk_jump) begin
      rel_next = reach_ws ? ws_q : group_end;
    end
  end
  assign ws_step = at_ws && release_read;
  assign release_sn = rel_q;
  assign window_start = ws_q;

  // Skip a hole by timeout or store pressure
  // A skip moves ws alone, in one move, to the next stored SN, and rel
  // follows once the walk may pass the hole. A stored SN in the rest of the
  // group of ws is found exactly. Beyond that group the search gives only
  // the start of the next group with an SN stored, so a skip to an SN that
  // is not first in its group takes a second move once rel gets there,
  // without a new timeout. A kept record of the SN at ws closes the hole,
  // so the skip waits a cycle rather than pass an SN whose bit is about to
  // be set.
  assign stored_any = stored_q != 11'd0 || apply_store_q;
  assign hole = at_ws && !stored_at_rel && stored_any && !(r_valid_q && is_keep && r_sn_q == rel_q);
  assign pressure = free_pages < 8'd8;

  assign rel_rest = rel_group >> rel_q[2:0];

  always_comb begin
    rest_first = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (rel_rest[b]) begin
        rest_first = 3'(b);
      end
    end
  end

  // The search result is a cycle old, so it waits a cycle after ws moves.
  // An SN stored meanwhile behind the new ws is still released, because
  // rel has not passed it.
  assign skip_ok = group_clear ? found_any_q && !ws_moved_q : rel_rest != 8'd0;
  assign skip_start = hole && !skipping_q && (pressure || expired_q) && !move_wait && !record_move && !bar_apply && skip_ok;
  assign skip_step = hole && (skipping_q || skip_start) && skip_ok;
  assign skip_next = group_clear ? {ws_q[11:10] + 2'(found_wrap_q), found_group_q, 3'd0}
                                 : {rel_q[11:3], rel_q[2:0] + rest_first};

  // Find the next group with a stored SN after the group of ws
  // Every stored SN lies less than 1,024 ahead of rel, so a group at or
  // before that of ws holds SNs of the next turn of the rows.
  always_comb begin
    for (int g = 0; g < 128; g++) begin
      group_any[g] = |valid_q[8*g +: 8];
      group_after[g] = group_any[g] && 7'(g) > ws_q[9:3];
    end
  end

  mlrx_first_set #(
    .WIDTH (128)
  ) u_first_after (
    .bits  (group_after),
    .any   (after_any),
    .index (after_group)
  );

  mlrx_first_set #(
    .WIDTH (128)
  ) u_first_any (
    .bits  (group_any),
    .any   (found_any),
    .index (any_group)
  );

  assign found_wrap = !after_any;
  assign found_group = after_any ? after_group : any_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_any_q <= 1'b0;
      ws_moved_q <= 1'b0;
    end else begin
      found_any_q <= found_any;
      ws_moved_q <= ws_load;
    end
  end

  always_ff @(posedge clk) begin
    found_group_q <= found_group;
    found_wrap_q <= found_wrap;
  end

  // Apply a block-ack request
  assign bar_ahead_ws = bar_ssn_q - ws_q;
  assign bar_ahead_rel = bar_ssn_q - rel_q;
  assign bar_stale = bar_ahead_ws == 12'd0 || bar_ahead_ws >= 12'd2048;
  assign bar_apply = bar_pending_q && !record_move && !bar_stale && bar_ahead_rel < 12'd2048 && !move_wait;

  mlrx_clock_gate u_bar_gate (
    .clk       (clk),
    .enable    (bar_valid),
    .scan_en   (scan_en),
    .gated_clk (bar_clk)
  );

  always_ff @(posedge bar_clk) begin
    bar_ssn_q <= bar_ssn;
  end

  // Report the request done once ws has its move, or once it needs none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_pending_q <= 1'b0;
      bar_done <= 1'b0;
    end else begin
      if (bar_valid) begin
        bar_pending_q <= 1'b1;
      end else if (bar_apply || bar_stale) begin
        bar_pending_q <= 1'b0;
      end
      bar_done <= bar_pending_q && (bar_apply || bar_stale);
    end
  end

  // Move ws and rel
  always_comb begin
    ws_next = ws_q + 12'd1;
    if (record_move) begin
      ws_next = far_sn_q - 12'd1023;
    end else if (bar_apply) begin
      ws_next = bar_ssn_q;
    end else if (skip_step) begin
      ws_next = skip_next;
    end
  end

  assign ws_load = record_move || bar_apply || ws_step || skip_step;

  assign rel_step = release_read || walk;

  mlrx_clock_gate u_ws_gate (
    .clk       (clk),
    .enable    (ws_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ws_clk)
  );

  always_ff @(posedge ws_clk) begin
    if (!rst_n) begin
      ws_q <= 12'd0;
    end else begin
      ws_q <= ws_next;
    end
  end

  mlrx_clock_gate u_rel_gate (
    .clk       (clk),
    .enable    (rel_step || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rel_clk)
  );

  always_ff @(posedge rel_clk) begin
    if (!rst_n) begin
      rel_q <= 12'd0;
    end else begin
      rel_q <= rel_next;
    end
  end

  // Follow the group of rel one-hot
  // The row bits are selected by a one-hot copy of rel[9:3], which steps
  // with rel, so that the release walk does not decode rel through a
  // 128-way select.
  always_comb begin
    ws_row = 128'd0;
    ws_row[ws_q[9:3]] = 1'b1;
  end

  always_comb begin
    rel_row_next = rel_row_q;
    if (walk_jump && reach_ws) begin
      rel_row_next = ws_row;
    end else if (walk_jump || rel_q[2:0] == 3'd7) begin
      rel_row_next = {rel_row_q[126:0], rel_row_q[127]};
    end
  end

  always_ff @(posedge rel_clk) begin
    if (!rst_n) begin
      rel_row_q <= 128'd1;
    end else begin
      rel_row_q <= rel_row_next;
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

  // The intake never offers a record that stalls here
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(r_valid_q && stall));

  // Keep the release row one-hot at rel
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rel_row_q == 128'd1 << rel_q[9:3]);
`endif

  // Space the moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_gap_q <= 2'd0;
    end else if (record_move || bar_apply || skip_start) begin
      move_gap_q <= 2'd2;
    end else if (move_wait) begin
      move_gap_q <= move_gap_q - 2'd1;
    end
  end

  // Drain the records scored before a move
  // A partition scores against ws two cycles after it moves, and a record
  // scored against the old value is in its queue a cycle later. drain_arm
  // marks the first cycle at which the intake can bound the records that
  // each partition still holds from before the move, and the walk waits
  // until drain_owed shows them taken. Counting from the move, drain_arm
  // comes six cycles later.
  assign fence = record_move || bar_apply || skip_step;
  assign drain_arm = settle_q == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 3'd0;
      drain_q <= 1'b0;
    end else begin
      if (fence) begin
        settle_q <= 3'd6;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
      drain_q <= fence || settle_q != 3'd0 || drain_owed;
    end
  end

  // Hole timer
  // The timeout is compared a cycle ahead against a registered copy of the
  // limit, so that the skip starts from a flop. A write of the timeout
  // therefore takes effect two cycles later.
  assign counting = hole && !skipping_q && !skip_start && !record_move && !bar_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_one_q <= 1'b0;
      timeout_long_q <= 1'b0;
      timeout_limit_q <= 20'd0;
    end else begin
      timeout_one_q <= reorder_timeout == 20'd1;
      timeout_long_q <= reorder_timeout >= 20'd2;
      timeout_limit_q <= reorder_timeout - 20'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= 20'd0;
      expired_q <= 1'b0;
      skipping_q <= 1'b0;
    end else begin
      if (counting) begin
        timer_q <= timer_q + 20'd1;
      end else begin
        timer_q <= 20'd0;
      end
      expired_q <= timeout_one_q || (counting && timeout_long_q && timer_q >= timeout_limit_q);
      if (skip_start) begin
        skipping_q <= 1'b1;
      end else if ((at_ws && !hole) || record_move || bar_apply) begin
        skipping_q <= 1'b0;
      end
    end
  end

  // Stored SNs
  // The group of rel clears the bit of rel whenever a release read could
  // go, set or not. Clearing a bit that is already clear changes nothing,
  // and an SN of the apply stage at rel is never read, because its
  // descriptor write takes the bank. This keeps the 128-way select of the
  // release walk off the clear path.
  for (genvar g = 0; g < 128; g++) begin : g_valid
    logic       group_clk;
    logic       set_hit;
    logic       clear_hit;
    logic [7:0] group_r;

    assign set_hit = store && apply_sn_q[9:3] == 7'(g);
    assign clear_hit = rel_row_q[g] && release_free;

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_hit || clear_hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int b = 0; b < 8; b++) begin
        if (!rst_n) begin
          group_r[b] <= 1'b0;
        end else if (set_hit && apply_sn_q[2:0] == 3'(b)) begin
          group_r[b] <= 1'b1;
        end else if (clear_hit && rel_q[2:0] == 3'(b)) begin
          group_r[b] <= 1'b0;
        end
      end
    end

    assign valid_q[8*g +: 8] = group_r;
  end

  // Select on the release read last, because it arrives late
  assign stored_kept = stored_q + 11'(store);
  assign stored_left = stored_kept - 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 11'd0;
    end else begin
      stored_q <= release_read ? stored_left : stored_kept;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_dropped <= 1'b0;
      count_hole_skip <= 1'b0;
    end else begin
      count_dropped <= dropped;
      count_hole_skip <= skip_start;
    end
  end

endmodule
