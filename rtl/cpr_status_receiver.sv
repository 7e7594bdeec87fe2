// Fabric side of the status crossing, holding the status registers.
module cpr_status_receiver (
  input  logic            hclk,
  input  logic            fabric_reset,
  input  logic            scan_en,
  input  logic            status_request,       // from core_clk
  input  logic            held_ready,
  input  logic            held_config_loaded,
  input  logic [15:0]     held_freq_word,
  input  logic [10:0]     held_phasor_sum_re,
  input  logic [10:0]     held_phasor_sum_im,
  input  logic [7:0][5:0] held_estimates,
  input  logic [1:0]      held_ctrl,
  input  logic [7:0]      held_sc_enable,
  input  logic [15:0]     held_freq_init,
  input  logic [15:0]     held_loop_gain,
  input  logic [31:0]     held_gain_lo,
  input  logic [31:0]     held_gain_hi,
  output logic            status_acknowledge,
  output logic            status_ready,
  output logic            status_config_loaded,
  output logic [15:0]     status_freq_word,
  output logic [10:0]     status_phasor_sum_re,
  output logic [10:0]     status_phasor_sum_im,
  output logic [7:0][5:0] status_estimates,
  output logic [1:0]      status_ctrl,
  output logic [7:0]      status_sc_enable,
  output logic [15:0]     status_freq_init,
  output logic [15:0]     status_loop_gain,
  output logic [31:0]     status_gain_lo,
  output logic [31:0]     status_gain_hi
);

  logic request_synced;
  logic landing;
  logic status_clk;

  // HANDSHAKE
  cpr_sync u_request_sync (
    .clk     (hclk),
    .async_in(status_request),
    .sync_out(request_synced)
  );

  assign landing = request_synced && !status_acknowledge && !fabric_reset;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_synced;
    end
  end

  // STATUS REGISTERS
  cpr_clock_gate u_status_gate (
    .clk        (hclk),
    .enable     (landing || fabric_reset),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (fabric_reset) begin
      status_ready <= 1'b0;
      status_config_loaded <= 1'b0;
      status_freq_word <= '0;
      status_phasor_sum_re <= '0;
      status_phasor_sum_im <= '0;
      status_estimates <= '0;
      status_ctrl <= '0;
      status_sc_enable <= '0;
      status_freq_init <= '0;
      status_loop_gain <= '0;
      status_gain_lo <= '0;
      status_gain_hi <= '0;
    end else begin
      status_ready <= held_ready;
      status_config_loaded <= held_config_loaded;
      status_freq_word <= held_freq_word;
      status_phasor_sum_re <= held_phasor_sum_re;
      status_phasor_sum_im <= held_phasor_sum_im;
      status_estimates <= held_estimates;
      status_ctrl <= held_ctrl;
      status_sc_enable <= held_sc_enable;
      status_freq_init <= held_freq_init;
      status_loop_gain <= held_loop_gain;
      status_gain_lo <= held_gain_lo;
      status_gain_hi <= held_gain_hi;
    end
  end

endmodule
