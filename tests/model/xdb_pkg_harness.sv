// Package function harness

module xdb_pkg_harness;
  import xdb_pkg::*;

  logic [131:0] vectors [0:1023];
  string path;
  int count;

  initial begin
    // Print the CRC of every slot and payload in the vector file
    if ($value$plusargs("vectors=%s", path) && $value$plusargs("count=%d", count)) begin
      $readmemh(path, vectors, 0, count - 1);
      for (int i = 0; i < count; i++) begin
        $display("crc %h %h %h", vectors[i][131:128], vectors[i][127:16], crc16_slice(vectors[i][131:128], vectors[i][127:16]));
      end
    end

    // Print the transmit map that a core reset loads
    $display("tx_select_default %h", TX_SELECT_DEFAULT);

    // Print the Gray code and its inverse for every pointer state
    for (int i = 0; i < 2 * EB_DEPTH; i++) begin
      $display("gray %0d %0d %h %0d", EB_DEPTH, i, eb_gray(EB_PW'(i)), eb_ungray(eb_gray(EB_PW'(i))));
    end
    $finish;
  end

endmodule
