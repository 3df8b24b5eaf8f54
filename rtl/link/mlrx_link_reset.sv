// Partition reset handshake

module mlrx_link_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic lnk_rst_n,

  output logic core_pin_rst_n,
  output logic core_side_rst_n,
  output logic core_clear,
  output logic link_side_rst_n,
  output logic link_clear,
  output logic core_up_at_link,
  output logic active
);

  localparam logic [2:0] CORE_RUN        = 3'd0;
  localparam logic [2:0] CORE_FREEZE     = 3'd1;
  localparam logic [2:0] CORE_CLEAR      = 3'd2;
  localparam logic [2:0] CORE_SETTLE     = 3'd3;
  localparam logic [2:0] CORE_SETTLED    = 3'd4;
  localparam logic [2:0] CORE_RELEASE    = 3'd5;
  localparam logic [2:0] CORE_AWAIT_LOW  = 3'd6;
  localparam logic [2:0] CORE_AWAIT_HIGH = 3'd7;

  localparam logic [2:0] LINK_RUN     = 3'd0;
  localparam logic [2:0] LINK_REQUEST = 3'd1;
  localparam logic [2:0] LINK_CLEAR   = 3'd2;
  localparam logic [2:0] LINK_SETTLE  = 3'd3;
  localparam logic [2:0] LINK_ACK     = 3'd4;

  logic       link_pin_rst_n;
  logic [2:0] core_state;
  logic [2:0] core_next;
  logic       core_start;
  logic       hold;
  logic       link_reset_n;
  logic       link_reset_at_link_n;
  logic       link_reset_at_core_n;
  logic       hold_at_link;
  logic [2:0] link_state;
  logic [2:0] link_next;
  logic       request;
  logic       request_at_core;
  logic       acknowledge;
  logic       acknowledge_at_core;

  // Synchronize the port resets
  mlrx_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_pin_rst_n)
  );

  mlrx_reset_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (lnk_rst_n),
    .rst_n_out (link_pin_rst_n)
  );

  // Reset the link side from the core side and return the reset
  mlrx_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_reset_n),
    .rst_n_out (link_reset_at_link_n)
  );

  mlrx_sync u_link_reset_echo_sync (
    .clk (core_clk),
    .d   (link_reset_at_link_n),
    .q   (link_reset_at_core_n)
  );

  // Cross the handshake levels
  mlrx_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_at_core)
  );

  mlrx_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_at_core)
  );

  mlrx_sync u_hold_sync (
    .clk (link_clk),
    .d   (hold),
    .q   (hold_at_link)
  );

  mlrx_sync u_core_up_sync (
    .clk (link_clk),
    .d   (core_side_rst_n),
    .q   (core_up_at_link)
  );

  // Step the core side through freeze, clear and release
  // The link side's state and acknowledgement may still hold power-up
  // values, and its clock may be stopped. The core side therefore resets the
  // link side through u_link_reset_sync and waits until that reset shows on
  // the link clock, and then takes only an acknowledgement that it has seen
  // rise from 0. The core pointers clear only after that acknowledgement,
  // and the hold stays two cycles past the clear, so that the link side sees
  // the cleared pointers before it sees the hold fall.
  assign core_start = ~core_pin_rst_n | request_at_core;

  always_comb begin
    case (core_state)
      CORE_RUN:        core_next = core_start ? CORE_FREEZE : CORE_RUN;
      CORE_FREEZE:     core_next = link_reset_at_core_n ? CORE_FREEZE : CORE_AWAIT_LOW;
      CORE_AWAIT_LOW:  core_next = acknowledge_at_core ? CORE_AWAIT_LOW : CORE_AWAIT_HIGH;
      CORE_AWAIT_HIGH: core_next = acknowledge_at_core ? CORE_CLEAR : CORE_AWAIT_HIGH;
      CORE_CLEAR:      core_next = CORE_SETTLE;
      CORE_SETTLE:     core_next = CORE_SETTLED;
      CORE_SETTLED:    core_next = CORE_RELEASE;
      CORE_RELEASE: begin
        if (core_start) begin
          core_next = CORE_FREEZE;
        end else if (acknowledge_at_core) begin
          core_next = CORE_RELEASE;
        end else begin
          core_next = CORE_RUN;
        end
      end
    endcase

    // Hold the handshake at its start while the core reset is low
    if (!core_pin_rst_n) begin
      core_next = CORE_FREEZE;
    end
  end

  always_ff @(posedge core_clk) begin
    core_state <= core_next;
    core_side_rst_n <= (core_next == CORE_RUN);
    hold <= (core_next != CORE_RUN) & (core_next != CORE_RELEASE);
    link_reset_n <= (core_next != CORE_FREEZE);
  end

  // Keep the pointers cleared until the core side runs again
  assign core_clear = (core_state == CORE_CLEAR) | (core_state == CORE_SETTLE)
                    | (core_state == CORE_SETTLED) | (core_state == CORE_RELEASE);

  // Step the link side through request, clear and acknowledge
  // The link pointers clear only once the hold or the core side's link reset
  // shows the core side frozen, and the acknowledgement follows the clear by
  // one cycle.
  always_comb begin
    case (link_state)
      LINK_RUN: begin
        if (hold_at_link) begin
          link_next = LINK_CLEAR;
        end else if (!link_pin_rst_n) begin
          link_next = LINK_REQUEST;
        end else begin
          link_next = LINK_RUN;
        end
      end
      LINK_REQUEST: link_next = hold_at_link ? LINK_CLEAR : LINK_REQUEST;
      LINK_CLEAR:   link_next = link_pin_rst_n ? LINK_SETTLE : LINK_CLEAR;
      LINK_SETTLE:  link_next = LINK_ACK;
      LINK_ACK: begin
        if (hold_at_link) begin
          link_next = LINK_ACK;
        end else if (!link_pin_rst_n) begin
          link_next = LINK_REQUEST;
        end else begin
          link_next = LINK_RUN;
        end
      end
      default:      link_next = LINK_CLEAR;
    endcase

    // Clear the link side while the core side resets it
    if (!link_reset_at_link_n) begin
      link_next = LINK_CLEAR;
    end
  end

  always_ff @(posedge link_clk) begin
    link_state <= link_next;
    link_side_rst_n <= (link_next == LINK_RUN);
    request <= (link_next == LINK_REQUEST);
    acknowledge <= (link_next == LINK_ACK);
  end

  // Keep the pointers cleared until the link side runs again
  assign link_clear = (link_state == LINK_CLEAR) | (link_state == LINK_SETTLE) | (link_state == LINK_ACK);

  // Report both sides up
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

endmodule
