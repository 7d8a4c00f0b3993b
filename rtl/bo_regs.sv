// Register file

module bo_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic [9:0]  reg_write_word,
  // No register has writable bits above bit 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  reg_read_word,
  output logic [31:0] reg_read_data,

  input  logic [2:0]  seq_state,
  input  logic        seq_error_set,
  output logic        pwr_error,
  output logic [15:0] pwr_settle,
  output logic [15:0] pwr_timeout,

  output logic [5:0]  ctrl,
  output logic [11:0] step,
  output logic [11:0] coef_sel,
  output logic [2:0]  mon_length,
  output logic        mon_toggle,
  // the inverse of the toggle's shadow after this edge, zero-clamped while
  // the datapath is held in reset or off
  input  logic        toggle_after_n,
  output logic        bist_run,
  input  logic        bist_done,
  input  logic [13:0] bist_fail,
  input  logic [15:0] coef_data
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STEP        = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_PWR_SETTLE  = 10'h004;
  localparam logic [9:0] ADDR_PWR_TIMEOUT = 10'h005;
  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h008;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h009;
  localparam logic [9:0] ADDR_BIST_FAIL   = 10'h00a;
  localparam logic [9:0] ADDR_COEF_SEL    = 10'h00c;
  localparam logic [9:0] ADDR_COEF_DATA   = 10'h00d;
  localparam logic [9:0] ADDR_MON_CTRL    = 10'h00e;

  localparam logic [31:0] ID_VALUE = 32'h424f_0140;
  localparam logic [2:0]  STATE_ON = 3'd5;

  logic        eq_on;
  logic        bist_start;
  logic        bist_complete;
  logic        bist_aborted;
  logic [13:0] bist_flags;
  logic        settle_clk;
  logic        timeout_clk;

  assign eq_on      = seq_state == STATE_ON;

  // update the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl        <= 6'h07;
      step        <= 12'haac;
      coef_sel    <= 12'h000;
      mon_length  <= 3'd4;
    end else if (reg_write) begin
      case (reg_write_word)
        ADDR_CTRL:        ctrl        <= reg_write_data[5:0];
        ADDR_STEP:        step        <= reg_write_data[11:0];
        ADDR_COEF_SEL:    coef_sel    <= reg_write_data[11:0];
        ADDR_MON_CTRL:    mon_length  <= reg_write_data[2:0];
        default: begin
        end
      endcase
    end
  end

  // power sequencer times, each behind its own gate
  bo_clock_gate u_cg_settle (
    .clk         (clk),
    .enable      ((reg_write && reg_write_word == ADDR_PWR_SETTLE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_settle <= 16'h0040;
    end else begin
      pwr_settle <= reg_write_data[15:0];
    end
  end

  bo_clock_gate u_cg_timeout (
    .clk         (clk),
    .enable      ((reg_write && reg_write_word == ADDR_PWR_TIMEOUT) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_timeout <= 16'h1000;
    end else begin
      pwr_timeout <= reg_write_data[15:0];
    end
  end

  // Set the toggle on every MON_CTRL write to the inverse of the value that
  // the datapath's shadow holds after the same edge, so that the shadow
  // differs from its last value at the next sampling edge and restarts the
  // monitor period, however many writes come before one symbol and whether
  // or not LENGTH changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_toggle <= 1'b0;
    end else if (reg_write && reg_write_word == ADDR_MON_CTRL) begin
      mon_toggle <= toggle_after_n;
    end
  end

  // A supply fault wins over a clear written in the same cycle, so that no
  // fault is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_error <= 1'b0;
    end else if (seq_error_set) begin
      pwr_error <= 1'b1;
    end else if (reg_write && reg_write_word == ADDR_STATUS && reg_write_data[4]) begin
      pwr_error <= 1'b0;
    end
  end

  // track the BIST run and keep its result
  assign bist_start = reg_write && reg_write_word == ADDR_BIST_CTRL && reg_write_data[0] && eq_on && !bist_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run      <= 1'b0;
      bist_complete <= 1'b0;
      bist_aborted  <= 1'b0;
      bist_flags    <= 14'h0;
    end else if (bist_start) begin
      bist_run      <= 1'b1;
      bist_complete <= 1'b0;
      bist_aborted  <= 1'b0;
      bist_flags    <= 14'h0;
    end else if (bist_run && !eq_on) begin
      bist_run      <= 1'b0;
      bist_aborted  <= 1'b1;
    end else if (bist_run && bist_done) begin
      bist_run      <= 1'b0;
      bist_complete <= 1'b1;
      bist_flags    <= bist_fail;
    end
  end

  // read any register
  always_comb begin
    case (reg_read_word)
      ADDR_ID:          reg_read_data = ID_VALUE;
      ADDR_CTRL:        reg_read_data = {26'h0, ctrl};
      ADDR_STEP:        reg_read_data = {20'h0, step};
      ADDR_STATUS:      reg_read_data = {27'h0, pwr_error, eq_on, seq_state};
      ADDR_PWR_SETTLE:  reg_read_data = {16'h0, pwr_settle};
      ADDR_PWR_TIMEOUT: reg_read_data = {16'h0, pwr_timeout};
      ADDR_BIST_STATUS: reg_read_data = {28'h0, |bist_flags, bist_aborted, bist_complete, bist_run};
      ADDR_BIST_FAIL:   reg_read_data = {18'h0, bist_flags};
      ADDR_COEF_SEL:    reg_read_data = {20'h0, coef_sel};
      ADDR_COEF_DATA:   reg_read_data = {{16{coef_data[15] & ~coef_sel[11]}}, coef_data};
      ADDR_MON_CTRL:    reg_read_data = {29'h0, mon_length};
      default:          reg_read_data = 32'h0;
    endcase
  end

endmodule
