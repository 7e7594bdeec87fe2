diff --git a/design.json b/design.json
index c735ddc..d9a4e7f 100644
--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/cpr_pkg.sv",
     "rtl/cpr_tables_pkg.sv",
+    "rtl/cpr_lock_pkg.sv",
     "rtl/cpr_clock_gate.sv",
     "rtl/cpr_sync.sv",
     "rtl/cpr_reset_sync.sv",
@@ -68,13 +69,13 @@
       "+test=scoring",
       "+test=gaps",
       "+test=amplitude",
-      "+test=freq_min_gain",
-      "+test=freq_max_gain",
-      "+test=freq_init",
-      "+test=reset_core",
+      "+test=freq_min_gain,lock_acquire",
+      "+test=freq_max_gain,lock_tracking",
+      "+test=freq_init,lock_freq_init",
+      "+test=reset_core,lock_reset",
       "+test=reset_fabric",
       "+test=reset_sweep +seed=1 +verilator+rand+reset+2",
-      "+test=registers",
+      "+test=registers,lock_config",
       "+test=idle"
     ]
   },
diff --git a/rtl/cpr_ahb_slave.sv b/rtl/cpr_ahb_slave.sv
index c7f02c2..36775d9 100644
--- a/rtl/cpr_ahb_slave.sv
+++ b/rtl/cpr_ahb_slave.sv
@@ -1,6 +1,7 @@
 // AHB-Lite register slave with the configuration and status registers.
 module cpr_ahb_slave
   import cpr_pkg::*;
+  import cpr_lock_pkg::*;
 (
   input  logic            hclk,
   input  logic            ahb_hresetn,
@@ -23,6 +24,7 @@ module cpr_ahb_slave
   output logic [15:0]     loop_gain,
   output logic [31:0]     gain_lo,
   output logic [31:0]     gain_hi,
+  output logic [18:0]     lock_cfg,         // LOCK_LEN above LOCK_THR
   output logic            config_write,
   output logic            freq_init_write,
   input  logic            config_busy,
@@ -37,7 +39,9 @@ module cpr_ahb_slave
   input  logic [15:0]     status_freq_init,
   input  logic [15:0]     status_loop_gain,
   input  logic [31:0]     status_gain_lo,
-  input  logic [31:0]     status_gain_hi
+  input  logic [31:0]     status_gain_hi,
+  input  logic            status_locked,
+  input  logic [18:0]     status_lock_cfg
 );
 
   // REGISTER MAP
@@ -48,6 +52,7 @@ module cpr_ahb_slave
   localparam logic [4:0] WORD_LOOP_GAIN = 5'h04;
   localparam logic [4:0] WORD_GAIN_LO = 5'h05;
   localparam logic [4:0] WORD_GAIN_HI = 5'h06;
+  localparam logic [4:0] WORD_LOCK_CFG = 5'h07;
   localparam logic [4:0] WORD_STATUS = 5'h08;
   localparam logic [4:0] WORD_FREQ_WORD = 5'h09;
   localparam logic [4:0] WORD_PHASOR_SUM = 5'h0A;
@@ -57,8 +62,9 @@ module cpr_ahb_slave
   localparam logic [4:0] WORD_ACTIVE_LOOP = 5'h0E;
   localparam logic [4:0] WORD_ACTIVE_GAIN_LO = 5'h0F;
   localparam logic [4:0] WORD_ACTIVE_GAIN_HI = 5'h10;
+  localparam logic [4:0] WORD_ACTIVE_LOCK = 5'h11;
 
