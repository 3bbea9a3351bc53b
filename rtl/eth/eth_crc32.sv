`default_nettype none

module eth_crc32 (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // reflected polynomial, least significant bit first as on the wire
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++)
      crc_out = (crc_out[0] ^ data[i]) ? ((crc_out >> 1) ^ 32'hEDB8_8320) : (crc_out >> 1);
  end

endmodule

`default_nettype wire
