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
  logic [4:0]            read_remaining;
  logic [4:0]            remaining_next;

  // READ
  assign read_open = open_bits[read_index];
  assign read_started = started[read_index];
  assign read_poison = poison[read_index];
  assign read_remaining = remaining[read_index];
  assign read_opcode = opcode[read_index];
  assign read_format = format[read_index];
  assign read_context = requester[read_index];
  assign read_last = read_remaining == 5'd1;
  assign remaining_next = read_remaining - 5'd1;

  // OPEN BITS
  // An open overrides an arrival on the same entry, which the open timing rules out anyway.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS_PER_BANK; entry++) begin
      if (reset) begin
        open_bits[entry] <= 1'b0;
      end else if (open_valid && open_index == ENTRY_BITS'(entry)) begin
        open_bits[entry] <= 1'b1;
      end else if (arrival_valid && read_last && read_index == ENTRY_BITS'(entry)) begin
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
      end else if (arrival_valid && read_index == ENTRY_BITS'(entry)) begin
        started[entry] <= 1'b1;
        remaining[entry] <= remaining_next;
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
