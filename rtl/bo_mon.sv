// Error monitor of one pair

module bo_mon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // symbol from the combiner: exact sum, target level and valid
  // The error is taken in steps of 2^7, so the low bits of y are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0] y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  target,
  input  logic        valid,

  // period of the symbol at the slicer, from the hub
  input  logic        first,
  input  logic        last,
  input  logic [2:0]  length,

  output logic [15:0] mse,
  output logic        result_load
);

  logic        near;
  logic [6:0]  distance;
  logic [11:0] error;
  logic [10:0] folded;
  logic        saturated;
  logic [7:0]  magnitude_next;

  logic        first_copy;
  logic        last_copy;
  logic [2:0]  length_copy;
  logic [7:0]  magnitude;
  logic        magnitude_valid;
  logic [15:0] square;
  logic        square_valid;
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [14:0] sum_high;
  logic        sum_end;
  logic [30:0] sum;
  logic        square_clk;
  logic        sum_clk;
  logic        mse_clk;

  // Form q = floor(y / 2^7) - 32 T. q is in range only if floor(y / 4096)
  // lies within eight levels of T, so the subtraction takes its low six
  // bits and y outside -32 to 31 levels saturates at once, which keeps the
  // carry chain short behind the combiner's output mux.
  assign near     = y[28:17] == {12{y[28]}};
  assign distance = {y[17], y[17:12]} - {{2{target[4]}}, target};
  assign error    = {distance, y[11:7]};

  // clamp |q| to 255
  assign folded         = error[10:0] ^ {11{error[11]}};
  assign saturated      = !near | |folded[10:8] | (error[11] & &folded[7:0]);
  assign magnitude_next = saturated ? 8'hff : folded[7:0] + {7'd0, error[11]};

  // y and the target hold for a window after the valid. Both registers
  // load in the cycle of the valid and in the next, and the second load
  // gives the square of the symbol. square_valid marks it, so neither
  // register needs a reset.
  bo_clock_gate u_cg_square (
    .clk         (clk),
    .enable      (valid | magnitude_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    magnitude <= magnitude_next;
    square    <= magnitude * magnitude;
  end

  // Copy the period of the symbol beside the monitor. The hub holds it for
  // a window, so the copy is a cycle late but still steady when it is read,
  // and the long wire from the hub ends at a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_copy  <= 1'b0;
      last_copy   <= 1'b0;
      length_copy <= 3'd0;
    end else begin
      first_copy  <= first;
      last_copy   <= last;
      length_copy <= length;
    end
  end

  // pass the symbol's strobe along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      square_valid    <= 1'b0;
      sum_end         <= 1'b0;
      result_load     <= 1'b0;
    end else begin
      magnitude_valid <= valid;
      square_valid    <= magnitude_valid;
      sum_end         <= square_valid & last_copy;
      result_load     <= sum_end;
    end
  end

  // Accumulate with the carry out of the low half added into the high half a
  // cycle later. Squares come at least 32 cycles apart, so no carry is left
  // over when the next one is added.
  bo_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (square_valid | sum_carry | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low   <= 16'd0;
      sum_carry <= 1'b0;
      sum_high  <= 15'd0;
    end else if (square_valid) begin
      {sum_carry, sum_low} <= {1'b0, first_copy ? 16'd0 : sum_low} + {1'b0, square};
      sum_high             <= first_copy ? 15'd0 : sum_high;
    end else begin
      sum_carry <= 1'b0;
      sum_high  <= sum_high + {14'd0, sum_carry};
    end
  end

  assign sum = {sum_high, sum_low};

  // divide by the period of 2^(8 + length) symbols
  bo_clock_gate u_cg_mse (
    .clk         (clk),
    .enable      (result_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mse_clk)
  );

  always_ff @(posedge mse_clk or negedge rst_n) begin
    if (!rst_n) begin
      mse <= 16'd0;
    end else begin
      mse <= 16'(sum >> (5'd8 + {2'd0, length_copy}));
    end
  end

endmodule
