// Common frequency estimator: phasor sum, proportional and integral loop filter, broadcast word.
module cpr_freq_estimator (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic [7:0]      phasor_valid,
  input  logic [7:0][7:0] phasor_re,
  input  logic [7:0][7:0] phasor_im,
  input  logic            freq_load,
  input  logic [15:0]     freq_init,
  input  logic            loop_enable,
  input  logic [7:0]      loop_ki,
  input  logic [7:0]      loop_kp,
  output logic [15:0]     freq_word,        // F4
  output logic [10:0]     phasor_sum_re,    // last sum with a valid report
  output logic [10:0]     phasor_sum_im
);

  logic            estimator_clk;
  logic [7:0]      f0_valid;
  logic [7:0][7:0] f0_re;
  logic [7:0][7:0] f0_im;
  logic            f1_valid;
  logic            f2_valid;
  logic            f3_changed;
  logic            estimator_enable;

  // VALIDS ON THE FREE CLOCK
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      f0_valid <= '0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_changed <= 1'b0;
    end else begin
      f0_valid <= phasor_valid;
      f1_valid <= |f0_valid;
      f2_valid <= f1_valid;
      f3_changed <= freq_load || (f2_valid && loop_enable);
    end
  end

  // CLOCK GATE
  assign estimator_enable = (|phasor_valid) || (|f0_valid) || f1_valid || f2_valid || f3_changed || freq_load || core_reset;

  cpr_clock_gate u_estimator_gate (
    .clk        (core_clk),
    .enable     (estimator_enable),
    .test_enable(scan_en),
    .gated_clk  (estimator_clk)
  );

  // F0 SPINE REGISTER
  always_ff @(posedge estimator_clk) begin
    f0_re <= phasor_re;
    f0_im <= phasor_im;
  end

  // F1 SUM OF VALID REPORTS
  logic [7:0][7:0] masked_re;
  logic [7:0][7:0] masked_im;
  logic [3:0][8:0] pair_re;
  logic [3:0][8:0] pair_im;
  logic [1:0][9:0] quad_re;
  logic [1:0][9:0] quad_im;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      masked_re[k] = f0_valid[k] ? f0_re[k] : 8'd0;
      masked_im[k] = f0_valid[k] ? f0_im[k] : 8'd0;
    end
    for (int k = 0; k < 4; k++) begin
      pair_re[k] = {masked_re[2*k][7], masked_re[2*k]} + {masked_re[2*k+1][7], masked_re[2*k+1]};
      pair_im[k] = {masked_im[2*k][7], masked_im[2*k]} + {masked_im[2*k+1][7], masked_im[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      quad_re[k] = {pair_re[2*k][8], pair_re[2*k]} + {pair_re[2*k+1][8], pair_re[2*k+1]};
      quad_im[k] = {pair_im[2*k][8], pair_im[2*k]} + {pair_im[2*k+1][8], pair_im[2*k+1]};
    end
  end

  always_ff @(posedge estimator_clk) begin
    if (core_reset) begin
      phasor_sum_re <= '0;
      phasor_sum_im <= '0;
    end else if (|f0_valid) begin
      phasor_sum_re <= {quad_re[0][9], quad_re[0]} + {quad_re[1][9], quad_re[1]};
      phasor_sum_im <= {quad_im[0][9], quad_im[0]} + {quad_im[1][9], quad_im[1]};
    end
  end

  // F2 LOOP FILTER PRODUCTS
  logic signed [19:0] integral_product;
  logic signed [19:0] proportional_product;

  always_ff @(posedge estimator_clk) begin
    integral_product <= $signed(phasor_sum_im) * $signed({1'b0, loop_ki});
    proportional_product <= $signed(phasor_sum_im) * $signed({1'b0, loop_kp});
  end

  // F3 INTEGRATOR AND WORD
  logic [23:0] integrator;
  logic [15:0] loop_word;
  logic [23:0] integrator_next;
  // The fraction bits of the word sum are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] word_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign integrator_next = integrator + {{4{integral_product[19]}}, integral_product};
  assign word_sum = integrator_next + {{4{proportional_product[19]}}, proportional_product};

  // A load wins over a phasor sum arriving in the same cycle.
  always_ff @(posedge estimator_clk) begin
    if (core_reset) begin
      integrator <= '0;
      loop_word <= '0;
    end else if (freq_load) begin
      integrator <= {freq_init, 8'd0};
      loop_word <= freq_init;
    end else if (f2_valid && loop_enable) begin
      integrator <= integrator_next;
      loop_word <= word_sum[23:8];
    end
  end

  // F4 BROADCAST REGISTER
  always_ff @(posedge estimator_clk) begin
    if (core_reset) begin
      freq_word <= '0;
    end else begin
      freq_word <= loop_word;
    end
  end

endmodule
