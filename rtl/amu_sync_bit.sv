// Three-stage synchronizer for a level or a toggle from another clock domain.
module amu_sync_bit
  import amu_pkg::*;
(
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], data_in};
    data_out <= stage[1];
  end

endmodule
