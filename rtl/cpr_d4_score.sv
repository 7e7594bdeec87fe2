// D4 nearest-point distance score of one rotated symbol.
module cpr_d4_score
  import cpr_pkg::*;
(
  input  logic                           stage5_clk,
  input  logic                           stage6_clk,
  input  logic [3:0][LATTICE_BITS-1:0]   lattice,     // coordinates modulo two lattice units
  output logic [SCORE_BITS-1:0]          score
);

  logic [3:0][5:0]    rounding_error;    // signed
  logic [3:0][5:0]    magnitude;
  logic [3:0][10:0]   square;
  logic [3:0]         parity;
  logic [8:0]         coarse_distance;
  logic [5:0]         largest_low;
  logic [5:0]         largest_high;
  logic [5:0]         largest;
  logic [5:0]         penalty;

  logic [8:0]         coarse_distance_p5;
  logic [5:0]         largest_p5;
  logic               odd_p5;

  // ROUNDING ERROR AND PARITY
  // Adding half a unit (32) to the 7-bit coordinate only flips bit 5, so the error
  // is bits 5:0 read as signed and the parity of the nearest integer is bit 6 xor bit 5.
  for (genvar i = 0; i < 4; i++) begin : g_coordinate
    logic signed [10:0] wide_error;

    assign rounding_error[i] = lattice[i][5:0];
    assign parity[i] = lattice[i][6] ^ lattice[i][5];
    assign magnitude[i] = rounding_error[i][5] ? -rounding_error[i] : rounding_error[i];
    assign wide_error = 11'($signed(rounding_error[i]));
    assign square[i] = wide_error * wide_error;
  end

  // SQUARED DISTANCE
  assign coarse_distance = 9'((13'(square[0]) + 13'(square[1]) + 13'(square[2]) + 13'(square[3])) >> 4);

  // LARGEST ERROR
  assign largest_low = (magnitude[1] > magnitude[0]) ? magnitude[1] : magnitude[0];
  assign largest_high = (magnitude[3] > magnitude[2]) ? magnitude[3] : magnitude[2];
  assign largest = (largest_high > largest_low) ? largest_high : largest_low;

  // P5 REGISTER
  always_ff @(posedge stage5_clk) begin
    coarse_distance_p5 <= coarse_distance;
    largest_p5 <= largest;
    odd_p5 <= ^parity;
  end

  // ODD PARITY CORRECTION
  // Rounding the largest error the other way adds (64 - a)^2 - a^2 = 128 * (32 - a).
  // That is a multiple of 16, so it is added after the shift as 8 * (32 - a).
  assign penalty = odd_p5 ? 6'd32 - largest_p5 : 6'd0;

  // P6 REGISTER
  always_ff @(posedge stage6_clk) begin
    score <= coarse_distance_p5 + {penalty, 3'b000};
  end

endmodule
