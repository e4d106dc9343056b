// Register ring node

module xdb_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic        in_write,
  input  logic [15:0] in_addr,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_write,
  output logic [15:0] out_addr,
  output logic [31:0] out_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        owned;
  logic [15:0] next_addr;
  logic [31:0] next_data;

  // Decode ownership from the position nibble
  assign owned = rst_n && in_valid && (in_addr[15:12] == 4'd0);

  assign reg_valid = owned;
  assign reg_write = in_write;
  assign reg_index = in_addr[11:0];
  assign reg_wdata = in_data;

  // Step the position and fill in read data
  assign next_addr = {in_addr[15:12] - 4'd1, in_addr[11:0]};
  assign next_data = (owned && !in_write) ? reg_rdata : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Hold the word between accesses, because the ring is mostly idle
  xdb_change_bank #(
    .WIDTH (49),
    .CLEAR (1'b1)
  ) u_word (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (in_valid),
    .d         ({in_write, next_addr, next_data}),
    .q         ({out_write, out_addr, out_data})
  );

endmodule
