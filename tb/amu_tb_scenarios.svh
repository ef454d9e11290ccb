  // GROUPS SET UP BY set_up_tables
  localparam int GROUP_16 = 5;
  localparam int GROUP_9 = 69;
  localparam int GROUP_4 = 85;
  localparam int GROUP_3 = 101;
  localparam int GROUP_1 = 117;

  task automatic use_groups(int groups[$]);
    loaded_groups = groups;
  endtask

  // A random address whose set no atomic in flight or in the list uses, so
  // that atomics whose responses are held never fill a set
  function automatic logic [47:0] free_set_address(logic [47:0] taken[$]);
    logic [47:0] address;
    bit clash;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      address = random_address();
      clash = 0;
      foreach (taken[i]) clash = clash || set_of(line_of(taken[i])) == set_of(line_of(address));
      foreach (model.by_context[key]) clash = clash || model.by_context[key].set == set_of(line_of(address));
      if (!clash) break;
    end
    return address;
  endfunction

  // Sends count atomics to the given group and waits until all are expanded
  task automatic send_batch(int count, int group, output amu_model_pkg::atomic_c batch[$],
                            input logic [47:0] addresses[$] = {});
    logic [15:0] contexts[$];
    logic [15:0] context_id;
    amu_model_pkg::atomic_c atomic;
    logic [47:0] chosen[$];
    batch.delete();
    for (int i = 0; i < count; i++) chosen.push_back(i < addresses.size() ? addresses[i] : free_set_address(chosen));
    for (int i = 0; i < count; i++) begin
      send_atomic(pick(0, 2), loaded_formats[pick(0, loaded_formats.size() - 1)], group, chosen[i], context_id);
      contexts.push_back(context_id);
    end
    foreach (contexts[i]) begin
      wait_allocated(contexts[i], atomic);
      if (atomic == null) return;
      batch.push_back(atomic);
    end
    foreach (batch[i]) wait_expanded(batch[i]);
  endtask

  task automatic release_all_held();
    foreach (held[i]) release_one(held[i], pick(0, 3), amu_bench_pkg::edge_number + pick(2, 10));
    held.delete();
  endtask

  task automatic wait_batch(amu_model_pkg::atomic_c batch[$]);
    foreach (batch[i]) wait_completed(batch[i]);
  endtask

  // Held responses by atomic serial, for runs that release them in waves
  pending_c wave_responses[int][$];

  function automatic void hold_for_waves(amu_model_pkg::atomic_c atomics[$]);
    foreach (atomics[i]) begin
      pending_c taken[$];
      take_held(atomics[i], taken);
      wave_responses[atomics[i].serial] = taken;
    end
  endfunction

  // Releases one arrival of each atomic, four links at one response a cycle each,
  // and waits until every link is empty and the writes have landed
  task automatic release_wave(amu_model_pkg::atomic_c atomics[$], int arrival);
    longint base;
    int sent;
    base = amu_bench_pkg::edge_number + 2;
    sent = 0;
    foreach (atomics[i]) begin
      if (arrival >= wave_responses[atomics[i].serial].size()) continue;
      release_one(wave_responses[atomics[i].serial][arrival], sent % 4, base + sent / 4);
      sent++;
    end
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(80);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint start_count;
    longint start_edge;
    longint figure;
    set_up_tables(1);
    use_groups('{GROUP_16, GROUP_16 + 16, GROUP_16 + 32, GROUP_16 + 48});
    delay_min = 2;
    delay_max = 20;
    cpl_return_max = 3;
    random_traffic(400);
    start_count = mreq_count;
    start_edge = amu_bench_pkg::edge_number;
    random_traffic(2000);
    figure = (mreq_count - start_count) * 1000 / (amu_bench_pkg::edge_number - start_edge);
    $display("FIGURE member_requests_per_kcycle %0d", figure);
    if (figure < 950) fail($sformatf("member requests %0d per 1000 cycles, below 950", figure));
    use_groups('{GROUP_16, GROUP_9, GROUP_4, GROUP_3, GROUP_1, GROUP_16 + 16});
    random_traffic(600);
  endtask

  // BURST
  task automatic burst_once(bit spread, inout longint responses, inout longint cycles);
    amu_model_pkg::atomic_c batch[$];
    pending_c taken [4][$];
    longint base;
    longint first;
    longint last;
    bit partitions [4];
    logic [47:0] addresses[$];

    // With two ways a set reaches only the partitions of its bit 1
    for (int i = 0; i < 4; i++) begin
      logic [7:0] set;
      int target;
      set = $urandom;
      target = (model.last_partition + 1 + i) % 4;
      if (WAYS_USED == 2) set[1] = target[1];
      addresses.push_back(address_in_set(set));
    end
    send_batch(4, GROUP_16 + 16 * pick(0, 3), batch, addresses);
    if (batch.size() != 4) return;
    foreach (batch[i]) begin
      if (partitions[batch[i].tag / 256]) fail("burst atomics share a partition");
      partitions[batch[i].tag / 256] = 1;
      take_held(batch[i], taken[i]);
    end
    for (int link = 0; link < 4; link++) response_edges[link].delete();
    base = amu_bench_pkg::edge_number + 2;
    for (int link = 0; link < 4; link++) begin
      for (int atomic = 0; atomic < 4; atomic++) begin
        for (int member = 0; member < 16; member++) begin
          if (!spread && atomic == link) release_one(taken[atomic][member], link, base);
          if (spread && member / 4 == link) release_one(taken[atomic][member], link, base);
        end
      end
    end
    wait_batch(batch);
    first = 1 << 40;
    last = 0;
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < response_edges[link].size(); i++) begin
        if (response_edges[link][i] < first) first = response_edges[link][i];
        if (response_edges[link][i] > last) last = response_edges[link][i];
      end
    end
    responses += 64;
    cycles += last - first + 1;
  endtask

  // INTERLEAVED TAGS
  // Thirty-two tags a partition, each past its first arrival, take their middle responses
  // in turn on the partition's own link at full rate. A tag comes round only after its
  // value has left the pipeline and the write buffer, so every response reads and writes
  // the data table, which the access records confirm. Returns the lowest rate of the
  // four partitions, per 1000 cycles.
  task automatic interleaved_rate(output longint lowest);
    amu_model_pkg::atomic_c batch[$];
    amu_model_pkg::atomic_c by_partition [4][$];
    logic [47:0] addresses[$];
    bit set_used [256];
    longint base;
    int sent [4];
    lowest = 1 << 30;

    // distinct sets, each reaching the partition that the rotation gives it
    for (int i = 0; i < 128; i++) begin
      logic [7:0] set;
      int target;
      target = (model.last_partition + 1 + i) % 4;
      do begin
        set = $urandom;
        if (WAYS_USED == 2) set[1] = target[1];
      end while (set_used[set]);
      set_used[set] = 1;
      addresses.push_back(address_in_set(set));
    end
    send_batch(128, GROUP_9, batch, addresses);
    if (batch.size() != 128) return;
    foreach (batch[i]) by_partition[batch[i].tag / 256].push_back(batch[i]);
    for (int partition = 0; partition < 4; partition++) begin
      if (by_partition[partition].size() != 32) fail($sformatf("interleaved run put %0d tags in partition %0d", by_partition[partition].size(), partition));
    end
    hold_for_waves(batch);
    release_wave(batch, 0);

    amu_bench_pkg::archive.delete();
    amu_bench_pkg::keep_records = 1;
    for (int link = 0; link < 4; link++) response_edges[link].delete();
    base = amu_bench_pkg::edge_number + 2;
    for (int partition = 0; partition < 4; partition++) begin
      sent[partition] = 0;
      for (int arrival = 1; arrival < 8; arrival++) begin
        foreach (by_partition[partition][i]) begin
          release_one(wave_responses[by_partition[partition][i].serial][arrival], partition, base);
          sent[partition]++;
        end
      end
    end
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(40);
    amu_bench_pkg::keep_records = 0;

    for (int partition = 0; partition < 4; partition++) begin
      longint span;
      longint rate;
      int reads;
      int writes;
      amu_bench_pkg::access_t accesses[$];
      span = response_edges[partition][$] - response_edges[partition][0] + 1;
      rate = response_edges[partition].size() * 1000 / span;
      if (rate < lowest) lowest = rate;
      reads = 0;
      writes = 0;
      accesses = amu_bench_pkg::archive[$sformatf("u_collect%0d.u_data0", partition)];
      foreach (accesses[i]) begin
        if (accesses[i].write) writes++;
        else reads++;
      end
      if (verbose) $display("interleaved partition %0d: %0d responses in %0d cycles, %0d reads, %0d writes",
                            partition, response_edges[partition].size(), span, reads, writes);
      if (response_edges[partition].size() != sent[partition]) fail("interleaved responses left on other links");
      if (reads != sent[partition] || writes != sent[partition]) begin
        fail($sformatf("interleaved responses in partition %0d made %0d reads and %0d writes for %0d responses",
                       partition, reads, writes, sent[partition]));
      end
      if (rate < 500) fail($sformatf("partition %0d absorbed interleaved tags at %0d per 1000 cycles, below 500", partition, rate));
    end
    release_wave(batch, 8);
    wait_batch(batch);
  endtask

  task automatic run_burst();
    longint responses;
    longint cycles;
    longint interleaved;
    set_up_tables();
    hold_responses = 1;
    responses = 0;
    cycles = 0;
    repeat (16) burst_once(0, responses, cycles);
    $display("FIGURE responses_per_kcycle %0d", responses * 1000 / cycles);
    if (responses * 1000 / cycles < 3800) fail($sformatf("burst absorbed %0d responses in %0d cycles", responses, cycles));
    responses = 0;
    cycles = 0;
    repeat (6) burst_once(1, responses, cycles);
    $display("FIGURE responses_spread_per_kcycle %0d", responses * 1000 / cycles);
    interleaved_rate(interleaved);
    $display("FIGURE interleaved_responses_per_kcycle %0d", interleaved);
    hold_responses = 0;
  endtask

  // LATENCY PROBE
  function automatic longint first_write(string path, int row, longint from_edge);
    amu_bench_pkg::access_t accesses[$];
    if (!amu_bench_pkg::archive.exists(path)) return -1;
    accesses = amu_bench_pkg::archive[path];
    foreach (accesses[i]) begin
      if (accesses[i].write && accesses[i].address == row && accesses[i].edge_number >= from_edge) return accesses[i].edge_number;
    end
    return -1;
  endfunction

  function automatic longint first_read(string path, int row, longint from_edge);
    amu_bench_pkg::access_t accesses[$];
    if (!amu_bench_pkg::archive.exists(path)) return -1;
    accesses = amu_bench_pkg::archive[path];
    foreach (accesses[i]) begin
      if (!accesses[i].write && accesses[i].address == row && accesses[i].edge_number >= from_edge) return accesses[i].edge_number;
    end
    return -1;
  endfunction

  // The top's response path, from the edge that captures a flit on rspK_flit to the edge
  // that captures it in the partition, is exactly 3 edges without contention. The
  // partition reads its data table in C1, so the second arrival of an idle tag, which
  // needs a read, is captured by the macros one edge after the partition took it.
  function automatic longint response_path(amu_model_pkg::atomic_c atomic, int arrival);
    longint read_edge;
    longint path;
    path = -1;
    for (int macro = 0; macro < 5; macro++) begin
      string name;
      name = macro < 4 ? $sformatf("u_collect%0d.u_data%0d", atomic.tag / 256, macro) : $sformatf("u_collect%0d.u_check", atomic.tag / 256);
      read_edge = first_read(name, atomic.tag % 256, atomic.responses[arrival].edge_number);
      if (read_edge < 0 || read_edge > atomic.responses[arrival].edge_number + 20) begin
        fail($sformatf("no read of arrival %0d from %s row %0d", arrival, name, atomic.tag % 256));
        return -1;
      end
      if (path >= 0 && read_edge - 1 - atomic.responses[arrival].edge_number != path) fail("data table macros read at different edges");
      path = read_edge - 1 - atomic.responses[arrival].edge_number;
    end
    if (path != 3) begin
      fail($sformatf("response on link %0d reached the partition %0d edges after its capture, not 3",
                     atomic.responses[arrival].link, path));
    end
    return path;
  endfunction

  task automatic run_latency();
    amu_model_pkg::atomic_c batch[$];
    pending_c taken[$];
    longint hazard_worst;
    longint writeback_worst;
    longint path_worst;
    longint path;
    longint base;
    longint entry_edge;
    longint write_edge;
    int partition;
    int row;
    set_up_tables();
    hold_responses = 1;
    hazard_worst = 0;
    writeback_worst = 0;
    path_worst = 0;
    amu_bench_pkg::keep_records = 1;
    for (int probe = 0; probe < 6; probe++) begin
      wait_core(40);
      amu_bench_pkg::archive.delete();
      send_batch(1, GROUP_3, batch);
      if (batch.size() != 1) break;
      if (batch[0].decision_edge - batch[0].header_edge > hazard_worst) hazard_worst = batch[0].decision_edge - batch[0].header_edge;
      take_held(batch[0], taken);
      base = amu_bench_pkg::edge_number + 4;
      foreach (taken[i]) release_one(taken[i], probe % 4, base + 30 * i);
      wait_completed(batch[0]);
      partition = batch[0].tag / 256;
      row = batch[0].tag % 256;
      path = response_path(batch[0], 1);
      if (path > path_worst) path_worst = path;
      for (int arrival = 0; arrival < 2; arrival++) begin
        entry_edge = batch[0].responses[arrival].edge_number + 3;
        for (int macro = 0; macro < 5; macro++) begin
          string path;
          path = macro < 4 ? $sformatf("u_collect%0d.u_data%0d", partition, macro) : $sformatf("u_collect%0d.u_check", partition);
          write_edge = first_write(path, row, entry_edge);
          if (write_edge < 0 || write_edge > entry_edge + 20) begin
            fail($sformatf("no write of arrival %0d into %s row %0d", arrival, path, row));
          end else if (write_edge - entry_edge > writeback_worst) begin
            writeback_worst = write_edge - entry_edge;
          end
        end
      end
    end
    amu_bench_pkg::keep_records = 0;
    hold_responses = 0;
    $display("FIGURE hazard_latency_cycles %0d", hazard_worst);
    $display("FIGURE writeback_latency_cycles %0d", writeback_worst);
    $display("FIGURE response_path_edges %0d", path_worst);
    if (hazard_worst > 4) fail($sformatf("hazard latency %0d cycles, above 4", hazard_worst));
    if (writeback_worst > 7) fail($sformatf("write-back latency %0d cycles, above 7", writeback_worst));
  endtask

  // FORMAT TURNOVER
  // Atomics to one set alternate between the two partitions that the set reaches, so
  // every second atomic reopens the same tag. Formats go 3, 3, 5, 5, ..., so each reopen
  // takes the lane codes opposite to the last open of that tag (format 5 is format 3
  // with every lane code inverted). The member words are set so that each pair of opposite
  // codes gives a different result: unsigned against keep first, signed against float32.
  localparam logic [31:0] LANE_HALF = 32'hbf00_0000;     // -0.5
  localparam logic [31:0] LANE_ONE = 32'hbf80_0000;      // -1.0

  task automatic format_turnover();
    amu_model_pkg::atomic_c batch[$];
    pending_c taken[$];
    logic [2:0] format_of_tag[int];
    logic [7:0] set;
    int reopened;
    reopened = 0;
    load_format(5, ~16'b11_10_01_00_11_10_01_00);
    for (int round = 0; round < 6; round++) begin
      set = $urandom;
      for (int step = 0; step < 8; step++) begin
        logic [3:0] opcode;
        logic [2:0] format;
        logic [15:0] context_id;
        logic [47:0] address;
        member_key_t keys[$];
        amu_model_pkg::atomic_c atomic;
        longint base;
        int gap;
        opcode = pick(0, 1);
        format = (step / 2) % 2 == 0 ? 3'd3 : 3'd5;
        address = address_in_set(set);
        model.group_member_keys(GROUP_3, address, keys);
        foreach (keys[i]) preset_member(keys[i], {LANES{(i % 2 == 0) == (opcode == OP_MAX[3:0]) ? LANE_HALF : LANE_ONE}});
        send_atomic(opcode, format, GROUP_3, address, context_id);
        wait_allocated(context_id, atomic);
        if (atomic == null) return;
        wait_expanded(atomic);
        if (format_of_tag.exists(atomic.tag)) begin
          if (format_of_tag[atomic.tag] == format) fail($sformatf("tag %h reopened with its last format", atomic.tag));
          reopened++;
        end
        format_of_tag[atomic.tag] = format;
        take_held(atomic, taken);
        gap = pick(1, 8);
        base = amu_bench_pkg::edge_number + 2;
        foreach (taken[i]) release_one(taken[i], round % 4, base + gap * i);
        wait_completed(atomic);
      end
    end
    if (reopened < 36) fail($sformatf("only %0d tags reopened with the opposite format", reopened));
  endtask

  // FORWARDING
  task automatic run_forwarding();
    int tail_counts [14] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16, 20};
    amu_model_pkg::atomic_c batch[$];
    pending_c taken[$];
    pending_c order[$];
    longint base;
    set_up_tables();
    hold_responses = 1;

    // same tag at every gap, on one link and then alternating two links
    for (int gap = 1; gap <= 7; gap++) begin
      for (int layout = 0; layout < 2; layout++) begin
        send_batch(1, layout == 0 ? GROUP_16 : GROUP_9, batch);
        if (batch.size() != 1) return;
        take_held(batch[0], taken);
        base = amu_bench_pkg::edge_number + 3;
        foreach (taken[i]) release_one(taken[i], layout == 0 ? gap % 4 : (i + gap) % 2, base + gap * i);
        wait_completed(batch[0]);
      end
    end

    // two tags per partition, interleaved on one link with random gaps, so
    // reads of one tag hold the port while the other tag's writes queue
    for (int round = 0; round < 6; round++) begin
      pending_c per_partition [4][$];
      send_batch(8, round % 2 == 0 ? GROUP_9 : GROUP_16, batch);
      if (batch.size() != 8) return;
      foreach (batch[i]) begin
        take_held(batch[i], taken);
        foreach (taken[j]) per_partition[batch[i].tag / 256].push_back(taken[j]);
      end
      base = amu_bench_pkg::edge_number + 3;
      for (int partition = 0; partition < 4; partition++) begin
        longint due;
        per_partition[partition].shuffle();
        due = base;
        for (int i = 0; i < per_partition[partition].size(); i++) begin
          release_one(per_partition[partition][i], round >= 4 ? pick(0, 3) : partition, due);
          due += pick(0, 3);
        end
      end
      wait_batch(batch);
    end

    // sixteen tags per partition: a full-rate burst that fills the write buffer to its
    // limit, so values are forwarded from every slot, then a sparse tail in which the
    // buffer drains down to one entry while its tag still has responses to come
    for (int round = 0; round < 4; round++) begin
      pending_c per_partition [4][$];
      send_batch(64, GROUP_9, batch);
      if (batch.size() != 64) return;
      foreach (batch[i]) begin
        take_held(batch[i], taken);
        foreach (taken[j]) per_partition[batch[i].tag / 256].push_back(taken[j]);
      end
      base = amu_bench_pkg::edge_number + 3;
      for (int partition = 0; partition < 4; partition++) begin
        longint due;
        int burst;
        per_partition[partition].shuffle();
        burst = per_partition[partition].size() * pick(40, 90) / 100;
        due = base;
        for (int i = 0; i < per_partition[partition].size(); i++) begin
          release_one(per_partition[partition][i], round % 2 == 0 ? partition : pick(0, 3), due);
          due += i < burst ? pick(0, 1) : pick(4, 12);
        end
      end
      wait_batch(batch);
    end

    // n tags per partition read back to back, so the write buffer fills up to its
    // limit and drains; each tag then takes two more responses 10 cycles apart
    foreach (tail_counts[k]) begin
      int count;
      count = tail_counts[k];
      send_batch(4 * count, GROUP_4, batch);
      if (batch.size() != 4 * count) return;
      hold_for_waves(batch);
      release_wave(batch, 0);
      base = amu_bench_pkg::edge_number + 3;
      foreach (batch[i]) release_one(wave_responses[batch[i].serial][1], batch[i].tag / 256, base + i / 4);
      wait_core(60);
      base = amu_bench_pkg::edge_number + 3;
      for (int arrival = 2; arrival < 4; arrival++) begin
        foreach (batch[i]) begin
          release_one(wave_responses[batch[i].serial][arrival], batch[i].tag / 256, base);
          if (i % 4 == 3) base += 10;
        end
      end
      wait_batch(batch);
    end
    format_turnover();
    hold_responses = 0;
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    amu_model_pkg::atomic_c batch[$];
    pending_c taken [$][$];
    logic [47:0] addresses[$];
    set_up_tables();
    hold_responses = 1;
    mreq_return_min = 1;
    mreq_return_max = 30;
    ingress_percent = 40;
    for (int i = 0; i < 96; i++) addresses.push_back(free_set_address(addresses));
    send_batch(96, GROUP_3, batch, addresses);
    if (batch.size() != 96) return;
    foreach (batch[i]) begin
      pending_c one[$];
      take_held(batch[i], one);
      taken.push_back(one);
    end

    // distinct tags back to back in every partition, completions held off
    cpl_hold_until = amu_bench_pkg::edge_number + 2000;
    cpl_return_max = 8;
    rsp_percent = 60;
    for (int member = 0; member < 3; member++) begin
      foreach (taken[i]) release_one(taken[i][member], i % 4, amu_bench_pkg::edge_number + 2);
    end
    wait_core(2000);
    if (cpl_count > 2) fail($sformatf("%0d completions passed 2 credits", cpl_count));
    wait_batch(batch);

    // the same lines again: every hazard entry and tag must have come back
    hold_responses = 0;
    rsp_percent = 80;
    send_batch(96, GROUP_4, batch, addresses);
    wait_batch(batch);
  endtask

  // CORE RESET
  function automatic void forge_old_generation(amu_model_pkg::atomic_c atomic);
    pending_c pending;
    pending = new();
    pending.serial = pending_serial++;
    pending.atomic = atomic;
    pending.stale = 1;
    pending.value = random_value();
    pending.flit = {32'($urandom), pending.value};
    pending.flit[RSP_TAG_LSB +: 10] = atomic.tag;
    pending.flit[RSP_GEN_BIT] = ~model.generation;
    release_one(pending, pick(0, 3), amu_bench_pkg::edge_number + 1);
  endfunction

  task automatic run_core_reset();
    amu_model_pkg::atomic_c old_atomics[$];
    amu_model_pkg::atomic_c batch[$];
    pending_c taken[$];
    logic [47:0] addresses[$];
    logic [15:0] context_id;
    set_up_tables();
    delay_min = 2;
    delay_max = 40;
    random_traffic(500);

    // mid traffic: long member delays, the last atomics' responses held
    delay_min = 100;
    delay_max = 600;
    random_traffic(200);
    hold_responses = 1;
    random_traffic(150);
    foreach (model.by_context[key]) begin
      if (model.by_context[key].allocated) addresses.push_back(model.by_context[key].address);
    end
    core_reset(80.0 + pick(0, 200), 0, 8);

    // old responses within MEMBER_TIMEOUT of the release, all dropped as stale
    hold_responses = 0;
    foreach (held[i]) release_one(held[i], pick(0, 3), amu_bench_pkg::edge_number + pick(1, 850));
    held.delete();
    delay_min = 2;
    delay_max = 20;
    send_random(context_id);
    wait_started();
    check_counters();

    // new atomics on the tags of the discarded ones; a response of the other
    // generation to each open tag is dropped, whatever the integration's timing
    hold_responses = 1;
    send_batch(addresses.size() < 24 ? addresses.size() : 24, GROUP_9, batch, addresses);
    foreach (batch[i]) forge_old_generation(batch[i]);
    hold_responses = 0;
    release_all_held();
    wait_batch(batch);
    drain();
    check_counters();

    // two core resets before a slow member answers
    hold_responses = 1;
    send_batch(1, GROUP_16, batch);
    take_held(batch[0], taken);
    for (int i = 0; i < 10; i++) release_one(taken[i], pick(0, 3), amu_bench_pkg::edge_number + 2);
    wait_core(30);
    hold_responses = 0;
    core_reset(80.0, 0, 8);
    wait_core(150);
    core_reset(80.0, 0, 8);
    wait_core(300);
    for (int i = 10; i < 16; i++) release_one(taken[i], pick(0, 3), amu_bench_pkg::edge_number + pick(2, 100));
    wait_started();
    drain();
    check_counters();

    // formats and groups kept across a core reset, first atomic at the first credit
    use_groups('{GROUP_16, GROUP_9, GROUP_3});
    loaded_formats = '{2, 3};
    random_traffic(400);
    core_reset(80.0, 0, 8);
    send_random(context_id);
    send_random(context_id);
    wait_started();
    check_formats();
    random_traffic(600);
  endtask

  // RING
  task automatic ring_read_back_group(int group);
    int status;
    logic [63:0] data;
    for (int word = 0; word < 4; word++) begin
      ring_do(RING_GROUP_READ, {group[7:0], word[1:0]}, 64'($urandom), status, data);
      if (status != RING_OK) fail($sformatf("group word read %0d.%0d answered with status %0d", group, word, status));
      else if (data != model.group_word(group, word)) begin
        fail($sformatf("group word %0d.%0d reads %h, expected %h", group, word, data, model.group_word(group, word)));
      end
    end
  endtask

  task automatic ring_check_bad(logic [9:0] address);
    int status;
    logic [63:0] data;
    ring_do(RING_REGISTER_READ, address, 0, status, data);
    if (status != RING_BAD_ADDRESS) fail($sformatf("register %h answered with status %0d, not bad address", address, status));
  endtask

  // One command, a reset of the kind given offset ring cycles after it, and the read-back
  task automatic ring_reset_case(int offset, bit core);
    ring_command_c command;
    int status;
    logic [63:0] data;
    logic [63:0] old_word;
    int group;
    int word;
    group = core ? 200 : 201;
    word = offset % 4;
    old_word = model.group_word(group, word);
    command = new();
    if (offset % 3 == 2) begin
      command.command = RING_REGISTER_READ;
      command.address = REG_STATUS;
    end else begin
      command.command = RING_GROUP_WRITE;
      command.address = {group[7:0], word[1:0]};
    end
    command.data = {$urandom, $urandom};
    ring_send(command);
    while (command.sent_time == 0 && !command.done) @(posedge clk_ring);
    #(20.0 * offset + pick(0, 19));
    if (core) core_reset(80.0, 0, 0);
    else ring_reset(80.0);
    ring_wait(command);
    if (verbose) begin
      $display("%t reset case offset %0d core %0d: command %0d sent %t status %0d in place %0d, old %h new %h",
               $realtime, offset, core, command.command, command.sent_time, command.status, command.in_place,
               old_word, command.data);
    end
    if (core && command.status < 0) fail("ring command lost in a core reset");
    if (command.command == RING_GROUP_WRITE && command.status == RING_OK) model.write_group_word(group, word, command.data);
    if (core) wait_started();
    else wait_core(200);
    ring_do(RING_GROUP_READ, {group[7:0], word[1:0]}, 0, status, data);
    if (status != RING_OK) begin
      fail($sformatf("read-back after reset answered with status %0d", status));
    end else if (command.command == RING_GROUP_WRITE && (command.status < 0 || (command.status == RING_IN_RESET && !command.in_place))
                 && (data == command.data || data == old_word)) begin
      model.write_group_word(group, word, data);
    end else if (data != model.group_word(group, word)) begin
      fail($sformatf("reset %0d ring cycles into a command: word %0d.%0d reads %h, expected %h (command status %0d)",
                     offset, group, word, data, model.group_word(group, word), command.status));
    end
  endtask

  task automatic run_ring();
    int groups [6] = '{0, 17, 128, 200, 201, 255};
    ring_command_c first;
    ring_command_c second;
    set_up_tables(1);

    // group table words and lane formats, loaded and read back
    foreach (groups[i]) begin
      set_group(groups[i], pick(1, 16), 1);
      ring_load_group(groups[i]);
    end
    foreach (groups[i]) ring_read_back_group(groups[i]);
    load_format(7, $urandom);
    check_formats();
    ring_check_bad(10'h008);
    ring_check_bad(10'h0ff);
    ring_check_bad(10'h107);
    ring_check_bad(10'h3ff);

    // a second command while the unit holds one is answered busy
    first = new();
    first.command = RING_REGISTER_READ;
    first.address = REG_STATUS;
    second = new();
    second.command = RING_GROUP_READ;
    second.address = {8'd17, 2'd1};
    ring_send(first);
    ring_send(second, 1);
    ring_wait(first);
    ring_wait(second);
    if (first.status != RING_OK || first.read_data != 64'd3) fail("status register read under the busy test failed");
    if (second.status != RING_BUSY || !second.in_place) fail($sformatf("second command answered with status %0d", second.status));

    // group words written by the ring while atomics read the table
    fork
      random_traffic(1500);
      begin
        for (int i = 0; i < 6; i++) begin
          set_group(128, pick(0, 16), 1);
          ring_load_group(128);
          ring_read_back_group(128);
        end
      end
    join

    // each reset alone, at its minimum length, in each ring cycle of a command's
    // transfer (about seven), the ring reset among atomics that it must not touch
    fork
      random_traffic(1500);
      for (int offset = 0; offset < 10; offset++) ring_reset_case(offset, 0);
    join
    for (int offset = 0; offset < 10; offset++) ring_reset_case(offset, 1);
    foreach (groups[i]) ring_read_back_group(groups[i]);
    check_formats();
  endtask

  // ECC FUNCTIONS
  function automatic string data_table_macro(int partition, int position);
    if (position < 256) return $sformatf("u_collect%0d.u_data%0d", partition, position / 64);
    return $sformatf("u_collect%0d.u_check", partition);
  endfunction

  // Position 0 to 255 is a value bit, 256 to 287 a check bit (byte d for word d)
  function automatic logic [63:0] position_mask(int position);
    if (position < 256) return 64'd1 << (position % 64);
    return 64'd1 << (position - 256);
  endfunction

  function automatic int position_word(int position);
    if (position < 256) return position / 64;
    return (position - 256) / 8;
  endfunction

  function automatic void inject_at(int partition, int row, int position);
    if (!amu_bench_pkg::inject(data_table_macro(partition, position), row, position_mask(position))) begin
      fail("data table macro model missing");
    end
  endfunction

  // Two different positions of one word: two value bits, a value and a check bit, or two check bits
  function automatic void inject_double(int partition, int row);
    int word;
    int first;
    int second;
    word = pick(0, 3);
    first = pick(0, 71);
    second = (first + pick(1, 71)) % 72;
    inject_at(partition, row, first < 64 ? 64 * word + first : 256 + 8 * word + first - 64);
    inject_at(partition, row, second < 64 ? 64 * word + second : 256 + 8 * word + second - 64);
  endfunction

  // A response of the current generation to a tag that its atomic has closed
  function automatic void forge_stray(amu_model_pkg::atomic_c atomic, int link, longint due);
    pending_c pending;
    pending = new();
    pending.serial = pending_serial++;
    pending.atomic = atomic;
    pending.stale = 1;
    pending.value = random_value();
    pending.flit = {32'($urandom), pending.value};
    pending.flit[RSP_TAG_LSB +: 10] = atomic.tag;
    pending.flit[RSP_GEN_BIT] = model.generation;
    release_one(pending, link, due);
  endfunction

  // SINGLE-BIT SWEEP
  // Every value and check bit of every word in each partition, one error a read. Four
  // atomics of 16 members in four partitions take their responses 16 cycles apart, and
  // the row is hit between the write of one arrival and the read of the next.
  task automatic ecc_sweep();
    int order [4][$];
    amu_model_pkg::atomic_c batch[$];
    pending_c taken [4][$];
    for (int partition = 0; partition < 4; partition++) begin
      for (int position = 0; position < 288; position++) order[partition].push_back(position);
      order[partition].shuffle();
    end
    while (order[0].size() + order[1].size() + order[2].size() + order[3].size() != 0) begin
      send_batch(4, GROUP_16, batch);
      if (batch.size() != 4) return;
      foreach (batch[i]) begin
        take_held(batch[i], taken[i]);
        release_one(taken[i][0], i, amu_bench_pkg::edge_number + 1);
      end
      for (int arrival = 1; arrival < MEMBERS; arrival++) begin
        wait_core(16);
        foreach (batch[i]) begin
          int partition;
          partition = batch[i].tag / 256;
          if (order[partition].size() != 0) begin
            inject_at(partition, batch[i].tag % 256, order[partition].pop_front());
            model.ecc_corrected++;
          end
          release_one(taken[i][arrival], i, amu_bench_pkg::edge_number + 1);
        end
      end
      wait_batch(batch);
    end
  endtask

  // POISON ON EVERY TAG
  // Four rounds over the two halves of the sets, every way of every set: a first arrival,
  // an error in the row, a second arrival that reads it, then the tags of the next round
  // are opened before the last arrival reads the poison from the context. Each tag is
  // poisoned in exactly one of its two rounds, so a lost and a misplaced poison both show.
  task automatic poison_round(int half, output amu_model_pkg::atomic_c atomics[$]);
    logic [47:0] addresses[$];
    for (int way = 0; way < WAYS_USED; way++) begin
      for (int set = 128 * half; set < 128 * half + 128; set++) addresses.push_back(address_in_set(set));
    end
    send_batch(addresses.size(), GROUP_3, atomics, addresses);
    hold_for_waves(atomics);
  endtask

  task automatic poison_hit(amu_model_pkg::atomic_c atomics[$], bit poisoned [1024], bit flip);
    foreach (atomics[i]) begin
      int partition;
      int row;
      partition = atomics[i].tag / 256;
      row = atomics[i].tag % 256;
      if (poisoned[atomics[i].tag] ^ flip) begin
        inject_double(partition, row);
        model.ecc_uncorrected++;
        atomics[i].poison_expected = 1;
      end else if (pick(0, 1) == 0) begin
        inject_at(partition, row, pick(0, 287));
        model.ecc_corrected++;
      end
    end
    wait_core(2);
  endtask

  task automatic poison_every_tag();
    bit poisoned [1024];
    amu_model_pkg::atomic_c rounds [4][$];
    amu_model_pkg::atomic_c openers[$];
    logic [47:0] addresses[$];
    foreach (poisoned[tag]) poisoned[tag] = pick(0, 1);
    for (int round = 0; round < 4; round++) begin
      poison_round(round % 2, rounds[round]);
      if (round > 0) begin
        release_wave(rounds[round - 1], 2);
        wait_batch(rounds[round - 1]);
      end
      release_wave(rounds[round], 0);
      poison_hit(rounds[round], poisoned, round / 2);
      release_wave(rounds[round], 1);
    end

    // the last round's poison held across opens of other tags in every partition
    for (int i = 0; i < 16; i++) addresses.push_back(address_in_set(8 * i));
    send_batch(16, GROUP_1, openers, addresses);
    release_wave(rounds[3], 2);
    wait_batch(rounds[3]);

    // responses to closed tags after those opens are dropped as stale
    foreach (rounds[2][i]) begin
      if (rounds[2][i].set % 8 != 0 && pick(0, 15) == 0) forge_stray(rounds[2][i], pick(0, 3), amu_bench_pkg::edge_number + 2 + i % 8);
    end
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(20);
    foreach (openers[i]) begin
      pending_c taken[$];
      take_held(openers[i], taken);
      release_one(taken[0], i % 4, amu_bench_pkg::edge_number + 2);
    end
    wait_batch(openers);

    // and so is a response to every tag once all are closed again
    for (int round = 2; round < 4; round++) begin
      longint base;
      base = amu_bench_pkg::edge_number + 2;
      foreach (rounds[round][i]) forge_stray(rounds[round][i], i % 4, base + i / 4);
    end
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(40);
  endtask

  // ECC
  task automatic run_ecc();
    amu_model_pkg::atomic_c batch[$];
    amu_model_pkg::atomic_c follow[$];
    pending_c taken[$];
    logic [47:0] address;
    int partition;
    int row;
    int word;
    int first_bit;
    int second_bit;
    bit ok;
    set_up_tables();
    hold_responses = 1;
    for (int round = 0; round < 32; round++) begin
      int kind;
      int gap;
      int gaps [8] = '{1, 2, 3, 4, 5, 6, 7, 40};
      kind = round % 4;
      gap = gaps[round / 4];
      address = random_address();
      send_batch(1, GROUP_9, batch, '{address});
      if (batch.size() != 1) return;
      take_held(batch[0], taken);
      partition = batch[0].tag / 256;
      row = batch[0].tag % 256;
      release_one(taken[0], pick(0, 3), amu_bench_pkg::edge_number + 2);
      wait_core(40);

      // error in the row that the middle arrival reads
      word = pick(0, 3);
      first_bit = pick(0, 63);
      second_bit = (first_bit + pick(1, 63)) % 64;
      case (kind)
        0: ok = amu_bench_pkg::inject($sformatf("u_collect%0d.u_data%0d", partition, word), row, 64'd1 << first_bit);
        1: ok = amu_bench_pkg::inject($sformatf("u_collect%0d.u_check", partition), row, 64'd1 << (8 * word + first_bit % 8));
        2: ok = amu_bench_pkg::inject($sformatf("u_collect%0d.u_data%0d", partition, word), row,
                                     (64'd1 << first_bit) | (64'd1 << second_bit));
        default: begin
          ok = amu_bench_pkg::inject($sformatf("u_collect%0d.u_data%0d", partition, word), row, 64'd1 << first_bit);
          ok = ok && amu_bench_pkg::inject($sformatf("u_collect%0d.u_check", partition), row, 64'd1 << (8 * word + first_bit % 8));
        end
      endcase
      if (!ok) fail("data macro model missing");
      if (kind < 2) model.ecc_corrected++;
      else begin
        model.ecc_uncorrected++;
        batch[0].poison_expected = 1;
      end
      // the middle arrival reads the row, the later ones take its value forwarded at the gap
      for (int i = 1; i < taken.size(); i++) release_one(taken[i], 0, amu_bench_pkg::edge_number + 2 + gap * (i - 1));
      wait_completed(batch[0]);

      // later atomics to the same set come back to this tag with poison cleared
      if (kind >= 2) begin
        for (int again = 0; again < 4; again++) begin
          send_batch(1, GROUP_4, follow, '{address_in_set(batch[0].set)});
          if (follow.size() != 1) return;
          take_held(follow[0], taken);
          foreach (taken[i]) release_one(taken[i], 0, amu_bench_pkg::edge_number + 2 + i);
          wait_completed(follow[0]);
        end
      end
    end
    ecc_sweep();
    poison_every_tag();
    hold_responses = 0;
  endtask

  // HAZARD TIMING
  // Waits until every given atomic has completed, releasing held responses as they come
  task automatic release_until_done(amu_model_pkg::atomic_c atomics[$]);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done) begin
      release_all_held();
      @(posedge clk_core);
      done = 1;
      foreach (atomics[i]) done = done && atomics[i].completed;
      waited++;
      if (waited > 3000) begin
        fail("hazard case never drained");
        return;
      end
    end
  endtask

  // A same-line successor is decided after the edge that puts the completion of the
  // atomic ahead of it on cpl_flit, and no later than two edges after that edge
  function automatic void check_after(amu_model_pkg::atomic_c atomic, amu_model_pkg::atomic_c earlier, string name);
    longint bound;
    bound = atomic.header_edge + 4;
    if (earlier.completion_edge + 2 > bound) bound = earlier.completion_edge + 2;
    if (atomic.decision_edge <= earlier.completion_edge) begin
      fail($sformatf("%s: context %h decided at edge %0d, before its line was freed at %0d",
                     name, atomic.context_id, atomic.decision_edge, earlier.completion_edge));
    end else if (atomic.decision_edge > bound) begin
      fail($sformatf("%s: context %h decided at edge %0d, header at %0d, freeing completion at %0d",
                     name, atomic.context_id, atomic.decision_edge, atomic.header_edge, earlier.completion_edge));
    end
  endfunction

  // Single-member completion latency, from the response capture to the completion launch
  task automatic completion_latency(output int latency);
    amu_model_pkg::atomic_c batch[$];
    pending_c taken[$];
    send_batch(1, GROUP_1, batch, '{random_address()});
    take_held(batch[0], taken);
    release_one(taken[0], 0, amu_bench_pkg::edge_number + 2);
    wait_completed(batch[0]);
    latency = batch[0].completion_edge - batch[0].responses[0].edge_number;
    wait_core(20);
  endtask

  // One case of the sweep. Blockers hold a line (kind 0), fill a set (kind 1), or hold
  // one way of a set whose other way the next atomic takes (kind 2). Atomic B then comes
  // with C to B's line and D to another set right behind it, and the freeing completion
  // is put offset edges after B's header. A probe P to B's line follows later. Every
  // allocation is checked by the reference model for one entry a line and arrival order.
  // Returns the offset reached, and for kind 2 the completion's edge relative to the
  // edge that writes B's way.
  task automatic hazard_timing_case(int kind, int offset, int latency, output int reached, output int to_write);
    amu_model_pkg::atomic_c blockers[$];
    amu_model_pkg::atomic_c list[$];
    amu_model_pkg::atomic_c b;
    amu_model_pkg::atomic_c c;
    amu_model_pkg::atomic_c d;
    amu_model_pkg::atomic_c probe;
    pending_c taken[$];
    logic [47:0] lines[$];
    logic [47:0] target;
    logic [7:0] set;
    logic [15:0] b_context;
    logic [15:0] c_context;
    logic [15:0] d_context;
    logic [15:0] probe_context;
    longint start;
    reached = -100;
    to_write = -100;
    set = $urandom;
    lines.push_back(address_in_set(set));
    if (kind == 1) begin
      for (int i = 1; i < WAYS_USED; i++) lines.push_back(address_in_set(set));
    end
    target = kind == 0 ? lines[0] : address_in_set(set);
    send_batch(lines.size(), GROUP_1, blockers, lines);
    if (blockers.size() != lines.size()) return;
    take_held(blockers[0], taken);

    // B's header is captured at edge start; the freeing completion leaves at start + offset
    start = amu_bench_pkg::edge_number + 30;
    release_one(taken[0], 0, start + offset - latency - 1);
    while (amu_bench_pkg::edge_number < start - 1) @(posedge clk_core);
    keep_accepted = 1;
    accepted.delete();
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, target | 48'(32 * pick(0, 1)), b_context);
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, target | 48'(32 * pick(0, 1)), c_context);
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, address_in_set(set + 8'd1), d_context);
    wait_core(12);
    keep_accepted = 0;
    if (accepted.size() != 3) begin
      fail("hazard case headers not accepted");
      return;
    end
    b = accepted[0];
    c = accepted[1];
    d = accepted[2];
    wait_completed(blockers[0]);
    wait_allocated(b.context_id, b);
    if (b == null) return;
    if (b.header_edge != start) fail($sformatf("hazard case header at edge %0d, planned %0d", b.header_edge, start));
    if (c.header_edge != b.header_edge + 2) fail("hazard case headers not back to back");
    reached = blockers[0].completion_edge - b.header_edge;
    if (kind == 2) to_write = blockers[0].completion_edge - (b.decision_edge + 1);
    else check_after(b, blockers[0], $sformatf("kind %0d offset %0d", kind, offset));

    // B's line stays in flight: C, D behind it and the probe are held
    wait_core(10);
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, target | 48'(32 * pick(0, 1)), probe_context);
    wait_core(30);
    if (c.allocated) fail($sformatf("kind %0d offset %0d: second atomic to a line allocated while the first is in flight", kind, offset));
    if (d.allocated) fail($sformatf("kind %0d offset %0d: atomic allocated ahead of a held one", kind, offset));
    if (model.by_context[probe_context].allocated) fail($sformatf("kind %0d offset %0d: probe allocated while its line is in flight", kind, offset));
    probe = model.by_context[probe_context];
    list = blockers;
    list.push_back(b);
    list.push_back(c);
    list.push_back(d);
    list.push_back(probe);
    release_until_done(list);
    check_after(c, b, "second atomic to a line");
    check_after(probe, c, "probe");
  endtask

  task automatic hazard_sweep();
    int latency;
    int reached;
    int to_write;
    bit offsets_seen [2][int];
    bit writes_seen[int];
    completion_latency(latency);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= 8; offset++) begin
        hazard_timing_case(kind, offset, latency, reached, to_write);
        if (kind < 2) offsets_seen[kind][reached] = 1;
        else writes_seen[to_write] = 1;
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= 6; offset++) begin
        if (!offsets_seen[kind].exists(offset)) fail($sformatf("hazard sweep kind %0d missed offset %0d", kind, offset));
      end
    end
    for (int offset = -2; offset <= 2; offset++) begin
      if (!writes_seen.exists(offset)) fail($sformatf("hazard sweep missed a free %0d edges from the way write", offset));
    end
  endtask

  // Two and three atomics to one line with headers back to back: each is held until the
  // one before completes
  task automatic same_line_back_to_back();
    logic [47:0] address;
    logic [15:0] context_id;
    amu_model_pkg::atomic_c chain[$];
    for (int round = 0; round < 8; round++) begin
      int count;
      count = 2 + round % 2;
      address = random_address() & ~48'h3f;
      keep_accepted = 1;
      accepted.delete();
      for (int i = 0; i < count; i++) send_atomic(pick(0, 2), pick(0, 4), round < 4 ? GROUP_1 : GROUP_4, address | 48'(32 * pick(0, 1)), context_id);
      wait_core(4 * count + 8);
      keep_accepted = 0;
      chain = accepted;
      if (chain.size() != count) begin
        fail("same-line headers not accepted");
        return;
      end
      for (int i = 1; i < count; i++) begin
        if (chain[i].header_edge != chain[i - 1].header_edge + 2) fail("same-line headers not back to back");
      end
      release_until_done(chain);
      for (int i = 1; i < count; i++) check_after(chain[i], chain[i - 1], "same line back to back");
    end
  endtask

  // HAZARD
  task automatic run_hazard();
    amu_model_pkg::atomic_c first[$];
    amu_model_pkg::atomic_c second[$];
    amu_model_pkg::atomic_c later;
    pending_c taken[$];
    logic [47:0] address;
    logic [47:0] other;
    logic [15:0] context_id;
    logic [15:0] later_context;
    longint responses;
    longint cycles;
    set_up_tables();
    hold_responses = 1;

    // the two halves of one line: serialized, and a later atomic waits behind them
    for (int round = 0; round < 4; round++) begin
      address = random_address() & ~48'h3f;
      send_batch(1, GROUP_3, first, '{address});
      send_atomic(0, 0, GROUP_3, address | 48'h20, context_id);
      send_atomic(1, 0, GROUP_1, random_address(), later_context);
      wait_core(100);
      if (model.by_context[context_id].allocated) fail("second half of a line allocated while the first is in flight");
      if (model.by_context[later_context].allocated) fail("atomic allocated ahead of a held one");
      take_held(first[0], taken);
      foreach (taken[i]) release_one(taken[i], 0, amu_bench_pkg::edge_number + 2 + i);
      wait_allocated(context_id, later);
      if (later != null && later.decision_edge - first[0].completion_edge > 8) begin
        fail($sformatf("held atomic decided %0d cycles after the completion that freed it",
                       later.decision_edge - first[0].completion_edge));
      end
      wait_allocated(later_context, later);
      hold_responses = 0;
      release_all_held();
      drain();
      hold_responses = 1;
    end

    // lines that differ only in the stored bits: not serialized
    for (int round = 0; round < 4; round++) begin
      address = random_address() & ~48'h3f;
      other = address ^ (48'h0101 << 6);
      send_batch(1, GROUP_3, first, '{address});
      send_batch(1, GROUP_3, second, '{other});
      if (first.size() == 1 && second.size() == 1 && first[0].set != second[0].set) fail("bench built lines in different sets");
      take_held(first[0], taken);
      foreach (taken[i]) release_one(taken[i], 1, amu_bench_pkg::edge_number + 2 + i);
      take_held(second[0], taken);
      foreach (taken[i]) release_one(taken[i], 2, amu_bench_pkg::edge_number + 2 + i);
      wait_batch(first);
      wait_batch(second);
    end

    // a full set holds the fifth atomic and everything behind it
    for (int round = 0; round < 3; round++) begin
      logic [7:0] set;
      logic [47:0] lines[$];
      set = $urandom;
      for (int i = 0; i < WAYS_USED; i++) lines.push_back(address_in_set(set));
      send_batch(WAYS_USED, GROUP_4, first, lines);
      send_atomic(2, 0, GROUP_1, address_in_set(set), context_id);
      send_atomic(2, 0, GROUP_1, random_address(), later_context);
      wait_core(150);
      if (model.by_context[context_id].allocated) fail("atomic allocated into a full set");
      if (model.by_context[later_context].allocated) fail("atomic allocated ahead of one held by a full set");
      for (int i = 0; i < WAYS_USED; i++) begin
        take_held(first[i], taken);
        foreach (taken[j]) release_one(taken[j], i, amu_bench_pkg::edge_number + 2 + 60 * i + j);
      end
      wait_allocated(later_context, later);
      hold_responses = 0;
      release_all_held();
      drain();
      hold_responses = 1;
    end

    // every set: an atomic, then two more to its line, each held until the one before
    // completes. The held atomic is decided at the later of four edges after its header
    // and two after the edge that puts the blocking completion on cpl_flit.
    hold_responses = 0;
    delay_min = 2;
    delay_max = 6;
    accepted.delete();
    keep_accepted = 1;
    for (int set = 0; set < 256; set++) begin
      address = address_in_set(set);
      for (int i = 0; i < 3; i++) send_atomic(pick(0, 2), pick(0, 4), GROUP_1, address | 48'(32 * pick(0, 1)), context_id);
    end
    drain();
    keep_accepted = 0;
    for (int i = 0; i < accepted.size(); i++) begin
      longint bound;
      if (i % 3 == 0) continue;
      bound = accepted[i].header_edge + 4;
      if (accepted[i - 1].completion_edge + 2 > bound) bound = accepted[i - 1].completion_edge + 2;
      if (accepted[i].decision_edge > bound) begin
        fail($sformatf("context %h decided at edge %0d, header at %0d, blocking completion at %0d",
                       accepted[i].context_id, accepted[i].decision_edge, accepted[i].header_edge,
                       accepted[i - 1].completion_edge));
      end
    end
    hold_responses = 1;
    same_line_back_to_back();
    hazard_sweep();

    // bursts on random addresses reach four partitions
    responses = 0;
    cycles = 0;
    repeat (6) burst_once(0, responses, cycles);
    hold_responses = 0;
    random_traffic(1500);
  endtask

  // MALFORMED
  task automatic send_header(logic [3:0] opcode, logic [11:0] group, logic [47:0] address);
    logic [15:0] context_id;
    send_atomic(opcode, pick(0, 4), group, address, context_id);
  endtask

  task automatic run_malformed();
    amu_model_pkg::atomic_c blocker[$];
    amu_model_pkg::atomic_c empty;
    pending_c taken[$];
    logic [47:0] address;
    logic [15:0] context_id;
    logic [15:0] empty_context;
    set_up_tables();
    set_group(250, 0);
    preload_group(250);
    use_groups('{GROUP_16, GROUP_9, GROUP_3, GROUP_1, 250});

    // each fault alone and together, among valid traffic
    for (int opcode = 3; opcode < 16; opcode++) send_header(opcode, GROUP_3, random_address());
    send_header(0, 256, random_address());
    send_header(1, 12'hfff, random_address());
    send_header(2, 300, random_address());
    send_header(0, GROUP_3, random_address() | 48'h1);
    send_header(1, GROUP_3, random_address() | 48'h10);
    send_header(2, GROUP_3, random_address() | 48'h1f);
    send_header(5, 256, random_address());
    send_header(0, 256, random_address() | 48'h4);
    send_header(15, 4095, random_address() | 48'h1f);
    send_header(3, GROUP_3, random_address() | 48'h8);
    send_header(0, 250, random_address());
    random_traffic(400);
    for (int i = 0; i < 40; i++) begin
      case (pick(0, 3))
        0: send_header(pick(3, 15), GROUP_16, random_address());
        1: send_header(pick(0, 2), pick(256, 4095), random_address());
        2: send_header(pick(0, 2), GROUP_9, random_address() | 48'(pick(1, 31)));
        default: send_header(pick(0, 2), 250, random_address());
      endcase
      random_traffic(pick(0, 20));
    end
    drain();

    // a malformed atomic never waits on the hazard table; an empty group does
    hold_responses = 1;
    address = random_address() & ~48'h3f;
    send_batch(1, GROUP_3, blocker, '{address});
    send_atomic(7, 0, GROUP_3, address, context_id);
    send_atomic(0, 0, 1000, address, context_id);
    send_atomic(1, 0, GROUP_3, address | 48'h21, context_id);
    send_atomic(2, 0, 250, address | 48'h20, empty_context);
    wait_core(200);
    if (model.outstanding() != 2) fail("malformed atomics waited behind an atomic to their line");
    if (model.by_context[empty_context].allocated) fail("empty-group atomic passed an atomic to its line");
    take_held(blocker[0], taken);
    foreach (taken[i]) release_one(taken[i], 0, amu_bench_pkg::edge_number + 2 + i);
    hold_responses = 0;
    wait_allocated(empty_context, empty);
    release_all_held();
    drain();
    empty_group_then_line();
    drain();
    context_bits();
  endtask

  // CONTEXT BITS
  // Each completion source carries every bit of the 16-bit context as a one and as a zero:
  // each of the four partitions, the ingress error and the empty group. Round r holds bit
  // r % 16 at one (walking one) in its first sixteen rounds and at zero (walking zero) in the
  // rest. Four single-member atomics open one tag index in all four partitions at once, as
  // in the context entry case, with contexts that differ only in two bits away from the
  // round's bit; a malformed and an empty-group atomic follow with the round's pattern. A
  // completion is matched to its atomic by the whole context, so a lost or moved bit shows
  // as a completion for a context with none outstanding.
  function automatic logic [15:0] context_pattern(int round, int variant);
    logic [15:0] pattern;
    int bit_index;
    bit_index = round % 16;
    pattern = 16'h0001 << bit_index;
    if (round >= 16) pattern = ~pattern;
    return pattern ^ (16'(variant) << (bit_index < 8 ? 8 : 0));
  endfunction

  task automatic context_bits();
    amu_model_pkg::atomic_c batch[$];
    amu_model_pkg::atomic_c atomic;
    logic [47:0] addresses[$];
    logic [47:0] lines[$];
    logic [7:0] sets [2];
    logic [15:0] contexts[$];
    bit seen [6][16][2];
    int index;
    int order;
    for (int round = 0; round < 32; round++) begin
      // the partitions
      index = pick(0, TAGS_PER_BANK - 1);
      order = pick(0, 1);
      addresses.delete();
      if (WAYS_USED == 2) begin
        sets[0] = {index[6:1], order[0], index[0]};
        sets[1] = sets[0] ^ 8'd2;
        for (int i = 0; i < 2; i++) begin
          lines_in_set(sets[i], 2, lines);
          addresses = {addresses, lines};
        end
      end else begin
        lines_in_set(index[7:0], 4, addresses);
      end
      hold_responses = 1;
      contexts.delete();
      batch.delete();
      for (int i = 0; i < 4; i++) begin
        contexts.push_back(context_pattern(round, i));
        send_context(pick(0, 2), pick(0, 4), GROUP_1, addresses[i], contexts[i]);
      end
      foreach (contexts[i]) begin
        wait_allocated(contexts[i], atomic);
        if (atomic == null) break;
        batch.push_back(atomic);
      end
      foreach (batch[i]) wait_expanded(batch[i]);
      hold_responses = 0;
      foreach (batch[i]) release_held(batch[i], pick(0, 3));
      wait_batch(batch);
      foreach (batch[i]) begin
        if (batch[i].completed) begin
          for (int b = 0; b < 16; b++) seen[batch[i].tag / 256][b][batch[i].context_id[b]] = 1;
        end
      end

      // the ingress error and the empty group
      contexts.delete();
      contexts.push_back(context_pattern(round, 1));
      contexts.push_back(context_pattern(round, 2));
      send_context(pick(3, 15), pick(0, 4), GROUP_3, random_address(), contexts[0]);
      send_context(pick(0, 2), pick(0, 4), 250, random_address(), contexts[1]);
      for (int source = 4; source < 6; source++) begin
        int waited;
        waited = 0;
        while (!model.by_context.exists(contexts[source - 4]) && waited < 400) begin
          @(posedge clk_core);
          waited++;
        end
        if (!model.by_context.exists(contexts[source - 4])) begin
          fail($sformatf("context bits: context %h never seen at the ingress", contexts[source - 4]));
          continue;
        end
        atomic = model.by_context[contexts[source - 4]];
        wait_completed(atomic);
        if (atomic.completed) begin
          for (int b = 0; b < 16; b++) seen[source][b][atomic.context_id[b]] = 1;
        end
      end
      drain();
    end
    for (int source = 0; source < 6; source++) begin
      for (int b = 0; b < 16; b++) begin
        for (int value = 0; value < 2; value++) begin
          if (!seen[source][b][value]) fail($sformatf("context bits: source %0d never completed with context bit %0d at %0d",
                                                      source, b, value));
        end
      end
    end
  endtask

  // An atomic right behind an empty-group atomic on its line (or a chain of two empty
  // groups) is held until the error completion frees the entry, and then goes ahead:
  // it is decided at the later of four edges after its header and two after the edge
  // that puts the error completion on cpl_flit
  task automatic empty_group_then_line();
    logic [47:0] address;
    logic [15:0] context_id;
    keep_accepted = 1;
    for (int round = 0; round < 8; round++) begin
      int chain;
      chain = round % 2 == 0 ? 1 : 2;
      address = random_address() & ~48'h3f;
      accepted.delete();
      for (int i = 0; i < chain; i++) send_atomic(pick(0, 2), pick(0, 4), 250, address | 48'(32 * pick(0, 1)), context_id);
      send_atomic(pick(0, 2), pick(0, 4), round % 4 < 2 ? GROUP_3 : GROUP_16, address | 48'(32 * pick(0, 1)), context_id);
      drain();
      if (accepted.size() != chain + 1) begin
        fail("empty-group chain not accepted");
        break;
      end
      for (int i = 1; i <= chain; i++) begin
        longint bound;
        if (accepted[i].header_edge != accepted[i - 1].header_edge + 2) fail("empty-group chain headers not back to back");
        bound = accepted[i].header_edge + 4;
        if (accepted[i - 1].completion_edge + 2 > bound) bound = accepted[i - 1].completion_edge + 2;
        if (accepted[i].decision_edge <= accepted[i - 1].completion_edge) begin
          fail($sformatf("context %h decided at edge %0d before the error completion of its line at %0d",
                         accepted[i].context_id, accepted[i].decision_edge, accepted[i - 1].completion_edge));
        end else if (accepted[i].decision_edge > bound) begin
          fail($sformatf("context %h decided at edge %0d, header at %0d, error completion of its line at %0d",
                         accepted[i].context_id, accepted[i].decision_edge, accepted[i].header_edge,
                         accepted[i - 1].completion_edge));
        end
      end
    end
    keep_accepted = 0;
  endtask

  // RESETS
  task automatic check_credits_kept();
    amu_model_pkg::atomic_c batch[$];
    amu_model_pkg::atomic_c singles[$];
    mreq_hold_until = 1 << 40;
    cpl_hold_until = 1 << 40;
    send_batch(1, GROUP_16, batch);
    mreq_hold_until = 0;
    send_batch(15, GROUP_1, singles);
    wait_batch(batch);
    wait_batch(singles);
    cpl_hold_until = 0;
  endtask

  // A command in the quiet window after a core reset is answered in place with status 1
  task automatic check_quiet_answer();
    int status;
    logic [63:0] data;
    ring_do(RING_REGISTER_READ, REG_STATUS, 0, status, data);
    if (status != RING_IN_RESET) fail($sformatf("status read in the quiet window answered with status %0d", status));
  endtask

  // Both resets together while the generation bit is 0 leave it at 0, so the responses
  // of the discarded atomics carry the generation of the atomics that reopen their tags.
  // They come back within MEMBER_TIMEOUT of the release, inside the quiet window, and
  // must all be dropped as stale; the first atomics on the reopened tags then complete
  // with their own values.
  task automatic both_resets_generation_zero();
    amu_model_pkg::atomic_c batch[$];
    logic [47:0] addresses[$];
    bit old_tag [1024];
    int same_generation;
    int reopened;
    logic [15:0] context_id;
    if (model.generation != 1'b0) begin
      core_reset(80.0, 1, 8);
      wait_started();
    end
    delay_min = 100;
    delay_max = 600;
    random_traffic(200);
    hold_responses = 1;
    random_traffic(150);
    if (mreq_last_generation != 1'b0) fail("member requests carry generation 1 before the generation-0 reset");
    foreach (model.by_context[key]) begin
      if (model.by_context[key].allocated) begin
        addresses.push_back(model.by_context[key].address);
        old_tag[model.by_context[key].tag] = 1;
      end
    end
    core_reset(80.0, 1, 8);
    if (model.generation != 1'b0) fail("both resets together did not leave the generation at 0");

    // every old response, held or still on its way, is of the current generation
    same_generation = 0;
    hold_responses = 0;
    foreach (held[i]) release_one(held[i], pick(0, 3), amu_bench_pkg::edge_number + pick(1, 850));
    held.delete();
    for (int link = 0; link < 4; link++) begin
      foreach (link_pending[link][i]) begin
        if (link_pending[link][i].flit[RSP_GEN_BIT] == model.generation) same_generation++;
        if (link_pending[link][i].due > amu_bench_pkg::edge_number + 850) link_pending[link][i].due = amu_bench_pkg::edge_number + 850;
      end
    end
    if (same_generation < 8) fail($sformatf("only %0d old responses of the current generation", same_generation));
    delay_min = 2;
    delay_max = 20;
    send_random(context_id);
    wait_started();
    check_counters();

    // the same lines again, most on the tags that the old responses named
    hold_responses = 1;
    send_batch(addresses.size() < 24 ? addresses.size() : 24, GROUP_9, batch, addresses);
    reopened = 0;
    foreach (batch[i]) reopened += old_tag[batch[i].tag];
    if (reopened == 0) fail("no tag of a discarded atomic reopened after both resets");
    hold_responses = 0;
    release_all_held();
    wait_batch(batch);
    drain();
    check_counters();
  endtask

  task automatic run_resets();
    ring_command_c command;
    logic [15:0] context_id;
    set_up_tables();
    both_resets_generation_zero();
    delay_min = 2;
    delay_max = 60;
    for (int round = 0; round < 9; round++) begin
      int kind;
      kind = round % 3;
      random_traffic(pick(50, 400));
      command = new();
      command.command = RING_REGISTER_READ;
      command.address = REG_COMPLETED;
      fork
        random_traffic(pick(200, 600));
        begin
          ring_send(command);
          #(pick(0, 300));
          if (kind == 1) begin
            ring_reset(80.0);
          end else begin
            core_reset(80.0, kind == 2, 8);
            check_quiet_answer();
          end
        end
      join
      ring_wait(command);
      if (kind == 1) begin
        wait_core(200);
      end else begin
        send_random(context_id);
        wait_started();
        check_link_credits();
        check_credits_kept();
      end
      check_counters();
      check_formats();
    end
    drain();
    both_resets_generation_zero();
  endtask

  // LANE FORMATS AT THE MEMBERS
  // Two members of one group take the same address on ports 3 and 9. Word A holds
  // 0xffffffff in every lane and word B holds 5. As signed 0xffffffff is -1, and as float32
  // it is -NaN, the smallest of both orders, but as unsigned it is the largest, so a min or
  // max keeps a different lane in an unsigned lane than in the others.
  localparam int GROUP_PAIR = 240;
  localparam int GROUP_NEAR = 241;
  localparam logic [31:0] LANE_ONES = 32'hffff_ffff;
  localparam logic [31:0] LANE_FIVE = 32'd5;

  // The lane kept from 0xffffffff and 5, written out apart from the reference model
  function automatic logic [31:0] ones_or_five(logic [1:0] code, logic [3:0] opcode, logic [31:0] kept, logic [31:0] arrived);
    logic [31:0] smaller;
    if (code == LANE_KEEP || opcode == OP_FIRST || kept == arrived) return kept;
    smaller = code == LANE_UNSIGNED ? LANE_FIVE : LANE_ONES;
    if (opcode == OP_MIN) return smaller;
    return smaller == LANE_FIVE ? LANE_ONES : LANE_FIVE;
  endfunction

  function automatic logic [255:0] ones_or_five_word(logic [15:0] codes, logic [3:0] opcode, logic [255:0] kept,
                                                     logic [255:0] arrived);
    logic [255:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[32*lane +: 32] = ones_or_five(codes[2*lane +: 2], opcode, kept[32*lane +: 32], arrived[32*lane +: 32]);
    end
    return word;
  endfunction

  // One atomic on the pair: both member words after the requests, then the result with
  // the response of word A or of word B arriving first
  task automatic ones_against_five(logic [3:0] opcode, logic [2:0] format, logic [31:0] operand_lane, bit five_first);
    member_key_t keys[$];
    logic [47:0] address;
    logic [15:0] context_id;
    logic [255:0] old_word [2];
    logic [255:0] operand;
    logic [255:0] expected;
    amu_model_pkg::atomic_c atomic;
    pending_c taken[$];
    int link;
    address = random_address();
    model.group_member_keys(GROUP_PAIR, address, keys);
    old_word[0] = {LANES{LANE_ONES}};
    old_word[1] = {LANES{LANE_FIVE}};
    operand = {LANES{operand_lane}};
    preset_member(keys[0], old_word[0]);
    preset_member(keys[1], old_word[1]);
    send_operand(opcode, format, GROUP_PAIR, address, operand, context_id);
    wait_allocated(context_id, atomic);
    if (atomic == null) return;
    wait_expanded(atomic);
    for (int i = 0; i < 2; i++) begin
      expected = ones_or_five_word(model.formats[format], opcode, old_word[i], operand);
      if (members.stored[keys[i]] != expected) begin
        fail($sformatf("opcode %0d format %0d operand %h: member word %s holds %h, expected %h",
                       opcode, format, operand_lane, i == 0 ? "A" : "B", members.stored[keys[i]], expected));
      end
    end
    take_held(atomic, taken);
    if (taken.size() != 2) begin
      fail($sformatf("pair group sent %0d member requests", taken.size()));
      return;
    end
    link = pick(0, 3);
    release_one(taken[five_first ? 1 : 0], link, amu_bench_pkg::edge_number + 2);
    release_one(taken[five_first ? 0 : 1], link, amu_bench_pkg::edge_number + 2 + pick(1, 8));
    wait_completed(atomic);
    expected = five_first ? ones_or_five_word(model.formats[format], opcode, old_word[1], old_word[0])
                          : ones_or_five_word(model.formats[format], opcode, old_word[0], old_word[1]);
    if (atomic.result != expected) begin
      fail($sformatf("opcode %0d format %0d, %s first: result %h, expected %h",
                     opcode, format, five_first ? "5" : "0xffffffff", atomic.result, expected));
    end
  endtask

  task automatic run_lanes();
    logic [3:0] opcodes [3] = '{OP_MIN, OP_MAX, OP_FIRST};
    logic [31:0] operands [2] = '{LANE_FIVE, LANE_ONES};
    logic [47:0] base;
    logic [15:0] context_id;
    longint requests;
    int words;
    set_up_tables();
    for (int index = 5; index < FORMATS; index++) load_format(index, $urandom);
    for (int entry = 0; entry < MEMBERS; entry++) model.group_table[GROUP_PAIR][entry] = {1'b0, 15'($urandom)};
    model.group_table[GROUP_PAIR][2] = {1'b1, 4'd3, 11'd0};
    model.group_table[GROUP_PAIR][13] = {1'b1, 4'd9, 11'd0};
    ring_load_group(GROUP_PAIR);

    // unsigned, signed, float32 and mixed formats, every opcode, both operands, both orders
    hold_responses = 1;
    foreach (opcodes[o]) begin
      for (int format = 0; format < 4; format++) begin
        foreach (operands[v]) begin
          ones_against_five(opcodes[o], format, operands[v], 0);
          ones_against_five(opcodes[o], format, operands[v], 1);
        end
      end
    end
    hold_responses = 0;

    // eight members on ports 0 to 3 with offsets 0 to 3, and atomics on four adjacent
    // lines, so atomics in flight together update the same member words under all eight formats
    for (int entry = 0; entry < MEMBERS; entry++) model.group_table[GROUP_NEAR][entry] = {1'b0, 15'($urandom)};
    for (int member = 0; member < 8; member++) model.group_table[GROUP_NEAR][2 * member] = {1'b1, 4'(pick(0, 3)), 11'(pick(0, 3))};
    preload_group(GROUP_NEAR);
    base = random_address() & ~48'hff;
    requests = mreq_count;
    words = members.stored.size();
    repeat (3000) begin
      @(posedge clk_core);
      if (ingress_queue.size() < 4 && model.outstanding() < 16) begin
        send_atomic(pick(0, 2), pick(0, 7), GROUP_NEAR, base + 48'(32 * pick(0, 7)), context_id);
      end
    end
    drain();
    requests = mreq_count - requests;
    words = members.stored.size() - words;
    if (verbose) $display("lanes: %0d member requests to %0d new member words", requests, words);
    if (requests < 4 * words) fail($sformatf("%0d member requests to %0d new member words, fewer than four a word", requests, words));
  endtask

  // ENTRY SWEEPS
  localparam int GROUP_8 = 133;

  // Different lines of one set
  function automatic void lines_in_set(logic [7:0] set, int count, output logic [47:0] lines[$]);
    logic [47:0] address;
    bit clash;
    lines.delete();
    while (lines.size() < count) begin
      address = address_in_set(set);
      clash = 0;
      foreach (lines[i]) clash = clash || line_of(lines[i]) == line_of(address);
      if (!clash) lines.push_back(address);
    end
  endfunction

  // One single-member atomic, its response held, waited for until its member request has left
  task automatic send_held(logic [47:0] address, output amu_model_pkg::atomic_c atomic);
    logic [15:0] context_id;
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, address, context_id);
    wait_allocated(context_id, atomic);
    if (atomic != null && atomic.allocated) wait_expanded(atomic);
  endtask

  function automatic void release_held(amu_model_pkg::atomic_c atomic, int link);
    pending_c taken[$];
    take_held(atomic, taken);
    foreach (taken[i]) release_one(taken[i], link, amu_bench_pkg::edge_number + 2 + i);
  endfunction

  // An atomic whose set has a free way and whose line is in flight nowhere is decided at
  // most 4 edges after its header
  task automatic send_prompt(logic [47:0] address, string name, output amu_model_pkg::atomic_c atomic);
    logic [15:0] context_id;
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, address, context_id);
    wait_allocated(context_id, atomic, 80);
    if (atomic == null || !atomic.allocated) begin
      fail($sformatf("%s: context %h to a free line of set %0d not decided", name, context_id, set_of(line_of(address))));
      atomic = null;
      return;
    end
    if (atomic.decision_edge - atomic.header_edge > 4) begin
      fail($sformatf("%s: context %h decided %0d edges after its header", name, context_id, atomic.decision_edge - atomic.header_edge));
    end
    wait_expanded(atomic);
  endtask

  // HAZARD ENTRIES
  // Each entry of one set is seen through its valid bit alone, in lookups that start well
  // after the way writes. Every allocated way is taken and one more line must wait. Then
  // each way in turn is the last allocation of the block and is freed with nothing
  // allocated after it, and the same line again must be decided without delay.
  task automatic hazard_entry_case(logic [7:0] set);
    logic [47:0] lines[$];
    amu_model_pkg::atomic_c blockers[$];
    amu_model_pkg::atomic_c probe;
    amu_model_pkg::atomic_c holders[$];
    amu_model_pkg::atomic_c atomic;
    logic [15:0] probe_context;
    string name;
    name = $sformatf("hazard entries, set %0d", set);
    lines_in_set(set, 2 * WAYS_USED, lines);
    for (int i = 0; i < WAYS_USED; i++) begin
      send_held(lines[i], atomic);
      if (atomic == null || !atomic.allocated) return;
      blockers.push_back(atomic);
    end

    // every way busy: one more line waits
    send_atomic(pick(0, 2), pick(0, 4), GROUP_1, lines[WAYS_USED], probe_context);
    wait_core(16);
    if (model.by_context[probe_context].allocated) fail($sformatf("%s: a line allocated while every way is busy", name));

    // the last blocker's way goes to the probe, which is then freed with nothing after it
    release_held(blockers[WAYS_USED - 1], pick(0, 3));
    wait_allocated(probe_context, probe);
    if (probe == null || !probe.allocated) return;
    wait_expanded(probe);
    release_held(probe, pick(0, 3));
    wait_completed(probe);
    wait_core(4);
    send_prompt(lines[WAYS_USED] | 48'(32 * pick(0, 1)), name, atomic);
    if (atomic == null) return;
    holders.push_back(atomic);

    // the other ways the same way, each freed by its blocker while the rest are held
    for (int i = 0; i < WAYS_USED - 1; i++) begin
      release_held(blockers[i], pick(0, 3));
      wait_completed(blockers[i]);
      send_prompt(lines[WAYS_USED + 1 + i], name, atomic);
      if (atomic == null) return;
      release_held(atomic, pick(0, 3));
      wait_completed(atomic);
      wait_core(4);
      send_prompt(lines[WAYS_USED + 1 + i] | 48'(32 * pick(0, 1)), name, atomic);
      if (atomic == null) return;
      holders.push_back(atomic);
    end
    foreach (holders[i]) release_held(holders[i], pick(0, 3));
    wait_batch(holders);
  endtask

  // CONTEXT ENTRIES
  // Each tag index open in all four partitions at once. With two ways, sets S and S ^ 2
  // share the index and reach the four partitions. The four opens come one after another
  // on the shared open bus, and each must change only its own partition's entry. The two
  // orders of the sets make every partition's entry open before a later open of its index.
  task automatic context_entry_case(int index, int order);
    amu_model_pkg::atomic_c batch[$];
    logic [47:0] addresses[$];
    logic [47:0] lines[$];
    logic [7:0] sets [2];
    bit seen [4];
    if (WAYS_USED == 2) begin
      sets[0] = {index[6:1], order[0], index[0]};
      sets[1] = sets[0] ^ 8'd2;
      for (int i = 0; i < 2; i++) begin
        lines_in_set(sets[i], 2, lines);
        addresses = {addresses, lines};
      end
    end else begin
      lines_in_set(index[7:0], 4, addresses);
    end
    send_batch(4, GROUP_1, batch, addresses);
    if (batch.size() != 4) return;
    foreach (batch[i]) begin
      if (batch[i].tag % 256 != index || seen[batch[i].tag / 256]) fail($sformatf("context entries: index %0d not open in four partitions", index));
      seen[batch[i].tag / 256] = 1;
      release_held(batch[i], pick(0, 3));
    end
    wait_batch(batch);
  endtask

  // WRITE BUFFER SLOTS
  // Tags of one partition, past their first arrival, take three rounds of responses back to
  // back on the partition's own link, in the same order each round. The first round reads
  // every tag and fills the write buffer as far as rsp_ready lets it; the later rounds meet
  // the values waiting there, at gaps of the tag count or more, so the newest value must
  // come from the buffer and not from the data table.
  task automatic buffer_slot_case(int count);
    amu_model_pkg::atomic_c batch[$];
    amu_model_pkg::atomic_c by_partition [4][$];
    longint due [4];
    send_batch(4 * count, GROUP_9, batch);
    if (batch.size() != 4 * count) return;
    foreach (batch[i]) by_partition[batch[i].tag / 256].push_back(batch[i]);
    hold_for_waves(batch);
    release_wave(batch, 0);
    for (int partition = 0; partition < 4; partition++) begin
      due[partition] = amu_bench_pkg::edge_number + 3;
      for (int arrival = 1; arrival < 4; arrival++) begin
        foreach (by_partition[partition][i]) release_one(wave_responses[by_partition[partition][i].serial][arrival], partition, due[partition]++);
      end
    end
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(40);
    for (int arrival = 4; arrival < 9; arrival++) release_wave(batch, arrival);
    wait_batch(batch);
  endtask

  // LINK BUFFERS IN TEST MODE
  // While test_mode is high every clock gate is open, so each entry of a response link buffer
  // loads the link's port register at every edge. Every partition refuses responses, holding
  // two completions that the completion link has no credit for, and each link holds the
  // eight responses of one atomic. A pattern then stands on each link's idle flit lines while
  // test_mode is high, and all eight entries must take it: min over unsigned lanes of an
  // all-ones pattern gives the pattern only if no entry kept its response.
  task automatic test_mode_buffers();
    amu_model_pkg::atomic_c batch[$];
    amu_model_pkg::atomic_c waiting[$];
    amu_model_pkg::atomic_c spare[$];
    amu_model_pkg::atomic_c filled[$];
    amu_model_pkg::atomic_c atomic;
    logic [15:0] context_id;
    logic [47:0] addresses[$];
    logic [255:0] pattern;
    int held_completions [4];
    bit full;
    set_group(GROUP_8, 8);
    preload_group(GROUP_8);
    hold_responses = 1;

    // the block's completion credits used up
    cpl_hold_until = 1 << 40;
    while (cpl_granted > cpl_received) begin
      send_batch(1, GROUP_1, batch);
      if (batch.size() != 1) return;
      release_held(batch[0], pick(0, 3));
      wait_completed(batch[0]);
    end

    // two completions held in every partition
    full = 0;
    while (!full) begin
      send_batch(1, GROUP_1, batch, '{free_set_address(addresses)});
      if (batch.size() != 1) return;
      addresses.push_back(batch[0].address);
      if (held_completions[batch[0].tag / 256] < 2) begin
        held_completions[batch[0].tag / 256]++;
        release_held(batch[0], pick(0, 3));
        waiting.push_back(batch[0]);
      end else begin
        spare.push_back(batch[0]);
      end
      full = 1;
      foreach (held_completions[p]) full = full && held_completions[p] >= 2;
    end

    // eight responses of one atomic on each link
    for (int link = 0; link < 4; link++) begin
      addresses.push_back(free_set_address(addresses));
      send_atomic(OP_MIN, 3'd0, GROUP_8, addresses[$], context_id);
      wait_allocated(context_id, atomic);
      if (atomic == null || !atomic.allocated) return;
      filled.push_back(atomic);
    end
    foreach (filled[i]) wait_expanded(filled[i]);
    for (int link = 0; link < 4; link++) release_held(filled[link], link);
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(20);
    foreach (waiting[i]) if (waiting[i].completed) fail("completion left with no completion credit");
    foreach (filled[i]) if (filled[i].completed) fail("partition took responses while its completions were held");

    // test_mode high for four edges with the pattern on the idle lines
    pattern = '1;
    for (int link = 0; link < 4; link++) begin
      idle_flit[link] = {21'($urandom), model.generation, 10'(filled[link].tag), pattern};
      idle_flit_set[link] = 1;
    end
    wait_core(3);
    test_mode = 1'b1;
    wait_core(4);
    test_mode = 1'b0;
    wait_core(3);
    foreach (idle_flit_set[link]) idle_flit_set[link] = 0;
    foreach (filled[i]) begin
      foreach (filled[i].responses[j]) filled[i].responses[j].value = pattern;
    end

    // completion credits again
    cpl_hold_until = 0;
    hold_responses = 0;
    foreach (spare[i]) release_held(spare[i], pick(0, 3));
    wait_batch(waiting);
    wait_batch(filled);
    wait_batch(spare);
  endtask

  task automatic run_entries();
    int counts [6] = '{7, 8, 9, 10, 12, 16};
    set_up_tables();
    hold_responses = 1;
    for (int set = 0; set < 256; set++) hazard_entry_case(set);
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      for (int order = 0; order < 2; order++) context_entry_case(index, order);
    end
    foreach (counts[i]) buffer_slot_case(counts[i]);
    test_mode_buffers();
    hold_responses = 0;
  endtask

  // FOUR-STATE CHECK
  task automatic run_xcheck();
    set_up_tables();
    random_traffic(300);
    core_reset(80.0, 0, 4);
    wait_started();
    random_traffic(200);
  endtask

  // LINKS
  localparam int GROUP_2 = 149;

  // Launch edges on the two links that the block sends on, and the idle member request
  // edges at which the block could have used a credit. A credit driven after edge X is
  // captured at X + 1 and can launch a request at X + 2.
  longint request_edges[$];
  longint completion_edges[$];
  bit count_idle = 0;
  int idle_with_credit = 0;

  task automatic watch_links();
    longint launch_edge;
    longint received_before;
    longint completed_before;
    longint granted_before [2];
    received_before = mreq_received;
    completed_before = cpl_received;
    granted_before = '{mreq_granted, mreq_granted};
    forever begin
      @(posedge clk_core);
      launch_edge = amu_bench_pkg::edge_number - 1;
      if (mreq_received > received_before) request_edges.push_back(launch_edge);
      else if (count_idle && granted_before[1] > received_before) idle_with_credit++;
      if (cpl_received > completed_before) completion_edges.push_back(launch_edge);
      received_before = mreq_received;
      completed_before = cpl_received;
      granted_before[1] = granted_before[0];
      granted_before[0] = mreq_granted;
    end
  endtask

  // Shortest and longest step between launch edges
  function automatic void launch_steps(longint edges[$], output longint shortest, output longint longest);
    shortest = 1 << 30;
    longest = 0;
    for (int i = 1; i < edges.size(); i++) begin
      if (edges[i] - edges[i - 1] < shortest) shortest = edges[i] - edges[i - 1];
      if (edges[i] - edges[i - 1] > longest) longest = edges[i] - edges[i - 1];
    end
  endfunction

  // A receiver with one credit that returns it at once (n = 0) must see every member request
  // n + 3 = 3 edges after the one before. The bench's credit return delay is n + 1.
  task automatic member_request_loop();
    amu_model_pkg::atomic_c batch[$];
    longint shortest;
    longint longest;
    mreq_return_min = 1;
    mreq_return_max = 1;
    delay_min = 2;
    delay_max = 2;
    request_edges.delete();
    send_batch(1, GROUP_16, batch);
    if (batch.size() != 1) return;
    wait_core(2);
    launch_steps(request_edges, shortest, longest);
    $display("FIGURE mreq_credit_loop_edges %0d", longest);
    if (request_edges.size() != 16) fail($sformatf("%0d member requests for one atomic of 16", request_edges.size()));
    if (shortest != 3 || longest != 3) begin
      fail($sformatf("member requests %0d to %0d edges apart on one credit with n = 0, not n + 3 = 3", shortest, longest));
    end
  endtask

  // Five credits with n = 2 carry one member request per cycle, inside and between atomics
  task automatic member_requests_back_to_back();
    amu_model_pkg::atomic_c batch[$];
    longint span;
    mreq_return_min = 3;
    mreq_return_max = 3;
    mreq_initial = 5;
    delay_max = 6;
    wait_core(40);
    request_edges.delete();
    send_batch(6, GROUP_16, batch);
    if (batch.size() != 6) return;
    wait_core(2);
    span = request_edges[$] - request_edges[0] + 1;
    $display("FIGURE member_requests_back_to_back_cycles %0d", span);
    if (request_edges.size() != 96 || span != 96) begin
      fail($sformatf("%0d member requests of six 16-member atomics took %0d cycles on 5 credits with n = 2, not 96",
                     request_edges.size(), span));
    end
  endtask

  // Twelve completions, three in each partition, wait behind a completion link without
  // credits. A partition lowers its ready once it holds two, so the last responses of its
  // three atomics arrive back to back, all past the ready point before the first of them
  // completes. One credit that the receiver returns at once (n = 0) must then carry a
  // completion every 3 edges.
  task automatic completion_loop();
    amu_model_pkg::atomic_c batch[$];
    pending_c taken [12][$];
    logic [47:0] addresses[$];
    bit set_used [256];
    int per_partition [4];
    longint base;
    longint shortest;
    longint longest;

    // distinct sets, each reaching the partition that the rotation gives it
    for (int i = 0; i < 12; i++) begin
      logic [7:0] set;
      int target;
      target = (model.last_partition + 1 + i) % 4;
      do begin
        set = $urandom;
        if (WAYS_USED == 2) set[1] = target[1];
      end while (set_used[set]);
      set_used[set] = 1;
      addresses.push_back(address_in_set(set));
    end
    hold_responses = 1;
    send_batch(12, GROUP_3, batch, addresses);
    hold_responses = 0;
    if (batch.size() != 12) return;
    per_partition = '{default: 0};
    foreach (batch[i]) begin
      per_partition[batch[i].tag / 256]++;
      take_held(batch[i], taken[i]);
    end
    foreach (per_partition[partition]) begin
      if (per_partition[partition] != 3) fail($sformatf("completion backlog spread over the partitions as %p", per_partition));
    end

    base = amu_bench_pkg::edge_number + 2;
    foreach (batch[i]) begin
      for (int member = 0; member < 2; member++) release_one(taken[i][member], batch[i].tag / 256, base + 4 * i + member);
    end
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(40);
    base = amu_bench_pkg::edge_number + 2;
    foreach (batch[i]) release_one(taken[i][2], batch[i].tag / 256, base);
    while (link_backlog() != 0) @(posedge clk_core);
    wait_core(40);
    for (int link = 0; link < 4; link++) begin
      if (rsp_credits[link] != RSP_CREDITS) fail($sformatf("response link %0d still holds responses behind the completion backlog", link));
    end
    if (cpl_received != 0) fail("completion sent before the completion link had a credit");

    completion_edges.delete();
    cpl_return_min = 1;
    cpl_return_max = 1;
    cpl_initial = 1;
    wait_batch(batch);
    wait_core(2);
    launch_steps(completion_edges, shortest, longest);
    $display("FIGURE completion_credit_loop_edges %0d", longest);
    if (completion_edges.size() != 12) fail($sformatf("%0d completions left, not 12", completion_edges.size()));
    if (shortest != 3 || longest != 3) begin
      fail($sformatf("completions %0d to %0d edges apart on one credit with n = 0, not n + 3 = 3", shortest, longest));
    end
  endtask

  // Atomics of one group on sets taken in turn, with the ingress sender never short of a
  // flit. Returns the flits that the sender passed in 2000 cycles after a warm-up, and the
  // idle member request cycles in those with a credit at the block.
  int next_set = 0;

  task automatic small_group_traffic(int group, output longint flits, output int idle);
    logic [15:0] context_id;
    longint pushed;
    longint first;
    pushed = 0;
    first = 0;
    for (int cycle = 0; cycle < 2200; cycle++) begin
      while (ingress_queue.size() < 8) begin
        send_atomic(pick(0, 2), loaded_formats[pick(0, loaded_formats.size() - 1)], group, address_in_set(next_set[7:0]),
                    context_id);
        next_set++;
        pushed += 2;
      end
      if (cycle == 200) begin
        first = pushed - ingress_queue.size();
        idle_with_credit = 0;
        count_idle = 1;
      end
      @(posedge clk_core);
    end
    flits = pushed - ingress_queue.size() - first;
    count_idle = 0;
    idle = idle_with_credit;
    drain();
  endtask

  // Lookups run every second cycle, so the ingress link carries at most one flit a cycle,
  // and the queue-full hold stops only groups of more than two members at that rate. With
  // one or two members an atomic therefore starts every 2 cycles, 1000 flits per 1000
  // cycles. The rule is one for steady traffic, so half a percent is left for the ends of
  // the window. Two-member atomics at that rate fill every member request cycle, since
  // members leave with no gap between atomics while credits last.
  task automatic small_groups();
    longint flits [2];
    int idle [2];
    longint lowest;
    mreq_initial = 8;
    cpl_initial = 8;
    cpl_return_min = 3;
    cpl_return_max = 3;
    delay_min = 2;
    delay_max = 6;
    set_group(GROUP_2, 2, 1);
    preload_group(GROUP_2);
    wait_core(40);
    small_group_traffic(GROUP_1, flits[0], idle[0]);
    small_group_traffic(GROUP_2, flits[1], idle[1]);
    lowest = flits[0] < flits[1] ? flits[0] : flits[1];
    $display("FIGURE small_group_ingress_flits_per_kcycle %0d", lowest / 2);
    $display("FIGURE two_member_idle_request_cycles %0d", idle[1]);
    for (int members = 1; members <= 2; members++) begin
      if (flits[members - 1] < 1990) begin
        fail($sformatf("ingress took %0d flits in 2000 cycles of %0d-member atomics, below 1990",
                       flits[members - 1], members));
      end
    end
    if (idle[1] != 0) fail($sformatf("%0d idle member request cycles with a credit held among 2-member atomics", idle[1]));
  endtask

  // The links cases follow the backpressure run on its tables, which a core reset keeps. The
  // reset restarts every link from zero, so the neighbors then give the cases' initial
  // credits: none on the completion link and one on the member request link.
  task automatic run_links();
    // counters, before the reset clears them
    drain();
    check_link_credits();
    check_counters();

    // full-rate neighbors, new initial credits
    ingress_percent = 100;
    rsp_percent = 100;
    cpl_initial = 0;
    mreq_initial = 1;
    core_reset(80.0, 0);
    wait_started();

    fork
      watch_links();
    join_none
    completion_loop();
    member_request_loop();
    member_requests_back_to_back();
    small_groups();
  endtask
