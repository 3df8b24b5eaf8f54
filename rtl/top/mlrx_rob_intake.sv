// MPDU record intake

module mlrx_rob_intake #(
  parameter int DEPTH = 4,
  parameter int FLIGHT = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      pd_valid,
  output logic [3:0]      pd_ready,
  input  logic [3:0][10:0] pd_addr,
  input  logic [3:0][1:0] pd_lane,
  input  logic [3:0][13:0] pd_length,
  input  logic [3:0][11:0] pd_sn,
  input  logic [3:0][3:0] pd_tid,
  input  logic [3:0][2:0] pd_verdict,

  // oldest record, one link at a time
  input  logic            other_open,
  output logic            rec_valid,
  output logic [1:0]      rec_link,
  output logic [10:0]     rec_addr,
  output logic [1:0]      rec_lane,
  output logic [13:0]     rec_length,
  output logic [11:0]     rec_sn,
  output logic [3:0]      rec_tid,
  output logic [2:0]      rec_verdict,
  input  logic            rec_take,

  // oldest page of each link, and the links with a record here that
  // starts in it
  input  logic [3:0][6:0] oldest_page,
  output logic [3:0]      hold,

  // records that the partitions may still hold from before a move
  input  logic            drain_arm,
  output logic            drain_owed
);

  localparam int PW = $clog2(DEPTH);
  localparam int PARTITION_RECORDS = 8;

  typedef struct packed {
    logic [10:0] addr;
    logic [1:0]  lane;
    logic [13:0] length;
    logic [11:0] sn;
    logic [3:0]  tid;
    logic [2:0]  verdict;
  } record_t;

  record_t [3:0][DEPTH-1:0] entry;
  logic [3:0][DEPTH-1:0]    entry_valid;
  logic [3:0][PW-1:0]       head_q;
  logic [3:0][PW-1:0]       tail_q;
  logic [3:0][PW:0]         count_q;
  logic [3:0][FLIGHT-1:0]   grant_q;
  logic [3:0]               pop;
  logic [3:0][PW+1:0]       owed_q;
  logic [3:0]               popped_q;
  logic [1:0]               turn_q;
  logic [3:0]               offer;
  logic [1:0]               pick;
  logic                     found;
  record_t                  head;

  // Queue each link's records
  for (genvar k = 0; k < 4; k++) begin : g_link
    record_t incoming;
    logic [$clog2(FLIGHT+1)-1:0] in_flight;
    logic          empty;
    logic [PW+1:0] owed_left;

    assign incoming.addr = pd_addr[k];
    assign incoming.lane = pd_lane[k];
    assign incoming.length = pd_length[k];
    assign incoming.sn = pd_sn[k];
    assign incoming.tid = pd_tid[k];
    assign incoming.verdict = pd_verdict[k];

    // Load each entry through a data enable on the free clock
    // The entries start the paths through the offer and the pick to the
    // window's record stage, and through the holds to the page release.
    // Behind clock gates they were clocked up to 120 ps after the registers
    // that capture those paths once the gated branches were routed.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      record_t entry_r;

      always_ff @(posedge clk) begin
        if (pd_valid[k] && tail_q[k] == PW'(i)) begin
          entry_r <= incoming;
        end
      end

      assign entry[k][i] = entry_r;
      assign entry_valid[k][i] = PW'(i - int'(head_q[k])) < count_q[k][PW-1:0] || count_q[k] == (PW+1)'(DEPTH);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[k] <= '0;
        tail_q[k] <= '0;
        count_q[k] <= '0;
        grant_q[k] <= '0;
      end else begin
        if (pd_valid[k]) begin
          tail_q[k] <= tail_q[k] + 1'b1;
        end
        if (pop[k]) begin
          head_q[k] <= head_q[k] + 1'b1;
        end
        count_q[k] <= count_q[k] + (PW+1)'(pd_valid[k]) - (PW+1)'(pop[k]);
        grant_q[k] <= {grant_q[k][FLIGHT-2:0], pd_ready[k]};
      end
    end

    // Bound the records of the link that are older than the drain
    // A grant that brings no record shows the partition's queue empty two
    // cycles after the grant reached it, so every older record is then here.
    // Without that, the partition can still hold as many records as its
    // queue has entries, whose sends start from drain_arm on. Pops count a
    // cycle late, from a flop, which only lengthens the drain.
    assign empty = grant_q[k][FLIGHT-1] && !pd_valid[k];
    assign owed_left = owed_q[k] - (PW+2)'(popped_q[k] && owed_q[k] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[k] <= '0;
        popped_q[k] <= 1'b0;
      end else begin
        if (drain_arm) begin
          owed_q[k] <= (PW+2)'(count_q[k]) + (empty ? (PW+2)'(0) : (PW+2)'(PARTITION_RECORDS));
        end else if (empty && (PW+2)'(count_q[k]) < owed_left) begin
          owed_q[k] <= (PW+2)'(count_q[k]);
        end else begin
          owed_q[k] <= owed_left;
        end
        popped_q[k] <= pop[k];
      end
    end

    // Grant only with room for every record that a grant may still bring
    always_comb begin
      in_flight = '0;
      for (int i = 0; i < FLIGHT; i++) begin
        in_flight = in_flight + $bits(in_flight)'(grant_q[k][i]);
      end
    end

    assign pd_ready[k] = rst_n && (PW+2)'(count_q[k]) + (PW+2)'(in_flight) < (PW+2)'(DEPTH);
  end

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops start at random values
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    do @(posedge clk); while (rst_n !== 1'b0);
    reset_seen = 1'b1;
  end

  // Check that no link's queue takes a record while full
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pd_valid[k] && !pop[k] && count_q[k] == (PW+1)'(DEPTH)));
  end
`endif

  assign drain_owed = owed_q != '0;

  // Offer one link's oldest record, in turn
  // A link whose oldest record is of another TID and finds no room in its
  // release queue waits, and the other links' records pass it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offer[k] = count_q[k] != '0 && (other_open || entry[k][head_q[k]].verdict != 3'd5);
    end
  end

  always_comb begin
    pick = turn_q;
    found = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (!found && offer[2'(int'(turn_q) + j)]) begin
        pick = 2'(int'(turn_q) + j);
        found = 1'b1;
      end
    end
  end

  assign head = entry[pick][head_q[pick]];
  assign rec_valid = found;
  assign rec_link = pick;
  assign rec_addr = head.addr;
  assign rec_lane = head.lane;
  assign rec_length = head.length;
  assign rec_sn = head.sn;
  assign rec_tid = head.tid;
  assign rec_verdict = head.verdict;

  always_comb begin
    pop = '0;
    pop[pick] = rec_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
    end else if (rec_take) begin
      turn_q <= pick + 2'd1;
    end
  end

  // Hold a link's oldest page while a record that starts there waits here
  // Each link compares its own records with its own oldest page, so that
  // the page-freeing turn selects among four results and does not fan out
  // to every record.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hold[k] = pd_valid[k] && pd_addr[k][10:4] == oldest_page[k] && (pd_verdict[k] == 3'd0 || pd_verdict[k] == 3'd5);
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[k][i] && entry[k][i].addr[10:4] == oldest_page[k] && (entry[k][i].verdict == 3'd0 || entry[k][i].verdict == 3'd5)) begin
          hold[k] = 1'b1;
        end
      end
    end
  end

endmodule
