// Core side of the configuration crossing, holding the core copy of the registers.
module cpr_config_receiver (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        config_request,      // from hclk
  input  logic        held_freq_load,
  input  logic [1:0]  held_ctrl,
  input  logic [7:0]  held_sc_enable,
  input  logic [15:0] held_freq_init,
  input  logic [15:0] held_loop_gain,
  input  logic [31:0] held_gain_lo,
  input  logic [31:0] held_gain_hi,
  output logic        config_acknowledge,  // to hclk
  output logic        config_loaded,       // to hclk
  output logic        freq_load,
  output logic        ready,
  output logic [1:0]  active_ctrl,
  output logic [7:0]  active_sc_enable,
  output logic [15:0] active_freq_init,
  output logic [15:0] active_loop_gain,
  output logic [31:0] active_gain_lo,
  output logic [31:0] active_gain_hi
);

  logic request_synced;
  logic landing;
  logic copy_clk;
  logic [2:0] loaded_delay;

  // HANDSHAKE
  cpr_sync u_request_sync (
    .clk     (core_clk),
    .async_in(config_request),
    .sync_out(request_synced)
  );

  assign landing = request_synced && !config_acknowledge && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_synced;
    end
  end

  // CORE COPY
  cpr_clock_gate u_copy_gate (
    .clk        (core_clk),
    .enable     (landing || core_reset),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_reset) begin
      active_ctrl <= 2'h0;
      active_sc_enable <= 8'hFF;
      active_freq_init <= 16'h0000;
      active_loop_gain <= 16'h0008;
      active_gain_lo <= 32'h4040_4040;
      active_gain_hi <= 32'h4040_4040;
    end else begin
      active_ctrl <= held_ctrl;
      active_sc_enable <= held_sc_enable;
      active_freq_init <= held_freq_init;
      active_loop_gain <= held_loop_gain;
      active_gain_lo <= held_gain_lo;
      active_gain_hi <= held_gain_hi;
    end
  end

  // LOADED FLAG AND FREQUENCY LOAD
  // The first landing after a core reset always loads FREQ_INIT, whatever the held flag says.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_loaded <= 1'b0;
      freq_load <= 1'b0;
    end else begin
      config_loaded <= config_loaded || landing;
      freq_load <= landing && (held_freq_load || !config_loaded);
    end
  end

  // READY
  // READY rises 4 cycles after the first landing, once FREQ_INIT has passed F3, F4 and the partitions' word registers.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loaded_delay <= '0;
      ready <= 1'b0;
    end else begin
      loaded_delay <= {loaded_delay[1:0], config_loaded};
      ready <= loaded_delay[2];
    end
  end

endmodule
