--- a/designs/cpr_subcarrier.json
+++ b/designs/cpr_subcarrier.json
@@ -32,6 +32,7 @@
   "bench": {
     "top": "marfa_cpr_tb",
     "files": [
+      "rtl/cpr_lock_pkg.sv",
       "rtl/cpr_sync.sv",
       "rtl/cpr_reset_sync.sv",
       "rtl/cpr_reset_ctrl.sv",
--- a/rtl/cpr_delay_line.sv
+++ b/rtl/cpr_delay_line.sv
@@ -5,7 +5,7 @@
   input  logic                       clk,
   input  logic                       test_enable,
   input  logic                       rst,
-  // The valid bits of P13 and P15 to P18 are not used here.
+  // Only the valid bits of P0, P1, P12 and P14 are used here.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [18:0]                valid,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -18,14 +18,20 @@
 
   localparam logic [5:0] READ_DISTANCE = 6'd14;    // P15 minus P1
 
-  logic [5:0]                   write_address;
-  logic [5:0]                   read_address;
-  logic                         read_enable;
-  logic [12:1][PHASE_BITS-1:0]  phase0_delay;       // element 1 is the P1 register of the frequency derotator
-  logic [12:1][PHASE_BITS-1:0]  freq_word_delay;
-  logic [3:0][PHASE_BITS-1:0]   symbol_phase;
-  logic [PHASE_BITS-1:0]        double_freq_word;
-  logic                         p13_clk;
+  localparam int PHASE_ENTRIES = 11;                // P12 minus P1
+  localparam int POINTER_BITS = $clog2(PHASE_ENTRIES);
+
+  logic [5:0]                                   write_address;
+  logic [5:0]                                   read_address;
+  logic                                         read_enable;
+  logic [POINTER_BITS-1:0]                      phase_pointer;   // entry loaded on the coming edge
+  logic [PHASE_ENTRIES-1:0][PHASE_BITS-1:0]     phase0_entry;
+  logic [PHASE_ENTRIES-1:0][PHASE_BITS-1:0]     freq_word_entry;
+  logic [PHASE_BITS-1:0]                        phase0_p12;
+  logic [PHASE_BITS-1:0]                        freq_word_p12;
+  logic [3:0][PHASE_BITS-1:0]                   symbol_phase;
+  logic [PHASE_BITS-1:0]                        double_freq_word;
+  logic                                         p13_clk;
 
   // POINTERS
   always_ff @(posedge clk) begin
@@ -64,37 +70,46 @@
     .read_data    (read_data_p15[127:64])
   );
 
-  // PHASE DELAY P2 TO P12
-  assign phase0_delay[1] = phase0_p1;
-  assign freq_word_delay[1] = freq_word_p1;
-
-  for (genvar stage = 2; stage <= 12; stage++) begin : g_phase
-    logic                  stage_clk;
-    logic [PHASE_BITS-1:0] phase0;
-    logic [PHASE_BITS-1:0] freq_word;
+  // PHASE RING P1 TO P12
+  // A cycle's phases are written at the pointer as the cycle leaves P1 and read at the
+  // pointer as it leaves P12. The pointer steps on every edge of the root gate, as the
+  // valid bits do, so a cycle valid in P12 left P1 exactly PHASE_ENTRIES edges earlier
+  // with no reset since, and its entry has not been written again. phase_p13 thus loads
+  // on valid[12] what the last of eleven stage registers would give. An entry keeps a
+  // stale phase through gaps, which phase_p13 can take only in reset.
+  always_ff @(posedge clk) begin
+    if (rst || phase_pointer == POINTER_BITS'(PHASE_ENTRIES - 1)) begin
+      phase_pointer <= '0;
+    end else begin
+      phase_pointer <= phase_pointer + 1'b1;
+    end
+  end
+
+  for (genvar i = 0; i < PHASE_ENTRIES; i++) begin : g_entry
+    logic entry_clk;
 
     cpr_clock_gate u_gate (
       .clk        (clk),
-      .enable     (valid[stage-1] | rst),
+      .enable     ((valid[1] & (phase_pointer == POINTER_BITS'(i))) | rst),
       .test_enable(test_enable),
-      .gated_clk  (stage_clk)
+      .gated_clk  (entry_clk)
     );
 
-    always_ff @(posedge stage_clk) begin
-      phase0 <= phase0_delay[stage-1];
-      freq_word <= freq_word_delay[stage-1];
+    always_ff @(posedge entry_clk) begin
+      phase0_entry[i] <= phase0_p1;
+      freq_word_entry[i] <= freq_word_p1;
     end
-
-    assign phase0_delay[stage] = phase0;
-    assign freq_word_delay[stage] = freq_word;
   end
 
+  assign phase0_p12 = phase0_entry[phase_pointer];
+  assign freq_word_p12 = freq_word_entry[phase_pointer];
+
   // SYMBOL PHASES P13
-  assign double_freq_word = {freq_word_delay[12][PHASE_BITS-2:0], 1'b0};
-  assign symbol_phase[0] = phase0_delay[12];
-  assign symbol_phase[1] = phase0_delay[12] + freq_word_delay[12];
-  assign symbol_phase[2] = phase0_delay[12] + double_freq_word;
-  assign symbol_phase[3] = phase0_delay[12] + freq_word_delay[12] + double_freq_word;
+  assign double_freq_word = {freq_word_p12[PHASE_BITS-2:0], 1'b0};
+  assign symbol_phase[0] = phase0_p12;
+  assign symbol_phase[1] = phase0_p12 + freq_word_p12;
+  assign symbol_phase[2] = phase0_p12 + double_freq_word;
+  assign symbol_phase[3] = phase0_p12 + freq_word_p12 + double_freq_word;
 
   cpr_clock_gate u_p13_gate (
     .clk        (clk),
--- a/rtl/cpr_output_derotator.sv
+++ b/rtl/cpr_output_derotator.sv
@@ -17,6 +17,7 @@
 
   localparam int PRODUCT_BITS = 16;    // 8-bit coordinate times 9-bit coefficient, at most 32640 in magnitude
   localparam int SUM_BITS = 17;
+  localparam int ROUNDED_BITS = SUM_BITS - 8;
 
   // The angle table is indexed by the estimate register as it stands, so no
   // multiply by TEST_PHASES is needed. Entries with an index of TEST_PHASES or
@@ -40,9 +41,13 @@
     return product;
   endfunction
 
-  function automatic logic [7:0] round_saturate(input logic signed [SUM_BITS-1:0] sum);
+  function automatic logic [ROUNDED_BITS-1:0] round_sum(input logic signed [SUM_BITS-1:0] sum);
     logic signed [SUM_BITS-1:0] rounded;
     rounded = (sum + SUM_BITS'(128)) >>> 8;
+    return rounded[ROUNDED_BITS-1:0];
+  endfunction
+
+  function automatic logic [7:0] saturate(input logic signed [ROUNDED_BITS-1:0] rounded);
     if (rounded > 127) begin
       return 8'h7f;
     end else if (rounded < -128) begin
@@ -61,7 +66,9 @@
   logic [3:0][COEFF_BITS-1:0]             cosine_p16;
   logic [3:0][COEFF_BITS-1:0]             sine_p16;
   logic [3:0][3:0][7:0]                   symbol_p16;     // [symbol][coordinate]
-  logic signed [PRODUCT_BITS-1:0]         product_p17 [4][2][4];    // [symbol][polarization][term]
+  logic signed [PRODUCT_BITS-1:0]         product [4][2][4];    // [symbol][polarization][term]
+  logic [3:0][3:0][ROUNDED_BITS-1:0]      rounded;
+  logic [3:0][3:0][ROUNDED_BITS-1:0]      rounded_p17;
   logic [3:0][3:0][7:0]                   rotated;
 
   // STAGE GATES
@@ -110,24 +117,38 @@
     sine_p16 <= sine_p15;
   end
 
-  // P17 PRODUCTS
-  always_ff @(posedge stage_clk[17]) begin
+  // P17 PRODUCTS, SUMS AND ROUNDING
+  // The sums are rounded ahead of the register, which then holds 9 bits per
+  // coordinate instead of two 16-bit products. Saturation waits for P18.
+  always_comb begin
     for (int symbol = 0; symbol < 4; symbol++) begin
       for (int polarization = 0; polarization < 2; polarization++) begin
-        product_p17[symbol][polarization][0] <= multiply(symbol_p16[symbol][2 * polarization], cosine_p16[symbol]);
-        product_p17[symbol][polarization][1] <= multiply(symbol_p16[symbol][2 * polarization + 1], sine_p16[symbol]);
-        product_p17[symbol][polarization][2] <= multiply(symbol_p16[symbol][2 * polarization + 1], cosine_p16[symbol]);
-        product_p17[symbol][polarization][3] <= multiply(symbol_p16[symbol][2 * polarization], sine_p16[symbol]);
+        product[symbol][polarization][0] = multiply(symbol_p16[symbol][2 * polarization], cosine_p16[symbol]);
+        product[symbol][polarization][1] = multiply(symbol_p16[symbol][2 * polarization + 1], sine_p16[symbol]);
+        product[symbol][polarization][2] = multiply(symbol_p16[symbol][2 * polarization + 1], cosine_p16[symbol]);
+        product[symbol][polarization][3] = multiply(symbol_p16[symbol][2 * polarization], sine_p16[symbol]);
       end
     end
   end
 
-  // P18 SUMS, ROUNDING AND SATURATION
   always_comb begin
     for (int symbol = 0; symbol < 4; symbol++) begin
       for (int polarization = 0; polarization < 2; polarization++) begin
-        rotated[symbol][2 * polarization] = round_saturate(product_p17[symbol][polarization][0] + product_p17[symbol][polarization][1]);
-        rotated[symbol][2 * polarization + 1] = round_saturate(product_p17[symbol][polarization][2] - product_p17[symbol][polarization][3]);
+        rounded[symbol][2 * polarization] = round_sum(product[symbol][polarization][0] + product[symbol][polarization][1]);
+        rounded[symbol][2 * polarization + 1] = round_sum(product[symbol][polarization][2] - product[symbol][polarization][3]);
+      end
+    end
+  end
+
+  always_ff @(posedge stage_clk[17]) begin
+    rounded_p17 <= rounded;
+  end
+
+  // P18 SATURATION
+  always_comb begin
+    for (int symbol = 0; symbol < 4; symbol++) begin
+      for (int coordinate = 0; coordinate < 4; coordinate++) begin
+        rotated[symbol][coordinate] = saturate(rounded_p17[symbol][coordinate]);
       end
     end
   end
--- a/rtl/cpr_subcarrier.sv
+++ b/rtl/cpr_subcarrier.sv
@@ -109,14 +109,15 @@
   );
 
   cpr_window_min u_window_min (
-    .clk      (root_clk),
-    .rst      (rst),
-    .valid_p6 (valid[6]),
-    .valid_p10(valid[10]),
-    .score0   (score0),
-    .score2   (score2),
-    .min_index(min_index),
-    .min_valid(min_valid)
+    .clk        (root_clk),
+    .test_enable(scan_en),
+    .rst        (rst),
+    .valid_p6   (valid[6]),
+    .valid_p10  (valid[10]),
+    .score0     (score0),
+    .score2     (score2),
+    .min_index  (min_index),
+    .min_valid  (min_valid)
   );
 
   cpr_unwrap u_unwrap (
--- a/rtl/cpr_window_min.sv
+++ b/rtl/cpr_window_min.sv
@@ -3,6 +3,7 @@
   import cpr_pkg::*;
 (
   input  logic                                    clk,
+  input  logic                                    test_enable,
   input  logic                                    rst,
   input  logic                                    valid_p6,
   input  logic                                    valid_p10,
@@ -12,9 +13,13 @@
   output logic                                    min_valid
 );
 
+  localparam int POINTER_BITS = $clog2(WINDOW_PAIRS);
+
   logic [TEST_PHASES-1:0][SCORE_BITS-1:0]                   previous_score2;
   logic [TEST_PHASES-1:0][PAIR_BITS-1:0]                    pair;
-  logic [TEST_PHASES-1:0][WINDOW_PAIRS-1:0][PAIR_BITS-1:0]  history;
+  logic [WINDOW_PAIRS-1:0][TEST_PHASES-1:0][PAIR_BITS-1:0]  history;        // ring entries of all phases
+  logic [POINTER_BITS-1:0]                                  pointer;        // entry loaded on the coming edge
+  logic [TEST_PHASES-1:0][PAIR_BITS-1:0]                    oldest_pair;
   logic [TEST_PHASES-1:0][WINDOW_BITS-1:0]                  window_sum;
   logic                                                     window_valid;   // valid of the cycle in P11
 
@@ -37,22 +42,47 @@
     end else begin
       for (int k = 0; k < TEST_PHASES; k++) begin
         previous_score2[k] <= valid_p6 ? score2[k] : '0;
-        window_sum[k] <= window_sum[k] + WINDOW_BITS'(pair[k]) - WINDOW_BITS'(history[k][WINDOW_PAIRS-1]);
+        window_sum[k] <= window_sum[k] + WINDOW_BITS'(pair[k]) - WINDOW_BITS'(oldest_pair[k]);
       end
       window_valid <= valid_p10;
     end
   end
 
   // PAIR HISTORY
-  // The history is cleared by shifting in zeros rather than by a reset term on every flop.
-  // A core reset lasts more than eight cycles and keeps the root gate open, so the history
-  // is empty when the reset ends.
+  // A ring of WINDOW_PAIRS entries, each behind its own gate. The entry at the pointer
+  // holds the pair loaded WINDOW_PAIRS edges earlier, which the window sum drops on the edge
+  // that overwrites it. The pointer wraps by overflow, so WINDOW_PAIRS must be a power of 2.
   always_ff @(posedge clk) begin
-    for (int k = 0; k < TEST_PHASES; k++) begin
-      history[k] <= {history[k][WINDOW_PAIRS-2:0], rst ? PAIR_BITS'(0) : pair[k]};
+    if (rst) begin
+      pointer <= '0;
+    end else begin
+      pointer <= pointer + 1'b1;
     end
   end
 
+  // The reset opens every entry gate, so one edge in reset clears the ring. The shift
+  // register of release 1.0 took eight, and the two agree only after a reset that long,
+  // which the minimum length of the core reset gives.
+  for (genvar i = 0; i < WINDOW_PAIRS; i++) begin : g_entry
+    logic                                   entry_clk;
+    logic [TEST_PHASES-1:0][PAIR_BITS-1:0]  pairs;
+
+    cpr_clock_gate u_gate (
+      .clk        (clk),
+      .enable     ((pointer == POINTER_BITS'(i)) | rst),
+      .test_enable(test_enable),
+      .gated_clk  (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      pairs <= rst ? '0 : pair;
+    end
+
+    assign history[i] = pairs;
+  end
+
+  assign oldest_pair = history[pointer];
+
   // MINIMUM
   // Every pair of sums is compared in parallel, with ties going to the lower index,
   // to keep the stage at one comparator and an AND tree for any TEST_PHASES.
--- a/tests/gating_tb.sv
+++ b/tests/gating_tb.sv
@@ -1,14 +1,18 @@
 package gating_pkg;
 
   import cpr_pkg::TEST_PHASES;
+  import cpr_pkg::WINDOW_PAIRS;
 
   localparam int SUBCARRIERS = 8;
   localparam int STAGES = 19;                // P0 to P18
+  localparam int PHASE_ENTRIES = 11;         // P12 minus P1
   localparam int MAX_ERRORS_SHOWN = 10;
 
   typedef enum int {
     ROOT,            // partition root gate
     STAGE,           // partition gate of one stage's data registers
+    RING_ENTRY,      // partition gate of one entry of the window's pair history
+    PHASE_ENTRY,     // partition gate of one entry of the delay line's phase ring
     INPUT_BANK,
     OUTPUT_BANK,
     ESTIMATOR,
@@ -30,6 +34,8 @@
   bit  config_quiet = 1'b0;                  // no configuration transfer or frequency load can be in flight
   bit  root [SUBCARRIERS];
   bit  stage [SUBCARRIERS][STAGES];
+  bit  ring_entry [SUBCARRIERS][WINDOW_PAIRS];
+  bit  phase_entry [SUBCARRIERS][PHASE_ENTRIES];
   bit  input_bank [SUBCARRIERS];
   bit  output_bank [SUBCARRIERS];
   bit  estimator = 1'b0;
@@ -44,6 +50,7 @@
   gate_kind_t kinds [$];
   int         subcarriers [$];
   int         stages [$];
+  int         entries [$];
   int         opened [$];     // judged edges with the gate expected open
   int         closed [$];
   int         partition_probes = 0;
@@ -73,11 +80,13 @@
   endfunction
 
   // Stage j is the stage whose registers the gate loads, so its enable is the valid of the cycle in P(j-1).
-  function automatic void classify(string path, output gate_kind_t kind, output int subcarrier, output int stage_number);
+  function automatic void classify(string path, output gate_kind_t kind, output int subcarrier, output int stage_number,
+                                   output int entry_number);
     string rest;
     kind = UNKNOWN;
     subcarrier = -1;
     stage_number = -1;
+    entry_number = -1;
 
     // Top
     case (path)
@@ -105,6 +114,19 @@
     subcarrier = path[4] - "0";
     rest = path.substr(6, path.len() - 1);
     kind = STAGE;
+    for (int i = 0; i < WINDOW_PAIRS; i++) begin
+      if (rest == $sformatf("u_window_min.g_entry[%0d].u_gate", i)) begin
+        kind = RING_ENTRY;
+        entry_number = i;
+      end
+    end
+    for (int i = 0; i < PHASE_ENTRIES; i++) begin
+      if (rest == $sformatf("u_delay_line.g_entry[%0d].u_gate", i)) begin
+        kind = PHASE_ENTRY;
+        entry_number = i;
+      end
+    end
+    if (kind == RING_ENTRY || kind == PHASE_ENTRY) return;
     if (rest == "u_activity.u_root_gate") begin
       kind = ROOT;
     end else if (rest == "u_input_gate") begin
@@ -115,7 +137,6 @@
       for (int j = 1; j < STAGES; j++) begin
         if (j <= 3 && rest == $sformatf("u_freq_derotator.u_gate_p%0d", j)) stage_number = j;
         if (j >= 4 && j <= 6 && rest == $sformatf("u_test_phase_array.u_gate_p%0d", j)) stage_number = j;
-        if (j >= 2 && j <= 12 && rest == $sformatf("u_delay_line.g_phase[%0d].u_gate", j)) stage_number = j;
         if (j >= 14 && rest == $sformatf("u_output_derotator.g_gate[%0d].u_gate", j)) stage_number = j;
       end
       if (stage_number < 0) kind = UNKNOWN;
@@ -126,14 +147,16 @@
     gate_kind_t kind;
     int subcarrier;
     int stage_number;
+    int entry_number;
     string path;
     path = gate_path(full);
-    classify(path, kind, subcarrier, stage_number);
+    classify(path, kind, subcarrier, stage_number, entry_number);
     if (kind == UNKNOWN) note_error($sformatf("clock gate %s is not one that the specification describes", path));
     names.push_back(path);
     kinds.push_back(kind);
     subcarriers.push_back(subcarrier);
     stages.push_back(stage_number);
+    entries.push_back(entry_number);
     opened.push_back(0);
     closed.push_back(0);
     return names.size() - 1;
@@ -155,13 +178,17 @@
   function automatic void judge_core_gate(int id, logic seen);
     int k;
     int j;
+    int i;
     if (!judge_core) return;
     if (count_estimator && kinds[id] == ESTIMATOR && seen === 1'b1) estimator_open++;
     k = subcarriers[id];
     j = stages[id];
+    i = entries[id];
     case (kinds[id])
       ROOT:        judge(id, seen, root[k], "core_clk", core_edges);
       STAGE:       judge(id, seen, stage[k][j], "core_clk", core_edges);
+      RING_ENTRY:  judge(id, seen, ring_entry[k][i], "core_clk", core_edges);
+      PHASE_ENTRY: judge(id, seen, phase_entry[k][i], "core_clk", core_edges);
       INPUT_BANK:  judge(id, seen, input_bank[k], "core_clk", core_edges);
       OUTPUT_BANK: judge(id, seen, output_bank[k], "core_clk", core_edges);
       ESTIMATOR:   if (config_quiet || core_reset) judge(id, seen, estimator, "core_clk", core_edges);
@@ -253,6 +280,7 @@
 module gating_tb;
 
   import gating_pkg::*;
+  import cpr_pkg::WINDOW_PAIRS;
 
   localparam logic [11:0] REG_CTRL      = 12'h004;
   localparam logic [11:0] REG_SC_ENABLE = 12'h008;
@@ -267,7 +295,8 @@
   localparam real DRIVE_DELAY = 0.1;
   localparam real SAMPLE_DELAY = 0.2;        // inside the high phase of either clock
 
-  localparam int PARTITION_GATES = 25;       // root and 24 stage gates
+  localparam int STAGE_GATES = 13;
+  localparam int PARTITION_GATES = 1 + STAGE_GATES + WINDOW_PAIRS + PHASE_ENTRIES;
   localparam int TOP_GATES = 21;
 
   // CLOCKS
@@ -401,6 +430,8 @@
   bit rst = 1'b0;
   bit bank_valid [SUBCARRIERS];
   bit valid [SUBCARRIERS][STAGES];          // valid of the cycle held in P0 to P18
+  int ring_pointer [SUBCARRIERS];           // window history entry that the next root edge loads
+  int phase_pointer [SUBCARRIERS];          // phase ring entry that the next valid P1 cycle loads
   bit phasor_valid [SUBCARRIERS];
   bit out_bank_valid [SUBCARRIERS];
   bit f0_valid = 1'b0;
@@ -443,6 +474,8 @@
       root[k] = rst;
       for (int j = 0; j < STAGES; j++) root[k] |= valid[k][j];
       for (int j = 1; j < STAGES; j++) stage[k][j] = valid[k][j-1] || rst;
+      for (int i = 0; i < WINDOW_PAIRS; i++) ring_entry[k][i] = rst || (root[k] && ring_pointer[k] == i);
+      for (int i = 0; i < PHASE_ENTRIES; i++) phase_entry[k][i] = rst || (valid[k][1] && phase_pointer[k] == i);
       output_bank[k] = valid[k][STAGES-1] || rst;
       any_phasor |= phasor_valid[k];
     end
@@ -454,6 +487,8 @@
     f1_valid = !rst && f0_valid;
     f0_valid = !rst && any_phasor;
     for (int k = 0; k < SUBCARRIERS; k++) begin
+      if (root[k]) ring_pointer[k] = rst ? 0 : (ring_pointer[k] + 1) % WINDOW_PAIRS;
+      if (root[k]) phase_pointer[k] = rst ? 0 : (phase_pointer[k] + 1) % PHASE_ENTRIES;
       out_bank_valid[k] = !rst && valid[k][STAGES-1];
       phasor_valid[k] = !rst && valid[k][13] && valid[k][14];
       for (int j = STAGES - 1; j > 0; j--) valid[k][j] = !rst && valid[k][j-1];
@@ -696,11 +731,13 @@
     partition_ports = $test$plusargs("partition_ports");
     count[ROOT] = 0;
     count[STAGE] = 0;
+    count[RING_ENTRY] = 0;
+    count[PHASE_ENTRY] = 0;
     foreach (names[id]) begin
       if (!count.exists(kinds[id])) count[kinds[id]] = 0;
       count[kinds[id]]++;
       case (kinds[id])
-        ROOT, STAGE, INPUT_BANK, OUTPUT_BANK, ESTIMATOR, CONFIG_COPY: begin
+        ROOT, STAGE, RING_ENTRY, PHASE_ENTRY, INPUT_BANK, OUTPUT_BANK, ESTIMATOR, CONFIG_COPY: begin
           if (opened[id] == 0 || closed[id] == 0) note_error($sformatf("%s was judged open %0d times and closed %0d times", names[id], opened[id], closed[id]));
         end
         CONFIG_HELD, SNAPSHOT: if (closed[id] == 0) note_error($sformatf("%s was never judged closed", names[id]));
@@ -708,8 +745,11 @@
         default: ;
       endcase
     end
-    if (count[ROOT] != SUBCARRIERS || count[STAGE] != SUBCARRIERS * (PARTITION_GATES - 1)) begin
-      note_error($sformatf("found %0d root gates and %0d stage gates, expected %0d and %0d", count[ROOT], count[STAGE], SUBCARRIERS, SUBCARRIERS * (PARTITION_GATES - 1)));
+    if (count[ROOT] != SUBCARRIERS || count[STAGE] != SUBCARRIERS * STAGE_GATES || count[RING_ENTRY] != SUBCARRIERS * WINDOW_PAIRS ||
+        count[PHASE_ENTRY] != SUBCARRIERS * PHASE_ENTRIES) begin
+      note_error($sformatf("found %0d root gates, %0d stage gates, %0d ring entry gates and %0d phase entry gates, expected %0d, %0d, %0d and %0d",
+                           count[ROOT], count[STAGE], count[RING_ENTRY], count[PHASE_ENTRY], SUBCARRIERS, SUBCARRIERS * STAGE_GATES,
+                           SUBCARRIERS * WINDOW_PAIRS, SUBCARRIERS * PHASE_ENTRIES));
     end
     if (names.size() != SUBCARRIERS * PARTITION_GATES + TOP_GATES) begin
       note_error($sformatf("found %0d clock gates, expected %0d", names.size(), SUBCARRIERS * PARTITION_GATES + TOP_GATES));
