// Alvar-XDB shared definitions

package xdb_pkg;

  // Link geometry
  localparam int LANES = 16;
  localparam int PHY_LANES = 18;
  localparam int PHY_BITS = 8 * PHY_LANES;
  localparam int SLICE_BITS = 8 * LANES;
  localparam int PAYLOAD_BITS = 112;
  localparam int CRC_BITS = 16;
  localparam int SLICES = 4;
  localparam int META_BITS = 432;
  localparam int HEADER_BITS = 16;

  // Elastic buffer
  localparam int EB_DEPTH = 12;
  localparam int EB_AW = $clog2(EB_DEPTH);
  localparam int EB_PW = $clog2(2 * EB_DEPTH);

  // Slot and sequence spaces
  localparam int SLOT_BITS = 10;
  localparam int SEQ_BITS = 10;
  localparam int TRAIN_FRAME = 32;
  localparam int WINDOW = 256;
  localparam int RXBUF_ENTRIES = 512;
  localparam int TIMER_LIMIT = 512;

  // Flit types
  localparam logic [2:0] TYPE_SKIP = 3'd0;
  localparam logic [2:0] TYPE_IDLE = 3'd1;
  localparam logic [2:0] TYPE_DATA = 3'd2;
  localparam logic [2:0] TYPE_CREDIT = 3'd3;
  localparam logic [2:0] TYPE_NAK = 3'd4;
  localparam logic [2:0] TYPE_REPLAY = 3'd5;
  localparam logic [2:0] TYPE_TRAIN = 3'd6;

  // Transmit slice modes
  localparam logic [1:0] TX_FLIT = 2'd0;
  localparam logic [1:0] TX_SKIP = 2'd1;
  localparam logic [1:0] TX_MARKER = 2'd2;
  localparam logic [1:0] TX_ZERO = 2'd3;

  // Transmit map after a core reset: no lane failed, spares 16 and 17 repeat logical lane 15
  localparam logic [2*PHY_LANES-1:0] TX_SELECT_DEFAULT = {2'd2, 2'd1, {(2*LANES){1'b0}}};

  // CRC-16 (polynomial 0x1021, start 0xFFFF), over the slot number then the payload
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic [15:0] crc16_slice(input logic [3:0] slot, input logic [PAYLOAD_BITS-1:0] payload);
    logic [15:0] crc;
    logic [PAYLOAD_BITS+3:0] message;
    logic feedback;
    crc = CRC_INIT;
    message = {slot, payload};
    for (int i = PAYLOAD_BITS + 3; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  // Cyclic Gray code of 2*EB_DEPTH states: the middle of the reflected code
  function automatic logic [EB_PW-1:0] eb_gray(input logic [EB_PW-1:0] index);
    logic [EB_PW-1:0] shifted;
    shifted = index + EB_PW'((1 << (EB_PW - 1)) - EB_DEPTH);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [EB_PW-1:0] eb_ungray(input logic [EB_PW-1:0] code);
    logic [EB_PW-1:0] binary;
    binary[EB_PW-1] = code[EB_PW-1];
    for (int i = EB_PW - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary - EB_PW'((1 << (EB_PW - 1)) - EB_DEPTH);
  endfunction

endpackage
