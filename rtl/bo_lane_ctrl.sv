// Lane control for one band of a pair column

module bo_lane_ctrl #(
  parameter int CHANNELS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // address bus from the hub
  input  logic                       active,
  input  logic [4:0]                 cycle,

  // lane bus from the hub, one channel per macro of the band
  input  logic                       bus_active,
  input  logic [4:0]                 bus_cycle,
  input  logic                       bus_zero,
  input  logic                       bus_parity,
  input  logic [14:0]                bus_dither,
  input  logic [CHANNELS-1:0]        bus_update,
  input  logic [CHANNELS-1:0][3:0]   bus_step,

  // error signs of the pair by window parity, from the combiner
  input  logic [1:0][1:0]            error_sign,

  // readback selection and the write data of the band's macros
  input  logic [CHANNELS-1:0]        key_enable,
  input  logic [CHANNELS-1:0][4:0]   key_addr,
  input  logic [CHANNELS-1:0]        key_half,
  input  logic [CHANNELS-1:0][31:0]  snoop_data,
  output logic [15:0]                snoop,

  // macro ports, shared by the channels
  output logic                       rd_en,
  output logic [7:0]                 rd_addr,
  output logic                       wr_en,
  output logic [7:0]                 wr_addr,

  // lane controls: read data stage
  output logic                       zero,
  output logic                       first,
  output logic [CHANNELS-1:0][1:0]   sign,
  output logic [CHANNELS-1:0][3:0]   step,
  output logic [CHANNELS-1:0][3:0]   dither,
  output logic [CHANNELS-1:0]        dither_zero,
  output logic [CHANNELS-1:0]        dither_full,

  // sum hand-off, with the accumulator that holds the last product
  output logic                       sum_valid
);

  logic [4:0]                read_cycle;
  logic                      read_active;
  logic                      data_active;
  logic [4:0]                data_cycle;
  logic [CHANNELS-1:0][14:0] bus_dither_masked;
  logic [CHANNELS-1:0][3:0]  bus_dither_low;
  logic [CHANNELS-1:0]       bus_dither_zero;
  logic [CHANNELS-1:0]       bus_dither_full;
  logic [CHANNELS-1:0][1:0]  bus_sign;
  logic [1:0][1:0]           error_copy;
  logic                      sum_active;
  logic [4:0]                sum_cycle;
  logic [4:0]                write_cycle;
  logic [CHANNELS-1:0]       snoop_next;
  logic [CHANNELS-1:0]       snoop_hit;
  logic [CHANNELS-1:0]       key_half_copy;
  logic                      snoop_clk;

  // address stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_cycle  <= 5'd0;
    end else begin
      read_active <= active;
      read_cycle  <= cycle;
    end
  end

  assign rd_en   = read_active;
  assign rd_addr = {3'b000, read_cycle};

  // read data stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_cycle  <= 5'd0;
      zero        <= 1'b0;
      dither      <= '0;
      dither_zero <= '0;
      dither_full <= '0;
      sign        <= '0;
      step        <= '0;
      error_copy  <= '0;
    end else begin
      data_active <= bus_active;
      data_cycle  <= bus_cycle;
      zero        <= bus_zero;
      dither      <= bus_dither_low;
      dither_zero <= bus_dither_zero;
      dither_full <= bus_dither_full;
      sign        <= bus_sign;
      step        <= bus_step;
      error_copy  <= error_sign;
    end
  end

  // Mask the dither to each channel's step and pick the error sign on their
  // way in, which keeps both off the lanes' update path. The lanes add the
  // low four dither bits and need to know only whether bits 14:4 are all
  // zeros or all ones of the mask. The sign slot of a parity is rewritten
  // only while the other parity's window runs, so the registered copy of
  // error_sign is never one cycle too old.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [14:0] ones;
    assign ones                 = (15'd1 << bus_step[c]) - 15'd1;
    assign bus_dither_masked[c] = bus_dither & ones;
    assign bus_dither_low[c]    = bus_dither_masked[c][3:0];
    assign bus_dither_zero[c]   = bus_dither_masked[c][14:4] == 11'd0;
    assign bus_dither_full[c]   = bus_dither_masked[c][14:4] == ones[14:4];
    assign bus_sign[c]          = bus_update[c] ? error_copy[bus_parity] : 2'b00;
  end

  // Each lane registers the first cycle of the window itself, to keep the
  // load of its accumulator's multiplexer local.
  assign first = data_active && data_cycle == 5'd0;

  // accumulate stage, which also updates the coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_active <= 1'b0;
      sum_cycle  <= 5'd0;
    end else begin
      sum_active <= data_active;
      sum_cycle  <= data_cycle;
    end
  end

  // write stage, and the accumulator that holds the last product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en       <= 1'b0;
      write_cycle <= 5'd0;
      sum_valid   <= 1'b0;
    end else begin
      wr_en       <= sum_active;
      write_cycle <= sum_cycle;
      sum_valid   <= sum_active && sum_cycle == 5'd31;
    end
  end

  assign wr_addr = {3'b000, write_cycle};

  // Match the keys against the accumulate stage, a cycle ahead of the
  // write, so that the snoop register loads only on a hit. The keys come
  // straight from the hub, and the match ends at a register.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_hit
    assign snoop_next[c] = sum_active && key_enable[c] && sum_cycle == key_addr[c];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_hit     <= '0;
      key_half_copy <= '0;
    end else begin
      snoop_hit     <= snoop_next;
      key_half_copy <= key_half;
    end
  end

  // capture the selected coefficient as it is written back
  bo_clock_gate u_cg_snoop (
    .clk         (clk),
    .enable      (|snoop_hit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  always_ff @(posedge snoop_clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop <= 16'd0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (snoop_hit[c]) begin
          snoop <= key_half_copy[c] ? snoop_data[c][31:16] : snoop_data[c][15:0];
        end
      end
    end
  end

endmodule
