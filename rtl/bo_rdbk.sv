// Coefficient readback

module bo_rdbk (
  input  logic            clk,
  input  logic            rst_n,

  // COEF_SEL as shadowed at the last window start
  input  logic [11:0]     coef_sel,

  // selection, broadcast to the columns
  // channel 0 is the canceller, channel 1 the tail
  output logic [1:0]      key_a_enable,
  output logic            key_b_enable,
  output logic [1:0][4:0] key_addr,
  output logic [1:0]      key_half,
  output logic [2:0]      key_tap,
  output logic [1:0]      key_source,
  output logic [1:0]      key_column,
  output logic            key_monitor,

  input  logic [3:0][15:0] column_coefficient,
  input  logic [15:0]     period_count,
  output logic [15:0]     coef_data
);

  localparam logic [1:0] FFE  = 2'd0;
  localparam logic [1:0] CANC = 2'd1;
  localparam logic [1:0] POST = 2'd2;
  localparam logic [1:0] TAIL = 2'd3;

  logic [1:0] pair;
  logic [1:0] filter;
  logic [1:0] source;
  logic [4:0] tap;
  logic [3:0] tail_index;
  logic       monitor;
  logic       in_range;
  logic [1:0] pair_copy;
  logic       in_range_copy;
  logic       mse_copy;
  logic       count_copy;
  (* keep *) logic [15:0] coefficient_pick;

  assign pair       = coef_sel[1:0];
  assign filter     = coef_sel[3:2];
  assign source     = coef_sel[5:4];
  assign tap        = coef_sel[10:6];
  assign tail_index = tap[3:0] - 4'd2;
  assign monitor    = coef_sel[11];

  always_comb begin
    case (filter)
      FFE:     in_range = (tap < 5'd8);
      TAIL:    in_range = (tap >= 5'd2) && (tap <= 5'd17);
      default: in_range = 1'b1;
    endcase
  end

  // Canceller tap k = 4i + m sits in lane m at address 8t + i, tail tap
  // k = 2 + 2i + m in DFE lane m at address 8p + i. Lanes 0 and 1 are in
  // band A, lanes 2 and 3 in band B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_a_enable  <= 2'b00;
      key_b_enable  <= 1'b0;
      key_addr      <= '0;
      key_half      <= 2'b00;
      key_tap       <= 3'd0;
      key_source    <= 2'd0;
      key_column    <= 2'd0;
      key_monitor   <= 1'b0;
      pair_copy     <= 2'd0;
      in_range_copy <= 1'b0;
      mse_copy      <= 1'b0;
      count_copy    <= 1'b0;
    end else begin
      key_a_enable[0] <= (filter == CANC) && !tap[1];
      key_a_enable[1] <= (filter == TAIL) && in_range;
      key_b_enable    <= (filter == CANC) && tap[1];
      key_addr[0]     <= {source, tap[4:2]};
      key_half[0]     <= tap[0];
      key_addr[1]     <= {source, tail_index[3:1]};
      key_half[1]     <= tail_index[0];
      key_tap         <= tap[2:0];
      key_source      <= source;
      case (filter)
        FFE:     key_column <= 2'd0;
        CANC:    key_column <= tap[1] ? 2'd2 : 2'd1;
        POST:    key_column <= 2'd3;
        default: key_column <= 2'd1;
      endcase
      key_monitor   <= monitor;
      pair_copy     <= pair;
      in_range_copy <= in_range;
      mse_copy      <= tap == 5'd0;
      count_copy    <= tap == 5'd1;
    end
  end

  // Pick the pair's column, or zero for a selection out of range, as
  // release 1.0 does. The kept wire holds that selection as one net, so that
  // the ECO of release 1.1 reuses the cells that make it.
  assign coefficient_pick = in_range_copy ? column_coefficient[pair_copy] : 16'd0;

  // With the monitor selected, TAP 0 reads the pair's MSE from its column,
  // TAP 1 the period count, which is the same for every pair and so joins
  // here in the hub, and any other TAP zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_data <= 16'd0;
    end else if (!key_monitor) begin
      coef_data <= coefficient_pick;
    end else if (count_copy) begin
      coef_data <= period_count;
    end else if (mse_copy) begin
      coef_data <= column_coefficient[pair_copy];
    end else begin
      coef_data <= 16'd0;
    end
  end

endmodule
