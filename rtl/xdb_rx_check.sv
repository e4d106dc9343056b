// Receive slice check

module xdb_rx_check
  import xdb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  input  logic [EB_DEPTH*SLICE_BITS-1:0] entries,
  input  logic                           rd_en,
  input  logic [EB_AW-1:0]               rd_addr,
  input  logic [3:0]                     rd_slot,
  input  logic                           rd_skip,
  input  logic                           count_enable,

  output logic [PAYLOAD_BITS-1:0]        slice_data,
  output logic                           crc_ok,
  output logic                           skip_ok,
  output logic                           crc_error,
  output logic                           skip_fault
);

  logic [SLICE_BITS-1:0] word;
  logic [CRC_BITS-1:0]   expected;
  logic                  crc_good;
  logic                  skip_good;

  // Select the entry at the read address
  always_comb begin
    word = '0;
    for (int entry = 0; entry < EB_DEPTH; entry++) begin
      if (rd_addr == EB_AW'(entry)) begin
        word = entries[entry*SLICE_BITS +: SLICE_BITS];
      end
    end
  end

  // Compare the stored syndrome with the slot part of the CRC
  assign expected = crc16_slice(rd_slot, '0);
  assign crc_good = word[SLICE_BITS-1:PAYLOAD_BITS] == expected;
  assign skip_good = (word[PAYLOAD_BITS-1:0] == '0) && (word[SLICE_BITS-1:PAYLOAD_BITS] == ~expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_ok <= 1'b0;
      skip_ok <= 1'b0;
      crc_error <= 1'b0;
      skip_fault <= 1'b0;
    end else begin
      crc_ok <= rd_en && crc_good;
      skip_ok <= rd_en && skip_good;
      crc_error <= rd_en && !rd_skip && !crc_good && count_enable;
      skip_fault <= rd_en && rd_skip && !skip_good && count_enable;
    end
  end

  // Register the payload by lane pair, only on a read
  for (genvar pair = 0; pair < PAYLOAD_BITS / 16; pair++) begin : g_pair
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b1)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (rd_en),
      .d         (word[16*pair +: 16]),
      .q         (slice_data[16*pair +: 16])
    );
  end

endmodule
