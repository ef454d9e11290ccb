// Single-error correction of one 64-bit word of the data table.
module amu_ecc_correct
  import amu_ecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic [7:0]  syndrome
);

  logic [7:0]  expected;
  logic [63:0] flip;

  // SYNDROME
  amu_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // DATA BIT CORRECTION
  for (genvar column = 0; column < 64; column++) begin : g_column
    assign flip[column] = syndrome == COLUMNS[8 * column +: 8];
  end

  assign corrected_data = data ^ flip;

endmodule
