// Decoded data input

module mlrx_dec_in (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // south ports
  input  logic [1:0]        dec_valid,
  input  logic [1:0][127:0] dec_data,
  input  logic [1:0][7:0]   dec_tag,
  input  logic [1:0]        dec_last,
  output logic [1:0][3:0]   dec_credit,

  // link state
  input  logic [3:0]        link_active,
  input  logic [3:0]        link_ready,
  input  logic [3:0]        flushing,

  // payload store
  output logic [1:0]        cand_valid,
  output logic [1:0][1:0]   cand_link,
  output logic              cand_older,
  input  logic [1:0]        cand_take,
  input  logic [1:0]        cand_stored,
  input  logic [1:0][10:0]  cand_addr,
  input  logic [3:0][2:0]   link_bank,
  input  logic [3:0]        link_room,
  input  logic [7:0]        read_next,
  output logic [1:0][127:0] cand_data,

  // partition ports
  output logic [3:0]        dw_valid,
  output logic [3:0][127:0] dw_data,
  output logic [3:0][5:0]   dw_tag,
  output logic [3:0]        dw_last,
  output logic [3:0]        dw_stored,
  output logic [3:0][10:0]  dw_addr,

  // events
  output logic [3:0]        close,
  output logic [1:0]        count_flushed
);

  localparam int Credits = 3;
  localparam int Entries = 4 * Credits;
  localparam int QueueLimit = 4;

  logic [3:0]            deliver;
  logic [3:0]            discard;
  logic [3:0]            may_leave;
  logic [1:0]            head_valid;
  // Only port 1 orders its entries against port 0's
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][Entries-1:0] head_entry;
  logic [1:0][Entries-1:0] head_ahead;
  logic [1:0][Entries-1:0] write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][1:0]       head_link;
  logic [1:0][5:0]       head_slot;
  logic [1:0]            head_last;
  logic [1:0][127:0]     head_data;
  logic [1:0]            remove;
  logic [1:0][3:0][1:0]  link_count;

  logic [1:0]            drop;
  logic [1:0]            taken;
  logic [1:0][3:0][1:0]  credit_owed;
  logic [1:0][1:0]       credit_turn;
  logic [1:0][3:0]       credit_head;
  logic [1:0][3:0]       credit_due;
  logic [1:0][3:0]       credit_grant_kept;
  logic [1:0][3:0]       credit_grant_removed;
  logic [1:0][3:0][1:0]  credit_owed_kept;
  logic [1:0][3:0][1:0]  credit_owed_removed;
  logic [1:0]            credit_open;
  logic [1:0][3:0]       queued;
  logic [1:0][3:0][3:0]  prefer_link;

  // Let words of delivered and discarded links leave
  // A link that is active, not flushing and not ready holds its words in
  // their buffers with their credits, while the words of other links pass
  // them.
  assign deliver   = link_active & link_ready & ~flushing;
  assign discard   = ~link_active | flushing;
  assign may_leave = deliver | discard;

  // Port buffers
  mlrx_dec_buffer #(
    .ENTRIES     (Entries),
    .TRACK_AHEAD (1'b0)
  ) u_buffer0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (dec_valid[0]),
    .in_data         (dec_data[0]),
    .in_tag          (dec_tag[0]),
    .in_last         (dec_last[0]),
    .may_leave       (may_leave),
    .tie_valid       (1'b0),
    .tie_link        (2'd0),
    .other_count     (link_count[1]),
    .other_write     (write[1]),
    .other_remove    (remove[1]),
    .other_link      (head_link[1]),
    .prefer_link     (prefer_link[0]),
    .head_valid      (head_valid[0]),
    .head_entry      (head_entry[0]),
    .head_ahead      (head_ahead[0]),
    .head_link       (head_link[0]),
    .head_slot       (head_slot[0]),
    .head_last       (head_last[0]),
    .head_data       (head_data[0]),
    .remove          (remove[0]),
    .link_count      (link_count[0]),
    .write           (write[0]),
    .queued          (queued[0])
  );

  // Port 1 counts a port 0 word of the same cycle as older
  mlrx_dec_buffer #(
    .ENTRIES     (Entries),
    .TRACK_AHEAD (1'b1),
    .SPLIT_READ  (1'b1)
  ) u_buffer1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (dec_valid[1]),
    .in_data         (dec_data[1]),
    .in_tag          (dec_tag[1]),
    .in_last         (dec_last[1]),
    .may_leave       (may_leave),
    .tie_valid       (dec_valid[0]),
    .tie_link        (dec_tag[0][7:6]),
    .other_count     (link_count[0]),
    .other_write     (write[0]),
    .other_remove    (remove[0]),
    .other_link      (head_link[0]),
    .prefer_link     (prefer_link[1]),
    .head_valid      (head_valid[1]),
    .head_entry      (head_entry[1]),
    .head_ahead      (head_ahead[1]),
    .head_link       (head_link[1]),
    .head_slot       (head_slot[1]),
    .head_last       (head_last[1]),
    .head_data       (head_data[1]),
    .remove          (remove[1]),
    .link_count      (link_count[1]),
    .write           (write[1]),
    .queued          (queued[1])
  );

  // Steer each port off the banks that the other port and the reader need
  // For each outcome of this cycle's removals, a port prefers the words of
  // links whose next bank differs from the next bank of every link that has
  // words in the other buffer and from the release engine's next reads.
  // Case c of port p is {remove[1-p], remove[p]}.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++) begin
        logic [1:0]      removed;
        logic [3:0][2:0] bank_next;
        logic [7:0]      other_banks;

        removed[p]     = c[0];
        removed[1 - p] = c[1];
        for (int n = 0; n < 4; n++) begin
          bank_next[n] = link_bank[n]
                       + 3'(removed[0] && cand_valid[0] && head_link[0] == 2'(n))
                       + 3'(removed[1] && cand_valid[1] && head_link[1] == 2'(n));
        end
        other_banks = read_next;
        for (int n = 0; n < 4; n++) begin
          if (link_count[1 - p][n] != 2'd0 && link_room[n]) begin
            other_banks[bank_next[n]] = 1'b1;
          end
        end
        for (int n = 0; n < 4; n++) begin
          prefer_link[p][c][n] = !link_room[n] || !other_banks[bank_next[n]];
        end
      end
    end
  end

  // Deliver or drop each head
  // A head whose link has become held since it was picked stays for a cycle
  // and is not a write candidate.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      drop[p]       = head_valid[p] && discard[head_link[p]];
      cand_valid[p] = head_valid[p] && deliver[head_link[p]];
      taken[p]      = cand_valid[p] && cand_take[p];
      remove[p]     = taken[p] || drop[p];
    end
  end

  // Give the bank to port 1 unless port 0's head is older
  assign cand_link  = head_link;
  assign cand_data  = head_data;
  assign cand_older = !(|(head_ahead[1] & head_entry[0]));

  // Return credits by link
  // Each link has three credits on each port, so that a held link's words
  // fill at most three entries and leave the others to the ready links. A
  // port returns at most one credit per cycle, the next owed one in turn
  // from link to link, and only while fewer than QueueLimit words of links
  // that may leave are stored, arriving or called by the credit now out.
  // This keeps a word that reaches the port within a few cycles of its
  // partition, while a lone link gets its credit in the cycle after its
  // word leaves, as its rate of one word per cycle needs. After reset each
  // link is owed its three.
  function automatic logic [3:0] next_in_turn(logic [3:0] due, logic [1:0] turn);
    logic [3:0] pick;
    pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (due[2'(turn + 2'(k))]) begin
        pick = 4'(1) << (turn + 2'(k));
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] turn_after(logic [3:0] pick, logic [1:0] turn);
    logic [1:0] next;
    next = turn;
    for (int n = 0; n < 4; n++) begin
      if (pick[n]) begin
        next = 2'(n + 1);
      end
    end
    return next;
  endfunction

  // Prepare both outcomes of the head's removal
  // The removal is decided late, by the payload store's bank arbitration,
  // so the grant, the owed counts and the turn are worked out for a removal
  // and for none from registers, and the removal only selects. The port's
  // valid arrives late too and only selects between two limits.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      credit_open[p] = dec_valid[p] ? 32'(queued[p]) + 32'(|dec_credit[p]) < QueueLimit - 1
                                    : 32'(queued[p]) + 32'(|dec_credit[p]) < QueueLimit;
      for (int n = 0; n < 4; n++) begin
        credit_head[p][n] = head_valid[p] && head_link[p] == 2'(n);
        credit_due[p][n]  = |credit_owed[p][n];
      end
      credit_grant_kept[p]    = credit_open[p] ? next_in_turn(credit_due[p], credit_turn[p]) : '0;
      credit_grant_removed[p] = credit_open[p] ? next_in_turn(credit_due[p] | credit_head[p], credit_turn[p]) : '0;
      for (int n = 0; n < 4; n++) begin
        credit_owed_kept[p][n]    = credit_owed[p][n] - 2'(credit_grant_kept[p][n]);
        credit_owed_removed[p][n] = credit_owed[p][n] + 2'(credit_head[p][n]) - 2'(credit_grant_removed[p][n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= {8{2'(Credits)}};
      credit_turn <= '0;
      dec_credit  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (remove[p]) begin
          credit_owed[p] <= credit_owed_removed[p];
          credit_turn[p] <= turn_after(credit_grant_removed[p], credit_turn[p]);
          dec_credit[p]  <= credit_grant_removed[p];
        end else begin
          credit_owed[p] <= credit_owed_kept[p];
          credit_turn[p] <= turn_after(credit_grant_kept[p], credit_turn[p]);
          dec_credit[p]  <= credit_grant_kept[p];
        end
      end
    end
  end

  // Partition word registers
  for (genvar n = 0; n < 4; n++) begin : g_partition
    logic lane0_match;
    logic lane1_match;
    logic lane_select;
    logic dw_gclk;

    assign lane0_match = head_valid[0] && head_link[0] == 2'(n);
    assign lane1_match = head_valid[1] && head_link[1] == 2'(n);
    assign lane_select = lane1_match;

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane0_match || lane1_match),
      .scan_en   (scan_en),
      .gated_clk (dw_gclk)
    );

    always_ff @(posedge dw_gclk) begin
      dw_data[n]   <= head_data[lane_select];
      dw_tag[n]    <= head_slot[lane_select];
      dw_last[n]   <= head_last[lane_select];
      dw_stored[n] <= cand_stored[lane_select];
      dw_addr[n]   <= cand_addr[lane_select];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dw_valid[n] <= 1'b0;
      end else begin
        dw_valid[n] <= (taken[0] && head_link[0] == 2'(n))
                    || (taken[1] && head_link[1] == 2'(n));
      end
    end
  end

  // Report job closes and dropped words
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      close[n] = (remove[0] && head_last[0] && head_link[0] == 2'(n))
              || (remove[1] && head_last[1] && head_link[1] == 2'(n));
    end
  end

  assign count_flushed = 2'(drop[0]) + 2'(drop[1]);

endmodule
