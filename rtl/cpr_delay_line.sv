// Symbol delay memories and the frequency phase delay from P1 to P13.
module cpr_delay_line
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       rst,
  // The valid bits of P13 and P15 to P18 are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]                valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]               data_p0,
  input  logic [PHASE_BITS-1:0]      phase0_p1,
  input  logic [PHASE_BITS-1:0]      freq_word_p1,
  output logic [127:0]               read_data_p15,
  output logic [3:0][PHASE_BITS-1:0] phase_p13
);

  localparam logic [5:0] READ_DISTANCE = 6'd14;    // P15 minus P1

  logic [5:0]                   write_address;
  logic [5:0]                   read_address;
  logic                         read_enable;
  logic [12:1][PHASE_BITS-1:0]  phase0_delay;       // element 1 is the P1 register of the frequency derotator
  logic [12:1][PHASE_BITS-1:0]  freq_word_delay;
  logic [3:0][PHASE_BITS-1:0]   symbol_phase;
  logic [PHASE_BITS-1:0]        double_freq_word;
  logic                         p13_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address - READ_DISTANCE;

  // SYMBOL MEMORIES
  // A cycle is written as it moves into P1 and read as it moves into P15, so
  // each port is enabled only by the valid of the cycle it serves. Read data
  // holds through invalid cycles.
  assign read_enable = valid[14];

  cpr_sram_64x64 u_sram_lo (
    .clk          (clk),
    .write_enable (valid[0]),
    .write_address(write_address),
    .write_data   (data_p0[63:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data_p15[63:0])
  );

  cpr_sram_64x64 u_sram_hi (
    .clk          (clk),
    .write_enable (valid[0]),
    .write_address(write_address),
    .write_data   (data_p0[127:64]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data_p15[127:64])
  );

  // PHASE DELAY P2 TO P12
  assign phase0_delay[1] = phase0_p1;
  assign freq_word_delay[1] = freq_word_p1;

  for (genvar stage = 2; stage <= 12; stage++) begin : g_phase
    logic                  stage_clk;
    logic [PHASE_BITS-1:0] phase0;
    logic [PHASE_BITS-1:0] freq_word;

    cpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[stage-1] | rst),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      phase0 <= phase0_delay[stage-1];
      freq_word <= freq_word_delay[stage-1];
    end

    assign phase0_delay[stage] = phase0;
    assign freq_word_delay[stage] = freq_word;
  end

  // SYMBOL PHASES P13
  assign double_freq_word = {freq_word_delay[12][PHASE_BITS-2:0], 1'b0};
  assign symbol_phase[0] = phase0_delay[12];
  assign symbol_phase[1] = phase0_delay[12] + freq_word_delay[12];
  assign symbol_phase[2] = phase0_delay[12] + double_freq_word;
  assign symbol_phase[3] = phase0_delay[12] + freq_word_delay[12] + double_freq_word;

  cpr_clock_gate u_p13_gate (
    .clk        (clk),
    .enable     (valid[12] | rst),
    .test_enable(test_enable),
    .gated_clk  (p13_clk)
  );

  always_ff @(posedge p13_clk) begin
    phase_p13 <= symbol_phase;
  end

endmodule
