// Two-port SRAM wrapper

module bo_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_check,
  // the march patterns repeat every two bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bist_expect,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        check;
  logic [1:0]  expect_pair;
  logic        read_clk;

  // Port A only reads and port B only writes, in both modes. Port B's read
  // data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd_en),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_rd_en),
    .A_BIST_ADDR (bist_rd_addr),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'hffff_ffff),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_wr_en),
    .B_BIST_WEN  (bist_wr_en),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_wr_addr),
    .B_BIST_DIN  (bist_wr_data),
    .B_BIST_BM   (32'hffff_ffff)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register the read data in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en | bist_rd_en;
    end
  end

  bo_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'h0;
    end else begin
      rd_data <= macro_dout;
    end
  end

  // Register the check and the expected pattern beside the read register, a
  // cycle ahead of the compare, so that the engine drives two bits to each
  // wrapper and not a word across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= 1'b0;
      expect_pair <= 2'b00;
    end else begin
      check       <= bist_check;
      expect_pair <= bist_expect[1:0];
    end
  end

  // compare against the expected word, sticky until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && rd_data != {16{expect_pair}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
