// Feedforward equalizer of one pair

module bo_ffe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [11:0]        adc_sample,
  input  logic               start,

  // lane bus from the hub, with bus_tap high in window cycles 0 to 7
  input  logic               bus_tap,
  input  logic [2:0]         bus_cycle,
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
  logic [15:0]                   tap [TAPS];

  logic                          tap_cycle;
  logic [2:0]                    data_tap;
  logic                          data_parity;
  logic                          data_update;
  logic [3:0]                    data_step;
  logic [14:0]                   data_dither;
  logic [1:0][1:0]               error_copy;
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
  logic [2:0][19:0]              product_part;
  logic                          product_valid;
  logic                          product_first;
  logic                          product_last;
  logic signed [27:0]            product;
  logic [2:0]                    multiply_tap;
  logic signed [15:0]            held;
  logic signed [12:0]            delta;
  logic signed [16:0]            updated;

  logic [15:0]                   sum_low;
  logic                          low_carry;
  logic [14:0]                   sum_high;
  logic                          sum_last;
  logic                          sum_done;

  logic                          sample_clk;
  logic                          column_clk;
  logic                          select_clk;
  logic                          multiply_clk;
  logic                          product_clk;
  logic                          sum_clk;
  logic                          result_clk;
  logic [TAPS-1:0]               tap_clk;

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
  bo_clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (start_copy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= {sample[TAPS:0], adc_held};
    end
  end

  // tap cycle of the lane bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_cycle <= 1'b0;
    end else begin
      tap_cycle <= bus_tap;
    end
  end

  // Load the column-end register of the lane bus only ahead of a tap cycle.
  // It and the pipeline data up to the accumulator have no reset, because
  // tap_cycle and the valids behind it, which the reset clears, mark every
  // value that is read.
  bo_clock_gate u_cg_column (
    .clk         (clk),
    .enable      (bus_tap),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    data_tap    <= bus_cycle;
    data_parity <= bus_parity;
    data_update <= bus_update;
    data_step   <= bus_step;
    data_dither <= bus_dither & ones;
    error_copy  <= error_sign;
  end

  // mask the dither to the step on its way in
  assign ones = (15'd1 << bus_step) - 15'd1;

  // select tap k in window cycle k, with the error term g x[n-2-k]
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
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= tap_cycle;
      select_first <= tap_cycle && data_tap == 3'd0;
      select_last  <= tap_cycle && data_tap == 3'd7;
    end
  end

  bo_clock_gate u_cg_select (
    .clk         (clk),
    .enable      (tap_cycle),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_tap         <= data_tap;
    select_coefficient <= tap[data_tap];
    select_sample      <= sample[data_tap];
    select_error       <= error_term;
    select_step        <= data_step;
    select_dither      <= data_dither;
  end

  // step term (g x + d mod 2^s) >>> s
  assign dithered = 17'(select_error) + $signed({2'b00, select_dither});
  assign shifted  = 13'(dithered >>> select_step);

  // Multiply by the three 4-bit digits of the sample, the two low ones
  // unsigned, with the tap and its step term held for the update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
    end else begin
      multiply_valid <= select_valid;
      multiply_first <= select_first;
      multiply_last  <= select_last;
    end
  end

  bo_clock_gate u_cg_multiply (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    product_part[0] <= select_coefficient * $signed({1'b0, select_sample[3:0]});
    product_part[1] <= select_coefficient * $signed({1'b0, select_sample[7:4]});
    product_part[2] <= select_coefficient * $signed(select_sample[11:8]);
    multiply_tap    <= select_tap;
    held            <= select_coefficient;
    delta           <= shifted;
  end

  // add the digits' products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
      product_first <= multiply_first;
      product_last  <= multiply_last;
    end
  end

  bo_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 28'($signed(product_part[0])) + (28'($signed(product_part[1])) <<< 4)
             + (28'($signed(product_part[2])) <<< 8);
  end

  // Accumulate with the carry out of the low 16 bits registered and added
  // into the high bits a cycle later, which keeps both carry chains short.
  // The cycle after the last product takes in the last carry, and the sum
  // holds from then to the next window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      sum_last <= product_last;
      sum_done <= sum_last;
    end
  end

  bo_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (product_valid | sum_last),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (product_first) begin
      sum_low   <= product[15:0];
      low_carry <= 1'b0;
      sum_high  <= 15'($signed(product[27:16]));
    end else if (product_valid) begin
      {low_carry, sum_low} <= {1'b0, sum_low} + {1'b0, product[15:0]};
      sum_high             <= sum_high + 15'($signed(product[27:16])) + {14'd0, low_carry};
    end else begin
      low_carry <= 1'b0;
      sum_high  <= sum_high + {14'd0, low_carry};
    end
  end

  bo_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (sum_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 24'sd0;
    end else begin
      result <= $signed({sum_high, sum_low[15:7]});
    end
  end

  // Update and clamp the tap a cycle after the multiply, f[0] from 4096. Tap
  // k is read once a window, so the later write is never seen early.
  assign updated = 17'(held) - 17'(delta);

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [15:0] value;

    bo_clock_gate u_cg_tap (
      .clk         (clk),
      .enable      ((multiply_valid && multiply_tap == 3'(k)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[k])
    );

    always_ff @(posedge tap_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        value <= (k == 0) ? 16'd4096 : 16'd0;
      end else if (updated[16] != updated[15]) begin
        value <= updated[16] ? 16'h8000 : 16'h7fff;
      end else begin
        value <= updated[15:0];
      end
    end

    assign tap[k] = value;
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
