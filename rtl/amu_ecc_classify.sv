// Error class of one 64-bit word of the data table from its syndrome.
module amu_ecc_classify
  import amu_ecc_pkg::*;
(
  input  logic [7:0] syndrome,
  output logic       single_error,
  output logic       double_error
);

  logic [63:0] data_bit_error;
  logic [7:0]  check_bit_error;

  for (genvar column = 0; column < 64; column++) begin : g_column
    assign data_bit_error[column] = syndrome == COLUMNS[8 * column +: 8];
  end

  // CHECK BIT COLUMNS
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_check
    assign check_bit_error[bit_index] = syndrome == 8'(1 << bit_index);
  end

  // A syndrome of odd weight that matches no column is an uncorrectable multi-bit error.
  assign single_error = (|data_bit_error) | (|check_bit_error);
  assign double_error = (|syndrome) & !single_error;

endmodule
