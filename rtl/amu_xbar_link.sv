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
  output logic [PARTITIONS-1:0] head_valid,
  input  logic [PARTITIONS-1:0] read_select,
  input  logic                  pop,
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
  logic                             push;
  logic                             drop;
  logic [$clog2(PARTITIONS)-1:0]    push_partition;

  assign drop = port_valid && (port_generation != generation);
  assign push = port_valid && (port_generation == generation);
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

  // QUEUE POINTERS
  logic [ENTRIES-1:0][POINTER_WIDTH-1:0]    next_entry;
  logic [PARTITIONS-1:0][POINTER_WIDTH-1:0] head;
  logic [PARTITIONS-1:0][POINTER_WIDTH-1:0] tail;

  // READ PORT
  logic [POINTER_WIDTH-1:0] pop_entry;

  always_comb begin
    read_entry = '0;
    pop_entry = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (read_select[partition]) begin
        read_entry[head[partition]] = 1'b1;
        pop_entry = pop_entry | head[partition];
      end
    end
  end

  always_comb begin
    read_data = '0;
    read_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | entry_read[entry][255:0];
      read_index = read_index | entry_read[entry][256 +: INDEX_WIDTH];
    end
  end

  // QUEUE UPDATE
  logic [PARTITIONS-1:0] push_here;
  logic [PARTITIONS-1:0] pop_here;
  logic [PARTITIONS-1:0] restart;

  // A push onto a queue whose last entry pops in the same cycle starts the queue afresh.
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      push_here[partition] = push && (push_partition == $clog2(PARTITIONS)'(partition));
      pop_here[partition] = pop && read_select[partition];
      restart[partition] = !head_valid[partition] || (pop_here[partition] && (head[partition] == tail[partition]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '1;
      head_valid <= '0;
    end else begin
      if (pop) begin
        free_entries[pop_entry] <= 1'b1;
      end

      if (push) begin
        free_entries[write_entry] <= 1'b0;
      end

      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (push_here[partition]) begin
          head_valid[partition] <= 1'b1;
        end else if (pop_here[partition] && (head[partition] == tail[partition])) begin
          head_valid[partition] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (push_here[partition] && restart[partition]) begin
        head[partition] <= write_entry;
      end else if (pop_here[partition]) begin
        head[partition] <= next_entry[head[partition]];
      end

      if (push_here[partition]) begin
        tail[partition] <= write_entry;
      end

      if (push_here[partition] && !restart[partition]) begin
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
