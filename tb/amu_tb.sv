`timescale 1ns / 1ps

module amu_tb;

  import amu_pkg::*;
  import amu_model_pkg::*;

  // CLOCKS
  real period_ns;
  logic clk_core;
  logic clk_ring;
  int seed;
  string test;
  bit verbose;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 5;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    amu_bench_pkg::idle_x = $test$plusargs("idle_x");
    amu_bench_pkg::edge_number = 1;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(3.3 + 0.37 * (seed % 37));
    forever #10 clk_ring = ~clk_ring;
  end

  // DUT
  logic rst_core_n;
  logic rst_ring_n;
  logic req_valid;
  logic [255:0] req_flit;
  logic req_credit;
  logic cpl_valid;
  logic [287:0] cpl_flit;
  logic cpl_credit;
  logic mreq_valid;
  logic [319:0] mreq_flit;
  logic mreq_credit;
  logic rsp_valid [4];
  logic [287:0] rsp_flit [4];
  logic rsp_credit [4];
  logic ring_in_valid;
  logic [79:0] ring_in_flit;
  logic ring_out_valid;
  logic [79:0] ring_out_flit;
  logic [16:0] scan_out;
  logic test_mode = 1'b0;

  amu dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .cpl_valid(cpl_valid),
    .cpl_flit(cpl_flit),
    .cpl_credit(cpl_credit),
    .mreq_valid(mreq_valid),
    .mreq_flit(mreq_flit),
    .mreq_credit(mreq_credit),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_flit(rsp_flit[0]),
    .rsp0_credit(rsp_credit[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_flit(rsp_flit[1]),
    .rsp1_credit(rsp_credit[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_flit(rsp_flit[2]),
    .rsp2_credit(rsp_credit[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_flit(rsp_flit[3]),
    .rsp3_credit(rsp_credit[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  // REFERENCE MODEL AND MEMBERS
  amu_model model;
  members_c members;

  initial begin
    model = new();
    members = new();
  end

  // Sets a member word directly, at the member and in the model
  function automatic void preset_member(member_key_t key, logic [255:0] value);
    members.stored[key] = value;
    model.member_words[key] = value;
  endfunction

  // NEIGHBOR LINKS: 0 ingress, 1 member requests, 2 completions, 3..6 response links
  localparam int LINK_REQ = 0;
  localparam int LINK_MREQ = 1;
  localparam int LINK_CPL = 2;
  localparam int LINK_RSP = 3;

  bit neighbor_reset [7] = '{default: 0};
  longint neighbor_release_edge [7] = '{default: 0};
  longint now = 0;

  // core reset as seen at the pin, in edges
  bit core_pin_low = 0;
  bit ring_pin_low = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  realtime ring_fall_time = 0;
  realtime ring_rise_time = 0;
  bit outputs_trusted = 0;

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_pin_low = 1;
    ring_pin_low = 1;
    core_fall_edge = 0;
    core_rise_edge = 1 << 40;
    core_fall_time = 0;
    core_rise_time = 1 << 30;
    ring_fall_time = 0;
    ring_rise_time = 1 << 30;
    for (int link = 0; link < 7; link++) begin
      neighbor_reset[link] = 1;
      neighbor_release_edge[link] = 1 << 40;
    end
  end

  // INGRESS SENDER
  logic [255:0] ingress_queue[$];
  int ingress_credits = 0;
  bit ingress_credit_pipe [2] = '{default: 0};
  int ingress_percent = 100;
  bit req_credit_seen = 0;

  // MEMBER REQUEST RECEIVER
  int mreq_initial = 16;
  int mreq_given = 0;
  longint mreq_granted = 0;
  longint mreq_received = 0;
  longint mreq_return_at[$];
  int mreq_return_min = 1;
  int mreq_return_max = 1;
  longint mreq_hold_until = 0;
  longint mreq_count = 0;
  longint mreq_last_edge = 0;
  bit mreq_last_generation = 0;
  amu_model_pkg::atomic_c mreq_last_atomic;

  // COMPLETION RECEIVER
  int cpl_initial = 16;
  int cpl_given = 0;
  longint cpl_granted = 0;
  longint cpl_received = 0;
  longint cpl_return_at[$];
  int cpl_return_min = 1;
  int cpl_return_max = 1;
  longint cpl_hold_until = 0;
  longint cpl_count = 0;

  // MEMBERS AND RESPONSE LINKS
  class pending_c;
    longint due;
    longint serial;
    int link;
    logic [287:0] flit;
    logic [255:0] value;
    amu_model_pkg::atomic_c atomic;
    bit stale;
  endclass

  pending_c link_pending [4][$];
  pending_c held[$];
  longint pending_serial = 0;
  int rsp_credits [4] = '{default: 0};
  bit rsp_credit_pipe [4][2] = '{default: '{default: 0}};
  bit rsp_credit_seen [4] = '{default: 0};
  longint responses_sent = 0;
  longint stale_sent = 0;
  longint response_edges [4][$];

  // flit lines of an idle response link, random unless a run sets them
  bit idle_flit_set [4] = '{default: 0};
  logic [287:0] idle_flit [4];

  // response policy
  bit hold_responses = 0;
  int delay_min = 2;
  int delay_max = 20;
  int link_mode = 0;                              // 0 random, 1 by atomic serial, 2 by port
  int rsp_percent = 100;

  amu_model_pkg::atomic_c discarded[$];

  // MACRO ROLES
  int way_id [4] = '{default: 0};
  int group_id [4] = '{default: 0};
  int data_id [4][4] = '{default: '{default: 0}};
  int check_id [4] = '{default: 0};
  bit roles_found = 0;

  function automatic int need_macro(string path);
    int id;
    id = amu_bench_pkg::find_macro(path);
    if (id < 0) begin
      string known;
      known = "";
      foreach (amu_bench_pkg::macro_path[i]) known = {known, " ", amu_bench_pkg::macro_path[i]};
      fail($sformatf("no macro model at %s; models found:%s", path, known));
    end
    return id;
  endfunction

  function automatic void find_roles();
    for (int i = 0; i < 4; i++) begin
      way_id[i] = need_macro($sformatf("u_hazard.u_way%0d", i));
      group_id[i] = need_macro($sformatf("u_expand.u_group%0d", i));
      check_id[i] = need_macro($sformatf("u_collect%0d.u_check", i));
      for (int d = 0; d < 4; d++) data_id[i][d] = need_macro($sformatf("u_collect%0d.u_data%0d", i, d));
    end
    roles_found = 1;
  endfunction

  function automatic int way_of_id(int id);
    for (int i = 0; i < 4; i++) begin
      if (way_id[i] == id) return i;
    end
    return -1;
  endfunction

  // RANDOM BITS
  function automatic logic [255:0] random_bits256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // CORE STEP: once a cycle, at the falling edge, for the rising edge just passed
  bit in_core_reset_window = 0;

  always @(negedge clk_core) begin
    now = amu_bench_pkg::edge_number;
    if (!roles_found && now == 2) find_roles();
    if (outputs_trusted) begin
      check_known();
      check_reset_quiet();
      sample_completion();
      sample_member_request();
      sample_credits();
      process_records();
    end else begin
      amu_bench_pkg::fresh.delete();
    end
    drive_ingress();
    drive_responses();
    drive_mreq_credit();
    drive_cpl_credit();
    amu_bench_pkg::edge_number = now + 1;
  end

  function automatic void check_known();
    bit unknown;
    unknown = $isunknown(req_credit) || $isunknown(mreq_valid) || $isunknown(cpl_valid);
    for (int link = 0; link < 4; link++) unknown = unknown || $isunknown(rsp_credit[link]);
    if (unknown) fail("control output unknown after reset");
    if (mreq_valid === 1'b1 && $isunknown(mreq_flit)) fail("member request flit unknown while valid");
    if (cpl_valid === 1'b1 && $isunknown(cpl_flit)) fail("completion flit unknown while valid");
  endfunction

  // Outputs stay low from 8 edges after the pin falls until the pin rises
  function automatic void check_reset_quiet();
    bit busy;
    in_core_reset_window = core_pin_low && now >= core_fall_edge + 8;
    if (!in_core_reset_window) return;
    busy = req_credit || mreq_valid || cpl_valid;
    for (int link = 0; link < 4; link++) busy = busy || rsp_credit[link];
    if (busy) fail("valid or credit output high during core reset");
  endfunction

  // COMPLETIONS
  function automatic void sample_completion();
    if (cpl_valid !== 1'b1) return;
    if (neighbor_reset[LINK_CPL]) begin
      if (!core_pin_low || now >= core_fall_edge + 8) fail("completion sent to a link end in reset");
      return;
    end
    cpl_received++;
    if (cpl_received > cpl_granted) fail("completion sent without a credit");
    if (core_pin_low && now < core_fall_edge + 8) return;
    if (model.by_context.exists(cpl_flit[CPL_CONTEXT_LSB +: 16]) && model.by_context[cpl_flit[CPL_CONTEXT_LSB +: 16]].allocated) begin
      freed_edge[model.by_context[cpl_flit[CPL_CONTEXT_LSB +: 16]].tag] = now;
    end
    model.completion(cpl_flit, now);
    cpl_count++;
    cpl_return_at.push_back(now + pick(cpl_return_min, cpl_return_max));
  endfunction

  // MEMBER REQUESTS
  function automatic void sample_member_request();
    amu_model_pkg::atomic_c atomic;
    pending_c pending;
    member_key_t key;
    if (mreq_valid !== 1'b1) return;
    if (neighbor_reset[LINK_MREQ]) begin
      if (!core_pin_low || now >= core_fall_edge + 8) fail("member request sent to a link end in reset");
      return;
    end
    mreq_received++;
    if (mreq_received > mreq_granted) fail("member request sent without a credit");
    mreq_return_at.push_back(now + pick(mreq_return_min, mreq_return_max));
    atomic = model.member_request(mreq_flit, now);
    if (atomic == null) return;
    check_no_gap(atomic);
    mreq_count++;
    mreq_last_edge = now;
    mreq_last_atomic = atomic;
    mreq_last_generation = mreq_flit[MREQ_GEN_BIT];
    pending = new();
    pending.serial = pending_serial++;
    pending.atomic = atomic;

    // a word not touched before starts near the atomic's base
    key = member_key(mreq_flit[MREQ_PORT_LSB +: 4], mreq_flit[MREQ_ADDRESS_LSB +: 43]);
    if (!members.stored.exists(key)) preset_member(key, atomic.member_value());
    pending.value = members.apply(mreq_flit);
    model.member_fetched(atomic, pending.value);
    pending.flit = {$urandom, 256'b0};
    pending.flit[287:267] = $urandom;
    pending.flit[255:0] = pending.value;
    pending.flit[RSP_TAG_LSB +: 10] = mreq_flit[MREQ_TAG_LSB +: 10];
    pending.flit[RSP_GEN_BIT] = mreq_flit[MREQ_GEN_BIT];
    case (link_mode)
      1: pending.link = atomic.serial % 4;
      2: pending.link = mreq_flit[MREQ_PORT_LSB +: 2];
      default: pending.link = pick(0, 3);
    endcase
    if (hold_responses) begin
      pending.due = 1 << 40;
      held.push_back(pending);
    end else begin
      // response time from the launching edge now to the capturing edge due + 1
      pending.due = now + pick(delay_min, delay_max) - 1;
      queue_response(pending);
    end
  endfunction

  // Members of one atomic leave in back-to-back cycles while credits last
  int gap_free_credits = 0;

  function automatic void check_no_gap(amu_model_pkg::atomic_c atomic);
    if (mreq_last_atomic == atomic && mreq_last_edge != now - 1 && gap_free_credits >= 3) begin
      fail($sformatf("gap of %0d cycles inside the member requests of context %h with credits held",
                     now - mreq_last_edge - 1, atomic.context_id));
    end
  endfunction

  function automatic void queue_response(pending_c pending);
    int position;
    if (pending.due < 0) pending.due = 0;
    position = link_pending[pending.link].size();
    while (position > 0 && link_pending[pending.link][position - 1].due > pending.due) position--;
    link_pending[pending.link].insert(position, pending);
  endfunction

  // CREDITS RETURNED BY THE BLOCK
  function automatic void sample_credits();
    if (req_credit === 1'b1 && !neighbor_reset[LINK_REQ]) begin
      if (!req_credit_seen) begin
        req_credit_seen = 1;
        if (now < core_rise_edge + QUIET_CYCLES) begin
          fail($sformatf("first ingress credit %0d cycles after the core reset, before %0d",
                         now - core_rise_edge, QUIET_CYCLES));
        end
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (rsp_credit[link] === 1'b1 && !neighbor_reset[LINK_RSP + link]) begin
        if (!rsp_credit_seen[link]) begin
          rsp_credit_seen[link] = 1;
          if (now < core_rise_edge + LINK_START) fail($sformatf("response link %0d credit before LINK_START", link));
        end
      end
    end
  endfunction

  // MACRO ACCESSES
  // A tag is never freed with a write pending, so no data table row is written between the
  // completion that frees its tag and the next response to that tag.
  longint freed_edge [1024] = '{default: -1};

  function automatic void check_freed_row(amu_bench_pkg::access_t access);
    int tag;
    for (int partition = 0; partition < 4; partition++) begin
      if (access.macro_id != data_id[partition][0]) continue;
      tag = 256 * partition + access.address;
      if (freed_edge[tag] >= 0 && access.edge_number > freed_edge[tag]) begin
        fail($sformatf("data table row %0d of partition %0d written %0d edges after the completion that freed its tag",
                       access.address, partition, access.edge_number - freed_edge[tag]));
      end
    end
  endfunction

  function automatic void process_records();
    amu_bench_pkg::access_t access;
    int way;
    while (amu_bench_pkg::fresh.size() != 0) begin
      access = amu_bench_pkg::fresh.pop_front();
      if (core_pin_low && access.edge_number >= core_fall_edge + 6) begin
        fail($sformatf("macro %s accessed during core reset", amu_bench_pkg::macro_path[access.macro_id]));
        continue;
      end
      if (core_pin_low) continue;
      if (!access.write) continue;
      check_freed_row(access);
      way = way_of_id(access.macro_id);
      if (way >= 0) void'(model.allocate(way, access.address, access.data[33:0], access.edge_number));
    end
  endfunction

  // DRIVE INGRESS
  logic [255:0] header_sent;
  bit operand_next = 0;
  bit keep_accepted = 0;
  amu_model_pkg::atomic_c accepted[$];

  function automatic void drive_ingress();
    req_valid <= 1'b0;
    req_flit <= random_bits256();
    if (neighbor_reset[LINK_REQ]) begin
      ingress_credits = 0;
      ingress_credit_pipe[0] = 0;
      ingress_credit_pipe[1] = 0;
      operand_next = 0;
      ingress_queue.delete();
      return;
    end
    ingress_credits += ingress_credit_pipe[1];
    ingress_credit_pipe[1] = ingress_credit_pipe[0];
    ingress_credit_pipe[0] = (req_credit === 1'b1) && outputs_trusted;
    if (ingress_credits + ingress_credit_pipe[0] + ingress_credit_pipe[1] > REQ_CREDITS) begin
      fail("block returned more ingress credits than it has");
    end
    if (ingress_queue.size() == 0 || ingress_credits == 0) return;
    if (!operand_next && pick(1, 100) > ingress_percent) return;
    req_valid <= 1'b1;
    req_flit <= ingress_queue[0];
    ingress_credits--;
    if (!operand_next) begin
      header_sent = ingress_queue.pop_front();
      operand_next = 1;
      if (keep_accepted) accepted.push_back(model.accept(header_sent, ingress_queue[0], now + 1));
      else void'(model.accept(header_sent, ingress_queue[0], now + 1));
    end else begin
      void'(ingress_queue.pop_front());
      operand_next = 0;
    end
  endfunction

  // DRIVE RESPONSES
  function automatic void drive_responses();
    pending_c pending;
    for (int link = 0; link < 4; link++) begin
      rsp_valid[link] <= 1'b0;
      rsp_flit[link] <= idle_flit_set[link] ? idle_flit[link] : {$urandom, random_bits256()};
      if (neighbor_reset[LINK_RSP + link]) begin
        rsp_credits[link] = 0;
        rsp_credit_pipe[link][0] = 0;
        rsp_credit_pipe[link][1] = 0;
        continue;
      end
      rsp_credits[link] += rsp_credit_pipe[link][1];
      rsp_credit_pipe[link][1] = rsp_credit_pipe[link][0];
      rsp_credit_pipe[link][0] = (rsp_credit[link] === 1'b1) && outputs_trusted;
      if (rsp_credits[link] + rsp_credit_pipe[link][0] + rsp_credit_pipe[link][1] > RSP_CREDITS) begin
        fail($sformatf("block returned more credits than it has on response link %0d", link));
      end
      if (rsp_credits[link] == 0 || link_pending[link].size() == 0) continue;
      if (link_pending[link][0].due > now) continue;
      if (pick(1, 100) > rsp_percent) continue;
      pending = link_pending[link].pop_front();
      rsp_valid[link] <= 1'b1;
      rsp_flit[link] <= pending.flit;
      rsp_credits[link]--;
      responses_sent++;
      response_edges[link].push_back(now + 1);
      if (pending.atomic.generation != model.generation || pending.stale || !model.by_tag.exists(pending.atomic.tag)
          || model.by_tag[pending.atomic.tag] != pending.atomic) begin
        model.stale++;
        stale_sent++;
      end else begin
        amu_model_pkg::response_t response;
        response.value = pending.value;
        response.link = link;
        response.edge_number = now + 1;
        freed_edge[pending.atomic.tag] = -1;
        pending.atomic.responses.push_back(response);
      end
    end
  endfunction

  // DRIVE MEMBER REQUEST CREDITS
  function automatic void drive_mreq_credit();
    mreq_credit <= 1'b0;
    if (neighbor_reset[LINK_MREQ]) begin
      mreq_given = 0;
      mreq_granted = 0;
      mreq_received = 0;
      mreq_return_at.delete();
      gap_free_credits = 0;
      return;
    end
    gap_free_credits = mreq_granted - mreq_received;
    if (now < neighbor_release_edge[LINK_MREQ] + LINK_START) return;
    if (mreq_given < mreq_initial) begin
      mreq_credit <= 1'b1;
      mreq_given++;
      mreq_granted++;
      return;
    end
    if (mreq_return_at.size() == 0 || mreq_return_at[0] > now || now < mreq_hold_until) return;
    void'(mreq_return_at.pop_front());
    mreq_credit <= 1'b1;
    mreq_granted++;
  endfunction

  // DRIVE COMPLETION CREDITS
  function automatic void drive_cpl_credit();
    cpl_credit <= 1'b0;
    if (neighbor_reset[LINK_CPL]) begin
      cpl_given = 0;
      cpl_granted = 0;
      cpl_received = 0;
      cpl_return_at.delete();
      return;
    end
    if (now < neighbor_release_edge[LINK_CPL] + LINK_START) return;
    if (cpl_given < cpl_initial) begin
      cpl_credit <= 1'b1;
      cpl_given++;
      cpl_granted++;
      return;
    end
    if (cpl_return_at.size() == 0 || cpl_return_at[0] > now || now < cpl_hold_until) return;
    void'(cpl_return_at.pop_front());
    cpl_credit <= 1'b1;
    cpl_granted++;
  endfunction

  // RING
  class ring_command_c;
    logic [1:0] command;
    logic [9:0] address;
    logic [63:0] data;
    int status;                                   // -1 lost with a ring reset
    logic [63:0] read_data;
    bit in_place;
    bit done;
    bit busy_test;
    realtime sent_time;
  endclass

  ring_command_c ring_queue[$];
  ring_command_c ring_sent;
  ring_command_c ring_held;
  bit ring_last_valid = 0;
  logic [79:0] ring_last_flit;
  int ring_traffic_percent = 25;

  // Ring reset window: from the pin falling until 6 ring cycles after it rises
  function automatic bit ring_in_reset_window();
    return ring_pin_low || $realtime < ring_rise_time + 6 * 20.0;
  endfunction

  // Core reset as the ring unit must see it, with margins for the crossings
  function automatic bit core_surely_in_reset(realtime when);
    if (core_pin_low) return when > core_fall_time + 100.0;
    return when > core_fall_time + 100.0 && when < core_rise_time + QUIET_CYCLES * period_ns - 150.0;
  endfunction

  function automatic bit core_surely_active(realtime when);
    if (core_pin_low) return when < core_fall_time;
    return when > core_rise_time + QUIET_CYCLES * period_ns + 200.0 || when < core_fall_time;
  endfunction

  always @(negedge clk_ring) begin
    ring_step();
  end

  function automatic void finish_ring(ring_command_c command, int status, logic [63:0] data, bit in_place);
    command.status = status;
    command.read_data = data;
    command.in_place = in_place;
    command.done = 1;
  endfunction

  // An answer put into an empty slot: hop 0, the command's address, and the
  // write data back for writes, zero for a bad address
  function automatic void check_ring_answer(ring_command_c command, logic [79:0] flit);
    logic [1:0] status;
    status = flit[RING_COMMAND_LSB +: 2];
    if (status == RING_BUSY) fail("busy status for a command the unit took");
    if (flit[RING_HOP_LSB +: 3] != 3'd0) fail($sformatf("ring answer %h with hop not zero", flit));
    if (flit[RING_ADDRESS_LSB +: 10] != command.address) fail($sformatf("ring answer %h for address %h", flit, command.address));
    if (status == RING_OK && !command.command[0] && flit[RING_DATA_LSB +: 64] != command.data) begin
      fail($sformatf("ring answer %h to a write does not return the write data", flit));
    end
    if (status == RING_BAD_ADDRESS && flit[RING_DATA_LSB +: 64] != 64'd0) fail($sformatf("bad address answer %h with data", flit));
  endfunction

  function automatic void ring_step();
    bit out_valid;
    logic [79:0] out_flit;
    logic [79:0] expected;
    if (ring_in_reset_window()) begin
      if (ring_held != null) finish_ring(ring_held, -1, 0, 0);
      if (ring_sent != null) finish_ring(ring_sent, -1, 0, 0);
      ring_held = null;
      ring_sent = null;
      ring_last_valid = 0;
      ring_in_valid <= 1'b0;
      ring_in_flit <= {$urandom, $urandom, $urandom};
      return;
    end
    out_valid = ring_out_valid;
    out_flit = ring_out_flit;
    if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown after reset");
    if (out_valid && $isunknown(out_flit)) fail("ring flit unknown while valid");

    // CHECK THE SLOT AGAINST THE ONE SENT A CYCLE BEFORE
    if (!ring_last_valid) begin
      if (out_valid) begin
        if (!out_flit[RING_DONE_BIT]) fail($sformatf("ring request %h appeared in an empty slot", out_flit));
        else if (ring_held == null) fail($sformatf("unrequested ring response %h", out_flit));
        else begin
          check_ring_answer(ring_held, out_flit);
          finish_ring(ring_held, out_flit[RING_COMMAND_LSB +: 2], out_flit[RING_DATA_LSB +: 64], 0);
          ring_held = null;
        end
      end
    end else if (ring_last_flit[RING_DONE_BIT]) begin
      if (!out_valid || out_flit != ring_last_flit) fail($sformatf("ring response %h not forwarded unchanged", ring_last_flit));
    end else if (ring_last_flit[RING_HOP_LSB +: 3] != 3'd0) begin
      expected = ring_last_flit;
      expected[RING_HOP_LSB +: 3] = ring_last_flit[RING_HOP_LSB +: 3] - 3'd1;
      if (!out_valid || out_flit != expected) fail($sformatf("ring request %h forwarded as %h", ring_last_flit, out_flit));
    end else begin
      ring_command_c command;
      command = ring_sent;
      ring_sent = null;
      if (!out_valid) begin
        if (ring_held != null) fail("ring unit took a second command while holding one");
        if (core_surely_in_reset($realtime - 20.0)) fail("ring unit took a command while the core is in reset");
        ring_held = command;
      end else begin
        expected = ring_last_flit;
        expected[RING_DONE_BIT] = 1'b1;
        expected[RING_COMMAND_LSB +: 2] = out_flit[RING_COMMAND_LSB +: 2];
        if (out_flit != expected) fail($sformatf("ring command %h answered in place as %h", ring_last_flit, out_flit));
        case (out_flit[RING_COMMAND_LSB +: 2])
          RING_BUSY: if (ring_held == null) fail("busy answer while the unit holds no command");
          RING_IN_RESET: if (core_surely_active($realtime - 20.0)) fail("core-in-reset answer while the core is running");
          default: fail($sformatf("ring command answered in place with status %0d", out_flit[RING_COMMAND_LSB +: 2]));
        endcase
        if (command != null) finish_ring(command, out_flit[RING_COMMAND_LSB +: 2], out_flit[RING_DATA_LSB +: 64], 1);
      end
    end

    // NEXT SLOT
    ring_last_valid = 0;
    ring_in_valid <= 1'b0;
    ring_in_flit <= {$urandom, $urandom, $urandom};
    if (ring_queue.size() != 0 && (ring_held == null || ring_queue[0].busy_test)) begin
      ring_command_c command;
      command = ring_queue.pop_front();
      ring_last_flit = 0;
      ring_last_flit[RING_COMMAND_LSB +: 2] = command.command;
      ring_last_flit[RING_ADDRESS_LSB +: 10] = command.address;
      ring_last_flit[RING_DATA_LSB +: 64] = command.data;
      ring_last_valid = 1;
      command.sent_time = $realtime;
      ring_sent = command;
    end else if (pick(1, 100) <= ring_traffic_percent) begin
      ring_last_flit = {$urandom, $urandom, $urandom};
      if (ring_last_flit[RING_DONE_BIT] == 1'b0 && ring_last_flit[RING_HOP_LSB +: 3] == 3'd0) ring_last_flit[RING_HOP_LSB +: 3] = 3'd1;
      ring_last_valid = 1;
    end
    if (ring_last_valid) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= ring_last_flit;
    end
  endfunction

  task automatic ring_send(ring_command_c command, bit busy_test = 0);
    command.done = 0;
    command.busy_test = busy_test;
    ring_queue.push_back(command);
  endtask

  task automatic ring_wait(ring_command_c command, int limit_ns = 20000);
    realtime start;
    start = $realtime;
    while (!command.done) begin
      @(posedge clk_ring);
      if ($realtime > start + limit_ns) begin
        fail($sformatf("ring command %0d at %h got no answer", command.command, command.address));
        command.status = -2;
        return;
      end
    end
  endtask

  task automatic ring_do(logic [1:0] command_code, logic [9:0] address, logic [63:0] data,
                         output int status, output logic [63:0] read_data);
    ring_command_c command;
    command = new();
    command.command = command_code;
    command.address = address;
    command.data = data;
    ring_send(command);
    ring_wait(command);
    status = command.status;
    read_data = command.read_data;
  endtask

`include "amu_tb_runs.svh"

endmodule
