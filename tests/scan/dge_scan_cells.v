`timescale 1ns / 1ps

// Kit scan flops behind a 10 ps clock-to-output delay. The clock buffers have no delay, so
// a flop early in the tree would otherwise change its output before a later one samples it.

module SDFHx1_shift (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire kit_qn;

  SDFHx1_ASAP7_75t_R kit_flop (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = kit_qn;

endmodule

module SDFHx2_shift (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire kit_qn;

  SDFHx2_ASAP7_75t_R kit_flop (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = kit_qn;

endmodule

module SDFHx3_shift (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire kit_qn;

  SDFHx3_ASAP7_75t_R kit_flop (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = kit_qn;

endmodule

module SDFHx4_shift (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire kit_qn;

  SDFHx4_ASAP7_75t_R kit_flop (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = kit_qn;

endmodule
