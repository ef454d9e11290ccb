// Per-tag context of the collection partition, held in flip-flops.
module amu_collect_context
  import amu_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(TAGS_PER_BANK)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  open_valid,
  input  logic [ENTRY_BITS-1:0] open_index,
  input  logic [1:0]            open_opcode,
  input  logic [2:0]            open_format,
  input  logic [4:0]            open_count,
  input  logic [15:0]           open_context,

  input  logic [ENTRY_BITS-1:0] read_index,
  output logic                  read_open,
  output logic                  read_started,
  output logic                  read_last,
  output logic                  read_poison,
  output logic [1:0]            read_opcode,
  output logic [2:0]            read_format,
  output logic [15:0]           read_context,

  input  logic                  arrival_valid,
  input  logic                  poison_valid,
  input  logic [ENTRY_BITS-1:0] poison_index
);

  logic                  open_bits [TAGS_PER_BANK];
  logic                  started [TAGS_PER_BANK];
  logic                  poison [TAGS_PER_BANK];
  logic [4:0]            remaining [TAGS_PER_BANK];
  logic [1:0]            opcode [TAGS_PER_BANK];
  logic [2:0]            format [TAGS_PER_BANK];
  logic [15:0]           requester [TAGS_PER_BANK];

  logic                  update_valid;
  logic [ENTRY_BITS-1:0] update_index;
  logic                  update_last;
  logic [4:0]            update_remaining;
  logic                  pending;
  logic [4:0]            read_remaining;

  // READ
  // An arrival is written into the entry one cycle later, off the read path, so the read takes
  // the pending update of its own entry from the update registers.
  assign pending = update_valid && update_index == read_index;
  assign read_open = pending ? !update_last : open_bits[read_index];
  assign read_started = pending || started[read_index];
  assign read_remaining = pending ? update_remaining : remaining[read_index];
  assign read_last = read_remaining == 5'd1;
  assign read_poison = poison[read_index];
  assign read_opcode = opcode[read_index];
  assign read_format = format[read_index];
  assign read_context = requester[read_index];

  // PENDING ARRIVAL
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= read_index;
    update_last <= read_last;
    update_remaining <= read_remaining - 5'd1;
  end

  // OPEN BITS
  // An open overrides an arrival on the same entry, which the open timing rules out anyway.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS_PER_BANK; entry++) begin
      if (reset) begin
        open_bits[entry] <= 1'b0;
      end else if (open_valid && open_index == ENTRY_BITS'(entry)) begin
        open_bits[entry] <= 1'b1;
      end else if (update_valid && update_last && update_index == ENTRY_BITS'(entry)) begin
        open_bits[entry] <= 1'b0;
      end
    end
  end

  // ARRIVAL STATE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS_PER_BANK; entry++) begin
      if (open_valid && open_index == ENTRY_BITS'(entry)) begin
        started[entry] <= 1'b0;
        remaining[entry] <= open_count;
      end else if (update_valid && update_index == ENTRY_BITS'(entry)) begin
        started[entry] <= 1'b1;
        remaining[entry] <= update_remaining;
      end
    end
  end

  // POISON
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS_PER_BANK; entry++) begin
      if (open_valid && open_index == ENTRY_BITS'(entry)) begin
        poison[entry] <= 1'b0;
      end else if (poison_valid && poison_index == ENTRY_BITS'(entry)) begin
        poison[entry] <= 1'b1;
      end
    end
  end

  // ATOMIC FIELDS
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS_PER_BANK; entry++) begin
      if (open_valid && open_index == ENTRY_BITS'(entry)) begin
        opcode[entry] <= open_opcode;
        format[entry] <= open_format;
        requester[entry] <= open_context;
      end
    end
  end

endmodule
