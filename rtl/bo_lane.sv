// Multiply-accumulate lane with sign-error update

module bo_lane (
  input  logic               clk,
  input  logic               rst_n,

  // {update level, product level} from the band broadcast
  input  logic [9:0]         level_bus,

  // read data stage
  input  logic [15:0]        rd_data,
  input  logic               zero,
  input  logic [1:0]         sign,
  input  logic [3:0]         step,
  input  logic [14:0]        dither,

  // accumulate stage
  input  logic               first,

  output logic [15:0]        wr_data,
  output logic signed [24:0] sum
);

  logic signed [4:0]  product_level;
  logic signed [4:0]  update_level;
  logic signed [15:0] coefficient;
  logic signed [4:0]  error_term;
  logic signed [16:0] dithered;
  logic signed [4:0]  shifted;
  logic signed [19:0] product;
  logic signed [16:0] updated;

  // lane-end register of the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_level <= 5'sd0;
      update_level  <= 5'sd0;
    end else begin
      product_level <= level_bus[4:0];
      update_level  <= level_bus[9:5];
    end
  end

  // replace the coefficient by zero in window 0
  assign coefficient = zero ? 16'sd0 : rd_data;

  // step term (g u + d mod 2^s) >>> s, which lies in -15 to 15
  always_comb begin
    case (sign)
      2'b01:   error_term = update_level;
      2'b11:   error_term = -update_level;
      default: error_term = 5'sd0;
    endcase
  end

  assign dithered = 17'(error_term) + $signed({2'b00, dither});
  assign shifted  = 5'(dithered >>> step);

  // product register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 20'sd0;
    end else begin
      product <= coefficient * product_level;
    end
  end

  // accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 25'sd0;
    end else if (first) begin
      sum <= 25'(product);
    end else begin
      sum <= sum + 25'(product);
    end
  end

  // update and clamp to 16 bits, written back from the accumulate stage
  assign updated = 17'(coefficient) - 17'(shifted);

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
