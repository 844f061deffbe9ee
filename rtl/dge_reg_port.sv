// Register port pins and their four-phase handshake on cfg_clk.
module dge_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_core,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic        ack_core,
  input  logic [31:0] read_hold
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] ACKED = 2'd2;
  localparam logic [1:0] GUARD = 2'd3;

  logic [1:0] state;
  logic [1:0] guard_count;
  logic       request_seen;
  logic       request_dropped;    // reg_req fell before its acknowledge
  logic       ack_synced;
  logic       command_load;
  logic       acknowledge;
  logic       read_data_load;
  logic       command_clk;
  logic       read_data_clk;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    request_seen <= reg_req;
  end

  dge_sync ack_sync (
    .clk (clk),
    .d   (ack_core),
    .q   (ack_synced)
  );

  // HANDSHAKE
  // After an acknowledge the port waits in GUARD until the core has dropped its
  // own, so that a late acknowledge is never taken for the next request. A cfg
  // reset enters GUARD for the same reason. An access starts, and is
  // acknowledged, only while reg_req is high both at the pin and in its register.
  // A request that falls before its acknowledge is closed through GUARD with no
  // acknowledge, since the user may already have raised the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= GUARD;
      guard_count     <= 2'd0;
      req_core        <= 1'b0;
      reg_ack         <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          request_dropped <= 1'b0;
          if (command_load) begin
            req_core <= 1'b1;
            state    <= WAIT;
          end
        end
        WAIT: begin
          if (!reg_req) begin
            request_dropped <= 1'b1;
          end
          if (ack_synced) begin
            req_core <= 1'b0;
            if (acknowledge) begin
              reg_ack <= 1'b1;
              state   <= ACKED;
            end else begin
              guard_count <= 2'd0;
              state       <= GUARD;
            end
          end
        end
        ACKED: begin
          if (!request_seen) begin
            reg_ack     <= 1'b0;
            guard_count <= 2'd0;
            state       <= GUARD;
          end
        end
        GUARD: begin
          if (guard_count != 2'd3) begin
            guard_count <= guard_count + 2'd1;
          end else if (!ack_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND
  // The user holds the command pins stable while reg_req is high, so they are
  // taken straight from the pins one cycle after the request is registered.
  assign command_load = (state == IDLE) & request_seen & reg_req;

  dge_clock_gate command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write   <= reg_write;
    command_address <= reg_addr;
    command_data    <= reg_wdata;
  end

  // READ DATA
  assign acknowledge    = (state == WAIT) & ack_synced & reg_req & request_seen & ~request_dropped;
  assign read_data_load = acknowledge;

  dge_clock_gate read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    reg_rdata <= read_hold;
  end

endmodule
