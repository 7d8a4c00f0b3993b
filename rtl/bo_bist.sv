// Memory BIST engine

module bo_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        dp_hold,
  output logic        bist_en,
  output logic        bist_rd_en,
  output logic [7:0]  bist_rd_addr,
  output logic        bist_wr_en,
  output logic [7:0]  bist_wr_addr,
  output logic [31:0] bist_wr_data,
  output logic        bist_check,
  output logic [31:0] bist_expect,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    ENTER = 3'd1,
    MARCH = 3'd2,
    DRAIN = 3'd3,
    EXIT  = 3'd4,
    DONE  = 3'd5
  } state_t;

  // Entry holds the datapath for four cycles before BIST_EN rises and then
  // keeps the BIST enables low for two more. Drain and exit mirror this on
  // the way out, and exit is also the final datapath reset.
  localparam logic [2:0] ENTER_LAST = 3'd5;
  localparam logic [2:0] ENTER_BIST = 3'd4;
  localparam logic [2:0] DRAIN_LAST = 3'd1;
  localparam logic [2:0] EXIT_LAST  = 3'd3;

  state_t     state;
  state_t     state_next;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [1:0] element;
  logic [1:0] element_next;
  logic [7:0] index;
  logic [7:0] index_next;

  logic       write_odd_next;
  logic       write_odd;
  logic       expect_odd_next;
  logic       expect_odd;
  logic       expect_flip;
  logic       expect_delay;

  // sequence the run
  always_comb begin
    state_next   = state;
    count_next   = count + 3'd1;
    element_next = element;
    index_next   = index;
    case (state)
      IDLE: begin
        count_next = 3'd0;
        if (bist_run) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        if (count == ENTER_LAST) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        count_next = 3'd0;
        index_next = index + 8'd1;
        if (index == 8'hff) begin
          element_next = element + 2'd1;
          if (element == 2'd3) begin
            state_next = DRAIN;
          end
        end
      end
      DRAIN: begin
        if (count == DRAIN_LAST) begin
          state_next = EXIT;
          count_next = 3'd0;
        end
      end
      EXIT: begin
        if (count == EXIT_LAST) begin
          state_next = DONE;
        end
      end
      DONE: begin
        count_next = 3'd0;
        if (!bist_run) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
        count_next = 3'd0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      count   <= 3'd0;
      element <= 2'd0;
      index   <= 8'd0;
    end else begin
      state   <= state_next;
      count   <= count_next;
      element <= element_next;
      index   <= index_next;
    end
  end

  // select the patterns of the next cycle
  // A set odd bit selects 0xAAAAAAAA. Port A reads address ~index, so the
  // pattern of index[0] is ~P of the word read, and expect_flip turns it
  // into P where the march expects P.
  always_comb begin
    write_odd_next = index_next[0] ^ (element_next != 2'd1);
    case (element_next)
      2'd1:    expect_flip = index_next[7];
      2'd2:    expect_flip = ~index_next[7];
      default: expect_flip = 1'b0;
    endcase
    expect_odd_next = index_next[0] ^ expect_flip;
  end

  // register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_hold    <= 1'b0;
      bist_en    <= 1'b0;
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_done  <= 1'b0;
      write_odd  <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      dp_hold    <= state_next != IDLE && state_next != DONE;
      bist_en    <= (state_next == ENTER && count_next >= ENTER_BIST) || state_next == MARCH || state_next == DRAIN;
      bist_rd_en <= state_next == MARCH && element_next != 2'd0;
      bist_wr_en <= state_next == MARCH && element_next != 2'd3;
      bist_clear <= state_next == ENTER;
      bist_done  <= state_next == DONE;
      write_odd  <= write_odd_next;
      expect_odd <= expect_odd_next;
    end
  end

  assign bist_wr_data = {16{write_odd, ~write_odd}};
  assign bist_wr_addr = index;
  assign bist_rd_addr = ~index;

  // Issue the check one cycle after the read. Each wrapper registers it once
  // more beside its read register, so that the nets to all 14 wrappers have a
  // whole cycle and few loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check   <= 1'b0;
      expect_delay <= 1'b0;
    end else begin
      bist_check   <= bist_rd_en;
      expect_delay <= expect_odd;
    end
  end

  assign bist_expect = {16{expect_delay, ~expect_delay}};

endmodule
