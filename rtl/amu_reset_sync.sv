// Reset synchronizer with asynchronous assertion and synchronous release.
module amu_reset_sync
  import amu_pkg::*;
(
  input  logic clk,
  input  logic pin_n,
  output logic rst_n
);

  // SYNCHRONIZER
  // These three stages are the only flops without scan, because the pin clears them asynchronously.
  logic [2:0] stage;

  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // RETIMING
  // Two plain flops make the assertion synchronous as well, so every other flop of the domain resets
  // synchronously from rst_n.
  logic hold;

  always_ff @(posedge clk) begin
    hold <= stage[2];
    rst_n <= hold;
  end

endmodule
