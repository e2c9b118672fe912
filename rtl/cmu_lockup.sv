module cmu_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the next chain samples on the following edge
  DLLx1_ASAP7_75t_L u_latch (
    .CLK(clk),
    .D(d),
    .Q(q)
  );

endmodule
