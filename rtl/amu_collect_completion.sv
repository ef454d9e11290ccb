// Completion buffer of the collection partition, with its head held in the output registers.
module amu_collect_completion
  import amu_pkg::*;
#(
  parameter  int DEPTH = 10,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int QUEUE = DEPTH - 1
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  push_valid,
  input  logic [7:0]            push_index,
  input  logic [255:0]          push_data,
  input  logic [15:0]           push_context,
  input  logic                  push_poison,

  input  logic                  cpl_ready,
  output logic                  cpl_valid,
  output logic [7:0]            cpl_index,
  output logic [255:0]          cpl_data,
  output logic [15:0]           cpl_context,
  output logic                  cpl_poison,

  output logic [COUNT_BITS-1:0] count
);

  typedef struct packed {
    logic [7:0]   index;
    logic [255:0] data;
    logic [15:0]  requester;
    logic         poison;
  } entry_t;

  entry_t                queue [QUEUE];
  entry_t                pushed;
  entry_t                oldest;
  entry_t                next_head;
  logic [QUEUE-1:0]      read_select;
  logic [QUEUE-1:0]      write_select;
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_empty;
  logic                  pop;
  logic                  head_free;
  logic                  take;
  logic                  bypass;
  logic                  enqueue;

  assign pushed = '{index: push_index, data: push_data, requester: push_context, poison: push_poison};
  assign queue_empty = queue_count == '0;

  // OLDEST ENTRY
  // The pointers are one-hot, so a queue that is not a power of two is never read past its end.
  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      oldest = oldest | (queue[slot] & {$bits(entry_t){read_select[slot]}});
    end
  end

  assign next_head = queue_empty ? pushed : oldest;

  // POP PATH
  // cpl_ready arrives late in the cycle, so it only gates the head load and the pointers.
  assign pop = cpl_valid && cpl_ready;
  assign head_free = !cpl_valid || pop;
  assign take = head_free && !queue_empty;
  assign bypass = head_free && queue_empty && push_valid;
  assign enqueue = push_valid && !bypass;

  // QUEUE
  // The pushed entry is written even when it bypasses into the head, so the wide write enable
  // does not depend on cpl_ready. The write pointer then stays.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE; slot++) begin
      if (push_valid && write_select[slot]) begin
        queue[slot] <= pushed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= QUEUE'(1);
      write_select <= QUEUE'(1);
      queue_count <= '0;
    end else begin
      if (take) begin
        read_select <= {read_select[QUEUE-2:0], read_select[QUEUE-1]};
      end

      if (enqueue) begin
        write_select <= {write_select[QUEUE-2:0], write_select[QUEUE-1]};
      end

      queue_count <= queue_count + COUNT_BITS'(enqueue) - COUNT_BITS'(take);
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
    end else if (head_free) begin
      cpl_valid <= !queue_empty || push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (!queue_empty || push_valid)) begin
      cpl_index <= next_head.index;
      cpl_data <= next_head.data;
      cpl_context <= next_head.requester;
      cpl_poison <= next_head.poison;
    end
  end

  assign count = COUNT_BITS'(cpl_valid) + queue_count;

endmodule
