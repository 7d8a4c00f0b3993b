// Decision history

module bo_dech (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [1:0][19:0]      slot;
  logic [3:0][17:0][4:0] history;
  logic [1:0]            pair;
  logic [2:0]            row;

  // receive the decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest        <= 20'd0;
      latest_valid  <= 1'b0;
      latest_parity <= 1'b0;
    end else begin
      latest        <= decision;
      latest_valid  <= decision_valid;
      latest_parity <= decision_parity;
    end
  end

  // Keep each decision in the slot of its window parity. Window n takes
  // v[n-2] at its start, which was complete well before, whether or not
  // v[n-1] has arrived yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (latest_valid) begin
      slot[latest_parity] <= latest;
    end
  end

  // shift v[n-2] in at the start of window n, so entry h holds v[n-2-h]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (start) begin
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
