module loop_latency_tb;

  import cpr_pkg::TEST_PHASES;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_SC_ENABLE = 12'h008;
  localparam logic [11:0] REG_FREQ_INIT = 12'h00C;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h010;
  localparam logic [11:0] REG_STATUS    = 12'h020;

  localparam real PI = 3.14159265358979;
  localparam real DRIVE_DELAY = 0.1;
  localparam int STEADY_CYCLES = 60;               // zero traffic ahead of each marked group
  localparam int SEGMENT_CYCLES = 140;             // one marked group and the loop's settling
  localparam int SUBCARRIERS = 8;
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
  logic [SUBCARRIERS-1:0]        in_valid = '0;
  logic [SUBCARRIERS-1:0][127:0] in_data = '0;
  wire  [SUBCARRIERS-1:0]        out_valid;
  wire  [SUBCARRIERS-1:0][127:0] out_data;

  marfa_cpr dut (
    .sym_in_valid_0 (in_valid[0]),
    .sym_in_data_0  (in_data[0]),
    .sym_in_valid_1 (in_valid[1]),
    .sym_in_data_1  (in_data[1]),
    .sym_in_valid_2 (in_valid[2]),
    .sym_in_data_2  (in_data[2]),
    .sym_in_valid_3 (in_valid[3]),
    .sym_in_data_3  (in_data[3]),
    .sym_in_valid_4 (in_valid[4]),
    .sym_in_data_4  (in_data[4]),
    .sym_in_valid_5 (in_valid[5]),
    .sym_in_data_5  (in_data[5]),
    .sym_in_valid_6 (in_valid[6]),
    .sym_in_data_6  (in_data[6]),
    .sym_in_valid_7 (in_valid[7]),
    .sym_in_data_7  (in_data[7]),
    .sym_out_valid_0(out_valid[0]),
    .sym_out_data_0 (out_data[0]),
    .sym_out_valid_1(out_valid[1]),
    .sym_out_data_1 (out_data[1]),
    .sym_out_valid_2(out_valid[2]),
    .sym_out_data_2 (out_data[2]),
    .sym_out_valid_3(out_valid[3]),
    .sym_out_data_3 (out_data[3]),
    .sym_out_valid_4(out_valid[4]),
    .sym_out_data_4 (out_data[4]),
    .sym_out_valid_5(out_valid[5]),
    .sym_out_data_5 (out_data[5]),
    .sym_out_valid_6(out_valid[6]),
    .sym_out_data_6 (out_data[6]),
    .sym_out_valid_7(out_valid[7]),
    .sym_out_data_7 (out_data[7]),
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
  // The probes module names them, by their RTL names or as the netlist's flops.
  loop_probes probes ();

  wire [SUBCARRIERS-1:0][15:0] partition_word = probes.partition_word;
  wire [SUBCARRIERS-1:0][13:0] accumulator = probes.accumulator;
  wire [SUBCARRIERS-1:0]       phasor_valid = probes.phasor_valid;
  wire [SUBCARRIERS-1:0][7:0]  phasor_im = probes.phasor_im;
  wire [15:0]                  broadcast_word = probes.broadcast_word;
  logic [SUBCARRIERS-1:0]      marked_at_p1;

  always_comb begin
    for (int k = 0; k < SUBCARRIERS; k++) marked_at_p1[k] = probes.scaled_p1[k] != '0;
  end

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

  // LOOP MEASUREMENT
  // Zero symbols run on every subcarrier, and one marked group enters the subcarrier given. Every
  // derotator then shows when the word that depends on it reaches its accumulator, as a change of
  // the accumulator's step.
  int first_in = -1;
  int first_out [SUBCARRIERS];
  int loop_latency = 0;

  task automatic measure_loop(input int marked);
    int marked_edge;
    int phasor_edge;
    int broadcast_edge;
    int word_edge [SUBCARRIERS];
    int use_edge [SUBCARRIERS];
    int first_use;
    int last_use;
    logic [SUBCARRIERS-1:0][13:0] accumulator_before;
    logic [SUBCARRIERS-1:0][13:0] step;
    logic [SUBCARRIERS-1:0][13:0] step_before;
    logic [SUBCARRIERS-1:0][15:0] word_before;
    logic [15:0] broadcast_before;
    logic [15:0] steady_word;
    marked_edge = -1;
    phasor_edge = -1;
    broadcast_edge = -1;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      word_edge[k] = -1;
      use_edge[k] = -1;
    end
    steady_word = broadcast_word;
    for (int cycle = 0; cycle < SEGMENT_CYCLES; cycle++) begin
      in_valid = '1;
      in_data = '0;
      if (cycle == STEADY_CYCLES) in_data[marked] = marked_group();
      if (first_in < 0) first_in = edge_count + 1;
      accumulator_before = accumulator;
      broadcast_before = broadcast_word;
      word_before = partition_word;
      @(negedge core_clk);
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (first_out[k] < 0 && out_valid[k] === 1'b1) first_out[k] = edge_count + 1;
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (marked_edge < 0 && marked_at_p1[marked]) marked_edge = edge_count;
      if (marked_edge >= 0 && phasor_edge < 0 && phasor_valid[marked] && phasor_im[marked] != 8'h0) phasor_edge = edge_count;
      if (marked_edge >= 0 && broadcast_edge < 0 && broadcast_word != broadcast_before) broadcast_edge = edge_count;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        step[k] = 14'(accumulator[k] - accumulator_before[k]);
        if (marked_edge >= 0 && word_edge[k] < 0 && partition_word[k] != word_before[k]) word_edge[k] = edge_count;
        if (marked_edge >= 0 && use_edge[k] < 0 && step[k] != step_before[k]) use_edge[k] = edge_count;
        step_before[k] = step[k];
      end
      if (cycle > 30 && cycle < STEADY_CYCLES && broadcast_word != steady_word) begin
        fail($sformatf("the word moved during zero traffic ahead of u_sc%0d", marked));
      end
    end

    if (marked_edge < 0) begin
      fail($sformatf("the marked group never reached P1 of u_sc%0d", marked));
      return;
    end
    first_use = -1;
    last_use = -1;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (use_edge[k] < 0) begin
        fail($sformatf("the marked group of u_sc%0d never changed the step of derotator %0d", marked, k));
        continue;
      end
      if (first_use < 0 || use_edge[k] < first_use) first_use = use_edge[k];
      if (use_edge[k] > last_use) last_use = use_edge[k];
    end
    $display("marked group into P1 of u_sc%0d at edge %0d: phasor report +%0d, broadcast word +%0d, every partition word +%0d, accumulators +%0d to +%0d",
             marked, marked_edge, phasor_edge - marked_edge, broadcast_edge - marked_edge, word_edge[0] - marked_edge,
             first_use - marked_edge, last_use - marked_edge);
    for (int k = 1; k < SUBCARRIERS; k++) begin
      if (word_edge[k] != word_edge[0]) fail($sformatf("partition word of u_sc%0d changed at +%0d, u_sc0 at +%0d",
                                                        k, word_edge[k] - marked_edge, word_edge[0] - marked_edge));
    end
    if (last_use >= 0 && last_use - marked_edge > loop_latency) loop_latency = last_use - marked_edge;
  endtask

  // MAIN
  initial begin
    int loop_bound;
    int data_bound;
    int data_latency;
    int data_failures;
    int loop_failures;
    bit loop_passed;
    if (!$value$plusargs("loop_bound=%d", loop_bound)) loop_bound = 18;
    if (!$value$plusargs("data_bound=%d", data_bound)) data_bound = 26;

    // Reset and configuration: loop closed at the largest gains, zero initial word
    repeat (10) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
    bus_edge();
    ahb_hresetn = 1'b1;
    repeat (100) @(posedge core_clk);
    wait_running();
    reg_write(REG_SC_ENABLE, 32'hFF);
    reg_write(REG_FREQ_INIT, 32'h0);
    reg_write(REG_LOOP_GAIN, 32'h4020);
    reg_write(REG_CTRL, 32'h3);
    wait_running();

    // A marked group on each subcarrier in turn
    for (int k = 0; k < SUBCARRIERS; k++) first_out[k] = -1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    loop_failures = failures;
    for (int marked = 0; marked < SUBCARRIERS; marked++) measure_loop(marked);
    in_valid = '0;
    if (loop_latency > loop_bound) fail($sformatf("frequency loop takes %0d cycles, over %0d", loop_latency, loop_bound));
    loop_passed = failures == loop_failures;

    // Data path of every subcarrier, from the first input of the traffic
    data_latency = 0;
    data_failures = failures;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (first_out[k] < 0) begin
        fail($sformatf("no symbol came out of subcarrier %0d", k));
      end else begin
        $display("subcarrier %0d: data path %0d cycles", k, first_out[k] - first_in);
        if (first_out[k] - first_in > data_latency) data_latency = first_out[k] - first_in;
      end
    end
    $display("FIGURE data_latency_cycles %0d", data_latency);
    if (data_latency > data_bound) fail($sformatf("data path takes %0d cycles, over %0d", data_latency, data_bound));
    $display("%s data-path latency: %0d cycles, bound %0d", failures == data_failures ? "PASS" : "FAIL",
             data_latency, data_bound);

    // Frequency loop from every partition's report to every derotator
    $display("FIGURE loop_latency_cycles %0d", loop_latency);
    $display("%s frequency-loop latency: %0d cycles, bound %0d", loop_passed ? "PASS" : "FAIL", loop_latency, loop_bound);

    if (failures == 0) $display("LOOP LATENCY PASS");
    else $display("LOOP LATENCY FAIL");
    if (failures != 0) $error("loop latency test failed");
    $finish;
  end

endmodule
