// Multiply-accumulate lane with sign-error update

module bo_lane (
  input  logic               clk,
  input  logic               rst_n,

  // {update level, product level} from the band broadcast
  input  logic [9:0]         level_bus,

  // read data stage
  input  logic [15:0]        rd_data,
  input  logic               zero,
  input  logic               first,
  input  logic [1:0]         sign,
  input  logic [3:0]         step,
  input  logic [3:0]         dither,
  input  logic               dither_zero,
  input  logic               dither_full,

  // The lane's total is sum + 2^13 sum_carry, because the carry out of the
  // low 13 bits of the last addition is still open.
  output logic [15:0]        wr_data,
  output logic signed [24:0] sum,
  output logic               sum_carry
);

  logic [3:0]         product_mask;
  logic               product_nonzero;
  logic signed [4:0]  update_level;
  logic signed [15:0] coefficient;
  logic [3:0][24:0]   row;
  logic [1:0][24:0]   reduce_1;
  logic [1:0][24:0]   reduce_2;
  logic [1:0][24:0]   product_terms;
  logic [13:0]        product_low_next;
  logic signed [4:0]  error_term;
  logic signed [5:0]  nudged;
  logic signed [4:0]  shifted;
  logic [12:0]        product_low;
  logic               product_carry;
  logic [11:0]        product_high_word;
  logic [11:0]        product_high_carry;
  logic               product_first;
  logic [13:0]        low_next;
  logic [11:0]        high_next;
  logic signed [15:0] held;
  logic signed [4:0]  delta;
  logic signed [16:0] updated;

  // lane-end register of the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_mask    <= 4'd0;
      product_nonzero <= 1'b0;
      update_level    <= 5'sd0;
    end else begin
      product_mask    <= {level_bus[4], ~level_bus[3:1]};
      product_nonzero <= level_bus[0];
      update_level    <= level_bus[9:5];
    end
  end

  // Replace the coefficient by zero in window 0. The product register applies
  // the zero after the multiplier, which keeps the broadcast zero off its path.
  assign coefficient = zero ? 16'sd0 : rd_data;

  // one carry-save step: three words in, their sum as a sum word and a carry word
  function automatic logic [1:0][24:0] compress(input logic [24:0] a, input logic [24:0] b,
                                                input logic [24:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]), 1'b0};
  endfunction

  // Multiply by a level 2c - 15, the sum of 2^i (2 c[i] - 1) over the four
  // bits of the code c, as four rows that hold the coefficient or its
  // complement. The complements leave out 15 - c, which is added as ~c. The
  // broadcast register keeps ~c and whether the level is odd, because a
  // level is odd, or zero for an unknown symbol.
  for (genvar i = 0; i < 4; i++) begin : g_row
    assign row[i] = 25'($signed(rd_data ^ {16{product_mask[i]}})) << i;
  end

  // Reduce the rows to two words and add their low 13 bits. The product
  // register keeps the high bits as two words, exact modulo 2^25, for the
  // accumulator to add, which leaves short carry chains in both stages.
  assign reduce_1         = compress(row[0], row[1], row[2]);
  assign reduce_2         = compress(row[3], {21'd0, product_mask}, reduce_1[0]);
  assign product_terms    = compress(reduce_2[0], reduce_2[1], reduce_1[1]);
  assign product_low_next = {1'b0, product_terms[0][12:0]} + {1'b0, product_terms[1][12:0]};

  // step term (g u + d mod 2^s) >>> s, which lies in -15 to 15
  always_comb begin
    case (sign)
      2'b01:   error_term = update_level;
      2'b11:   error_term = -update_level;
      default: error_term = 5'sd0;
    endcase
  end

  // Add g u to the low four dither bits only. For a step above 4 the sum
  // then carries into or borrows from dither bits 14:4, which moves the
  // result away from zero only where those bits are all zeros or all ones
  // of the mask, as the lane control reports.
  assign nudged = 6'(error_term) + $signed({2'b00, dither});

  always_comb begin
    if (step <= 4'd4) begin
      shifted = 5'(nudged >>> step);
    end else if (nudged[5:4] == 2'b11 && dither_zero) begin
      shifted = -5'sd1;
    end else if (nudged[5:4] == 2'b01 && dither_full) begin
      shifted = 5'sd1;
    end else begin
      shifted = 5'sd0;
    end
  end

  // product register, with the coefficient and its step term held for the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low        <= 13'd0;
      product_carry      <= 1'b0;
      product_high_word  <= 12'd0;
      product_high_carry <= 12'd0;
      product_first      <= 1'b0;
      held               <= 16'sd0;
      delta              <= 5'sd0;
    end else begin
      product_first <= first;
      if (zero || !product_nonzero) begin
        product_low        <= 13'd0;
        product_carry      <= 1'b0;
        product_high_word  <= 12'd0;
        product_high_carry <= 12'd0;
      end else begin
        product_low        <= product_low_next[12:0];
        product_carry      <= product_low_next[13];
        product_high_word  <= product_terms[0][24:13];
        product_high_carry <= product_terms[1][24:13];
      end
      held  <= coefficient;
      delta <= shifted;
    end
  end

  // Accumulate the low 13 bits and the high 12 bits apart, and add the carry
  // out of the low bits into the high bits a cycle later. A lane sum stays
  // below 2^24 - 2^13 in size, so the word without its last carry never
  // wraps. The first product of a window drops the carry of the last one,
  // which the combiner has taken.
  assign low_next  = {1'b0, product_first ? 13'd0 : sum[12:0]} + {1'b0, product_low};
  assign high_next = (product_first ? 12'd0 : sum[24:13]) + product_high_word + product_high_carry
                   + {11'd0, product_carry} + {11'd0, !product_first && sum_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum       <= 25'sd0;
      sum_carry <= 1'b0;
    end else begin
      sum       <= $signed({high_next, low_next[12:0]});
      sum_carry <= low_next[13];
    end
  end

  // Update and clamp to 16 bits in the accumulate stage. The write-back
  // follows one cycle later, well before the next read of the address.
  assign updated = 17'(held) - 17'(delta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= 16'd0;
    end else if (updated[16] != updated[15]) begin
      wr_data <= updated[16] ? 16'h8000 : 16'h7fff;
    end else begin
      wr_data <= updated[15:0];
    end
  end

endmodule
