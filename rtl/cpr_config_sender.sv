// Fabric side of the configuration crossing.
module cpr_config_sender (
  input  logic        hclk,
  input  logic        fabric_reset,
  input  logic        scan_en,
  input  logic        config_write,
  input  logic        freq_init_write,
  input  logic [1:0]  ctrl,
  input  logic [7:0]  sc_enable,
  input  logic [15:0] freq_init,
  input  logic [15:0] loop_gain,
  input  logic [31:0] gain_lo,
  input  logic [31:0] gain_hi,
  input  logic        config_acknowledge,  // from core_clk
  input  logic        config_loaded,       // from core_clk
  output logic        config_request,
  output logic        held_freq_load,
  output logic [1:0]  held_ctrl,
  output logic [7:0]  held_sc_enable,
  output logic [15:0] held_freq_init,
  output logic [15:0] held_loop_gain,
  output logic [31:0] held_gain_lo,
  output logic [31:0] held_gain_hi,
  output logic        config_busy
);

  logic acknowledge_synced;
  logic loaded_synced;
  logic dirty;
  logic load_pending;
  logic capture;
  logic held_clk;

  // SYNCHRONIZERS
  cpr_sync u_acknowledge_sync (
    .clk     (hclk),
    .async_in(config_acknowledge),
    .sync_out(acknowledge_synced)
  );

  cpr_sync u_loaded_sync (
    .clk     (hclk),
    .async_in(config_loaded),
    .sync_out(loaded_synced)
  );

  // A core that has lost its configuration reads as dirty until a transfer lands.
  assign capture = !fabric_reset && !config_request && !acknowledge_synced && (dirty || !loaded_synced);

  // DIRTY AND LOAD FLAGS
  // A write in the capture cycle is not in the captured word and keeps its flag set.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      dirty <= 1'b1;
      load_pending <= 1'b1;
    end else begin
      dirty <= config_write || (dirty && !capture);
      load_pending <= freq_init_write || (load_pending && !capture);
    end
  end

  // REQUEST
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      config_request <= 1'b0;
    end else if (capture) begin
      config_request <= 1'b1;
    end else if (acknowledge_synced) begin
      config_request <= 1'b0;
    end
  end

  // HELD WORD
  // The held word has no reset and its gate leaves the reset out, because the core can still be loading it when ahb_hresetn falls.
  cpr_clock_gate u_held_gate (
    .clk        (hclk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_freq_load <= load_pending;
    held_ctrl <= ctrl;
    held_sc_enable <= sc_enable;
    held_freq_init <= freq_init;
    held_loop_gain <= loop_gain;
    held_gain_lo <= gain_lo;
    held_gain_hi <= gain_hi;
  end

  assign config_busy = dirty || !loaded_synced || config_request || acknowledge_synced;

endmodule
