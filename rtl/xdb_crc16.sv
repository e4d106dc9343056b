// Parallel slice CRC

module xdb_crc16
  import xdb_pkg::*;
(
  input  logic [3:0]              slot,
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [CRC_BITS-1:0]     crc
);

  localparam int MESSAGE_BITS = PAYLOAD_BITS + 4;
  localparam logic [CRC_BITS-1:0] START = crc16_slice(4'd0, '0);

  logic [MESSAGE_BITS-1:0] message;

  // Collect, for one CRC bit, the message bits that reach it
  function automatic logic [MESSAGE_BITS-1:0] taps(input logic [3:0] crc_bit);
    logic [MESSAGE_BITS-1:0] unit;
    logic [CRC_BITS-1:0]     column;
    taps = '0;
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      unit = '0;
      unit[position] = 1'b1;
      column = crc16_slice(unit[MESSAGE_BITS-1 -: 4], unit[PAYLOAD_BITS-1:0]) ^ START;
      taps[position] = column[crc_bit];
    end
  endfunction

  assign message = {slot, payload};

  // Reduce each bit as one balanced tree, since the serial form of the package function synthesizes as a chain
  for (genvar crc_bit = 0; crc_bit < CRC_BITS; crc_bit++) begin : g_bit
    localparam logic [MESSAGE_BITS-1:0] TAPS = taps(4'(crc_bit));
    assign crc[crc_bit] = START[crc_bit] ^ (^(message & TAPS));
  end

endmodule
