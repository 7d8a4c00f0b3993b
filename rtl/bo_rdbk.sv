// Coefficient readback

module bo_rdbk (
  input  logic            clk,
  input  logic            rst_n,

  // COEF_SEL as shadowed at the last window start
  input  logic [10:0]     coef_sel,

  // selection, broadcast to the columns
  // channel 0 is the canceller, channel 1 the tail
  output logic [1:0]      key_a_enable,
  output logic            key_b_enable,
  output logic [1:0][4:0] key_addr,
  output logic [1:0]      key_half,
  output logic [2:0]      key_tap,
  output logic [1:0]      key_source,
  output logic [1:0]      key_column,

  input  logic [3:0][15:0] column_coefficient,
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
  logic       in_range;
  logic [1:0] pair_copy;
  logic       in_range_copy;

  assign pair       = coef_sel[1:0];
  assign filter     = coef_sel[3:2];
  assign source     = coef_sel[5:4];
  assign tap        = coef_sel[10:6];
  assign tail_index = tap[3:0] - 4'd2;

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
      pair_copy     <= 2'd0;
      in_range_copy <= 1'b0;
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
      pair_copy     <= pair;
      in_range_copy <= in_range;
    end
  end

  // pick the pair's column, or zero for a selection out of range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_data <= 16'd0;
    end else begin
      coef_data <= in_range_copy ? column_coefficient[pair_copy] : 16'd0;
    end
  end

endmodule
