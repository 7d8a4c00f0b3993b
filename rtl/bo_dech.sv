// Decision history

module bo_dech (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        parity,
  input  logic [4:0]  cycle_1,

  // feedback levels of all pairs from the combiners
  input  logic [19:0] decision,
  input  logic        decision_valid,
  input  logic        decision_parity,

  // newest levels back to the combiners
  output logic [19:0] latest,
  output logic        latest_valid,

  // four levels of one decision pair for the DFE lanes
  output logic [19:0] levels
);

  logic                  latest_parity;
  logic [19:0]           slot [2];
  logic [3:0][17:0][4:0] history;
  logic [1:0]            pair;
  logic [2:0]            row;
  logic                  latest_clk;
  logic [1:0]            slot_clk;
  logic                  history_clk;

  // receive the decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid  <= 1'b0;
      latest_parity <= 1'b0;
    end else begin
      latest_valid  <= decision_valid;
      latest_parity <= decision_parity;
    end
  end

  // The combiners load their levels together with their valid, so the
  // levels change only where decision_valid is high.
  bo_clock_gate u_cg_latest (
    .clk         (clk),
    .enable      (decision_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest <= 20'd0;
    end else begin
      latest <= decision;
    end
  end

  // Keep each decision in the slot of its window parity. Window n takes
  // v[n-2] at its start, which was complete well before, whether or not
  // v[n-1] has arrived yet.
  for (genvar q = 0; q < 2; q++) begin : g_slot
    logic [19:0] value;

    bo_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      ((latest_valid && latest_parity == 1'(q)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[q])
    );

    always_ff @(posedge slot_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 20'd0;
      end else begin
        value <= latest;
      end
    end

    assign slot[q] = value;
  end

  // shift v[n-2] in at the start of window n, so entry h holds v[n-2-h]
  bo_clock_gate u_cg_history (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        history[p] <= {history[p][16:0], slot[parity][5*p +: 5]};
      end
    end
  end

  // broadcast v_p[n-2-2i] to v_p[n-5-2i] for window cycle 8p + i
  assign pair = cycle_1[4:3];
  assign row  = cycle_1[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      levels <= 20'd0;
    end else begin
      levels <= {history[pair][2*row + 3], history[pair][2*row + 2],
                 history[pair][2*row + 1], history[pair][2*row]};
    end
  end

endmodule
