// Combiner and slicer of one pair

module bo_comb (
  input  logic                   clk,
  input  logic                   rst_n,

  // lane sums: canceller lanes 0 and 1 and DFE lanes 0 and 1 from band A,
  // canceller lanes 2 and 3 from band B
  input  logic [3:0][24:0]       band_a_sum,
  input  logic                   band_a_valid,
  input  logic [1:0][24:0]       band_b_sum,
  input  logic                   band_b_valid,
  input  logic signed [23:0]     ffe,

  // lane bus from the hub
  input  logic                   bus_active,
  input  logic [4:0]             bus_cycle,
  input  logic                   bus_parity,
  input  logic                   bus_update,
  input  logic [3:0]             bus_step,
  input  logic [1:0]             bus_target,
  input  logic [14:0]            bus_dither,

  // feedback levels of all pairs from the decision history
  input  logic [19:0]            latest,
  input  logic                   latest_valid,

  // readback
  input  logic [1:0]             key_column,
  input  logic [1:0]             key_source,
  input  logic [15:0]            ffe_coefficient,
  input  logic [15:0]            snoop_a,
  input  logic [15:0]            snoop_b,
  output logic [15:0]            column_coefficient,

  // outputs of the symbol
  output logic                   valid,
  output logic [9:0]             sample,
  output logic [3:0]             decision,
  output logic [4:0]             level,
  output logic                   level_parity,

  // sgn(e) of the last two windows, by window parity
  output logic [1:0][1:0]        error_sign
);

  logic                     data_active;
  logic [4:0]               data_cycle;
  logic                     data_parity;
  logic                     data_update;
  logic [3:0]               data_step;
  logic [1:0]               data_target;
  logic [14:0]              data_dither;

  logic                     window_parity;
  logic [1:0]               window_target;
  logic [17:0]              window_dither;

  logic [3:0][24:0]         band_a_copy;
  logic                     band_a_copy_valid;
  logic signed [23:0]       ffe_copy;
  logic signed [28:0]       partial;
  logic signed [28:0]       y;
  logic                     y_valid;

  logic [2:0][19:0]         recent;
  logic [3:0][15:0]         post_cursor;
  logic                     post_busy;
  logic [1:0]               post_index;
  logic signed [15:0]       post_coefficient;
  logic signed [4:0]        post_level;
  logic signed [19:0]       post_product;
  logic                     post_product_valid;
  logic                     post_product_first;
  logic signed [21:0]       post_sum;

  logic                     update_select;
  logic [1:0]               update_pair;
  logic signed [4:0]        update_level;
  logic signed [4:0]        error_term;
  logic [14:0]              ones;
  logic signed [16:0]       dithered;
  logic signed [4:0]        shifted;
  logic                     update_valid;
  logic [1:0]               update_index;
  logic signed [4:0]        update_delta;
  logic signed [15:0]       update_coefficient;
  logic signed [16:0]       updated;

  logic signed [15:0]       code_wide;
  logic [3:0]               code;
  logic signed [21:0]       sample_wide;
  logic signed [4:0]        target;
  logic signed [28:0]       target_scaled;

  logic [1:0]               key_column_copy;
  logic [1:0]               key_source_copy;

  // column-end register of the lane bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_cycle  <= 5'd0;
      data_parity <= 1'b0;
      data_update <= 1'b0;
      data_step   <= 4'd0;
      data_target <= 2'd0;
      data_dither <= 15'd0;
    end else begin
      data_active <= bus_active;
      data_cycle  <= bus_cycle;
      data_parity <= bus_parity;
      data_update <= bus_update;
      data_step   <= bus_step;
      data_target <= bus_target;
      data_dither <= bus_dither;
    end
  end

  // Keep the window's target from its last lane cycle until its slicing,
  // which ends before the next window gets here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_parity <= 1'b0;
      window_target <= 2'd0;
    end else if (data_active && data_cycle == 5'd31) begin
      window_parity <= data_parity;
      window_target <= data_target;
    end
  end

  // Collect the LFSR bits of window cycles 8 to 11. The four states overlap,
  // so D(n, 8 + p)[14:0] is window_dither[17-p:3-p].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_dither <= 18'd0;
    end else if (data_active && data_cycle == 5'd8) begin
      window_dither <= {3'b000, data_dither};
    end else if (data_active && data_cycle >= 5'd9 && data_cycle <= 5'd11) begin
      window_dither <= {window_dither[16:0], data_dither[0]};
    end
  end

  // combine 1: band B, FFE and first post-cursor, while band A arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_a_copy       <= '0;
      band_a_copy_valid <= 1'b0;
      ffe_copy          <= 24'sd0;
      partial           <= 29'sd0;
    end else begin
      band_a_copy       <= band_a_sum;
      band_a_copy_valid <= band_a_valid;
      ffe_copy          <= ffe;
      if (band_b_valid) begin
        partial <= 29'($signed(band_b_sum[0])) + 29'($signed(band_b_sum[1]))
                 + 29'(ffe_copy) + 29'(post_sum);
      end
    end
  end

  // combine 2: y
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y       <= 29'sd0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= band_a_copy_valid;
      if (band_a_copy_valid) begin
        y <= partial
           + 29'($signed(band_a_copy[0])) + 29'($signed(band_a_copy[1]))
           + 29'($signed(band_a_copy[2])) + 29'($signed(band_a_copy[3]));
      end
    end
  end

  // feedback levels v[m], v[m-1], v[m-2] of the last three windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (latest_valid) begin
      recent <= {recent[1:0], latest};
    end
  end

  // First post-cursor sum of window n, one product per cycle once v[n-1] is
  // in. v[n-1] arrives by window cycle 9 of window n at the latest, and the
  // sum then holds until v[n] arrives, after window n has combined.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_busy  <= 1'b0;
      post_index <= 2'd0;
    end else if (latest_valid) begin
      post_busy  <= 1'b1;
      post_index <= 2'd0;
    end else if (post_busy) begin
      post_busy  <= (post_index != 2'd3);
      post_index <= post_index + 2'd1;
    end
  end

  assign post_coefficient = post_cursor[post_index];
  assign post_level       = recent[0][5*post_index +: 5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_product       <= 20'sd0;
      post_product_valid <= 1'b0;
      post_product_first <= 1'b0;
      post_sum           <= 22'sd0;
    end else begin
      post_product       <= post_coefficient * post_level;
      post_product_valid <= post_busy;
      post_product_first <= post_busy && post_index == 2'd0;
      if (post_product_first) begin
        post_sum <= 22'(post_product);
      end else if (post_product_valid) begin
        post_sum <= post_sum + 22'(post_product);
      end
    end
  end

  // Update b[p] in window cycle 16 + p, after the sum above is complete and
  // before v[n] arrives: g = sgn(e[n-2]), u = v_p[n-3] and the window's step.
  assign update_select = data_active && data_cycle[4:2] == 3'b100;
  assign update_pair   = data_cycle[1:0];
  assign update_level  = recent[2][5*update_pair +: 5];
  assign ones          = (15'd1 << data_step) - 15'd1;

  always_comb begin
    case (data_update ? error_sign[data_parity] : 2'b00)
      2'b01:   error_term = update_level;
      2'b11:   error_term = -update_level;
      default: error_term = 5'sd0;
    endcase
  end

  assign dithered = 17'(error_term) + $signed({2'b00, window_dither[5'd17 - 5'(update_pair) -: 15] & ones});
  assign shifted  = 5'(dithered >>> data_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_index <= 2'd0;
      update_delta <= 5'sd0;
    end else begin
      update_valid <= update_select;
      update_index <= update_pair;
      update_delta <= shifted;
    end
  end

  assign update_coefficient = post_cursor[update_index];
  assign updated            = 17'(update_coefficient) - 17'(update_delta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_cursor <= '0;
    end else if (update_valid) begin
      if (updated[16] != updated[15]) begin
        post_cursor[update_index] <= updated[16] ? 16'h8000 : 16'h7fff;
      end else begin
        post_cursor[update_index] <= updated[15:0];
      end
    end
  end

  // slicer
  assign code_wide   = 16'(y >>> 13);
  assign code        = (code_wide < -16'sd8) ? 4'd0 :
                       (code_wide > 16'sd7)  ? 4'd15 : 4'(code_wide + 16'sd8);
  assign sample_wide = 22'(y >>> 7);

  always_comb begin
    case (window_target)
      2'd0:    target = 5'sd0;
      2'd1:    target = y[28] ? -5'sd15 : 5'sd15;
      default: target = $signed({~code[3], code[2:0], 1'b1});
    endcase
  end

  assign target_scaled = 29'(target) <<< 12;

  // output registers and error signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      sample      <= 10'd0;
      decision    <= 4'd0;
      level       <= 5'd0;
      error_sign  <= '0;
    end else begin
      valid <= y_valid;
      if (y_valid) begin
        if (sample_wide < -22'sd512) begin
          sample <= 10'h200;
        end else if (sample_wide > 22'sd511) begin
          sample <= 10'h1ff;
        end else begin
          sample <= sample_wide[9:0];
        end
        decision <= code;
        level    <= target;
        if (y > target_scaled) begin
          error_sign[window_parity] <= 2'b01;
        end else if (y < target_scaled) begin
          error_sign[window_parity] <= 2'b11;
        end else begin
          error_sign[window_parity] <= 2'b00;
        end
      end
    end
  end

  assign level_parity = window_parity;

  // readback of this column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_column_copy    <= 2'd0;
      key_source_copy    <= 2'd0;
      column_coefficient <= 16'd0;
    end else begin
      key_column_copy <= key_column;
      key_source_copy <= key_source;
      case (key_column_copy)
        2'd0:    column_coefficient <= ffe_coefficient;
        2'd1:    column_coefficient <= snoop_a;
        2'd2:    column_coefficient <= snoop_b;
        default: column_coefficient <= post_cursor[key_source_copy];
      endcase
    end
  end

endmodule
