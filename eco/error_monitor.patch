diff --git a/design.json b/design.json
index c4788df..7dc7355 100644
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/bo_ffe.sv",
     "rtl/bo_lane.sv",
     "rtl/bo_lane_ctrl.sv",
+    "rtl/bo_mon.sv",
     "rtl/bo_rdbk.sv",
     "rtl/bo_regs.sv",
     "rtl/bo_reset_sync.sv",
diff --git a/rtl/bing_olivine.sv b/rtl/bing_olivine.sv
index d62b53e..6c39a10 100644
--- a/rtl/bing_olivine.sv
+++ b/rtl/bing_olivine.sv
@@ -48,7 +48,9 @@ module bing_olivine (
   logic        seq_rst_n;
   logic [5:0]  ctrl;
   logic [11:0] step;
-  logic [10:0] coef_sel;
+  logic [11:0] coef_sel;
+  logic [2:0]  mon_length;
+  logic        mon_toggle;
   logic        bist_run;
   logic        eq_rx_valid;
   logic [39:0] eq_rx_sample;
@@ -93,6 +95,8 @@ module bing_olivine (
     .ctrl            (ctrl),
     .step            (step),
     .coef_sel        (coef_sel),
+    .mon_length      (mon_length),
+    .mon_toggle      (mon_toggle),
     .bist_run        (bist_run),
     .eq_rx_valid     (eq_rx_valid),
     .eq_rx_sample    (eq_rx_sample),
@@ -123,6 +127,8 @@ module bing_olivine (
     .ctrl           (ctrl),
     .step           (step),
     .coef_sel       (coef_sel),
+    .mon_length     (mon_length),
+    .mon_toggle     (mon_toggle),
     .bist_run       (bist_run),
     .rx_valid       (eq_rx_valid),
     .rx_sample      (eq_rx_sample),
diff --git a/rtl/bo_aon.sv b/rtl/bo_aon.sv
index 235c7e8..1b83992 100644
--- a/rtl/bo_aon.sv
+++ b/rtl/bo_aon.sv
@@ -43,7 +43,9 @@ module bo_aon (
   output logic        seq_rst_n,
   output logic [5:0]  ctrl,
   output logic [11:0] step,
-  output logic [10:0] coef_sel,
+  output logic [11:0] coef_sel,
+  output logic [2:0]  mon_length,
+  output logic        mon_toggle,
   output logic        bist_run,
 
   input  logic        eq_rx_valid,
@@ -130,6 +132,8 @@ module bo_aon (
     .ctrl           (ctrl),
     .step           (step),
     .coef_sel       (coef_sel),
+    .mon_length     (mon_length),
+    .mon_toggle     (mon_toggle),
     .bist_run       (bist_run),
     .bist_done      (bist_done),
     .bist_fail      (bist_fail),
diff --git a/rtl/bo_comb.sv b/rtl/bo_comb.sv
index 48a0660..ff75ede 100644
--- a/rtl/bo_comb.sv
+++ b/rtl/bo_comb.sv
@@ -30,9 +30,11 @@ module bo_comb (
   // readback
   input  logic [1:0]             key_column,
   input  logic [1:0]             key_source,
+  input  logic                   key_monitor,
   input  logic [15:0]            ffe_coefficient,
   input  logic [15:0]            snoop_a,
   input  logic [15:0]            snoop_b,
+  input  logic [15:0]            mse,
   output logic [15:0]            column_coefficient,
 
   // outputs of the symbol
@@ -42,6 +44,9 @@ module bo_comb (
   output logic [4:0]             level,
   output logic                   level_parity,
 
+  // exact sum of the symbol, for the error monitor
+  output logic signed [28:0]     y,
+
   // sgn(e) of the last two windows, by window parity
   output logic [1:0][1:0]        error_sign
 );
@@ -76,7 +81,6 @@ module bo_comb (
   logic                     y_low_carry;
   logic [13:0]              y_high_0;
   logic [13:0]              y_high_1;
-  logic signed [28:0]       y;
   logic                     y_valid;
 
   logic [2:0][19:0]         recent;
@@ -124,6 +128,8 @@ module bo_comb (
 
   logic [1:0]               key_column_copy;
   logic [1:0]               key_source_copy;
+  logic                     key_monitor_copy;
+  (* keep *) logic [15:0]   coefficient_pick;
 
   // column-end register of the lane bus
   always_ff @(posedge clk or negedge rst_n) begin
@@ -433,21 +439,30 @@ module bo_comb (
 
   assign level_parity = window_parity;
 
+  // Pick the column's coefficient as release 1.0 does. The kept wire holds
+  // that selection as one net, so that the ECO of release 1.1 reuses the
+  // cells that make it and only adds the monitor's choice behind them.
+  always_comb begin
+    case (key_column_copy)
+      2'd0:    coefficient_pick = ffe_coefficient;
+      2'd1:    coefficient_pick = snoop_a;
+      2'd2:    coefficient_pick = snoop_b;
+      default: coefficient_pick = post_cursor[key_source_copy];
+    endcase
+  end
+
   // readback of this column
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       key_column_copy    <= 2'd0;
       key_source_copy    <= 2'd0;
+      key_monitor_copy   <= 1'b0;
       column_coefficient <= 16'd0;
     end else begin
-      key_column_copy <= key_column;
-      key_source_copy <= key_source;
-      case (key_column_copy)
-        2'd0:    column_coefficient <= ffe_coefficient;
-        2'd1:    column_coefficient <= snoop_a;
-        2'd2:    column_coefficient <= snoop_b;
-        default: column_coefficient <= post_cursor[key_source_copy];
-      endcase
+      key_column_copy    <= key_column;
+      key_source_copy    <= key_source;
+      key_monitor_copy   <= key_monitor;
+      column_coefficient <= key_monitor_copy ? mse : coefficient_pick;
     end
   end
 
diff --git a/rtl/bo_eq.sv b/rtl/bo_eq.sv
index d322553..83a25bd 100644
--- a/rtl/bo_eq.sv
+++ b/rtl/bo_eq.sv
@@ -21,7 +21,9 @@ module bo_eq #(
 
   input  logic [5:0]  ctrl,
   input  logic [11:0] step,
-  input  logic [10:0] coef_sel,
+  input  logic [11:0] coef_sel,
+  input  logic [2:0]  mon_length,
+  input  logic        mon_toggle,
   input  logic        bist_run,
 
   output logic        rx_valid,
@@ -62,7 +64,7 @@ module bo_eq #(
   logic [4:0]  cycle;
   logic [5:0]  symbol;
   logic [5:0]  next_symbol;
-  logic [10:0] coef_sel_shadow;
+  logic [11:0] coef_sel_shadow;
   logic [4:0]  cycle_1;
   logic        bus_active;
   logic [4:0]  bus_cycle;
@@ -103,6 +105,7 @@ module bo_eq #(
   logic [1:0]       key_source;
   logic [1:0]       key_column;
   logic [PAIRS-1:0][15:0] column_coefficient;
+  logic             key_monitor;
 
   // band A of each pair column: channel 0 canceller, channel 1 tail
   logic [PAIRS-1:0]             a_rd_en;
@@ -155,6 +158,18 @@ module bo_eq #(
   logic [PAIRS-1:0]             level_parity;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // error monitors
+  logic                         slice_first;
+  logic                         slice_last;
+  logic [2:0]                   slice_length;
+  logic [15:0]                  period_count;
+  logic [PAIRS-1:0][28:0]       y;
+  logic [PAIRS-1:0][15:0]       mse;
+  /* verilator lint_off UNUSEDSIGNAL */
+  // the monitors run in lockstep, so pair 1's times the period count
+  logic [PAIRS-1:0]             result_load;
+  /* verilator lint_on UNUSEDSIGNAL */
+
   assign scan_out = 16'd0;
 
   // Datapath reset: the pin, the wake sequencer and a BIST run. The BIST
@@ -198,6 +213,9 @@ module bo_eq #(
     .ctrl            (ctrl),
     .step            (step),
     .coef_sel        (coef_sel),
+    .mon_length      (mon_length),
+    .mon_toggle      (mon_toggle),
+    .result_load     (result_load[1]),
     .start           (start),
     .active          (active),
     .cycle           (cycle),
@@ -212,7 +230,11 @@ module bo_eq #(
     .bus_update      (bus_update),
     .bus_step        (bus_step),
     .bus_target      (bus_target),
-    .bus_dither      (bus_dither)
+    .bus_dither      (bus_dither),
+    .slice_first     (slice_first),
+    .slice_last      (slice_last),
+    .slice_length    (slice_length),
+    .period_count    (period_count)
   );
 
   bo_txh u_txh (
@@ -267,7 +289,9 @@ module bo_eq #(
     .key_tap            (key_tap),
     .key_source         (key_source),
     .key_column         (key_column),
+    .key_monitor        (key_monitor),
     .column_coefficient (column_coefficient),
+    .period_count       (period_count),
     .coef_data          (coef_data)
   );
 
@@ -589,18 +613,34 @@ module bo_eq #(
     .latest_valid       (latest_valid),
     .key_column         (key_column),
     .key_source         (key_source),
+    .key_monitor        (key_monitor),
     .ffe_coefficient    (ffe_coefficient[0]),
     .snoop_a            (a_snoop[0]),
     .snoop_b            (b_snoop[0]),
+    .mse                (mse[0]),
     .column_coefficient (column_coefficient[0]),
     .valid              (comb_valid[0]),
     .sample             (rx_sample[9:0]),
     .decision           (rx_decision[3:0]),
     .level              (level[0]),
     .level_parity       (level_parity[0]),
+    .y                  (y[0]),
     .error_sign         (error_sign[0])
   );
 
+  bo_mon u_mon0 (
+    .clk         (clk),
+    .rst_n       (dp_rst_n),
+    .y           (y[0]),
+    .target      (level[0]),
+    .valid       (comb_valid[0]),
+    .first       (slice_first),
+    .last        (slice_last),
+    .length      (slice_length),
+    .mse         (mse[0]),
+    .result_load (result_load[0])
+  );
+
   // pair 1
   bo_ffe u_ffe1 (
     .clk         (clk),
@@ -872,18 +912,34 @@ module bo_eq #(
     .latest_valid       (latest_valid),
     .key_column         (key_column),
     .key_source         (key_source),
+    .key_monitor        (key_monitor),
     .ffe_coefficient    (ffe_coefficient[1]),
     .snoop_a            (a_snoop[1]),
     .snoop_b            (b_snoop[1]),
+    .mse                (mse[1]),
     .column_coefficient (column_coefficient[1]),
     .valid              (comb_valid[1]),
     .sample             (rx_sample[19:10]),
     .decision           (rx_decision[7:4]),
     .level              (level[1]),
     .level_parity       (level_parity[1]),
+    .y                  (y[1]),
     .error_sign         (error_sign[1])
   );
 
+  bo_mon u_mon1 (
+    .clk         (clk),
+    .rst_n       (dp_rst_n),
+    .y           (y[1]),
+    .target      (level[1]),
+    .valid       (comb_valid[1]),
+    .first       (slice_first),
+    .last        (slice_last),
+    .length      (slice_length),
+    .mse         (mse[1]),
+    .result_load (result_load[1])
+  );
+
   // pair 2
   bo_ffe u_ffe2 (
     .clk         (clk),
@@ -1155,18 +1211,34 @@ module bo_eq #(
     .latest_valid       (latest_valid),
     .key_column         (key_column),
     .key_source         (key_source),
+    .key_monitor        (key_monitor),
     .ffe_coefficient    (ffe_coefficient[2]),
     .snoop_a            (a_snoop[2]),
     .snoop_b            (b_snoop[2]),
+    .mse                (mse[2]),
     .column_coefficient (column_coefficient[2]),
     .valid              (comb_valid[2]),
     .sample             (rx_sample[29:20]),
     .decision           (rx_decision[11:8]),
     .level              (level[2]),
     .level_parity       (level_parity[2]),
+    .y                  (y[2]),
     .error_sign         (error_sign[2])
   );
 
+  bo_mon u_mon2 (
+    .clk         (clk),
+    .rst_n       (dp_rst_n),
+    .y           (y[2]),
+    .target      (level[2]),
+    .valid       (comb_valid[2]),
+    .first       (slice_first),
+    .last        (slice_last),
+    .length      (slice_length),
+    .mse         (mse[2]),
+    .result_load (result_load[2])
+  );
+
   // pair 3
   bo_ffe u_ffe3 (
     .clk         (clk),
@@ -1438,16 +1510,32 @@ module bo_eq #(
     .latest_valid       (latest_valid),
     .key_column         (key_column),
     .key_source         (key_source),
+    .key_monitor        (key_monitor),
     .ffe_coefficient    (ffe_coefficient[3]),
     .snoop_a            (a_snoop[3]),
     .snoop_b            (b_snoop[3]),
+    .mse                (mse[3]),
     .column_coefficient (column_coefficient[3]),
     .valid              (comb_valid[3]),
     .sample             (rx_sample[39:30]),
     .decision           (rx_decision[15:12]),
     .level              (level[3]),
     .level_parity       (level_parity[3]),
+    .y                  (y[3]),
     .error_sign         (error_sign[3])
   );
 
+  bo_mon u_mon3 (
+    .clk         (clk),
+    .rst_n       (dp_rst_n),
+    .y           (y[3]),
+    .target      (level[3]),
+    .valid       (comb_valid[3]),
+    .first       (slice_first),
+    .last        (slice_last),
+    .length      (slice_length),
+    .mse         (mse[3]),
+    .result_load (result_load[3])
+  );
+
 endmodule
diff --git a/rtl/bo_rdbk.sv b/rtl/bo_rdbk.sv
index 69efcfb..89d7954 100644
--- a/rtl/bo_rdbk.sv
+++ b/rtl/bo_rdbk.sv
@@ -5,7 +5,7 @@ module bo_rdbk (
   input  logic            rst_n,
 
   // COEF_SEL as shadowed at the last window start
-  input  logic [10:0]     coef_sel,
+  input  logic [11:0]     coef_sel,
 
   // selection, broadcast to the columns
   // channel 0 is the canceller, channel 1 the tail
@@ -16,8 +16,10 @@ module bo_rdbk (
   output logic [2:0]      key_tap,
   output logic [1:0]      key_source,
   output logic [1:0]      key_column,
+  output logic            key_monitor,
 
   input  logic [3:0][15:0] column_coefficient,
+  input  logic [15:0]     period_count,
   output logic [15:0]     coef_data
 );
 
@@ -31,15 +33,20 @@ module bo_rdbk (
   logic [1:0] source;
   logic [4:0] tap;
   logic [3:0] tail_index;
+  logic       monitor;
   logic       in_range;
   logic [1:0] pair_copy;
   logic       in_range_copy;
+  logic       mse_copy;
+  logic       count_copy;
+  (* keep *) logic [15:0] coefficient_pick;
 
   assign pair       = coef_sel[1:0];
   assign filter     = coef_sel[3:2];
   assign source     = coef_sel[5:4];
   assign tap        = coef_sel[10:6];
   assign tail_index = tap[3:0] - 4'd2;
+  assign monitor    = coef_sel[11];
 
   always_comb begin
     case (filter)
@@ -61,8 +68,11 @@ module bo_rdbk (
       key_tap       <= 3'd0;
       key_source    <= 2'd0;
       key_column    <= 2'd0;
+      key_monitor   <= 1'b0;
       pair_copy     <= 2'd0;
       in_range_copy <= 1'b0;
+      mse_copy      <= 1'b0;
+      count_copy    <= 1'b0;
     end else begin
       key_a_enable[0] <= (filter == CANC) && !tap[1];
       key_a_enable[1] <= (filter == TAIL) && in_range;
@@ -79,17 +89,33 @@ module bo_rdbk (
         POST:    key_column <= 2'd3;
         default: key_column <= 2'd1;
       endcase
+      key_monitor   <= monitor;
       pair_copy     <= pair;
       in_range_copy <= in_range;
+      mse_copy      <= tap == 5'd0;
+      count_copy    <= tap == 5'd1;
     end
   end
 
-  // pick the pair's column, or zero for a selection out of range
+  // Pick the pair's column, or zero for a selection out of range, as
+  // release 1.0 does. The kept wire holds that selection as one net, so that
+  // the ECO of release 1.1 reuses the cells that make it.
+  assign coefficient_pick = in_range_copy ? column_coefficient[pair_copy] : 16'd0;
+
+  // With the monitor selected, TAP 0 reads the pair's MSE from its column,
+  // TAP 1 the period count, which is the same for every pair and so joins
+  // here in the hub, and any other TAP zero
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       coef_data <= 16'd0;
+    end else if (!key_monitor) begin
+      coef_data <= coefficient_pick;
+    end else if (count_copy) begin
+      coef_data <= period_count;
+    end else if (mse_copy) begin
+      coef_data <= column_coefficient[pair_copy];
     end else begin
-      coef_data <= in_range_copy ? column_coefficient[pair_copy] : 16'd0;
+      coef_data <= 16'd0;
     end
   end
 
diff --git a/rtl/bo_regs.sv b/rtl/bo_regs.sv
index e392c6e..79f9a6f 100644
--- a/rtl/bo_regs.sv
+++ b/rtl/bo_regs.sv
@@ -21,7 +21,9 @@ module bo_regs (
 
   output logic [5:0]  ctrl,
   output logic [11:0] step,
-  output logic [10:0] coef_sel,
+  output logic [11:0] coef_sel,
+  output logic [2:0]  mon_length,
+  output logic        mon_toggle,
   output logic        bist_run,
   input  logic        bist_done,
   input  logic [13:0] bist_fail,
@@ -39,8 +41,9 @@ module bo_regs (
   localparam logic [9:0] ADDR_BIST_FAIL   = 10'h00a;
   localparam logic [9:0] ADDR_COEF_SEL    = 10'h00c;
   localparam logic [9:0] ADDR_COEF_DATA   = 10'h00d;
+  localparam logic [9:0] ADDR_MON_CTRL    = 10'h00e;
 
-  localparam logic [31:0] ID_VALUE = 32'h424f_0100;
+  localparam logic [31:0] ID_VALUE = 32'h424f_0110;
   localparam logic [2:0]  STATE_ON = 3'd5;
 
   logic        eq_on;
@@ -58,20 +61,32 @@ module bo_regs (
       step        <= 12'haac;
       pwr_settle  <= 16'h0040;
       pwr_timeout <= 16'h1000;
-      coef_sel    <= 11'h000;
+      coef_sel    <= 12'h000;
+      mon_length  <= 3'd4;
     end else if (reg_write) begin
       case (reg_write_word)
         ADDR_CTRL:        ctrl        <= reg_write_data[5:0];
         ADDR_STEP:        step        <= reg_write_data[11:0];
         ADDR_PWR_SETTLE:  pwr_settle  <= reg_write_data[15:0];
         ADDR_PWR_TIMEOUT: pwr_timeout <= reg_write_data[15:0];
-        ADDR_COEF_SEL:    coef_sel    <= reg_write_data[10:0];
+        ADDR_COEF_SEL:    coef_sel    <= reg_write_data[11:0];
+        ADDR_MON_CTRL:    mon_length  <= reg_write_data[2:0];
         default: begin
         end
       endcase
     end
   end
 
+  // Flip the toggle on every MON_CTRL write, so that the datapath restarts
+  // the monitor period even when LENGTH keeps its value.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mon_toggle <= 1'b0;
+    end else if (reg_write && reg_write_word == ADDR_MON_CTRL) begin
+      mon_toggle <= ~mon_toggle;
+    end
+  end
+
   // A supply fault wins over a clear written in the same cycle, so that no
   // fault is lost.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -119,8 +134,9 @@ module bo_regs (
       ADDR_PWR_TIMEOUT: reg_read_data = {16'h0, pwr_timeout};
       ADDR_BIST_STATUS: reg_read_data = {28'h0, |bist_flags, bist_aborted, bist_complete, bist_run};
       ADDR_BIST_FAIL:   reg_read_data = {18'h0, bist_flags};
-      ADDR_COEF_SEL:    reg_read_data = {21'h0, coef_sel};
-      ADDR_COEF_DATA:   reg_read_data = {{16{coef_data[15]}}, coef_data};
+      ADDR_COEF_SEL:    reg_read_data = {20'h0, coef_sel};
+      ADDR_COEF_DATA:   reg_read_data = {{16{coef_data[15] & ~coef_sel[11]}}, coef_data};
+      ADDR_MON_CTRL:    reg_read_data = {29'h0, mon_length};
       default:          reg_read_data = 32'h0;
     endcase
   end
diff --git a/rtl/bo_win.sv b/rtl/bo_win.sv
index 609a849..c663926 100644
--- a/rtl/bo_win.sv
+++ b/rtl/bo_win.sv
@@ -7,7 +7,12 @@ module bo_win (
   input  logic        adc_valid,
   input  logic [5:0]  ctrl,
   input  logic [11:0] step,
-  input  logic [10:0] coef_sel,
+  input  logic [11:0] coef_sel,
+  input  logic [2:0]  mon_length,
+  input  logic        mon_toggle,
+
+  // pair 1's monitor, which loads its result in this cycle
+  input  logic        result_load,
 
   // hub registers, valid in window cycle j
   output logic        start,
@@ -15,7 +20,7 @@ module bo_win (
   output logic [4:0]  cycle,
   output logic [5:0]  symbol,
   output logic [5:0]  next_symbol,
-  output logic [10:0] coef_sel_shadow,
+  output logic [11:0] coef_sel_shadow,
 
   // one cycle behind
   output logic [4:0]  cycle_1,
@@ -28,7 +33,14 @@ module bo_win (
   output logic [2:0]  bus_update,
   output logic [11:0] bus_step,
   output logic [1:0]  bus_target,
-  output logic [14:0] bus_dither
+  output logic [14:0] bus_dither,
+
+  // error monitor period of the symbol at the slicers, held from the last
+  // cycle of its window to the last cycle of the next
+  output logic        slice_first,
+  output logic        slice_last,
+  output logic [2:0]  slice_length,
+  output logic [15:0] period_count
 );
 
   logic        accept;
@@ -40,6 +52,18 @@ module bo_win (
   logic [15:0] lfsr;
   logic [2:0]  update;
 
+  logic [2:0]  length_shadow;
+  logic        toggle_shadow;
+  logic [2:0]  length_previous;
+  logic        toggle_previous;
+  logic        restart;
+  logic        period_start;
+  logic [14:0] period_mask;
+  logic [14:0] position_next;
+  logic [14:0] period_position;
+  logic        period_first;
+  logic        period_last;
+
   logic        stage_zero;
   logic        stage_parity;
   logic [2:0]  stage_update;
@@ -88,11 +112,65 @@ module bo_win (
     if (!rst_n) begin
       ctrl_shadow     <= 6'd0;
       step_shadow     <= 12'd0;
-      coef_sel_shadow <= 11'd0;
+      coef_sel_shadow <= 12'd0;
+      length_shadow   <= 3'd0;
+      toggle_shadow   <= 1'b0;
+      length_previous <= 3'd0;
+      toggle_previous <= 1'b0;
     end else if (accept) begin
       ctrl_shadow     <= ctrl;
       step_shadow     <= step;
       coef_sel_shadow <= coef_sel;
+      length_shadow   <= mon_length;
+      toggle_shadow   <= mon_toggle;
+      length_previous <= length_shadow;
+      toggle_previous <= toggle_shadow;
+    end
+  end
+
+  // Every MON_CTRL write flips the toggle and restarts the period. Two
+  // writes between symbols flip it back, so a change of LENGTH restarts it
+  // too. Symbol 0 starts a period whatever the toggle.
+  assign restart       = zero_window | (toggle_shadow != toggle_previous) | (length_shadow != length_previous);
+  assign period_start  = restart | period_last;
+  assign period_mask   = {~(7'h7f << length_shadow), 8'hff};
+  assign position_next = period_start ? 15'd0 : period_position + 15'd1;
+
+  // Place the symbol in its monitor period in the cycle after the shadows
+  // are taken, because MON_CTRL comes from the register file at the west
+  // edge with no time left for logic.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      period_position <= 15'd0;
+      period_first    <= 1'b0;
+      period_last     <= 1'b0;
+    end else if (start) begin
+      period_position <= position_next;
+      period_first    <= period_start;
+      period_last     <= position_next == period_mask;
+    end
+  end
+
+  // The combiners give a symbol's valid 39 cycles after its acceptance and
+  // the monitors load its result 5 cycles later, all within this hold.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slice_first  <= 1'b0;
+      slice_last   <= 1'b0;
+      slice_length <= 3'd0;
+    end else if (active && cycle == 5'd31) begin
+      slice_first  <= period_first;
+      slice_last   <= period_last;
+      slice_length <= length_shadow;
+    end
+  end
+
+  // count completed periods in the cycle that the results load
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      period_count <= 16'd0;
+    end else if (result_load) begin
+      period_count <= period_count + 16'd1;
     end
   end
 
diff --git a/rtl/bo_mon.sv b/rtl/bo_mon.sv
new file mode 100644
index 0000000..aa9e2d3
--- /dev/null
+++ b/rtl/bo_mon.sv
@@ -0,0 +1,127 @@
+// Error monitor of one pair
+
+module bo_mon (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // symbol from the combiner: exact sum, target level and valid
+  // The error is taken in steps of 2^7, so the low bits of y are not read.
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [28:0] y,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [4:0]  target,
+  input  logic        valid,
+
+  // period of the symbol at the slicer, from the hub
+  input  logic        first,
+  input  logic        last,
+  input  logic [2:0]  length,
+
+  output logic [15:0] mse,
+  output logic        result_load
+);
+
+  logic        near;
+  logic [6:0]  distance;
+  logic [11:0] error;
+  logic [10:0] folded;
+  logic        saturated;
+  logic [7:0]  magnitude_next;
+
+  logic        first_copy;
+  logic        last_copy;
+  logic [2:0]  length_copy;
+  logic [7:0]  magnitude;
+  logic        magnitude_valid;
+  logic [15:0] square;
+  logic        square_valid;
+  logic [15:0] sum_low;
+  logic        sum_carry;
+  logic [14:0] sum_high;
+  logic        sum_end;
+  logic [30:0] sum;
+
+  // Form q = floor(y / 2^7) - 32 T. q is in range only if floor(y / 4096)
+  // lies within eight levels of T, so the subtraction takes its low six
+  // bits and y outside -32 to 31 levels saturates at once, which keeps the
+  // carry chain short behind the combiner's output mux.
+  assign near     = y[28:17] == {12{y[28]}};
+  assign distance = {y[17], y[17:12]} - {{2{target[4]}}, target};
+  assign error    = {distance, y[11:7]};
+
+  // clamp |q| to 255
+  assign folded         = error[10:0] ^ {11{error[11]}};
+  assign saturated      = !near | |folded[10:8] | (error[11] & &folded[7:0]);
+  assign magnitude_next = saturated ? 8'hff : folded[7:0] + {7'd0, error[11]};
+
+  // y and the target hold for a window after the valid, so the data
+  // registers run free and only the strobes follow the symbol.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude <= 8'd0;
+      square    <= 16'd0;
+    end else begin
+      magnitude <= magnitude_next;
+      square    <= magnitude * magnitude;
+    end
+  end
+
+  // Copy the period of the symbol beside the monitor. The hub holds it for
+  // a window, so the copy is a cycle late but still steady when it is read,
+  // and the long wire from the hub ends at a register.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_copy  <= 1'b0;
+      last_copy   <= 1'b0;
+      length_copy <= 3'd0;
+    end else begin
+      first_copy  <= first;
+      last_copy   <= last;
+      length_copy <= length;
+    end
+  end
+
+  // pass the symbol's strobe along
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude_valid <= 1'b0;
+      square_valid    <= 1'b0;
+      sum_end         <= 1'b0;
+      result_load     <= 1'b0;
+    end else begin
+      magnitude_valid <= valid;
+      square_valid    <= magnitude_valid;
+      sum_end         <= square_valid & last_copy;
+      result_load     <= sum_end;
+    end
+  end
+
+  // Accumulate with the carry out of the low half added into the high half a
+  // cycle later. Squares come at least 32 cycles apart, so no carry is left
+  // over when the next one is added.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_low   <= 16'd0;
+      sum_carry <= 1'b0;
+      sum_high  <= 15'd0;
+    end else if (square_valid) begin
+      {sum_carry, sum_low} <= {1'b0, first_copy ? 16'd0 : sum_low} + {1'b0, square};
+      sum_high             <= first_copy ? 15'd0 : sum_high;
+    end else begin
+      sum_carry <= 1'b0;
+      sum_high  <= sum_high + {14'd0, sum_carry};
+    end
+  end
+
+  assign sum = {sum_high, sum_low};
+
+  // divide by the period of 2^(8 + length) symbols
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mse <= 16'd0;
+    end else if (result_load) begin
+      mse <= 16'(sum >> (5'd8 + {2'd0, length_copy}));
+    end
+  end
+
+endmodule
