// Core half of the ring command handshake.
module amu_ring_core
  import amu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        request_toggle,
  input  logic [1:0]  hold_code,
  input  logic [9:0]  hold_address,
  input  logic [63:0] hold_data,
  output logic        command_valid,
  output logic [1:0]  command_code,
  output logic [9:0]  command_address,
  output logic [63:0] command_data,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data,
  output logic        acknowledge_toggle,
  output logic [1:0]  answer_status,
  output logic [63:0] answer_data
);

  // REQUEST TOGGLE
  logic request_sync;
  logic request_seen;
  logic busy;
  logic accept;
  logic active;

  amu_sync_bit u_sync_request (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  // Either reset clears this half, so a toggle left from before a reset never starts a command.
  assign active = rst_n && ring_rst_n;
  assign accept = (request_sync != request_seen) && !busy;

  // COMMAND CAPTURE
  // The held fields come from the ring domain and have been stable since before the toggle flipped.
  always_ff @(posedge clk) begin
    if (accept) begin
      command_code <= hold_code;
      command_address <= hold_address;
      command_data <= hold_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      command_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      command_valid <= accept;
      if (accept) begin
        request_seen <= request_sync;
        busy <= 1'b1;
      end else if (busy && response_valid) begin
        busy <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // ANSWER
  // Loaded at the edge that flips the acknowledge toggle, which the ring samples two ring cycles later
  // at the earliest.
  always_ff @(posedge clk) begin
    if (busy && response_valid) begin
      answer_status <= response_status;
      answer_data <= response_data;
    end
  end

endmodule
