// Payload write ports

module mlrx_rob_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       cand_valid,
  input  logic [1:0][1:0]  cand_link,
  input  logic             cand_older,
  output logic [1:0]       cand_take,
  output logic [1:0]       cand_stored,
  output logic [1:0][10:0] cand_addr,
  output logic [1:0]       cand_room,
  output logic [3:0][2:0]  link_bank,
  output logic [3:0]       link_room,

  input  logic [3:0]       link_active,

  input  logic             free_available,
  input  logic [6:0]       free_head,
  output logic             alloc_valid,
  output logic [1:0]       alloc_link,

  output logic [1:0]       unstored
);

  logic [3:0][3:0] word_q;
  logic [3:0][6:0] page_q;
  logic [1:0][3:0] lane_word;
  logic [1:0][6:0] lane_page;
  logic [1:0]      lane_active;
  logic [1:0]      lane_new_page;
  logic [1:0]      lane_room;
  logic            same_bank;

  // Look up each lane's link
  // Each link's room is found before the lookup, so that the bank compare
  // below waits only for the select.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      link_room[k] = word_q[k] != 4'd0 || free_available;
    end
    for (int l = 0; l < 2; l++) begin
      lane_word[l] = word_q[cand_link[l]];
      lane_page[l] = page_q[cand_link[l]];
      lane_active[l] = link_active[cand_link[l]];
      lane_new_page[l] = lane_word[l] == 4'd0;
      lane_room[l] = link_room[cand_link[l]];
    end
  end

  assign cand_room = lane_room;

  // Tell the port buffers where each link writes next
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      link_bank[k] = word_q[k][2:0];
    end
  end

  // Give a shared bank to the older word
  // Only two stored words can need one bank, since a word that finds no
  // page writes nothing. Two words of one link always meet here, so the
  // younger one waits as the ordering rule requires.
  assign same_bank = cand_link[0] == cand_link[1]
                  || (lane_word[0][2:0] == lane_word[1][2:0] && lane_room[0] && lane_room[1]);
  assign cand_take[0] = cand_valid[0] && !(cand_valid[1] && same_bank && cand_older);
  assign cand_take[1] = cand_valid[1] && !(cand_valid[0] && same_bank && !cand_older);

  // Store where the link has a page
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cand_stored[l] = cand_take[l] && lane_active[l] && lane_room[l];
      unstored[l] = cand_take[l] && lane_active[l] && !lane_room[l];
      if (lane_new_page[l]) begin
        cand_addr[l] = {free_head, 4'd0};
      end else begin
        cand_addr[l] = {lane_page[l], lane_word[l]};
      end
    end
  end

  // Open a page on word 0
  // Both lanes on word 0 use bank 0, so at most one page is taken per cycle.
  assign alloc_valid = (cand_stored[0] && lane_new_page[0]) || (cand_stored[1] && lane_new_page[1]);
  assign alloc_link = (cand_stored[1] && lane_new_page[1]) ? cand_link[1] : cand_link[0];

  // Advance the link write pointers
  for (genvar k = 0; k < 4; k++) begin : g_link
    logic       hit0;
    logic       hit1;
    logic       load;
    logic       link_clk;
    logic [3:0] word_next;
    logic [6:0] page_next;
    logic [3:0] word_r;
    logic [6:0] page_r;

    assign hit0 = cand_stored[0] && cand_link[0] == 2'(k);
    assign hit1 = cand_stored[1] && cand_link[1] == 2'(k);
    assign load = hit0 || hit1 || !link_active[k] || !rst_n;

    always_comb begin
      word_next = word_q[k];
      page_next = page_q[k];
      if (!rst_n || !link_active[k]) begin
        word_next = 4'd0;
      end else if (hit1) begin
        word_next = lane_word[1] + 4'd1;
        page_next = cand_addr[1][10:4];
      end else if (hit0) begin
        word_next = lane_word[0] + 4'd1;
        page_next = cand_addr[0][10:4];
      end
    end

    mlrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
      word_r <= word_next;
      page_r <= page_next;
    end

    assign word_q[k] = word_r;
    assign page_q[k] = page_r;
  end

endmodule
