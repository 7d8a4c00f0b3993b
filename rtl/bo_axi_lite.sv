// AXI4-Lite slave

module bo_axi_lite (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // The two low address bits select a byte within a word and are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        reg_write,
  output logic [9:0]  reg_write_word,
  output logic [31:0] reg_write_data,
  output logic [9:0]  reg_read_word,
  input  logic [31:0] reg_read_data
);

  typedef enum logic [2:0] {
    IDLE          = 3'd0,
    WRITE_ACCEPT  = 3'd1,
    WRITE_RESPOND = 3'd2,
    READ_ACCEPT   = 3'd3,
    READ_RESPOND  = 3'd4
  } state_t;

  state_t state;
  state_t state_next;
  state_t request;
  logic   write_handshake;
  logic   read_handshake;
  logic   read_clk;

  // Every ready and valid is a register, because the port budgets leave no
  // room for a combinational path from a valid to a ready. A request is
  // seen at one edge and its ready is high in the following cycle.
  // s_axi_awready is high exactly in WRITE_ACCEPT. The write handshake takes
  // it instead of decoding the state, to keep the clock gate enables of the
  // register file short.
  assign write_handshake = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_handshake  = state == READ_ACCEPT && s_axi_arvalid;

  // pick the next request, a whole write ahead of a read
  always_comb begin
    if (s_axi_awvalid && s_axi_wvalid) begin
      request = WRITE_ACCEPT;
    end else if (s_axi_arvalid) begin
      request = READ_ACCEPT;
    end else begin
      request = IDLE;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        state_next = request;
      end
      WRITE_ACCEPT: begin
        if (write_handshake) begin
          state_next = WRITE_RESPOND;
        end
      end
      WRITE_RESPOND: begin
        if (s_axi_bready) begin
          state_next = request;
        end
      end
      READ_ACCEPT: begin
        if (read_handshake) begin
          state_next = READ_RESPOND;
        end
      end
      READ_RESPOND: begin
        if (s_axi_rready) begin
          state_next = request;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      state         <= state_next;
      s_axi_awready <= state_next == WRITE_ACCEPT;
      s_axi_wready  <= state_next == WRITE_ACCEPT;
      s_axi_bvalid  <= state_next == WRITE_RESPOND;
      s_axi_arready <= state_next == READ_ACCEPT;
      s_axi_rvalid  <= state_next == READ_RESPOND;
    end
  end

  // capture the read data at the address handshake
  bo_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (read_handshake | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'h0;
    end else begin
      s_axi_rdata <= reg_read_data;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // registers update at the edge where WREADY is high
  assign reg_write      = write_handshake;
  assign reg_write_word = s_axi_awaddr[11:2];
  assign reg_write_data = s_axi_wdata;
  assign reg_read_word  = s_axi_araddr[11:2];

endmodule
