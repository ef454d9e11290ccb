// Check byte of one 64-bit word of the data table.
module amu_ecc_encode
  import amu_ecc_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  logic [63:0] terms [8];

  // ROW PARITY
  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar column = 0; column < 64; column++) begin : g_column
      assign terms[row][column] = data[column] & COLUMNS[8 * column + row];
    end

    assign check[row] = ^terms[row];
  end

endmodule
