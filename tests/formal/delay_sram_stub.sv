// Stand-in for the SRAM wrapper that keeps its ports and returns zero read data.
module cpr_sram_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  assign read_data = '0;

endmodule
