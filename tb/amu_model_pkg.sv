`timescale 1ns / 1ps

package amu_model_pkg;

  import amu_pkg::*;

  // ERRORS
  int error_count = 0;
  int error_limit = 5;
  bit trace = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %t: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // LINE ADDRESS AND SET
  function automatic logic [41:0] line_of(logic [47:0] address);
    return address[47:6];
  endfunction

  function automatic logic [7:0] set_of(logic [41:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32] ^ {6'b0, line[41:40]};
  endfunction

  // Byte address of a random line whose set is the one given
  function automatic logic [47:0] address_in_set(logic [7:0] set);
    logic [41:0] line;
    line = {$urandom, $urandom};
    line[7:0] = 8'h00;
    line[7:0] = set ^ set_of(line);
    return {line, 6'b0};
  endfunction

  // TAGS
  localparam int WAYS_USED = TAGS_PER_BANK == 256 ? 4 : 2;

  function automatic int tag_index(logic [7:0] set);
    if (TAGS_PER_BANK == 256) return set;
    return {1'b0, set[7:2], set[0]};
  endfunction

  // LANE COMBINE
  function automatic logic [31:0] float_key(logic [31:0] value);
    if (value[31]) return ~value;
    return value ^ 32'h8000_0000;
  endfunction

  function automatic bit lane_less(logic [1:0] code, logic [31:0] a, logic [31:0] b);
    case (code)
      LANE_UNSIGNED: return a < b;
      LANE_SIGNED: return $signed(a) < $signed(b);
      LANE_FLOAT: return float_key(a) < float_key(b);
      default: return 0;
    endcase
  endfunction

  function automatic logic [255:0] combine(logic [255:0] accumulated, logic [255:0] value,
                                           logic [1:0] opcode, logic [15:0] codes);
    logic [255:0] result;
    logic [31:0] kept;
    logic [31:0] arrived;
    logic [1:0] code;
    result = accumulated;
    for (int lane = 0; lane < LANES; lane++) begin
      kept = accumulated[32*lane +: 32];
      arrived = value[32*lane +: 32];
      code = codes[2*lane +: 2];
      if (code == LANE_KEEP || opcode == OP_FIRST[1:0]) continue;
      if (opcode == OP_MIN[1:0] && lane_less(code, arrived, kept)) result[32*lane +: 32] = arrived;
      if (opcode == OP_MAX[1:0] && lane_less(code, kept, arrived)) result[32*lane +: 32] = arrived;
    end
    return result;
  endfunction

  // Lane values that sit on the edges of each compare
  function automatic logic [31:0] interesting_lane();
    case ($urandom_range(0, 15))
      0: return 32'h7fc0_0000;
      1: return 32'hffc0_0001;
      2: return 32'h7f80_0000;
      3: return 32'hff80_0000;
      4: return 32'h0000_0000;
      5: return 32'h8000_0000;
      6: return 32'hffff_ffff;
      7: return 32'h7fff_ffff;
      8: return 32'h0000_0001;
      9: return 32'h8000_0001;
      10: return 32'h3f80_0000;
      11: return 32'hbf80_0000;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [255:0] random_value();
    logic [255:0] value;
    for (int lane = 0; lane < LANES; lane++) value[32*lane +: 32] = interesting_lane();
    return value;
  endfunction

  // Values of one atomic share a random number of high bits in each lane, so
  // that its compares are decided at every bit position of the lane
  function automatic logic [31:0] low_mask(int bits);
    if (bits >= 32) return 32'hffff_ffff;
    return (32'd1 << bits) - 32'd1;
  endfunction

  // MEMBER WORDS
  // A member word is named by its port and its member address (bits 47:5)
  typedef logic [46:0] member_key_t;

  function automatic member_key_t member_key(logic [3:0] port, logic [42:0] address);
    return {port, address};
  endfunction

  // Member memory as the neighbors hold it: a 256-bit word per member address on each
  // port, and a copy of the lane formats loaded with the block's. A request updates its
  // word lane by lane as the partition combines, with the stored word as the accumulated
  // value and the operand as the arrival, and answers with the old word.
  class members_c;
    logic [255:0] stored [member_key_t];
    logic [15:0] formats [FORMATS];

    function automatic logic [255:0] apply(logic [319:0] flit);
      member_key_t key;
      logic [255:0] old;
      key = member_key(flit[MREQ_PORT_LSB +: 4], flit[MREQ_ADDRESS_LSB +: 43]);
      old = stored[key];
      stored[key] = combine(old, flit[255:0], flit[MREQ_OPCODE_LSB +: 2], formats[flit[MREQ_FORMAT_LSB +: 3]]);
      return old;
    endfunction
  endclass

  // GROUP ENTRY
  typedef struct {
    int entry;
    logic [3:0] port;
    logic [10:0] offset;
  } member_t;

  // ONE RESPONSE AS SENT
  typedef struct {
    logic [255:0] value;
    int link;
    longint edge_number;
  } response_t;

  // ONE ATOMIC
  class atomic_c;
    int serial;
    logic [255:0] header;
    logic [255:0] operand;
    logic [3:0] opcode;
    logic [2:0] format;
    logic [11:0] group;
    logic [47:0] address;
    logic [15:0] context_id;
    logic [41:0] line;
    logic [7:0] set;
    logic [33:0] stored;
    logic [2:0] status;
    logic [15:0] codes;
    member_t members[$];
    int next_member;
    member_key_t fetch_key;
    logic [255:0] result;
    int tag;
    int way;
    bit generation;
    longint header_edge;
    longint decision_edge;
    longint first_request_edge;
    longint completion_edge;
    response_t responses[$];
    bit poison_expected;
    bit result_free;
    bit spread_set;
    logic [255:0] spread_base;
    int spread_bits [LANES];
    bit allocated;
    bit completed;

    function new();
      tag = -1;
      way = -1;
      decision_edge = -1;
      first_request_edge = -1;
      completion_edge = -1;
    endfunction

    // A fetched value near the atomic's base in most lanes, an edge value or a
    // full random word in the others
    function automatic logic [255:0] member_value();
      logic [255:0] value;
      logic [31:0] base;
      if (!spread_set) begin
        spread_set = 1;
        spread_base = random_value();
        for (int lane = 0; lane < LANES; lane++) spread_bits[lane] = $urandom_range(1, 32);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        base = spread_base[32*lane +: 32];
        case ($urandom_range(0, 7))
          0: value[32*lane +: 32] = interesting_lane();
          1: value[32*lane +: 32] = $urandom;
          default: value[32*lane +: 32] = base ^ (32'($urandom) & low_mask(spread_bits[lane]));
        endcase
      end
      return value;
    endfunction

    function automatic bit expected_result(logic [255:0] result);
      int first_candidates[$];
      int links_seen[int];
      logic [255:0] accumulated;
      foreach (responses[i]) begin
        if (!links_seen.exists(responses[i].link)) begin
          links_seen[responses[i].link] = 1;
          first_candidates.push_back(i);
        end
      end
      foreach (first_candidates[c]) begin
        accumulated = responses[first_candidates[c]].value;
        foreach (responses[i]) begin
          if (i != first_candidates[c]) accumulated = combine(accumulated, responses[i].value, opcode[1:0], codes);
        end
        if (accumulated == result) return 1;
      end
      return 0;
    endfunction
  endclass

  // HAZARD ENTRY AS SEEN FROM THE PORTS
  class entry_c;
    atomic_c holder;
  endclass

  // REFERENCE MODEL
  class amu_model;
    logic [15:0] group_table [256][16];
    bit group_loaded [256];
    logic [15:0] formats [8];
    bit format_loaded [8];
    logic [255:0] member_words [member_key_t];    // every member word as it must now stand
    bit generation;
    int last_partition;

    // counters since the last core reset
    int malformed;
    int empty_group;
    int ecc_corrected;
    int ecc_uncorrected;
    int stale;
    int completed;

    atomic_c waiting[$];
    atomic_c expanding[$];
    atomic_c by_context[int];
    atomic_c by_tag[int];
    atomic_c entries[256][4];
    atomic_c freed_entries[256][4];
    int serial;

    function new();
      generation = 0;
      last_partition = -1;
    endfunction

    // GROUP TABLE AND FORMATS
    function automatic void load_entry(int group, int entry, logic [15:0] value);
      group_table[group][entry] = value;
    endfunction

    function automatic logic [63:0] group_word(int group, int word);
      return {group_table[group][4*word + 3], group_table[group][4*word + 2],
              group_table[group][4*word + 1], group_table[group][4*word]};
    endfunction

    function automatic void write_group_word(int group, int word, logic [63:0] data);
      for (int i = 0; i < 4; i++) group_table[group][4*word + i] = data[16*i +: 16];
    endfunction

    // REGISTER READS
    function automatic bit register_value(logic [9:0] address, bit started, output logic [63:0] value);
      value = 0;
      if (address < 10'h008) begin
        value[15:0] = formats[address[2:0]];
        return 1;
      end
      case (address)
        REG_STATUS: value = {62'b0, started, 1'b1};
        REG_MALFORMED: value = malformed;
        REG_EMPTY_GROUP: value = empty_group;
        REG_ECC_CORRECTED: value = ecc_corrected;
        REG_ECC_UNCORRECTED: value = ecc_uncorrected;
        REG_STALE: value = stale;
        REG_COMPLETED: value = completed;
        default: return 0;
      endcase
      return 1;
    endfunction

    // CORE RESET
    function automatic void core_reset(bit both);
      generation = both ? 1'b0 : ~generation;
      last_partition = -1;
      malformed = 0;
      empty_group = 0;
      ecc_corrected = 0;
      ecc_uncorrected = 0;
      stale = 0;
      completed = 0;
      waiting.delete();
      expanding.delete();
      by_context.delete();
      by_tag.delete();
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 4; way++) begin
          entries[set][way] = null;
          freed_entries[set][way] = null;
        end
      end
    endfunction

    // INGRESS
    function automatic atomic_c accept(logic [255:0] header, logic [255:0] operand, longint edge_number);
      atomic_c atomic;
      atomic = new();
      atomic.serial = serial++;
      atomic.header = header;
      atomic.operand = operand;
      atomic.opcode = header[HDR_OPCODE_LSB +: 4];
      atomic.format = header[HDR_FORMAT_LSB +: 3];
      atomic.group = header[HDR_GROUP_LSB +: 12];
      atomic.address = header[HDR_ADDRESS_LSB +: 48];
      atomic.context_id = header[HDR_CONTEXT_LSB +: 16];
      atomic.line = line_of(atomic.address);
      atomic.set = set_of(atomic.line);
      atomic.stored = atomic.line[41:8];
      atomic.header_edge = edge_number;
      atomic.generation = generation;
      if (trace) $display("%t header context %h opcode %0d group %0d address %h set %h at edge %0d", $realtime,
                          atomic.context_id, atomic.opcode, atomic.group, atomic.address, atomic.set, edge_number);
      if (by_context.exists(atomic.context_id)) fail($sformatf("bench reused context %h", atomic.context_id));
      by_context[atomic.context_id] = atomic;
      if (atomic.opcode > 4'd2) atomic.status = STATUS_OPCODE;
      else if (atomic.group >= 12'd256) atomic.status = STATUS_GROUP;
      else if (atomic.address[4:0] != 5'd0) atomic.status = STATUS_ALIGN;
      else atomic.status = STATUS_DONE;
      if (atomic.status != STATUS_DONE) return atomic;
      atomic.codes = formats[atomic.format];
      if (!format_loaded[atomic.format]) fail($sformatf("bench used format %0d before loading it", atomic.format));
      if (!group_loaded[atomic.group]) fail($sformatf("bench used group %0d before loading it", atomic.group));
      for (int entry = 0; entry < MEMBERS; entry++) begin
        member_t member;
        if (!group_table[atomic.group][entry][15]) continue;
        member.entry = entry;
        member.port = group_table[atomic.group][entry][14:11];
        member.offset = group_table[atomic.group][entry][10:0];
        atomic.members.push_back(member);
      end
      if (atomic.members.size() == 0) atomic.status = STATUS_EMPTY;
      waiting.push_back(atomic);
      return atomic;
    endfunction

    // An entry is free for certain when its completion left 8 edges before
    function automatic bit surely_free(int set, int way, longint edge_number);
      if (entries[set][way] == null) return 1;
      return 0;
    endfunction

    function automatic bit surely_busy(int set, int way, longint edge_number);
      atomic_c holder;
      holder = entries[set][way];
      if (holder == null) return 0;
      if (holder.completion_edge < 0) return 1;
      return holder.completion_edge > edge_number;
    endfunction

    function automatic bit recently_freed(int set, int way, longint edge_number);
      atomic_c holder;
      holder = entries[set][way];
      if (holder == null) return 0;
      return holder.completion_edge >= 0 && holder.completion_edge >= edge_number - 12;
    endfunction

    // HAZARD ALLOCATION, seen as the way macro write captured at write_edge
    function automatic atomic_c allocate(int way, int set, logic [33:0] data, longint write_edge);
      atomic_c atomic;
      int partition;
      if (waiting.size() == 0) begin
        fail($sformatf("way %0d written at set %0d with no atomic waiting", way, set));
        return null;
      end
      atomic = waiting.pop_front();
      if (set != atomic.set || data != atomic.stored) begin
        fail($sformatf("way %0d write set %0d data %h, expected set %0d data %h for context %h",
                       way, set, data, atomic.set, atomic.stored, atomic.context_id));
      end
      if (way >= WAYS_USED) fail($sformatf("way %0d allocated with %0d tags per partition", way, TAGS_PER_BANK));
      if (surely_busy(set, way, write_edge)) begin
        fail($sformatf("way %0d of set %0d allocated to context %h while context %h holds it",
                       way, set, atomic.context_id, entries[set][way].context_id));
      end
      for (int other = 0; other < 4; other++) begin
        atomic_c holder;
        holder = entries[set][other];
        if (other == way || holder == null) continue;
        if (holder.line == atomic.line && surely_busy(set, other, write_edge)) begin
          fail($sformatf("context %h allocated while context %h holds its line %h",
                         atomic.context_id, holder.context_id, atomic.line));
        end
      end
      partition = way ^ set[1:0];
      if (last_partition >= 0) begin
        for (int step = 1; step < 4; step++) begin
          int skipped;
          int skipped_way;
          skipped = (last_partition + step) % 4;
          if (skipped == partition) break;
          skipped_way = skipped ^ set[1:0];
          if (skipped_way >= WAYS_USED) continue;
          if (entries[set][skipped_way] == null) begin
            fail($sformatf("context %h took partition %0d after %0d while partition %0d of set %0d was free",
                           atomic.context_id, partition, last_partition, skipped, set));
          end else if (!surely_busy(set, skipped_way, write_edge) && !recently_freed(set, skipped_way, write_edge)) begin
            fail($sformatf("context %h took partition %0d after %0d while partition %0d of set %0d was free",
                           atomic.context_id, partition, last_partition, skipped, set));
          end
        end
      end
      if (trace) $display("%t allocate context %h set %h way %0d at edge %0d", $realtime, atomic.context_id, set, way, write_edge);
      last_partition = partition;
      atomic.way = way;
      atomic.tag = partition * 256 + tag_index(set);
      atomic.decision_edge = write_edge - 1;
      atomic.allocated = 1;
      freed_entries[set][way] = entries[set][way];
      entries[set][way] = atomic;
      by_tag[atomic.tag] = atomic;
      if (atomic.status == STATUS_DONE) expanding.push_back(atomic);
      return atomic;
    endfunction

    // MEMBER REQUEST
    function automatic atomic_c member_request(logic [319:0] flit, longint edge_number);
      atomic_c atomic;
      member_t member;
      logic [42:0] address;
      if (expanding.size() == 0) begin
        fail($sformatf("member request tag %h with no atomic expanding", flit[MREQ_TAG_LSB +: 10]));
        return null;
      end
      atomic = expanding[0];
      member = atomic.members[atomic.next_member];
      if (trace) $display("%t member request tag %h port %0d, expected context %h tag %h member %0d", $realtime,
                          flit[MREQ_TAG_LSB +: 10], flit[MREQ_PORT_LSB +: 4], atomic.context_id, atomic.tag, atomic.next_member);
      address = atomic.address[47:5] + {32'b0, member.offset};
      if (flit[255:0] != atomic.operand) fail($sformatf("member request operand wrong for context %h", atomic.context_id));
      if (flit[MREQ_TAG_LSB +: 10] != atomic.tag[9:0]) begin
        fail($sformatf("member request tag %h, expected %h for context %h",
                       flit[MREQ_TAG_LSB +: 10], atomic.tag, atomic.context_id));
      end
      if (flit[MREQ_GEN_BIT] != generation) fail($sformatf("member request generation %0d, expected %0d", flit[MREQ_GEN_BIT], generation));
      if (flit[MREQ_OPCODE_LSB +: 2] != atomic.opcode[1:0]) fail($sformatf("member request opcode wrong for context %h", atomic.context_id));
      if (flit[MREQ_FORMAT_LSB +: 3] != atomic.format) fail($sformatf("member request format wrong for context %h", atomic.context_id));
      if (flit[MREQ_PORT_LSB +: 4] != member.port) begin
        fail($sformatf("member request port %0d, expected %0d (entry %0d) for context %h",
                       flit[MREQ_PORT_LSB +: 4], member.port, member.entry, atomic.context_id));
      end
      if (flit[MREQ_ADDRESS_LSB +: 43] != address) begin
        fail($sformatf("member request address %h, expected %h (entry %0d) for context %h",
                       flit[MREQ_ADDRESS_LSB +: 43], address, member.entry, atomic.context_id));
      end
      if (flit[319] != 1'b0) fail("member request reserved bit set");
      if (atomic.next_member == 0) atomic.first_request_edge = edge_number;
      atomic.fetch_key = member_key(member.port, address);
      atomic.next_member++;
      if (atomic.next_member == atomic.members.size()) void'(expanding.pop_front());
      return atomic;
    endfunction

    // MEMBER WORDS
    // The member must return the word that the model holds for the expected request. The
    // word then takes the atomic as its header gave it.
    function automatic void member_fetched(atomic_c atomic, logic [255:0] value);
      member_key_t key;
      key = atomic.fetch_key;
      if (!member_words.exists(key)) begin
        fail($sformatf("member word at port %0d address %h fetched before it was set, for context %h",
                       key[46:43], key[42:0], atomic.context_id));
        return;
      end
      if (value != member_words[key]) begin
        fail($sformatf("member at port %0d address %h returned %h, expected %h for context %h",
                       key[46:43], key[42:0], value, member_words[key], atomic.context_id));
      end
      member_words[key] = combine(member_words[key], atomic.operand, atomic.opcode[1:0], atomic.codes);
    endfunction

    // Every member word after the traffic; returns the number of words compared
    function automatic int check_members(members_c members);
      int compared;
      compared = 0;
      foreach (member_words[key]) begin
        if (error_count >= error_limit) break;
        compared++;
        if (members.stored[key] != member_words[key]) begin
          fail($sformatf("member word at port %0d address %h holds %h, expected %h",
                         key[46:43], key[42:0], members.stored[key], member_words[key]));
        end
      end
      return compared;
    endfunction

    // The member words of a group at a byte address, in entry order
    function automatic void group_member_keys(int group, logic [47:0] address, output member_key_t keys[$]);
      keys.delete();
      for (int entry = 0; entry < MEMBERS; entry++) begin
        if (!group_table[group][entry][15]) continue;
        keys.push_back(member_key(group_table[group][entry][14:11], address[47:5] + {32'b0, group_table[group][entry][10:0]}));
      end
    endfunction

    // COMPLETION
    function automatic void completion(logic [287:0] flit, longint edge_number);
      atomic_c atomic;
      logic [15:0] context_id;
      logic [2:0] status;
      bit poison;
      context_id = flit[CPL_CONTEXT_LSB +: 16];
      status = flit[CPL_STATUS_LSB +: 3];
      poison = flit[CPL_POISON_BIT];
      if (flit[287:276] != 0) fail("completion reserved bits set");
      if (!by_context.exists(context_id)) begin
        fail($sformatf("completion for context %h, which has none outstanding", context_id));
        return;
      end
      atomic = by_context[context_id];
      if (trace) $display("%t completion context %h status %0d at edge %0d", $realtime, context_id, status, edge_number);
      by_context.delete(context_id);
      atomic.completed = 1;
      atomic.completion_edge = edge_number;
      atomic.result = flit[255:0];
      if (status != atomic.status) begin
        fail($sformatf("completion status %0d, expected %0d for context %h", status, atomic.status, context_id));
        return;
      end
      if (status == STATUS_OPCODE || status == STATUS_GROUP || status == STATUS_ALIGN) malformed++;
      if (status == STATUS_EMPTY) empty_group++;
      if (status == STATUS_DONE) completed++;
      if (status != STATUS_DONE) begin
        if (flit[255:0] != 0 || poison) fail($sformatf("error completion with data or poison for context %h", context_id));
        if (status == STATUS_EMPTY && !atomic.allocated) fail($sformatf("empty group completion before allocation for context %h", context_id));
        if (status != STATUS_EMPTY) begin
          foreach (waiting[i]) begin
            if (waiting[i] == atomic) fail("malformed atomic entered the hazard table");
          end
        end
        if (status == STATUS_EMPTY) by_tag.delete(atomic.tag);
        return;
      end
      by_tag.delete(atomic.tag);
      if (!atomic.allocated || atomic.next_member != atomic.members.size()) begin
        fail($sformatf("completion for context %h before all member requests left", context_id));
        return;
      end
      if (atomic.responses.size() != atomic.members.size()) begin
        fail($sformatf("completion for context %h after %0d of %0d responses",
                       context_id, atomic.responses.size(), atomic.members.size()));
        return;
      end
      foreach (atomic.responses[i]) begin
        if (atomic.responses[i].edge_number + 4 > edge_number) begin
          fail($sformatf("completion for context %h too soon after its last response", context_id));
        end
      end
      if (poison != atomic.poison_expected) begin
        fail($sformatf("completion poison %0d, expected %0d for context %h", poison, atomic.poison_expected, context_id));
      end
      if (!atomic.poison_expected && !atomic.result_free && !atomic.expected_result(flit[255:0])) begin
        fail($sformatf("completion result %h wrong for context %h (opcode %0d, codes %h, %0d members)",
                       flit[255:0], context_id, atomic.opcode, atomic.codes, atomic.members.size()));
      end
    endfunction

    function automatic int outstanding();
      return by_context.size();
    endfunction
  endclass

endpackage
