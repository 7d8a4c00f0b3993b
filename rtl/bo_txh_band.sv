// Transmit history for one band

module bo_txh_band #(
  parameter int FIRST_CODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] code,
  input  logic        active,
  input  logic [4:0]  cycle,
  input  logic [5:0]  symbol,
  input  logic [5:0]  next_symbol,
  input  logic [4:0]  cycle_1,
  input  logic [5:0]  known,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  // codes 6 and 7 are kept for the word layout but never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,

  // codes FIRST_CODE to FIRST_CODE + 3 of the word, as levels
  output logic [19:0] levels
);

  logic [3:0][31:0] word;
  logic [4:0]       ahead;
  logic [1:0]       stream;
  logic [2:0]       row;
  logic [15:0]      selected;
  logic [19:0]      levels_next;
  logic             word_clk;
  logic             write_window;
  logic             write_clk;

  // shift the new codes into the words of the newest symbol
  bo_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        word[t] <= {code[4*t +: 4], word[t][31:4]};
      end
    end
  end

  // Issue each read one cycle ahead of its window cycle. Between windows the
  // register holds the first read of the next window, so that read is already
  // under way when the window starts.
  assign ahead = cycle + 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_addr <= 8'd0;
    end else if (active && cycle < 5'd30) begin
      rd_en   <= (ahead[2:0] != 3'd0);
      rd_addr <= {ahead[4:3], symbol - {1'b0, ahead[2:0], 2'b00}};
    end else begin
      rd_en   <= 1'b1;
      rd_addr <= {2'b00, next_symbol - 6'd4};
    end
  end

  // write the four new words in window cycles 2 to 5
  assign stream = cycle[1:0] - 2'd1;

  // Mark window cycles 1 to 4 from cycles 0 to 3, which they always follow,
  // so that the write gate takes a register as its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_window <= 1'b0;
      wr_en        <= 1'b0;
    end else begin
      write_window <= active && cycle <= 5'd3;
      wr_en        <= write_window;
    end
  end

  // address and data move only with a write
  bo_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_window | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= 8'd0;
      wr_data <= 32'd0;
    end else begin
      wr_addr <= {stream, symbol};
      wr_data <= word[stream];
    end
  end

  // take the newest word from the flops and older ones from the macro
  assign row      = cycle_1[2:0];
  assign selected = (row == 3'd0) ? word[cycle_1[4:3]][31 - 4*FIRST_CODE -: 16]
                                   : rd_data[31 - 4*FIRST_CODE -: 16];

  // convert to levels, with level 0 for codes older than the first known one
  for (genvar e = 0; e < 4; e++) begin : g_level
    logic [3:0] c;
    logic [5:0] age;
    assign c   = selected[15 - 4*e -: 4];
    assign age = {1'b0, row, 2'b00} + 6'(FIRST_CODE + e);
    assign levels_next[5*e +: 5] = (age < known) ? {~c[3], c[2:0], 1'b1} : 5'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      levels <= 20'd0;
    end else begin
      levels <= levels_next;
    end
  end

endmodule
