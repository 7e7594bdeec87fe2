module four_state_tb;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_FREQ_INIT = 12'h00C;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h010;
  localparam logic [11:0] REG_STATUS    = 12'h020;
  localparam logic [11:0] LAST_REGISTER = 12'h040;

  localparam int SUBCARRIERS = 8;
  localparam real DRIVE_DELAY = 0.1;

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
  logic         in_valid [SUBCARRIERS];
  logic [127:0] in_data [SUBCARRIERS];
  wire          out_valid [SUBCARRIERS];
  wire  [127:0] out_data [SUBCARRIERS];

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

  // UNKNOWN CONTROL OUTPUTS
  int unknowns = 0;
  bit watching = 1'b0;
  bit read_phase = 1'b0;

  function automatic void unknown(string text);
    if (unknowns < 10) $display("ERROR at %0t ps: %s", $time, text);
    unknowns++;
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if ($isunknown(out_valid[k])) unknown($sformatf("sym_out_valid_%0d is %b", k, out_valid[k]));
      end
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      if ($isunknown(ahb_hreadyout)) unknown($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown($sformatf("ahb_hresp is %b", ahb_hresp));
      if (read_phase && $isunknown(ahb_hrdata)) unknown($sformatf("ahb_hrdata is %h in a read data phase", ahb_hrdata));
    end
    if (ahb_hresetn !== 1'b1) read_phase = 1'b0;
    else if (ahb_hreadyout === 1'b1) read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  // STIMULUS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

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
    do @(negedge hclk); while (ahb_hreadyout === 1'b0);
    rdata = ahb_hrdata;
    bus_edge();
    ahb_hwdata = 32'h0;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      reg_access(1'b0, REG_STATUS, 32'h0, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) return;
    end
    unknown("STATUS never showed READY");
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (logic [11:0] address = 12'h000; address <= LAST_REGISTER; address += 4) reg_access(1'b0, address, 32'h0, value);
  endtask

  // Random groups with gaps on every subcarrier. With +inject_x one valid bit is driven unknown once, which
  // this test must report.
  task automatic traffic(input int cycles, input bit inject);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int k = 0; k < SUBCARRIERS; k++) begin
        in_valid[k] = next_random() % 8 != 0;
        in_data[k] = {next_random(), next_random(), next_random(), next_random()};
      end
      if (inject && cycle == cycles / 2) in_valid[3] = 1'bx;
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    for (int k = 0; k < SUBCARRIERS; k++) in_valid[k] = 1'b0;
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #0.15 core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    bus_edge();
    ahb_hresetn = 1'b0;
    repeat (8) bus_edge();
    ahb_hresetn = 1'b1;
  endtask

  // MAIN
  initial begin
    logic [31:0] unused;
    bit inject;
    inject = $test$plusargs("inject_x");
    for (int k = 0; k < SUBCARRIERS; k++) begin
      in_valid[k] = 1'b0;
      in_data[k] = 128'h0;
    end

    // Reset and the replay of the reset values
    repeat (10) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
    bus_edge();
    ahb_hresetn = 1'b1;
    repeat (100) @(posedge core_clk);
    wait_ready();
    watching = 1'b1;

    // Configuration and traffic, with reads during it
    reg_access(1'b1, REG_FREQ_INIT, 32'h0000_0030, unused);
    reg_access(1'b1, REG_LOOP_GAIN, 32'h0000_1010, unused);
    reg_access(1'b1, REG_CTRL, 32'h0000_0003, unused);
    wait_ready();
    fork
      traffic(300, inject);
      read_all_registers();
    join

    // A long idle, so that every clock gate closes, then each reset in mid-traffic
    repeat (200) @(posedge core_clk);
    fork
      traffic(200, 1'b0);
      begin
        repeat (100) @(posedge core_clk);
        core_reset();
      end
    join
    repeat (100) @(posedge core_clk);
    wait_ready();
    fork
      traffic(200, 1'b0);
      begin
        repeat (100) @(posedge core_clk);
        fabric_reset();
        read_all_registers();
      end
    join
    reg_access(1'b1, REG_CTRL, 32'h0000_0003, unused);
    wait_ready();
    traffic(100, 1'b0);
    repeat (60) @(posedge core_clk);
    read_all_registers();

    if (unknowns == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown control outputs", unknowns);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
