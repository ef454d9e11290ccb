// Compare-select of one 32-bit lane by its lane code.
module amu_lane_select
  import amu_pkg::*;
(
  input  logic [1:0]  code,
  input  logic [1:0]  opcode,
  input  logic [31:0] accumulated,
  input  logic [31:0] response,
  output logic [31:0] result
);

  logic [31:0] accumulated_key;
  logic [31:0] response_key;
  logic        response_lower;
  logic        response_higher;
  logic        take_response;

  // Signed and float32 lanes are mapped onto an unsigned order. A float32 lane with its sign
  // set is inverted whole, which gives the IEEE-754 total order including NaNs and zeros.
  function automatic logic [31:0] order_key(input logic [1:0] lane_code, input logic [31:0] value);
    logic [31:0] flip;
    flip = '0;
    if (lane_code == LANE_SIGNED) begin
      flip = 32'h8000_0000;
    end
    if (lane_code == LANE_FLOAT) begin
      flip = value[31] ? 32'hffff_ffff : 32'h8000_0000;
    end
    return value ^ flip;
  endfunction

  // ORDER
  assign accumulated_key = order_key(code, accumulated);
  assign response_key = order_key(code, response);
  assign response_lower = response_key < accumulated_key;
  assign response_higher = response_key > accumulated_key;

  // SELECT
  always_comb begin
    take_response = 1'b0;
    if (code != LANE_KEEP && opcode == OP_MIN[1:0]) begin
      take_response = response_lower;
    end
    if (code != LANE_KEEP && opcode == OP_MAX[1:0]) begin
      take_response = response_higher;
    end
  end

  assign result = take_response ? response : accumulated;

endmodule
