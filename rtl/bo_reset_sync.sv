// Reset synchronizer

module bo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the reset comes straight from its pin, so that scan shift
  // through the two stages never resets the logic behind them. The bypass is
  // a placed mux cell, so synthesis cannot rebuild it from gates that could
  // glitch on a reset net.
  (* keep *)
  sg13g2_mux2_1 u_mux (
    .A0 (stage[1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
