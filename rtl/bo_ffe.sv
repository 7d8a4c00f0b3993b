// Feedforward equalizer of one pair

module bo_ffe (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [11:0]        adc_sample,
  input  logic               start,

  // lane bus from the hub
  input  logic               bus_active,
  input  logic [4:0]         bus_cycle,
  input  logic               bus_parity,
  input  logic               bus_update,
  input  logic [3:0]         bus_step,
  input  logic [14:0]        bus_dither,

  // error signs of the pair by window parity, from the combiner
  input  logic [1:0][1:0]    error_sign,

  // readback
  input  logic [2:0]         key_tap,
  output logic [15:0]        coefficient,

  // floor(sum / 2^7), held from the end of the filter to the next one
  output logic signed [23:0] result
);

  localparam int TAPS = 8;

  logic signed [11:0]            adc_input;
  logic signed [11:0]            adc_held;
  logic                          start_copy;
  logic [TAPS+1:0][11:0]         sample;
  logic [TAPS-1:0][15:0]         tap;

  logic                          data_active;
  logic [4:0]                    data_cycle;
  logic                          data_parity;
  logic                          data_update;
  logic [3:0]                    data_step;
  logic [14:0]                   data_dither;
  logic [1:0][1:0]               error_copy;
  logic [2:0]                    data_tap;
  logic [14:0]                   ones;
  logic [2:0]                    key_copy;

  logic                          select_valid;
  logic                          select_first;
  logic                          select_last;
  logic [2:0]                    select_tap;
  logic signed [15:0]            select_coefficient;
  logic signed [11:0]            select_sample;
  logic signed [12:0]            select_error;
  logic [3:0]                    select_step;
  logic [14:0]                   select_dither;

  logic signed [11:0]            update_sample;
  logic signed [12:0]            error_term;
  logic signed [16:0]            dithered;
  logic signed [12:0]            shifted;

  logic                          multiply_valid;
  logic                          multiply_first;
  logic                          multiply_last;
  logic signed [27:0]            product;
  logic signed [16:0]            updated;

  logic signed [30:0]            sum;
  logic                          sum_last;

  // ADC input register and a second stage until the start reaches the column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_input  <= 12'sd0;
      adc_held   <= 12'sd0;
      start_copy <= 1'b0;
    end else begin
      adc_input  <= adc_sample;
      adc_held   <= adc_input;
      start_copy <= start;
    end
  end

  // sample history, entry k holds x[n-k]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (start_copy) begin
      sample <= {sample[TAPS:0], adc_held};
    end
  end

  // column-end register of the lane bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_cycle  <= 5'd0;
      data_parity <= 1'b0;
      data_update <= 1'b0;
      data_step   <= 4'd0;
      data_dither <= 15'd0;
      error_copy  <= '0;
    end else begin
      data_active <= bus_active;
      data_cycle  <= bus_cycle;
      data_parity <= bus_parity;
      data_update <= bus_update;
      data_step   <= bus_step;
      data_dither <= bus_dither & ones;
      error_copy  <= error_sign;
    end
  end

  // mask the dither to the step on its way in
  assign ones = (15'd1 << bus_step) - 15'd1;

  // select tap k in window cycle k, with the error term g x[n-2-k]
  assign data_tap      = data_cycle[2:0];
  assign update_sample = sample[data_tap + 4'd2];

  always_comb begin
    case (data_update ? error_copy[data_parity] : 2'b00)
      2'b01:   error_term = 13'(update_sample);
      2'b11:   error_term = -13'(update_sample);
      default: error_term = 13'sd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid         <= 1'b0;
      select_first         <= 1'b0;
      select_last          <= 1'b0;
      select_tap           <= 3'd0;
      select_coefficient   <= 16'sd0;
      select_sample        <= 12'sd0;
      select_error         <= 13'sd0;
      select_step          <= 4'd0;
      select_dither        <= 15'd0;
    end else begin
      select_valid         <= data_active && data_cycle[4:3] == 2'd0;
      select_first         <= data_active && data_cycle == 5'd0;
      select_last          <= data_active && data_cycle == 5'd7;
      select_tap           <= data_tap;
      select_coefficient   <= tap[data_tap];
      select_sample        <= sample[data_tap];
      select_error         <= error_term;
      select_step          <= data_step;
      select_dither        <= data_dither;
    end
  end

  // step term (g x + d mod 2^s) >>> s
  assign dithered = 17'(select_error) + $signed({2'b00, select_dither});
  assign shifted  = 13'(dithered >>> select_step);

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
      product        <= 28'sd0;
    end else begin
      multiply_valid <= select_valid;
      multiply_first <= select_first;
      multiply_last  <= select_last;
      product        <= select_coefficient * select_sample;
    end
  end

  // accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum      <= 31'sd0;
      sum_last <= 1'b0;
    end else begin
      sum_last <= multiply_last;
      if (multiply_first) begin
        sum <= 31'(product);
      end else if (multiply_valid) begin
        sum <= sum + 31'(product);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 24'sd0;
    end else if (sum_last) begin
      result <= sum[30:7];
    end
  end

  // update and clamp the tap in the multiply stage, f[0] from 4096
  assign updated = 17'(select_coefficient) - 17'(shifted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= {{(TAPS-1){16'd0}}, 16'd4096};
    end else if (select_valid) begin
      if (updated[16] != updated[15]) begin
        tap[select_tap] <= updated[16] ? 16'h8000 : 16'h7fff;
      end else begin
        tap[select_tap] <= updated[15:0];
      end
    end
  end

  // readback of the selected tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_copy <= 3'd0;
    end else begin
      key_copy <= key_tap;
    end
  end

  assign coefficient = tap[key_copy];

endmodule
