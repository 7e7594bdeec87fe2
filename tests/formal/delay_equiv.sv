// Phase ring delay line beside the stage register delay line, on the same inputs.
module delay_equiv
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_srst_n,
  input  logic                   sym_in_valid,
  input  logic [127:0]           data_p0,
  input  logic [PHASE_BITS-1:0]  phase0_p1,
  input  logic [PHASE_BITS-1:0]  freq_word_p1
);

  localparam int RESET_EDGES = 8;
  localparam int PHASE_ENTRIES = 11;

  logic                         rst;
  logic                         valid_p0;
  logic                         root_clk;
  logic [18:0]                  valid;
  logic [127:0]                 shift_read_data;
  logic [3:0][PHASE_BITS-1:0]   shift_phase;
  logic [127:0]                 ring_read_data;
  logic [3:0][PHASE_BITS-1:0]   ring_phase;
  logic                         phase_loaded;        // phase_p13 last loaded by a valid cycle
  logic [3:0]                   edges = '0;          // edges since the start, held at RESET_EDGES
  logic [3:0]                   reset_edges = '0;    // edges of the reset now running, held at RESET_EDGES

  // RESET AND VALID PIPELINE
  // The partition's own, so that both delay lines see valid bits that shift on the root
  // gate's clock and clear in reset. The scan test enable is held low.
  cpr_activity u_activity (
    .core_clk    (clk),
    .core_srst_n (core_srst_n),
    .sym_in_valid(sym_in_valid),
    .scan_en     (1'b0),
    .rst         (rst),
    .valid_p0    (valid_p0),
    .root_clk    (root_clk),
    .valid       (valid)
  );

  // DELAY LINES
  // Every register of both starts unknown.
  cpr_delay_line_shift u_shift (
    .clk          (root_clk),
    .test_enable  (1'b0),
    .rst          (rst),
    .valid        (valid),
    .data_p0      (data_p0),
    .phase0_p1    (phase0_p1),
    .freq_word_p1 (freq_word_p1),
    .read_data_p15(shift_read_data),
    .phase_p13    (shift_phase)
  );

  cpr_delay_line u_ring (
    .clk          (root_clk),
    .test_enable  (1'b0),
    .rst          (rst),
    .valid        (valid),
    .data_p0      (data_p0),
    .phase0_p1    (phase0_p1),
    .freq_word_p1 (freq_word_p1),
    .read_data_p15(ring_read_data),
    .phase_p13    (ring_phase)
  );

  // RESET
  // Both start in reset, and a later reset also lasts RESET_EDGES edges or more.
  always_ff @(posedge clk) begin
    if (edges < RESET_EDGES) begin
      edges <= edges + 4'd1;
    end
    if (!rst) begin
      reset_edges <= '0;
    end else if (reset_edges < RESET_EDGES) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always_comb begin
    if (edges < RESET_EDGES || (reset_edges != 0 && reset_edges < RESET_EDGES)) begin
      assume (rst);
    end
  end

  // LOADS OF PHASE_P13
  // phase_p13 also loads in reset, from a stage or an entry that nothing ties together,
  // so it is compared from the first valid load after a reset on.
  always_ff @(posedge root_clk) begin
    if (valid[12]) begin
      phase_loaded <= 1'b1;
    end else if (rst) begin
      phase_loaded <= 1'b0;
    end
  end

  // OUTPUTS AND SRAM PORTS
  // The checks are immediate, so they hold in every step of the solver.
  always_comb begin
    if (edges == RESET_EDGES) begin
      if (phase_loaded) begin
        assert (ring_phase == shift_phase);
      end
      assert (ring_read_data == shift_read_data);
      assert (u_ring.u_sram_lo.write_enable == u_shift.u_sram_lo.write_enable);
      assert (u_ring.u_sram_lo.write_address == u_shift.u_sram_lo.write_address);
      assert (u_ring.u_sram_lo.write_data == u_shift.u_sram_lo.write_data);
      assert (u_ring.u_sram_lo.read_enable == u_shift.u_sram_lo.read_enable);
      assert (u_ring.u_sram_lo.read_address == u_shift.u_sram_lo.read_address);
      assert (u_ring.u_sram_hi.write_enable == u_shift.u_sram_hi.write_enable);
      assert (u_ring.u_sram_hi.write_address == u_shift.u_sram_hi.write_address);
      assert (u_ring.u_sram_hi.write_data == u_shift.u_sram_hi.write_data);
      assert (u_ring.u_sram_hi.read_enable == u_shift.u_sram_hi.read_enable);
      assert (u_ring.u_sram_hi.read_address == u_shift.u_sram_hi.read_address);
    end
  end

  // STATE MAPPING
  // The stage register of Pn holds the phases of the cycle in Pn, which the ring keeps in
  // the entry n - 1 behind the pointer. A reset clears the valid bits and both pointers on
  // its first edge. These make the proof inductive in a few steps.
  always_comb begin
    assert (edges <= RESET_EDGES);
    assert (reset_edges <= RESET_EDGES);
    if (edges < RESET_EDGES) begin
      assert (reset_edges == edges);
    end

    if (reset_edges != 0) begin
      assert (valid[18:1] == '0);
      assert (u_ring.phase_pointer == '0);
      assert (u_ring.write_address == '0);
      assert (u_shift.write_address == '0);
    end
    if (reset_edges > 1) begin
      assert (!phase_loaded);
    end

    if (edges == RESET_EDGES) begin
      assert (u_ring.phase_pointer < PHASE_ENTRIES);
      assert (u_ring.write_address == u_shift.write_address);
      for (int n = 2; n <= 12; n++) begin
        if (valid[n]) begin
          assert (u_ring.phase0_entry[(u_ring.phase_pointer + PHASE_ENTRIES + 1 - n) % PHASE_ENTRIES] == u_shift.phase0_delay[n]);
          assert (u_ring.freq_word_entry[(u_ring.phase_pointer + PHASE_ENTRIES + 1 - n) % PHASE_ENTRIES] == u_shift.freq_word_delay[n]);
        end
      end
    end
  end

endmodule
