// Delimiter lane check

module mlrx_delim_check (
  input  logic [31:0] lane,
  output logic        valid,
  output logic        start,
  output logic [13:0] length
);

  localparam logic [7:0] SIGNATURE = 8'h4E;

  // Advance the CRC-8 register over zero bits
  function automatic logic [7:0] crc8_advance(input logic [7:0] state, input int steps);
    logic [7:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = result[7] ? ((result << 1) ^ 8'h07) : (result << 1);
    end
    return result;
  endfunction

  // Collect the data bits that reach one register bit
  function automatic logic [15:0] crc8_row(input logic [2:0] register_bit);
    logic [15:0] mask;
    logic [7:0]  contribution;
    mask = '0;
    for (int data_bit = 0; data_bit < 16; data_bit++) begin
      contribution = crc8_advance(8'h07, 15 - data_bit);
      mask[data_bit] = contribution[register_bit];
    end
    return mask;
  endfunction

  localparam logic [7:0] CRC8_PRESET = crc8_advance(8'hFF, 16);

  logic [7:0] crc;
  logic [7:0] crc_sent;
  logic       length_ok;

  // Compute the CRC-8 of bytes 0 and 1 as a flat XOR per bit
  for (genvar register_bit = 0; register_bit < 8; register_bit++) begin : g_crc
    localparam logic [15:0] ROW = crc8_row(3'(register_bit));
    assign crc[register_bit] = CRC8_PRESET[register_bit] ^ ^(lane[15:0] & ROW);
  end

  // Reverse the register into byte 2, which carries c7 in bit 16
  for (genvar register_bit = 0; register_bit < 8; register_bit++) begin : g_sent
    assign crc_sent[7 - register_bit] = ~crc[register_bit];
  end

  // Join the two high length bits in bits 3 and 2 to the low twelve
  assign length = {lane[3:2], lane[15:4]};
  assign length_ok = length == 14'd0 || (length >= 14'd30 && length <= 14'd11454);
  assign valid = lane[31:24] == SIGNATURE && lane[23:16] == crc_sent && length_ok;
  assign start = valid && length != 14'd0;

endmodule
