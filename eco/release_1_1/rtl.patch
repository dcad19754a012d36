RTL change of release 1.1: THRESHOLD and its copies, the eligibility flag of the row maximum, the eligible-edge count and m = min(r, entries, E) in the merge engine. Applied by make eco-src to a copy of rtl/.

diff --git a/rtl/tmu.sv b/rtl/tmu.sv
index f905f26..aba3318 100644
--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -75,6 +75,7 @@ module tmu #(
   logic [4:0] shadow_beats;
   logic [7:0] shadow_layers;
   logic       shadow_new_seq;
+  logic [15:0] shadow_threshold;
   logic       core_busy;
   logic       core_done;
   logic       core_busy_fabric;
@@ -106,6 +107,7 @@ module tmu #(
     .shadow_beats     (shadow_beats),
     .shadow_layers    (shadow_layers),
     .shadow_new_seq   (shadow_new_seq),
+    .shadow_threshold (shadow_threshold),
     .core_busy        (core_busy_fabric),
     .core_done        (core_done_fabric),
     .core_in_reset    (core_in_reset_fabric),
@@ -132,6 +134,7 @@ module tmu #(
   logic [8:0] n_tokens;
   logic [6:0] merge_r;
   logic [4:0] merge_beats;
+  logic [15:0] threshold;
   logic       size_init;
   logic       key_start;
   logic       key_done;
@@ -150,6 +153,7 @@ module tmu #(
     .shadow_beats     (shadow_beats),
     .shadow_layers    (shadow_layers),
     .shadow_new_seq   (shadow_new_seq),
+    .shadow_threshold (shadow_threshold),
     .core_busy        (core_busy),
     .core_done        (core_done),
     .result_tokens    (result_tokens),
@@ -159,6 +163,7 @@ module tmu #(
     .n_tokens         (n_tokens),
     .merge_r          (merge_r),
     .merge_beats      (merge_beats),
+    .threshold        (threshold),
     .size_init        (size_init),
     .key_start        (key_start),
     .key_done         (key_done),
@@ -232,6 +237,7 @@ module tmu #(
   logic [15:0]        edge_score;
   logic [6:0]         edge_a;
   logic               edge_last;
+  logic               edge_eligible;
 
   tmu_sim_array #(
     .LANES (LANES)
@@ -241,6 +247,7 @@ module tmu #(
     .scan_en    (scan_en),
     .start      (similarity_start),
     .n_tokens   (n_tokens),
+    .threshold  (threshold),
     /* verilator lint_off PINCONNECTEMPTY */
     .busy       (),
     /* verilator lint_on PINCONNECTEMPTY */
@@ -262,7 +269,8 @@ module tmu #(
     /* verilator lint_off PINCONNECTEMPTY */
     .edge_b     (),
     /* verilator lint_on PINCONNECTEMPTY */
-    .edge_last  (edge_last)
+    .edge_last  (edge_last),
+    .edge_eligible (edge_eligible)
   );
 
   // top-r selector
@@ -284,6 +292,18 @@ module tmu #(
     .list_a     (list_a)
   );
 
+  // eligible edges, counted beside the selector
+  logic [6:0] eligible_count;
+
+  tmu_edge_count u_edge_count (
+    .clk            (clk),
+    .rst            (rst),
+    .clear          (topr_clear),
+    .edge_valid     (edge_valid),
+    .edge_eligible  (edge_eligible),
+    .eligible_count (eligible_count)
+  );
+
   // merge engine
   logic         act_rd_valid_unit;
   logic         act_rdata_ready_unit;
@@ -318,6 +338,7 @@ module tmu #(
     .list_ready      (list_ready),
     .list_count      (list_count),
     .list_a          (list_a),
+    .eligible_count  (eligible_count),
     /* verilator lint_off PINCONNECTEMPTY */
     .busy            (),
     /* verilator lint_on PINCONNECTEMPTY */
diff --git a/rtl/tmu_ahb_regs.sv b/rtl/tmu_ahb_regs.sv
index 3290055..51ecb32 100644
--- a/rtl/tmu_ahb_regs.sv
+++ b/rtl/tmu_ahb_regs.sv
@@ -24,6 +24,7 @@ module tmu_ahb_regs #(
   output logic [4:0]  shadow_beats,
   output logic [7:0]  shadow_layers,
   output logic        shadow_new_seq,
+  output logic [15:0] shadow_threshold,
 
   input  logic        core_busy,
   input  logic        core_done,
@@ -42,10 +43,12 @@ module tmu_ahb_regs #(
   localparam logic [3:0] REG_BEATS      = 4'd6;
   localparam logic [3:0] REG_LAYERS     = 4'd7;
   localparam logic [3:0] REG_RESULT     = 4'd8;
+  localparam logic [3:0] REG_THRESHOLD  = 4'd9;
 
   localparam logic [3:0]  CAP_LANES    = 4'(LANES);
   localparam logic [7:0]  CAP_MAX_R    = 8'd64;
   localparam logic [8:0]  CAP_MAX_N    = 9'd256;
