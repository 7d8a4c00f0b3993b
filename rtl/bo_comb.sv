// Combiner and slicer of one pair

module bo_comb (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // lane sums: canceller lanes 0 and 1 and DFE lanes 0 and 1 from band A,
  // canceller lanes 2 and 3 from band B
  input  logic [3:0][24:0]       band_a_sum,
  input  logic [3:0]             band_a_carry,
  input  logic                   band_a_valid,
  input  logic [1:0][24:0]       band_b_sum,
  input  logic [1:0]             band_b_carry,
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
  input  logic                   key_monitor,
  input  logic [15:0]            ffe_coefficient,
  input  logic [15:0]            snoop_a,
  input  logic [15:0]            snoop_b,
  input  logic [15:0]            mse,
  output logic [15:0]            column_coefficient,

  // outputs of the symbol
  output logic                   valid,
  output logic [9:0]             sample,
  output logic [3:0]             decision,
  output logic [4:0]             level,
  output logic                   level_parity,

  // exact sum of the symbol, for the error monitor
  output logic signed [28:0]     y,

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

  logic signed [23:0]       ffe_copy;
  logic [2:0]               carry_count;
  logic [1:0][28:0]         band_b_first;
  logic [1:0][28:0]         band_b_terms;
  logic [1:0][28:0]         band_b_carried;
  logic [1:0][28:0]         band_a_first;
  logic [1:0][28:0]         band_a_terms;
  logic [1:0][28:0]         mixed;
  logic [1:0][28:0]         y_terms;
  logic [28:0]              y_word;
  logic [28:0]              y_carry;
  logic                     y_terms_valid;

  logic [15:0]              y_low_next;
  logic [14:0]              y_low;
  logic                     y_low_carry;
  logic [13:0]              y_high_0;
  logic [13:0]              y_high_1;
  logic                     y_valid;

  logic [2:0][19:0]         recent;
  logic [15:0]              post_cursor [4];
  logic                     post_busy;
  logic [1:0]               post_index;
  logic signed [15:0]       post_coefficient;
  logic signed [4:0]        post_level;
  logic                     post_select_valid;
  logic                     post_select_first;
  logic signed [19:0]       post_product;
  logic                     post_product_valid;
  logic [10:0]              post_low;
  logic                     post_low_carry;
  logic [10:0]              post_high;
  logic signed [21:0]       post_sum;

  logic                     update_select;
  logic [1:0]               update_pair;
  logic signed [4:0]        update_level;
  logic signed [4:0]        error_term;
  logic [14:0]              ones;
  logic [14:0]              update_dither;
  logic signed [5:0]        nudged;
  logic                     upper_zero;
  logic                     upper_full;
  logic signed [4:0]        shifted;
  logic                     update_valid;
  logic [1:0]               update_index;
  logic signed [4:0]        update_delta;
  logic signed [15:0]       update_coefficient;
  logic signed [16:0]       updated;

  logic                     high_zero;
  logic                     high_ones;
  logic                     in_range;
  logic [3:0]               nibble;
  logic                     rest_nonzero;
  logic [3:0]               code;
  logic [9:0]               sample_next;
  logic signed [4:0]        target;
  logic                     above;
  logic                     level_equal;
  logic [1:0]               error_next;

  logic [1:0]               key_column_copy;
  logic [1:0]               key_source_copy;
  logic                     key_monitor_copy;
  (* keep *) logic [15:0]   coefficient_pick;

  logic                     column_clk;
  logic                     dither_clk;
  logic                     ffe_clk;
  logic                     terms_clk;
  logic                     y_clk;
  logic                     recent_clk;
  logic                     post_select_clk;
  logic                     post_product_clk;
  logic                     post_sum_clk;
  logic [3:0]               post_cursor_clk;
  logic                     slice_clk;

  // column-end register of the lane bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_cycle  <= 5'd0;
    end else begin
      data_active <= bus_active;
      data_cycle  <= bus_cycle;
    end
  end

  // The dither is read in window cycles 8 to 11, and the parity, update,
  // step and target, which hold for the whole window, in cycles 16 to 19
  // and 31. Load them at the ends of cycles 7 to 15 only. These copies, the
  // window dither, the FFE copy, the combine words, y and the post-cursor
  // select and product have no reset, because data_active and the valids,
  // which the reset clears, mark every value that is read.
  bo_clock_gate u_cg_column (
    .clk         (clk),
    .enable      (data_active && (data_cycle[4:3] == 2'b01 || data_cycle == 5'd7)),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    data_parity <= bus_parity;
    data_update <= bus_update;
    data_step   <= bus_step;
    data_target <= bus_target;
    data_dither <= bus_dither;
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
  bo_clock_gate u_cg_dither (
    .clk         (clk),
    .enable      (data_active && data_cycle[4:2] == 3'b010),
    .test_enable (scan_en),
    .gated_clk   (dither_clk)
  );

  always_ff @(posedge dither_clk) begin
    if (data_cycle[1:0] == 2'd0) begin
      window_dither <= {3'b000, data_dither};
    end else begin
      window_dither <= {window_dither[16:0], data_dither[0]};
    end
  end

  // one carry-save step: three words in, their sum as a sum word and a carry word
  function automatic logic [1:0][28:0] compress(input logic [28:0] a, input logic [28:0] b,
                                                input logic [28:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0};
  endfunction

  // Combine 1 reduces band A, as it arrives across the macro rows, band B, the
  // FFE and the first post-cursor sum to two words, with the open carries of
  // the six lanes at bit 13. Band B and the early terms go first, so that
  // band A passes four carry-save steps. Every sum below is exact modulo
  // 2^29, which holds y.
  assign carry_count    = 3'(band_a_carry[0]) + 3'(band_a_carry[1]) + 3'(band_a_carry[2])
                        + 3'(band_a_carry[3]) + 3'(band_b_carry[0]) + 3'(band_b_carry[1]);
  assign band_b_first   = compress(29'($signed(band_b_sum[0])), 29'($signed(band_b_sum[1])),
                                   29'(ffe_copy));
  assign band_b_terms   = compress(band_b_first[0], band_b_first[1], 29'(post_sum));
  assign band_b_carried = compress(band_b_terms[0], band_b_terms[1], {13'd0, carry_count, 13'd0});
  assign band_a_first   = compress(29'($signed(band_a_sum[0])), 29'($signed(band_a_sum[1])),
                                   29'($signed(band_a_sum[2])));
  assign band_a_terms   = compress(band_a_first[0], band_a_first[1], 29'($signed(band_a_sum[3])));
  assign mixed          = compress(band_a_terms[0], band_a_terms[1], band_b_carried[0]);
  assign y_terms        = compress(mixed[0], mixed[1], band_b_carried[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_terms_valid <= 1'b0;
    end else begin
      y_terms_valid <= band_a_valid & band_b_valid;
    end
  end

  // The FFE loads its result at the end of window cycle 12, five cycles
  // after its last tap, and holds it for the rest of the window. Copy it in
  // cycle 13.
  bo_clock_gate u_cg_ffe (
    .clk         (clk),
    .enable      (data_active && data_cycle == 5'd13),
    .test_enable (scan_en),
    .gated_clk   (ffe_clk)
  );

  always_ff @(posedge ffe_clk) begin
    ffe_copy <= ffe;
  end

  bo_clock_gate u_cg_terms (
    .clk         (clk),
    .enable      (band_a_valid & band_b_valid),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    y_word  <= y_terms[0];
    y_carry <= y_terms[1];
  end

  // Combine 2 adds the two words, the high 14 bits for both carries out of
  // the low 15. The slicer selects between them, which leaves a carry chain
  // of 15 bits here.
  assign y_low_next = {1'b0, y_word[14:0]} + {1'b0, y_carry[14:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= y_terms_valid;
    end
  end

  bo_clock_gate u_cg_y (
    .clk         (clk),
    .enable      (y_terms_valid),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_low       <= y_low_next[14:0];
    y_low_carry <= y_low_next[15];
    y_high_0    <= y_word[28:15] + y_carry[28:15];
    y_high_1    <= y_word[28:15] + y_carry[28:15] + 14'd1;
  end

  assign y = $signed({y_low_carry ? y_high_1 : y_high_0, y_low});

  // feedback levels v[m], v[m-1], v[m-2] of the last three windows
  bo_clock_gate u_cg_recent (
    .clk         (clk),
    .enable      (latest_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else begin
      recent <= {recent[1:0], latest};
    end
  end

  // First post-cursor sum of window n, one product per cycle once v[n-1] is
  // in. v[n-1] arrives by window cycle 9 of window n at the latest, so the
  // sum is complete by cycle 18 and then holds until v[n] arrives, after
  // window n has combined.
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

  // select b[p] and v_p[n-1], then multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_select_valid  <= 1'b0;
      post_select_first  <= 1'b0;
      post_product_valid <= 1'b0;
    end else begin
      post_select_valid  <= post_busy;
      post_select_first  <= post_busy && post_index == 2'd0;
      post_product_valid <= post_select_valid;
    end
  end

  bo_clock_gate u_cg_post_select (
    .clk         (clk),
    .enable      (post_busy),
    .test_enable (scan_en),
    .gated_clk   (post_select_clk)
  );

  always_ff @(posedge post_select_clk) begin
    post_coefficient <= post_cursor[post_index];
    post_level       <= recent[0][5*post_index +: 5];
  end

  bo_clock_gate u_cg_post_product (
    .clk         (clk),
    .enable      (post_select_valid),
    .test_enable (scan_en),
    .gated_clk   (post_product_clk)
  );

  always_ff @(posedge post_product_clk) begin
    post_product <= post_coefficient * post_level;
  end

  // Sum the products with the carry out of the low 11 bits added into the
  // high bits a cycle later, and clear the sum a cycle ahead of the first
  // product. The cycle after the last product takes in the last carry.
  bo_clock_gate u_cg_post_sum (
    .clk         (clk),
    .enable      (post_select_first | post_product_valid | post_low_carry | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (post_sum_clk)
  );

  always_ff @(posedge post_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_low       <= 11'd0;
      post_low_carry <= 1'b0;
      post_high      <= 11'd0;
    end else if (post_select_first) begin
      post_low       <= 11'd0;
      post_low_carry <= 1'b0;
      post_high      <= 11'd0;
    end else if (post_product_valid) begin
      {post_low_carry, post_low} <= {1'b0, post_low} + {1'b0, post_product[10:0]};
      post_high                  <= post_high + 11'($signed(post_product[19:11]))
                                  + {10'd0, post_low_carry};
    end else begin
      post_low_carry <= 1'b0;
      post_high      <= post_high + {10'd0, post_low_carry};
    end
  end

  assign post_sum = $signed({post_high, post_low});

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

  // Step term (g u + (d mod 2^s)) >>> s, with g u added to the low four
  // dither bits only, as in the lanes. For a step above 4 the result moves
  // away from zero only where dither bits 14:4 are all ones or all zeros.
  assign update_dither = window_dither[5'd17 - 5'(update_pair) -: 15] & ones;
  assign nudged        = 6'(error_term) + $signed({2'b00, update_dither[3:0]});
  assign upper_zero    = update_dither[14:4] == 11'd0;
  assign upper_full    = update_dither[14:4] == ones[14:4];

  always_comb begin
    if (data_step <= 4'd4) begin
      shifted = 5'(nudged >>> data_step);
    end else if (nudged[5:4] == 2'b11 && upper_zero) begin
      shifted = -5'sd1;
    end else if (nudged[5:4] == 2'b01 && upper_full) begin
      shifted = 5'sd1;
    end else begin
      shifted = 5'sd0;
    end
  end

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

  for (genvar p = 0; p < 4; p++) begin : g_post
    logic [15:0] value;

    bo_clock_gate u_cg_post (
      .clk         (clk),
      .enable      ((update_valid && update_index == 2'(p)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (post_cursor_clk[p])
    );

    always_ff @(posedge post_cursor_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (updated[16] != updated[15]) begin
        value <= updated[16] ? 16'h8000 : 16'h7fff;
      end else begin
        value <= updated[15:0];
      end
    end

    assign post_cursor[p] = value;
  end

  // Slicer. Code and sample saturate together, exactly when y[28:16] is not
  // all zeros or all ones.
  assign high_zero    = ~|y[28:16];
  assign high_ones    = &y[28:16];
  assign in_range     = high_zero | high_ones;
  assign nibble       = y[15:12];
  assign rest_nonzero = |y[11:0];
  assign code         = in_range ? {~y[16], y[15:13]} : {4{~y[28]}};
  assign sample_next  = in_range ? y[16:7] : {y[28], {9{~y[28]}}};

  always_comb begin
    case (window_target)
      2'd0:    target = 5'sd0;
      2'd1:    target = y[28] ? -5'sd15 : 5'sd15;
      default: target = $signed({~code[3], code[2:0], 1'b1});
    endcase
  end

  // Compare y >>> 12 with the target level without a subtraction, and settle
  // a tie on the twelve bits below. For PAM-16 data in range, y >>> 12 is
  // 2 floor(y / 8192) + y[12] against a target of 2 floor(y / 8192) + 1.
  always_comb begin
    case (window_target)
      2'd0: begin
        level_equal = high_zero && nibble == 4'd0;
        above       = !y[28] && !level_equal;
      end
      2'd1: begin
        if (y[28]) begin
          level_equal = high_ones && nibble == 4'd1;
          above       = high_ones && nibble >= 4'd2;
        end else begin
          level_equal = high_zero && nibble == 4'd15;
          above       = !high_zero;
        end
      end
      default: begin
        level_equal = in_range && y[12];
        above       = !in_range && !y[28];
      end
    endcase
  end

  assign error_next = (above || (level_equal && rest_nonzero)) ? 2'b01 :
                      level_equal                              ? 2'b00 : 2'b11;

  // output registers and error signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= y_valid;
    end
  end

  bo_clock_gate u_cg_slice (
    .clk         (clk),
    .enable      (y_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample     <= 10'd0;
      decision   <= 4'd0;
      level      <= 5'd0;
      error_sign <= '0;
    end else begin
      sample                    <= sample_next;
      decision                  <= code;
      level                     <= target;
      error_sign[window_parity] <= error_next;
    end
  end

  assign level_parity = window_parity;

  // Pick the column's coefficient as release 1.0 does. The kept wire holds
  // that selection as one net, so that the ECO of release 1.1 reuses the
  // cells that make it and only adds the monitor's choice behind them.
  always_comb begin
    case (key_column_copy)
      2'd0:    coefficient_pick = ffe_coefficient;
      2'd1:    coefficient_pick = snoop_a;
      2'd2:    coefficient_pick = snoop_b;
      default: coefficient_pick = post_cursor[key_source_copy];
    endcase
  end

  // readback of this column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_column_copy    <= 2'd0;
      key_source_copy    <= 2'd0;
      key_monitor_copy   <= 1'b0;
      column_coefficient <= 16'd0;
    end else begin
      key_column_copy    <= key_column;
      key_source_copy    <= key_source;
      key_monitor_copy   <= key_monitor;
      column_coefficient <= key_monitor_copy ? mse : coefficient_pick;
    end
  end

endmodule
