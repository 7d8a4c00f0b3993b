// Transmit staging and history

module bo_txh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tx_valid,
  input  logic [15:0] tx_symbol,

  input  logic        start,
  input  logic        active,
  input  logic [4:0]  cycle,
  input  logic [5:0]  symbol,
  input  logic [5:0]  next_symbol,
  input  logic [4:0]  cycle_1,

  // history macro H0, band A
  output logic        h0_rd_en,
  output logic [7:0]  h0_rd_addr,
  input  logic [31:0] h0_rd_data,
  output logic        h0_wr_en,
  output logic [7:0]  h0_wr_addr,
  output logic [31:0] h0_wr_data,
  output logic [19:0] band_a_levels,

  // history macro H1, band B
  output logic        h1_rd_en,
  output logic [7:0]  h1_rd_addr,
  input  logic [31:0] h1_rd_data,
  output logic        h1_wr_en,
  output logic [7:0]  h1_wr_addr,
  output logic [31:0] h1_wr_data,
  output logic [19:0] band_b_levels
);

  logic        input_valid;
  logic [15:0] input_symbol;
  logic        staged_valid;
  logic [15:0] staged_symbol;
  logic [15:0] code;
  logic        code_valid;
  logic [5:0]  known;
  logic        staged_clk;

  // transmit input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      input_symbol <= 16'd0;
    end else begin
      input_valid  <= tx_valid;
      input_symbol <= tx_symbol;
    end
  end

  // stage the latest codes until their adc_valid
  bo_clock_gate u_cg_staged (
    .clk         (clk),
    .enable      (input_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      staged_symbol <= 16'd0;
    end else begin
      staged_valid  <= 1'b1;
      staged_symbol <= input_symbol;
    end
  end

  // codes that arrive with adc_valid bypass the stage
  assign code       = input_valid ? input_symbol : staged_symbol;
  assign code_valid = input_valid | staged_valid;

  // count the symbols with known codes, from the first one after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= 6'd0;
    end else if (start && code_valid && known != 6'd63) begin
      known <= known + 6'd1;
    end
  end

  bo_txh_band #(.FIRST_CODE(0)) u_band_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .code        (code),
    .active      (active),
    .cycle       (cycle),
    .symbol      (symbol),
    .next_symbol (next_symbol),
    .cycle_1     (cycle_1),
    .known       (known),
    .rd_en       (h0_rd_en),
    .rd_addr     (h0_rd_addr),
    .rd_data     (h0_rd_data),
    .wr_en       (h0_wr_en),
    .wr_addr     (h0_wr_addr),
    .wr_data     (h0_wr_data),
    .levels      (band_a_levels)
  );

  bo_txh_band #(.FIRST_CODE(2)) u_band_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .code        (code),
    .active      (active),
    .cycle       (cycle),
    .symbol      (symbol),
    .next_symbol (next_symbol),
    .cycle_1     (cycle_1),
    .known       (known),
    .rd_en       (h1_rd_en),
    .rd_addr     (h1_rd_addr),
    .rd_data     (h1_rd_data),
    .wr_en       (h1_wr_en),
    .wr_addr     (h1_wr_addr),
    .wr_data     (h1_wr_data),
    .levels      (band_b_levels)
  );

endmodule
