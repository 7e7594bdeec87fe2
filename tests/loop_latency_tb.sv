module loop_latency_tb;

  import cpr_pkg::TEST_PHASES;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_SC_ENABLE = 12'h008;
  localparam logic [11:0] REG_FREQ_INIT = 12'h00C;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h010;
  localparam logic [11:0] REG_STATUS    = 12'h020;

  localparam real PI = 3.14159265358979;
  localparam real DRIVE_DELAY = 0.1;
  localparam int STEADY_CYCLES = 60;
  localparam int MARKED_STEP = 2;                  // test phase that scores the marked symbol best

  // CLOCKS
  real core_period_ns = 0.941;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) core_clk = 1'b1;
      #((period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'h000;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'h0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [69:0]  scan_out;
  logic         valid_0 = 1'b0;
  logic [127:0] data_0 = 128'h0;
  wire          out_valid_0;
  wire  [127:0] out_data_0;

  marfa_cpr dut (
    .sym_in_valid_0 (valid_0),
    .sym_in_data_0  (data_0),
    .sym_in_valid_1 (1'b0),
    .sym_in_data_1  (128'h0),
    .sym_in_valid_2 (1'b0),
    .sym_in_data_2  (128'h0),
    .sym_in_valid_3 (1'b0),
    .sym_in_data_3  (128'h0),
    .sym_in_valid_4 (1'b0),
    .sym_in_data_4  (128'h0),
    .sym_in_valid_5 (1'b0),
    .sym_in_data_5  (128'h0),
    .sym_in_valid_6 (1'b0),
    .sym_in_data_6  (128'h0),
    .sym_in_valid_7 (1'b0),
    .sym_in_data_7  (128'h0),
    .sym_out_valid_0(out_valid_0),
    .sym_out_data_0 (out_data_0),
    .sym_out_valid_1(),
    .sym_out_data_1 (),
    .sym_out_valid_2(),
    .sym_out_data_2 (),
    .sym_out_valid_3(),
    .sym_out_data_3 (),
    .sym_out_valid_4(),
    .sym_out_data_4 (),
    .sym_out_valid_5(),
    .sym_out_data_5 (),
    .sym_out_valid_6(),
    .sym_out_data_6 (),
    .sym_out_valid_7(),
    .sym_out_data_7 (),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_in        (70'h0),
    .scan_out       (scan_out)
  );

  // OBSERVED REGISTERS
  wire [15:0] partition_word = dut.u_sc0.fw_q;
  wire [13:0] accumulator = dut.u_sc0.u_freq_derotator.accumulator;
  wire        marked_at_p1 = dut.u_sc0.u_freq_derotator.scaled_p1 != '0;
  wire        phasor_valid = dut.u_sc0.phasor_valid;
  wire [7:0]  phasor_im = dut.u_sc0.phasor_im;
  wire [15:0] broadcast_word = dut.u_freq_estimator.freq_word;

  // VERDICT
  int failures = 0;

  function automatic void fail(string text);
    $display("ERROR %s", text);
    failures++;
  endfunction

  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    if (edge_count > 5000) begin
      $display("LOOP LATENCY FAIL watchdog");
      $finish;
    end
  end

  // AHB-LITE WRITES AND READS
  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    bus_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    bus_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("access of 0x%03h did not end OKAY", address));
    rdata = ahb_hrdata;
    bus_edge();
    ahb_hwdata = 32'h0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic wait_running();
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      reg_access(1'b0, REG_STATUS, 32'h0, status);
      if ((status & 32'h7) == 32'h5) return;
    end
    fail("STATUS never showed READY");
  endtask

  // The marked group has a QPSK point in symbol 0, turned so that test phase MARKED_STEP scores it best,
  // and zeros elsewhere. Zero symbols score 0 at every test phase, so only this group moves the estimate.
  function automatic logic [127:0] marked_group();
    real angle;
    logic [127:0] group;
    angle = MARKED_STEP * PI / (2.0 * TEST_PHASES);
    group = 128'h0;
    for (int polarization = 0; polarization < 2; polarization++) begin
      group[16 * polarization +: 8] = 8'($rtoi(64.0 * $cos(angle) - 64.0 * $sin(angle) + 0.5));
      group[16 * polarization + 8 +: 8] = 8'($rtoi(64.0 * $sin(angle) + 64.0 * $cos(angle) + 0.5));
    end
    return group;
  endfunction

  // MAIN
  initial begin
    int loop_bound;
    int data_bound;
    int first_in;
    int first_out;
    int marked_edge;
    int phasor_edge;
    int broadcast_edge;
    int word_edge;
    int use_edge;
    logic [13:0] accumulator_before;
    logic [15:0] broadcast_before;
    logic [15:0] word_before;
    if (!$value$plusargs("loop_bound=%d", loop_bound)) loop_bound = 18;
    if (!$value$plusargs("data_bound=%d", data_bound)) data_bound = 26;

    // Reset and configuration: loop closed at the largest gains, zero initial word
    repeat (10) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
    bus_edge();
    ahb_hresetn = 1'b1;
    repeat (100) @(posedge core_clk);
    wait_running();
    reg_write(REG_SC_ENABLE, 32'h01);
    reg_write(REG_FREQ_INIT, 32'h0);
    reg_write(REG_LOOP_GAIN, 32'h4020);
    reg_write(REG_CTRL, 32'h3);
    wait_running();

    // Steady traffic of zero symbols, then one marked group, then zeros again
    first_in = -1;
    first_out = -1;
    marked_edge = -1;
    phasor_edge = -1;
    broadcast_edge = -1;
    word_edge = -1;
    use_edge = -1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    for (int cycle = 0; cycle < 200; cycle++) begin
      valid_0 = 1'b1;
      data_0 = cycle == STEADY_CYCLES ? marked_group() : 128'h0;
      if (first_in < 0) first_in = edge_count + 1;
      accumulator_before = accumulator;
      broadcast_before = broadcast_word;
      word_before = partition_word;
      @(negedge core_clk);
      if (first_out < 0 && out_valid_0 === 1'b1) first_out = edge_count + 1;
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (marked_edge < 0 && marked_at_p1) marked_edge = edge_count;
      if (marked_edge >= 0 && phasor_edge < 0 && phasor_valid && phasor_im != 8'h0) phasor_edge = edge_count;
      if (marked_edge >= 0 && broadcast_edge < 0 && broadcast_word != broadcast_before) broadcast_edge = edge_count;
      if (marked_edge >= 0 && word_edge < 0 && partition_word != word_before) word_edge = edge_count;
      if (marked_edge >= 0 && use_edge < 0 && accumulator != accumulator_before) use_edge = edge_count;
      if (cycle < STEADY_CYCLES && cycle > 30 && broadcast_word != 16'h0) fail("the word moved during zero traffic");
    end
    valid_0 = 1'b0;

    if (first_out < 0) fail("no symbol came out");
    else $display("FIGURE data_latency_cycles %0d", first_out - first_in);
    if (first_out - first_in > data_bound) fail($sformatf("data path takes %0d cycles, over %0d", first_out - first_in, data_bound));
    if (marked_edge < 0 || use_edge < 0) begin
      fail("the marked group never changed the accumulator's step");
    end else begin
      $display("marked group into P1 at edge %0d, phasor report +%0d, broadcast word +%0d, partition word +%0d, accumulator +%0d",
               marked_edge, phasor_edge - marked_edge, broadcast_edge - marked_edge, word_edge - marked_edge, use_edge - marked_edge);
      $display("FIGURE loop_latency_cycles %0d", use_edge - marked_edge);
      if (use_edge - marked_edge > loop_bound) fail($sformatf("frequency loop takes %0d cycles, over %0d", use_edge - marked_edge, loop_bound));
    end
    if (failures == 0) $display("LOOP LATENCY PASS");
    else $display("LOOP LATENCY FAIL");
    if (failures != 0) $error("loop latency test failed");
    $finish;
  end

endmodule
