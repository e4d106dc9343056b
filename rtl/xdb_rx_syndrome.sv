// Receive CRC syndrome

module xdb_rx_syndrome
  import xdb_pkg::*;
(
  input  logic [SLICE_BITS-1:0] slice,
  output logic [SLICE_BITS-1:0] entry
);

  logic [PAYLOAD_BITS-1:0] payload;
  logic [CRC_BITS-1:0]     received;
  logic [CRC_BITS-1:0]     payload_crc;
  logic [CRC_BITS-1:0]     syndrome;

  assign payload = slice[PAYLOAD_BITS-1:0];
  assign received = slice[SLICE_BITS-1:PAYLOAD_BITS];

  xdb_crc16 u_crc (
    .slot    (4'd0),
    .payload (payload),
    .crc     (payload_crc)
  );

  // Fold the payload part of the CRC into the stored word before the buffer.
  // The CRC is affine, so the read side then compares against crc16_slice(slot, 0) alone.
  assign syndrome = received ^ payload_crc ^ crc16_slice(4'd0, '0);

  assign entry = {syndrome, payload};

endmodule
