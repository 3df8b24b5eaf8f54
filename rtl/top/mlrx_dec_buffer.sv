// Decoded word port buffer

module mlrx_dec_buffer #(
  parameter bit TRACK_AHEAD = 1'b0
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
  input  logic [3:0][3:0] other_count,
  // Port 0 leaves other_write unread, because only port 1 tracks age
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]      other_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            other_remove,
  input  logic [1:0]      other_link,

  // buffer head
  output logic            head_valid,
  output logic [7:0]      head_entry,
  output logic [7:0]      head_ahead,
  output logic [1:0]      head_link,
  output logic [5:0]      head_slot,
  output logic            head_last,
  output logic [127:0]    head_data,
  input  logic            remove,

  output logic [3:0][3:0] link_count,
  output logic [7:0]      write
);

  logic [7:0][127:0] entry_data;
  logic [7:0][7:0]   entry_tag;
  logic [7:0][1:0]   entry_link;
  logic [7:0]        entry_last;
  logic [7:0]        entry_gclk;
  logic [7:0][7:0]   older;
  logic [7:0][3:0]   wait_count;
  logic [7:0]        wait_zero;
  logic [7:0]        used;

  logic [7:0] wr;
  logic [7:0] taken;
  logic [7:0] free;
  logic [7:0] wr_next;
  logic [1:0] in_link;

  logic [3:0]      link_remove;
  logic [3:0][3:0] link_wait;
  logic [3:0][3:0] link_wait_up;
  logic [3:0]      link_zero;
  logic            tie_same;
  logic [3:0]      wait_init;
  logic            wait_init_zero;
  logic            arrival_ready;

  logic [7:0] eligible;
  logic [7:0] eligible_advance;
  logic [7:0] select_stay;
  logic [7:0] select_advance;
  logic       any_stay;
  logic       any_advance;
  logic [7:0] stay_tag;
  logic       stay_last;
  logic [7:0] advance_tag;
  logic       advance_last;
  logic       stay_valid;
  logic [7:0] stay_entry;
  logic [7:0] stay_next_tag;
  logic       stay_next_last;
  logic       advance_valid;
  logic [7:0] advance_entry;
  logic [7:0] advance_next_tag;
  logic       advance_next_last;

  assign in_link = in_tag[7:6];
  assign write   = in_valid ? wr : 8'd0;

  // Write entries straight from the port
  // The free entry at the write pointer takes the port's lines in every
  // cycle, valid or not, because it holds no word until the port's valid
  // marks it used. This keeps the port's valid off the clock-gate enables,
  // whose clock arrives ahead of the registers'. The pointer is 0 while
  // every entry is used.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [127:0] data;
    logic [7:0]   tag;
    logic         last;

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (wr[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i]) begin
      data <= in_data;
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
      used <= (used & ~(remove ? head_entry : 8'd0)) | write;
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
    for (int i = 7; i >= 0; i--) begin
      if (free[i]) begin
        wr_next = 8'(1) << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr <= 8'd1;
    end else begin
      wr <= wr_next;
    end
  end

  // Order the entries by arrival
  // older[i][j] is 1 when entry j holds an older word than entry i. A
  // written entry becomes younger than every other.
  for (genvar i = 0; i < 8; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < 8; j++) begin : g_age_column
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
      link_wait[n]    = link_remove[n] ? other_count[n] - 4'd1 : other_count[n];
      link_wait_up[n] = link_remove[n] ? other_count[n] : other_count[n] + 4'd1;
      link_zero[n]    = other_count[n] == 4'd0 || (other_count[n] == 4'd1 && link_remove[n]);
    end
  end

  assign tie_same       = tie_valid && tie_link == in_link;
  assign wait_init      = tie_same ? link_wait_up[in_link] : link_wait[in_link];
  assign wait_init_zero = !tie_same && link_zero[in_link];

  // Track per entry how many older words it waits for
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write[i]) begin
        wait_count[i] <= wait_init;
        wait_zero[i]  <= wait_init_zero;
      end else if (other_remove && other_link == entry_link[i] && !wait_zero[i]) begin
        wait_count[i] <= wait_count[i] - 4'd1;
        wait_zero[i]  <= wait_count[i] == 4'd1;
      end
    end
  end

  // Order the entries against the other port's
  // ahead[i][j] is 1 when entry j of port 0 holds an older word than entry i
  // of port 1. A port 0 word of the same cycle counts as older.
  if (TRACK_AHEAD) begin : g_ahead
    logic [7:0][7:0] ahead;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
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
      for (int i = 0; i < 8; i++) begin
        head_ahead = head_ahead | (ahead[i] & {8{head_entry[i]}});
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
          link_count[n] <= remove && head_link == 2'(n) ? link_count[n] : link_count[n] + 4'd1;
        end else begin
          link_count[n] <= remove && head_link == 2'(n) ? link_count[n] - 4'd1 : link_count[n];
        end
      end
    end
  end

  // Find the oldest entry that may leave
  // An entry may leave once no older word of its link is left in the other
  // buffer and its link is not held. The pick is made twice, with and
  // without the present head, so that the late removal only selects.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      eligible[i] = used[i] && wait_zero[i] && may_leave[entry_link[i]];
    end
  end

  assign eligible_advance = eligible & ~head_entry;
  assign any_stay         = |eligible;
  assign any_advance      = |eligible_advance;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      select_stay[i]    = eligible[i] && !(|(eligible & older[i]));
      select_advance[i] = eligible_advance[i] && !(|(eligible_advance & older[i]));
    end
  end

  always_comb begin
    stay_tag     = '0;
    stay_last    = 1'b0;
    advance_tag  = '0;
    advance_last = 1'b0;
    for (int i = 0; i < 8; i++) begin
      stay_tag     = stay_tag | (entry_tag[i] & {8{select_stay[i]}});
      stay_last    = stay_last | (entry_last[i] && select_stay[i]);
      advance_tag  = advance_tag | (entry_tag[i] & {8{select_advance[i]}});
      advance_last = advance_last | (entry_last[i] && select_advance[i]);
    end
  end

  // Fall back on the arriving word when no stored word may leave
  // The arriving word ignores a removal on the other port in this cycle, as
  // the stored entries do, so that it never passes an older entry of its
  // link that waits for the same removal.
  assign arrival_ready = in_valid && !tie_same && other_count[in_link] == 4'd0 && may_leave[in_link];

  assign stay_valid        = any_stay || arrival_ready;
  assign stay_entry        = any_stay ? select_stay : write;
  assign stay_next_tag     = any_stay ? stay_tag : in_tag;
  assign stay_next_last    = any_stay ? stay_last : in_last;
  assign advance_valid     = any_advance || arrival_ready;
  assign advance_entry     = any_advance ? select_advance : write;
  assign advance_next_tag  = any_advance ? advance_tag : in_tag;
  assign advance_next_last = any_advance ? advance_last : in_last;

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops start at random values
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    do @(posedge clk); while (rst_n !== 1'b0);
    reset_seen = 1'b1;
  end

  // Credits keep a word from arriving at a full buffer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(in_valid && wr == 8'd0));

  // The head is a used entry with no older word of its link in either buffer
  logic [7:0] head_older;

  always_comb begin
    head_older = '0;
    for (int i = 0; i < 8; i++) begin
      if (head_entry[i]) begin
        head_older = older[i];
      end
    end
    for (int j = 0; j < 8; j++) begin
      head_older[j] = head_older[j] && used[j] && entry_link[j] == head_link;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   head_valid |-> $onehot(head_entry) && (head_entry & ~used) == 8'd0
                                  && (head_entry & ~wait_zero) == 8'd0 && head_older == 8'd0);
`endif

  // Register the next head
  // The head's control bits come from flops, so that the candidate offered
  // to the payload store leaves a register. A head whose link is held in
  // the next cycle stays and is picked again without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= '0;
      head_link  <= '0;
      head_slot  <= '0;
      head_last  <= 1'b0;
    end else if (remove) begin
      head_valid <= advance_valid;
      head_entry <= advance_valid ? advance_entry : 8'd0;
      head_link  <= advance_next_tag[7:6];
      head_slot  <= advance_next_tag[5:0];
      head_last  <= advance_next_last;
    end else begin
      head_valid <= stay_valid;
      head_entry <= stay_valid ? stay_entry : 8'd0;
      head_link  <= stay_next_tag[7:6];
      head_slot  <= stay_next_tag[5:0];
      head_last  <= stay_next_last;
    end
  end

  // Read the head's data
  always_comb begin
    head_data = '0;
    for (int i = 0; i < 8; i++) begin
      head_data = head_data | (entry_data[i] & {128{head_entry[i]}});
    end
  end

endmodule
