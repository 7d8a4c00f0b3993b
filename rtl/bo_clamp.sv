// Domain clamp

module bo_clamp #(
  parameter int W = 1
) (
  input  logic [W-1:0] d,
  input  logic         open,
  output logic [W-1:0] q
);

  // The AND gates sit on VDD and hold q at zero while VDD_EQ is off, so
  // synthesis must keep them as placed cells.
  for (genvar i = 0; i < W; i++) begin : bit_
    (* keep *)
    sg13g2_and2_1 u_and (
      .A (d[i]),
      .B (open),
      .X (q[i])
    );
  end

endmodule

// Inverting domain clamp: q_n is high while open is low, and the
// complement of d while it is high

module bo_clamp_n (
  input  logic d,
  input  logic open,
  output logic q_n
);

  // A NAND gate on VDD holds q_n at one while VDD_EQ is off, so synthesis
  // must keep it as a placed cell.
  (* keep *)
  sg13g2_nand2_2 u_nand (
    .A (d),
    .B (open),
    .Y (q_n)
  );

endmodule
