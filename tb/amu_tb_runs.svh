  // RESETS

  // Asserts the core reset (and the ring reset with it when both is set) for
  // length_ns; link neighbors leave reset at the pin's rise plus their skew in cycles.
  task automatic core_reset(real length_ns, bit both, int skew_max = 0);
    int skew [7];
    realtime fall;
    bit pending;
    for (int link = 0; link < 7; link++) skew[link] = skew_max == 0 ? 0 : pick(-skew_max, skew_max);
    @(posedge clk_core);
    #(period_ns * $urandom_range(1, 9) / 10.0);
    fall = $realtime;
    rst_core_n = 1'b0;
    if (both) begin
      rst_ring_n = 1'b0;
      ring_pin_low = 1;
      ring_fall_time = fall;
    end
    core_pin_low = 1;
    core_fall_edge = amu_bench_pkg::edge_number;
    core_fall_time = fall;
    for (int link = 0; link < 7; link++) neighbor_reset[link] = 1;
    req_credit_seen = 0;
    for (int link = 0; link < 4; link++) rsp_credit_seen[link] = 0;
    model.core_reset(both);
    foreach (freed_edge[tag]) freed_edge[tag] = -1;
    if (verbose) begin
      $display("%t core reset for %0.1f ns, ring too %0d, edge %0d, neighbor skews %p", $realtime, length_ns, both,
               core_fall_edge, skew);
    end
    fork
      begin
        #(length_ns);
        rst_core_n = 1'b1;
        core_pin_low = 0;
        core_rise_time = $realtime;
        core_rise_edge = amu_bench_pkg::edge_number;
        if (both) begin
          rst_ring_n = 1'b1;
          ring_pin_low = 0;
          ring_rise_time = $realtime;
        end
      end
      begin
        pending = 1;
        while (pending) begin
          @(posedge clk_core);
          pending = 0;
          for (int link = 0; link < 7; link++) begin
            if (!neighbor_reset[link]) continue;
            if ($realtime >= fall + length_ns + skew[link] * period_ns) begin
              neighbor_reset[link] = 0;
              neighbor_release_edge[link] = amu_bench_pkg::edge_number;
            end else begin
              pending = 1;
            end
          end
        end
      end
    join
  endtask

  task automatic ring_reset(real length_ns);
    @(posedge clk_ring);
    #(20.0 * $urandom_range(1, 19) / 20.0);
    rst_ring_n = 1'b0;
    ring_pin_low = 1;
    ring_fall_time = $realtime;
    #(length_ns);
    rst_ring_n = 1'b1;
    ring_pin_low = 0;
    ring_rise_time = $realtime;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Waits for the ingress credits after a core reset, then until the ring
  // unit, which learns of it through a synchronizer, stops answering status 1
  task automatic wait_started();
    int waited;
    int status;
    logic [63:0] data;
    waited = 0;
    while (!req_credit_seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > QUIET_CYCLES + 400) begin
        fail("no ingress credit after the core reset");
        return;
      end
    end
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_do(RING_REGISTER_READ, REG_STATUS, 0, status, data);
      if (status == RING_OK) break;
      if (status != RING_IN_RESET) fail($sformatf("status register read answered with status %0d", status));
    end
    if (status != RING_OK) fail("ring unit still answers core-in-reset after the ingress credits started");
    else if (data != 64'd3) fail($sformatf("status register reads %0d after the start, expected 3", data));
  endtask

  task automatic start_up();
    outputs_trusted = 0;
    #(200.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_pin_low = 0;
    ring_pin_low = 0;
    core_rise_time = $realtime;
    ring_rise_time = $realtime;
    core_rise_edge = amu_bench_pkg::edge_number;
    model.core_reset(1);
    for (int link = 0; link < 7; link++) begin
      neighbor_reset[link] = 0;
      neighbor_release_edge[link] = amu_bench_pkg::edge_number;
    end
    wait_started();
  endtask

  initial begin
    wait_core(10);
    outputs_trusted = 1;
  end

  // TABLE LOADS
  task automatic load_format(int index, logic [15:0] codes);
    int status;
    logic [63:0] data;
    ring_do(RING_FORMAT_WRITE, index[9:0], {48'b0, codes}, status, data);
    if (status != RING_OK) fail($sformatf("lane format write %0d answered with status %0d", index, status));
    model.formats[index] = codes;
    model.format_loaded[index] = 1;
    members.formats[index] = codes;
  endtask

  // Common formats: 0 unsigned, 1 signed, 2 float, 3 mixed with keep-first lanes
  task automatic load_formats();
    load_format(0, 16'h0000);
    load_format(1, 16'h5555);
    load_format(2, 16'haaaa);
    load_format(3, 16'b11_10_01_00_11_10_01_00);
    load_format(4, $urandom);
  endtask

  function automatic void set_group(int group, int members, bit scattered = 0);
    int placed;
    for (int entry = 0; entry < MEMBERS; entry++) model.group_table[group][entry] = {1'b0, 15'($urandom)};
    placed = 0;
    for (int entry = 0; entry < MEMBERS && placed < members; entry++) begin
      if (scattered && members < MEMBERS && pick(0, 1) == 0 && MEMBERS - entry > members - placed) continue;
      model.group_table[group][entry] = {1'b1, 4'($urandom), 11'($urandom)};
      placed++;
    end
  endfunction

  // Direct row load through the macro models, for tables the run does not test
  task automatic preload_group(int group);
    for (int word = 0; word < 4; word++) begin
      if (!amu_bench_pkg::preload($sformatf("u_expand.u_group%0d", word), group, model.group_word(group, word))) begin
        fail("group table macro model missing");
      end
    end
    model.group_loaded[group] = 1;
    @(posedge clk_core);
  endtask

  task automatic ring_load_group(int group);
    int status;
    logic [63:0] data;
    for (int word = 0; word < 4; word++) begin
      ring_do(RING_GROUP_WRITE, {group[7:0], word[1:0]}, model.group_word(group, word), status, data);
      if (status != RING_OK) fail($sformatf("group word write %0d.%0d answered with status %0d", group, word, status));
    end
    model.group_loaded[group] = 1;
  endtask

  // ATOMICS
  logic [15:0] next_context = 16'd0;
  int loaded_groups[$];
  int loaded_formats[$];

  function automatic logic [15:0] new_context();
    while (model.by_context.exists(next_context)) next_context++;
    return next_context++;
  endfunction

  function automatic logic [255:0] make_header(logic [3:0] opcode, logic [2:0] format, logic [11:0] group,
                                               logic [47:0] address, logic [15:0] context_id);
    logic [255:0] header;
    header = random_bits256();
    header[HDR_OPCODE_LSB +: 4] = opcode;
    header[HDR_FORMAT_LSB +: 3] = format;
    header[HDR_GROUP_LSB +: 12] = group;
    header[HDR_ADDRESS_LSB +: 48] = address;
    header[HDR_CONTEXT_LSB +: 16] = context_id;
    return header;
  endfunction

  task automatic send_operand(logic [3:0] opcode, logic [2:0] format, logic [11:0] group, logic [47:0] address,
                              logic [255:0] operand, output logic [15:0] context_id);
    context_id = new_context();
    ingress_queue.push_back(make_header(opcode, format, group, address, context_id));
    ingress_queue.push_back(operand);
  endtask

  // An atomic whose context is given, for cases that choose the context bits
  task automatic send_context(logic [3:0] opcode, logic [2:0] format, logic [11:0] group, logic [47:0] address,
                              logic [15:0] context_id);
    if (model.by_context.exists(context_id)) fail($sformatf("case chose context %h while it is outstanding", context_id));
    ingress_queue.push_back(make_header(opcode, format, group, address, context_id));
    ingress_queue.push_back(random_value());
  endtask

  task automatic send_atomic(logic [3:0] opcode, logic [2:0] format, logic [11:0] group, logic [47:0] address,
                             output logic [15:0] context_id);
    send_operand(opcode, format, group, address, random_value(), context_id);
  endtask

  function automatic logic [47:0] random_address();
    return {$urandom, $urandom} & ~48'h1f;
  endfunction

  task automatic send_random(output logic [15:0] context_id);
    send_atomic(pick(0, 2), loaded_formats[pick(0, loaded_formats.size() - 1)],
                loaded_groups[pick(0, loaded_groups.size() - 1)], random_address(), context_id);
  endtask

  // Waits until the atomic of this context has been allocated
  task automatic wait_allocated(logic [15:0] context_id, output amu_model_pkg::atomic_c atomic, input int limit = 3000);
    int waited;
    waited = 0;
    atomic = null;
    while (1) begin
      if (model.by_context.exists(context_id)) begin
        atomic = model.by_context[context_id];
        if (atomic.allocated) return;
      end
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("context %h never allocated", context_id));
        return;
      end
    end
  endtask

  // Waits until every member request of the atomic has left
  task automatic wait_expanded(amu_model_pkg::atomic_c atomic, input int limit = 3000);
    int waited;
    waited = 0;
    while (!(atomic.allocated && atomic.next_member == atomic.members.size())) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("context %h sent %0d of %0d member requests", atomic.context_id, atomic.next_member,
                       atomic.members.size()));
        return;
      end
    end
  endtask

  task automatic wait_completed(amu_model_pkg::atomic_c atomic, input int limit = 5000);
    int waited;
    waited = 0;
    while (!atomic.completed) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("context %h never completed", atomic.context_id));
        return;
      end
    end
  endtask

  // Takes the held responses of one atomic, in member order
  function automatic void take_held(amu_model_pkg::atomic_c atomic, output pending_c taken[$]);
    pending_c kept[$];
    taken.delete();
    foreach (held[i]) begin
      if (held[i].atomic == atomic) taken.push_back(held[i]);
      else kept.push_back(held[i]);
    end
    held = kept;
  endfunction

  function automatic void release_one(pending_c pending, int link, longint due);
    pending.link = link;
    pending.due = due;
    queue_response(pending);
  endfunction

  function automatic int link_backlog();
    int total;
    total = 0;
    for (int link = 0; link < 4; link++) total += link_pending[link].size();
    return total;
  endfunction

  // Waits until every atomic has completed and every response has left
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (ingress_queue.size() != 0 || model.outstanding() != 0 || link_backlog() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain stuck: %0d flits queued, %0d atomics outstanding, %0d responses queued, %0d held",
                       ingress_queue.size(), model.outstanding(), link_backlog(), held.size()));
        return;
      end
    end
    wait_core(40);
  endtask

  // REGISTERS
  task automatic check_register(logic [9:0] address, logic [63:0] expected, string name);
    int status;
    logic [63:0] data;
    ring_do(RING_REGISTER_READ, address, 64'($urandom), status, data);
    if (status != RING_OK) fail($sformatf("register %s read answered with status %0d", name, status));
    else if (data != expected) fail($sformatf("register %s reads %0d, expected %0d", name, data, expected));
  endtask

  task automatic check_counters();
    check_register(REG_STATUS, 64'd3, "status");
    check_register(REG_MALFORMED, model.malformed, "malformed");
    check_register(REG_EMPTY_GROUP, model.empty_group, "empty_group");
    check_register(REG_ECC_CORRECTED, model.ecc_corrected, "ecc_corrected");
    check_register(REG_ECC_UNCORRECTED, model.ecc_uncorrected, "ecc_uncorrected");
    check_register(REG_STALE, model.stale, "stale");
    check_register(REG_COMPLETED, model.completed, "completed");
  endtask

  task automatic check_formats();
    for (int index = 0; index < FORMATS; index++) begin
      if (model.format_loaded[index]) check_register(index[9:0], {48'b0, model.formats[index]}, $sformatf("format %0d", index));
    end
  endtask

  // Credits held by the neighbors once the links are idle
  task automatic check_link_credits();
    wait_core(60);
    if (ingress_credits != REQ_CREDITS) fail($sformatf("ingress link holds %0d credits when idle", ingress_credits));
    for (int link = 0; link < 4; link++) begin
      if (rsp_credits[link] != RSP_CREDITS) fail($sformatf("response link %0d holds %0d credits when idle", link, rsp_credits[link]));
    end
  endtask

  task automatic finish_run();
    int words;
    drain();
    check_link_credits();
    check_counters();
    if (held.size() != 0) fail($sformatf("%0d held responses never released", held.size()));
    words = model.check_members(members);
    $display("run %s: %0d atomics, %0d member requests, %0d responses, %0d stale, %0d completions, %0d member words, %0d edges",
             test, model.serial, mreq_count, responses_sent, stale_sent, cpl_count, words, amu_bench_pkg::edge_number);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0.1f us in run %s", limit_us, test);
    $display("BENCH FAIL");
    $finish;
  end

  // COMMON SET-UP: formats and groups of 16, 9, 4, 3, 2 and 1 members
  task automatic set_up_tables(bit by_ring = 0);
    int sizes [8] = '{16, 16, 16, 16, 9, 4, 3, 1};
    load_formats();
    for (int index = 0; index < 5; index++) loaded_formats.push_back(index);
    for (int group = 0; group < 8; group++) begin
      set_group(16 * group + 5, sizes[group], group >= 4);
      if (by_ring && group < 2) ring_load_group(16 * group + 5);
      else preload_group(16 * group + 5);
      loaded_groups.push_back(16 * group + 5);
    end
  endtask

  // Random traffic until the cycle count passes, keeping the ingress queue short
  task automatic random_traffic(int cycles, int atomics_in_flight = 64);
    logic [15:0] context_id;
    repeat (cycles) begin
      @(posedge clk_core);
      if (ingress_queue.size() < 4 && model.outstanding() < atomics_in_flight) send_random(context_id);
    end
  endtask

  `include "amu_tb_scenarios.svh"

  // Credits that the neighbors give at each link start
  task automatic configure();
    if (test == "backpressure") begin
      cpl_initial = 2;
      mreq_initial = 6;
    end
  endtask

  // RUN PROCESSES
  // Each run has a process of its own, which the set-up process starts and waits for. With every run in one
  // process, the simulator expanded all their tasks into a single function that took 18 minutes to compile.
  bit run_started = 0;
  bit run_done = 0;

  initial begin
    #0;
    if (!(test inside {"workload", "burst", "latency", "forwarding", "backpressure", "core_reset", "ring", "ecc",
                       "hazard", "malformed", "resets", "lanes", "xcheck"})) begin
      fail($sformatf("unknown run %s", test));
      run_done = 1;
    end
    configure();
    start_up();
    run_started = 1;
    wait (run_done);
    finish_run();
  end

  initial begin
    wait (run_started);
    if (test == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "burst") begin
      run_burst();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "latency") begin
      run_latency();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "forwarding") begin
      run_forwarding();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "backpressure") begin
      run_backpressure();
      run_links();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "core_reset") begin
      run_core_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "ring") begin
      run_ring();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "ecc") begin
      run_ecc();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "hazard") begin
      run_hazard();
      run_entries();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "malformed") begin
      run_malformed();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "lanes") begin
      run_lanes();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "xcheck") begin
      run_xcheck();
      run_done = 1;
    end
  end
