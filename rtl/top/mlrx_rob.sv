// Reorder buffer

module mlrx_rob (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // payload write: candidate words at the heads of the two port buffers
  input  logic [1:0]       cand_valid,
  input  logic [1:0][1:0]  cand_link,
  input  logic             cand_older,      // lane that holds the older word when both are valid
  output logic [1:0]       cand_take,       // lane's word is taken this cycle
  output logic [1:0]       cand_stored,     // taken word is written to the store
  output logic [1:0][10:0] cand_addr,       // its word address {page, word}
  output logic [3:0][2:0]  link_bank,       // bank of each link's next word
  output logic [3:0]       link_room,       // link's next word finds a page
  output logic [7:0]       read_next,       // banks that the next read may need
  input  logic [1:0][127:0] cand_data,

  // link state from the partitions
  input  logic [3:0]       link_active,

  // MPDU records from the four partitions
  input  logic [3:0]       pd_valid,
  output logic [3:0]       pd_ready,
  input  logic [3:0][10:0] pd_addr,
  input  logic [3:0][1:0]  pd_lane,
  input  logic [3:0][13:0] pd_length,
  input  logic [3:0][11:0] pd_sn,
  input  logic [3:0][3:0]  pd_tid,
  input  logic [3:0][2:0]  pd_verdict,
  input  logic [3:0][6:0]  safe_page,
  input  logic [3:0]       safe_valid,

  // configuration and status
  input  logic [3:0]       agreement_tid,
  input  logic [19:0]      reorder_timeout,
  input  logic             bar_valid,
  input  logic [11:0]      bar_ssn,
  output logic             bar_done,
  output logic [11:0]      window_start,
  output logic [11:0]      release_sn,
  output logic [7:0]       free_pages,
  output logic             count_released,
  output logic             count_dropped,
  output logic [1:0]       count_unstored,
  output logic             count_hole_skip,

  // MPDU output
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [127:0]     m_axis_tdata,
  output logic [15:0]      m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [17:0]      m_axis_tuser
);

  // Write ports
  logic        free_available;
  logic [6:0]  free_head;
  logic        alloc_valid;
  logic [1:0]  alloc_link;
  logic [1:0]  unstored;

  logic [1:0]  cand_room;

  mlrx_rob_write u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_link      (cand_link),
    .cand_older     (cand_older),
    .cand_take      (cand_take),
    .cand_stored    (cand_stored),
    .cand_addr      (cand_addr),
    .cand_room      (cand_room),
    .link_bank      (link_bank),
    .link_room      (link_room),
    .link_active    (link_active),
    .free_available (free_available),
    .free_head      (free_head),
    .alloc_valid    (alloc_valid),
    .alloc_link     (alloc_link),
    .unstored       (unstored)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_unstored <= 2'd0;
    end else begin
      count_unstored <= unstored;
    end
  end

  // Payload store
  logic         read_valid;
  logic [10:0]  read_addr;
  logic [127:0] read_data;

  mlrx_rob_payload u_payload (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (cand_stored),
    .write_addr   (cand_addr),
    .write_data   (cand_data),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // Record intake
  logic        rec_valid;
  logic [1:0]  rec_link;
  logic [10:0] rec_addr;
  logic [1:0]  rec_lane;
  logic [13:0] rec_length;
  logic [11:0] rec_sn;
  logic [3:0]  rec_tid;
  logic [2:0]  rec_verdict;
  logic        rec_take;
  logic [3:0][6:0] oldest_page;
  logic [3:0]  intake_hold;
  logic [3:0]  window_hold;
  logic        drain_arm;
  logic        drain_owed;

  logic        other_open;

  mlrx_rob_intake u_intake (
    .clk         (clk),
    .rst_n       (rst_n),
    .pd_valid    (pd_valid),
    .pd_ready    (pd_ready),
    .pd_addr     (pd_addr),
    .pd_lane     (pd_lane),
    .pd_length   (pd_length),
    .pd_sn       (pd_sn),
    .pd_tid      (pd_tid),
    .pd_verdict  (pd_verdict),
    .other_open  (other_open),
    .rec_valid   (rec_valid),
    .rec_link    (rec_link),
    .rec_addr    (rec_addr),
    .rec_lane    (rec_lane),
    .rec_length  (rec_length),
    .rec_sn      (rec_sn),
    .rec_tid     (rec_tid),
    .rec_verdict (rec_verdict),
    .rec_take    (rec_take),
    .oldest_page (oldest_page),
    .hold        (intake_hold),
    .drain_arm   (drain_arm),
    .drain_owed  (drain_owed)
  );

  // Reorder window
  logic        other_room;
  logic        other_spare;
  logic        desc_room;
  logic        store;
  logic        push_other;
  logic [31:0] record_desc;
  logic [11:0] record_sn;
  logic [3:0]  record_tid;
  logic        release_read;

  mlrx_rob_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_link        (rec_link),
    .rec_addr        (rec_addr),
    .rec_lane        (rec_lane),
    .rec_length      (rec_length),
    .rec_sn          (rec_sn),
    .rec_tid         (rec_tid),
    .rec_verdict     (rec_verdict),
    .rec_take        (rec_take),
    .reorder_timeout (reorder_timeout),
    .bar_valid       (bar_valid),
    .bar_ssn         (bar_ssn),
    .bar_done        (bar_done),
    .free_pages      (free_pages),
    .other_room      (other_room),
    .other_spare     (other_spare),
    .other_open      (other_open),
    .desc_room       (desc_room),
    .store           (store),
    .push_other      (push_other),
    .record_desc     (record_desc),
    .record_sn       (record_sn),
    .record_tid      (record_tid),
    .release_read    (release_read),
    .release_sn      (release_sn),
    .window_start    (window_start),
    .count_dropped   (count_dropped),
    .count_hole_skip (count_hole_skip),
    .oldest_page     (oldest_page),
    .hold            (window_hold),
    .drain_arm       (drain_arm),
    .drain_owed      (drain_owed)
  );

  // Descriptor store
  logic [31:0] desc_data;

  mlrx_rob_desc u_desc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (store),
    .write_sn    (record_sn[9:0]),
    .write_data  (record_desc),
    .read_valid  (release_read),
    .read_sn     (release_sn[9:0]),
    .read_data   (desc_data)
  );

  // Release queues
  logic        job_valid;
  logic        job_ready;
  logic [10:0] job_addr;
  logic [1:0]  job_lane;
  logic [13:0] job_length;
  logic [17:0] job_user;

  mlrx_rob_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .agreement_tid (agreement_tid),
    .release_read  (release_read),
    .release_sn    (release_sn),
    .desc_data     (desc_data),
    .desc_room     (desc_room),
    .push_other    (push_other),
    .record_desc   (record_desc[28:0]),
    .record_sn     (record_sn),
    .record_tid    (record_tid),
    .other_room    (other_room),
    .other_spare   (other_spare),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_addr      (job_addr),
    .job_lane      (job_lane),
    .job_length    (job_length),
    .job_user      (job_user)
  );

  // Release engine
  // Ten beat places, not eight: a beat holds its place from the read's
  // start, through the three read stages, to the output register, and with
  // two links alternating on each port the reads wait on written banks
  // often enough that eight places stopped the reader and cut the rate of
  // 200-byte MPDUs to 0.90 beats per cycle.
  localparam int BEATS = 10;

  logic [6:0]               chain_page;
  logic [6:0]               chain_next;
  logic [1:0][2:0]          write_bank;
  logic [1:0]               write_claim;
  logic                     place_valid;
  logic [3:0]               place_bytes;
  logic                     place_last;
  logic [17:0]              place_user;
  logic [3:0]               place_filled;
  logic [$clog2(BEATS)-1:0] place_index;
  logic                     place_room;
  logic                     fill_low;
  logic                     fill_high;
  logic [$clog2(BEATS)-1:0] fill_index;
  logic [1:0]               fill_lane;
  logic                     done_valid;
  logic [6:0]               done_page;

  // Keep the reader off the banks of words that may be written; a word
  // that finds no page writes nothing
  assign write_bank[0] = cand_addr[0][2:0];
  assign write_bank[1] = cand_addr[1][2:0];
  assign write_claim = cand_valid & cand_room;

  mlrx_rob_release #(
    .BEATS (BEATS)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_addr     (job_addr),
    .job_lane     (job_lane),
    .job_length   (job_length),
    .job_user     (job_user),
    .chain_page   (chain_page),
    .chain_next   (chain_next),
    .write_valid  (write_claim),
    .write_bank   (write_bank),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_next    (read_next),
    .alloc_valid  (place_valid),
    .alloc_bytes  (place_bytes),
    .alloc_last   (place_last),
    .alloc_user   (place_user),
    .alloc_filled (place_filled),
    .alloc_index  (place_index),
    .alloc_room   (place_room),
    .fill_low     (fill_low),
    .fill_high    (fill_high),
    .fill_index   (fill_index),
    .fill_lane    (fill_lane),
    .packet_taken (count_released),
    .done_valid   (done_valid),
    .done_page    (done_page)
  );

  // Output stage
  mlrx_rob_axis #(
    .DEPTH (BEATS)
  ) u_axis (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (place_valid),
    .alloc_bytes    (place_bytes),
    .alloc_last     (place_last),
    .alloc_user     (place_user),
    .alloc_filled   (place_filled),
    .alloc_index    (place_index),
    .alloc_room     (place_room),
    .fill_low       (fill_low),
    .fill_high      (fill_high),
    .fill_index     (fill_index),
    .fill_lane      (fill_lane),
    .fill_data      (read_data),
    .count_released (count_released),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // Records arriving from the partitions that start in a page
  logic [3:0]      arrive_valid;
  logic [3:0][6:0] arrive_page;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      arrive_valid[k] = pd_valid[k] && (pd_verdict[k] == 3'd0 || pd_verdict[k] == 3'd5);
      arrive_page[k] = pd_addr[k][10:4];
    end
  end

  // Page chains and free list
  mlrx_rob_pages u_pages (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (alloc_valid),
    .alloc_link     (alloc_link),
    .free_available (free_available),
    .free_head      (free_head),
    .free_pages     (free_pages),
    .chain_page     (chain_page),
    .chain_next     (chain_next),
    .start_valid    (store || push_other),
    .start_page     (record_desc[10:4]),
    .done_valid     (done_valid),
    .done_page      (done_page),
    .link_active    (link_active),
    .safe_page      (safe_page),
    .safe_valid     (safe_valid),
    .oldest_page    (oldest_page),
    .hold           (intake_hold | window_hold),
    .arrive_valid   (arrive_valid),
    .arrive_page    (arrive_page)
  );

endmodule
