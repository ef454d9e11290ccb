// Lane format table of the collection partition, written over the configuration bus and never reset.
module amu_collect_formats
  import amu_pkg::*;
(
  input  logic        clk,
  input  logic        write_valid,
  input  logic [2:0]  write_index,
  input  logic [15:0] write_codes,
  input  logic [2:0]  read_index,
  output logic [15:0] read_codes
);

  logic [15:0] codes [FORMATS];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      codes[write_index] <= write_codes;
    end
  end

  assign read_codes = codes[read_index];

endmodule
