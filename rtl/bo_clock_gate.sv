// Clock gate

module bo_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A gate in front of flops with an asynchronous reset has the reset in
  // its enable, so that it stays open while the reset is asserted. The
  // flops then also take their reset values in a simulation that starts in
  // reset, where no reset edge occurs.
  (* keep *)
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
