// Receive alignment and elastic-buffer read control

module xdb_rx_align
  import xdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [EB_PW-1:0]        eb_wr_ptr_gray_0,
  input  logic [EB_PW-1:0]        eb_wr_ptr_gray_1,
  input  logic [EB_PW-1:0]        eb_wr_ptr_gray_2,
  input  logic [EB_PW-1:0]        eb_wr_ptr_gray_3,
  input  logic [SLICES-1:0]       eb_aligned,
  input  logic                    train_active,
  input  logic                    eb_train_req,

  output logic [SLICES-1:0]       eb_rd_en,
  output logic [SLICES*EB_AW-1:0] eb_rd_addr,
  output logic [SLICES*4-1:0]     eb_rd_slot,
  output logic [SLICES-1:0]       eb_rd_skip,

  input  logic [HEADER_BITS-1:0]  rx_header,
  input  logic [SLICES-1:0]       rx_crc_ok,
  output logic                    rx_valid,
  output logic [SLOT_BITS-1:0]    rx_slot,
  output logic                    rx_skip_slot,
  output logic                    rx_aligned,
  output logic                    rx_fault
);

  localparam int PTR_STATES = 2 * EB_DEPTH;
  localparam int FILL_LIMIT = EB_DEPTH - 2;
  localparam int HOLDOFF = 16;
  localparam logic [SLOT_BITS-1:0] SKIP_SLOT = SLOT_BITS'(1023);

  // Add and subtract modulo the pointer space, which need not be a power of two
  function automatic logic [EB_PW-1:0] pointer_add(input logic [EB_PW-1:0] a, input logic [EB_PW-1:0] b);
    logic [EB_PW:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (EB_PW+1)'(PTR_STATES)) begin
      sum = sum - (EB_PW+1)'(PTR_STATES);
    end
    return sum[EB_PW-1:0];
  endfunction

  function automatic logic [EB_PW-1:0] pointer_sub(input logic [EB_PW-1:0] a, input logic [EB_PW-1:0] b);
    logic [EB_PW:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      difference = difference + (EB_PW+1)'(PTR_STATES);
    end
    return difference[EB_PW-1:0];
  endfunction

  function automatic logic [EB_AW-1:0] pointer_address(input logic [EB_PW-1:0] pointer);
    logic [EB_PW-1:0] depth;
    depth = (pointer >= EB_PW'(EB_DEPTH)) ? EB_PW'(EB_DEPTH) : '0;
    return EB_AW'(pointer - depth);
  endfunction

  logic [EB_PW-1:0]     gray_pointer [SLICES];
  logic [EB_PW-1:0]     gray_synced [SLICES];
  logic [EB_PW-1:0]     gray_held [SLICES];
  logic [EB_PW-1:0]     write_index [SLICES];
  logic [EB_PW-1:0]     fill [SLICES];
  logic [SLICES-1:0]    next_visible;
  logic [SLICES-1:0]    second_visible;
  logic [SLICES-1:0]    fill_in_range;
  logic [SLICES-1:0]    start_ready;
  logic [EB_PW-1:0]     code_before [SLICES];
  logic [EB_PW-1:0]     code_agree [SLICES];
  logic [EB_PW-1:0]     code_difference [SLICES];
  logic                 may_drop;
  logic [EB_PW-1:0]     code_before_next;
  logic [EB_PW-1:0]     code_agree_next;

  logic                 train_active_seen;
  logic                 train_req_seen;
  logic                 restart;
  logic [4:0]           holdoff_count;
  logic [SLICES-1:0]    seen_low;
  logic                 start;
  logic                 running;
  logic                 running_next;
  logic                 learned;
  logic                 learned_next;
  logic                 first_frame;
  logic                 first_frame_next;
  logic [4:0]           frame_count;
  logic [EB_PW-1:0]     read_pointer;
  logic [EB_PW-1:0]     read_pointer_next;
  logic [SLOT_BITS-1:0] slot_count;
  logic [SLOT_BITS-1:0] slot_count_next;
  logic                 skip_here_next;
  logic                 catch_up_next;
  logic [EB_AW-1:0]     address_here_next;
  logic [EB_AW-1:0]     address_after_next;
  logic                 may_drop_next;

  logic                 read;
  logic                 drop;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 learn;
  logic [SLOT_BITS-1:0] slot_step;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                 unused_header;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the Gray write pointers and convert them to binary
  assign gray_pointer[0] = eb_wr_ptr_gray_0;
  assign gray_pointer[1] = eb_wr_ptr_gray_1;
  assign gray_pointer[2] = eb_wr_ptr_gray_2;
  assign gray_pointer[3] = eb_wr_ptr_gray_3;

  for (genvar k = 0; k < SLICES; k++) begin : g_module
    xdb_sync #(.WIDTH(EB_PW)) u_pointer_sync (
      .clk      (clk),
      .async_in (gray_pointer[k]),
      .sync_out (gray_synced[k])
    );

    // Check the visible fill, which counts from one past the newest word written.
    // The checks take the pointer a cycle late from a copy register, which leaves the second stage to drive the read compare alone.
    always_ff @(posedge clk) begin
      gray_held[k] <= gray_synced[k];
    end

    assign write_index[k] = eb_ungray(gray_held[k]);
    assign fill[k] = pointer_sub(pointer_add(write_index[k], EB_PW'(1)), read_pointer);
    assign fill_in_range[k] = fill[k] <= EB_PW'(FILL_LIMIT);

    // Compare the synchronized Gray code with the code of the entry before the next read.
    // That code and the next one differ in one bit, so two entries are visible exactly when the pointer also differs where both codes agree.
    // Each module has its own copy of these registers, so that the compare can sit beside its synchronizer.
    assign code_difference[k] = gray_synced[k] ^ code_before[k];
    assign next_visible[k] = code_difference[k] != '0;
    assign second_visible[k] = (code_difference[k] & code_agree[k]) != '0;

    // Start only once every partition shows the marker entry, so that the read never overtakes a write.
    // Indices up to the depth plus four are words past the marker; higher ones are the resting pointer or a partition still short of the marker slot.
    assign start_ready[k] = write_index[k] < EB_PW'(EB_DEPTH + 4);
  end

  // Restart when training starts or the partitions are told to align again, and ignore the aligned flags until they have seen eb_train_req
  assign restart = (train_active && !train_active_seen) || (eb_train_req && !train_req_seen);
  assign start = !running && (holdoff_count == '0) && (&seen_low) && (&eb_aligned) && (&start_ready);

  // Decide the read in the cycle that the second synchronizer stage shows the pointers.
  // The partitions sample the entry at the end of this cycle, so everything after the code compare comes from registers.
  // A fill of zero is the only wait, because a start needs every partition at or past the marker and the read never passes a write after that.
  assign read = running && (&next_visible);
  assign drop = may_drop && (&second_visible);

  assign read_slot = slot_count + {{(SLOT_BITS-1){1'b0}}, drop};

  // Credit bits are not needed here
  assign unused_header = ^rx_header[12:10];

  // Learn the upper slot bits from the first good TRAIN flit and correct every slot in flight.
  // The flit was read in the previous cycle, so the slot count is its slot plus one and the corrected count is its number plus one.
  // Taking the number directly keeps a subtraction off the path from the partition outputs.
  assign learn = running && !learned && rx_valid && (&rx_crc_ok) && (rx_header[15:13] == TYPE_TRAIN);
  assign slot_step = read ? (drop ? SLOT_BITS'(2) : SLOT_BITS'(1)) : '0;

  // Step the read pointer and slot count
  always_comb begin
    running_next = running;
    read_pointer_next = read_pointer;
    slot_count_next = learn ? (rx_header[SLOT_BITS-1:0] + slot_step + SLOT_BITS'(1)) : (slot_count + slot_step);
    learned_next = learned || learn;
    first_frame_next = first_frame;
    if (read) begin
      read_pointer_next = pointer_add(read_pointer, drop ? EB_PW'(2) : EB_PW'(1));
    end

    // End the first frame at its last ZERO word, or after one frame time if the reads stall
    if ((read && (read_slot[4:0] >= 5'd14)) || (frame_count == '1)) begin
      first_frame_next = 1'b0;
    end

    if (restart) begin
      running_next = 1'b0;
      learned_next = 1'b0;
      first_frame_next = 1'b0;
    end else if (start) begin
      running_next = 1'b1;
      read_pointer_next = '0;
      slot_count_next = '0;
      learned_next = 1'b0;
      first_frame_next = 1'b1;
    end
  end

  // Mark the slot positions of the next cycle ahead of time
  assign skip_here_next = learned_next && (slot_count_next == SKIP_SLOT);
  assign catch_up_next = first_frame_next && (slot_count_next[4:0] >= 5'd1) && (slot_count_next[4:0] <= 5'd14);
  assign may_drop_next = running_next && (skip_here_next || catch_up_next);
  assign code_before_next = eb_gray(pointer_sub(read_pointer_next, EB_PW'(1)));
  assign code_agree_next = ~(code_before_next ^ eb_gray(read_pointer_next));
  assign address_here_next = pointer_address(read_pointer_next);
  assign address_after_next = pointer_address(pointer_add(read_pointer_next, EB_PW'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_active_seen <= 1'b0;
      train_req_seen <= 1'b0;
      holdoff_count <= 5'(HOLDOFF);
      seen_low <= '0;
      running <= 1'b0;
      learned <= 1'b0;
      first_frame <= 1'b0;
      frame_count <= '0;
      read_pointer <= '0;
      slot_count <= '0;
      for (int k = 0; k < SLICES; k++) begin
        code_before[k] <= eb_gray(EB_PW'(2 * EB_DEPTH - 1));
        code_agree[k] <= ~(eb_gray(EB_PW'(2 * EB_DEPTH - 1)) ^ eb_gray('0));
      end
      may_drop <= 1'b0;
    end else begin
      train_active_seen <= train_active;
      train_req_seen <= eb_train_req;

      if (restart) begin
        holdoff_count <= 5'(HOLDOFF);
      end else if (holdoff_count != '0) begin
        holdoff_count <= holdoff_count - 5'd1;
      end

      if (restart || holdoff_count != '0) begin
        seen_low <= '0;
      end else begin
        seen_low <= seen_low | ~eb_aligned;
      end

      if (start) begin
        frame_count <= '0;
      end else begin
        frame_count <= frame_count + 5'd1;
      end

      running <= running_next;
      learned <= learned_next;
      first_frame <= first_frame_next;
      read_pointer <= read_pointer_next;
      slot_count <= slot_count_next;
      for (int k = 0; k < SLICES; k++) begin
        code_before[k] <= code_before_next;
        code_agree[k] <= code_agree_next;
      end
      may_drop <= may_drop_next;
    end
  end

  // Drive each partition from its own copy of the read registers and multiplexer, so that only the compare results cross the block
  for (genvar k = 0; k < SLICES; k++) begin : g_column
    logic             column_running;
    logic             column_may_drop;
    logic             column_drop;
    logic [EB_AW-1:0] column_address_here;
    logic [EB_AW-1:0] column_address_after;
    logic [3:0]       column_slot_here;
    logic [3:0]       column_slot_after;
    logic             column_skip_here;
    logic             column_skip_after;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_running <= 1'b0;
        column_may_drop <= 1'b0;
        column_address_here <= '0;
        column_address_after <= '0;
        column_slot_here <= '0;
        column_slot_after <= '0;
        column_skip_here <= 1'b0;
        column_skip_after <= 1'b0;
      end else begin
        column_running <= running_next;
        column_may_drop <= may_drop_next;
        column_address_here <= address_here_next;
        column_address_after <= address_after_next;
        column_slot_here <= slot_count_next[3:0];
        column_slot_after <= slot_count_next[3:0] + 4'd1;
        column_skip_here <= skip_here_next;
        column_skip_after <= learned_next && (slot_count_next == SKIP_SLOT - SLOT_BITS'(1));
      end
    end

    assign column_drop = column_may_drop && (&second_visible);

    assign eb_rd_en[k] = column_running && (&next_visible);
    assign eb_rd_addr[k*EB_AW +: EB_AW] = column_drop ? column_address_after : column_address_here;
    assign eb_rd_slot[k*4 +: 4] = column_drop ? column_slot_after : column_slot_here;
    assign eb_rd_skip[k] = column_drop ? column_skip_after : column_skip_here;
  end

  // Give the link the slot of each word that the partitions present in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_slot <= '0;
      rx_skip_slot <= 1'b0;
      rx_aligned <= 1'b0;
      rx_fault <= 1'b0;
    end else begin
      rx_valid <= read;
      rx_slot <= learn ? (rx_header[SLOT_BITS-1:0] + {{(SLOT_BITS-1){1'b0}}, drop} + SLOT_BITS'(1)) : read_slot;
      rx_skip_slot <= eb_rd_skip[0];
      rx_aligned <= running && learned_next && !restart;
      rx_fault <= !restart && running && !first_frame && ((~fill_in_range != '0) || (~eb_aligned != '0));
    end
  end

endmodule
