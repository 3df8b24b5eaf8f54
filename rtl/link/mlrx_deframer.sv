// MPDU deframer

module mlrx_deframer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dw_valid,
  output logic         dw_ready,
  input  logic         word_room,
  input  logic [127:0] dw_data,
  input  logic [5:0]   dw_tag,
  input  logic         dw_last,
  input  logic         dw_stored,
  input  logic [10:0]  dw_addr,

  output logic         word_valid,
  output logic [5:0]   word_tag,
  output logic         word_last,
  input  logic         word_ppdu_last,

  output logic         score_valid,
  output logic [11:0]  score_sn,
  output logic [3:0]   score_tid,
  output logic         score_fcs_ok,
  output logic         score_stored,
  output logic         score_truncated,
  output logic [10:0]  score_addr,
  output logic [1:0]   score_lane,
  output logic [13:0]  score_length,
  output logic         ppdu_end,

  input  logic         rec_valid,
  input  logic [6:0]   rec_page,
  input  logic [2:0]   rec_verdict,
  input  logic         queue_safe_valid,
  input  logic [6:0]   queue_safe_page,
  output logic         st_safe_valid,
  output logic [6:0]   st_safe_page,
  output logic [2:0]   records_ahead,

  output logic         count_fcs_error,
  output logic [2:0]   count_delim_errors
);

  // Decoded word port register
  logic         in_valid;
  logic [127:0] in_data;
  logic [5:0]   in_tag;
  logic         in_last;
  logic         in_stored;
  logic [10:0]  in_addr;
  logic         in_clk;

  // Take every word that arrives, also while dw_ready is 0, because the top
  // sees dw_ready through its own register and sends for a few more cycles
  mlrx_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (dw_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= dw_data;
    in_tag <= dw_tag;
    in_last <= dw_last;
    in_stored <= dw_stored;
    in_addr <= dw_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      dw_ready <= word_room;
      in_valid <= dw_valid;
    end
  end

  assign word_valid = in_valid;
  assign word_tag = in_tag;
  assign word_last = in_last;

  // Check the four delimiter lanes in parallel
  logic [3:0]       lane_valid;
  logic [3:0]       lane_start;
  logic [3:0][13:0] lane_length;
  logic [3:0][13:0] lane_remaining;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    mlrx_delim_check u_check (
      .lane   (in_data[32*lane +: 32]),
      .valid  (lane_valid[lane]),
      .start  (lane_start[lane]),
      .length (lane_length[lane])
    );

    // Bytes left after this word when the MPDU starts in the next lane
    if (lane < 3) begin : g_inside
      assign lane_remaining[lane] = lane_length[lane] - 14'(12 - 4 * lane);
    end else begin : g_edge
      assign lane_remaining[lane] = lane_length[lane];
    end
  end

  // Parser state
  logic        mpdu_open;
  logic        open_first;
  logic [13:0] remaining;

  // Parse stage word and lane select
  logic [127:0] parse_data;
  logic [3:0]   parse_start_select;
  logic [13:0]  parse_start_length;

  // Open MPDU fields
  logic        length_pending;
  logic [10:0] current_addr;
  logic [1:0]  current_lane;
  logic [13:0] current_length;
  logic        current_stored;
  logic [1:0]  current_index;
  logic [7:0]  current_sequence_low;
  logic [7:0]  current_sequence_high;
  logic [3:0]  current_tid;

  // Locate the end of the open MPDU
  logic       word_open;
  logic       remaining_small;
  logic       ends_here;
  logic       passes;
  logic       ppdu_last_word;
  logic       cut;
  logic [3:0] last_byte;

  assign word_open = in_valid & mpdu_open;
  assign remaining_small = remaining[13:5] == 9'd0;
  assign ends_here = word_open & remaining_small & remaining[4:0] <= 5'd16;
  assign passes = word_open & ~ends_here;
  assign ppdu_last_word = in_valid & word_ppdu_last;
  assign cut = ppdu_last_word & passes;
  assign last_byte = remaining[3:0] - 4'd1;

  // Select the first MPDU delimiter at or after the search lane
  logic [3:0] lane_searched;
  logic [3:0] lane_hit;
  logic [3:0] hit_below;
  logic [3:0] start_select;
  logic [3:0] lane_error;
  logic       start_found;
  logic       start_last_lane;
  logic [1:0] start_data_lane;
  logic [13:0] start_remaining;
  logic [2:0] delim_errors;

  // A lane is searched once the open MPDU has ended before it
  for (genvar lane = 0; lane < 4; lane++) begin : g_search
    if (lane == 0) begin : g_first_lane
      assign lane_searched[lane] = in_valid & ~mpdu_open;
    end else begin : g_later_lane
      assign lane_searched[lane] = in_valid & (~mpdu_open | (remaining_small & remaining[4:0] <= 5'(4 * lane)));
    end
    assign lane_hit[lane] = lane_searched[lane] & lane_start[lane];
    if (lane == 0) begin : g_first
      assign hit_below[lane] = 1'b0;
    end else begin : g_rest
      assign hit_below[lane] = |lane_hit[lane-1:0];
    end
    assign start_select[lane] = lane_hit[lane] & ~hit_below[lane];
    assign lane_error[lane] = lane_searched[lane] & ~lane_valid[lane] & ~hit_below[lane];
  end

  assign start_found = |lane_hit;
  assign start_last_lane = start_select[3];
  // Data begins in the lane after the delimiter
  assign start_data_lane = {start_select[2] | start_select[1], start_select[2] | start_select[0]};

  always_comb begin
    start_remaining = '0;
    for (int lane = 0; lane < 4; lane++) begin
      start_remaining = start_remaining | (start_select[lane] ? lane_remaining[lane] : 14'd0);
    end
  end

  assign delim_errors = 3'(lane_error[0]) + 3'(lane_error[1]) + 3'(lane_error[2]) + 3'(lane_error[3]);

  // Begin an MPDU's data in this word
  logic       begins_here;
  logic       begins_inside;
  logic [1:0] begin_lane;
  logic [15:0] keep;
  logic [15:0] invert;

  assign begins_inside = start_found & ~start_last_lane;
  assign begins_here = (word_open & open_first) | begins_inside;
  assign begin_lane = open_first ? 2'd0 : start_data_lane;

  logic [3:0] lane_keep;
  logic [3:0] lane_invert;

  always_comb begin
    case (begin_lane)
      2'd0:    lane_keep = 4'b1111;
      2'd1:    lane_keep = 4'b1110;
      2'd2:    lane_keep = 4'b1100;
      default: lane_keep = 4'b1000;
    endcase
  end

  assign lane_invert = 4'b0001 << begin_lane;

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte_mask
    assign keep[byte_index] = ~begins_here | lane_keep[byte_index / 4];
    assign invert[byte_index] = begins_here & lane_invert[byte_index / 4];
  end

  // Pick up sequence control and QoS bytes of the open MPDU
  logic       capture_low;
  logic       capture_high;
  logic       capture_tid;
  logic [7:0] byte_low;
  logic [7:0] byte_high;
  logic [3:0] byte_tid;
  logic [7:0] sequence_low;
  logic [7:0] sequence_high;
  logic [3:0] tid;

  always_comb begin
    capture_low = 1'b0;
    capture_high = 1'b0;
    capture_tid = 1'b0;
    byte_low = in_data[8*6 +: 8];
    byte_high = in_data[8*7 +: 8];
    byte_tid = in_data[8*8 +: 4];
    case (current_lane)
      2'd0: begin
        capture_low = current_index == 2'd1;
        capture_high = current_index == 2'd1;
        capture_tid = current_index == 2'd1;
      end
      2'd1: begin
        capture_low = current_index == 2'd1;
        capture_high = current_index == 2'd1;
        capture_tid = current_index == 2'd1;
        byte_low = in_data[8*10 +: 8];
        byte_high = in_data[8*11 +: 8];
        byte_tid = in_data[8*12 +: 4];
      end
      2'd2: begin
        capture_low = current_index == 2'd1;
        capture_high = current_index == 2'd1;
        capture_tid = current_index == 2'd2;
        byte_low = in_data[8*14 +: 8];
        byte_high = in_data[8*15 +: 8];
        byte_tid = in_data[8*0 +: 4];
      end
      default: begin
        capture_low = current_index == 2'd2;
        capture_high = current_index == 2'd2;
        capture_tid = current_index == 2'd2;
        byte_low = in_data[8*2 +: 8];
        byte_high = in_data[8*3 +: 8];
        byte_tid = in_data[8*4 +: 4];
      end
    endcase
  end

  assign sequence_low = capture_low ? byte_low : current_sequence_low;
  assign sequence_high = capture_high ? byte_high : current_sequence_high;
  assign tid = capture_tid ? byte_tid : current_tid;

  // Record of the MPDU that ends or is cut in this word
  logic        ending_valid;
  logic [10:0] ending_addr;
  logic [1:0]  ending_lane;
  logic [13:0] ending_length;
  logic        ending_stored;

  assign ending_valid = ends_here | cut;
  assign ending_addr = open_first ? in_addr : current_addr;
  assign ending_lane = open_first ? 2'd0 : current_lane;
  assign ending_length = open_first ? remaining : (length_pending ? parse_start_length : current_length);
  assign ending_stored = (open_first | current_stored) & in_stored;

  // Advance the parser
  logic state_clk;

  mlrx_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mpdu_open <= 1'b0;
      open_first <= 1'b0;
    end else if (in_valid) begin
      if (ppdu_last_word) begin
        mpdu_open <= 1'b0;
        open_first <= 1'b0;
      end else if (passes) begin
        open_first <= 1'b0;
      end else begin
        mpdu_open <= start_found;
        open_first <= start_last_lane;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (passes) begin
      remaining <= remaining - 14'd16;
    end else if (start_last_lane) begin
      remaining <= lane_length[3];
    end else begin
      remaining <= start_remaining;
    end
  end

  // Keep the open MPDU's fields
  logic current_clk;

  mlrx_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (begins_here | word_open),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (begins_here) begin
      current_addr <= in_addr;
      current_lane <= begin_lane;
      current_stored <= in_stored;
      current_index <= 2'd1;
      current_sequence_low <= '0;
      current_sequence_high <= '0;
      current_tid <= '0;
    end else begin
      current_stored <= current_stored & in_stored;
      current_index <= (current_index == 2'd3) ? 2'd3 : current_index + 2'd1;
      current_sequence_low <= sequence_low;
      current_sequence_high <= sequence_high;
      current_tid <= tid;
    end
  end

  // Take the length of an MPDU that begins inside a word from the parse
  // stage register one cycle later, to keep the lane select off this path
  logic        length_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_pending <= 1'b0;
    end else begin
      length_pending <= begins_inside;
    end
  end

  always_comb begin
    parse_start_length = '0;
    for (int lane = 0; lane < 4; lane++) begin
      parse_start_length = parse_start_length
                         | (parse_start_select[lane] ? {parse_data[32*lane+2 +: 2], parse_data[32*lane+4 +: 12]} : 14'd0);
    end
  end

  mlrx_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (begins_here | length_pending),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (length_pending) begin
      current_length <= parse_start_length;
    end else begin
      current_length <= remaining;
    end
  end

  // Parse stage register
  logic         parse_load;
  logic         parse_pass;
  logic         parse_finish;
  logic         parse_ppdu_end;
  logic         parse_ending;
  logic         parse_starting;
  logic [15:0]  parse_keep;
  logic [15:0]  parse_invert;
  logic [3:0]   parse_last_byte;
  logic         parse_word_clk;

  mlrx_clock_gate u_parse_word_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (parse_word_clk)
  );

  always_ff @(posedge parse_word_clk) begin
    parse_data <= in_data;
    parse_start_select <= start_select;
    parse_keep <= keep;
    parse_invert <= invert;
    parse_last_byte <= last_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_load <= 1'b0;
      parse_pass <= 1'b0;
      parse_finish <= 1'b0;
      parse_ppdu_end <= 1'b0;
      parse_ending <= 1'b0;
      parse_starting <= 1'b0;
      count_delim_errors <= '0;
    end else begin
      parse_load <= begins_here;
      parse_pass <= passes & ~open_first;
      parse_finish <= ends_here;
      parse_ppdu_end <= ppdu_last_word;
      parse_ending <= ending_valid;
      parse_starting <= ppdu_last_word & start_found;
      count_delim_errors <= delim_errors;
    end
  end

  // Ending and cut-off records through the parse stage
  logic [10:0] parse_ending_addr;
  logic [1:0]  parse_ending_lane;
  logic [13:0] parse_ending_length;
  logic [11:0] parse_ending_sn;
  logic [3:0]  parse_ending_tid;
  logic        parse_ending_stored;
  logic        parse_ending_cut;
  logic        parse_ending_clk;

  mlrx_clock_gate u_parse_ending_gate (
    .clk       (clk),
    .enable    (ending_valid),
    .scan_en   (scan_en),
    .gated_clk (parse_ending_clk)
  );

  always_ff @(posedge parse_ending_clk) begin
    parse_ending_addr <= ending_addr;
    parse_ending_lane <= ending_lane;
    parse_ending_length <= ending_length;
    parse_ending_sn <= open_first ? 12'd0 : {sequence_high, sequence_low[7:4]};
    parse_ending_tid <= open_first ? 4'd0 : tid;
    parse_ending_stored <= ending_stored;
    parse_ending_cut <= cut;
  end

  // A delimiter in the last lane of the PPDU's last word has no data
  // byte, so its record carries that word's address and lane 3.
  logic [10:0] parse_starting_addr;
  logic [1:0]  parse_starting_lane;
  logic        parse_starting_stored;
  logic        parse_starting_clk;

  mlrx_clock_gate u_parse_starting_gate (
    .clk       (clk),
    .enable    (ppdu_last_word & start_found),
    .scan_en   (scan_en),
    .gated_clk (parse_starting_clk)
  );

  always_ff @(posedge parse_starting_clk) begin
    parse_starting_addr <= in_addr;
    parse_starting_lane <= start_last_lane ? 2'd3 : start_data_lane;
    parse_starting_stored <= in_stored;
  end

  // FCS stages
  logic fcs_ok;

  mlrx_fcs u_fcs (
    .clk       (clk),
    .scan_en   (scan_en),
    .data      (parse_data),
    .load      (parse_load),
    .pass      (parse_pass),
    .keep      (parse_keep),
    .invert    (parse_invert),
    .finish    (parse_finish),
    .last_byte (parse_last_byte),
    .fcs_ok    (fcs_ok)
  );

  // Carry the records beside the first FCS stage
  logic        check_ending;
  logic        check_starting;
  logic        check_ppdu_end;
  logic [10:0] check_ending_addr;
  logic [1:0]  check_ending_lane;
  logic [13:0] check_ending_length;
  logic [11:0] check_ending_sn;
  logic [3:0]  check_ending_tid;
  logic        check_ending_stored;
  logic        check_ending_cut;
  logic [10:0] check_starting_addr;
  logic [1:0]  check_starting_lane;
  logic [13:0] check_starting_length;
  logic        check_starting_stored;
  logic        check_ending_clk;
  logic        check_starting_clk;

  mlrx_clock_gate u_check_ending_gate (
    .clk       (clk),
    .enable    (parse_ending),
    .scan_en   (scan_en),
    .gated_clk (check_ending_clk)
  );

  always_ff @(posedge check_ending_clk) begin
    check_ending_addr <= parse_ending_addr;
    check_ending_lane <= parse_ending_lane;
    check_ending_length <= parse_ending_length;
    check_ending_sn <= parse_ending_sn;
    check_ending_tid <= parse_ending_tid;
    check_ending_stored <= parse_ending_stored;
    check_ending_cut <= parse_ending_cut;
  end

  mlrx_clock_gate u_check_starting_gate (
    .clk       (clk),
    .enable    (parse_starting),
    .scan_en   (scan_en),
    .gated_clk (check_starting_clk)
  );

  always_ff @(posedge check_starting_clk) begin
    check_starting_addr <= parse_starting_addr;
    check_starting_lane <= parse_starting_lane;
    check_starting_length <= parse_start_length;
    check_starting_stored <= parse_starting_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_ending <= 1'b0;
      check_starting <= 1'b0;
      check_ppdu_end <= 1'b0;
    end else begin
      check_ending <= parse_ending;
      check_starting <= parse_starting;
      check_ppdu_end <= parse_ppdu_end;
    end
  end

  // Send the score request. The cut-off record of an MPDU that begins in
  // the PPDU's last word goes one cycle after the word's own record. The
  // next word opens a new PPDU and has no ending record, so the two never meet.
  logic        delayed_starting;
  logic [10:0] delayed_starting_addr;
  logic [1:0]  delayed_starting_lane;
  logic [13:0] delayed_starting_length;
  logic        delayed_starting_stored;
  logic        delayed_starting_clk;
  logic        score_clk;

  mlrx_clock_gate u_delayed_starting_gate (
    .clk       (clk),
    .enable    (check_starting),
    .scan_en   (scan_en),
    .gated_clk (delayed_starting_clk)
  );

  always_ff @(posedge delayed_starting_clk) begin
    delayed_starting_addr <= check_starting_addr;
    delayed_starting_lane <= check_starting_lane;
    delayed_starting_length <= check_starting_length;
    delayed_starting_stored <= check_starting_stored;
  end

  mlrx_clock_gate u_score_gate (
    .clk       (clk),
    .enable    (delayed_starting | check_ending),
    .scan_en   (scan_en),
    .gated_clk (score_clk)
  );

  always_ff @(posedge score_clk) begin
    if (delayed_starting) begin
      score_addr <= delayed_starting_addr;
      score_lane <= delayed_starting_lane;
      score_length <= delayed_starting_length;
      score_sn <= '0;
      score_tid <= '0;
      score_stored <= delayed_starting_stored;
      score_truncated <= 1'b1;
      score_fcs_ok <= 1'b0;
    end else begin
      score_addr <= check_ending_addr;
      score_lane <= check_ending_lane;
      score_length <= check_ending_length;
      score_sn <= check_ending_sn;
      score_tid <= check_ending_tid;
      score_stored <= check_ending_stored;
      score_truncated <= check_ending_cut;
      score_fcs_ok <= fcs_ok & ~check_ending_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_starting <= 1'b0;
      score_valid <= 1'b0;
      ppdu_end <= 1'b0;
      count_fcs_error <= 1'b0;
    end else begin
      delayed_starting <= check_starting;
      score_valid <= delayed_starting | check_ending;
      ppdu_end <= check_ppdu_end;
      count_fcs_error <= score_valid & ~score_truncated & ~score_fcs_ok;
    end
  end

  // Count the records on their way to the queue
  assign records_ahead = 3'(parse_ending) + 3'(parse_starting) + 3'(check_ending)
                       + 3'(check_starting) + 3'(delayed_starting) + 3'(score_valid);

  // Oldest page that a record still to be taken may start in
  logic       last_page_valid;
  logic [6:0] last_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_page_valid <= 1'b0;
      last_page <= '0;
    end else if (in_valid && in_stored) begin
      last_page_valid <= 1'b1;
      last_page <= in_addr[10:4];
    end
  end

  logic       safe_valid_next;
  logic [6:0] safe_page_next;

  always_comb begin
    safe_valid_next = 1'b1;
    if (queue_safe_valid) begin
      safe_page_next = queue_safe_page;
    end else if (rec_valid && (rec_verdict == 3'd0 || rec_verdict == 3'd5)) begin
      safe_page_next = rec_page;
    end else if (score_valid && score_stored && !score_truncated) begin
      safe_page_next = score_addr[10:4];
    end else if (check_ending && check_ending_stored && !check_ending_cut) begin
      safe_page_next = check_ending_addr[10:4];
    end else if (parse_ending && parse_ending_stored && !parse_ending_cut) begin
      safe_page_next = parse_ending_addr[10:4];
    end else if (mpdu_open && !open_first && current_stored) begin
      safe_page_next = current_addr[10:4];
    end else begin
      safe_valid_next = last_page_valid;
      safe_page_next = last_page;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_safe_valid <= 1'b0;
      st_safe_page <= '0;
    end else begin
      st_safe_valid <= safe_valid_next;
      st_safe_page <= safe_page_next;
    end
  end

endmodule
