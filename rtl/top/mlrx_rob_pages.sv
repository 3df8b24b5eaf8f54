// Page chains and free list

module mlrx_rob_pages (
  input  logic            clk,
  input  logic            rst_n,

  // page taken by a writer
  input  logic            alloc_valid,
  input  logic [1:0]      alloc_link,
  output logic            free_available,
  output logic [6:0]      free_head,
  output logic [7:0]      free_pages,

  // page chain lookup for the release engine
  input  logic [6:0]      chain_page,
  output logic [6:0]      chain_next,

  // pending starts
  input  logic            start_valid,
  input  logic [6:0]      start_page,
  input  logic            done_valid,
  input  logic [6:0]      done_page,

  // freeing
  input  logic [3:0]      link_active,
  input  logic [3:0][6:0] safe_page,
  input  logic [3:0]      safe_valid,
  output logic [3:0][6:0] oldest_page,
  input  logic [3:0]      hold,
  input  logic [3:0]      arrive_valid,
  input  logic [3:0][6:0] arrive_page
);

  logic [127:0]      free_q;
  logic [7:0]        free_count_q;
  logic              head_valid_q;
  logic [6:0]        head_page_q;
  logic [15:0]       group_any;
  logic [3:0]        pick_group;
  logic [7:0]        group_bits;
  logic [2:0]        pick_bit;
  logic [6:0]        pick;
  logic              head_load;

  logic [127:0][6:0] next_q;
  logic [127:0][3:0] count_q;
  logic [3:0][6:0]   first_q;
  logic [3:0][6:0]   last_q;
  logic [3:0]        owned_q;
  logic [3:0]        fence_q;
  logic [3:0][6:0]   fence_page_q;
  logic [3:0]        active_q;

  logic [1:0]        turn_q;
  logic [6:0]        oldest;
  logic [127:0]      page_idle;
  logic [3:0]        link_ok;
  logic [3:0]        hold_q;
  logic              moved_q;
  logic [3:0]        arrive_hold;
  logic              free_ok;
  logic              release_q;
  logic [1:0]        release_link_q;
  logic [6:0]        release_page_q;
  logic              chain_empties;
  logic [6:0]        release_next;

  // Free pages
  // The head page is taken out of the bitmap when it is picked, so the
  // writers see a registered page and the pick has a whole cycle.
  assign free_available = head_valid_q;
  assign free_head = head_page_q;
  assign free_pages = free_count_q;

  // Pick the lowest free page, first by group of eight
  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |free_q[8*g +: 8];
  end

  always_comb begin
    pick_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = 4'(g);
      end
    end
  end

  assign group_bits = free_q[8*pick_group +: 8];

  always_comb begin
    pick_bit = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        pick_bit = 3'(b);
      end
    end
  end

  assign pick = {pick_group, pick_bit};
  assign head_load = alloc_valid || !head_valid_q;

  // Update the bitmap, the head and the count
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (!rst_n) begin
        free_q[i] <= 1'b1;
      end else if (release_q && release_page_q == 7'(i)) begin
        free_q[i] <= 1'b1;
      end else if (head_load && |group_any && pick == 7'(i)) begin
        free_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      free_count_q <= 8'd128;
    end else begin
      if (head_load) begin
        head_valid_q <= |group_any;
      end
      free_count_q <= free_count_q + 8'(release_q) - 8'(alloc_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_page_q <= pick;
    end
  end

  // Next pointers and pending starts
  for (genvar p = 0; p < 128; p++) begin : g_page
    logic [6:0] next_r;
    logic [3:0] count_r;
    logic       append;
    logic       up;
    logic       down;

    assign append = alloc_valid && owned_q[alloc_link] && last_q[alloc_link] == 7'(p);
    assign up = start_valid && start_page == 7'(p);
    assign down = done_valid && done_page == 7'(p);

    always_ff @(posedge clk) begin
      if (append) begin
        next_r <= head_page_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_r <= 4'd0;
      end else if (up != down) begin
        count_r <= up ? count_r + 4'd1 : count_r - 4'd1;
      end
    end

    assign next_q[p] = next_r;
    assign count_q[p] = count_r;
    assign page_idle[p] = count_r == 4'd0;
  end

  assign chain_next = next_q[chain_page];

  // Free the oldest page of one link at a time
  // A page is free to go once nothing still to be released starts in it,
  // the link's safe page has moved past it and no record on its way to the
  // window starts in it. Pages of a link that was reset are fenced and go
  // without the safe page. The newest page stays while the link writes.
  // Each link's case is worked out beside the others, and the turn only
  // picks one of the four results: the pick by the turn before the look-up
  // of the page's count made the slowest path of the top (the first routed
  // probe's worst setup path ran from turn_q to release_link_q).
  // The holds come from the intake and the window and are registered here,
  // because the round trip from the first pages to every record there and
  // back made the top's worst path (24 cell levels after placement). A
  // registered hold covers every record in the top in this cycle
  // but those arriving now, which are compared here, as long as no link's
  // first page moved in the last cycle. After a release or a page taken,
  // either of which can move one, no decision is made for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '1;
      moved_q <= 1'b1;
    end else begin
      hold_q <= hold;
      moved_q <= release_q || alloc_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_free
    logic past;
    assign past = first_q[k] != last_q[k] && safe_valid[k] && safe_page[k] != first_q[k];
    assign arrive_hold[k] = arrive_valid[k] && arrive_page[k] == first_q[k];
    assign link_ok[k] = owned_q[k] && page_idle[first_q[k]] && !hold_q[k] && !arrive_hold[k]
                      && (fence_q[k] || past);
  end

  assign oldest = first_q[turn_q];
  assign free_ok = !release_q && !moved_q && link_ok[turn_q];
  assign oldest_page = first_q;

  // Release the page a cycle after the decision
  // A start can no longer be counted on the page by then, because the hold
  // covered every record in the top. The chain is updated from its state in
  // the release cycle, so that a page appended meanwhile stays in it. No new
  // decision is made in that cycle, while the link's first page is stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= free_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (free_ok) begin
      release_link_q <= turn_q;
      release_page_q <= oldest;
    end
  end

  assign release_next = next_q[release_page_q];
  assign chain_empties = release_q && release_page_q == last_q[release_link_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
    end else if (!free_ok && !release_q) begin
      turn_q <= turn_q + 2'd1;
    end
  end

  // Link chains
  for (genvar k = 0; k < 4; k++) begin : g_link
    logic       mine;
    logic       taken;
    logic       emptied;
    logic       owned_next;
    logic [6:0] first_r;
    logic [6:0] last_r;
    logic [6:0] fence_page_r;

    assign mine = release_q && release_link_q == 2'(k);
    assign taken = alloc_valid && alloc_link == 2'(k);
    assign emptied = chain_empties && release_link_q == 2'(k);
    assign owned_next = taken || (owned_q[k] && !emptied);

    // Load the chain ends on the free clock
    // A link's first page starts the release decision's path through the
    // holds, which a gated branch clocked late once routed.
    always_ff @(posedge clk) begin
      if (taken && (!owned_q[k] || emptied)) begin
        first_r <= head_page_q;
      end else if (mine) begin
        first_r <= release_next;
      end
      if (taken) begin
        last_r <= head_page_q;
      end
      if (active_q[k] && !link_active[k]) begin
        fence_page_r <= last_q[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned_q[k] <= 1'b0;
        fence_q[k] <= 1'b0;
        active_q[k] <= 1'b0;
      end else begin
        owned_q[k] <= owned_next;
        active_q[k] <= link_active[k];
        if (active_q[k] && !link_active[k] && owned_next) begin
          fence_q[k] <= 1'b1;
        end else if (emptied || (mine && release_page_q == fence_page_q[k])) begin
          fence_q[k] <= 1'b0;
        end
      end
    end

    assign first_q[k] = first_r;
    assign last_q[k] = last_r;
    assign fence_page_q[k] = fence_page_r;
  end

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops start at random values
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    do @(posedge clk); while (rst_n !== 1'b0);
    reset_seen = 1'b1;
  end

  // Page counts never wrap
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !start_valid || count_q[start_page] != 4'd15 || (done_valid && done_page == start_page));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !done_valid || count_q[done_page] != 4'd0 || (start_valid && start_page == done_page));
`endif

endmodule
