`timescale 1ns / 1ps

module dge_xcheck_tb;

  // PINS
  logic clk_core = 1'b0;
  logic dma_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [3:0]        stage_valid = '0;
  logic [3:0][1:0]   stage_type = '0;
  logic [3:0][255:0] stage_field = '0;
  logic [3:0]        stage_ready;
  logic [15:0]       time_base = '0;

  logic        dma_tx_valid;
  logic [1:0]  dma_tx_type;
  logic        dma_tx_last;
  logic [63:0] dma_tx_data;
  logic        dma_tx_ready = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic       scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  dge dut (
    .clk_core     (clk_core),
    .dma_clk      (dma_clk),
    .cfg_clk      (cfg_clk),
    .rst_core_n   (rst_core_n),
    .rst_dma_n    (rst_dma_n),
    .rst_cfg_n    (rst_cfg_n),
    .stage0_valid (stage_valid[0]),
    .stage0_type  (stage_type[0]),
    .stage0_field (stage_field[0]),
    .stage0_ready (stage_ready[0]),
    .stage1_valid (stage_valid[1]),
    .stage1_type  (stage_type[1]),
    .stage1_field (stage_field[1]),
    .stage1_ready (stage_ready[1]),
    .stage2_valid (stage_valid[2]),
    .stage2_type  (stage_type[2]),
    .stage2_field (stage_field[2]),
    .stage2_ready (stage_ready[2]),
    .stage3_valid (stage_valid[3]),
    .stage3_type  (stage_type[3]),
    .stage3_field (stage_field[3]),
    .stage3_ready (stage_ready[3]),
    .time_base    (time_base),
    .dma_tx_valid (dma_tx_valid),
    .dma_tx_type  (dma_tx_type),
    .dma_tx_last  (dma_tx_last),
    .dma_tx_data  (dma_tx_data),
    .dma_tx_ready (dma_tx_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // 941 ps is split 470/471 to stay on the 1 ps grid.
  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  always begin
    #0.625 dma_clk = 1'b1;
    #0.625 dma_clk = 1'b0;
  end

  always begin
    #2.5 cfg_clk = 1'b1;
    #2.5 cfg_clk = 1'b0;
  end

  // CHECKS
  // A domain is checked from the third rising edge of its clock after power-up, when the
  // synchronized reset has reached its flops, to the end of the run.
  int core_edges = 0;
  int dma_edges = 0;
  int cfg_edges = 0;
  int failures = 0;
  string   unknown_name [9];
  int      unknown_count [9];
  realtime unknown_last [9];

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge dma_clk) dma_edges <= dma_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  function automatic void check_known(input int index, input string name, input logic [15:0] value,
                                      input int width);
    logic [15:0] mask;
    mask = (16'h1 << width) - 16'h1;
    if (^(value & mask) === 1'bx) begin
      failures++;
      unknown_name[index] = name;
      unknown_count[index]++;
      unknown_last[index] = $realtime;
      if (unknown_count[index] == 1) begin
        $write("XCHECK: %s is ", name);
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
          $write("%b", value[bit_index]);
        end
        $display(" at %0.3f ns", $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_edges >= 3) begin
      check_known(0, "stage0_ready", 16'(stage_ready[0]), 1);
      check_known(1, "stage1_ready", 16'(stage_ready[1]), 1);
      check_known(2, "stage2_ready", 16'(stage_ready[2]), 1);
      check_known(3, "stage3_ready", 16'(stage_ready[3]), 1);
      check_known(4, "scan_out", 16'(scan_out), 10);
    end
  end

  always @(negedge dma_clk) begin
    if (dma_edges >= 3) begin
      check_known(5, "dma_tx_valid", 16'(dma_tx_valid), 1);
      check_known(6, "dma_tx_last", 16'(dma_tx_last), 1);
      check_known(7, "dma_tx_type", 16'(dma_tx_type), 2);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3) begin
      check_known(8, "reg_ack", 16'(reg_ack), 1);
    end
  end

  // STAGE TRAFFIC
  // Each link offers a digest in three cycles of four and holds it until it is taken.
  // Type 1 and type 3 stay disabled, so they are dropped at the packer.
  logic traffic = 1'b0;
  int   accepted = 0;

  always @(posedge clk_core) begin
    time_base <= time_base + 16'd1;
    for (int s = 0; s < 4; s++) begin
      if (stage_valid[s] === 1'b1 && stage_ready[s] === 1'b1) begin
        accepted++;
      end
      if (stage_valid[s] !== 1'b1 || stage_ready[s] === 1'b1) begin
        stage_valid[s] <= traffic && ($urandom % 4 != 0);
        stage_type[s]  <= 2'($urandom);
        stage_field[s] <= {8{$urandom}};
      end
    end
  end

  // DMA LINK
  int words = 0;

  always @(posedge dma_clk) begin
    if (dma_tx_valid === 1'b1 && dma_tx_ready === 1'b1) begin
      words++;
    end
    dma_tx_ready <= ($urandom % 4 != 0);
  end

  // REGISTER PORT
  int acknowledged = 0;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack === 1'b1) begin
      acknowledged++;
    end else begin
      failures++;
      $display("XCHECK: no reg_ack for address 0x%h at %0.3f ns", address, $realtime);
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
  endtask

  // Type 0 passes every digest, type 2 drops repeats within 100 ticks, and both keys
  // are the record's first byte.
  task automatic configure();
    register_access(1'b1, 8'h06, 32'hffff_ffff);
    register_access(1'b1, 8'h07, 32'd0);
    register_access(1'b1, 8'h07, 32'd2);
    register_access(1'b1, 8'h10, 32'd1);
    register_access(1'b1, 8'h12, 32'h8_0000);
    register_access(1'b1, 8'h30, 32'd1);
    register_access(1'b1, 8'h31, 32'd100);
    register_access(1'b1, 8'h32, 32'h4_0000);
    register_access(1'b0, 8'h00, 32'd0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The integration rule asks for at least 16 cfg_clk cycles of reset. Pins change
  // away from every clock edge.
  task automatic hold_reset();
    repeat (20) @(posedge cfg_clk);
    #0.3;
  endtask

  // SEQUENCE
  initial begin
    hold_reset();
    rst_core_n = 1'b1;
    #0.8 rst_dma_n = 1'b1;
    #1.6 rst_cfg_n = 1'b1;
    $display("XCHECK: resets released at %0.3f ns", $realtime);
    core_cycles(300);

    configure();
    traffic = 1'b1;
    core_cycles(600);

    // Each reset alone, in traffic
    rst_dma_n = 1'b0;
    hold_reset();
    rst_dma_n = 1'b1;
    core_cycles(200);

    rst_core_n = 1'b0;
    hold_reset();
    rst_core_n = 1'b1;
    configure();
    core_cycles(200);

    rst_cfg_n = 1'b0;
    hold_reset();
    rst_cfg_n = 1'b1;
    register_access(1'b0, 8'h80, 32'd0);
    core_cycles(200);

    traffic = 1'b0;
    core_cycles(300);

    $display("XCHECK: %0d digests accepted, %0d DMA words, %0d register accesses", accepted, words,
             acknowledged);
    if (accepted == 0 || words == 0) begin
      failures++;
      $display("XCHECK: no traffic reached the DMA link");
    end
    for (int index = 0; index < 9; index++) begin
      if (unknown_count[index] != 0) begin
        $display("XCHECK: %s unknown in %0d samples, the last at %0.3f ns", unknown_name[index],
                 unknown_count[index], unknown_last[index]);
      end
    end
    $display("XCHECK: %0d failures", failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK: watchdog at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
