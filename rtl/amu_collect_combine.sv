// Combination of one response with the accumulated value of its tag, lane by lane.
module amu_collect_combine
  import amu_pkg::*;
(
  input  logic [15:0]  codes,
  input  logic [1:0]   opcode,
  input  logic         first,
  input  logic [255:0] accumulated,
  input  logic [255:0] response,
  output logic [255:0] result
);

  logic [255:0] selected;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    amu_lane_select u_lane (
      .code        (codes[2 * lane +: 2]),
      .opcode      (opcode),
      .accumulated (accumulated[32 * lane +: 32]),
      .response    (response[32 * lane +: 32]),
      .result      (selected[32 * lane +: 32])
    );
  end

  // The first arrival has no accumulated value and starts from its own response.
  assign result = first ? response : selected;

endmodule
