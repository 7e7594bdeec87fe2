// AHB-Lite register slave with the configuration and status registers.
module cpr_ahb_slave
  import cpr_pkg::*;
(
  input  logic            hclk,
  input  logic            ahb_hresetn,
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  // htrans[0] only separates SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]      ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,
  output logic [1:0]      ctrl,
  output logic [7:0]      sc_enable,
  output logic [15:0]     freq_init,
  output logic [15:0]     loop_gain,
  output logic [31:0]     gain_lo,
  output logic [31:0]     gain_hi,
  output logic            config_write,
  output logic            freq_init_write,
  input  logic            config_busy,
  input  logic            status_ready,
  input  logic            status_config_loaded,
  input  logic [15:0]     status_freq_word,
  input  logic [10:0]     status_phasor_sum_re,
  input  logic [10:0]     status_phasor_sum_im,
  input  logic [7:0][5:0] status_estimates,
  input  logic [1:0]      status_ctrl,
  input  logic [7:0]      status_sc_enable,
  input  logic [15:0]     status_freq_init,
  input  logic [15:0]     status_loop_gain,
  input  logic [31:0]     status_gain_lo,
  input  logic [31:0]     status_gain_hi
);

  // REGISTER MAP
  localparam logic [4:0] WORD_ID = 5'h00;
  localparam logic [4:0] WORD_CTRL = 5'h01;
  localparam logic [4:0] WORD_SC_ENABLE = 5'h02;
  localparam logic [4:0] WORD_FREQ_INIT = 5'h03;
  localparam logic [4:0] WORD_LOOP_GAIN = 5'h04;
  localparam logic [4:0] WORD_GAIN_LO = 5'h05;
  localparam logic [4:0] WORD_GAIN_HI = 5'h06;
  localparam logic [4:0] WORD_STATUS = 5'h08;
  localparam logic [4:0] WORD_FREQ_WORD = 5'h09;
  localparam logic [4:0] WORD_PHASOR_SUM = 5'h0A;
  localparam logic [4:0] WORD_EST_LO = 5'h0B;
  localparam logic [4:0] WORD_EST_HI = 5'h0C;
  localparam logic [4:0] WORD_ACTIVE_CTRL = 5'h0D;
  localparam logic [4:0] WORD_ACTIVE_LOOP = 5'h0E;
  localparam logic [4:0] WORD_ACTIVE_GAIN_LO = 5'h0F;
  localparam logic [4:0] WORD_ACTIVE_GAIN_HI = 5'h10;

  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(TEST_PHASES), 8'h01};

  // ADDRESS PHASE
  logic       transfer;
  logic [4:0] word;
  logic       mapped;
  logic       writable;
  logic       bad_access;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[6:2];
  assign mapped = ahb_haddr[11:7] == 5'd0 && word != 5'h07 && word <= WORD_ACTIVE_GAIN_HI;
  assign writable = word >= WORD_CTRL && word <= WORD_GAIN_HI;
  assign bad_access = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !mapped || (ahb_hwrite && !writable);

  // DATA PHASE STATE
  logic       read_phase;
  logic       write_phase;
  logic [4:0] data_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      read_phase <= transfer && !bad_access && !ahb_hwrite;
      write_phase <= transfer && !bad_access && ahb_hwrite;
      error_first <= transfer && bad_access;
      error_second <= error_first;
      if (transfer) begin
        data_word <= word;
      end
    end
  end

  // RESPONSE
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // CONFIGURATION REGISTERS
  assign config_write = write_phase;
  assign freq_init_write = write_phase && data_word == WORD_FREQ_INIT;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ctrl <= 2'h0;
      sc_enable <= 8'hFF;
      freq_init <= 16'h0000;
      loop_gain <= 16'h0008;
      gain_lo <= 32'h4040_4040;
      gain_hi <= 32'h4040_4040;
    end else if (write_phase) begin
      case (data_word)
        WORD_CTRL: ctrl <= ahb_hwdata[1:0];
        WORD_SC_ENABLE: sc_enable <= ahb_hwdata[7:0];
        WORD_FREQ_INIT: freq_init <= ahb_hwdata[15:0];
        WORD_LOOP_GAIN: loop_gain <= ahb_hwdata[15:0];
        WORD_GAIN_LO: gain_lo <= ahb_hwdata;
        WORD_GAIN_HI: gain_hi <= ahb_hwdata;
        default: ;
      endcase
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (data_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {30'd0, ctrl};
      WORD_SC_ENABLE: read_value = {24'd0, sc_enable};
      WORD_FREQ_INIT: read_value = {16'd0, freq_init};
      WORD_LOOP_GAIN: read_value = {16'd0, loop_gain};
      WORD_GAIN_LO: read_value = gain_lo;
      WORD_GAIN_HI: read_value = gain_hi;
      WORD_STATUS: read_value = {29'd0, status_config_loaded, config_busy, status_ready};
      WORD_FREQ_WORD: read_value = {16'd0, status_freq_word};
      WORD_PHASOR_SUM: read_value = {5'd0, status_phasor_sum_im, 5'd0, status_phasor_sum_re};
      WORD_EST_LO: read_value = {2'd0, status_estimates[3], 2'd0, status_estimates[2], 2'd0, status_estimates[1], 2'd0, status_estimates[0]};
      WORD_EST_HI: read_value = {2'd0, status_estimates[7], 2'd0, status_estimates[6], 2'd0, status_estimates[5], 2'd0, status_estimates[4]};
      WORD_ACTIVE_CTRL: read_value = {status_freq_init, status_sc_enable, 6'd0, status_ctrl};
      WORD_ACTIVE_LOOP: read_value = {16'd0, status_loop_gain};
      WORD_ACTIVE_GAIN_LO: read_value = status_gain_lo;
      WORD_ACTIVE_GAIN_HI: read_value = status_gain_hi;
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_value : 32'd0;

endmodule
