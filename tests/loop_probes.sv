// Registers that the loop latency test observes, by their RTL names.
module loop_probes;

  logic [7:0][15:0] partition_word;               // frequency word register of each partition
  logic [7:0][13:0] accumulator;                  // phase accumulator of each derotator
  logic [7:0][79:0] scaled_p1;                    // symbols entering each derotator
  logic [7:0]       phasor_valid;
  logic [7:0][7:0]  phasor_im;
  logic [15:0]      broadcast_word;

  assign partition_word[0] = loop_latency_tb.dut.u_sc0.fw_q;
  assign partition_word[1] = loop_latency_tb.dut.u_sc1.fw_q;
  assign partition_word[2] = loop_latency_tb.dut.u_sc2.fw_q;
  assign partition_word[3] = loop_latency_tb.dut.u_sc3.fw_q;
  assign partition_word[4] = loop_latency_tb.dut.u_sc4.fw_q;
  assign partition_word[5] = loop_latency_tb.dut.u_sc5.fw_q;
  assign partition_word[6] = loop_latency_tb.dut.u_sc6.fw_q;
  assign partition_word[7] = loop_latency_tb.dut.u_sc7.fw_q;

  assign accumulator[0] = loop_latency_tb.dut.u_sc0.u_freq_derotator.accumulator;
  assign accumulator[1] = loop_latency_tb.dut.u_sc1.u_freq_derotator.accumulator;
  assign accumulator[2] = loop_latency_tb.dut.u_sc2.u_freq_derotator.accumulator;
  assign accumulator[3] = loop_latency_tb.dut.u_sc3.u_freq_derotator.accumulator;
  assign accumulator[4] = loop_latency_tb.dut.u_sc4.u_freq_derotator.accumulator;
  assign accumulator[5] = loop_latency_tb.dut.u_sc5.u_freq_derotator.accumulator;
  assign accumulator[6] = loop_latency_tb.dut.u_sc6.u_freq_derotator.accumulator;
  assign accumulator[7] = loop_latency_tb.dut.u_sc7.u_freq_derotator.accumulator;

  assign scaled_p1[0] = loop_latency_tb.dut.u_sc0.u_freq_derotator.scaled_p1;
  assign scaled_p1[1] = loop_latency_tb.dut.u_sc1.u_freq_derotator.scaled_p1;
  assign scaled_p1[2] = loop_latency_tb.dut.u_sc2.u_freq_derotator.scaled_p1;
  assign scaled_p1[3] = loop_latency_tb.dut.u_sc3.u_freq_derotator.scaled_p1;
  assign scaled_p1[4] = loop_latency_tb.dut.u_sc4.u_freq_derotator.scaled_p1;
  assign scaled_p1[5] = loop_latency_tb.dut.u_sc5.u_freq_derotator.scaled_p1;
  assign scaled_p1[6] = loop_latency_tb.dut.u_sc6.u_freq_derotator.scaled_p1;
  assign scaled_p1[7] = loop_latency_tb.dut.u_sc7.u_freq_derotator.scaled_p1;

  assign phasor_valid[0] = loop_latency_tb.dut.u_sc0.phasor_valid;
  assign phasor_valid[1] = loop_latency_tb.dut.u_sc1.phasor_valid;
  assign phasor_valid[2] = loop_latency_tb.dut.u_sc2.phasor_valid;
  assign phasor_valid[3] = loop_latency_tb.dut.u_sc3.phasor_valid;
  assign phasor_valid[4] = loop_latency_tb.dut.u_sc4.phasor_valid;
  assign phasor_valid[5] = loop_latency_tb.dut.u_sc5.phasor_valid;
  assign phasor_valid[6] = loop_latency_tb.dut.u_sc6.phasor_valid;
  assign phasor_valid[7] = loop_latency_tb.dut.u_sc7.phasor_valid;

  assign phasor_im[0] = loop_latency_tb.dut.u_sc0.phasor_im;
  assign phasor_im[1] = loop_latency_tb.dut.u_sc1.phasor_im;
  assign phasor_im[2] = loop_latency_tb.dut.u_sc2.phasor_im;
  assign phasor_im[3] = loop_latency_tb.dut.u_sc3.phasor_im;
  assign phasor_im[4] = loop_latency_tb.dut.u_sc4.phasor_im;
  assign phasor_im[5] = loop_latency_tb.dut.u_sc5.phasor_im;
  assign phasor_im[6] = loop_latency_tb.dut.u_sc6.phasor_im;
  assign phasor_im[7] = loop_latency_tb.dut.u_sc7.phasor_im;

  assign broadcast_word = loop_latency_tb.dut.u_freq_estimator.freq_word;

endmodule
