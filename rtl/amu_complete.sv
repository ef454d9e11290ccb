// Completion arbiter over the partitions and the error sources, with the completion link register.
module amu_complete
  import amu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // PARTITION COMPLETIONS
  input  logic [3:0]    part_valid,
  output logic [3:0]    part_ready,
  input  logic [31:0]   part_index,
  input  logic [1023:0] part_data,
  input  logic [63:0]   part_context,
  input  logic [3:0]    part_poison,

  // INGRESS ERRORS
  input  logic          ingress_error_valid,
  output logic          ingress_error_ready,
  input  logic [2:0]    ingress_error_status,
  input  logic [15:0]   ingress_error_context,

  // EMPTY GROUP ERRORS
  input  logic          expand_error_valid,
  output logic          expand_error_ready,
  input  logic [9:0]    expand_error_tag,
  input  logic [15:0]   expand_error_context,

  // COMPLETION LINK
  output logic          cpl_valid,
  output logic [287:0]  cpl_flit,
  input  logic          cpl_credit,

  // TAG FREE
  output logic          free_valid,
  output logic [9:0]    free_tag,

  // EVENT COUNTS
  output logic          count_completed,
  output logic          count_malformed,
  output logic          count_empty_group
);

  localparam int SOURCES = 6;
  localparam int INGRESS_SOURCE = 4;
  localparam int EXPAND_SOURCE = 5;

  // COMPLETION CREDITS
  // A credit counts from the cycle after its input register captures it, so the loop is n+3 edges.
  localparam int CREDIT_WIDTH = $clog2(CREDIT_LIMIT + 1);

  logic       credit_in;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [CREDIT_WIDTH-1:0] credit_next;
  logic       credit_held;

  assign credit_held = credit_count != '0 || credit_in;

  // GRANT REGISTER
  // The source granted is chosen one cycle ahead into a flip-flop, and every ready is that grant
  // gated only by the credit flip-flops, because the partitions' ready inputs have only half a
  // cycle on this side.
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] take;
  logic               transfer;

  assign request = {expand_error_valid, ingress_error_valid, part_valid};
  assign take = credit_held ? request & grant : '0;
  assign transfer = take != '0;

  assign part_ready = credit_held ? grant[3:0] : 4'b0000;
  assign ingress_error_ready = credit_held && grant[INGRESS_SOURCE];
  assign expand_error_ready = credit_held && grant[EXPAND_SOURCE];

  assign credit_next = credit_count + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_in <= cpl_credit;
      credit_count <= credit_next;
    end
  end

  // ROUND ROBIN
  // A source taken in this cycle is asked again only when nobody else waits, which keeps one
  // busy partition at one completion per cycle without starving the others. The order moves on
  // only with a transfer, so a grant held while credits are out stays with its source.
  logic [SOURCES-1:0] waiting;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] after_last;  // sources above the last one taken
  logic [SOURCES-1:0] preferred;
  logic [SOURCES-1:0] ordered;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant_next;

  assign waiting = request & ~take;
  assign candidates = (waiting != '0) ? waiting : request;
  assign preferred = candidates & after_last;
  assign ordered = (preferred != '0) ? preferred : candidates;
  assign pick = ordered & ~(ordered - 1'b1);
  assign grant_next = pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      after_last <= '0;
    end else begin
      grant <= grant_next;
      if (transfer) begin
        after_last <= ~((take << 1) - 1'b1);
      end
    end
  end

  // SELECTED COMPLETION
  logic [255:0] select_data;
  logic [15:0]  select_context;
  logic [2:0]   select_status;
  logic         select_poison;
  logic [9:0]   select_tag;
  logic         select_frees;

  always_comb begin
    select_data = '0;
    select_context = '0;
    select_status = STATUS_DONE;
    select_poison = 1'b0;
    select_tag = '0;
    select_frees = 1'b0;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (take[part]) begin
        select_data = part_data[256 * part +: 256];
        select_context = part_context[16 * part +: 16];
        select_poison = part_poison[part];
        select_tag = {2'(part), part_index[8 * part +: 8]};
        select_frees = 1'b1;
      end
    end
    if (take[INGRESS_SOURCE]) begin
      select_context = ingress_error_context;
      select_status = ingress_error_status;
    end
    if (take[EXPAND_SOURCE]) begin
      select_context = expand_error_context;
      select_status = STATUS_EMPTY;
      select_tag = expand_error_tag;
      select_frees = 1'b1;
    end
  end

  // OUTPUT REGISTER
  // The tag is freed in the cycle its completion is on the link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      free_valid <= 1'b0;
      count_completed <= 1'b0;
      count_malformed <= 1'b0;
      count_empty_group <= 1'b0;
    end else begin
      cpl_valid <= transfer;
      free_valid <= select_frees;
      count_completed <= take[3:0] != '0;
      count_malformed <= take[INGRESS_SOURCE];
      count_empty_group <= take[EXPAND_SOURCE];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      cpl_flit[255:0] <= select_data;
      cpl_flit[CPL_CONTEXT_LSB +: 16] <= select_context;
      cpl_flit[CPL_STATUS_LSB +: 3] <= select_status;
      cpl_flit[CPL_POISON_BIT] <= select_poison;
      cpl_flit[287:276] <= '0;
      free_tag <= select_tag;
    end
  end

endmodule
