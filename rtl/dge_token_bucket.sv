// Token bucket counted in bytes with 16 fraction bits.
module dge_token_bucket (
  input  logic        clk,
  input  logic        rst,

  input  logic [19:0] rate,       // bytes per cycle x 65536
  input  logic [7:0]  depth,      // bytes
  input  logic        take,       // one record, 32 bytes
  output logic        enough      // level holds at least 32 bytes
);

  logic [23:0] level;
  logic [19:0] rate_held;
  logic [7:0]  depth_held;
  logic [24:0] limit;
  logic [24:0] limit_held;
  logic [25:0] headroom;
  logic [25:0] kept_room;         // level above which a refill is capped
  logic [25:0] taken_room;        // the same after a take
  logic [24:0] kept;
  logic [24:0] taken;
  logic [23:0] kept_capped;
  logic [23:0] taken_capped;

  // CAP THRESHOLDS
  // The cap is compared against the level alone, with limit - rate taken from registers, so
  // that the compare runs beside the refill adder instead of after it. Rate and depth are
  // registered beside the thresholds, and the refill and the capped value use those copies,
  // so that compare and values always come from the same write.
  assign limit      = {1'b0, depth, 16'd0};
  assign headroom   = {1'b0, limit} - {6'd0, rate};
  assign limit_held = {1'b0, depth_held, 16'd0};

  always_ff @(posedge clk) begin
    rate_held  <= rate;
    depth_held <= depth;
    kept_room  <= headroom;
    taken_room <= headroom + 26'd2097152;
  end

  // REFILL
  assign kept  = {1'b0, level} + {5'd0, rate_held};
  assign taken = {1'b0, level[23:21] - 3'd1, level[20:0]} + {5'd0, rate_held};

  assign kept_capped  = ($signed(kept_room) < $signed({2'b00, level})) ? limit_held[23:0] : kept[23:0];
  assign taken_capped = ($signed(taken_room) < $signed({2'b00, level})) ? limit_held[23:0] : taken[23:0];

  // LEVEL
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else if (take) begin
      level <= taken_capped;
    end else begin
      level <= kept_capped;
    end
  end

  assign enough = |level[23:21];

endmodule
