// Wake sequencer

module bo_wake_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pwr_on_req,
  input  logic        pwr_good,
  input  logic        pwr_error,
  input  logic [15:0] pwr_settle,
  input  logic [15:0] pwr_timeout,
  output logic [2:0]  state,
  output logic        error_set,
  output logic        switch_en,
  output logic        clock_en,
  output logic        dp_rst_n,
  output logic        clamp_open,
  output logic        pwr_on_ack
);

  localparam logic [2:0] OFF     = 3'd0;
  localparam logic [2:0] RAMP    = 3'd1;
  localparam logic [2:0] SETTLE  = 3'd2;
  localparam logic [2:0] CLOCK   = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;
  localparam logic [2:0] ON      = 3'd5;
  localparam logic [2:0] DOWN    = 3'd6;
  localparam logic [2:0] STOP    = 3'd7;

  localparam logic [15:0] CLOCK_LAST   = 16'd7;
  localparam logic [15:0] RELEASE_LAST = 16'd3;

  logic [2:0]  state_next;
  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] count_plus;
  logic        timeout_reached;
  logic        settle_reached;

  // Ramp lasts at most PWR_TIMEOUT cycles and Settle exactly PWR_SETTLE
  // cycles, where a register value of 0 counts as 1.
  assign count_plus      = count + 16'd1;
  assign timeout_reached = count_plus >= pwr_timeout;
  assign settle_reached  = count_plus >= pwr_settle;

  // step through the wake states
  always_comb begin
    state_next = state;
    count_next = 16'd0;
    error_set  = 1'b0;
    case (state)
      OFF: begin
        if (pwr_on_req && !pwr_error) begin
          state_next = RAMP;
        end
      end
      RAMP: begin
        count_next = count_plus;
        if (!pwr_on_req) begin
          state_next = DOWN;
        end else if (pwr_good) begin
          state_next = SETTLE;
        end else if (timeout_reached) begin
          state_next = DOWN;
          error_set  = 1'b1;
        end
      end
      SETTLE: begin
        count_next = count_plus;
        if (!pwr_good) begin
          state_next = DOWN;
          error_set  = 1'b1;
        end else if (!pwr_on_req) begin
          state_next = DOWN;
        end else if (settle_reached) begin
          state_next = CLOCK;
        end
      end
      CLOCK: begin
        count_next = count_plus;
        if (!pwr_good) begin
          state_next = DOWN;
          error_set  = 1'b1;
        end else if (!pwr_on_req) begin
          state_next = DOWN;
        end else if (count == CLOCK_LAST) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        count_next = count_plus;
        if (!pwr_good) begin
          state_next = DOWN;
          error_set  = 1'b1;
        end else if (!pwr_on_req) begin
          state_next = DOWN;
        end else if (count == RELEASE_LAST) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!pwr_good) begin
          state_next = DOWN;
          error_set  = 1'b1;
        end else if (!pwr_on_req) begin
          state_next = DOWN;
        end
      end
      DOWN: begin
        state_next = STOP;
      end
      STOP: begin
        state_next = OFF;
      end
    endcase
    if (state_next != state) begin
      count_next = 16'd0;
    end
  end

  // register the state and its outputs together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= OFF;
      count      <= 16'd0;
      switch_en  <= 1'b0;
      clock_en   <= 1'b0;
      dp_rst_n   <= 1'b0;
      clamp_open <= 1'b0;
      pwr_on_ack <= 1'b0;
    end else begin
      state      <= state_next;
      count      <= count_next;
      switch_en  <= state_next != OFF;
      clock_en   <= state_next == CLOCK || state_next == RELEASE || state_next == ON || state_next == DOWN;
      dp_rst_n   <= state_next == RELEASE || state_next == ON;
      clamp_open <= state_next == ON;
      pwr_on_ack <= state_next == ON;
    end
  end

endmodule
