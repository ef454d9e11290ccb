// Credit return of a link receiver, with the delayed start of its initial credits.
module amu_credit_return
  import amu_pkg::*;
#(
  parameter int CREDITS = RSP_CREDITS,
  parameter int START_CYCLES = LINK_START,
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] free,
  output logic              credit,
  output logic              started
);

  localparam int TIMER_WIDTH = $clog2(START_CYCLES + 1);
  localparam int OWED_WIDTH = $clog2(CREDITS + EVENTS + 1);

  // START TIMER
  logic [TIMER_WIDTH-1:0] timer;
  logic                   start;

  assign start = !started && (timer == TIMER_WIDTH'(START_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      started <= 1'b0;
    end else if (!started) begin
      timer <= timer + 1'b1;
      started <= start;
    end
  end

  // OWED CREDITS
  // Two frees can come in one cycle, so credits not yet returned are counted and returned one per cycle.
  logic [OWED_WIDTH-1:0] owed;
  logic [OWED_WIDTH-1:0] freed;
  logic [OWED_WIDTH-1:0] total;

  always_comb begin
    freed = '0;
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      freed = freed + OWED_WIDTH'(free[event_index]);
    end
  end

  assign total = owed + freed + (start ? OWED_WIDTH'(CREDITS) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= total != '0;
      owed <= (total != '0) ? total - 1'b1 : '0;
    end
  end

endmodule
