// Link registers

module mlrx_link_regs #(
  parameter int JOBS = 32
) (
  input  logic        clk,
  input  logic        access_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  // JOB_LIMIT is the only writable field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        st_ack,
  output logic [31:0] st_rdata,

  input  logic        active,
  input  logic [11:0] window_start,
  input  logic [5:0]  jobs_in_flight,
  output logic [5:0]  job_limit,

  input  logic        count_event,
  input  logic        count_event_error,
  input  logic        count_issued,
  input  logic        count_retired,
  input  logic        count_late,
  input  logic        count_order_error,
  input  logic        count_mpdu,
  input  logic [2:0]  count_delim_errors,
  input  logic        count_fcs_error,
  input  logic        count_scored,
  input  logic        count_bitmap
);

  localparam logic [7:0] LINK_STATUS    = 8'h00;
  localparam logic [7:0] JOB_LIMIT      = 8'h04;
  localparam logic [7:0] EVENTS         = 8'h08;
  localparam logic [7:0] EVENT_ERRORS   = 8'h0C;
  localparam logic [7:0] JOBS_ISSUED    = 8'h10;
  localparam logic [7:0] JOBS_RETIRED   = 8'h14;
  localparam logic [7:0] JOBS_LATE      = 8'h18;
  localparam logic [7:0] ORDER_ERRORS   = 8'h1C;
  localparam logic [7:0] MPDUS          = 8'h20;
  localparam logic [7:0] DELIM_ERRORS   = 8'h24;
  localparam logic [7:0] FCS_ERRORS     = 8'h28;
  localparam logic [7:0] SCORED         = 8'h2C;
  localparam logic [7:0] BITMAPS        = 8'h30;
  localparam logic [7:0] JOBS_IN_FLIGHT = 8'h34;

  // Access port registers
  logic        request;
  logic        write;
  logic [7:0]  addr;
  logic [5:0]  wdata;
  logic        access_clk;

  mlrx_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    write <= cfg_write;
    addr <= cfg_addr;
    wdata <= cfg_wdata[5:0];
  end

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Clamp job limit writes to 1 to JOBS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_limit <= 6'(JOBS);
    end else if (request && write && addr == JOB_LIMIT) begin
      if (wdata == 6'd0) begin
        job_limit <= 6'd1;
      end else if (wdata > 6'(JOBS)) begin
        job_limit <= 6'(JOBS);
      end else begin
        job_limit <= wdata;
      end
    end
  end

  // Counters
  logic [31:0] events;
  logic [31:0] event_errors;
  logic [31:0] jobs_issued;
  logic [31:0] jobs_retired;
  logic [31:0] jobs_late;
  logic [31:0] order_errors;
  logic [31:0] mpdus;
  logic [31:0] delim_errors;
  logic [31:0] fcs_errors;
  logic [31:0] scored;
  logic [31:0] bitmaps;

  mlrx_event_counter u_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_event)),
    .value     (events)
  );

  mlrx_event_counter u_event_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_event_error)),
    .value     (event_errors)
  );

  mlrx_event_counter u_jobs_issued (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_issued)),
    .value     (jobs_issued)
  );

  mlrx_event_counter u_jobs_retired (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_retired)),
    .value     (jobs_retired)
  );

  mlrx_event_counter u_jobs_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_late)),
    .value     (jobs_late)
  );

  mlrx_event_counter u_order_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_order_error)),
    .value     (order_errors)
  );

  mlrx_event_counter u_mpdus (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_mpdu)),
    .value     (mpdus)
  );

  mlrx_event_counter u_delim_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (count_delim_errors),
    .value     (delim_errors)
  );

  mlrx_event_counter u_fcs_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_fcs_error)),
    .value     (fcs_errors)
  );

  mlrx_event_counter u_scored (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_scored)),
    .value     (scored)
  );

  mlrx_event_counter u_bitmaps (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (3'(count_bitmap)),
    .value     (bitmaps)
  );

  // Read data and acknowledge in the second cycle
  logic [31:0] read_data;

  always_comb begin
    case (addr)
      LINK_STATUS:    read_data = {4'd0, window_start, 15'd0, active};
      JOB_LIMIT:      read_data = {26'd0, job_limit};
      EVENTS:         read_data = events;
      EVENT_ERRORS:   read_data = event_errors;
      JOBS_ISSUED:    read_data = jobs_issued;
      JOBS_RETIRED:   read_data = jobs_retired;
      JOBS_LATE:      read_data = jobs_late;
      ORDER_ERRORS:   read_data = order_errors;
      MPDUS:          read_data = mpdus;
      DELIM_ERRORS:   read_data = delim_errors;
      FCS_ERRORS:     read_data = fcs_errors;
      SCORED:         read_data = scored;
      BITMAPS:        read_data = bitmaps;
      JOBS_IN_FLIGHT: read_data = {26'd0, jobs_in_flight};
      default:        read_data = 32'd0;
    endcase
  end

  logic rdata_clk;

  mlrx_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (request || !access_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!access_rst_n || write) begin
      st_rdata <= '0;
    end else begin
      st_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      st_ack <= 1'b0;
    end else begin
      st_ack <= request;
    end
  end

endmodule
