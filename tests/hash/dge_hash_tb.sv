// Unit bench of dge_hash against typed-in CRC-32C and CRC-40/GSM results.
module dge_hash_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK
  logic clk = 1'b0;

  real period_ns = 0.941;
  longint period_ps = 941;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) * 0.001);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 0.001);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst = 1'b1;
  logic         pack_valid = 1'b0;
  logic [1:0]   pack_type = '0;
  logic [15:0]  pack_time = '0;
  logic [255:0] pack_record = '0;
  logic [255:0] pack_key = '0;

  logic         hash_valid;
  logic [1:0]   hash_type;
  logic [15:0]  hash_time;
  logic [9:0]   hash_index;
  logic [39:0]  hash_signature;
  logic [255:0] hash_record;

  dge_hash dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pack_valid     (pack_valid),
    .pack_type      (pack_type),
    .pack_time      (pack_time),
    .pack_record    (pack_record),
    .pack_key       (pack_key),
    .hash_valid     (hash_valid),
    .hash_type      (hash_type),
    .hash_time      (hash_time),
    .hash_index     (hash_index),
    .hash_signature (hash_signature),
    .hash_record    (hash_record)
  );

  // VECTORS
  typedef struct packed {
    logic [1:0]   kind;
    logic [255:0] key;
    logic [9:0]   index;
    logic [39:0]  signature;
  } vector_t;

  localparam int VECTORS = 6;

  // Vector 0 holds the check string "123456789" in key bytes 23 to 31, after a zero type byte and
  // 23 zero key bytes. The signature CRC starts from 0, so the leading zeros leave its register at 0
  // and the signature is the CRC-40/GSM check value.
  //
  // Vector 1 holds the check string in the same place, but the index CRC starts from 0xFFFFFFFF and
  // the type byte can't be 0xFF. Key bytes 19 to 22 (0x95, 0xCD, 0x25, 0x27) therefore bring its
  // register back to 0xFFFFFFFF before the string, so the whole CRC is the CRC-32C check value
  // 0xE3069283 and the index is its bits [9:0]. These bytes are the register after the first 20 zero
  // bytes XORed with the state that 32 zero bits step to 0xFFFFFFFF, found by stepping the reflected
  // register backwards. Both framed CRCs were confirmed by polynomial division over GF(2).
  //
  // The other CRC of vectors 0 and 1, and vectors 2 to 5 entirely, are reference model results.
  // Vector 2 is also the specification's check vector (index 818, bank 6, row 50).
  localparam vector_t VECTOR [VECTORS] = '{
    '{2'd0, 256'h39383736_35343332_31000000_00000000_00000000_00000000_00000000_00000000, 10'h1D9, 40'hD4_164F_C646},
    '{2'd0, 256'h39383736_35343332_312725CD_95000000_00000000_00000000_00000000_00000000, 10'h283, 40'hDE_8D06_77F1},
    '{2'd1, 256'h1F1E1D1C_1B1A1918_17161514_13121110_0F0E0D0C_0B0A0908_07060504_03020100, 10'h332, 40'h26_0A77_46AE},
    '{2'd3, 256'hFFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF, 10'h361, 40'hCF_763E_6113},
    '{2'd2, 256'h00000000_00000000_00000000_00000000_00000000_00000000_00000000_00000000, 10'h1A7, 40'h57_32DE_AE65},
    '{2'd2, 256'hA5C3E1F0_0F1E3C5A_96877869_B4D2F00D_01234567_89ABCDEF_FEDCBA98_76543210, 10'h0A8, 40'h1F_81B1_8EE3}
  };

  // The record beside each key is its complement, so a swap of record and key shows.
  function automatic logic [255:0] record_of(int number);
    return ~VECTOR[number].key;
  endfunction

  function automatic logic [15:0] time_of(int number);
    return 16'hA000 + 16'(number);
  endfunction

  // WATCHDOG
  initial begin
    #2000.0;
    $display("BENCH FAIL watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

  // RESULTS
  int error_count = 0;
  int received = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (!rst && hash_valid === 1'b1) begin
      if (received >= VECTORS) begin
        fail("hash_valid is high with no digest in the pipeline");
      end else begin
        if (hash_index !== VECTOR[received].index) begin
          fail($sformatf("vector %0d: hash_index %h, expected %h", received, hash_index, VECTOR[received].index));
        end
        if (hash_signature !== VECTOR[received].signature) begin
          fail($sformatf("vector %0d: hash_signature %h, expected %h", received, hash_signature, VECTOR[received].signature));
        end
        if (hash_type !== VECTOR[received].kind) begin
          fail($sformatf("vector %0d: hash_type %0d, expected %0d", received, hash_type, VECTOR[received].kind));
        end
        if (hash_time !== time_of(received)) begin
          fail($sformatf("vector %0d: hash_time %h, expected %h", received, hash_time, time_of(received)));
        end
        if (hash_record !== record_of(received)) begin
          fail($sformatf("vector %0d: hash_record differs from the record sent", received));
        end
      end
      received++;
    end
  end

  // TEST
  initial begin : main
    int waited;

    $display("BENCH test hash, %0d vectors, clk period %0.3f ns", VECTORS, period_ns);

    // reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (hash_valid !== 1'b0) fail("hash_valid is not 0 after reset");

    // digests back to back
    for (int n = 0; n < VECTORS; n++) begin
      pack_valid = 1'b1;
      pack_type = VECTOR[n].kind;
      pack_time = time_of(n);
      pack_record = record_of(n);
      pack_key = VECTOR[n].key;
      @(negedge clk);
    end
    pack_valid = 1'b0;
    pack_key = '0;

    // drain
    waited = 0;
    while (received < VECTORS && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (received != VECTORS) fail($sformatf("%0d results for %0d digests", received, VECTORS));

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
