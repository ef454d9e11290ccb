// Response link receiver with an eight-entry buffer shared by per-partition queues.
module amu_xbar_link
  import amu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  generation,
  input  logic                  test_enable,
  input  logic                  link_valid,
  input  logic [287:0]          link_flit,
  output logic                  link_credit,
  output logic [PARTITIONS-1:0] next_request,
  input  logic [PARTITIONS-1:0] next_grant,
  input  logic [PARTITIONS-1:0] read_select,
  input  logic [PARTITIONS-1:0] part_ready,
  output logic [INDEX_WIDTH-1:0] read_index,
  output logic [255:0]          read_data,
  output logic                  stale
);

  localparam int ENTRIES = RSP_CREDITS;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int PAYLOAD_WIDTH = INDEX_WIDTH + 256;

  // PORT REGISTER
  // Reserved header bits are not kept.
  logic                   port_valid;
  logic [255:0]           port_data;
  logic [TAG_WIDTH-1:0]   port_tag;
  logic                   port_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= link_flit[255:0];
    port_tag <= link_flit[RSP_TAG_LSB +: TAG_WIDTH];
    port_generation <= link_flit[RSP_GEN_BIT];
  end

  // GENERATION CHECK
  // The generation changes only while rst_n is low, and the port register is empty in the first
  // cycle after the release, so a copy one cycle late compares exactly. The copy keeps the
  // generation wire from the configuration unit off the matching path.
  logic                             generation_seen;
  logic                             push;
  logic                             drop;
  logic [$clog2(PARTITIONS)-1:0]    push_partition;

  always_ff @(posedge clk) begin
    generation_seen <= generation;
  end

  assign drop = port_valid && (port_generation != generation_seen);
  assign push = port_valid && (port_generation == generation_seen);
  assign push_partition = port_tag[TAG_WIDTH-1:INDEX_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= drop;
    end
  end

  // FREE ENTRY
  logic [ENTRIES-1:0]       free_entries;
  logic [ENTRIES-1:0]       write_enable;
  logic [POINTER_WIDTH-1:0] write_entry;

  always_comb begin
    write_enable = '0;
    write_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free_entries[entry]) begin
        write_entry = POINTER_WIDTH'(entry);
      end
    end
    write_enable[write_entry] = push;
  end

  // ENTRY STORAGE
  // Each entry is written at most once per buffer round, so a clock gate per entry replaces the
  // load multiplexer of its 264 flops.
  logic [ENTRIES-1:0]                    entry_clk;
  logic [ENTRIES-1:0]                    read_entry;
  logic [ENTRIES-1:0][PAYLOAD_WIDTH-1:0] entry_read;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    amu_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[entry]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[entry])
    );

    logic [PAYLOAD_WIDTH-1:0] payload;

    always_ff @(posedge entry_clk[entry]) begin
      payload <= {port_tag[INDEX_WIDTH-1:0], port_data};
    end

    assign entry_read[entry] = read_entry[entry] ? payload : '0;
  end

  // READ PORT
  // The entry to read was chosen and registered in the previous cycle, so only this one-hot
  // select stands between the entries and the output registers.
  always_comb begin
    read_data = '0;
    read_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | entry_read[entry][255:0];
      read_index = read_index | entry_read[entry][256 +: INDEX_WIDTH];
    end
  end

  // QUEUE POINTERS
  logic [ENTRIES-1:0][POINTER_WIDTH-1:0]    next_entry;
  logic [PARTITIONS-1:0]                    head_valid;
  logic [PARTITIONS-1:0][POINTER_WIDTH-1:0] head;
  logic [PARTITIONS-1:0][POINTER_WIDTH-1:0] tail;

  // NEXT HEADS
  // Each queue's head for the next cycle, once with the read of this cycle taken and once
  // without. The matching sees the first; rsp_ready picks between the two only at the registers.
  logic [PARTITIONS-1:0]                    push_here;
  logic [PARTITIONS-1:0]                    last_read;
  logic [PARTITIONS-1:0]                    held_valid;
  logic [PARTITIONS-1:0][POINTER_WIDTH-1:0] held_head;
  logic [PARTITIONS-1:0][POINTER_WIDTH-1:0] next_head;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      push_here[partition] = push && (push_partition == $clog2(PARTITIONS)'(partition));
      last_read[partition] = read_select[partition] && (head[partition] == tail[partition]);
      held_valid[partition] = head_valid[partition] || push_here[partition];
      held_head[partition] = head_valid[partition] ? head[partition] : write_entry;
      next_request[partition] = push_here[partition] || (head_valid[partition] && !last_read[partition]);
      if (!read_select[partition]) begin
        next_head[partition] = held_head[partition];
      end else if (last_read[partition]) begin
        next_head[partition] = write_entry;
      end else begin
        next_head[partition] = next_entry[head[partition]];
      end
    end
  end

  // READ PLAN
  logic [ENTRIES-1:0] next_read_entry;

  always_comb begin
    next_read_entry = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (next_grant[partition]) begin
        next_read_entry[next_head[partition]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= '0;
    end else begin
      read_entry <= next_read_entry;
    end
  end

  // QUEUE UPDATE
  logic [PARTITIONS-1:0] pop_here;
  logic                  pop;

  assign pop_here = read_select & part_ready;
  assign pop = pop_here != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '1;
      head_valid <= '0;
    end else begin
      free_entries <= (free_entries & ~write_enable) | (pop ? read_entry : '0);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        head_valid[partition] <= part_ready[partition] ? next_request[partition] : held_valid[partition];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      head[partition] <= part_ready[partition] ? next_head[partition] : held_head[partition];

      if (push_here[partition]) begin
        tail[partition] <= write_entry;
      end

      if (push_here[partition] && head_valid[partition]) begin
        next_entry[tail[partition]] <= write_entry;
      end
    end
  end

  // CREDITS
  amu_credit_return #(
    .CREDITS(RSP_CREDITS),
    .START_CYCLES(LINK_START),
    .EVENTS(2)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .free({drop, pop}),
    .credit(link_credit),
    /* verilator lint_off PINCONNECTEMPTY */
    .started()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
