// Job sequencer

module mlrx_job_seq #(
  parameter int JOBS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        event_valid,
  output logic        event_ready,
  input  logic [63:0] event_data,
  input  logic [15:0] time_base,
  input  logic [5:0]  job_limit,

  output logic        jd_valid,
  input  logic        jd_ready,
  output logic [5:0]  jd_slot,
  output logic [15:0] jd_deadline,
  output logic [47:0] jd_param,

  input  logic        word_valid,
  input  logic [5:0]  word_tag,
  input  logic        word_last,
  output logic        word_ppdu_last,

  output logic        count_event,
  output logic        count_event_error,
  output logic        count_issued,
  output logic        count_retired,
  output logic        count_late,
  output logic        count_order_error,
  output logic [5:0]  jobs_in_flight
);

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_WAITING = 2'd1,
    SLOT_ISSUED  = 2'd2,
    SLOT_CLOSED  = 2'd3
  } slot_state_t;

  localparam int SLOT_BITS = $clog2(JOBS);

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t next_index(input slot_t index);
    return (index == slot_t'(JOBS - 1)) ? slot_t'(0) : index + slot_t'(1);
  endfunction

  slot_state_t slot_state [JOBS];
  logic [15:0] slot_deadline [JOBS];
  logic        slot_ppdu_last [JOBS];
  logic [47:0] slot_param [JOBS];
  slot_t       order [JOBS];

  logic [15:0] time_now;

  // Time base port register
  always_ff @(posedge clk) begin
    time_now <= time_base;
  end

  // Event register
  logic        event_held;
  logic [63:0] held_event;
  logic [3:0]  event_kind;
  logic        event_is_job;
  logic        event_consume;
  logic        event_load;
  logic        event_clk;
  logic        alloc;
  logic        alloc_allowed;

  assign event_kind = held_event[63:60];
  assign event_is_job = event_kind == 4'd1;
  assign alloc = event_held & event_is_job & alloc_allowed;
  assign event_consume = event_held & (~event_is_job | alloc_allowed);
  assign event_ready = ~event_held | event_consume;
  assign event_load = event_valid & event_ready;

  mlrx_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_load),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    held_event <= event_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= 1'b0;
      count_event <= 1'b0;
      count_event_error <= 1'b0;
    end else begin
      event_held <= event_load | (event_held & ~event_consume);
      count_event <= alloc;
      count_event_error <= event_consume & event_kind != 4'd0 & event_kind != 4'd1;
    end
  end

  // Register the usable slots, so the limit compare stays out of the allocation path
  logic [JOBS-1:0] slot_enabled;

  for (genvar slot = 0; slot < JOBS; slot++) begin : g_enabled
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_enabled[slot] <= 1'b1;
      end else begin
        slot_enabled[slot] <= 6'(slot) < job_limit;
      end
    end
  end

  // Find the lowest free slot below the limit one cycle ahead. A choice
  // made in the cycle of an allocation is stale, so allocations are at
  // least two cycles apart, which is still faster than events arrive.
  logic [JOBS-1:0] slot_free;
  logic [JOBS-1:0] free_select;
  logic            free_found;
  slot_t           free_slot;
  logic [JOBS-1:0] alloc_select;
  logic            alloc_found;
  slot_t           alloc_slot;
  logic [15:0]     alloc_deadline;
  logic            append;

  for (genvar slot = 0; slot < JOBS; slot++) begin : g_free
    assign slot_free[slot] = slot_state[slot] == SLOT_FREE && slot_enabled[slot];
    if (slot == 0) begin : g_first
      assign free_select[slot] = slot_free[slot];
    end else begin : g_rest
      assign free_select[slot] = slot_free[slot] & ~|slot_free[slot-1:0];
    end
  end

  assign free_found = |slot_free;

  always_comb begin
    free_slot = '0;
    for (int slot = 0; slot < JOBS; slot++) begin
      free_slot = free_slot | (free_select[slot] ? slot_t'(slot) : slot_t'(0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_found <= 1'b0;
    end else begin
      alloc_found <= free_found;
    end
  end

  always_ff @(posedge clk) begin
    alloc_select <= free_select;
    alloc_slot <= free_slot;
  end

  assign alloc_allowed = alloc_found & ~append;

  assign alloc_deadline = time_now + {1'b0, held_event[58:48], 4'd0};

  // Append the new slot to the issue order one cycle later. The slot is
  // already marked waiting, and nothing reads the entry before then.
  slot_t append_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append <= 1'b0;
    end else begin
      append <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      append_slot <= alloc_slot;
    end
  end

  // Issue order queue
  slot_t      tail_index;
  slot_t      issue_index;
  slot_t      head_index;
  logic [5:0] waiting_count;
  logic [5:0] issued_count;
  logic       pick;
  logic       pick_valid;
  slot_t      pick_slot;
  logic       pick_consume;
  logic       pop;
  logic       release_head;
  logic       release_closed;
  logic [1:0] released;

  for (genvar entry = 0; entry < JOBS; entry++) begin : g_order
    slot_t value;

    always_ff @(posedge clk) begin
      if (append && tail_index == slot_t'(entry)) begin
        value <= append_slot;
      end
    end

    assign order[entry] = value;
  end

  assign pick = waiting_count != 6'd0 & (~pick_valid | pick_consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= '0;
      issue_index <= '0;
      head_index <= '0;
      waiting_count <= '0;
      issued_count <= '0;
      jobs_in_flight <= '0;
      released <= '0;
      pick_valid <= 1'b0;
    end else begin
      if (append) begin
        tail_index <= next_index(tail_index);
      end
      if (pick) begin
        issue_index <= next_index(issue_index);
      end
      if (pop) begin
        head_index <= next_index(head_index);
      end
      waiting_count <= waiting_count + 6'(append) - 6'(pick);
      issued_count <= issued_count + 6'(pick) - 6'(pop);
      released <= 2'(release_head) + 2'(release_closed);
      jobs_in_flight <= jobs_in_flight + 6'(alloc) - 6'(released);
      pick_valid <= pick | (pick_valid & ~pick_consume);
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_slot <= order[issue_index];
    end
  end

  // Send a job record only in the cycle after ready was seen. The top
  // takes every record sent, and its ready already counts the records that
  // can be on the way, because ready enters this unit through a flop.
  logic jd_ready_seen;
  logic jd_clk;

  assign pick_consume = pick_valid & jd_ready_seen;

  mlrx_clock_gate u_jd_gate (
    .clk       (clk),
    .enable    (pick_consume),
    .scan_en   (scan_en),
    .gated_clk (jd_clk)
  );

  always_ff @(posedge jd_clk) begin
    jd_slot <= 6'(pick_slot);
    jd_deadline <= slot_deadline[pick_slot];
    jd_param <= slot_param[pick_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jd_ready_seen <= 1'b0;
      jd_valid <= 1'b0;
      count_issued <= 1'b0;
    end else begin
      jd_ready_seen <= jd_ready;
      jd_valid <= pick_consume;
      count_issued <= pick_consume;
    end
  end

  // Track the oldest job in flight. Both candidates are read from
  // registered indices, so only the final select waits for the word check.
  slot_t head_slot;
  slot_t tag_slot;
  logic  in_flight;
  logic  head_match;
  logic  tag_known;
  logic  pop_word;

  always_ff @(posedge clk) begin
    head_slot <= pop ? order[next_index(head_index)] : order[head_index];
  end

  assign tag_slot = word_tag[SLOT_BITS-1:0];
  assign in_flight = issued_count != 6'd0;
  assign head_match = in_flight & word_tag == 6'(head_slot);
  assign tag_known = word_tag < 6'(JOBS);
  assign word_ppdu_last = word_valid & word_last & tag_known & slot_ppdu_last[tag_slot];

  // Close the oldest job on its last word, or a job that has been closed
  // out of order once it becomes the oldest
  assign pop_word = word_valid & word_last & head_match;
  assign release_closed = ~pop_word & in_flight & slot_state[head_slot] == SLOT_CLOSED;
  assign pop = pop_word | release_closed;

  // Update the closed slot one cycle after its last word
  logic  close_valid;
  logic  close_head;
  slot_t close_slot;
  logic  close_other;
  logic  retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_head <= 1'b0;
      count_order_error <= 1'b0;
    end else begin
      close_valid <= word_valid & word_last & tag_known;
      close_head <= pop_word;
      count_order_error <= word_valid & ~head_match;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_last) begin
      close_slot <= tag_slot;
    end
  end

  assign release_head = close_valid & close_head;
  assign close_other = close_valid & ~close_head & slot_state[close_slot] == SLOT_ISSUED;
  assign retire = release_head | close_other;

  // Slot table
  for (genvar slot = 0; slot < JOBS; slot++) begin : g_slot
    logic        entry_clk;
    slot_state_t state;
    logic [15:0] deadline;
    logic        ppdu_last;
    logic [47:0] param;

    mlrx_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc & alloc_select[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      deadline <= alloc_deadline;
      ppdu_last <= held_event[59];
      param <= held_event[47:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_FREE;
      end else if (alloc && alloc_select[slot]) begin
        state <= SLOT_WAITING;
      end else if (pick_consume && pick_slot == slot_t'(slot)) begin
        state <= SLOT_ISSUED;
      end else if (release_closed && head_slot == slot_t'(slot)) begin
        state <= SLOT_FREE;
      end else if (release_head && close_slot == slot_t'(slot)) begin
        state <= SLOT_FREE;
      end else if (close_other && close_slot == slot_t'(slot)) begin
        state <= SLOT_CLOSED;
      end
    end

    assign slot_state[slot] = state;
    assign slot_deadline[slot] = deadline;
    assign slot_ppdu_last[slot] = ppdu_last;
    assign slot_param[slot] = param;
  end

  // Compare the closing time with the deadline. A freed slot takes its
  // next deadline only at the end of the cycle in which it is read here.
  logic        retire_check;
  logic [15:0] retire_deadline;
  logic [15:0] retire_time;
  logic [15:0] retire_margin;
  logic        retire_clk;

  mlrx_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_deadline <= slot_deadline[close_slot];
    retire_time <= time_now;
  end

  assign retire_margin = retire_time - retire_deadline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_check <= 1'b0;
      count_retired <= 1'b0;
      count_late <= 1'b0;
    end else begin
      retire_check <= retire;
      count_retired <= retire;
      count_late <= retire_check & ~retire_margin[15] & retire_margin != 16'd0;
    end
  end

endmodule
