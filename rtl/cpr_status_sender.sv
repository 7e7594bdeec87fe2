// Core side of the status crossing, taking a snapshot whenever the handshake is idle.
module cpr_status_sender (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            status_acknowledge,   // from hclk
  input  logic            ready,
  input  logic            config_loaded,
  input  logic [15:0]     freq_word,
  input  logic [10:0]     phasor_sum_re,
  input  logic [10:0]     phasor_sum_im,
  input  logic [7:0][5:0] estimates,
  input  logic [1:0]      active_ctrl,
  input  logic [7:0]      active_sc_enable,
  input  logic [15:0]     active_freq_init,
  input  logic [15:0]     active_loop_gain,
  input  logic [31:0]     active_gain_lo,
  input  logic [31:0]     active_gain_hi,
  output logic            status_request,
  output logic            held_ready,
  output logic            held_config_loaded,
  output logic [15:0]     held_freq_word,
  output logic [10:0]     held_phasor_sum_re,
  output logic [10:0]     held_phasor_sum_im,
  output logic [7:0][5:0] held_estimates,
  output logic [1:0]      held_ctrl,
  output logic [7:0]      held_sc_enable,
  output logic [15:0]     held_freq_init,
  output logic [15:0]     held_loop_gain,
  output logic [31:0]     held_gain_lo,
  output logic [31:0]     held_gain_hi
);

  logic acknowledge_synced;
  logic capture;
  logic held_clk;

  // HANDSHAKE
  cpr_sync u_acknowledge_sync (
    .clk     (core_clk),
    .async_in(status_acknowledge),
    .sync_out(acknowledge_synced)
  );

  assign capture = !core_reset && !status_request && !acknowledge_synced;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (capture) begin
      status_request <= 1'b1;
    end else if (acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  // SNAPSHOT
  // The held word has no reset and its gate leaves the reset out, because the fabric side can still be copying it when the core reset starts.
  cpr_clock_gate u_held_gate (
    .clk        (core_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_ready <= ready;
    held_config_loaded <= config_loaded;
    held_freq_word <= freq_word;
    held_phasor_sum_re <= phasor_sum_re;
    held_phasor_sum_im <= phasor_sum_im;
    held_estimates <= estimates;
    held_ctrl <= active_ctrl;
    held_sc_enable <= active_sc_enable;
    held_freq_init <= active_freq_init;
    held_loop_gain <= active_loop_gain;
    held_gain_lo <= active_gain_lo;
    held_gain_hi <= active_gain_hi;
  end

endmodule
