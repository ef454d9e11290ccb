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
  // The frees arrive late (a pop waits for the partition's ready), so every count is formed ahead and
  // the number of frees only selects one.
  logic [OWED_WIDTH-1:0]          owed;
  logic [OWED_WIDTH-1:0]          base;
  logic [EVENTS:0][OWED_WIDTH-1:0] next_owed;
  logic [EVENTS:0]                next_credit;
  logic [$clog2(EVENTS + 1)-1:0]  freed;

  assign base = owed + (start ? OWED_WIDTH'(CREDITS) : '0);

  assign next_credit[0] = base != '0;
  assign next_owed[0] = (base != '0) ? base - 1'b1 : '0;

  for (genvar count = 1; count <= EVENTS; count++) begin : g_count
    assign next_credit[count] = 1'b1;
    assign next_owed[count] = base + OWED_WIDTH'(count - 1);
  end

  always_comb begin
    freed = '0;
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      freed = freed + $bits(freed)'(free[event_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= next_credit[freed];
      owed <= next_owed[freed];
    end
  end

endmodule
