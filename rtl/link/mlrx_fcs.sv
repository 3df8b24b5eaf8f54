// FCS check

module mlrx_fcs (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [127:0] data,
  input  logic         load,
  input  logic         pass,
  input  logic [15:0]  keep,
  input  logic [15:0]  invert,
  input  logic         finish,
  input  logic [3:0]   last_byte,

  output logic         fcs_ok
);

  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  logic [31:0]  state;
  logic [127:0] fold;
  logic [127:0] keep_bits;
  logic [127:0] invert_bits;
  logic [127:0] finish_keep_bits;
  logic [127:0] running_data;
  logic [31:0]  running_crc;
  logic [127:0] finish_data;
  logic [127:0] aligned;
  logic [31:0]  tail;
  logic [31:0]  expected;
  logic [127:0] finish_aligned;
  logic [31:0]  finish_expected;
  logic [31:0]  finish_crc;
  logic         state_clk;
  logic         finish_clk;

  // Expand the byte masks
  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_mask
    assign keep_bits[8*byte_index +: 8] = {8{keep[byte_index]}};
    assign invert_bits[8*byte_index +: 8] = {8{invert[byte_index]}};
  end

  assign finish_keep_bits[7:0] = 8'hFF;

  for (genvar byte_index = 1; byte_index < 16; byte_index++) begin : g_finish_mask
    assign finish_keep_bits[8*byte_index +: 8] = {8{last_byte >= 4'(byte_index)}};
  end

  // The running register is folded into the first four bytes of the word,
  // so one zero-start XOR tree serves both a new and a running MPDU.
  assign fold = {96'd0, state};
  assign running_data = (data & keep_bits) ^ invert_bits ^ (pass ? fold : 128'd0);

  mlrx_crc32_word u_running_crc (
    .data (running_data),
    .crc  (running_crc)
  );

  mlrx_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load | pass),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= running_crc;
  end

  // Move the last byte of the MPDU to byte 15. The zero bytes shifted in
  // ahead of the data leave a zero register unchanged.
  assign finish_data = (data ^ fold) & finish_keep_bits;
  assign aligned = finish_data << {~last_byte, 3'd0};

  // Carry the register bytes that no data byte consumed
  always_comb begin
    case (last_byte)
      4'd0:    tail = {8'd0, state[31:8]};
      4'd1:    tail = {16'd0, state[31:16]};
      4'd2:    tail = {24'd0, state[31:24]};
      default: tail = 32'd0;
    endcase
  end

  mlrx_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  // Fold the carried bytes into the expected residue ahead of the register
  assign expected = RESIDUE ^ tail;

  always_ff @(posedge finish_clk) begin
    finish_aligned <= aligned;
    finish_expected <= expected;
  end

  // Check the residue in the second stage
  mlrx_crc32_word u_finish_crc (
    .data (finish_aligned),
    .crc  (finish_crc)
  );

  assign fcs_ok = finish_crc == finish_expected;

endmodule
