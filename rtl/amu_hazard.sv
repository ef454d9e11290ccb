// Four-way hazard table that serializes atomics per 64-byte line and allocates their tags.
module amu_hazard
  import amu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // HEADER FROM INGRESS
  input  logic        header_valid,
  output logic        header_ready,
  input  logic [7:0]  header_set,
  input  logic [33:0] header_line_tag,
  input  logic [1:0]  header_opcode,
  input  logic [2:0]  header_format,
  input  logic [7:0]  header_group,
  input  logic [42:0] header_address,
  input  logic [15:0] header_context,

  // ALLOCATION TO EXPANDER
  output logic        alloc_valid,
  input  logic        alloc_ready,
  output logic [9:0]  alloc_tag,
  output logic [1:0]  alloc_opcode,
  output logic [2:0]  alloc_format,
  output logic [7:0]  alloc_group,
  output logic [42:0] alloc_address,
  output logic [15:0] alloc_context,

  // FREE FROM COMPLETION
  input  logic        free_valid,
  input  logic [9:0]  free_tag
);

  localparam logic [3:0] WAY_MASK = (TAGS_PER_BANK == 256) ? 4'b1111 : 4'b0011;
  localparam int PAYLOAD_WIDTH = 72;

  // Opcode, format, group, address and context travel together down the pipeline.
  logic [PAYLOAD_WIDTH-1:0] header_payload;

  assign header_payload = {header_opcode, header_format, header_group, header_address, header_context};

  // VALID BITS
  logic [3:0] valid_bits [SETS];

  // FREE DECODE
  logic [7:0] free_set;
  logic [1:0] free_way;

  if (TAGS_PER_BANK == 256) begin : g_free_full
    assign free_set = free_tag[7:0];
  end else begin : g_free_half
    assign free_set = {free_tag[6:1], free_tag[9], free_tag[0]};
  end

  assign free_way = free_tag[9:8] ^ free_set[1:0];

  // LOOKUP STAGE
  // The way macros are read at the edge that loads this stage.
  logic                     lookup_valid;
  logic [7:0]               lookup_set;
  logic [33:0]              lookup_line_tag;
  logic [PAYLOAD_WIDTH-1:0] lookup_payload;

  // COMPARE STAGE
  logic                     compare_valid;
  logic [7:0]               compare_set;
  logic [33:0]              compare_line_tag;
  logic [PAYLOAD_WIDTH-1:0] compare_payload;
  logic [3:0]               compare_match;
  logic [3:0]               compare_busy;  // valid bits of the set, kept up to date with frees

  // DECISION REGISTER
  logic                     decision_alloc;
  logic [7:0]               decision_set;
  logic [1:0]               decision_way;
  logic [33:0]              decision_line_tag;
  logic [9:0]               decision_tag;
  logic [PAYLOAD_WIDTH-1:0] decision_payload;
  logic [1:0]               last_partition;

  // WAY MACROS
  logic        way_enable [WAYS];
  logic        way_write [WAYS];
  logic [7:0]  way_address;
  logic [33:0] way_read_data [WAYS];
  logic        issue;

  assign way_address = decision_alloc ? decision_set : header_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_write[way] = decision_alloc && decision_way == 2'(way);
    assign way_enable[way] = rst_n && (issue || way_write[way]);
  end

  amu_sram_256x34 u_way0 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address),
    .write_data(decision_line_tag),
    .read_data(way_read_data[0])
  );

  amu_sram_256x34 u_way1 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address),
    .write_data(decision_line_tag),
    .read_data(way_read_data[1])
  );

  amu_sram_256x34 u_way2 (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address),
    .write_data(decision_line_tag),
    .read_data(way_read_data[2])
  );

  amu_sram_256x34 u_way3 (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address),
    .write_data(decision_line_tag),
    .read_data(way_read_data[3])
  );

  // DECISION
  logic       hit;
  logic [3:0] free_ways;
  logic       way_found;
  logic [1:0] chosen_way;
  logic [1:0] chosen_partition;
  logic [1:0] candidate_partition;
  logic [1:0] candidate_way;
  logic       allocate;

  assign hit = |(compare_match & compare_busy);
  assign free_ways = ~compare_busy & WAY_MASK;

  // Round robin over partitions, starting after the last allocation's partition.
  always_comb begin
    way_found = 1'b0;
    chosen_way = 2'd0;
    candidate_partition = 2'd0;
    candidate_way = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate_partition = last_partition + 2'(step);
      candidate_way = candidate_partition ^ compare_set[1:0];
      if (!way_found && free_ways[candidate_way]) begin
        way_found = 1'b1;
        chosen_way = candidate_way;
      end
    end
  end

  assign chosen_partition = chosen_way ^ compare_set[1:0];
  assign allocate = compare_valid && !hit && way_found && alloc_ready;

  // Reads go only into an empty lookup stage whose entry can move on at the next edge, and never
  // in the edge that writes a way, so reads and inserts alternate.
  assign issue = header_valid && !lookup_valid && (!compare_valid || allocate) && !decision_alloc;
  assign header_ready = issue;

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_set <= header_set;
      lookup_line_tag <= header_line_tag;
      lookup_payload <= header_payload;
    end
  end

  // WAY COMPARE
  // The insert decided at the edge of the read is written one edge later, so the decision
  // register stands in for that way.
  logic [3:0] match;
  logic       insert_pending;
  logic [3:0] insert_mask;

  assign insert_pending = decision_alloc && decision_set == lookup_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_insert_mask
    assign insert_mask[way] = insert_pending && decision_way == 2'(way);
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (insert_pending && decision_way == 2'(way)) begin
        match[way] = decision_line_tag == lookup_line_tag;
      end else begin
        match[way] = way_read_data[way] == lookup_line_tag;
      end
    end
  end

  // SET OCCUPANCY
  logic [3:0] free_mask_lookup;
  logic [3:0] free_mask_compare;

  for (genvar way = 0; way < WAYS; way++) begin : g_free_mask
    assign free_mask_lookup[way] = free_valid && free_set == lookup_set && free_way == 2'(way);
    assign free_mask_compare[way] = free_valid && free_set == compare_set && free_way == 2'(way);
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid || (compare_valid && !allocate);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_set <= lookup_set;
      compare_line_tag <= lookup_line_tag;
      compare_payload <= lookup_payload;
      compare_match <= match;
      compare_busy <= (valid_bits[lookup_set] | insert_mask) & ~free_mask_lookup;
    end else begin
      compare_busy <= compare_busy & ~free_mask_compare;
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_alloc <= 1'b0;
      last_partition <= 2'd3;
    end else begin
      decision_alloc <= allocate;
      if (allocate) begin
        last_partition <= chosen_partition;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      decision_set <= compare_set;
      decision_way <= chosen_way;
      decision_line_tag <= compare_line_tag;
      decision_payload <= compare_payload;
      if (TAGS_PER_BANK == 256) begin
        decision_tag <= {chosen_partition, compare_set};
      end else begin
        decision_tag <= {chosen_partition, 1'b0, compare_set[7:2], compare_set[0]};
      end
    end
  end

  // VALID UPDATE
  // The bit is set from the decision register one edge after the decision, which keeps the
  // decoder off the decision loop; the lookup in flight takes that bit from the bypass instead.
  // An allocation only takes a clear bit and a free only clears a set one, so the two never meet.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (!rst_n) begin
          valid_bits[set][way] <= 1'b0;
        end else if (decision_alloc && decision_set == 8'(set) && decision_way == 2'(way)) begin
          valid_bits[set][way] <= 1'b1;
        end else if (free_valid && free_set == 8'(set) && free_way == 2'(way)) begin
          valid_bits[set][way] <= 1'b0;
        end
      end
    end
  end

  // ALLOCATION OUTPUT
  assign alloc_valid = decision_alloc;
  assign alloc_tag = decision_tag;
  assign {alloc_opcode, alloc_format, alloc_group, alloc_address, alloc_context} = decision_payload;

endmodule