+  localparam logic        CAP_THRESHOLD = 1'b1;
 
   logic        busy;
   logic [1:0]  irq_enable;
@@ -53,6 +56,7 @@ module tmu_ahb_regs #(
   logic [6:0]  merge;
   logic [4:0]  beats;
   logic [7:0]  layers;
+  logic [15:0] threshold;
   logic        status_done;
   logic        status_aborted;
   logic        status_key_error;
@@ -68,7 +72,7 @@ module tmu_ahb_regs #(
   logic        early_error;
 
   assign address_phase = hsel & hready & htrans[1];
-  assign mapped = (haddr[11:6] == 6'd0) & (haddr[5:2] <= REG_RESULT);
+  assign mapped = (haddr[11:6] == 6'd0) & (haddr[5:2] <= REG_THRESHOLD);
   assign well_formed = mapped & (hsize == 3'd2) & (haddr[1:0] == 2'd0);
   assign read_only_target = (haddr[5:2] == REG_CAP) | (haddr[5:2] == REG_RESULT);
   assign early_error = ~well_formed | (hwrite & read_only_target);
@@ -77,7 +81,8 @@ module tmu_ahb_regs #(
                         | (haddr[5:2] == REG_TOKENS)
                         | (haddr[5:2] == REG_MERGE)
                         | (haddr[5:2] == REG_BEATS)
-                        | (haddr[5:2] == REG_LAYERS));
+                        | (haddr[5:2] == REG_LAYERS)
+                        | (haddr[5:2] == REG_THRESHOLD));
 
   // data phase state
   logic [3:0]  data_index;
@@ -167,12 +172,14 @@ module tmu_ahb_regs #(
       merge <= 7'd64;
       beats <= 5'd24;
       layers <= 8'd1;
+      threshold <= 16'h8000;
     end else if (write_accepted) begin
       case (data_index)
         REG_TOKENS: tokens <= hwdata[8:0];
         REG_MERGE:  merge <= hwdata[6:0];
         REG_BEATS:  beats <= hwdata[4:0];
         REG_LAYERS: layers <= hwdata[7:0];
+        REG_THRESHOLD: threshold <= hwdata[15:0];
         default: ;
       endcase
     end
@@ -194,6 +201,7 @@ module tmu_ahb_regs #(
       shadow_beats <= beats;
       shadow_layers <= layers;
       shadow_new_seq <= hwdata[1];
+      shadow_threshold <= threshold;
     end
   end
 
@@ -264,7 +272,7 @@ module tmu_ahb_regs #(
     hrdata = 32'd0;
     if (read_phase) begin
       case (data_index)
