// Job dispatcher

module mlrx_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       link_active,
  input  logic [3:0]       flushing,
  input  logic [15:0]      time_next,

  // partition job records
  input  logic [3:0]       jd_valid,
  output logic [3:0]       jd_ready,
  input  logic [3:0][5:0]  jd_slot,
  input  logic [3:0][15:0] jd_deadline,
  input  logic [3:0][47:0] jd_param,
  output logic [3:0]       issue,

  // job ports
  output logic             job_fft_valid,
  input  logic             job_fft_ready,
  output logic [63:0]      job_fft_desc,
  output logic             job_eq_valid,
  input  logic             job_eq_ready,
  output logic [63:0]      job_eq_desc,
  output logic             job_ldpc_valid,
  input  logic             job_ldpc_ready,
  output logic [63:0]      job_ldpc_desc
);

  // Heads indexed [link][type] at the queues, [type][link] at the ports
  logic [3:0][2:0]       queue_eligible;
  logic [3:0][2:0][15:0] queue_key;
  logic [3:0][2:0][5:0]  queue_slot;
  logic [3:0][2:0][15:0] queue_deadline;
  logic [3:0][2:0][15:0] queue_param;
  logic [3:0][2:0]       queue_consume;

  logic [2:0][3:0]       port_eligible;
  logic [2:0][3:0][15:0] port_key;
  logic [2:0][3:0][5:0]  port_slot;
  logic [2:0][3:0][15:0] port_deadline;
  logic [2:0][3:0][15:0] port_param;
  logic [2:0][3:0]       port_consume;

  // Link queues
  for (genvar n = 0; n < 4; n++) begin : g_queue
    mlrx_job_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .active        (link_active[n]),
      .flushing      (flushing[n]),
      .time_next     (time_next),
      .jd_valid      (jd_valid[n]),
      .jd_ready      (jd_ready[n]),
      .jd_slot       (jd_slot[n]),
      .jd_deadline   (jd_deadline[n]),
      .jd_param      (jd_param[n]),
      .head_eligible (queue_eligible[n]),
      .head_key      (queue_key[n]),
      .head_slot     (queue_slot[n]),
      .head_deadline (queue_deadline[n]),
      .head_param    (queue_param[n]),
      .consume       (queue_consume[n]),
      .issue         (issue[n])
    );
  end

  // Regroup heads by type
  for (genvar t = 0; t < 3; t++) begin : g_type
    for (genvar n = 0; n < 4; n++) begin : g_link
      assign port_eligible[t][n] = queue_eligible[n][t];
      assign port_key[t][n]      = queue_key[n][t];
      assign port_slot[t][n]     = queue_slot[n][t];
      assign port_deadline[t][n] = queue_deadline[n][t];
      assign port_param[t][n]    = queue_param[n][t];
      assign queue_consume[n][t] = port_consume[t][n];
    end
  end

  // Job ports
  mlrx_job_port #(
    .TYPE (2'd0)
  ) u_port_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .eligible  (port_eligible[0]),
    .key       (port_key[0]),
    .slot      (port_slot[0]),
    .deadline  (port_deadline[0]),
    .param     (port_param[0]),
    .consume   (port_consume[0]),
    .job_valid (job_fft_valid),
    .job_ready (job_fft_ready),
    .job_desc  (job_fft_desc)
  );

  mlrx_job_port #(
    .TYPE (2'd1)
  ) u_port_eq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .eligible  (port_eligible[1]),
    .key       (port_key[1]),
    .slot      (port_slot[1]),
    .deadline  (port_deadline[1]),
    .param     (port_param[1]),
    .consume   (port_consume[1]),
    .job_valid (job_eq_valid),
    .job_ready (job_eq_ready),
    .job_desc  (job_eq_desc)
  );

  mlrx_job_port #(
    .TYPE (2'd2)
  ) u_port_ldpc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .eligible  (port_eligible[2]),
    .key       (port_key[2]),
    .slot      (port_slot[2]),
    .deadline  (port_deadline[2]),
    .param     (port_param[2]),
    .consume   (port_consume[2]),
    .job_valid (job_ldpc_valid),
    .job_ready (job_ldpc_ready),
    .job_desc  (job_ldpc_desc)
  );

endmodule
