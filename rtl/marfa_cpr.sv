// Top of the carrier recovery subsystem: eight subcarrier partitions, banks, frequency estimator and register slave.
module marfa_cpr (
  input  logic         sym_in_valid_0,
  input  logic [127:0] sym_in_data_0,
  input  logic         sym_in_valid_1,
  input  logic [127:0] sym_in_data_1,
  input  logic         sym_in_valid_2,
  input  logic [127:0] sym_in_data_2,
  input  logic         sym_in_valid_3,
  input  logic [127:0] sym_in_data_3,
  input  logic         sym_in_valid_4,
  input  logic [127:0] sym_in_data_4,
  input  logic         sym_in_valid_5,
  input  logic [127:0] sym_in_data_5,
  input  logic         sym_in_valid_6,
  input  logic [127:0] sym_in_data_6,
  input  logic         sym_in_valid_7,
  input  logic [127:0] sym_in_data_7,
  output logic         sym_out_valid_0,
  output logic [127:0] sym_out_data_0,
  output logic         sym_out_valid_1,
  output logic [127:0] sym_out_data_1,
  output logic         sym_out_valid_2,
  output logic [127:0] sym_out_data_2,
  output logic         sym_out_valid_3,
  output logic [127:0] sym_out_data_3,
  output logic         sym_out_valid_4,
  output logic [127:0] sym_out_data_4,
  output logic         sym_out_valid_5,
  output logic [127:0] sym_out_data_5,
  output logic         sym_out_valid_6,
  output logic [127:0] sym_out_data_6,
  output logic         sym_out_valid_7,
  output logic [127:0] sym_out_data_7,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // The top's own chain inputs scan_in[5:0] have no load until the chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [69:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [69:0]  scan_out
);

  // CORE RESET
  logic core_srst_n;
  logic core_reset;

  cpr_reset_ctrl u_reset_ctrl (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_srst_n(core_srst_n),
    .core_reset (core_reset)
  );

  // SUBCARRIER BUSES
  logic [7:0]        in_valid;
  logic [7:0][127:0] in_data;
  logic [7:0]        bank_valid;
  logic [7:0][127:0] bank_data;
  logic [7:0]        partition_valid;
  logic [7:0][127:0] partition_data;
  logic [7:0]        out_valid;
  logic [7:0][127:0] out_data;
  logic [7:0]        phasor_valid;
  logic [7:0][7:0]   phasor_re;
  logic [7:0][7:0]   phasor_im;
  logic [7:0][5:0]   estimates;
  logic [7:0][7:0]   partition_scan_in;
  logic [7:0][7:0]   partition_scan_out;

  // SYMBOL PORTS
  assign in_valid[0] = sym_in_valid_0;
  assign in_valid[1] = sym_in_valid_1;
  assign in_valid[2] = sym_in_valid_2;
  assign in_valid[3] = sym_in_valid_3;
  assign in_valid[4] = sym_in_valid_4;
  assign in_valid[5] = sym_in_valid_5;
  assign in_valid[6] = sym_in_valid_6;
  assign in_valid[7] = sym_in_valid_7;
  assign in_data[0] = sym_in_data_0;
  assign in_data[1] = sym_in_data_1;
  assign in_data[2] = sym_in_data_2;
  assign in_data[3] = sym_in_data_3;
  assign in_data[4] = sym_in_data_4;
  assign in_data[5] = sym_in_data_5;
  assign in_data[6] = sym_in_data_6;
  assign in_data[7] = sym_in_data_7;

  assign sym_out_valid_0 = out_valid[0];
  assign sym_out_valid_1 = out_valid[1];
  assign sym_out_valid_2 = out_valid[2];
  assign sym_out_valid_3 = out_valid[3];
  assign sym_out_valid_4 = out_valid[4];
  assign sym_out_valid_5 = out_valid[5];
  assign sym_out_valid_6 = out_valid[6];
  assign sym_out_valid_7 = out_valid[7];
  assign sym_out_data_0 = out_data[0];
  assign sym_out_data_1 = out_data[1];
  assign sym_out_data_2 = out_data[2];
  assign sym_out_data_3 = out_data[3];
  assign sym_out_data_4 = out_data[4];
  assign sym_out_data_5 = out_data[5];
  assign sym_out_data_6 = out_data[6];
  assign sym_out_data_7 = out_data[7];

  // CORE COPY OF THE CONFIGURATION
  logic            ready;
  logic            config_loaded;
  logic            freq_load;
  logic [1:0]      active_ctrl;
  logic [7:0]      active_sc_enable;
  logic [15:0]     active_freq_init;
  logic [15:0]     active_loop_gain;
  logic [31:0]     active_gain_lo;
  logic [31:0]     active_gain_hi;
  logic [7:0][7:0] active_gain;    // byte k feeds u_sc<k>

  assign active_gain = {active_gain_hi, active_gain_lo};

  // INPUT AND OUTPUT BANKS
  for (genvar k = 0; k < 8; k++) begin : g_bank
    cpr_input_bank u_input_bank (
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .ready            (ready),
      .run              (active_ctrl[0]),
      .subcarrier_enable(active_sc_enable[k]),
      .sym_in_valid     (in_valid[k]),
      .sym_in_data      (in_data[k]),
      .bank_valid       (bank_valid[k]),
      .bank_data        (bank_data[k])
    );

    cpr_output_bank u_output_bank (
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .partition_valid(partition_valid[k]),
      .partition_data (partition_data[k]),
      .sym_out_valid  (out_valid[k]),
      .sym_out_data   (out_data[k])
    );
  end

  // PARTITIONS
  logic [15:0] freq_word;

  cpr_subcarrier u_sc0 (
    .sym_in_valid   (bank_valid[0]),
    .sym_in_data    (bank_data[0]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[0]),
    .phasor_re      (phasor_re[0]),
    .phasor_im      (phasor_im[0]),
    .cfg_gain       (active_gain[0]),
    .status_estimate(estimates[0]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[0]),
    .scan_out       (partition_scan_out[0]),
    .sym_out_valid  (partition_valid[0]),
    .sym_out_data   (partition_data[0])
  );

  cpr_subcarrier u_sc1 (
    .sym_in_valid   (bank_valid[1]),
    .sym_in_data    (bank_data[1]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[1]),
    .phasor_re      (phasor_re[1]),
    .phasor_im      (phasor_im[1]),
    .cfg_gain       (active_gain[1]),
    .status_estimate(estimates[1]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[1]),
    .scan_out       (partition_scan_out[1]),
    .sym_out_valid  (partition_valid[1]),
    .sym_out_data   (partition_data[1])
  );

  cpr_subcarrier u_sc2 (
    .sym_in_valid   (bank_valid[2]),
    .sym_in_data    (bank_data[2]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[2]),
    .phasor_re      (phasor_re[2]),
    .phasor_im      (phasor_im[2]),
    .cfg_gain       (active_gain[2]),
    .status_estimate(estimates[2]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[2]),
    .scan_out       (partition_scan_out[2]),
    .sym_out_valid  (partition_valid[2]),
    .sym_out_data   (partition_data[2])
  );

  cpr_subcarrier u_sc3 (
    .sym_in_valid   (bank_valid[3]),
    .sym_in_data    (bank_data[3]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[3]),
    .phasor_re      (phasor_re[3]),
    .phasor_im      (phasor_im[3]),
    .cfg_gain       (active_gain[3]),
    .status_estimate(estimates[3]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[3]),
    .scan_out       (partition_scan_out[3]),
    .sym_out_valid  (partition_valid[3]),
    .sym_out_data   (partition_data[3])
  );

  cpr_subcarrier u_sc4 (
    .sym_in_valid   (bank_valid[4]),
    .sym_in_data    (bank_data[4]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[4]),
    .phasor_re      (phasor_re[4]),
    .phasor_im      (phasor_im[4]),
    .cfg_gain       (active_gain[4]),
    .status_estimate(estimates[4]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[4]),
    .scan_out       (partition_scan_out[4]),
    .sym_out_valid  (partition_valid[4]),
    .sym_out_data   (partition_data[4])
  );

  cpr_subcarrier u_sc5 (
    .sym_in_valid   (bank_valid[5]),
    .sym_in_data    (bank_data[5]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[5]),
    .phasor_re      (phasor_re[5]),
    .phasor_im      (phasor_im[5]),
    .cfg_gain       (active_gain[5]),
    .status_estimate(estimates[5]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[5]),
    .scan_out       (partition_scan_out[5]),
    .sym_out_valid  (partition_valid[5]),
    .sym_out_data   (partition_data[5])
  );

  cpr_subcarrier u_sc6 (
    .sym_in_valid   (bank_valid[6]),
    .sym_in_data    (bank_data[6]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[6]),
    .phasor_re      (phasor_re[6]),
    .phasor_im      (phasor_im[6]),
    .cfg_gain       (active_gain[6]),
    .status_estimate(estimates[6]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[6]),
    .scan_out       (partition_scan_out[6]),
    .sym_out_valid  (partition_valid[6]),
    .sym_out_data   (partition_data[6])
  );

  cpr_subcarrier u_sc7 (
    .sym_in_valid   (bank_valid[7]),
    .sym_in_data    (bank_data[7]),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .freq_word      (freq_word),
    .phasor_valid   (phasor_valid[7]),
    .phasor_re      (phasor_re[7]),
    .phasor_im      (phasor_im[7]),
    .cfg_gain       (active_gain[7]),
    .status_estimate(estimates[7]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[7]),
    .scan_out       (partition_scan_out[7]),
    .sym_out_valid  (partition_valid[7]),
    .sym_out_data   (partition_data[7])
  );


  // FREQUENCY ESTIMATOR
  logic [10:0] phasor_sum_re;
  logic [10:0] phasor_sum_im;

  cpr_freq_estimator u_freq_estimator (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .phasor_valid (phasor_valid),
    .phasor_re    (phasor_re),
    .phasor_im    (phasor_im),
    .freq_load    (freq_load),
    .freq_init    (active_freq_init),
    .loop_enable  (active_ctrl[1]),
    .loop_ki      (active_loop_gain[7:0]),
    .loop_kp      (active_loop_gain[15:8]),
    .freq_word    (freq_word),
    .phasor_sum_re(phasor_sum_re),
    .phasor_sum_im(phasor_sum_im)
  );

  // REGISTER SLAVE
  logic        fabric_reset;
  logic [1:0]  ctrl;
  logic [7:0]  sc_enable;
  logic [15:0] freq_init;
  logic [15:0] loop_gain;
  logic [31:0] gain_lo;
  logic [31:0] gain_hi;
  logic        config_write;
  logic        freq_init_write;
  logic        config_busy;

  logic            status_ready;
  logic            status_config_loaded;
  logic [15:0]     status_freq_word;
  logic [10:0]     status_phasor_sum_re;
  logic [10:0]     status_phasor_sum_im;
  logic [7:0][5:0] status_estimates;
  logic [1:0]      status_ctrl;
  logic [7:0]      status_sc_enable;
  logic [15:0]     status_freq_init;
  logic [15:0]     status_loop_gain;
  logic [31:0]     status_gain_lo;
  logic [31:0]     status_gain_hi;

  // The system releases ahb_hresetn synchronously to hclk, so it is used without a synchronizer.
  assign fabric_reset = !ahb_hresetn;

  cpr_ahb_slave u_ahb_slave (
    .hclk                (hclk),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ctrl                (ctrl),
    .sc_enable           (sc_enable),
    .freq_init           (freq_init),
    .loop_gain           (loop_gain),
    .gain_lo             (gain_lo),
    .gain_hi             (gain_hi),
    .config_write        (config_write),
    .freq_init_write     (freq_init_write),
    .config_busy         (config_busy),
    .status_ready        (status_ready),
    .status_config_loaded(status_config_loaded),
    .status_freq_word    (status_freq_word),
    .status_phasor_sum_re(status_phasor_sum_re),
    .status_phasor_sum_im(status_phasor_sum_im),
    .status_estimates    (status_estimates),
    .status_ctrl         (status_ctrl),
    .status_sc_enable    (status_sc_enable),
    .status_freq_init    (status_freq_init),
    .status_loop_gain    (status_loop_gain),
    .status_gain_lo      (status_gain_lo),
    .status_gain_hi      (status_gain_hi)
  );

  // CONFIGURATION CROSSING
  logic        config_request;
  logic        config_acknowledge;
  logic        held_freq_load;
  logic [1:0]  held_ctrl;
  logic [7:0]  held_sc_enable;
  logic [15:0] held_freq_init;
  logic [15:0] held_loop_gain;
  logic [31:0] held_gain_lo;
  logic [31:0] held_gain_hi;

  cpr_config_sender u_config_sender (
    .hclk              (hclk),
    .fabric_reset      (fabric_reset),
    .scan_en           (scan_en),
    .config_write      (config_write),
    .freq_init_write   (freq_init_write),
    .ctrl              (ctrl),
    .sc_enable         (sc_enable),
    .freq_init         (freq_init),
    .loop_gain         (loop_gain),
    .gain_lo           (gain_lo),
    .gain_hi           (gain_hi),
    .config_acknowledge(config_acknowledge),
    .config_loaded     (config_loaded),
    .config_request    (config_request),
    .held_freq_load    (held_freq_load),
    .held_ctrl         (held_ctrl),
    .held_sc_enable    (held_sc_enable),
    .held_freq_init    (held_freq_init),
    .held_loop_gain    (held_loop_gain),
    .held_gain_lo      (held_gain_lo),
    .held_gain_hi      (held_gain_hi),
    .config_busy       (config_busy)
  );

  cpr_config_receiver u_config_receiver (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .config_request    (config_request),
    .held_freq_load    (held_freq_load),
    .held_ctrl         (held_ctrl),
    .held_sc_enable    (held_sc_enable),
    .held_freq_init    (held_freq_init),
    .held_loop_gain    (held_loop_gain),
    .held_gain_lo      (held_gain_lo),
    .held_gain_hi      (held_gain_hi),
    .config_acknowledge(config_acknowledge),
    .config_loaded     (config_loaded),
    .freq_load         (freq_load),
    .ready             (ready),
    .active_ctrl       (active_ctrl),
    .active_sc_enable  (active_sc_enable),
    .active_freq_init  (active_freq_init),
    .active_loop_gain  (active_loop_gain),
    .active_gain_lo    (active_gain_lo),
    .active_gain_hi    (active_gain_hi)
  );

  // STATUS CROSSING
  logic            status_request;
  logic            status_acknowledge;
  logic            snapshot_ready;
  logic            snapshot_config_loaded;
  logic [15:0]     snapshot_freq_word;
  logic [10:0]     snapshot_phasor_sum_re;
  logic [10:0]     snapshot_phasor_sum_im;
  logic [7:0][5:0] snapshot_estimates;
  logic [1:0]      snapshot_ctrl;
  logic [7:0]      snapshot_sc_enable;
  logic [15:0]     snapshot_freq_init;
  logic [15:0]     snapshot_loop_gain;
  logic [31:0]     snapshot_gain_lo;
  logic [31:0]     snapshot_gain_hi;

  cpr_status_sender u_status_sender (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .status_acknowledge(status_acknowledge),
    .ready             (ready),
    .config_loaded     (config_loaded),
    .freq_word         (freq_word),
    .phasor_sum_re     (phasor_sum_re),
    .phasor_sum_im     (phasor_sum_im),
    .estimates         (estimates),
    .active_ctrl       (active_ctrl),
    .active_sc_enable  (active_sc_enable),
    .active_freq_init  (active_freq_init),
    .active_loop_gain  (active_loop_gain),
    .active_gain_lo    (active_gain_lo),
    .active_gain_hi    (active_gain_hi),
    .status_request    (status_request),
    .held_ready        (snapshot_ready),
    .held_config_loaded(snapshot_config_loaded),
    .held_freq_word    (snapshot_freq_word),
    .held_phasor_sum_re(snapshot_phasor_sum_re),
    .held_phasor_sum_im(snapshot_phasor_sum_im),
    .held_estimates    (snapshot_estimates),
    .held_ctrl         (snapshot_ctrl),
    .held_sc_enable    (snapshot_sc_enable),
    .held_freq_init    (snapshot_freq_init),
    .held_loop_gain    (snapshot_loop_gain),
    .held_gain_lo      (snapshot_gain_lo),
    .held_gain_hi      (snapshot_gain_hi)
  );

  cpr_status_receiver u_status_receiver (
    .hclk                (hclk),
    .fabric_reset        (fabric_reset),
    .scan_en             (scan_en),
    .status_request      (status_request),
    .held_ready          (snapshot_ready),
    .held_config_loaded  (snapshot_config_loaded),
    .held_freq_word      (snapshot_freq_word),
    .held_phasor_sum_re  (snapshot_phasor_sum_re),
    .held_phasor_sum_im  (snapshot_phasor_sum_im),
    .held_estimates      (snapshot_estimates),
    .held_ctrl           (snapshot_ctrl),
    .held_sc_enable      (snapshot_sc_enable),
    .held_freq_init      (snapshot_freq_init),
    .held_loop_gain      (snapshot_loop_gain),
    .held_gain_lo        (snapshot_gain_lo),
    .held_gain_hi        (snapshot_gain_hi),
    .status_acknowledge  (status_acknowledge),
    .status_ready        (status_ready),
    .status_config_loaded(status_config_loaded),
    .status_freq_word    (status_freq_word),
    .status_phasor_sum_re(status_phasor_sum_re),
    .status_phasor_sum_im(status_phasor_sum_im),
    .status_estimates    (status_estimates),
    .status_ctrl         (status_ctrl),
    .status_sc_enable    (status_sc_enable),
    .status_freq_init    (status_freq_init),
    .status_loop_gain    (status_loop_gain),
    .status_gain_lo      (status_gain_lo),
    .status_gain_hi      (status_gain_hi)
  );

  // SCAN
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign partition_scan_in[k] = scan_in[6 + 8 * k +: 8];
    assign scan_out[6 + 8 * k +: 8] = partition_scan_out[k];
  end

  assign scan_out[5:0] = 6'd0;    // top chains, stitched in layout

endmodule
