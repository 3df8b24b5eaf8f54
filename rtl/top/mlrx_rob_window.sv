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
  input  logic [7:0]  free_pages,
  input  logic        other_room,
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

  // page that the record in this stage starts in
  input  logic [1:0]  hold_link,
  input  logic [6:0]  hold_page,
  output logic        hold
);

  logic        r_valid_q;
  logic [1:0]  r_link_q;
  logic [10:0] r_addr_q;
  logic [1:0]  r_lane_q;
  logic [13:0] r_length_q;
  logic [11:0] r_sn_q;
  logic [3:0]  r_tid_q;
  logic [2:0]  r_verdict_q;
  logic        r_clk;

  logic [11:0] ws_q;
  logic [11:0] rel_q;
  logic [1023:0] valid_q;
  logic [10:0] stored_q;
  logic [19:0] timer_q;
  logic        skipping_q;
  logic        bar_pending_q;
  logic [11:0] bar_ssn_q;
  logic        bar_clk;

  logic        is_keep;
  logic        is_other;
  logic        may_move;
  logic [11:0] ahead_ws;
  logic [11:0] ahead_rel;
  logic [11:0] move_target;
  logic [11:0] move_past_rel;
  logic        beyond;
  logic        passed;
  logic        row_free;
  logic        stored_at_sn;
  logic        stall;
  logic        done;
  logic        record_move;

  logic        stored_at_rel;
  logic [7:0]  rel_group;
  logic        group_clear;
  logic [11:0] rel_distance;
  logic [11:0] group_end;
  logic        reach_ws;
  logic        walk_jump;
  logic        skip_jump;
  logic [11:0] rel_next;
  logic [1:0]  move_gap_q;
  logic        move_wait;
  logic        at_ws;
  logic        conflict;
  logic        walk;
  logic        hole;
  logic        pressure;
  logic        expired;
  logic        skip_start;
  logic        skip_step;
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

  mlrx_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (rec_take),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_link_q <= rec_link;
    r_addr_q <= rec_addr;
    r_lane_q <= rec_lane;
    r_length_q <= rec_length;
    r_sn_q <= rec_sn;
    r_tid_q <= rec_tid;
    r_verdict_q <= rec_verdict;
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
  assign move_target = r_sn_q - 12'd1023;
  assign move_past_rel = move_target - rel_q;
  assign beyond = may_move && ahead_ws >= 12'd1024 && ahead_ws < 12'd2048;
  assign passed = ahead_ws >= 12'd2048;
  assign row_free = ahead_rel < 12'd1024;
  assign stored_at_sn = valid_q[r_sn_q[9:0]];

  // A move that would put ws 2,048 or more ahead of rel waits for the
  // release walk, so that SN comparisons against rel stay unambiguous.
  // Moves by a record, a BAR or a hole skip also keep three cycles apart,
  // so that every partition takes each broadcast value before the next.
  assign move_wait = move_gap_q != 2'd0;
  // An MPDU of another TID that finds its release queue full is dropped,
  // so that a stream held by the MAC never stops the records of every link.
  assign stall = beyond && (move_past_rel >= 12'd2048 || move_wait);
  assign record_move = done && beyond;
  assign store = done && is_keep && !beyond && !passed && row_free && !stored_at_sn;
  assign push_other = done && is_other && other_room;
  assign dropped = done && !store && !push_other;

  assign record_desc = {1'b0, r_sn_q[11:10], r_link_q, r_length_q, r_lane_q, r_addr_q};
  assign record_sn = r_sn_q;
  assign record_tid = r_tid_q;

  assign hold = r_valid_q && (is_keep || is_other) && r_link_q == hold_link && r_addr_q[10:4] == hold_page;

  // Walk rel towards ws
  // Every stored SN lies from rel to rel + 1023, so the row at rel holds
  // rel itself when its bit is set.
  assign rel_group = valid_q[8*rel_q[9:3] +: 8];
  assign stored_at_rel = rel_group[rel_q[2:0]];
  assign at_ws = rel_q == ws_q;
  assign conflict = store && r_sn_q[1:0] == rel_q[1:0];
  assign release_read = stored_at_rel && desc_room && !conflict;
  assign walk = !at_ws && !stored_at_rel;

  // Pass an empty rest of a group of eight in one step
  // Stored SNs are never behind ws, so the walk stops at ws or at the group
  // end. A hole skip moves ws with rel, so it steps one SN while a record is
  // being stored or ws is loaded, which could land inside the jump.
  assign group_clear = (rel_group >> rel_q[2:0]) == 8'd0;
  assign rel_distance = ws_q - rel_q;
  assign group_end = {rel_q[11:3] + 9'd1, 3'd0};
  assign reach_ws = rel_distance <= 12'd8 - 12'(rel_q[2:0]);
  assign walk_jump = walk && group_clear;
  assign skip_jump = skip_step && group_clear && !store && !record_move && !bar_apply;

  always_comb begin
    rel_next = rel_q + 12'd1;
    if (walk_jump) begin
      rel_next = reach_ws ? ws_q : group_end;
    end else if (skip_jump) begin
      rel_next = group_end;
    end
  end
  assign ws_step = at_ws && release_read;
  assign release_sn = rel_q;
  assign window_start = ws_q;

  // Skip a hole by timeout or store pressure
  // A record that stores the SN at ws in this cycle closes the hole, so the
  // skip waits a cycle rather than pass an SN whose bit is being set.
  assign hole = at_ws && !stored_at_rel && stored_q != 11'd0 && !(store && r_sn_q == rel_q);
  assign pressure = free_pages < 8'd8;
  assign expired = reorder_timeout != 20'd0 && timer_q + 20'd1 >= reorder_timeout;
  assign skip_start = hole && !skipping_q && (pressure || expired) && !move_wait && !record_move && !bar_apply;
  assign skip_step = hole && (skipping_q || skip_start);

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_pending_q <= 1'b0;
    end else if (bar_valid) begin
      bar_pending_q <= 1'b1;
    end else if (bar_apply || bar_stale) begin
      bar_pending_q <= 1'b0;
    end
  end

  // Move ws and rel
  always_comb begin
    ws_next = ws_q + 12'd1;
    if (record_move) begin
      ws_next = move_target;
    end else if (bar_apply) begin
      ws_next = bar_ssn_q;
    end else if (skip_step) begin
      ws_next = rel_next;
    end
  end

  assign ws_load = record_move || bar_apply || ws_step || skip_step;

  assign rel_step = release_read || walk || skip_step;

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

  // Hole timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= 20'd0;
      skipping_q <= 1'b0;
    end else begin
      if (hole && !skipping_q && !skip_start && !ws_load) begin
        timer_q <= timer_q + 20'd1;
      end else begin
        timer_q <= 20'd0;
      end
      if (skip_start) begin
        skipping_q <= 1'b1;
      end else if (!hole) begin
        skipping_q <= 1'b0;
      end
    end
  end

  // Stored SNs
  for (genvar g = 0; g < 128; g++) begin : g_valid
    logic       group_clk;
    logic       set_hit;
    logic       clear_hit;
    logic [7:0] group_r;

    assign set_hit = store && r_sn_q[9:3] == 7'(g);
    assign clear_hit = release_read && rel_q[9:3] == 7'(g);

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
        end else if (set_hit && r_sn_q[2:0] == 3'(b)) begin
          group_r[b] <= 1'b1;
        end else if (clear_hit && rel_q[2:0] == 3'(b)) begin
          group_r[b] <= 1'b0;
        end
      end
    end

    assign valid_q[8*g +: 8] = group_r;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 11'd0;
    end else begin
      stored_q <= stored_q + 11'(store) - 11'(release_read);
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
