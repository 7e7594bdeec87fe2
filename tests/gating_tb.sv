package gating_pkg;

  import cpr_pkg::TEST_PHASES;

  localparam int SUBCARRIERS = 8;
  localparam int STAGES = 19;                // P0 to P18
  localparam int MAX_ERRORS_SHOWN = 10;

  typedef enum int {
    ROOT,            // partition root gate
    STAGE,           // partition gate of one stage's data registers
    INPUT_BANK,
    OUTPUT_BANK,
    ESTIMATOR,
    CONFIG_COPY,     // core copy of the configuration
    CONFIG_HELD,     // held configuration word, hclk
    STATUS_COPY,     // status registers, hclk
    SNAPSHOT,        // held status word
    UNKNOWN
  } gate_kind_t;

  // EXPECTED ENABLES
  // The bench publishes them before each clock edge, and every probe compares its gated clock just after it.
  int  core_edges = 0;
  int  hclk_edges = 0;
  bit  judge_core = 1'b0;
  bit  judge_hclk = 1'b0;
  bit  core_reset = 1'b0;                    // registered core reset, as the coming edge samples it
  bit  fabric_reset = 1'b0;
  bit  config_quiet = 1'b0;                  // no configuration transfer or frequency load can be in flight
  bit  root [SUBCARRIERS];
  bit  stage [SUBCARRIERS][STAGES];
  bit  input_bank [SUBCARRIERS];
  bit  output_bank [SUBCARRIERS];
  bit  estimator = 1'b0;

  event core_sample;
  event hclk_sample;

  // PROBES
  string      names [$];
  gate_kind_t kinds [$];
  int         subcarriers [$];
  int         stages [$];
  int         opened [$];     // judged edges with the gate expected open
  int         closed [$];
  int         partition_probes = 0;
  int         checks = 0;
  int         errors = 0;
  string      first_error = "";

  function automatic void note_error(string text);
    if (errors < MAX_ERRORS_SHOWN) $display("ERROR at %0t ps: %s", $time, text);
    if (errors == 0) first_error = text;
    errors++;
  endfunction

  // A path of the RTL and of the flattened netlist reads the same once escapes are dropped.
  function automatic string gate_path(string full);
    localparam string PREFIX = "gating_tb.dut.";
    localparam string SUFFIX = ".u_icg.u_gate_probe";
    string plain;
    plain = "";
    for (int i = 0; i < full.len(); i++) begin
      if (full[i] != "\\" && full[i] != " ") plain = {plain, string'(full[i])};
    end
    if (plain.len() <= PREFIX.len() + SUFFIX.len()) return plain;
    if (plain.substr(0, PREFIX.len() - 1) != PREFIX) return plain;
    if (plain.substr(plain.len() - SUFFIX.len(), plain.len() - 1) != SUFFIX) return plain;
    return plain.substr(PREFIX.len(), plain.len() - SUFFIX.len() - 1);
  endfunction

  // Stage j is the stage whose registers the gate loads, so its enable is the valid of the cycle in P(j-1).
  function automatic void classify(string path, output gate_kind_t kind, output int subcarrier, output int stage_number);
    string rest;
    kind = UNKNOWN;
    subcarrier = -1;
    stage_number = -1;

    // Top
    case (path)
      "u_freq_estimator.u_estimator_gate": kind = ESTIMATOR;
      "u_config_receiver.u_copy_gate":     kind = CONFIG_COPY;
      "u_config_sender.u_held_gate":       kind = CONFIG_HELD;
      "u_status_receiver.u_status_gate":   kind = STATUS_COPY;
      "u_status_sender.u_held_gate":       kind = SNAPSHOT;
      default: ;
    endcase
    if (kind != UNKNOWN) return;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (path == $sformatf("g_bank[%0d].u_input_bank.u_data_gate", k)) begin
        kind = INPUT_BANK;
        subcarrier = k;
      end else if (path == $sformatf("g_bank[%0d].u_output_bank.u_data_gate", k)) begin
        kind = OUTPUT_BANK;
        subcarrier = k;
      end
    end
    if (kind != UNKNOWN) return;

    // Partitions
    if (path.len() < 7 || path.substr(0, 3) != "u_sc" || path[4] < "0" || path[4] > "7" || path[5] != ".") return;
    subcarrier = path[4] - "0";
    rest = path.substr(6, path.len() - 1);
    kind = STAGE;
    if (rest == "u_activity.u_root_gate") begin
      kind = ROOT;
    end else if (rest == "u_input_gate") begin
      stage_number = 0;
    end else if (rest == "u_delay_line.u_p13_gate") begin
      stage_number = 13;
    end else begin
      for (int j = 1; j < STAGES; j++) begin
        if (j <= 3 && rest == $sformatf("u_freq_derotator.u_gate_p%0d", j)) stage_number = j;
        if (j >= 4 && j <= 6 && rest == $sformatf("u_test_phase_array.u_gate_p%0d", j)) stage_number = j;
        if (j >= 2 && j <= 12 && rest == $sformatf("u_delay_line.g_phase[%0d].u_gate", j)) stage_number = j;
        if (j >= 14 && rest == $sformatf("u_output_derotator.g_gate[%0d].u_gate", j)) stage_number = j;
      end
      if (stage_number < 0) kind = UNKNOWN;
    end
  endfunction

  function automatic int register(string full);
    gate_kind_t kind;
    int subcarrier;
    int stage_number;
    string path;
    path = gate_path(full);
    classify(path, kind, subcarrier, stage_number);
    if (kind == UNKNOWN) note_error($sformatf("clock gate %s is not one that the specification describes", path));
    names.push_back(path);
    kinds.push_back(kind);
    subcarriers.push_back(subcarrier);
    stages.push_back(stage_number);
    opened.push_back(0);
    closed.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void judge(int id, logic seen, bit want, string clock_name, int edge_number);
    string action;
    string state;
    checks++;
    if (want) opened[id]++;
    else closed[id]++;
    if (seen !== want) begin
      action = seen === 1'b1 ? string'("passed the clock") : seen === 1'b0 ? string'("held the clock") : string'("gave an unknown clock");
      state = want ? string'("open") : string'("closed");
      note_error($sformatf("%s %s at %s edge %0d, expected %s", names[id], action, clock_name, edge_number, state));
    end
  endfunction

  function automatic void judge_core_gate(int id, logic seen);
    int k;
    int j;
    if (!judge_core) return;
    k = subcarriers[id];
    j = stages[id];
    case (kinds[id])
      ROOT:        judge(id, seen, root[k], "core_clk", core_edges);
      STAGE:       judge(id, seen, stage[k][j], "core_clk", core_edges);
      INPUT_BANK:  judge(id, seen, input_bank[k], "core_clk", core_edges);
      OUTPUT_BANK: judge(id, seen, output_bank[k], "core_clk", core_edges);
      ESTIMATOR:   if (config_quiet || core_reset) judge(id, seen, estimator, "core_clk", core_edges);
      CONFIG_COPY: if (config_quiet || core_reset) judge(id, seen, core_reset, "core_clk", core_edges);
      SNAPSHOT:    if (core_reset) judge(id, seen, 1'b0, "core_clk", core_edges);
      default: ;
    endcase
  endfunction

  function automatic void judge_hclk_gate(int id, logic seen);
    if (!judge_hclk) return;
    case (kinds[id])
      CONFIG_HELD: if (config_quiet || fabric_reset) judge(id, seen, 1'b0, "hclk", hclk_edges);
      STATUS_COPY: if (fabric_reset) judge(id, seen, 1'b1, "hclk", hclk_edges);
      default: ;
    endcase
  endfunction

  // PHASOR TABLE
  function automatic int table_entry(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic bit phasor_in_table(logic [7:0] re, logic [7:0] im);
    localparam real PI = 3.14159265358979;
    int half;
    real angle;
    half = TEST_PHASES / 2;
    for (int step = -half; step < TEST_PHASES - half; step++) begin
      angle = 2.0 * PI * step / (4.0 * TEST_PHASES);
      if ($signed(re) == table_entry(127.0 * $cos(angle)) && $signed(im) == table_entry(127.0 * $sin(angle))) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

module gate_probe (
  input logic gated_clk
);

  int id;

  initial id = gating_pkg::register($sformatf("%m"));

  always @(gating_pkg::core_sample) begin
    gating_pkg::judge_core_gate(id, gated_clk);
  end

  always @(gating_pkg::hclk_sample) begin
    gating_pkg::judge_hclk_gate(id, gated_clk);
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_probe u_gate_probe (.gated_clk(GCLK));

// The partition's phasor report is 0 in every cycle in which it is not valid, and a table entry when it is.
module partition_probe (
  input logic       core_clk,
  input logic       phasor_valid,
  input logic [7:0] phasor_re,
  input logic [7:0] phasor_im
);

  initial gating_pkg::partition_probes++;

  always @(negedge core_clk) begin
    if (gating_pkg::core_edges >= 7) begin
      if (phasor_valid !== 1'b0 && phasor_valid !== 1'b1) begin
        gating_pkg::note_error($sformatf("%m: phasor_valid is %b", phasor_valid));
      end else if (!phasor_valid && (phasor_re !== 8'h00 || phasor_im !== 8'h00)) begin
        gating_pkg::note_error($sformatf("%m: phasor %h %h with phasor_valid at 0", phasor_re, phasor_im));
      end else if (phasor_valid && !gating_pkg::phasor_in_table(phasor_re, phasor_im)) begin
        gating_pkg::note_error($sformatf("%m: valid phasor %h %h is no table entry", phasor_re, phasor_im));
      end
    end
  end

endmodule

bind cpr_subcarrier partition_probe u_partition_probe (
  .core_clk    (core_clk),
  .phasor_valid(phasor_valid),
  .phasor_re   (phasor_re),
  .phasor_im   (phasor_im)
);

module gating_tb;

  import gating_pkg::*;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_SC_ENABLE = 12'h008;
  localparam logic [11:0] REG_STATUS    = 12'h020;

  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0005;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 30;
  localparam real DRIVE_DELAY = 0.1;
  localparam real SAMPLE_DELAY = 0.2;        // inside the high phase of either clock

  localparam int PARTITION_GATES = 25;       // root and 24 stage gates
  localparam int TOP_GATES = 21;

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
  logic         core_rst_n = 1'b1;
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

  // VERDICT
  function automatic void abort(string text);
    $display("ERROR at %0t ps: %s", $time, text);
    $display("BENCH FAIL gating: %s", text);
    $finish;
  endfunction

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_edges > 6000) abort("watchdog: still running after 6000 core cycles");
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CORE MODEL
  // Reset path, valid pipeline and estimator valids as the specification gives them, stepped once per core
  // edge from what the ports show. It holds only while the core copy of the registers is known.
  bit core_copy_known = 1'b0;
  bit ready = 1'b0;
  bit run = 1'b0;
  bit loop_enable = 1'b0;
  bit [SUBCARRIERS-1:0] enabled = '0;

  bit sync_first = 1'b0;
  bit sync_second = 1'b0;
  bit pipe_rst_n = 1'b0;
  bit srst_n = 1'b0;
  bit rst = 1'b0;
  bit bank_valid [SUBCARRIERS];
  bit valid [SUBCARRIERS][STAGES];          // valid of the cycle held in P0 to P18
  bit phasor_valid [SUBCARRIERS];
  bit out_bank_valid [SUBCARRIERS];
  bit f0_valid = 1'b0;
  bit f1_valid = 1'b0;
  bit f2_valid = 1'b0;
  bit f3_changed = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    #(SAMPLE_DELAY) ->core_sample;
  end

  always @(negedge core_clk) begin
    bit accept [SUBCARRIERS];
    bit any_phasor;

    if (core_rst_n !== 1'b1) begin
      sync_first = 1'b0;
      sync_second = 1'b0;
    end

    // Ports against the model
    if (core_edges >= 6) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (out_valid[k] !== out_bank_valid[k]) begin
          note_error($sformatf("sym_out_valid_%0d is %b after core edge %0d, the model gives %b", k, out_valid[k], core_edges, out_bank_valid[k]));
        end
      end
    end

    // Enables for the coming edge
    judge_core = core_edges >= 5;
    core_reset = rst;
    any_phasor = 1'b0;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      accept[k] = in_valid[k] === 1'b1 && ready && run && enabled[k] && !rst;
      if (in_valid[k] === 1'b1 && !core_copy_known) note_error($sformatf("the bench drove sym_in_valid_%0d while the core copy was unknown", k));
      input_bank[k] = accept[k] || rst;
      stage[k][0] = bank_valid[k] || rst;
      root[k] = rst;
      for (int j = 0; j < STAGES; j++) root[k] |= valid[k][j];
      for (int j = 1; j < STAGES; j++) stage[k][j] = valid[k][j-1] || rst;
      output_bank[k] = valid[k][STAGES-1] || rst;
      any_phasor |= phasor_valid[k];
    end
    estimator = rst || any_phasor || f0_valid || f1_valid || f2_valid || f3_changed;

    // State after the coming edge
    f3_changed = !rst && f2_valid && loop_enable;
    f2_valid = !rst && f1_valid;
    f1_valid = !rst && f0_valid;
    f0_valid = !rst && any_phasor;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      out_bank_valid[k] = !rst && valid[k][STAGES-1];
      phasor_valid[k] = !rst && valid[k][13] && valid[k][14];
      for (int j = STAGES - 1; j > 0; j--) valid[k][j] = !rst && valid[k][j-1];
      valid[k][0] = !rst && bank_valid[k] && srst_n;
      bank_valid[k] = accept[k];
    end
    if (rst) ready = 1'b0;
    rst = !srst_n;
    srst_n = pipe_rst_n;
    pipe_rst_n = sync_second;
    sync_second = sync_first;
    sync_first = core_rst_n === 1'b1;
  end

  // HCLK SIDE
  always @(posedge hclk) begin
    hclk_edges++;
    #(SAMPLE_DELAY) ->hclk_sample;
  end

  always @(negedge hclk) begin
    judge_hclk = hclk_edges >= 1;
    fabric_reset = ahb_hresetn !== 1'b1;
  end

  // AHB-LITE MASTER
  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    bus_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    bus_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) abort($sformatf("transfer to %h ended with hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    rdata = ahb_hrdata;
    bus_edge();
    ahb_hwdata = 32'h0;
  endtask

  // Every register write starts a configuration transfer, so the core copy is unknown until it lands.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    config_quiet = 1'b0;
    core_copy_known = 1'b0;
    bus_transfer(1'b1, address, value, unused);
    if (address == REG_CTRL) begin
      run = value[0];
      loop_enable = value[1];
    end
    if (address == REG_SC_ENABLE) enabled = value[7:0];
  endtask

  task automatic wait_running(input string why);
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      bus_transfer(1'b0, REG_STATUS, 32'h0, status);
      if ((status & 32'h7) === STATUS_RUNNING) return;
    end
    abort($sformatf("%s: STATUS never showed READY and CORE_LOADED without CFG_BUSY", why));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // The snapshot that STATUS shows may still be one taken before a core reset, so the settle waits first.
  task automatic settle(input string why);
    core_cycles(100);
    wait_running(why);
    core_cycles(20);
    ready = 1'b1;
    core_copy_known = 1'b1;
    config_quiet = 1'b1;
  endtask

  // TRAFFIC
  task automatic drive_invalid();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      in_valid[k] = 1'b0;
      in_data[k] = 128'h0;
    end
  endtask

  // Bursts of random length and density with gaps of random length, single cycles among them.
  task automatic traffic(input int cycles);
    int burst;
    int density;
    burst = 0;
    density = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_edge();
      if (burst == 0) begin
        burst = 1 + next_random() % 40;
        density = next_random() % 5 == 0 ? 0 : 30 + next_random() % 71;
      end
      burst--;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        in_valid[k] = next_random() % 100 < density;
        in_data[k] = {next_random(), next_random(), next_random(), next_random()};
      end
    end
    core_edge();
    drive_invalid();
  endtask

  // CORE RESET PULSES
  // A request gives the number of core edges before the reset falls, so that traffic can run meanwhile.
  int reset_delay = -1;

  always begin
    wait (reset_delay >= 0);
    repeat (reset_delay + 1) @(posedge core_clk);
    #0.15 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
    reset_delay = -1;
  end

  task automatic core_reset_pulse(input int traffic_before);
    config_quiet = 1'b0;
    reset_delay = traffic_before;
    if (traffic_before > 0) traffic(traffic_before + RESET_CYCLES);
    wait (reset_delay < 0);
    drive_invalid();
  endtask

  // POWER-ON RESET
  // The core reset falls just after time 0 so that the synchronizer sees its edge from any start state, and
  // gates are judged once the model has caught up.
  initial begin
    #0.05 core_rst_n = 1'b0;
    repeat (RESET_CYCLES + 2) @(posedge core_clk);
    #0.15 core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES + 2) bus_edge();
    ahb_hresetn = 1'b1;
  end

  // RUN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    drive_invalid();
    @(posedge core_rst_n);
    wait (ahb_hresetn === 1'b1);
    run = 1'b0;
    loop_enable = 1'b0;
    enabled = 8'hFF;
    settle("after power-on reset");

    // Traffic with the loop closed, then a long idle
    reg_write(REG_CTRL, 32'h3);
    settle("loop closed");
    traffic(400);
    core_cycles(DRAIN_CYCLES + 40);

    // Half the subcarriers disabled, loop open
    reg_write(REG_SC_ENABLE, 32'h5A);
    reg_write(REG_CTRL, 32'h1);
    settle("half the subcarriers");
    traffic(200);
    core_cycles(DRAIN_CYCLES);

    // Core reset in mid-traffic, then one while idle
    core_reset_pulse(60);
    settle("after a core reset in traffic");
    core_reset_pulse(0);
    settle("after a core reset while idle");
    traffic(100);
    core_cycles(DRAIN_CYCLES);

    // Fabric reset: the replay stops the input, so valid symbols wake nothing
    config_quiet = 1'b0;
    core_copy_known = 1'b0;
    bus_edge();
    ahb_hresetn = 1'b0;
    repeat (RESET_CYCLES) bus_edge();
    ahb_hresetn = 1'b1;
    run = 1'b0;
    loop_enable = 1'b0;
    enabled = 8'hFF;
    settle("after a fabric reset");
    traffic(100);
    core_cycles(DRAIN_CYCLES);

    // Continuous traffic, then a long idle
    reg_write(REG_CTRL, 32'h3);
    settle("second traffic");
    for (int cycle = 0; cycle < 150; cycle++) begin
      core_edge();
      for (int k = 0; k < SUBCARRIERS; k++) begin
        in_valid[k] = 1'b1;
        in_data[k] = {next_random(), next_random(), next_random(), next_random()};
      end
    end
    core_edge();
    drive_invalid();
    core_cycles(DRAIN_CYCLES + 100);

    finish_run();
  end

  // Every gate must be known, and each judged gate seen both open and closed where that is expected of it.
  task automatic finish_run();
    int count [int];
    bit partition_ports;
    partition_ports = $test$plusargs("partition_ports");
    count[ROOT] = 0;
    count[STAGE] = 0;
    foreach (names[id]) begin
      if (!count.exists(kinds[id])) count[kinds[id]] = 0;
      count[kinds[id]]++;
      case (kinds[id])
        ROOT, STAGE, INPUT_BANK, OUTPUT_BANK, ESTIMATOR, CONFIG_COPY: begin
          if (opened[id] == 0 || closed[id] == 0) note_error($sformatf("%s was judged open %0d times and closed %0d times", names[id], opened[id], closed[id]));
        end
        CONFIG_HELD, SNAPSHOT: if (closed[id] == 0) note_error($sformatf("%s was never judged closed", names[id]));
        STATUS_COPY: if (opened[id] == 0) note_error($sformatf("%s was never judged open", names[id]));
        default: ;
      endcase
    end
    if (count[ROOT] != SUBCARRIERS || count[STAGE] != SUBCARRIERS * (PARTITION_GATES - 1)) begin
      note_error($sformatf("found %0d root gates and %0d stage gates, expected %0d and %0d", count[ROOT], count[STAGE], SUBCARRIERS, SUBCARRIERS * (PARTITION_GATES - 1)));
    end
    if (names.size() != SUBCARRIERS * PARTITION_GATES + TOP_GATES) begin
      note_error($sformatf("found %0d clock gates, expected %0d", names.size(), SUBCARRIERS * PARTITION_GATES + TOP_GATES));
    end
    if (partition_ports ? partition_probes != SUBCARRIERS : partition_probes != 0 && partition_probes != SUBCARRIERS) begin
      note_error($sformatf("%0d partition probes are bound", partition_probes));
    end
    $display("gating: %0d clock gates, %0d partition probes, %0d gate edges judged, %0d errors", names.size(), partition_probes, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL gating: %0d errors, the first: %s", errors, first_error);
    $finish;
  endtask

endmodule
