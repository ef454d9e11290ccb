// Write buffer of the data table, holding writes that lost the macro port to a read, one entry per tag.
module amu_collect_write_buffer
  import amu_pkg::*;
#(
  parameter  int DEPTH = 12,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [7:0]            lookup_index,
  output logic                  lookup_hit,
  output logic [255:0]          lookup_data,
  input  logic                  purge,

  input  logic                  write_valid,
  input  logic [7:0]            write_index,
  input  logic [255:0]          write_data,
  input  logic [31:0]           write_check,
  input  logic                  port_busy,

  output logic                  port_write,
  output logic [7:0]            port_index,
  output logic [255:0]          port_data,
  output logic [31:0]           port_check,
  output logic [COUNT_BITS-1:0] count
);

  logic             valid [DEPTH];
  logic [7:0]       index [DEPTH];
  logic [255:0]     data [DEPTH];
  logic [31:0]      check [DEPTH];

  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] drain_select;
  logic [DEPTH-1:0] insert_select;
  logic             empty;
  logic             write_hit;
  logic             buffered;
  logic             conflict;
  logic             drain;
  logic [7:0]       drain_index;
  logic [255:0]     drain_data;
  logic [31:0]      drain_check;

  // TAG MATCH
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      lookup_match[slot] = valid[slot] && index[slot] == lookup_index;
      write_match[slot] = valid[slot] && index[slot] == write_index;
    end
  end

  assign lookup_hit = |lookup_match;
  assign write_hit = |write_match;

  // FORWARDED VALUE
  always_comb begin
    lookup_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      lookup_data = lookup_data | (data[slot] & {256{lookup_match[slot]}});
    end
  end

  // SLOT CHOICE
  // Lowest free slot for a new tag, lowest valid slot to drain. The order between tags is free
  // because a tag never has more than one entry.
  always_comb begin
    free_select = '0;
    drain_select = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        free_select = '0;
        free_select[slot] = 1'b1;
      end
    end
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (valid[slot]) begin
        drain_select = '0;
        drain_select[slot] = 1'b1;
      end
    end
  end

  assign insert_select = write_hit ? write_match : free_select;

  // DRAIN SLOT
  always_comb begin
    drain_index = '0;
    drain_data = '0;
    drain_check = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      drain_index = drain_index | (index[slot] & {8{drain_select[slot]}});
      drain_data = drain_data | (data[slot] & {256{drain_select[slot]}});
      drain_check = drain_check | (check[slot] & {32{drain_select[slot]}});
    end
  end

  // PORT
  // While any entry is held every write goes through the buffer, so writes to one tag land in
  // order. A write that replaces the entry about to drain holds the drain for one cycle.
  always_comb begin
    empty = 1'b1;
    for (int slot = 0; slot < DEPTH; slot++) begin
      empty = empty & !valid[slot];
    end
  end

  assign buffered = write_valid && (!empty || port_busy);
  assign conflict = write_valid && |(write_match & drain_select);
  assign drain = !port_busy && !empty && !conflict;
  assign port_write = empty ? write_valid : !conflict;
  assign port_index = empty ? write_index : drain_index;
  assign port_data = empty ? write_data : drain_data;
  assign port_check = empty ? write_check : drain_check;

  // VALID BITS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (reset) begin
        valid[slot] <= 1'b0;
      end else if (buffered && insert_select[slot]) begin
        valid[slot] <= 1'b1;
      end else if ((drain && drain_select[slot]) || (purge && lookup_match[slot])) begin
        valid[slot] <= 1'b0;
      end
    end
  end

  // ENTRIES
  // The write is stored even when it goes straight to the macros, because a free slot holds
  // nothing, and so the wide enables do not wait for the read decision.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write_valid && insert_select[slot]) begin
        index[slot] <= write_index;
        data[slot] <= write_data;
        check[slot] <= write_check;
      end
    end
  end

  // OCCUPANCY
  always_comb begin
    count = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      count = count + COUNT_BITS'(valid[slot]);
    end
  end

endmodule
