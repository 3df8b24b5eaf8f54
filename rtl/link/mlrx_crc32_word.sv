// CRC-32 of one 16-byte word

module mlrx_crc32_word (
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Collect the data bits that reach one register bit, starting from a
  // zero register and taking bit 0 of byte 0 first
  function automatic logic [127:0] crc32_row(input logic [4:0] register_bit);
    logic [127:0] mask;
    logic [31:0]  contribution;
    mask = '0;
    contribution = POLYNOMIAL;
    for (int data_bit = 127; data_bit >= 0; data_bit--) begin
      mask[data_bit] = contribution[register_bit];
      contribution = contribution[0] ? ((contribution >> 1) ^ POLYNOMIAL) : (contribution >> 1);
    end
    return mask;
  endfunction

  for (genvar register_bit = 0; register_bit < 32; register_bit++) begin : g_crc
    localparam logic [127:0] ROW = crc32_row(5'(register_bit));
    assign crc[register_bit] = ^(data & ROW);
  end

endmodule
