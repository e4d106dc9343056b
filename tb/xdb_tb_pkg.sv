// Testbench definitions

package xdb_tb_pkg;

  // Link sizes
  localparam int TB_WINDOW = 256;
  localparam int TB_RXBUF = 512;
  localparam int TB_TIMER = 512;

  // Flit types
  localparam logic [2:0] T_SKIP = 3'd0;
  localparam logic [2:0] T_IDLE = 3'd1;
  localparam logic [2:0] T_DATA = 3'd2;
  localparam logic [2:0] T_CREDIT = 3'd3;
  localparam logic [2:0] T_NAK = 3'd4;
  localparam logic [2:0] T_REPLAY = 3'd5;
  localparam logic [2:0] T_TRAIN = 3'd6;

  // Slot kinds seen by a receiver
  localparam logic [1:0] K_FLIT = 2'd0;
  localparam logic [1:0] K_SKIP = 2'd1;
  localparam logic [1:0] K_MARKER = 2'd2;
  localparam logic [1:0] K_ZERO = 2'd3;

  // TRAIN flags
  localparam int F_ALIGNED = 0;
  localparam int F_FRESH = 1;
  localparam int F_UP = 2;
  localparam int F_FRESH_ECHO = 7;

  // CRC-16, polynomial 0x1021, start 0xFFFF, slot nibble first, then payload bytes from the top
  function automatic logic [15:0] tb_crc(input logic [3:0] slot, input logic [111:0] payload);
    logic [15:0] crc;
    logic [7:0] x;
    crc = 16'hFFFF;
    for (int i = 3; i >= 0; i--) begin
      crc = (crc[15] ^ slot[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    for (int b = 13; b >= 0; b--) begin
      x = crc[15:8] ^ payload[8*b +: 8];
      x = x ^ (x >> 4);
      crc = {crc[7:0], 8'h00} ^ {x[3:0], 12'h000} ^ {3'b000, x, 5'b00000} ^ {8'h00, x};
    end
    return crc;
  endfunction

  function automatic logic [127:0] tb_slice(input logic [3:0] slot, input logic [111:0] payload);
    return {tb_crc(slot, payload), payload};
  endfunction

  function automatic logic [127:0] tb_skip_slice(input logic [3:0] slot);
    return {~tb_crc(slot, 112'd0), 112'd0};
  endfunction

  function automatic logic [15:0] tb_header(input logic [2:0] kind, input logic [2:0] credit, input logic [9:0] number);
    return {kind, credit, number};
  endfunction

  // Metadata columns of the four slice payloads
  function automatic logic [111:0] tb_payload(input int index, input logic [15:0] header, input logic [431:0] meta);
    case (index)
      0: return {meta[95:0], header};
      1: return meta[207:96];
      2: return meta[319:208];
      default: return meta[431:320];
    endcase
  endfunction

  function automatic logic [431:0] tb_meta(input logic [111:0] p0, input logic [111:0] p1, input logic [111:0] p2, input logic [111:0] p3);
    return {p3, p2, p1, p0[111:16]};
  endfunction

  // Spare lane states
  localparam int S_UNUSED = 0;
  localparam int S_FAILED = 1;
  localparam int S_CARRYING = 2;

  // Failed lanes named by a repair register
  function automatic logic [17:0] tb_repair_mask(input logic [31:0] word);
    logic [17:0] mask;
    mask = '0;
    if (word[5] && word[4:0] < 5'd18) begin
      mask[word[4:0]] = 1'b1;
    end
    if (word[13] && word[12:8] < 5'd18) begin
      mask[word[12:8]] = 1'b1;
    end
    return mask;
  endfunction

  // Physical lane that carries logical lane 15
  function automatic int tb_last_lane(input logic [17:0] failed);
    int lane;
    int found;
    lane = 0;
    found = -1;
    for (int p = 0; p < 18; p++) begin
      if (!failed[p]) begin
        if (lane == 15) begin
          found = p;
        end
        lane++;
      end
    end
    return found;
  endfunction

  function automatic int tb_spare_state(input logic [17:0] failed, input int lane);
    if (failed[lane]) begin
      return S_FAILED;
    end
    return (lane > tb_last_lane(failed)) ? S_UNUSED : S_CARRYING;
  endfunction

  // Lane repair: logical lanes take the good physical lanes in order, failed lanes carry zero and the unused
  // spares repeat logical lane 15
  function automatic logic [143:0] tb_repair_tx(input logic [127:0] logical, input logic [17:0] failed);
    logic [143:0] physical;
    int lane;
    physical = '0;
    lane = 0;
    for (int p = 0; p < 18; p++) begin
      if (!failed[p]) begin
        physical[8*p +: 8] = (lane < 16) ? logical[8*lane +: 8] : logical[127:120];
        lane++;
      end
    end
    return physical;
  endfunction

  function automatic logic [127:0] tb_repair_rx(input logic [143:0] physical, input logic [17:0] failed);
    logic [127:0] logical;
    int lane;
    logical = '0;
    lane = 0;
    for (int p = 0; p < 18; p++) begin
      if (!failed[p] && lane < 16) begin
        logical[8*lane +: 8] = physical[8*p +: 8];
        lane++;
      end
    end
    return logical;
  endfunction

  // A word fits a map when every failed lane is zero and every unused spare repeats logical lane 15
  function automatic logic tb_spares_fit(input logic [143:0] physical, input logic [17:0] failed);
    int last;
    logic fit;
    last = tb_last_lane(failed);
    fit = 1'b1;
    for (int p = 0; p < 18; p++) begin
      if (failed[p]) begin
        fit = fit && physical[8*p +: 8] == 8'h00;
      end else if (p > last) begin
        fit = fit && physical[8*p +: 8] == physical[8*last +: 8];
      end
    end
    return fit;
  endfunction

  // Four slices of one slot, slice 0 in the low bits
  function automatic logic [511:0] tb_encode(input logic [9:0] slot, input logic [1:0] kind, input logic [15:0] header,
                                             input logic [431:0] meta, input logic [7:0] flags, input logic [9:0] free);
    logic [511:0] slices;
    logic [111:0] payload;
    for (int k = 0; k < 4; k++) begin
      case (kind)
        K_SKIP: slices[128*k +: 128] = tb_skip_slice(slot[3:0]);
        K_MARKER: slices[128*k +: 128] = '1;
        K_ZERO: slices[128*k +: 128] = '0;
        default: begin
          payload = tb_payload(k, header, meta);
          if (k == 0 && header[15:13] == T_TRAIN) begin
            payload[33:16] = {free, flags};
          end
          slices[128*k +: 128] = tb_slice(slot[3:0], payload);
        end
      endcase
    end
    return slices;
  endfunction

  // Cyclic Gray code of twice the depth
  function automatic int tb_gray(input int depth, input int index);
    int width;
    int shifted;
    width = $clog2(2 * depth);
    shifted = (index + (1 << (width - 1)) - depth) % (1 << width);
    return shifted ^ (shifted >> 1);
  endfunction

  // Sequence distance modulo 1024
  function automatic int tb_seq_diff(input logic [9:0] later, input logic [9:0] earlier);
    return int'(10'(later - earlier));
  endfunction

  function automatic logic [431:0] tb_random_meta();
    logic [431:0] meta;
    for (int i = 0; i < 13; i++) begin
      meta[32*i +: 32] = $urandom;
    end
    meta[431:416] = 16'($urandom);
    return meta;
  endfunction

  function automatic string tb_type_name(input logic [2:0] kind);
    case (kind)
      T_SKIP: return "SKIP";
      T_IDLE: return "IDLE";
      T_DATA: return "DATA";
      T_CREDIT: return "CREDIT";
      T_NAK: return "NAK";
      T_REPLAY: return "REPLAY";
      T_TRAIN: return "TRAIN";
      default: return "BAD";
    endcase
  endfunction

endpackage