-  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(TEST_PHASES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(TEST_PHASES), 8'h02};
 
   // ADDRESS PHASE
   logic       transfer;
@@ -69,8 +75,8 @@ module cpr_ahb_slave
 
   assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign word = ahb_haddr[6:2];
-  assign mapped = ahb_haddr[11:7] == 5'd0 && word != 5'h07 && word <= WORD_ACTIVE_GAIN_HI;
-  assign writable = word >= WORD_CTRL && word <= WORD_GAIN_HI;
+  assign mapped = ahb_haddr[11:7] == 5'd0 && word <= WORD_ACTIVE_LOCK;
+  assign writable = word >= WORD_CTRL && word <= WORD_LOCK_CFG;
   assign bad_access = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !mapped || (ahb_hwrite && !writable);
 
   // DATA PHASE STATE
@@ -114,6 +120,7 @@ module cpr_ahb_slave
       loop_gain <= 16'h0008;
       gain_lo <= 32'h4040_4040;
       gain_hi <= 32'h4040_4040;
+      lock_cfg <= LOCK_CFG_RESET;
     end else if (write_phase) begin
       case (data_word)
         WORD_CTRL: ctrl <= ahb_hwdata[1:0];
@@ -122,6 +129,7 @@ module cpr_ahb_slave
         WORD_LOOP_GAIN: loop_gain <= ahb_hwdata[15:0];
         WORD_GAIN_LO: gain_lo <= ahb_hwdata;
         WORD_GAIN_HI: gain_hi <= ahb_hwdata;
+        WORD_LOCK_CFG: lock_cfg <= {ahb_hwdata[23:16], ahb_hwdata[10:0]};
         default: ;
       endcase
     end
@@ -139,7 +147,8 @@ module cpr_ahb_slave
       WORD_LOOP_GAIN: read_value = {16'd0, loop_gain};
       WORD_GAIN_LO: read_value = gain_lo;
       WORD_GAIN_HI: read_value = gain_hi;
-      WORD_STATUS: read_value = {29'd0, status_config_loaded, config_busy, status_ready};
+      WORD_LOCK_CFG: read_value = {8'd0, lock_cfg[18:11], 5'd0, lock_cfg[10:0]};
+      WORD_STATUS: read_value = {28'd0, status_locked, status_config_loaded, config_busy, status_ready};
       WORD_FREQ_WORD: read_value = {16'd0, status_freq_word};
       WORD_PHASOR_SUM: read_value = {5'd0, status_phasor_sum_im, 5'd0, status_phasor_sum_re};
       WORD_EST_LO: read_value = {2'd0, status_estimates[3], 2'd0, status_estimates[2], 2'd0, status_estimates[1], 2'd0, status_estimates[0]};
@@ -148,6 +157,7 @@ module cpr_ahb_slave
       WORD_ACTIVE_LOOP: read_value = {16'd0, status_loop_gain};
       WORD_ACTIVE_GAIN_LO: read_value = status_gain_lo;
       WORD_ACTIVE_GAIN_HI: read_value = status_gain_hi;
+      WORD_ACTIVE_LOCK: read_value = {8'd0, status_lock_cfg[18:11], 5'd0, status_lock_cfg[10:0]};
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/cpr_config_receiver.sv b/rtl/cpr_config_receiver.sv
index 566857f..a115f4a 100644
--- a/rtl/cpr_config_receiver.sv
+++ b/rtl/cpr_config_receiver.sv
@@ -1,5 +1,7 @@
 // Core side of the configuration crossing, holding the core copy of the registers.
-module cpr_config_receiver (
+module cpr_config_receiver
+  import cpr_lock_pkg::*;
+(
   input  logic        core_clk,
   input  logic        core_reset,
   input  logic        scan_en,
@@ -11,6 +13,7 @@ module cpr_config_receiver (
   input  logic [15:0] held_loop_gain,
   input  logic [31:0] held_gain_lo,
   input  logic [31:0] held_gain_hi,
+  input  logic [18:0] held_lock_cfg,
   output logic        config_acknowledge,  // to hclk
   output logic        config_loaded,       // to hclk
   output logic        freq_load,
@@ -20,7 +23,10 @@ module cpr_config_receiver (
   output logic [15:0] active_freq_init,
   output logic [15:0] active_loop_gain,
   output logic [31:0] active_gain_lo,
-  output logic [31:0] active_gain_hi
+  output logic [31:0] active_gain_hi,
+  output logic [18:0] active_lock_cfg,
+  output logic        config_landed,       // cycle after each landing
+  output logic        lock_changed         // that landing changed LOCK_CFG or LOOP_EN
 );
 
   logic request_synced;
@@ -61,6 +67,7 @@ module cpr_config_receiver (
       active_loop_gain <= 16'h0008;
       active_gain_lo <= 32'h4040_4040;
       active_gain_hi <= 32'h4040_4040;
+      active_lock_cfg <= LOCK_CFG_RESET;
     end else begin
       active_ctrl <= held_ctrl;
       active_sc_enable <= held_sc_enable;
@@ -68,6 +75,25 @@ module cpr_config_receiver (
       active_loop_gain <= held_loop_gain;
       active_gain_lo <= held_gain_lo;
       active_gain_hi <= held_gain_hi;
+      active_lock_cfg <= held_lock_cfg;
+    end
+  end
+
+  // LANDING FOR THE LOCK COUNTER
+  // The change flag sits behind the copy gate, as the copy does, so the held word is read only on a landing edge.
+  always_ff @(posedge copy_clk) begin
+    if (core_reset) begin
+      lock_changed <= 1'b0;
+    end else begin
+      lock_changed <= held_lock_cfg != active_lock_cfg || held_ctrl[1] != active_ctrl[1];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      config_landed <= 1'b0;
+    end else begin
+      config_landed <= landing;
     end
   end
 
diff --git a/rtl/cpr_config_sender.sv b/rtl/cpr_config_sender.sv
index 172e83b..47110d7 100644
--- a/rtl/cpr_config_sender.sv
+++ b/rtl/cpr_config_sender.sv
@@ -11,6 +11,7 @@ module cpr_config_sender (
   input  logic [15:0] loop_gain,
   input  logic [31:0] gain_lo,
   input  logic [31:0] gain_hi,
+  input  logic [18:0] lock_cfg,
   input  logic        config_acknowledge,  // from core_clk
   input  logic        config_loaded,       // from core_clk
   output logic        config_request,
@@ -21,6 +22,7 @@ module cpr_config_sender (
   output logic [15:0] held_loop_gain,
   output logic [31:0] held_gain_lo,
   output logic [31:0] held_gain_hi,
+  output logic [18:0] held_lock_cfg,
   output logic        config_busy
 );
 
@@ -87,6 +89,7 @@ module cpr_config_sender (
     held_loop_gain <= loop_gain;
     held_gain_lo <= gain_lo;
     held_gain_hi <= gain_hi;
+    held_lock_cfg <= lock_cfg;
   end
 
   assign config_busy = dirty || !loaded_synced || config_request || acknowledge_synced;
diff --git a/rtl/cpr_freq_estimator.sv b/rtl/cpr_freq_estimator.sv
index a23af72..decd4fe 100644
--- a/rtl/cpr_freq_estimator.sv
+++ b/rtl/cpr_freq_estimator.sv
@@ -11,9 +11,14 @@ module cpr_freq_estimator (
   input  logic            loop_enable,
   input  logic [7:0]      loop_ki,
   input  logic [7:0]      loop_kp,
+  input  logic            config_landed,
+  input  logic            lock_changed,
+  input  logic [10:0]     lock_threshold,
+  input  logic [7:0]      lock_length,
   output logic [15:0]     freq_word,        // F4
   output logic [10:0]     phasor_sum_re,    // last sum with a valid report
-  output logic [10:0]     phasor_sum_im
+  output logic [10:0]     phasor_sum_im,
+  output logic            locked
 );
 
   logic            estimator_clk;
@@ -24,6 +29,7 @@ module cpr_freq_estimator (
   logic            f2_valid;
   logic            f3_changed;
   logic            estimator_enable;
+  logic [4:0]      lock_hold;
 
   // VALIDS ON THE FREE CLOCK
   always_ff @(posedge core_clk) begin
@@ -41,7 +47,7 @@ module cpr_freq_estimator (
   end
 
   // CLOCK GATE
-  assign estimator_enable = (|phasor_valid) || (|f0_valid) || f1_valid || f2_valid || f3_changed || freq_load || core_reset;
+  assign estimator_enable = (|phasor_valid) || (|f0_valid) || f1_valid || f2_valid || f3_changed || freq_load || core_reset || lock_hold != 5'd0 || config_landed;
 
   cpr_clock_gate u_estimator_gate (
     .clk        (core_clk),
@@ -89,6 +95,22 @@ module cpr_freq_estimator (
     end
   end
 
+  // F1 COPY OF SUM_IM FOR THE LOCK COMPARE
+  // Kept as a register of its own so that the compare does not load the path to the F2 products.
+  // Its next state is that of phasor_sum_im, hold included, so the two share one input and the
+  // copy adds only its own input pins to the F0 to F1 path.
+  logic [10:0] lock_sum_im;
+
+  always_ff @(posedge estimator_clk) begin
+    if (core_reset) begin
+      lock_sum_im <= '0;
+    end else if (|f0_valid) begin
+      lock_sum_im <= {quad_im[0][9], quad_im[0]} + {quad_im[1][9], quad_im[1]};
+    end else begin
+      lock_sum_im <= phasor_sum_im;
+    end
+  end
+
   // F2 LOOP FILTER PRODUCTS
   logic signed [19:0] integral_product;
   logic signed [19:0] proportional_product;
@@ -98,6 +120,16 @@ module cpr_freq_estimator (
     proportional_product <= $signed(phasor_sum_im) * $signed({1'b0, loop_kp});
   end
 
+  // F2 LOCK COMPARE
+  logic [10:0] lock_magnitude;    // 0 to 1024
+  logic        lock_within;
+
+  assign lock_magnitude = lock_sum_im[10] ? -lock_sum_im : lock_sum_im;
+
+  always_ff @(posedge estimator_clk) begin
+    lock_within <= lock_magnitude <= lock_threshold;
+  end
+
   // F3 INTEGRATOR AND WORD
   logic [23:0] integrator;
   logic [15:0] loop_word;
@@ -124,6 +156,39 @@ module cpr_freq_estimator (
     end
   end
 
+  // F3 LOCK COUNT
+  // The sums that reach F3 on the 16 edges after a load were scored with the old word, so the count stays at 0 until the first sum of the loaded word.
+  localparam logic [4:0] LOAD_HOLD = 5'd16;
+
+  logic [7:0] lock_count;
+  logic       lock_clear;
+
+  assign lock_clear = config_landed && lock_changed;
+
+  always_ff @(posedge estimator_clk) begin
+    if (core_reset) begin
+      lock_count <= '0;
+      lock_hold <= '0;
+    end else if (freq_load) begin
+      lock_count <= '0;
+      lock_hold <= LOAD_HOLD;
+    end else if (lock_hold != 5'd0) begin
+      lock_count <= '0;
+      lock_hold <= lock_hold - 5'd1;
+    end else if (lock_clear || !loop_enable) begin
+      lock_count <= '0;
+    end else if (f2_valid) begin
+      if (!lock_within) begin
+        lock_count <= '0;
+      end else if (lock_count != 8'hFF) begin
+        lock_count <= lock_count + 8'd1;
+      end
+    end
+  end
+
+  // The new length is in place one edge before the count is cleared, so LOCKED is held at 0 in that cycle.
+  assign locked = lock_length != 8'd0 && lock_count >= lock_length && !lock_clear;
+
   // F4 BROADCAST REGISTER
   always_ff @(posedge estimator_clk) begin
     if (core_reset) begin
diff --git a/rtl/cpr_lock_pkg.sv b/rtl/cpr_lock_pkg.sv
new file mode 100644
index 0000000..8ddec96
--- /dev/null
+++ b/rtl/cpr_lock_pkg.sv
@@ -0,0 +1,10 @@
+// Reset values of the loop lock configuration.
+package cpr_lock_pkg;
+
+  // LOCK_CFG RESET VALUES
+  localparam int LOCK_THR_STEPS = 2;                   // partition steps allowed in one sum
+  localparam logic [10:0] LOCK_THR_RESET = 11'(LOCK_THR_STEPS * int'(cpr_tables_pkg::ph_im(1)));
+  localparam logic [7:0] LOCK_LEN_RESET = 8'd64;
+  localparam logic [18:0] LOCK_CFG_RESET = {LOCK_LEN_RESET, LOCK_THR_RESET};
+
+endpackage
diff --git a/rtl/cpr_status_receiver.sv b/rtl/cpr_status_receiver.sv
index 366220d..53ce1ff 100644
--- a/rtl/cpr_status_receiver.sv
+++ b/rtl/cpr_status_receiver.sv
@@ -16,6 +16,8 @@ module cpr_status_receiver (
   input  logic [15:0]     held_loop_gain,
   input  logic [31:0]     held_gain_lo,
   input  logic [31:0]     held_gain_hi,
+  input  logic            held_locked,
+  input  logic [18:0]     held_lock_cfg,
   output logic            status_acknowledge,
   output logic            status_ready,
   output logic            status_config_loaded,
@@ -28,7 +30,9 @@ module cpr_status_receiver (
   output logic [15:0]     status_freq_init,
   output logic [15:0]     status_loop_gain,
   output logic [31:0]     status_gain_lo,
-  output logic [31:0]     status_gain_hi
+  output logic [31:0]     status_gain_hi,
+  output logic            status_locked,
+  output logic [18:0]     status_lock_cfg
 );
 
   logic request_synced;
@@ -74,6 +78,8 @@ module cpr_status_receiver (
       status_loop_gain <= '0;
       status_gain_lo <= '0;
       status_gain_hi <= '0;
+      status_locked <= 1'b0;
+      status_lock_cfg <= '0;
     end else begin
       status_ready <= held_ready;
       status_config_loaded <= held_config_loaded;
@@ -87,6 +93,8 @@ module cpr_status_receiver (
       status_loop_gain <= held_loop_gain;
       status_gain_lo <= held_gain_lo;
       status_gain_hi <= held_gain_hi;
+      status_locked <= held_locked;
+      status_lock_cfg <= held_lock_cfg;
     end
   end
 
diff --git a/rtl/cpr_status_sender.sv b/rtl/cpr_status_sender.sv
index 1dfe404..914d5b0 100644
--- a/rtl/cpr_status_sender.sv
+++ b/rtl/cpr_status_sender.sv
@@ -16,6 +16,8 @@ module cpr_status_sender (
   input  logic [15:0]     active_loop_gain,
   input  logic [31:0]     active_gain_lo,
   input  logic [31:0]     active_gain_hi,
+  input  logic            locked,
+  input  logic [18:0]     active_lock_cfg,
   output logic            status_request,
   output logic            held_ready,
   output logic            held_config_loaded,
@@ -28,7 +30,9 @@ module cpr_status_sender (
   output logic [15:0]     held_freq_init,
   output logic [15:0]     held_loop_gain,
   output logic [31:0]     held_gain_lo,
-  output logic [31:0]     held_gain_hi
+  output logic [31:0]     held_gain_hi,
+  output logic            held_locked,
+  output logic [18:0]     held_lock_cfg
 );
 
   logic acknowledge_synced;
@@ -76,6 +80,8 @@ module cpr_status_sender (
     held_loop_gain <= active_loop_gain;
     held_gain_lo <= active_gain_lo;
     held_gain_hi <= active_gain_hi;
+    held_locked <= locked;
+    held_lock_cfg <= active_lock_cfg;
   end
 
 endmodule
diff --git a/rtl/marfa_cpr.sv b/rtl/marfa_cpr.sv
index 94f2c5f..22c4f6b 100644
--- a/rtl/marfa_cpr.sv
+++ b/rtl/marfa_cpr.sv
@@ -126,7 +126,10 @@ module marfa_cpr (
   logic [15:0]     active_loop_gain;
   logic [31:0]     active_gain_lo;
   logic [31:0]     active_gain_hi;
+  logic [18:0]     active_lock_cfg;
   logic [7:0][7:0] active_gain;    // byte k feeds u_sc<k>
+  logic            config_landed;
+  logic            lock_changed;
 
   assign active_gain = {active_gain_hi, active_gain_lo};
 
@@ -307,22 +310,28 @@ module marfa_cpr (
   // FREQUENCY ESTIMATOR
   logic [10:0] phasor_sum_re;
   logic [10:0] phasor_sum_im;
+  logic        locked;
 
   cpr_freq_estimator u_freq_estimator (
-    .core_clk     (core_clk),
-    .core_reset   (core_reset),
-    .scan_en      (scan_en),
-    .phasor_valid (phasor_valid),
-    .phasor_re    (phasor_re),
-    .phasor_im    (phasor_im),
-    .freq_load    (freq_load),
-    .freq_init    (active_freq_init),
-    .loop_enable  (active_ctrl[1]),
-    .loop_ki      (active_loop_gain[7:0]),
-    .loop_kp      (active_loop_gain[15:8]),
-    .freq_word    (freq_word),
-    .phasor_sum_re(phasor_sum_re),
-    .phasor_sum_im(phasor_sum_im)
+    .core_clk      (core_clk),
+    .core_reset    (core_reset),
+    .scan_en       (scan_en),
+    .phasor_valid  (phasor_valid),
+    .phasor_re     (phasor_re),
+    .phasor_im     (phasor_im),
+    .freq_load     (freq_load),
+    .freq_init     (active_freq_init),
+    .loop_enable   (active_ctrl[1]),
+    .loop_ki       (active_loop_gain[7:0]),
+    .loop_kp       (active_loop_gain[15:8]),
+    .config_landed (config_landed),
+    .lock_changed  (lock_changed),
+    .lock_threshold(active_lock_cfg[10:0]),
+    .lock_length   (active_lock_cfg[18:11]),
+    .freq_word     (freq_word),
+    .phasor_sum_re (phasor_sum_re),
+    .phasor_sum_im (phasor_sum_im),
+    .locked        (locked)
   );
 
   // REGISTER SLAVE
@@ -333,6 +342,7 @@ module marfa_cpr (
   logic [15:0] loop_gain;
   logic [31:0] gain_lo;
   logic [31:0] gain_hi;
+  logic [18:0] lock_cfg;
   logic        config_write;
   logic        freq_init_write;
   logic        config_busy;
@@ -349,6 +359,8 @@ module marfa_cpr (
   logic [15:0]     status_loop_gain;
   logic [31:0]     status_gain_lo;
   logic [31:0]     status_gain_hi;
+  logic            status_locked;
+  logic [18:0]     status_lock_cfg;
 
   // The system releases ahb_hresetn synchronously to hclk, so it is used without a synchronizer.
   assign fabric_reset = !ahb_hresetn;
@@ -372,6 +384,7 @@ module marfa_cpr (
     .loop_gain           (loop_gain),
     .gain_lo             (gain_lo),
     .gain_hi             (gain_hi),
+    .lock_cfg            (lock_cfg),
     .config_write        (config_write),
     .freq_init_write     (freq_init_write),
     .config_busy         (config_busy),
@@ -386,7 +399,9 @@ module marfa_cpr (
     .status_freq_init    (status_freq_init),
     .status_loop_gain    (status_loop_gain),
     .status_gain_lo      (status_gain_lo),
-    .status_gain_hi      (status_gain_hi)
+    .status_gain_hi      (status_gain_hi),
+    .status_locked       (status_locked),
+    .status_lock_cfg     (status_lock_cfg)
   );
 
   // CONFIGURATION CROSSING
@@ -399,6 +414,7 @@ module marfa_cpr (
   logic [15:0] held_loop_gain;
   logic [31:0] held_gain_lo;
   logic [31:0] held_gain_hi;
+  logic [18:0] held_lock_cfg;
 
   cpr_config_sender u_config_sender (
     .hclk              (hclk),
@@ -412,6 +428,7 @@ module marfa_cpr (
     .loop_gain         (loop_gain),
     .gain_lo           (gain_lo),
     .gain_hi           (gain_hi),
+    .lock_cfg          (lock_cfg),
     .config_acknowledge(config_acknowledge),
     .config_loaded     (config_loaded),
     .config_request    (config_request),
@@ -422,6 +439,7 @@ module marfa_cpr (
     .held_loop_gain    (held_loop_gain),
     .held_gain_lo      (held_gain_lo),
     .held_gain_hi      (held_gain_hi),
+    .held_lock_cfg     (held_lock_cfg),
     .config_busy       (config_busy)
   );
 
@@ -437,6 +455,7 @@ module marfa_cpr (
     .held_loop_gain    (held_loop_gain),
     .held_gain_lo      (held_gain_lo),
     .held_gain_hi      (held_gain_hi),
+    .held_lock_cfg     (held_lock_cfg),
     .config_acknowledge(config_acknowledge),
     .config_loaded     (config_loaded),
     .freq_load         (freq_load),
@@ -446,7 +465,10 @@ module marfa_cpr (
     .active_freq_init  (active_freq_init),
     .active_loop_gain  (active_loop_gain),
     .active_gain_lo    (active_gain_lo),
-    .active_gain_hi    (active_gain_hi)
+    .active_gain_hi    (active_gain_hi),
+    .active_lock_cfg   (active_lock_cfg),
+    .config_landed     (config_landed),
+    .lock_changed      (lock_changed)
   );
 
   // STATUS CROSSING
@@ -464,6 +486,8 @@ module marfa_cpr (
   logic [15:0]     snapshot_loop_gain;
   logic [31:0]     snapshot_gain_lo;
   logic [31:0]     snapshot_gain_hi;
+  logic            snapshot_locked;
+  logic [18:0]     snapshot_lock_cfg;
 
   cpr_status_sender u_status_sender (
     .core_clk          (core_clk),
@@ -482,6 +506,8 @@ module marfa_cpr (
     .active_loop_gain  (active_loop_gain),
     .active_gain_lo    (active_gain_lo),
     .active_gain_hi    (active_gain_hi),
+    .locked            (locked),
+    .active_lock_cfg   (active_lock_cfg),
     .status_request    (status_request),
     .held_ready        (snapshot_ready),
     .held_config_loaded(snapshot_config_loaded),
@@ -494,7 +520,9 @@ module marfa_cpr (
     .held_freq_init    (snapshot_freq_init),
     .held_loop_gain    (snapshot_loop_gain),
     .held_gain_lo      (snapshot_gain_lo),
-    .held_gain_hi      (snapshot_gain_hi)
+    .held_gain_hi      (snapshot_gain_hi),
+    .held_locked       (snapshot_locked),
+    .held_lock_cfg     (snapshot_lock_cfg)
   );
 
   cpr_status_receiver u_status_receiver (
@@ -514,6 +542,8 @@ module marfa_cpr (
     .held_loop_gain      (snapshot_loop_gain),
     .held_gain_lo        (snapshot_gain_lo),
     .held_gain_hi        (snapshot_gain_hi),
+    .held_locked         (snapshot_locked),
+    .held_lock_cfg       (snapshot_lock_cfg),
     .status_acknowledge  (status_acknowledge),
     .status_ready        (status_ready),
     .status_config_loaded(status_config_loaded),
@@ -526,7 +556,9 @@ module marfa_cpr (
     .status_freq_init    (status_freq_init),
     .status_loop_gain    (status_loop_gain),
     .status_gain_lo      (status_gain_lo),
-    .status_gain_hi      (status_gain_hi)
+    .status_gain_hi      (status_gain_hi),
+    .status_locked       (status_locked),
+    .status_lock_cfg     (status_lock_cfg)
   );
 
   // SCAN
