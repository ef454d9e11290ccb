// Group expander that turns each allocated atomic into one member request per valid group entry.
module amu_expand
  import amu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          generation,

  // ALLOCATION FROM HAZARD TABLE
  input  logic          alloc_valid,
  output logic          alloc_ready,
  input  logic [9:0]    alloc_tag,
  input  logic [1:0]    alloc_opcode,
  input  logic [2:0]    alloc_format,
  input  logic [7:0]    alloc_group,
  input  logic [42:0]   alloc_address,
  input  logic [15:0]   alloc_context,

  // OPERAND FROM INGRESS
  input  logic          operand_valid,
  output logic          operand_ready,
  input  logic [255:0]  operand_data,

  // MEMBER REQUEST LINK
  output logic          mreq_valid,
  output logic [319:0]  mreq_flit,
  input  logic          mreq_credit,

  // OPEN TO PARTITIONS
  output logic [3:0]    open_valid,
  output logic [7:0]    open_index,
  output logic [1:0]    open_opcode,
  output logic [2:0]    open_format,
  output logic [4:0]    open_count,
  output logic [15:0]   open_context,

  // EMPTY GROUP ERROR
  output logic          error_valid,
  input  logic          error_ready,
  output logic [9:0]    error_tag,
  output logic [15:0]   error_context,

  // GROUP TABLE ACCESS
  input  logic          table_request,
  input  logic          table_write,
  input  logic [9:0]    table_address,
  input  logic [63:0]   table_write_data,
  output logic          table_done,
  output logic [63:0]   table_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OPERAND_DEPTH = 4;

  // ATOMIC QUEUE
  logic [9:0]  queue_tag [QUEUE_DEPTH];
  logic [1:0]  queue_opcode [QUEUE_DEPTH];
  logic [2:0]  queue_format [QUEUE_DEPTH];
  logic [7:0]  queue_group [QUEUE_DEPTH];
  logic [42:0] queue_address [QUEUE_DEPTH];
  logic [15:0] queue_context [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign alloc_ready = queue_count != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      queue_tag[queue_write_pointer] <= alloc_tag;
      queue_opcode[queue_write_pointer] <= alloc_opcode;
      queue_format[queue_write_pointer] <= alloc_format;
      queue_group[queue_write_pointer] <= alloc_group;
      queue_address[queue_write_pointer] <= alloc_address;
      queue_context[queue_write_pointer] <= alloc_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (alloc_valid) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + 3'(alloc_valid) - 3'(queue_pop);
    end
  end

  // OPERAND QUEUE
  // Operands arrive in the order of their atomics, malformed ones already removed. An operand
  // enters in the cycle after its header's lookup and leaves when its atomic loads, so four
  // entries keep one atomic every two cycles.
  logic [255:0] operand_entry [OPERAND_DEPTH];
  logic [1:0]   operand_write_pointer;
  logic [1:0]   operand_read_pointer;
  logic [2:0]   operand_count;
  logic         operand_push;
  logic         operand_pop;

  assign operand_ready = operand_count != 3'(OPERAND_DEPTH);
  assign operand_push = operand_valid && operand_ready;

  always_ff @(posedge clk) begin
    if (operand_push) begin
      operand_entry[operand_write_pointer] <= operand_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_write_pointer <= '0;
      operand_read_pointer <= '0;
      operand_count <= '0;
    end else begin
      if (operand_push) begin
        operand_write_pointer <= operand_write_pointer + 1'b1;
      end
      if (operand_pop) begin
        operand_read_pointer <= operand_read_pointer + 1'b1;
      end
      operand_count <= operand_count + 3'(operand_push) - 3'(operand_pop);
    end
  end

  // ROW FETCH
  // The next atomic's row is read while the current one sends its members. With no row held the
  // queue's head is read; a held row that loads or drops in this cycle makes way for the entry
  // behind the head, so a row is read every second cycle when atomics arrive at that rate.
  logic         fetch;
  logic         fetch_head;
  logic         fetch_behind;
  logic [1:0]   fetch_pointer;
  logic         row_pending;
  logic         row_ready;
  logic [255:0] next_row;
  logic [15:0]  next_members;
  logic [15:0]  next_pick;
  logic [4:0]   next_count;
  logic [255:0] group_read_row;
  logic [15:0]  read_members;
  logic [4:0]   read_count;
  logic         next_load;
  logic         next_drop;

  assign fetch_head = queue_count != '0 && !row_pending && !row_ready;
  assign fetch_behind = row_ready && queue_pop && queue_count > 3'd1;
  assign fetch = rst_n && (fetch_head || fetch_behind);
  assign fetch_pointer = row_ready ? queue_read_pointer + 1'b1 : queue_read_pointer;

  for (genvar entry = 0; entry < MEMBERS; entry++) begin : g_members
    assign read_members[entry] = group_read_row[16 * entry + 15];
  end

  always_comb begin
    read_count = '0;
    for (int entry = 0; entry < MEMBERS; entry++) begin
      read_count = read_count + 5'(read_members[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      row_pending <= fetch;
      row_ready <= row_pending || (row_ready && !next_load && !next_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (row_pending) begin
      next_row <= group_read_row;
      next_members <= read_members;
      next_pick <= read_members & ~(read_members - 1'b1);
      next_count <= read_count;
    end
  end

  // GROUP TABLE MACROS
  // A ring access takes a cycle without an expander read and sees one macro only.
  logic        table_grant;
  logic        table_pending;
  logic [1:0]  table_word;
  logic        group_enable [4];
  logic        group_write [4];
  logic [7:0]  group_address;
  logic [63:0] group_read_data [4];

  assign table_grant = rst_n && table_request && !fetch && !table_pending && !table_done;
  assign group_address = fetch ? queue_group[fetch_pointer] : table_address[9:2];

  for (genvar macro = 0; macro < 4; macro++) begin : g_group
    assign group_write[macro] = table_grant && table_write && table_address[1:0] == 2'(macro);
    assign group_enable[macro] = fetch || (table_grant && table_address[1:0] == 2'(macro));
    assign group_read_row[64 * macro +: 64] = group_read_data[macro];
  end

  amu_sram_256x64 u_group0 (
    .clk(clk),
    .enable(group_enable[0]),
    .write(group_write[0]),
    .address(group_address),
    .write_data(table_write_data),
    .read_data(group_read_data[0])
  );

  amu_sram_256x64 u_group1 (
    .clk(clk),
    .enable(group_enable[1]),
    .write(group_write[1]),
    .address(group_address),
    .write_data(table_write_data),
    .read_data(group_read_data[1])
  );

  amu_sram_256x64 u_group2 (
    .clk(clk),
    .enable(group_enable[2]),
    .write(group_write[2]),
    .address(group_address),
    .write_data(table_write_data),
    .read_data(group_read_data[2])
  );

  amu_sram_256x64 u_group3 (
    .clk(clk),
    .enable(group_enable[3]),
    .write(group_write[3]),
    .address(group_address),
    .write_data(table_write_data),
    .read_data(group_read_data[3])
  );

  // RING ACCESS RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_pending <= table_grant;
      table_done <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (table_grant) begin
      table_word <= table_address[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (table_pending) begin
      table_read_data <= group_read_data[table_word];
    end
  end

  // CURRENT ATOMIC
  logic         current_valid;
  logic [15:0]  current_members;  // entries still to send
  logic [255:0] current_row;
  logic [9:0]   current_tag;
  logic [1:0]   current_opcode;
  logic [2:0]   current_format;
  logic [10:0]  current_address_low;
  logic [31:0]  current_address_high;
  logic [255:0] current_operand;

  // MEMBER CREDITS
  localparam int CREDIT_WIDTH = $clog2(CREDIT_LIMIT + 1);

  logic       credit_in;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_in <= mreq_credit;
      credit_count <= credit_count + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(send);
    end
  end

  // MEMBER SELECT
  // The member to send is held one-hot, and the one after it is found while this one leaves.
  logic [15:0] current_pick;
  logic [15:0] remaining;
  logic [15:0] following_pick;
  logic        last_member;
  logic [3:0]  member_port;
  logic [10:0] member_offset;
  logic [11:0] member_low_sum;
  logic [31:0] current_address_carry;
  logic [42:0] member_address;

  assign remaining = current_members & ~current_pick;
  assign last_member = remaining == '0;
  assign following_pick = remaining & ~(remaining - 1'b1);

  always_comb begin
    member_port = '0;
    member_offset = '0;
    for (int entry = 0; entry < MEMBERS; entry++) begin
      member_port = member_port | ({4{current_pick[entry]}} & current_row[16 * entry + 11 +: 4]);
      member_offset = member_offset | ({11{current_pick[entry]}} & current_row[16 * entry +: 11]);
    end
  end

  // The high part is incremented beside the 11-bit add, which then only selects it.
  assign current_address_carry = current_address_high + 1'b1;
  assign member_low_sum = {1'b0, current_address_low} + {1'b0, member_offset};
  assign member_address = {member_low_sum[11] ? current_address_carry : current_address_high, member_low_sum[10:0]};
  // A credit counts from the cycle after its input register captures it, so the loop is n+3 edges.
  assign send = current_valid && (credit_count != '0 || credit_in);

  // NEXT ATOMIC
  logic free_slot;

  assign free_slot = !current_valid || (send && last_member);
  assign next_load = row_ready && next_count != '0 && operand_count != '0 && free_slot;
  assign next_drop = row_ready && next_count == '0 && operand_count != '0 && !error_valid;
  assign queue_pop = next_load || next_drop;
  assign operand_pop = queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (next_load) begin
      current_valid <= 1'b1;
    end else if (send && last_member) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      current_members <= next_members;
      current_pick <= next_pick;
      current_row <= next_row;
      current_tag <= queue_tag[queue_read_pointer];
      current_opcode <= queue_opcode[queue_read_pointer];
      current_format <= queue_format[queue_read_pointer];
      current_address_low <= queue_address[queue_read_pointer][10:0];
      current_address_high <= queue_address[queue_read_pointer][42:11];
      current_operand <= operand_entry[operand_read_pointer];
    end else if (send) begin
      current_members <= remaining;
      current_pick <= following_pick;
    end
  end

  // MEMBER REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
    end else begin
      mreq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mreq_flit[255:0] <= current_operand;
      mreq_flit[MREQ_TAG_LSB +: TAG_WIDTH] <= current_tag;
      mreq_flit[MREQ_GEN_BIT] <= generation;
      mreq_flit[MREQ_OPCODE_LSB +: 2] <= current_opcode;
      mreq_flit[MREQ_FORMAT_LSB +: 3] <= current_format;
      mreq_flit[MREQ_PORT_LSB +: 4] <= member_port;
      mreq_flit[MREQ_ADDRESS_LSB +: 43] <= member_address;
      mreq_flit[319] <= 1'b0;
    end
  end

  // OPEN REGISTER
  // The open leaves at the edge that loads the atomic, one edge before its first member request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else begin
      open_valid <= next_load ? 4'b0001 << queue_tag[queue_read_pointer][9:8] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      open_index <= queue_tag[queue_read_pointer][7:0];
      open_opcode <= queue_opcode[queue_read_pointer];
      open_format <= queue_format[queue_read_pointer];
      open_count <= next_count;
      open_context <= queue_context[queue_read_pointer];
    end
  end

  // EMPTY GROUP ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (next_drop) begin
      error_valid <= 1'b1;
    end else if (error_ready) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_drop) begin
      error_tag <= queue_tag[queue_read_pointer];
      error_context <= queue_context[queue_read_pointer];
    end
  end

endmodule
