module marfa_cpr_tb;

  import cpr_pkg::TEST_PHASES;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_SC_ENABLE      = 12'h008;
  localparam logic [11:0] REG_FREQ_INIT      = 12'h00C;
  localparam logic [11:0] REG_LOOP_GAIN      = 12'h010;
  localparam logic [11:0] REG_GAIN_LO        = 12'h014;
  localparam logic [11:0] REG_GAIN_HI        = 12'h018;
  localparam logic [11:0] REG_STATUS         = 12'h020;
  localparam logic [11:0] REG_FREQ_WORD      = 12'h024;
  localparam logic [11:0] REG_PHASOR_SUM     = 12'h028;
  localparam logic [11:0] REG_EST_LO         = 12'h02C;
  localparam logic [11:0] REG_EST_HI         = 12'h030;
  localparam logic [11:0] REG_ACTIVE_CTRL    = 12'h034;
  localparam logic [11:0] REG_ACTIVE_LOOP    = 12'h038;
  localparam logic [11:0] REG_ACTIVE_GAIN_LO = 12'h03C;
  localparam logic [11:0] REG_ACTIVE_GAIN_HI = 12'h040;

  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(TEST_PHASES), 8'h01};
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0005;   // READY and CORE_LOADED, CFG_BUSY clear

  localparam int SUBCARRIERS = 8;
  localparam int LATENCY = 21;
  localparam int MAX_LINES = 8192;
  localparam int SNAPSHOT_WAIT = 200;
  localparam int FRESH_SNAPSHOT = 80;
  localparam int RESET_CYCLES = 8;
  localparam int READY_BOUND = 40;
  localparam int MAX_ERRORS_SHOWN = 10;

  // The core reset passes the synchronizer and its pipeline before it clears the output bank, so outputs
  // are judged only from this edge after core_rst_n falls.
  localparam int RESET_REACH = 5;

  localparam real PI = 3.14159265358979;

  // Inputs change this long after a rising edge and outputs are read at the falling edge, which keeps the
  // bench free of races with the design at either clock edge.
  localparam real DRIVE_DELAY = 0.1;

  // CLOCKS
  real core_period_ns = 0.941;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // The fabric clock starts out of phase so that its edges drift across the core edges.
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
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 32'h0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [69:0]  scan_in = '0;
  wire  [69:0]  scan_out;

  logic         in_valid [SUBCARRIERS];
  logic [127:0] in_data [SUBCARRIERS];
  wire          out_valid [SUBCARRIERS];
  wire  [127:0] out_data [SUBCARRIERS];

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // VERDICT
  string test_name = "";
  int error_count = 0;
  string first_error = "";

  function automatic void note_error(string text);
    if (error_count < MAX_ERRORS_SHOWN) $display("ERROR at %0t ps: %s", $time, text);
    if (error_count == 0) first_error = text;
    error_count++;
  endfunction

  function automatic void abort(string text);
    $display("ERROR at %0t ps: %s", $time, text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, the first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  // WATCHDOG
  longint core_cycle = 0;
  longint watchdog_cycles = 20000;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle > watchdog_cycles) abort($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
  end

  // RANDOM NUMBERS
  // A local generator keeps a run independent of the simulator's seed.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // OUTPUT MONITOR
  // While set, every sym_out_valid_k must be 0 on every core edge.
  bit idle_check = 1'b0;

  always @(negedge core_clk) begin
    if (idle_check) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (out_valid[k] !== 1'b0) note_error($sformatf("%s: sym_out_valid_%0d is %b with no symbols in flight", test_name, k, out_valid[k]));
      end
    end
  end

  // BUS MONITOR
  bit bus_monitor = 1'b0;
  bit read_phase = 1'b0;
  bit fabric_in_reset = 1'b1;

  // read_phase tells whether the current hclk cycle is the data phase of a read.
  always @(negedge hclk) begin
    if (bus_monitor) begin
      if (ahb_hreadyout !== 1'b1 && ahb_hreadyout !== 1'b0) note_error("ahb_hreadyout is unknown");
      if (ahb_hresp !== 1'b1 && ahb_hresp !== 1'b0) note_error("ahb_hresp is unknown");
      if (fabric_in_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        note_error($sformatf("during the fabric reset the slave shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (!read_phase && ahb_hrdata !== 32'h0) note_error($sformatf("ahb_hrdata is %h outside a read data phase", ahb_hrdata));
    end
    fabric_in_reset = ahb_hresetn !== 1'b1;
    if (fabric_in_reset) begin
      read_phase = 1'b0;
    end else if (ahb_hreadyout === 1'b1) begin
      read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // REGISTER KNOWLEDGE
  logic [31:0] shadow [0:16];

  function automatic string reg_name(logic [11:0] address);
    case (address)
      REG_ID:             return "ID";
      REG_CTRL:           return "CTRL";
      REG_SC_ENABLE:      return "SC_ENABLE";
      REG_FREQ_INIT:      return "FREQ_INIT";
      REG_LOOP_GAIN:      return "LOOP_GAIN";
      REG_GAIN_LO:        return "GAIN_LO";
      REG_GAIN_HI:        return "GAIN_HI";
      REG_STATUS:         return "STATUS";
      REG_FREQ_WORD:      return "FREQ_WORD";
      REG_PHASOR_SUM:     return "PHASOR_SUM";
      REG_EST_LO:         return "EST_LO";
      REG_EST_HI:         return "EST_HI";
      REG_ACTIVE_CTRL:    return "ACTIVE_CTRL";
      REG_ACTIVE_LOOP:    return "ACTIVE_LOOP";
      REG_ACTIVE_GAIN_LO: return "ACTIVE_GAIN_LO";
      REG_ACTIVE_GAIN_HI: return "ACTIVE_GAIN_HI";
      default:            return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(logic [11:0] address);
    case (address)
      REG_CTRL:      return 32'h0000_0003;
      REG_SC_ENABLE: return 32'h0000_00FF;
      REG_FREQ_INIT: return 32'h0000_FFFF;
      REG_LOOP_GAIN: return 32'h0000_FFFF;
      REG_GAIN_LO:   return 32'hFFFF_FFFF;
      REG_GAIN_HI:   return 32'hFFFF_FFFF;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic bit is_rw(logic [11:0] address);
    return rw_mask(address) != 32'h0;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address == REG_ID || is_rw(address) || (address >= REG_STATUS && address <= REG_ACTIVE_GAIN_HI && address[1:0] == 2'b00);
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      REG_ID:        return ID_VALUE;
      REG_SC_ENABLE: return 32'h0000_00FF;
      REG_LOOP_GAIN: return 32'h0000_0008;
      REG_GAIN_LO:   return 32'h4040_4040;
      REG_GAIN_HI:   return 32'h4040_4040;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index <= 16; index++) shadow[index] = reset_value(12'(index * 4));
  endfunction

  function automatic logic [31:0] shadow_of(logic [11:0] address);
    return shadow[address[7:2]];
  endfunction

  // The core copy that the registers should have reached, as ACTIVE_CTRL shows it.
  function automatic logic [31:0] active_ctrl_of_shadow();
    return {shadow_of(REG_FREQ_INIT)[15:0], shadow_of(REG_SC_ENABLE)[7:0], 6'h00, shadow_of(REG_CTRL)[1:0]};
  endfunction

  // AHB-LITE MASTER
  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h000;
    ahb_hsize = 3'd2;
  endtask

  task automatic bus_address(input logic select, input logic [1:0] trans, input logic write, input logic [11:0] address,
                             input logic [2:0] size);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
  endtask

  // Starts just after the edge that sampled the address phase and returns just after the edge that ends the
  // data phase. OKAY has no wait states, and ERROR takes exactly two cycles.
  task automatic bus_data_phase(input string what, output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      rdata = ahb_hrdata;
      error = 1'b0;
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      bus_edge();
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        note_error($sformatf("%s: second ERROR cycle shows hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
      end
      rdata = ahb_hrdata;
      error = 1'b1;
    end else begin
      note_error($sformatf("%s: first data-phase cycle shows hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
      for (int waits = 0; waits < 16 && ahb_hreadyout !== 1'b1; waits++) begin
        bus_edge();
        @(negedge hclk);
      end
      rdata = ahb_hrdata;
      error = ahb_hresp === 1'b1;
    end
    bus_edge();
  endtask

  // One transfer, starting at once: the next hclk edge samples its address phase.
  task automatic bus_transfer_now(input logic [1:0] trans, input logic write, input logic [11:0] address, input logic [2:0] size,
                                  input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    string what;
    what = $sformatf("%s of %s", write ? "write" : "read", reg_name(address));
    bus_address(1'b1, trans, write, address, size);
    if (ahb_hreadyout !== 1'b1) note_error($sformatf("%s: address phase met hreadyout %b", what, ahb_hreadyout));
    bus_edge();
    bus_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    bus_data_phase(what, rdata, error);
    ahb_hwdata = 32'h0;
  endtask

  task automatic bus_transfer(input logic [1:0] trans, input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bus_edge();
    bus_transfer_now(trans, write, address, size, wdata, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bus_transfer(2'b10, 1'b0, address, 3'd2, 32'h0, value, error);
    if (error) note_error($sformatf("read of %s answered ERROR", reg_name(address)));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bus_transfer(2'b10, 1'b1, address, 3'd2, value, unused, error);
    if (error) note_error($sformatf("write of %s answered ERROR", reg_name(address)));
    else if (is_rw(address)) shadow[address[7:2]] = value & rw_mask(address);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string why);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) note_error($sformatf("%s: %s reads %h, expected %h", why, reg_name(address), value, expected));
  endtask

  // A write and a read back to back, starting at once: the read's address phase meets the write's data phase.
  task automatic write_then_read_other_now(input logic [11:0] write_address, input logic [31:0] value, input logic [11:0] read_address,
                                           output logic [31:0] rdata);
    bit error;
    bus_address(1'b1, 2'b10, 1'b1, write_address, 3'd2);
    if (ahb_hreadyout !== 1'b1) note_error($sformatf("write of %s: address phase met hreadyout %b", reg_name(write_address), ahb_hreadyout));
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b0, read_address, 3'd2);
    ahb_hwdata = value;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      note_error($sformatf("back-to-back write of %s ends with hreadyout %b hresp %b", reg_name(write_address), ahb_hreadyout, ahb_hresp));
    end else if (is_rw(write_address)) begin
      shadow[write_address[7:2]] = value & rw_mask(write_address);
    end
    bus_edge();
    bus_idle();
    ahb_hwdata = 32'h0;
    bus_data_phase($sformatf("read of %s behind a write of %s", reg_name(read_address), reg_name(write_address)), rdata, error);
    if (error) note_error($sformatf("read of %s behind a write of %s answered ERROR", reg_name(read_address), reg_name(write_address)));
  endtask

  task automatic write_then_read_now(input logic [11:0] address, input logic [31:0] value, output logic [31:0] rdata);
    write_then_read_other_now(address, value, address, rdata);
  endtask

  task automatic write_then_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] rdata);
    bus_edge();
    write_then_read_now(address, value, rdata);
  endtask

  // A read and a write of one register back to back: the write's address phase meets the read's data phase.
  task automatic read_then_write(input logic [11:0] address, input logic [31:0] value, output logic [31:0] rdata);
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b0, address, 3'd2);
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b1, address, 3'd2);
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) note_error($sformatf("read of %s ahead of its write did not end OKAY", reg_name(address)));
    rdata = ahb_hrdata;
    bus_edge();
    bus_idle();
    ahb_hwdata = value;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      note_error($sformatf("write of %s behind its read did not end OKAY", reg_name(address)));
    end else if (is_rw(address)) begin
      shadow[address[7:2]] = value & rw_mask(address);
    end
    bus_edge();
    ahb_hwdata = 32'h0;
  endtask

  // Two writes back to back, the second address phase inside the first data phase.
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_value, input logic [11:0] second_address,
                            input logic [31:0] second_value);
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b1, first_address, 3'd2);
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b1, second_address, 3'd2);
    ahb_hwdata = first_value;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      note_error($sformatf("write of %s followed by a write of %s did not end OKAY", reg_name(first_address), reg_name(second_address)));
    end else if (is_rw(first_address)) begin
      shadow[first_address[7:2]] = first_value & rw_mask(first_address);
    end
    bus_edge();
    bus_idle();
    ahb_hwdata = second_value;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      note_error($sformatf("write of %s behind a write of %s did not end OKAY", reg_name(second_address), reg_name(first_address)));
    end else if (is_rw(second_address)) begin
      shadow[second_address[7:2]] = second_value & rw_mask(second_address);
    end
    bus_edge();
    ahb_hwdata = 32'h0;
  endtask

  // Reads back to back, starting at once: the next hclk edge samples the first address phase.
  task automatic read_burst_now(input logic [11:0] addresses [4], output logic [31:0] values [4]);
    foreach (addresses[index]) begin
      bus_address(1'b1, 2'b10, 1'b0, addresses[index], 3'd2);
      if (index > 0) begin
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) note_error($sformatf("burst read of %s did not end OKAY", reg_name(addresses[index - 1])));
        values[index - 1] = ahb_hrdata;
      end
      bus_edge();
    end
    bus_idle();
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) note_error($sformatf("burst read of %s did not end OKAY", reg_name(addresses[3])));
    values[3] = ahb_hrdata;
    bus_edge();
  endtask

  // Polls STATUS until READY and CORE_LOADED are 1 and CFG_BUSY is 0.
  task automatic wait_running(input string why);
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      reg_read(REG_STATUS, status);
      if ((status & 32'h7) === STATUS_RUNNING) return;
    end
    abort($sformatf("%s: STATUS never showed READY and CORE_LOADED without CFG_BUSY (last %h)", why, status));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // RESETS
  task automatic power_on_reset();
    bit random_start;
    random_start = 1'b0;
    @(negedge core_clk);
    for (int k = 0; k < SUBCARRIERS; k++) random_start |= out_data[k] != 128'h0;
    if ($test$plusargs("verilator+rand+reset+2")) begin
      $display("start state: sym_out_data_0 = %h before any reset", out_data[0]);
      if (!random_start) note_error("+verilator+rand+reset+2 was given but every output data register starts at 0");
    end
    fork
      begin
        repeat (RESET_CYCLES + 2) @(posedge core_clk);
        #0.15 core_rst_n = 1'b1;
        idle_check = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + 2) bus_edge();
        ahb_hresetn = 1'b1;
        bus_edge();
        bus_monitor = 1'b1;
      end
    join
    shadow_reset();
    core_cycles(100);
    wait_running("after power-on reset");
  endtask

  task automatic core_reset_idle();
    @(posedge core_clk);
    #0.15 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
    // A snapshot taken before the reset may still be on show, so STATUS is not trusted at once.
    core_cycles(100);
    wait_running("after a core reset");
  endtask

  // CASE FILES
  logic [131:0] line_buffer [MAX_LINES];
  logic [131:0] stim_mem [SUBCARRIERS][MAX_LINES];
  logic [131:0] expect_mem [SUBCARRIERS][MAX_LINES];
  int stim_lines = 0;
  int expect_lines = 0;
  string folder_label = "";
  string meta [string];

  function automatic bit file_exists(string file);
    int fd;
    fd = $fopen(file, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int read_hex(string file);
    if (!file_exists(file)) begin
      abort($sformatf("missing case file %s", file));
      return 0;
    end
    for (int line = 0; line < MAX_LINES; line++) line_buffer[line] = '1;
    $readmemh(file, line_buffer);
    for (int line = 0; line < MAX_LINES; line++) begin
      if (line_buffer[line][131:128] === 4'hF) return line;
    end
    abort($sformatf("%s has more than %0d lines", file, MAX_LINES - 1));
    return 0;
  endfunction

  function automatic void read_meta(string folder);
    int fd;
    int code;
    string line;
    string key;
    string value;
    meta.delete();
    fd = $fopen({folder, "/meta.txt"}, "r");
    if (fd == 0) begin
      abort($sformatf("missing case file %s/meta.txt", folder));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      code = $sscanf(line, "%s %s", key, value);
      if (code == 2) meta[key] = value;
    end
    $fclose(fd);
  endfunction

  function automatic void load_folder(string folder, string label);
    int lines;
    int phases;
    folder_label = label;
    read_meta(folder);
    if (!meta.exists("test_phases") || $sscanf(meta["test_phases"], "%d", phases) != 1 || phases != TEST_PHASES) begin
      abort($sformatf("%s was generated for another test-phase count than %0d", folder, TEST_PHASES));
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      lines = read_hex($sformatf("%s/stim_%0d.hex", folder, k));
      if (k > 0 && lines != stim_lines) abort($sformatf("%s: stim_%0d.hex has %0d lines, stim_0.hex %0d", folder, k, lines, stim_lines));
      stim_lines = lines;
      for (int line = 0; line < lines; line++) stim_mem[k][line] = line_buffer[line];
      lines = read_hex($sformatf("%s/expect_%0d.hex", folder, k));
      if (k > 0 && lines != expect_lines) abort($sformatf("%s: expect_%0d.hex has %0d lines, expect_0.hex %0d", folder, k, lines, expect_lines));
      expect_lines = lines;
      for (int line = 0; line < lines; line++) expect_mem[k][line] = line_buffer[line];
    end
    if (expect_lines < stim_lines + 40) abort($sformatf("%s: expect files are not 40 lines longer than the stimulus", folder));
    $display("%s: %0d stimulus lines, %0d expect lines", label, stim_lines, expect_lines);
  endfunction

  task automatic configure(input string folder);
    int fd;
    int code;
    logic [11:0] address;
    logic [31:0] value;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    fd = $fopen({folder, "/config.txt"}, "r");
    if (fd == 0) abort($sformatf("missing case file %s/config.txt", folder));
    forever begin
      code = $fscanf(fd, "%h %h", address, value);
      if (code != 2) break;
      addresses.push_back(address);
      values.push_back(value);
    end
    $fclose(fd);
    foreach (addresses[index]) reg_write(addresses[index], values[index]);
    wait_running($sformatf("%s configuration", folder_label));
    core_cycles(10);
  endtask

  task automatic check_final(input string folder);
    int fd;
    int code;
    logic [11:0] address;
    logic [31:0] value;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    fd = $fopen({folder, "/final.txt"}, "r");
    if (fd == 0) abort($sformatf("missing case file %s/final.txt", folder));
    forever begin
      code = $fscanf(fd, "%h %h", address, value);
      if (code != 2) break;
      addresses.push_back(address);
      values.push_back(value);
    end
    $fclose(fd);
    foreach (addresses[index]) reg_expect(addresses[index], values[index], $sformatf("%s final readback", folder_label));
  endtask

  // TRAFFIC
  int first_in [SUBCARRIERS];
  int first_out [SUBCARRIERS];
  int last_out [SUBCARRIERS];
  int valid_out [SUBCARRIERS];
  realtime first_out_time [SUBCARRIERS];
  realtime last_out_time [SUBCARRIERS];
  realtime play_start_time;
  realtime play_end_time;
  int mismatches = 0;

  task automatic drive_line(input int line);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (line < stim_lines) begin
        in_valid[k] = stim_mem[k][line][128];
        in_data[k] = stim_mem[k][line][127:0];
      end else begin
        in_valid[k] = 1'b0;
        in_data[k] = 128'h0;
      end
    end
  endtask

  task automatic drive_invalid();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      in_valid[k] = 1'b0;
      in_data[k] = 128'h0;
    end
  endtask

  function automatic void check_line(int line);
    logic [3:0] code;
    logic [127:0] data;
    bit bad;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      code = expect_mem[k][line][131:128];
      data = expect_mem[k][line][127:0];
      case (code)
        4'h0: bad = out_valid[k] !== 1'b0;
        4'h1: bad = out_valid[k] !== 1'b1 || out_data[k] !== data;
        4'h2: bad = out_valid[k] !== 1'b0 || out_data[k] !== data;
        default: begin
          abort($sformatf("%s expect_%0d.hex line %0d starts with %h", folder_label, k, line, code));
          bad = 1'b0;
        end
      endcase
      if (bad) begin
        mismatches++;
        note_error($sformatf("mismatch %s subcarrier %0d line %0d: expected %0h %h, seen valid %b data %h",
                             folder_label, k, line, code, data, out_valid[k], out_data[k]));
      end
      if (out_valid[k] === 1'b1) begin
        if (first_out[k] < 0) begin
          first_out[k] = line;
          first_out_time[k] = $realtime;
        end
        last_out[k] = line;
        last_out_time[k] = $realtime;
        valid_out[k]++;
      end
    end
  endfunction

  // Plays a loaded folder line by line from the next core edge and compares every expect line.
  task automatic play();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      first_in[k] = -1;
      first_out[k] = -1;
      last_out[k] = -1;
      valid_out[k] = 0;
      for (int line = stim_lines - 1; line >= 0; line--) begin
        if (stim_mem[k][line][128]) first_in[k] = line;
      end
    end
    idle_check = 1'b0;
    core_edge();
    drive_line(0);
    for (int line = 0; line < expect_lines; line++) begin
      @(negedge core_clk);
      if (line == 0) play_start_time = $realtime;
      check_line(line);
      core_edge();
      drive_line(line + 1);
    end
    play_end_time = $realtime;
    idle_check = 1'b1;
  endtask

  task automatic play_and_check(input string folder);
    configure(folder);
    play();
    core_cycles(SNAPSHOT_WAIT);
    check_final(folder);
  endtask

  task automatic run_single_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    load_folder(folder, name);
    play_and_check(folder);
  endtask

  // WORKLOAD
  task automatic test_workload();
    real symbols;
    real span_ns;
    real port_gbaud;
    real slowest;
    real rate;
    int latency;
    realtime first_time;
    realtime last_time;
    run_single_case("workload");
    symbols = 0.0;
    slowest = 1.0e9;
    latency = 0;
    first_time = first_out_time[0];
    last_time = last_out_time[0];
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (first_out[k] < 0 || first_in[k] < 0) begin
        note_error($sformatf("workload: subcarrier %0d delivered no symbols", k));
        continue;
      end
      span_ns = (last_out_time[k] - first_out_time[k]) + core_period_ns;
      rate = 4.0 * valid_out[k] / span_ns;
      if (rate < slowest) slowest = rate;
      symbols += 4.0 * valid_out[k];
      if (first_out_time[k] < first_time) first_time = first_out_time[k];
      if (last_out_time[k] > last_time) last_time = last_out_time[k];
      if (first_out[k] - first_in[k] > latency) latency = first_out[k] - first_in[k];
    end
    port_gbaud = symbols / ((last_time - first_time) + core_period_ns);
    $display("FIGURE port_gbaud %.3f", port_gbaud);
    $display("FIGURE min_subcarrier_gbaud %.3f", slowest);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE load_start_ns %.3f", play_start_time);
    $display("FIGURE load_end_ns %.3f", last_time);
  endtask

  // IDLE
  task automatic test_idle();
    string folder;
    folder = "tests/cases/idle";
    load_folder(folder, "idle");
    configure(folder);
    play();
    $display("FIGURE idle_start_ns %.3f", play_start_time);
    $display("FIGURE idle_end_ns %.3f", play_end_time);
    core_cycles(SNAPSHOT_WAIT);
    check_final(folder);
  endtask

  // FREQUENCY LOAD
  // Runs after a case that closed the loop and moved the word away from FREQ_INIT. With no phasor valid the
  // word holds, and only a write of FREQ_INIT may reload the integrator. A read of FREQ_INIT and a rewrite of
  // CTRL must leave the word where the loop put it.
  task automatic check_frequency_load();
    logic [31:0] held_word;
    logic [15:0] new_word;
    if (shadow_of(REG_CTRL)[1] !== 1'b1) abort("the frequency load check needs LOOP_EN at 1");
    reg_read(REG_FREQ_WORD, held_word);
    if (held_word[15:0] == shadow_of(REG_FREQ_INIT)[15:0]) abort("the frequency load check needs a word that the loop moved away from FREQ_INIT");

    // Read of FREQ_INIT, then CTRL rewritten with its own value
    reg_expect(REG_FREQ_INIT, shadow_of(REG_FREQ_INIT), "read of FREQ_INIT with the loop closed");
    reg_write(REG_CTRL, shadow_of(REG_CTRL));
    wait_running("CTRL rewritten with the loop closed");
    core_cycles(FRESH_SNAPSHOT);
    reg_expect(REG_FREQ_WORD, held_word, "word after a read of FREQ_INIT and a rewrite of CTRL");

    // New FREQ_INIT with the loop open, the next transfer right behind the write
    new_word = ~held_word[15:0];
    reg_write(REG_CTRL, 32'h1);
    write_pair(REG_FREQ_INIT, {16'h0, new_word}, REG_GAIN_HI, shadow_of(REG_GAIN_HI));
    wait_running("FREQ_INIT written with the loop open");
    core_cycles(FRESH_SNAPSHOT);
    reg_expect(REG_FREQ_WORD, {16'h0, new_word}, "word after a write of FREQ_INIT with the loop open");
    check_core_copy("after the frequency load check");
  endtask

  // CONFIGURATION IN TRAFFIC
  // Zero groups on every subcarrier in every cycle keep a phasor sum valid in each cycle. Every sum is 0 once the
  // estimates have reached index 0, so the closed loop holds its word, and a FREQ_INIT load always meets a valid
  // sum and must still set the word. A second write of FREQ_INIT follows the first by 0 to LOAD_SPACINGS-1 hclk
  // cycles, while the first is crossing or loading, and FREQ_WORD, read back to back meanwhile, must pass from
  // the old word to the second in that order. Then half the subcarriers are disabled and enabled again, and each
  // of their outputs must stop and restart exactly once while the others never stop.
  localparam int LOAD_SPACINGS = 10;
  localparam int LOAD_READS = 24;
  localparam logic [7:0] HALF_ENABLED = 8'h0F;

  task automatic configuration_in_traffic();
    logic [31:0] words [3];
    logic [31:0] value;
    int step;
    int zero_outputs;
    int stops [SUBCARRIERS];
    int starts [SUBCARRIERS];
    bit last_valid [SUBCARRIERS];
    bit running;
    if (shadow_of(REG_SC_ENABLE)[7:0] !== 8'hFF) abort("the configuration check in traffic needs every subcarrier enabled");
    reg_write(REG_CTRL, 32'h3);
    wait_running("configuration in traffic");
    core_cycles(FRESH_SNAPSHOT);

    running = 1'b1;
    zero_outputs = 0;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      stops[k] = 0;
      starts[k] = 0;
      last_valid[k] = 1'b0;
    end
    idle_check = 1'b0;
    fork
      while (running) begin
        core_edge();
        for (int k = 0; k < SUBCARRIERS; k++) begin
          in_valid[k] = 1'b1;
          in_data[k] = 128'h0;
        end
        @(negedge core_clk);
        for (int k = 0; k < SUBCARRIERS; k++) begin
          if (out_valid[k] === 1'b1) begin
            zero_outputs++;
            if (out_data[k] !== 128'h0) note_error($sformatf("configuration in traffic: subcarrier %0d turns a zero group into %h", k, out_data[k]));
          end
          if (out_valid[k] === 1'b1 && !last_valid[k]) starts[k]++;
          if (out_valid[k] !== 1'b1 && last_valid[k]) stops[k]++;
          last_valid[k] = out_valid[k] === 1'b1;
        end
      end
      begin
        core_cycles(LATENCY + 2 * FRESH_SNAPSHOT);
        reg_read(REG_FREQ_WORD, words[2]);
        for (int spacing = 0; spacing < LOAD_SPACINGS; spacing++) begin
          words[0] = words[2];
          words[1] = {16'h0, ~words[0][15:0] ^ 16'(spacing)};
          words[2] = {16'h0, words[1][15:0] ^ 16'h00FF};
          if (spacing == 0) begin
            write_pair(REG_FREQ_INIT, words[1], REG_FREQ_INIT, words[2]);
          end else begin
            reg_write(REG_FREQ_INIT, words[1]);
            repeat (spacing - 1) bus_edge();
            reg_write(REG_FREQ_INIT, words[2]);
          end

          step = 0;
          for (int index = 0; index <= LOAD_READS; index++) begin
            if (index < LOAD_READS) bus_address(1'b1, 2'b10, 1'b0, REG_FREQ_WORD, 3'd2);
            else bus_idle();
            if (index > 0) begin
              @(negedge hclk);
              value = ahb_hrdata;
              if (value === words[2]) step = 2;
              else if (value === words[1] && step <= 1) step = 1;
              else if (value !== words[0] || step > 0) note_error($sformatf("loads %0d hclk cycles apart: FREQ_WORD read %0d is %h after step %0d of %h, %h, %h",
                                                                            spacing, index, value, step, words[0], words[1], words[2]));
            end
            bus_edge();
          end
          wait_running("frequency loads in traffic");
          core_cycles(FRESH_SNAPSHOT);
          reg_expect(REG_FREQ_WORD, words[2], $sformatf("second of two FREQ_INIT writes %0d hclk cycles apart, in traffic", spacing));
        end

        reg_write(REG_SC_ENABLE, {24'h0, HALF_ENABLED});
        wait_running("half the subcarriers disabled in traffic");
        core_cycles(LATENCY + 10);
        reg_write(REG_SC_ENABLE, 32'hFF);
        wait_running("every subcarrier enabled again in traffic");
        core_cycles(LATENCY + 10);
        running = 1'b0;
      end
    join
    drive_invalid();
    core_cycles(LATENCY + 2);
    idle_check = 1'b1;
    if (zero_outputs == 0) note_error("configuration in traffic: no group came out");
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (starts[k] != (HALF_ENABLED[k] ? 1 : 2) || stops[k] != (HALF_ENABLED[k] ? 0 : 1)) begin
        note_error($sformatf("configuration in traffic: the output of subcarrier %0d started %0d times and stopped %0d times", k, starts[k], stops[k]));
      end
    end
  endtask

  // CORE RESET IN MID-TRAFFIC
  // Replays the loaded stimulus, asserts core_rst_n for exactly eight core cycles in its middle, reads a
  // register in the first hclk cycle after the release, and times READY with probe symbols. A probe group is
  // all zeros and presented only every other cycle, so it scores 0 at every test phase, raises no phasor and
  // leaves the estimate at 0. With a zero frequency word it also leaves the accumulator at 0.
  task automatic core_reset_in_traffic();
    int cut;
    int accept;
    int last_probe;
    int ready_cycles;
    bit want;
    bit probe_in [SUBCARRIERS][256];
    cut = stim_lines / 2;
    accept = -1;
    last_probe = 1 << 20;
    foreach (probe_in[k, e]) probe_in[k][e] = 1'b0;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (!shadow_of(REG_SC_ENABLE)[k] || !shadow_of(REG_CTRL)[0]) abort("the probe needs RUN and every subcarrier enabled");
    end

    // Traffic up to the reset
    idle_check = 1'b0;
    core_edge();
    drive_line(0);
    for (int line = 0; line < cut; line++) begin
      @(negedge core_clk);
      for (int k = 0; k < SUBCARRIERS; k++) begin
        want = line >= LATENCY && stim_mem[k][line - LATENCY][128];
        if (out_valid[k] !== want) note_error($sformatf("traffic before the core reset: sym_out_valid_%0d is %b at line %0d", k, out_valid[k], line));
      end
      core_edge();
      drive_line(line + 1);
    end

    // Edge e counts from the assertion, and edges 1 to 8 sample the reset low.
    fork
      begin
        #0.05 core_rst_n = 1'b0;
        for (int e = 1; e < 256 - LATENCY; e++) begin
          @(negedge core_clk);
          if (e >= RESET_REACH) begin
            for (int k = 0; k < SUBCARRIERS; k++) begin
              if (accept < 0 && out_valid[k] === 1'b1 && e - LATENCY > RESET_CYCLES && probe_in[k][e - LATENCY]) accept = e - LATENCY;
              want = accept >= 0 && e - LATENCY >= accept && probe_in[k][e - LATENCY];
              if (out_valid[k] !== want) begin
                note_error($sformatf("core reset: sym_out_valid_%0d is %b at edge %0d after core_rst_n fell, expected %b", k, out_valid[k], e, want));
              end else if (want && out_data[k] !== 128'h0) begin
                note_error($sformatf("core reset: probe output of subcarrier %0d is %h", k, out_data[k]));
              end
            end
          end
          core_edge();
          if (e < RESET_CYCLES) begin
            drive_line(cut + e);
          end else begin
            for (int k = 0; k < SUBCARRIERS; k++) begin
              probe_in[k][e + 1] = accept < 0 && (e + 1 + k) % 2 == 0;
              in_valid[k] = probe_in[k][e + 1];
              in_data[k] = 128'h0;
            end
            if (accept >= 0 && last_probe > e) last_probe = e;
          end
          if (e == RESET_CYCLES) #0.05 core_rst_n = 1'b1;
          if (accept < 0 && e > RESET_CYCLES + READY_BOUND + LATENCY + 4) begin
            note_error($sformatf("core reset: no probe symbol came out, so READY did not rise within %0d core cycles", READY_BOUND));
            break;
          end
          if (e > last_probe + LATENCY + 2) break;
        end
      end
      begin
        logic [31:0] value;
        bit error;
        @(posedge core_rst_n);
        bus_transfer_now(2'b10, 1'b0, REG_CTRL, 3'd2, 32'h0, value, error);
        if (error || value !== shadow_of(REG_CTRL)) begin
          note_error($sformatf("read of CTRL in the first hclk cycle after the core reset: %s %h, expected OKAY %h",
                               error ? "ERROR" : "OKAY", value, shadow_of(REG_CTRL)));
        end
      end
    join
    drive_invalid();
    idle_check = 1'b1;

    if (accept >= 0) begin
      ready_cycles = accept - 1 - RESET_CYCLES;
      $display("core reset: READY rose %0d core cycles after core_rst_n rose", ready_cycles);
      if (ready_cycles > READY_BOUND) note_error($sformatf("core reset: READY rose %0d core cycles after core_rst_n, over %0d", ready_cycles, READY_BOUND));
    end

    // The probes moved the accumulator unless the word was 0, and then a clean reset is needed.
    if (shadow_of(REG_FREQ_INIT) != 32'h0) begin
      $display("core reset: FREQ_INIT is not 0, so the core is reset once more before the next segment");
      core_reset_idle();
    end else begin
      wait_running("after the core reset");
    end
  endtask

  // READY AFTER A LONG CORE RESET
  // With core_rst_n held far beyond its minimum, the replay is already waiting at the core when the reset
  // ends. It lands on the sixth edge after core_rst_n rises (two synchronizer stages, two pipeline registers
  // and the reset register release on edges 1 to 5), and READY follows four edges later, so edge 11 is the
  // first to accept a group. Zero probes on alternate cycles, offset by subcarrier, find that edge.
  localparam int LONG_RESET_CYCLES = 32;
  localparam int FIRST_ACCEPT_EDGE = 11;

  task automatic check_ready_after_long_reset();
    bit probe_in [SUBCARRIERS][64];
    bit enabled [SUBCARRIERS];
    bit want;
    int sample;
    if (shadow_of(REG_CTRL)[0] !== 1'b1) abort("the long core reset check needs RUN at 1");
    foreach (probe_in[k, n]) probe_in[k][n] = 1'b0;
    for (int k = 0; k < SUBCARRIERS; k++) enabled[k] = shadow_of(REG_SC_ENABLE)[k];

    drive_invalid();
    core_cycles(LATENCY + 2);
    @(posedge core_clk);
    #0.15 core_rst_n = 1'b0;
    repeat (LONG_RESET_CYCLES) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;

    // Edge n samples the probe driven here, and the negedge before edge n shows the group sampled at n-21.
    idle_check = 1'b0;
    for (int n = 1; n <= FIRST_ACCEPT_EDGE + LATENCY + 3; n++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        probe_in[k][n] = n <= FIRST_ACCEPT_EDGE + 1 && (n + k) % 2 == 0;
        in_valid[k] = probe_in[k][n];
        in_data[k] = 128'h0;
      end
      @(negedge core_clk);
      sample = n - LATENCY;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        want = sample >= FIRST_ACCEPT_EDGE && probe_in[k][sample] && enabled[k];
        if (out_valid[k] !== want) begin
          note_error($sformatf("long core reset: sym_out_valid_%0d is %b for the group sampled on edge %0d after core_rst_n rose, expected %b",
                               k, out_valid[k], sample, want));
        end else if (want && out_data[k] !== 128'h0) begin
          note_error($sformatf("long core reset: probe output of subcarrier %0d is %h", k, out_data[k]));
        end
      end
      core_edge();
    end
    drive_invalid();
    idle_check = 1'b1;

    // The probes moved the accumulator unless the word was 0.
    if (shadow_of(REG_FREQ_INIT) != 32'h0) core_reset_idle();
    else wait_running("after the long core reset");
  endtask

  // FABRIC RESET
  // ahb_hresetn low for exactly eight hclk cycles with a write attempted inside, then a write and a read in
  // the first cycle after it, then every configuration register at its reset value and the core state kept.
  task automatic fabric_reset_checks();
    logic [31:0] value;
    logic [31:0] est_lo;
    logic [31:0] est_hi;
    logic [31:0] phasor_sum;
    reg_read(REG_EST_LO, est_lo);
    reg_read(REG_EST_HI, est_hi);
    reg_read(REG_PHASOR_SUM, phasor_sum);

    bus_edge();
    ahb_hresetn = 1'b0;
    bus_address(1'b1, 2'b10, 1'b1, REG_CTRL, 3'd2);
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b1, REG_FREQ_INIT, 3'd2);
    ahb_hwdata = 32'h0000_0003;
    bus_edge();
    bus_idle();
    ahb_hwdata = 32'h0000_1357;
    bus_edge();
    ahb_hwdata = 32'h0;
    repeat (RESET_CYCLES - 3) bus_edge();
    ahb_hresetn = 1'b1;
    shadow_reset();
    write_then_read_now(REG_SC_ENABLE, 32'h0000_005A, value);
    if (value !== 32'h0000_005A) note_error($sformatf("write and read in the first cycle after the fabric reset: SC_ENABLE reads %h", value));

    for (logic [11:0] address = REG_ID; address <= REG_GAIN_HI; address += 4) begin
      reg_expect(address, shadow_of(address), "after the fabric reset");
    end
    reg_write(REG_SC_ENABLE, reset_value(REG_SC_ENABLE));
    wait_running("after the fabric reset");
    core_cycles(FRESH_SNAPSHOT);
    reg_expect(REG_ACTIVE_CTRL, active_ctrl_of_shadow(), "replay after the fabric reset");
    reg_expect(REG_ACTIVE_LOOP, shadow_of(REG_LOOP_GAIN), "replay after the fabric reset");
    reg_expect(REG_ACTIVE_GAIN_LO, shadow_of(REG_GAIN_LO), "replay after the fabric reset");
    reg_expect(REG_ACTIVE_GAIN_HI, shadow_of(REG_GAIN_HI), "replay after the fabric reset");
    reg_expect(REG_FREQ_WORD, 32'h0, "FREQ_INIT loaded by the replay after the fabric reset");
    reg_expect(REG_EST_LO, est_lo, "core state across the fabric reset");
    reg_expect(REG_EST_HI, est_hi, "core state across the fabric reset");
    reg_expect(REG_PHASOR_SUM, phasor_sum, "core state across the fabric reset");
  endtask

  // SEGMENTED CASES
  task automatic run_segmented_case(input string name);
    string folder;
    string start;
    for (int segment = 0; file_exists($sformatf("tests/cases/%s/seg%0d/config.txt", name, segment)); segment++) begin
      folder = $sformatf("tests/cases/%s/seg%0d", name, segment);
      load_folder(folder, $sformatf("%s/seg%0d", name, segment));
      start = meta.exists("start") ? meta["start"] : "";
      if (segment > 0) begin
        if (start == "core_reset") begin
          core_reset_idle();
        end else if (start == "fabric_reset") begin
          fabric_reset_checks();
        end else begin
          abort($sformatf("%s/meta.txt: unknown start '%s'", folder, start));
        end
      end
      play_and_check(folder);
    end
  endtask

  // The mid-traffic reset replays the previous segment's stimulus, so a core reset segment is loaded after it.
  task automatic run_reset_core();
    string folder;
    load_folder("tests/cases/reset_core/seg0", "reset_core/seg0");
    play_and_check("tests/cases/reset_core/seg0");
    core_reset_in_traffic();
    folder = "tests/cases/reset_core/seg1";
    load_folder(folder, "reset_core/seg1");
    if (!meta.exists("start") || meta["start"] != "core_reset") abort("reset_core/seg1 does not start from a core reset");
    play_and_check(folder);
    check_ready_after_long_reset();
  endtask

  // RESET SWEEP
  function automatic logic [7:0] coordinate(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  function automatic logic [127:0] qpsk_group(real phase);
    logic [127:0] group;
    real in_phase;
    real quadrature;
    logic [31:0] bits;
    bits = next_random();
    for (int polarization = 0; polarization < 8; polarization++) begin
      in_phase = bits[2 * polarization] ? 64.0 : -64.0;
      quadrature = bits[2 * polarization + 1] ? 64.0 : -64.0;
      group[16 * polarization +: 8] = coordinate(in_phase * $cos(phase) - quadrature * $sin(phase));
      group[16 * polarization + 8 +: 8] = coordinate(in_phase * $sin(phase) + quadrature * $cos(phase));
    end
    return group;
  endfunction

  task automatic random_burst(input int cycles);
    real phase [SUBCARRIERS];
    for (int k = 0; k < SUBCARRIERS; k++) phase[k] = 2.0 * PI * (next_random() % 1024) / 1024.0;
    idle_check = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_edge();
      for (int k = 0; k < SUBCARRIERS; k++) begin
        in_valid[k] = 1'b1;
        in_data[k] = qpsk_group(phase[k]);
      end
    end
    core_edge();
    drive_invalid();
    core_cycles(LATENCY + 2);
    idle_check = 1'b1;
  endtask

  task automatic check_core_copy(input string why);
    logic [31:0] freq_init;
    reg_read(REG_FREQ_INIT, freq_init);
    if (freq_init !== shadow_of(REG_FREQ_INIT)) note_error($sformatf("%s: FREQ_INIT reads %h, expected %h", why, freq_init, shadow_of(REG_FREQ_INIT)));
    reg_expect(REG_ACTIVE_CTRL, {freq_init[15:0], shadow_of(REG_SC_ENABLE)[7:0], 6'h00, shadow_of(REG_CTRL)[1:0]}, why);
    reg_expect(REG_FREQ_WORD, {16'h0, freq_init[15:0]}, why);
    reg_expect(REG_ACTIVE_LOOP, shadow_of(REG_LOOP_GAIN), why);
    reg_expect(REG_ACTIVE_GAIN_LO, shadow_of(REG_GAIN_LO), why);
    reg_expect(REG_ACTIVE_GAIN_HI, shadow_of(REG_GAIN_HI), why);
  endtask

  // Each reset alone and both together, asserted 0 to 11 hclk cycles after a write of FREQ_INIT has ended,
  // which covers every cycle of the configuration transfer. FREQ_INIT alternates between two words that
  // differ in every bit, so a mixture shows.
  task automatic test_reset_sweep();
    localparam logic [15:0] WORD_A = 16'h5A3C;
    localparam logic [15:0] WORD_B = 16'hA5C3;
    logic [31:0] est_lo;
    logic [31:0] est_hi;
    logic [31:0] phasor_sum;
    logic [15:0] word;
    string kind;
    string why;
    bit fabric;
    bit core;
    reg_write(REG_CTRL, 32'h1);
    wait_running("sweep set-up");
    for (int iteration = 0; iteration < 36; iteration++) begin
      int offset;
      offset = iteration / 3;
      fabric = iteration % 3 != 1;
      core = iteration % 3 != 0;
      kind = fabric && core ? "both resets" : fabric ? "fabric reset" : "core reset";
      why = $sformatf("%s %0d hclk cycles after a FREQ_INIT write", kind, offset);
      word = iteration % 2 ? WORD_B : WORD_A;

      random_burst(24);
      core_cycles(FRESH_SNAPSHOT);
      reg_read(REG_EST_LO, est_lo);
      reg_read(REG_EST_HI, est_hi);
      reg_read(REG_PHASOR_SUM, phasor_sum);

      reg_write(REG_FREQ_INIT, {16'h0, word});
      repeat (offset) bus_edge();
      reset_domains(fabric, core);
      if (fabric && !core) estimates_after_fabric_reset(why, est_lo);
      core_cycles(100);
      wait_running(why);
      core_cycles(FRESH_SNAPSHOT);

      for (logic [11:0] address = REG_CTRL; address <= REG_GAIN_HI; address += 4) reg_expect(address, shadow_of(address), why);
      check_core_copy(why);
      if (core) begin
        reg_expect(REG_EST_LO, 32'h0, why);
        reg_expect(REG_EST_HI, 32'h0, why);
        reg_expect(REG_PHASOR_SUM, 32'h0, why);
        reg_expect(REG_STATUS, STATUS_RUNNING, why);
      end else begin
        reg_expect(REG_EST_LO, est_lo, why);
        reg_expect(REG_EST_HI, est_hi, why);
        reg_expect(REG_PHASOR_SUM, phasor_sum, why);
      end

      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_FREQ_INIT, {16'h0, ~word});
      wait_running(why);
      core_cycles(FRESH_SNAPSHOT);
      check_core_copy({why, ", then a new FREQ_INIT"});
    end

    replay_write_sweep();
    status_reset_sweep();
  endtask

  // STATUS RIGHT AFTER A FABRIC RESET
  // The core keeps its snapshot request up through the fabric reset, so with the core running a whole snapshot
  // lands on the first hclk edge after the release. Back-to-back reads of EST_LO from the first cycle after the
  // release must all return the estimates that the fabric reset left in the core.
  localparam int RELEASE_READS = 8;

  task automatic estimates_after_fabric_reset(input string why, input logic [31:0] est_lo);
    logic [31:0] value;
    for (int index = 0; index <= RELEASE_READS; index++) begin
      if (index < RELEASE_READS) bus_address(1'b1, 2'b10, 1'b0, REG_EST_LO, 3'd2);
      else bus_idle();
      if (index > 0) begin
        @(negedge hclk);
        value = ahb_hrdata;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || value !== est_lo) begin
          note_error($sformatf("%s: read %0d of EST_LO after the release gives %h with hreadyout %b hresp %b, expected %h",
                               why, index, value, ahb_hreadyout, ahb_hresp, est_lo));
        end
      end
      bus_edge();
    end
  endtask

  // RESETS OF EITHER DOMAIN OR BOTH
  // The core reset lasts exactly eight core cycles and the fabric reset eight hclk cycles. The core reset falls
  // 0.05 ns after the current time and the fabric reset at once, and each is released on its own clock.
  task automatic reset_domains(input bit fabric, input bit core);
    fork
      if (fabric) begin
        ahb_hresetn = 1'b0;
        repeat (RESET_CYCLES) bus_edge();
        ahb_hresetn = 1'b1;
        shadow_reset();
      end
      if (core) begin
        #0.05 core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.15 core_rst_n = 1'b1;
      end
    join
  endtask

  // After a reset the registers read back what was written and the core runs on them. No symbols flow in the
  // sweeps below, and each starts with a core reset, so the estimates and the phasor sum read 0.
  task automatic check_after_reset(input string why);
    core_cycles(100);
    wait_running(why);
    core_cycles(FRESH_SNAPSHOT);
    for (logic [11:0] address = REG_CTRL; address <= REG_GAIN_HI; address += 4) reg_expect(address, shadow_of(address), why);
    check_core_copy(why);
    reg_expect(REG_EST_LO, 32'h0, why);
    reg_expect(REG_EST_HI, 32'h0, why);
    reg_expect(REG_PHASOR_SUM, 32'h0, why);
    reg_expect(REG_STATUS, STATUS_RUNNING, why);
  endtask

  // WRITES DURING THE REPLAY
  // A write of FREQ_INIT with a new word and a write of GAIN_LO, back to back, starting in each hclk cycle from
  // the fall of a core reset until well after its replay has landed, and from the release of a fabric reset or
  // of both. The writes are accepted whichever domain is in reset, and the core must end on the registers' values
  // with the new word loaded, whichever transfer carried it. Where the writes start late enough, a read of STATUS
  // while the core is still in reset must show the last snapshot taken before it.
  localparam int CORE_REPLAY_OFFSETS = 18;
  localparam int FABRIC_REPLAY_OFFSETS = 14;
  localparam int STATUS_READ_EDGES = 3;     // hclk edges that one read takes

  task automatic replay_write_sweep();
    logic [15:0] word;
    logic [31:0] gain;
    logic [31:0] status;
    string why;
    bit fabric;
    bit core;
    int offset;
    reg_write(REG_CTRL, 32'h1);
    wait_running("replay sweep set-up");
    for (int iteration = 0; iteration < CORE_REPLAY_OFFSETS + 2 * FABRIC_REPLAY_OFFSETS; iteration++) begin
      if (iteration < CORE_REPLAY_OFFSETS) begin
        offset = iteration;
        fabric = 1'b0;
        core = 1'b1;
        why = $sformatf("writes %0d hclk cycles after a core reset fell", offset);
      end else begin
        offset = (iteration - CORE_REPLAY_OFFSETS) / 2;
        fabric = 1'b1;
        core = (iteration - CORE_REPLAY_OFFSETS) % 2 == 1;
        why = $sformatf("writes %0d hclk cycles after %s released", offset, core ? "both resets" : "a fabric reset");
      end
      word = 16'h1357 + 16'(iteration * 16'h0111);
      gain = 32'h3040_5060 + iteration;

      bus_edge();
      fork
        reset_domains(fabric, core);
        begin
          if (fabric) @(posedge ahb_hresetn);
          else @(negedge core_rst_n);
          if (!fabric && offset >= STATUS_READ_EDGES) begin
            reg_read(REG_STATUS, status);
            if (core_rst_n !== 1'b0) abort("the read of STATUS during the core reset ended after it");
            if (status[0] !== 1'b1 || status[2] !== 1'b1) note_error($sformatf("%s: STATUS reads %h during the reset, not the last snapshot before it", why, status));
            repeat (offset - STATUS_READ_EDGES) bus_edge();
          end else begin
            repeat (offset) bus_edge();
          end
          write_pair(REG_FREQ_INIT, {16'h0, word}, REG_GAIN_LO, gain);
        end
      join
      check_after_reset(why);
      if (shadow_of(REG_FREQ_INIT) !== {16'h0, word}) note_error($sformatf("%s: FREQ_INIT shadow %h", why, shadow_of(REG_FREQ_INIT)));
      if (fabric) begin
        reg_write(REG_CTRL, 32'h1);
        wait_running(why);
      end
    end
  endtask

  // RESETS ACROSS A STATUS TRANSFER
  // A long core reset clears both handshakes, and the first snapshot after it is captured on the fifth core edge
  // after the release, so its transfer runs at a known time. Each reset alone and both together then start in
  // each of the STATUS_OFFSETS core cycles from the release, which spans the whole of that transfer.
  localparam int STATUS_OFFSETS = 24;

  task automatic status_reset_sweep();
    string why;
    bit fabric;
    bit core;
    int offset;
    for (int iteration = 0; iteration < 3 * STATUS_OFFSETS; iteration++) begin
      offset = iteration / 3;
      fabric = iteration % 3 != 1;
      core = iteration % 3 != 0;
      why = $sformatf("%s %0d core cycles after a long core reset", fabric && core ? "both resets" : fabric ? "fabric reset" : "core reset", offset);

      @(posedge core_clk);
      #0.15 core_rst_n = 1'b0;
      repeat (LONG_RESET_CYCLES) @(posedge core_clk);
      #0.15 core_rst_n = 1'b1;
      repeat (offset) @(posedge core_clk);
      reset_domains(fabric, core);
      check_after_reset(why);
      if (fabric) begin
        reg_write(REG_CTRL, 32'h1);
        wait_running(why);
      end
    end
  endtask

  // BOTH RESETS, FABRIC RELEASED LAST
  // The core leaves its reset while the fabric is still in reset, takes a snapshot of its reset copy and
  // holds the request. The snapshot lands on the first hclk edge after ahb_hresetn rises, and the replay that
  // follows brings the same reset values, so reads from the first cycle on show exactly those.
  task automatic both_resets_fabric_last();
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    logic [31:0] expected [4];
    addresses = '{REG_ACTIVE_GAIN_HI, REG_ACTIVE_GAIN_LO, REG_ACTIVE_LOOP, REG_ACTIVE_CTRL};

    bus_edge();
    ahb_hresetn = 1'b0;
    @(posedge core_clk);
    #0.15 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
    core_cycles(40);    // the core leaves reset, takes its snapshot and the request passes the hclk synchronizer
    bus_edge();
    ahb_hresetn = 1'b1;
    shadow_reset();
    expected[0] = shadow_of(REG_GAIN_HI);
    expected[1] = shadow_of(REG_GAIN_LO);
    expected[2] = shadow_of(REG_LOOP_GAIN);
    expected[3] = active_ctrl_of_shadow();
    read_burst_now(addresses, values);
    foreach (addresses[index]) begin
      if (values[index] !== expected[index]) begin
        note_error($sformatf("both resets, fabric released last: %s reads %h in hclk cycle %0d after the release, expected %h",
                             reg_name(addresses[index]), values[index], index + 1, expected[index]));
      end
    end

    wait_running("both resets, fabric released last");
    core_cycles(FRESH_SNAPSHOT);
    for (logic [11:0] address = REG_CTRL; address <= REG_GAIN_HI; address += 4) reg_expect(address, shadow_of(address), "both resets, fabric released last");
    check_core_copy("both resets, fabric released last");
  endtask

  // REGISTERS
  task automatic expect_error(input logic [1:0] trans, input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string why);
    logic [31:0] value;
    bit error;
    bus_transfer(trans, write, address, size, 32'hFFFF_FFFF, value, error);
    if (!error) note_error($sformatf("%s: %s of %s with hsize %0d answered OKAY", why, write ? "write" : "read", reg_name(address), size));
  endtask

  task automatic expect_okay_no_effect(input logic select, input logic [1:0] trans, input string why);
    logic [31:0] value;
    bit error;
    bus_edge();
    bus_address(select, trans, 1'b1, REG_CTRL, 3'd2);
    bus_edge();
    bus_idle();
    ahb_hwdata = 32'hFFFF_FFFF;
    bus_data_phase(why, value, error);
    ahb_hwdata = 32'h0;
    if (error) note_error($sformatf("%s answered ERROR", why));
    reg_expect(REG_CTRL, shadow_of(REG_CTRL), why);
  endtask

  // READS ACROSS A STATUS LANDING
  // Back-to-back reads of ACTIVE_CTRL and FREQ_WORD, alternating, while two transfers cross and their snapshots
  // land. The pair of writes splits into two transfers, the first carrying FREQ_INIT with a load and the second
  // SC_ENABLE, so ACTIVE_CTRL takes at most three values in that order and FREQ_WORD two. Each read must show one
  // of them, never an older one than an earlier read, and no read of ACTIVE_CTRL may be older than the copy that
  // loaded a word already read.
  localparam int LANDING_READS = 48;

  task automatic status_reads_across_landing();
    logic [31:0] controls [3];
    logic [31:0] words [2];
    logic [31:0] value;
    logic [11:0] address;
    int control_step;
    int word_step;
    int step;
    if (shadow_of(REG_CTRL)[0] !== 1'b0) abort("the landing check needs RUN at 0, so that the loop holds its word");
    controls[0] = active_ctrl_of_shadow();
    words[0] = shadow_of(REG_FREQ_INIT);
    write_pair(REG_FREQ_INIT, {16'h0, ~words[0][15:0]}, REG_SC_ENABLE, {24'h0, ~shadow_of(REG_SC_ENABLE)[7:0]});
    controls[2] = active_ctrl_of_shadow();
    controls[1] = {controls[2][31:16], controls[0][15:0]};
    words[1] = shadow_of(REG_FREQ_INIT);

    control_step = 0;
    word_step = 0;
    for (int index = 0; index <= LANDING_READS; index++) begin
      if (index < LANDING_READS) bus_address(1'b1, 2'b10, 1'b0, index % 2 ? REG_FREQ_WORD : REG_ACTIVE_CTRL, 3'd2);
      else bus_idle();
      if (index > 0) begin
        address = index % 2 ? REG_ACTIVE_CTRL : REG_FREQ_WORD;
        @(negedge hclk);
        value = ahb_hrdata;
        step = -1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          note_error($sformatf("read %0d of %s across a landing did not end OKAY", index, reg_name(address)));
        end else if (address == REG_ACTIVE_CTRL) begin
          foreach (controls[candidate]) if (value === controls[candidate]) step = candidate;
          if (step < control_step || step < word_step) begin
            note_error($sformatf("read %0d across a landing: ACTIVE_CTRL reads %h after step %0d of the copy and %0d of the word", index, value, control_step, word_step));
          end else begin
            control_step = step;
          end
        end else begin
          foreach (words[candidate]) if (value === words[candidate]) step = candidate;
          if (step < word_step) begin
            note_error($sformatf("read %0d across a landing: FREQ_WORD reads %h after step %0d of the copy and %0d of the word", index, value, control_step, word_step));
          end else begin
            word_step = step;
          end
        end
      end
      bus_edge();
    end
    if (control_step != 2 || word_step != 1) note_error($sformatf("%0d back-to-back reads saw only step %0d of the copy and %0d of the word", LANDING_READS, control_step, word_step));
    wait_running("after the reads across a landing");
    core_cycles(FRESH_SNAPSHOT);
    check_core_copy("after the reads across a landing");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] patterns [5];
    logic [11:0] unmapped [7];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    unmapped = '{12'h01C, 12'h044, 12'h048, 12'h07C, 12'h100, 12'h800, 12'hFFC};

    // Reset values, and the replay of them
    for (logic [11:0] address = REG_ID; address <= REG_GAIN_HI; address += 4) reg_expect(address, reset_value(address), "reset value");
    core_cycles(FRESH_SNAPSHOT);
    reg_expect(REG_STATUS, STATUS_RUNNING, "after the replay of the reset values");
    reg_expect(REG_FREQ_WORD, 32'h0, "after the replay of the reset values");
    reg_expect(REG_PHASOR_SUM, 32'h0, "after the replay of the reset values");
    reg_expect(REG_EST_LO, 32'h0, "after the replay of the reset values");
    reg_expect(REG_EST_HI, 32'h0, "after the replay of the reset values");
    reg_expect(REG_ACTIVE_CTRL, active_ctrl_of_shadow(), "after the replay of the reset values");
    reg_expect(REG_ACTIVE_LOOP, reset_value(REG_LOOP_GAIN), "after the replay of the reset values");
    reg_expect(REG_ACTIVE_GAIN_LO, reset_value(REG_GAIN_LO), "after the replay of the reset values");
    reg_expect(REG_ACTIVE_GAIN_HI, reset_value(REG_GAIN_HI), "after the replay of the reset values");

    // Every RW bit
    for (logic [11:0] address = REG_CTRL; address <= REG_GAIN_HI; address += 4) begin
      foreach (patterns[index]) begin
        reg_write(address, patterns[index]);
        reg_expect(address, patterns[index] & rw_mask(address), "read after write");
      end
      write_then_read(address, 32'h9669_C33C, value);
      if (value !== (32'h9669_C33C & rw_mask(address))) note_error($sformatf("back-to-back write and read of %s reads %h", reg_name(address), value));
      held = shadow_of(address);
      read_then_write(address, 32'h3CC3_6996, value);
      if (value !== held) note_error($sformatf("read of %s ahead of a back-to-back write reads %h, expected the old %h", reg_name(address), value, held));
      reg_expect(address, 32'h3CC3_6996 & rw_mask(address), "read after a read and a write back to back");
    end

    // CFG_BUSY while a transfer is in flight, then the core copy
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) note_error($sformatf("STATUS reads %h right after a CTRL write, CFG_BUSY expected", value));
    reg_write(REG_SC_ENABLE, 32'hA5);
    reg_write(REG_FREQ_INIT, 32'h8001);
    reg_write(REG_LOOP_GAIN, 32'h4020);
    reg_write(REG_GAIN_LO, 32'h1122_3344);
    reg_write(REG_GAIN_HI, 32'h5566_7788);
    wait_running("after configuration writes");
    core_cycles(FRESH_SNAPSHOT);
    check_core_copy("core copy of the registers");

    // A read of STATUS right behind a configuration write already shows CFG_BUSY
    bus_edge();
    write_then_read_other_now(REG_CTRL, shadow_of(REG_CTRL), REG_STATUS, value);
    if (value[1] !== 1'b1) note_error($sformatf("STATUS reads %h right behind a CTRL write, CFG_BUSY expected", value));
    wait_running("after a rewrite of CTRL");

    // Read-only registers
    for (logic [11:0] address = REG_ID; address <= REG_ACTIVE_GAIN_HI; address += 4) begin
      if (!is_mapped(address) || is_rw(address)) continue;
      reg_read(address, held);
      expect_error(2'b10, 1'b1, address, 3'd2, "write of a read-only register");
      reg_expect(address, held, "read-only register after a write");
    end
    reg_expect(REG_ID, ID_VALUE, "ID after writes");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      expect_error(2'b10, 1'b0, unmapped[index], 3'd2, "read of an unmapped address");
      expect_error(2'b10, 1'b1, unmapped[index], 3'd2, "write of an unmapped address");
    end

    // Sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(2'b10, 1'b1, REG_CTRL, 3'(size), "write with hsize other than a word");
      expect_error(2'b10, 1'b0, REG_GAIN_LO, 3'(size), "read with hsize other than a word");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(2'b10, 1'b1, REG_CTRL + 12'(offset), 3'd2, "unaligned write");
      expect_error(2'b10, 1'b0, REG_ID + 12'(offset), 3'd2, "unaligned read");
    end
    expect_error(2'b10, 1'b1, REG_GAIN_LO + 12'd2, 3'd1, "unaligned halfword write");
    for (logic [11:0] address = REG_CTRL; address <= REG_GAIN_HI; address += 4) reg_expect(address, shadow_of(address), "after refused writes");

    // IDLE, BUSY and unselected transfers
    expect_okay_no_effect(1'b1, 2'b00, "IDLE write of CTRL");
    expect_okay_no_effect(1'b1, 2'b01, "BUSY write of CTRL");
    expect_okay_no_effect(1'b0, 2'b10, "unselected write of CTRL");

    // SEQ is a transfer like NONSEQ
    begin
      bit error;
      bus_transfer(2'b11, 1'b1, REG_SC_ENABLE, 3'd2, 32'h3C, value, error);
      if (error) note_error("SEQ write of SC_ENABLE answered ERROR");
      else shadow[REG_SC_ENABLE[7:2]] = 32'h3C;
      reg_expect(REG_SC_ENABLE, 32'h3C, "SEQ write");
    end

    // Two writes back to back, then a read
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b1, REG_GAIN_HI, 3'd2);
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b1, REG_GAIN_HI, 3'd2);
    ahb_hwdata = 32'h0102_0304;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) note_error("first of two back-to-back writes did not end OKAY");
    bus_edge();
    bus_address(1'b1, 2'b10, 1'b0, REG_GAIN_HI, 3'd2);
    ahb_hwdata = 32'h0A0B_0C0D;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) note_error("second of two back-to-back writes did not end OKAY");
    bus_edge();
    bus_idle();
    ahb_hwdata = 32'h0;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0A0B_0C0D) begin
      note_error($sformatf("read behind two back-to-back writes of GAIN_HI reads %h", ahb_hrdata));
    end
    bus_edge();
    shadow[REG_GAIN_HI[7:2]] = 32'h0A0B_0C0D;

    // A read right behind an ERROR
    expect_error(2'b10, 1'b1, REG_STATUS, 3'd2, "write of STATUS");
    reg_expect(REG_GAIN_HI, 32'h0A0B_0C0D, "read after an ERROR");

    wait_running("end of the register test");
    core_cycles(FRESH_SNAPSHOT);
    check_core_copy("core copy at the end");

    status_reads_across_landing();
    both_resets_fabric_last();
  endtask

  // MAIN
  initial begin
    int seed;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      in_valid[k] = 1'b0;
      in_data[k] = 128'h0;
    end
    if (!$value$plusargs("test=%s", test_name)) abort("no +test=NAME given");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    case (test_name)
      "workload", "amplitude", "freq_init", "freq_max_gain": watchdog_cycles = 10000;
      "gaps", "freq_min_gain", "scoring": watchdog_cycles = 12000;
      "reset_core", "reset_fabric": watchdog_cycles = 16000;
      "reset_sweep": watchdog_cycles = 100000;
      default: watchdog_cycles = 8000;
    endcase

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "gaps", "amplitude", "freq_min_gain", "freq_init": run_single_case(test_name);
      "freq_max_gain": begin
        run_single_case(test_name);
        check_frequency_load();
        configuration_in_traffic();
      end
      "reset_core": run_reset_core();
      "reset_fabric", "scoring": run_segmented_case(test_name);
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "idle": test_idle();
      default: abort($sformatf("unknown test '%s'", test_name));
    endcase
    if (mismatches > 0) $display("%s: %0d output mismatches", test_name, mismatches);
    finish_run();
  end

endmodule
