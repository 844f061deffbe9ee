`timescale 1ns / 1ps

module dge_scan_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 8192;
  localparam int PATTERN_TAIL = 64;  // bits checked beyond the first full pass

  // PINS
  logic clk_core = 1'b0;
  logic dma_clk = 1'b0;
  logic cfg_clk = 1'b0;

  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  wire        stage0_ready;
  wire        stage1_ready;
  wire        stage2_ready;
  wire        stage3_ready;
  wire        dma_tx_valid;
  wire [1:0]  dma_tx_type;
  wire        dma_tx_last;
  wire [63:0] dma_tx_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  dge dut (
    .clk_core     (clk_core),
    .dma_clk      (dma_clk),
    .cfg_clk      (cfg_clk),
    .rst_core_n   (1'b1),
    .rst_dma_n    (1'b1),
    .rst_cfg_n    (1'b1),
    .stage0_valid (1'b0),
    .stage0_type  (2'b0),
    .stage0_field (256'b0),
    .stage0_ready (stage0_ready),
    .stage1_valid (1'b0),
    .stage1_type  (2'b0),
    .stage1_field (256'b0),
    .stage1_ready (stage1_ready),
    .stage2_valid (1'b0),
    .stage2_type  (2'b0),
    .stage2_field (256'b0),
    .stage2_ready (stage2_ready),
    .stage3_valid (1'b0),
    .stage3_type  (2'b0),
    .stage3_field (256'b0),
    .stage3_ready (stage3_ready),
    .time_base    (16'b0),
    .dma_tx_valid (dma_tx_valid),
    .dma_tx_type  (dma_tx_type),
    .dma_tx_last  (dma_tx_last),
    .dma_tx_data  (dma_tx_data),
    .dma_tx_ready (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The three periods differ, so a flop on the wrong clock loses or repeats bits.
  always #5.0 clk_core = ~clk_core;
  always #6.5 dma_clk = ~dma_clk;
  always #8.5 cfg_clk = ~cfg_clk;

  // CHAIN SETTINGS
  // Lengths come from the chain file, inversions from the traced netlist (one per flop,
  // plus any inverter on the path).
  int length [CHAINS];
  int invert [CHAINS];
  int total [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int edges [CHAINS];
  bit done [CHAINS];
  int failures = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value;
      end
      if (length[chain] == 0 || invert[chain] < 0) begin
        $display("SCAN: no length or inversion given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      total[chain] = length[chain] + PATTERN_TAIL;
      if (length[chain] < 1 || total[chain] >= MAX_CYCLES) begin
        $display("SCAN: chain %0d length %0d is outside the bench's range", chain, length[chain]);
        $display("SCAN FAIL");
        $finish;
      end
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
      scan_in[chain] = pattern[chain][1];
    end
  end

  // SHIFT
  // Between edges n and n + 1, scan_in carries bit n + 1 of the pattern and scan_out shows
  // the chain's last flop after n edges, which is bit n - length + 1 of the pattern.
  task automatic shift(input int chain);
    if (!done[chain]) begin
      observed[chain][edges[chain]] = scan_out[chain];
      if (edges[chain] == total[chain]) begin
        done[chain] = 1'b1;
      end else begin
        scan_in[chain] = pattern[chain][edges[chain] + 1];
      end
    end
  endtask

  always @(posedge clk_core) begin
    for (int chain = 0; chain < 8; chain++) begin
      edges[chain]++;
    end
  end

  always @(negedge clk_core) begin
    for (int chain = 0; chain < 8; chain++) begin
      shift(chain);
    end
  end

  always @(posedge dma_clk) edges[8]++;
  always @(negedge dma_clk) shift(8);
  always @(posedge cfg_clk) edges[9]++;
  always @(negedge cfg_clk) shift(9);

  // CHECK
  // A mismatch is followed by a search for the delay and polarity at which the pattern
  // does come out, to name the fault.
  function automatic int mismatches(input int chain, input int delay, input int polarity);
    int count;
    count = 0;
    for (int cycle = delay; cycle <= total[chain]; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ 1'(polarity))) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge(input int chain);
    int errors;
    int found;
    int found_polarity;
    errors = mismatches(chain, length[chain], invert[chain]);
    if (errors == 0) begin
      $display("SCAN: chain %0d: %0d flops, pattern out after exactly %0d cycles%0s", chain,
               length[chain], length[chain], invert[chain] ? ", inverted" : "");
    end else begin
      failures++;
      found = 0;
      for (int delay = 1; delay + PATTERN_TAIL / 2 <= total[chain] && found == 0; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (found == 0 && mismatches(chain, delay, polarity) == 0) begin
            found = delay;
            found_polarity = polarity;
          end
        end
      end
      if (found != 0) begin
        $display("SCAN: chain %0d: %0d of %0d bits wrong, the pattern comes out after %0d cycles (%0s), not %0d",
                 chain, errors, total[chain] - length[chain] + 1, found,
                 found_polarity ? "inverted" : "not inverted", length[chain]);
      end else begin
        $display("SCAN: chain %0d: %0d of %0d bits wrong, and the pattern never comes out whole", chain,
                 errors, total[chain] - length[chain] + 1);
      end
    end
  endtask

  function automatic bit all_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    #1;
    while (!all_done()) begin
      @(posedge cfg_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
