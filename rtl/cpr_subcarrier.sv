// Carrier recovery partition of one subcarrier.
module cpr_subcarrier
  import cpr_pkg::*;
(
  input  logic         sym_in_valid,
  input  logic [127:0] sym_in_data,
  input  logic         core_clk,
  input  logic         core_srst_n,
  input  logic [15:0]  freq_word,
  output logic         phasor_valid,
  output logic [7:0]   phasor_re,
  output logic [7:0]   phasor_im,
  input  logic [7:0]   cfg_gain,
  output logic [5:0]   status_estimate,
  input  logic         scan_en,
  // Chains are stitched by location after the first placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  output logic         sym_out_valid,
  output logic [127:0] sym_out_data
);

  logic                                    rst;
  logic                                    root_clk;
  logic                                    input_clk;
  logic [18:0]                             valid;
  logic                                    valid_p0;
  logic [PHASE_BITS-1:0]                   fw_q;
  logic [7:0]                              gain_q;
  logic [127:0]                            data_p0;
  logic [3:0][ROTATED_BITS-1:0]            rotated0;
  logic [3:0][ROTATED_BITS-1:0]            rotated2;
  logic [PHASE_BITS-1:0]                   phase0_p1;
  logic [PHASE_BITS-1:0]                   freq_word_p1;
  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score0;
  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score2;
  logic [INDEX_BITS-1:0]                   min_index;
  logic                                    min_valid;
  logic [5:0]                              estimate;
  logic [127:0]                            read_data_p15;
  logic [3:0][PHASE_BITS-1:0]              phase_p13;

  // RESET, VALID AND ROOT GATE
  cpr_activity u_activity (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .sym_in_valid(sym_in_valid),
    .scan_en     (scan_en),
    .rst         (rst),
    .valid_p0    (valid_p0),
    .root_clk    (root_clk),
    .valid       (valid)
  );

  // FREE BRANCH REGISTERS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      fw_q <= '0;
      gain_q <= 8'd64;
    end else begin
      fw_q <= freq_word;
      gain_q <= cfg_gain;
    end
  end

  // INPUT REGISTER P0
  cpr_clock_gate u_input_gate (
    .clk        (core_clk),
    .enable     (sym_in_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_p0 <= sym_in_data;
  end

  // SCORING P1 TO P10
  cpr_freq_derotator u_freq_derotator (
    .clk         (root_clk),
    .test_enable (scan_en),
    .rst         (rst),
    .valid_p0    (valid_p0),
    .valid_p1    (valid[1]),
    .valid_p2    (valid[2]),
    .freq_word   (fw_q),
    .gain        (gain_q),
    .symbol0     (data_p0[31:0]),
    .symbol2     (data_p0[95:64]),
    .rotated0    (rotated0),
    .rotated2    (rotated2),
    .phase0_p1   (phase0_p1),
    .freq_word_p1(freq_word_p1)
  );

  cpr_test_phase_array u_test_phase_array (
    .clk        (root_clk),
    .test_enable(scan_en),
    .rst        (rst),
    .valid_p3   (valid[3]),
    .valid_p4   (valid[4]),
    .valid_p5   (valid[5]),
    .rotated0   (rotated0),
    .rotated2   (rotated2),
    .score0     (score0),
    .score2     (score2)
  );

  cpr_window_min u_window_min (
    .clk      (root_clk),
    .rst      (rst),
    .valid_p6 (valid[6]),
    .valid_p10(valid[10]),
    .score0   (score0),
    .score2   (score2),
    .min_index(min_index),
    .min_valid(min_valid)
  );

  cpr_unwrap u_unwrap (
    .clk         (root_clk),
    .rst         (rst),
    .min_index   (min_index),
    .min_valid   (min_valid),
    .estimate    (estimate),
    .phasor_valid(phasor_valid),
    .phasor_re   (phasor_re),
    .phasor_im   (phasor_im)
  );

  // OUTPUT PATH P1 TO P18
  cpr_delay_line u_delay_line (
    .clk          (root_clk),
    .test_enable  (scan_en),
    .rst          (rst),
    .valid        (valid),
    .data_p0      (data_p0),
    .phase0_p1    (phase0_p1),
    .freq_word_p1 (freq_word_p1),
    .read_data_p15(read_data_p15),
    .phase_p13    (phase_p13)
  );

  cpr_output_derotator u_output_derotator (
    .clk          (root_clk),
    .test_enable  (scan_en),
    .rst          (rst),
    .valid        (valid),
    .phase_p13    (phase_p13),
    .estimate     (estimate),
    .read_data_p15(read_data_p15),
    .out_data     (sym_out_data)
  );

  // OUTPUTS
  assign sym_out_valid = valid[18];
  assign status_estimate = estimate;
  assign scan_out = '0;

endmodule
