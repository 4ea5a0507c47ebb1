module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // open while clk is low, holding from each rising edge of clk to the next falling edge
  DLLx1_ASAP7_75t_L u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
