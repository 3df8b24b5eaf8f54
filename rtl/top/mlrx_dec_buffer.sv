// Decoded word port buffer

module mlrx_dec_buffer #(
  parameter int ENTRIES = 12,
  parameter bit TRACK_AHEAD = 1'b0,
  parameter bit SPLIT_READ = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // south port
  input  logic            in_valid,
  input  logic [127:0]    in_data,
  input  logic [7:0]      in_tag,
  input  logic            in_last,

  // links whose words may leave
  input  logic [3:0]      may_leave,

  // other port
  input  logic            tie_valid,
  input  logic [1:0]      tie_link,
  input  logic [3:0][1:0] other_count,
  // Port 0 leaves other_write unread, because only port 1 tracks age
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRIES-1:0] other_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            other_remove,
  input  logic [1:0]      other_link,

  // links preferred for their bank, by case
  input  logic [3:0][3:0] prefer_link,

  // buffer head
  output logic            head_valid,
  output logic [ENTRIES-1:0] head_entry,
  output logic [ENTRIES-1:0] head_ahead,
  output logic [1:0]      head_link,
  output logic [5:0]      head_slot,
  output logic            head_last,
  output logic [127:0]    head_data,
  input  logic            remove,

  output logic [3:0][1:0] link_count,
  output logic [ENTRIES-1:0] write,
  output logic [$clog2(ENTRIES+1)-1:0] queued
);

  logic [ENTRIES-1:0][127:0]        entry_data;
  logic [ENTRIES-1:0][7:0]          entry_tag;
  logic [ENTRIES-1:0][1:0]          entry_link;
  logic [ENTRIES-1:0]               entry_last;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older;
  logic [ENTRIES-1:0][1:0]          wait_count;
  logic [ENTRIES-1:0]               wait_zero;
  logic [ENTRIES-1:0]               used;

  logic [ENTRIES-1:0] wr;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] wr_next;
  logic [1:0]         in_link;

  logic [3:0]      link_remove;
  logic [3:0][1:0] link_wait;
  logic [3:0][1:0] link_wait_up;
  logic [3:0]      link_zero;
  logic            tie_same;
  logic [1:0]      wait_init;
  logic            wait_init_zero;
  logic            arrival_ready;

  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_freed;
  logic               arrival_ready_freed;

  logic [ENTRIES-1:0] late;
  logic [ENTRIES-1:0] behind;
  logic [3:0]         link_behind;
  logic [3:0]         link_late;
  logic [1:0]         late_passed;
  logic               late_due;
  logic               late_waiting;
  logic               late_stored;
  logic               head_late;

  logic [ENTRIES-1:0] upper_select;

  logic [3:0]                    pick_valid;
  logic [3:0][ENTRIES-1:0]       pick_entry;
  logic [3:0][7:0]               pick_tag;
  logic [3:0]                    pick_last;
  logic [3:0]                    pick_late;
  logic [3:0]                    pick_passed;
  logic                          head_passed;
  logic [3:0]                    arrival_link;
  logic [3:0]                    arrival_link_freed;
  logic [1:0]                    pick_case;

  assign in_link = in_tag[7:6];
  assign write   = in_valid ? wr : '0;

  // Write entries straight from the port
  // The free entry at the write pointer takes the port's lines in every
  // cycle, valid or not, because it holds no word until the port's valid
  // marks it used. This keeps the port's valid off the clock-gate enables,
  // whose clock arrives ahead of the registers'. The pointer is 0 while
  // every entry is used, which the credits never allow. Each entry has a gate for each 32-bit slice, so
  // that the branch below a gate stays shallow and the entries, which take
  // the port's inputs, are clocked near the other port registers.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [127:0] data;
    logic [7:0]   tag;
    logic         last;
    logic [3:0]   slice_gclk;

    for (genvar q = 0; q < 4; q++) begin : g_slice
      mlrx_clock_gate u_gate (
        .clk       (clk),
        .enable    (wr[i]),
        .scan_en   (scan_en),
        .gated_clk (slice_gclk[q])
      );

      always_ff @(posedge slice_gclk[q]) begin
        data[32*q +: 32] <= in_data[32*q +: 32];
      end
    end

    always_ff @(posedge slice_gclk[0]) begin
      tag  <= in_tag;
      last <= in_last;
    end

    assign entry_data[i] = data;
    assign entry_tag[i]  = tag;
    assign entry_link[i] = tag[7:6];
    assign entry_last[i] = last;
  end

  // Mark entries used and free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= (used & ~(remove ? head_entry : '0)) | write;
    end
  end

  // Point at the lowest free entry
  // The entry that leaves in this cycle still counts as used. Its credit is
  // held for four cycles, so the word that reuses it cannot arrive sooner,
  // and the removal stays off this path.
  assign taken = used | write;
  assign free  = ~taken;

  always_comb begin
    wr_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        wr_next = ENTRIES'(1) << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr <= ENTRIES'(1);
    end else begin
      wr <= wr_next;
    end
  end

  // Order the entries by arrival
  // older[i][j] is 1 when entry j holds an older word than entry i. A
  // written entry becomes younger than every other.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      logic first;

      always_ff @(posedge clk) begin
        if (write[j]) begin
          first <= 1'b1;
        end else if (write[i]) begin
          first <= 1'b0;
        end
      end

      assign older[j][i] = first;
      assign older[i][j] = !first;
    end
  end

  // Count older words of the same link in the other buffer
  // A word arriving on the other port in the same cycle counts as older only
  // on port 1 (tie_valid is 0 on port 0), and a word that the other port
  // removes in this cycle no longer counts. The values are prepared for
  // every link so that the port's own tag only selects among them.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      link_remove[n]  = other_remove && other_link == 2'(n);
      link_wait[n]    = link_remove[n] ? other_count[n] - 2'd1 : other_count[n];
      link_wait_up[n] = link_remove[n] ? other_count[n] : other_count[n] + 2'd1;
      link_zero[n]    = other_count[n] == 2'd0 || (other_count[n] == 2'd1 && link_remove[n]);
    end
  end

  assign tie_same       = tie_valid && tie_link == in_link;
  assign wait_init      = tie_same ? link_wait_up[in_link] : link_wait[in_link];
  assign wait_init_zero = !tie_same && link_zero[in_link];

  // Track per entry how many older words it waits for
  // A link has three credits on each port, so at most three of its words
  // are in the other buffer, and two bits count them. A word of the other
  // port arriving in the same cycle finds at most two there.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write[i]) begin
        wait_count[i] <= wait_init;
        wait_zero[i]  <= wait_init_zero;
      end else if (other_remove && other_link == entry_link[i] && !wait_zero[i]) begin
        wait_count[i] <= wait_count[i] - 2'd1;
        wait_zero[i]  <= wait_count[i] == 2'd1;
      end
    end
  end

  // Order the entries against the other port's
  // ahead[i][j] is 1 when entry j of port 0 holds an older word than entry i
  // of port 1. A port 0 word of the same cycle counts as older.
  if (TRACK_AHEAD) begin : g_ahead
    logic [ENTRIES-1:0][ENTRIES-1:0] ahead;

    always_ff @(posedge clk) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (write[i]) begin
            ahead[i][j] <= 1'b1;
          end else if (other_write[j]) begin
            ahead[i][j] <= 1'b0;
          end
        end
      end
    end

    always_comb begin
      head_ahead = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        head_ahead = head_ahead | (ahead[i] & {ENTRIES{head_entry[i]}});
      end
    end
  end else begin : g_no_ahead
    assign head_ahead = '0;
  end

  // Count words by link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (in_valid && in_link == 2'(n)) begin
          link_count[n] <= remove && head_link == 2'(n) ? link_count[n] : link_count[n] + 2'd1;
        end else begin
          link_count[n] <= remove && head_link == 2'(n) ? link_count[n] - 2'd1 : link_count[n];
        end
      end
    end
  end

  // Mark the words that waited for a held link
  // A word stored while its link is held is late. Late words leave after
  // the other links' words, so that the words that a hold released do not
  // delay a ready link. Once a word of the link that arrived after the hold
  // is stored behind them, the link's late words rejoin the others by age,
  // so that a link's new words never wait on its late words' turn.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write[i]) begin
        late[i] <= !may_leave[in_link];
      end else if (!may_leave[entry_link[i]]) begin
        late[i] <= 1'b1;
      end
    end
  end

  // Keep a link's late words behind until a newer word of it arrives
  // The link's flag is set while the link is held and cleared by its next
  // word, so that it comes from a register and not from the entries.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        link_behind[n] <= 1'b0;
      end else if (!may_leave[n]) begin
        link_behind[n] <= 1'b1;
      end else if (in_valid && in_link == 2'(n)) begin
        link_behind[n] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      link_late[n] = link_behind[n] && link_count[n] != 2'd0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      behind[i] = late[i] && link_behind[entry_link[i]];
    end
  end

  // Let a late word pass every fourth removal
  // A late word leaves at least once in four removals while other links'
  // words keep the port busy, so that a released link cannot wait for ever.
  assign late_waiting = |(eligible & behind);
  assign late_due     = late_passed == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_passed <= '0;
    end else if (remove && head_late) begin
      late_passed <= '0;
    end else if (remove && late_waiting && !late_due) begin
      late_passed <= late_passed + 2'd1;
    end
  end

  // Count the stored words that may leave ahead of a new word
  // Late words count as one, for the turn that they may take. A link whose
  // flag is set holds late words only, so the per-link counts give the sum
  // without a count over the entries.
  always_comb begin
    late_stored = 1'b0;
    queued = '0;
    for (int n = 0; n < 4; n++) begin
      late_stored = late_stored || (may_leave[n] && link_late[n]);
      queued = queued + ($clog2(ENTRIES+1))'(may_leave[n] && !link_behind[n] ? link_count[n] : 2'd0);
    end
    queued = queued + ($clog2(ENTRIES+1))'(late_stored);
  end

  // Find the oldest entry that may leave
  // An entry may leave once no older word of its link is left in the other
  // buffer and its link is not held. An entry that waits for one word only,
  // of the link at the other head, may also leave when the other port
  // removes that head in this cycle, so that a link moving between ports
  // loses no cycle. The pick is made four times, with and without the
  // present head and the other port's removal, so that the two late
  // removals only select.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i]       = used[i] && wait_zero[i] && may_leave[entry_link[i]];
      eligible_freed[i] = eligible[i]
                       || (used[i] && !wait_zero[i] && wait_count[i] == 2'd1
                           && entry_link[i] == other_link && may_leave[entry_link[i]]);
    end
  end

  // Fall back on the arriving word when no stored word may leave
  // A stored entry of the arriving word's link that waits for the same
  // removal is eligible in the same case, and stored entries go first.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      arrival_link[n]       = other_count[n] == 2'd0 && may_leave[n] && !link_late[n];
      arrival_link_freed[n] = (other_count[n] == 2'd0 || (other_count[n] == 2'd1 && other_link == 2'(n)))
                           && may_leave[n] && !link_late[n];
    end
  end

  assign arrival_ready       = in_valid && !tie_same && arrival_link[in_link];
  assign arrival_ready_freed = in_valid && !tie_same && arrival_link_freed[in_link];

  // Pick for each case: 0 stay, 1 advance, 2 stay freed, 3 advance freed
  // Stored words of ready links go first, then the arriving word, then late
  // words, except that a late word goes first when its turn is due. Among
  // the ready links' words, those whose next bank neither the other port
  // nor the release engine needs go first, so that two links alternating on
  // each port do not meet on one bank. A port that passed an older word so
  // picks by age in the next cycle.
  for (genvar c = 0; c < 4; c++) begin : g_pick
    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] fresh_candidates;
    logic [ENTRIES-1:0] late_candidates;
    logic [ENTRIES-1:0] preferred;
    logic [ENTRIES-1:0] chosen;
    logic [ENTRIES-1:0] select;
    logic       any_fresh;
    logic       any_preferred;
    logic       any_late;
    logic       take_late;
    logic       stored_first;
    logic       arrival;
    logic [7:0] tag;
    logic       last;

    assign candidates       = (c >= 2 ? eligible_freed : eligible) & (c % 2 == 1 ? ~head_entry : '1);
    assign fresh_candidates = candidates & ~behind;
    assign late_candidates  = candidates & behind;
    assign arrival          = c >= 2 ? arrival_ready_freed : arrival_ready;
    assign any_fresh        = |fresh_candidates;
    assign any_preferred    = |preferred;
    assign any_late         = |late_candidates;
    assign take_late        = any_late && (late_due || (!any_fresh && !arrival));

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        preferred[i] = fresh_candidates[i] && prefer_link[c][entry_link[i]] && !head_passed;
      end
    end

    // Choose the class first, so that one pick by age serves all three
    // The arriving word's valid and tag come late from the south edge, so
    // they only select between this pick and the arriving word at the end.
    always_comb begin
      if (late_due && any_late) begin
        chosen = late_candidates;
      end else if (any_preferred) begin
        chosen = preferred;
      end else if (any_fresh) begin
        chosen = fresh_candidates;
      end else begin
        chosen = late_candidates;
      end
    end

    always_comb begin
      tag  = '0;
      last = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        select[i] = chosen[i] && !(|(chosen & older[i]));
        tag       = tag | (entry_tag[i] & {8{select[i]}});
        last      = last | (entry_last[i] && select[i]);
      end
    end

    assign stored_first   = any_fresh || (any_late && late_due);
    assign pick_valid[c]  = any_fresh || any_late || arrival;
    assign pick_entry[c]  = stored_first || (any_late && !arrival) ? select : (arrival ? write : '0);
    assign pick_tag[c]    = stored_first || (any_late && !arrival) ? tag : in_tag;
    assign pick_last[c]   = stored_first || (any_late && !arrival) ? last : in_last;
    assign pick_late[c]   = take_late;
    assign pick_passed[c] = !take_late && any_preferred && |(fresh_candidates & ~preferred);
  end

  assign pick_case = {other_remove, remove};

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops start at random values
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    do @(posedge clk); while (rst_n !== 1'b0);
    reset_seen = 1'b1;
  end

  // Credits keep a word from arriving at a full buffer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(in_valid && wr == '0));

  // A link's three credits keep its words to three entries
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(in_valid && link_count[in_link] == 2'd3));

  // The head is a used entry with no older word of its link in either buffer
  logic [ENTRIES-1:0] head_older;

  always_comb begin
    head_older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_entry[i]) begin
        head_older = older[i];
      end
    end
    for (int j = 0; j < ENTRIES; j++) begin
      head_older[j] = head_older[j] && used[j] && entry_link[j] == head_link;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   head_valid |-> $onehot(head_entry) && (head_entry & ~used) == '0
                                  && (head_entry & ~wait_zero) == '0 && head_older == '0);

  // A link whose flag is set holds late words only, which the count of
  // waiting words relies on
  logic [3:0] link_fresh;

  always_comb begin
    link_fresh = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (used[i] && !late[i]) begin
        link_fresh[entry_link[i]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (link_behind & link_fresh) == '0);

  // The upper half's select is the pick
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) upper_select == head_entry);
`endif

  // Register the next head
  // The head's control bits come from flops, so that the candidate offered
  // to the payload store leaves a register. A head whose link is held in
  // the next cycle stays and is picked again without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_late  <= 1'b0;
      head_passed <= 1'b0;
      head_entry <= '0;
      head_link  <= '0;
      head_slot  <= '0;
      head_last  <= 1'b0;
    end else begin
      head_valid <= pick_valid[pick_case];
      head_late  <= pick_late[pick_case];
      head_passed <= pick_passed[pick_case];
      head_entry <= pick_entry[pick_case];
      head_link  <= pick_tag[pick_case][7:6];
      head_slot  <= pick_tag[pick_case][5:0];
      head_last  <= pick_last[pick_case];
    end
  end

  // Copy the pick for the upper half of the read
  // One register drove all 128 bits of the read on the sixteenth build,
  // through five buffers with 30 to 37 loads each, which took 411 ps of the
  // top's worst setup path on port 1 after the first detailed route. With
  // SPLIT_READ the upper 64 bits are read through a copy of the pick, which
  // synthesis keeps apart (flow/synth.tcl).
  if (SPLIT_READ) begin : g_split
    logic [ENTRIES-1:0] head_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_copy <= '0;
      end else begin
        head_copy <= pick_entry[pick_case];
      end
    end

    assign upper_select = head_copy;
  end else begin : g_whole
    assign upper_select = head_entry;
  end

  // Read the head's data
  always_comb begin
    head_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_data[63:0] = head_data[63:0] | (entry_data[i][63:0] & {64{head_entry[i]}});
      head_data[127:64] = head_data[127:64] | (entry_data[i][127:64] & {64{upper_select[i]}});
    end
  end

endmodule
