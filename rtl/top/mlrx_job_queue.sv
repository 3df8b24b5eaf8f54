// Job queue of one link

module mlrx_job_queue #(
  parameter int DEPTH = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            active,
  input  logic            flushing,
  input  logic [15:0]     time_next,

  // partition job records
  input  logic            jd_valid,
  output logic            jd_ready,
  input  logic [5:0]      jd_slot,
  input  logic [15:0]     jd_deadline,
  input  logic [47:0]     jd_param,

  // heads by type (FFT, EQ, LDPC)
  output logic [2:0]      head_eligible,
  output logic [2:0][15:0] head_key,
  output logic [2:0][5:0] head_slot,
  output logic [2:0][15:0] head_deadline,
  output logic [2:0][15:0] head_param,
  input  logic [2:0]      consume,
  output logic            issue
);

  logic        in_valid;
  logic [5:0]  in_slot;
  logic [15:0] in_deadline;
  logic [47:0] in_param;
  logic        ready_d1;
  logic        ready_d2;

  localparam int IW = $clog2(DEPTH);
  localparam int PW = IW + 1;

  logic [DEPTH-1:0][5:0]  entry_slot;
  logic [DEPTH-1:0][15:0] entry_deadline;
  logic [DEPTH-1:0][47:0] entry_param;
  logic [DEPTH-1:0][15:0] entry_key;
  logic [DEPTH-1:0][15:0] key_next;
  logic [DEPTH-1:0]       entry_gclk;

  logic [PW-1:0]          wp;
  logic [PW-1:0]          bp;
  logic [2:0][PW-1:0]     rp;
  logic [PW-1:0]          fill;
  logic [2:0][PW-1:0]     rel;
  logic [PW-1:0]          rel_max;
  logic [PW-1:0]          wp_next;
  logic                   active_d;
  logic [PW-1:0]          started_end;
  logic [2:0][PW-1:0]     rp_next;
  logic [2:0][IW-1:0]     head_index;
  logic [2:0][IW-1:0]     next_index;
  logic [DEPTH-1:0]       entry_started;
  logic [DEPTH-1:0]       started_next;
  logic [2:0]             head_valid;
  logic [2:0]             head_started;
  logic                   push;
  logic                   done;
  logic [2:0]             occupancy;
  logic [2:0]             in_flight;

  // Register the job record port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= jd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slot     <= jd_slot;
    in_deadline <= jd_deadline;
    in_param    <= jd_param;
  end

  // Locate each type's head
  // Pointers carry one bit more than the entry index. An entry is started once one
  // of its descriptors is offered, and started entries always form a prefix.
  always_comb begin
    fill    = wp - bp;
    rel_max = '0;
    for (int t = 0; t < 3; t++) begin
      rel[t] = rp[t] - bp;
      if (rel[t] > rel_max) begin
        rel_max = rel[t];
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_head
    logic [DEPTH-1:0][15:0] param;

    for (genvar e = 0; e < DEPTH; e++) begin : g_param
      assign param[e] = entry_param[e][16*t +: 16];
    end

    assign head_index[t]    = rp[t][IW-1:0];
    assign next_index[t]    = rp_next[t][IW-1:0];
    assign head_slot[t]     = entry_slot[head_index[t]];
    assign head_deadline[t] = entry_deadline[head_index[t]];
    assign head_param[t]    = param[head_index[t]];
  end

  assign push          = in_valid && active;
  assign done          = fill != '0 && rel[0] != '0 && rel[1] != '0 && rel[2] != '0;
  assign issue         = |(consume & ~head_started);
  assign head_eligible = head_valid & (head_started | {3{active && !flushing}});

  // Cut the queue back to its started jobs in a link reset
  // The cut is taken one cycle into the reset from a registered end of the
  // started jobs. Only started jobs are offered while the link is blocked,
  // so that end does not move in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_d    <= 1'b0;
      started_end <= '0;
    end else begin
      active_d    <= active;
      started_end <= bp + rel_max;
    end
  end

  // Move pointers
  assign wp_next = active_d ? wp + PW'(push) : started_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp <= '0;
      bp <= '0;
      rp <= '0;
    end else begin
      bp <= bp + PW'(done);
      wp <= wp_next;
      for (int t = 0; t < 3; t++) begin
        rp[t] <= rp[t] + PW'(consume[t]);
      end
    end
  end

  // Mark entries started by an offered descriptor
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      started_next[e] = entry_started[e];
      for (int t = 0; t < 3; t++) begin
        if (consume[t] && head_index[t] == IW'(e)) begin
          started_next[e] = 1'b1;
        end
      end
      if (push && wp[IW-1:0] == IW'(e)) begin
        started_next[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_started <= '0;
    end else begin
      entry_started <= started_next;
    end
  end

  // Register each type's head state
  // The arbiter then starts from flops. A consumed head is replaced by the
  // next entry in the same cycle.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      rp_next[t] = rp[t] + PW'(consume[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= '0;
      head_started <= '0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        head_valid[t]   <= rp_next[t] != wp_next;
        head_started[t] <= started_next[next_index[t]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      head_key[t] <= key_next[next_index[t]];
    end
  end

  // Store job records
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && wp[IW-1:0] == IW'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_gclk[e])
    );

    logic [5:0]  slot;
    logic [15:0] deadline;
    logic [47:0] param;

    always_ff @(posedge entry_gclk[e]) begin
      slot     <= in_slot;
      deadline <= in_deadline;
      param    <= in_param;
    end

    assign entry_slot[e]     = slot;
    assign entry_deadline[e] = deadline;
    assign entry_param[e]    = param;
  end

  // Keep each entry's time to deadline
  // The key holds (deadline - time) for the time that the partitions see,
  // so the time base's count stands for the next cycle's time.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && wp[IW-1:0] == IW'(e)) begin
        key_next[e] = in_deadline - time_next;
      end else begin
        key_next[e] = entry_key[e] - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_key <= key_next;
  end

  // Grant records that the queue can always take
  // Both sides of the partition port are registered, so every record with
  // valid set is taken, and the partition sends one only in the cycle after
  // it has registered ready. A record can thus arrive up to three cycles
  // after ready falls, and ready stays high only while the queue has room
  // for every grant still in flight.
  assign occupancy = 3'(fill) + 3'(push) - 3'(done);
  assign in_flight = 3'(jd_ready) + 3'(ready_d1) + 3'(ready_d2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jd_ready <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      jd_ready <= active && occupancy + in_flight <= 3'(DEPTH - 1);
      ready_d1 <= jd_ready;
      ready_d2 <= ready_d1;
    end
  end

endmodule
