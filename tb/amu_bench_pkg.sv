`timescale 1ns / 1ps

package amu_bench_pkg;

  // ACCESS RECORDS
  typedef struct {
    longint edge_number;
    int macro_id;
    bit write;
    int address;
    logic [63:0] data;
  } access_t;

  longint edge_number = 0;
  bit idle_x = 0;
  bit keep_records = 0;

  string macro_path[$];
  access_t fresh[$];
  access_t archive[string][$];

  // BIT FLIP AND PRELOAD REQUESTS
  typedef struct {
    int macro_id;
    int address;
    logic [63:0] mask;
    bit preload;
  } poke_t;

  poke_t pokes[$];
  int poke_count = 0;

  // Reduces a model's %m to the instance path below the top, without the
  // kit macro: "amu_tb.dut.u_collect2.u_data1.u_macro" -> "u_collect2.u_data1".
  // Flattened netlists rename the same instance in several ways (escapes,
  // slashes, joined names), so the path is rebuilt from the owner and the
  // wrapper found anywhere in the name.
  function automatic int find_text(string full, string text, int from);
    for (int i = from; i + text.len() <= full.len(); i++) begin
      if (full.substr(i, i + text.len() - 1) == text) return i;
    end
    return -1;
  endfunction

  function automatic string normalize(string full);
    string owners[3];
    string roles[4];
    string path;
    int place;
    int best;
    string role;
    owners = '{"u_collect", "u_hazard", "u_expand"};
    roles = '{"u_data", "u_check", "u_way", "u_group"};
    path = "";
    foreach (owners[o]) begin
      place = find_text(full, owners[o], 0);
      if (place >= 0) begin
        path = owners[o];
        if (owners[o] == "u_collect") path = {path, string'(full[place + 9])};
        break;
      end
    end
    best = -1;
    role = "";
    foreach (roles[r]) begin
      place = find_text(full, roles[r], 0);
      while (place >= 0) begin
        if (place > best) begin
          best = place;
          role = roles[r];
          if (roles[r] != "u_check") role = {role, string'(full[place + roles[r].len()])};
        end
        place = find_text(full, roles[r], place + 1);
      end
    end
    return {path, ".", role};
  endfunction

  function automatic int register_macro(string full);
    macro_path.push_back(normalize(full));
    return macro_path.size() - 1;
  endfunction

  function automatic int find_macro(string path);
    foreach (macro_path[i]) begin
      if (macro_path[i] == path) return i;
    end
    return -1;
  endfunction

  function automatic void record(int macro_id, bit write, int address, logic [63:0] data);
    access_t access;
    access.edge_number = edge_number;
    access.macro_id = macro_id;
    access.write = write;
    access.address = address;
    access.data = data;
    fresh.push_back(access);
    if (keep_records) archive[macro_path[macro_id]].push_back(access);
  endfunction

  // Flips the bits of mask in one stored row of the macro at path.
  function automatic bit inject(string path, int address, logic [63:0] mask);
    poke_t poke;
    poke.macro_id = find_macro(path);
    if (poke.macro_id < 0) return 0;
    poke.address = address;
    poke.mask = mask;
    poke.preload = 0;
    pokes.push_back(poke);
    poke_count++;
    return 1;
  endfunction

  // Writes one stored row directly, for bulk table loads.
  function automatic bit preload(string path, int address, logic [63:0] data);
    poke_t poke;
    poke.macro_id = find_macro(path);
    if (poke.macro_id < 0) return 0;
    poke.address = address;
    poke.mask = data;
    poke.preload = 1;
    pokes.push_back(poke);
    poke_count++;
    return 1;
  endfunction

  // Hands the model its pending requests and removes them from the list.
  function automatic int take_pokes(int macro_id, output poke_t taken[$]);
    poke_t kept[$];
    taken.delete();
    foreach (pokes[i]) begin
      if (pokes[i].macro_id == macro_id) taken.push_back(pokes[i]);
      else kept.push_back(pokes[i]);
    end
    pokes = kept;
    poke_count = pokes.size();
    return taken.size();
  endfunction

endpackage
