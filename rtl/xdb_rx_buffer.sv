// Receive buffer and ingress port

module xdb_rx_buffer
  import xdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    meta_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    rx_valid,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data0,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data1,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data2,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data3,
  input  logic                    rx_accept,

  output logic                    ingress_valid,
  output logic [META_BITS-1:0]    ingress_data,
  input  logic                    ingress_ready,

  output logic                    rxb_freed,
  output logic [9:0]              rxb_free_count,
  output logic                    meta_clock_enable
);

  localparam int ENTRY_BITS = $clog2(RXBUF_ENTRIES);
  localparam int QUEUE_ENTRIES = 3;

  logic [META_BITS-1:0]    arriving_meta;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                    unused_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    data_arriving;
  logic [META_BITS-1:0]    capture_data;
  logic [META_BITS-1:0]    staging_data;

  // Pointers and counts
  logic [ENTRY_BITS-1:0]   write_pointer;
  logic [ENTRY_BITS-1:0]   read_pointer;
  logic [ENTRY_BITS:0]     stored_count;
  logic [ENTRY_BITS:0]     stored_count_next;
  logic [ENTRY_BITS:0]     free_count;

  // Bank traffic, index 0 for bank A and 1 for bank B
  logic                    read_go;
  logic                    read_go_next;
  logic [ENTRY_BITS-1:0]   read_pointer_next;
  logic [2:0]              queue_after;
  logic [1:0]              read_in_bank;
  logic [1:0]              retire_in_bank;
  logic                    write_bank;
  logic                    conflict;
  logic                    direct_write;
  logic                    staged_valid;
  logic [ENTRY_BITS-2:0]   staged_address;
  logic [1:0]              commits;
  logic                    read_pending;
  logic                    read_pending_bank;

  // SRAM pins
  logic                    ram_enable [2];
  logic                    ram_write [2];
  logic [ENTRY_BITS-2:0]   ram_address [2];
  logic [127:0]            ram_write_data [2][SLICES];
  logic [127:0]            ram_read_data [2][SLICES];
  logic [META_BITS-1:0]    returned_data;

  // Ingress output queue: head register and two backing entries
  logic                    head_valid;
  logic                    head_load;
  logic                    pop;
  logic [META_BITS-1:0]    head_next;
  logic [META_BITS-1:0]    head_data;
  logic [1:0]              backing_count;
  logic                    backing_read_index;
  logic                    backing_write_index;
  logic                    backing_read;
  logic                    backing_push;
  logic                    backing_pop;
  logic [META_BITS-1:0]    backing_data [2];

  // Take the metadata bits of each slice and spot DATA flits
  assign arriving_meta = {rx_slice_data3, rx_slice_data2, rx_slice_data1, rx_slice_data0[PAYLOAD_BITS-1:HEADER_BITS]};
  assign data_arriving = rx_valid && (rx_slice_data0[15:13] == TYPE_DATA);
  assign unused_header = ^rx_slice_data0[12:0];

  // Decide each read a cycle ahead so that the SRAM pins come almost straight from registers.
  // A read goes only into a free queue entry, counting the reads in flight and the word that leaves the head now.
  assign queue_after = 3'(head_valid) + 3'(backing_count) + 3'(read_pending) + 3'(read_go) - 3'(pop);
  assign read_go_next = (stored_count_next != '0) && (queue_after < 3'(QUEUE_ENTRIES));
  assign read_pointer_next = read_pointer + {8'd0, read_go};

  // Stage a write that meets a read in its bank
  assign write_bank = write_pointer[0];
  assign conflict = rx_accept && read_in_bank[write_bank];
  assign direct_write = rx_accept && !conflict;
  assign staged_valid = |retire_in_bank;
  assign commits = {1'b0, direct_write} + {1'b0, staged_valid};
  assign stored_count_next = stored_count + {8'd0, commits} - {9'd0, read_go};

  // Drive both banks; a staged write always retires because the next read is in the other bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign ram_enable[b] = read_in_bank[b] || retire_in_bank[b] || (direct_write && (write_bank == 1'(b)));
    assign ram_write[b] = !read_in_bank[b];
    assign ram_address[b] = read_in_bank[b] ? read_pointer[ENTRY_BITS-1:1] : (retire_in_bank[b] ? staged_address : write_pointer[ENTRY_BITS-1:1]);
  end

  // Pointers, counts and the staged entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_go <= 1'b0;
      read_in_bank <= '0;
      retire_in_bank <= '0;
      stored_count <= '0;
      free_count <= 10'(RXBUF_ENTRIES);
      staged_address <= '0;
      read_pending <= 1'b0;
      read_pending_bank <= 1'b0;
      rxb_freed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {8'd0, rx_accept};
      read_pointer <= read_pointer_next;
      read_go <= read_go_next;
      read_in_bank <= {read_go_next && read_pointer_next[0], read_go_next && !read_pointer_next[0]};
      retire_in_bank <= {conflict && write_bank, conflict && !write_bank};
      stored_count <= stored_count_next;
      free_count <= free_count - {9'd0, rx_accept} + {9'd0, read_go};
      staged_address <= write_pointer[ENTRY_BITS-1:1];
      read_pending <= read_go;
      read_pending_bank <= read_pointer[0];
      rxb_freed <= read_go;
    end
  end

  assign rxb_free_count = free_count;

  // Hand the queue head over on ingress_ready alone, and refill it from the backing entries first
  assign pop = head_valid && ingress_ready;
  assign backing_read = backing_count != 2'd0;
  assign head_load = (pop || !head_valid) && (backing_read || read_pending);
  assign head_next = backing_read ? backing_data[backing_read_index] : returned_data;

  // Keep returning data in the backing entries only when the head does not take it
  assign backing_push = read_pending && !(head_load && !backing_read);
  assign backing_pop = head_load && backing_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      backing_count <= 2'd0;
      backing_read_index <= 1'b0;
      backing_write_index <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      backing_count <= backing_count + {1'b0, backing_push} - {1'b0, backing_pop};
      backing_read_index <= backing_read_index ^ backing_pop;
      backing_write_index <= backing_write_index ^ backing_push;
    end
  end

  assign ingress_valid = head_valid;
  assign ingress_data = head_data;

  // Request the receive metadata clock for the next cycle
  assign meta_clock_enable = data_arriving || conflict || read_go_next || read_go || read_pending || head_valid || backing_read;

  // Per-slice storage: capture, staging, SRAMs and queue
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = (k == 0) ? 0 : PAYLOAD_BITS * k - HEADER_BITS;
    localparam int WIDTH = (k == 0) ? PAYLOAD_BITS - HEADER_BITS : PAYLOAD_BITS;

    logic             capture_enable;
    logic             capture_clk;
    logic [WIDTH-1:0] capture_word;

    // Hold the metadata of a DATA flit until rx_accept decides on it.
    // Capture, staging and backing banks follow their input in reset rather than clear, which saves a gate a bit, because a count or valid bit guards every read of them.
    // The capture bank loads on every DATA flit without comparing, because the partition outputs arrive too late for a 112-bit compare ahead of the clock gate.
    // Only DATA flits load it, so it stands still on an idle link.
    assign capture_enable = !rst_n || data_arriving;

    xdb_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_word <= arriving_meta[LOW +: WIDTH];
    end

    assign capture_data[LOW +: WIDTH] = capture_word;

    xdb_change_bank #(.WIDTH(WIDTH), .CLEAR(1'b0)) u_staging (
      .clk       (meta_clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (conflict),
      .d         (capture_data[LOW +: WIDTH]),
      .q         (staging_data[LOW +: WIDTH])
    );

    // Select write data per bank and return read data from the bank read last cycle
    for (genvar b = 0; b < 2; b++) begin : g_write
      assign ram_write_data[b][k] = 128'(retire_in_bank[b] ? staging_data[LOW +: WIDTH] : capture_data[LOW +: WIDTH]);
    end

    assign returned_data[LOW +: WIDTH] = read_pending_bank ? ram_read_data[1][k][WIDTH-1:0] : ram_read_data[0][k][WIDTH-1:0];

    // Write returning data into the free backing entry whether or not the head takes it, so that ingress_ready stays off this enable
    for (genvar e = 0; e < 2; e++) begin : g_backing
      logic entry_write;

      assign entry_write = read_pending && (backing_write_index == 1'(e));

      xdb_change_bank #(.WIDTH(WIDTH), .CLEAR(1'b0)) u_entry (
        .clk       (meta_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (entry_write),
        .d         (returned_data[LOW +: WIDTH]),
        .q         (backing_data[e][LOW +: WIDTH])
      );
    end

    xdb_change_bank #(.WIDTH(WIDTH)) u_head (
      .clk       (meta_clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (head_load),
      .d         (head_next[LOW +: WIDTH]),
      .q         (head_data[LOW +: WIDTH])
    );
  end

  // Bank A holds even entries and bank B odd ones, RAM k holding slice k
  xdb_sram_256x128 u_rxbuf_a_ram_0 (
    .clk        (meta_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0][0]),
    .read_data  (ram_read_data[0][0])
  );

  xdb_sram_256x128 u_rxbuf_a_ram_1 (
    .clk        (meta_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0][1]),
    .read_data  (ram_read_data[0][1])
  );

  xdb_sram_256x128 u_rxbuf_a_ram_2 (
    .clk        (meta_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0][2]),
    .read_data  (ram_read_data[0][2])
  );

  xdb_sram_256x128 u_rxbuf_a_ram_3 (
    .clk        (meta_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0][3]),
    .read_data  (ram_read_data[0][3])
  );

  xdb_sram_256x128 u_rxbuf_b_ram_0 (
    .clk        (meta_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1][0]),
    .read_data  (ram_read_data[1][0])
  );

  xdb_sram_256x128 u_rxbuf_b_ram_1 (
    .clk        (meta_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1][1]),
    .read_data  (ram_read_data[1][1])
  );

  xdb_sram_256x128 u_rxbuf_b_ram_2 (
    .clk        (meta_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1][2]),
    .read_data  (ram_read_data[1][2])
  );

  xdb_sram_256x128 u_rxbuf_b_ram_3 (
    .clk        (meta_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1][3]),
    .read_data  (ram_read_data[1][3])
  );

endmodule