-        REG_CAP:        hrdata = {11'd0, CAP_MAX_N, CAP_MAX_R, CAP_LANES};
+        REG_CAP:        hrdata = {7'd0, CAP_THRESHOLD, 3'd0, CAP_MAX_N, CAP_MAX_R, CAP_LANES};
         REG_STATUS:     hrdata = {27'd0, status_key_error, status_aborted, status_done, core_in_reset, busy};
         REG_IRQ_ENABLE: hrdata = {30'd0, irq_enable};
         REG_TOKENS:     hrdata = {23'd0, tokens};
@@ -272,6 +280,7 @@ module tmu_ahb_regs #(
         REG_BEATS:      hrdata = {27'd0, beats};
         REG_LAYERS:     hrdata = {24'd0, layers};
         REG_RESULT:     hrdata = {8'd0, result_layers_q, 7'd0, result_tokens_q};
+        REG_THRESHOLD:  hrdata = {16'd0, threshold};
         default:        hrdata = 32'd0;
       endcase
     end
diff --git a/rtl/tmu_edge_count.sv b/rtl/tmu_edge_count.sv
new file mode 100644
index 0000000..7461071
--- /dev/null
+++ b/rtl/tmu_edge_count.sv
@@ -0,0 +1,19 @@
+module tmu_edge_count (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic       clear,
+  input  logic       edge_valid,
+  input  logic       edge_eligible,
+  output logic [6:0] eligible_count
+);
+
+  // the merge list never exceeds 64 pairs, so the count stops there
+  always_ff @(posedge clk) begin
+    if (rst | clear) begin
+      eligible_count <= '0;
+    end else if (edge_valid & edge_eligible & (eligible_count != 7'd64)) begin
+      eligible_count <= eligible_count + 7'd1;
+    end
+  end
+
+endmodule
diff --git a/rtl/tmu_merge.sv b/rtl/tmu_merge.sv
index 6c2c9f7..a4253fc 100644
--- a/rtl/tmu_merge.sv
+++ b/rtl/tmu_merge.sv
@@ -8,6 +8,7 @@ module tmu_merge (
   input  logic             list_ready,
   input  logic [6:0]       list_count,
   input  logic [63:0][6:0] list_a,
+  input  logic [6:0]       eligible_count,
   output logic             busy,
   output logic             done,
   output logic [8:0]       n_out,
@@ -49,6 +50,7 @@ module tmu_merge (
   logic        running;
   logic        finished;
   logic        start;
+  logic [6:0]  pair_limit;
   logic [6:0]  pair_now;
   logic [6:0]  pair_count;
 
@@ -93,7 +95,8 @@ module tmu_merge (
 
   // layer start when the merge list is ready
   assign start = list_ready & ~running & ~finished;
-  assign pair_now = (r < list_count) ? r : list_count;
+  assign pair_limit = (r < list_count) ? r : list_count;
+  assign pair_now = (eligible_count < pair_limit) ? eligible_count : pair_limit;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/tmu_row_max.sv b/rtl/tmu_row_max.sv
index e603eb1..46e8d85 100644
--- a/rtl/tmu_row_max.sv
+++ b/rtl/tmu_row_max.sv
@@ -7,11 +7,13 @@ module tmu_row_max (
   input  logic        score_valid,
   input  logic [15:0] score,
   input  logic [6:0]  score_b,
+  input  logic [15:0] threshold,
   output logic        edge_valid,
   output logic [15:0] edge_score,
   output logic [6:0]  edge_a,
   output logic [6:0]  edge_b,
   output logic        edge_last,
+  output logic        edge_eligible,
   output logic        em_ce,
   output logic [7:0]  em_addr,
   output logic [31:0] em_wdata
@@ -19,10 +21,13 @@ module tmu_row_max (
 
   logic [15:0] best_score;
   logic [6:0]  best_b;
+  logic        best_eligible;
   logic [6:0]  row;
   logic        take;
   logic [15:0] next_score;
   logic [6:0]  next_b;
+  logic        score_eligible;
+  logic        next_eligible;
   logic        row_done;
 
   // ties keep the earlier, lower B index
@@ -31,10 +36,16 @@ module tmu_row_max (
   assign next_b = take ? score_b : best_b;
   assign row_done = score_valid & (score_b == last_b);
 
+  // each score is compared with the threshold beside the take compare, not after the take mux,
+  // so the path from the lanes stays as short as it was
+  assign score_eligible = $signed(score) >= $signed(threshold);
+  assign next_eligible = take ? score_eligible : best_eligible;
+
   always_ff @(posedge clk) begin
     if (score_valid) begin
       best_score <= next_score;
       best_b <= next_b;
+      best_eligible <= next_eligible;
     end
   end
 
@@ -63,6 +74,7 @@ module tmu_row_max (
       edge_score <= next_score;
       edge_a <= row;
       edge_b <= next_b;
+      edge_eligible <= next_eligible;
     end
   end
 
diff --git a/rtl/tmu_sequencer.sv b/rtl/tmu_sequencer.sv
index b8dfd6d..6c1b062 100644
--- a/rtl/tmu_sequencer.sv
+++ b/rtl/tmu_sequencer.sv
@@ -8,6 +8,7 @@ module tmu_sequencer (
   input  logic [4:0] shadow_beats,
   input  logic [7:0] shadow_layers,
   input  logic       shadow_new_seq,
+  input  logic [15:0] shadow_threshold,
   output logic       core_busy,
   output logic       core_done,
   output logic [8:0] result_tokens,
@@ -18,6 +19,7 @@ module tmu_sequencer (
   output logic [8:0] n_tokens,
   output logic [6:0] merge_r,
   output logic [4:0] merge_beats,
+  output logic [15:0] threshold,
   output logic       size_init,
 
   output logic       key_start,
@@ -133,6 +135,7 @@ module tmu_sequencer (
       run_layers <= shadow_layers;
       merge_r <= shadow_merge;
       merge_beats <= shadow_beats;
+      threshold <= shadow_threshold;
     end
   end
 
diff --git a/rtl/tmu_sim_array.sv b/rtl/tmu_sim_array.sv
index 26422e9..ee8c4d6 100644
--- a/rtl/tmu_sim_array.sv
+++ b/rtl/tmu_sim_array.sv
@@ -6,6 +6,7 @@ module tmu_sim_array #(
   input  logic                  scan_en,
   input  logic                  start,
   input  logic [8:0]            n_tokens,
+  input  logic [15:0]           threshold,
   output logic                  busy,
   output logic [3:0]            a_ce,
   output logic [7:0]            a_addr,
@@ -23,7 +24,8 @@ module tmu_sim_array #(
   output logic [15:0]           edge_score,
   output logic [6:0]            edge_a,
   output logic [6:0]            edge_b,
-  output logic                  edge_last
+  output logic                  edge_last,
+  output logic                  edge_eligible
 );
 
   // schedule copies: lane l requests from copy l, its read data returns three cycles later
@@ -266,11 +268,13 @@ module tmu_sim_array #(
     .score_valid (merged_valid),
     .score       (merged_score),
     .score_b     (merged_b),
+    .threshold   (threshold),
     .edge_valid  (edge_valid),
     .edge_score  (edge_score),
     .edge_a      (edge_a),
     .edge_b      (edge_b),
     .edge_last   (edge_last),
+    .edge_eligible (edge_eligible),
     .em_ce       (em_ce),
     .em_addr     (em_addr),
     .em_wdata    (em_wdata)
