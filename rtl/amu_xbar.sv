// Response crossbar from the four member response links to the four collection partitions.
module amu_xbar
  import amu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              generation,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic                              rsp0_valid,
  input  logic [287:0]                      rsp0_flit,
  output logic                              rsp0_credit,
  input  logic                              rsp1_valid,
  input  logic [287:0]                      rsp1_flit,
  output logic                              rsp1_credit,
  input  logic                              rsp2_valid,
  input  logic [287:0]                      rsp2_flit,
  output logic                              rsp2_credit,
  input  logic                              rsp3_valid,
  input  logic [287:0]                      rsp3_flit,
  output logic                              rsp3_credit,
  output logic [PARTITIONS-1:0]             part_valid,
  output logic [PARTITIONS*INDEX_WIDTH-1:0] part_index,
  output logic [PARTITIONS*256-1:0]         part_data,
  input  logic [PARTITIONS-1:0]             part_ready,
  output logic [LINKS-1:0]                  stale_link
);

  // LINK RECEIVERS
  logic [LINKS-1:0]                     link_valid;
  logic [LINKS-1:0][287:0]              link_flit;
  logic [LINKS-1:0]                     link_credit;
  logic [LINKS-1:0][PARTITIONS-1:0]     head_valid;
  logic [LINKS-1:0][PARTITIONS-1:0]     read_select;
  logic [LINKS-1:0]                     pop;
  logic [LINKS-1:0][INDEX_WIDTH-1:0]    read_index;
  logic [LINKS-1:0][255:0]              read_data;
  logic                                 test_enable;

  assign link_valid = {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid};
  assign link_flit = {rsp3_flit, rsp2_flit, rsp1_flit, rsp0_flit};
  assign rsp0_credit = link_credit[0];
  assign rsp1_credit = link_credit[1];
  assign rsp2_credit = link_credit[2];
  assign rsp3_credit = link_credit[3];
  assign test_enable = scan_en || test_mode;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    amu_xbar_link u_link (
      .clk(clk),
      .rst_n(rst_n),
      .generation(generation),
      .test_enable(test_enable),
      .link_valid(link_valid[link]),
      .link_flit(link_flit[link]),
      .link_credit(link_credit[link]),
      .head_valid(head_valid[link]),
      .read_select(read_select[link]),
      .pop(pop[link]),
      .read_index(read_index[link]),
      .read_data(read_data[link]),
      .stale(stale_link[link])
    );
  end

  // MATCHING
  // Partitions take links in a priority order that rotates every cycle. Each partition takes the first
  // free link with a head for it, starting from its own round-robin pointer. The registered ready only
  // steers the matching, and the current ready decides the launch.
  logic [PARTITIONS-1:0]                        ready_seen;
  logic [$clog2(PARTITIONS)-1:0]                first_partition;
  logic [PARTITIONS-1:0][$clog2(LINKS)-1:0]     next_link;
  logic [PARTITIONS-1:0][LINKS-1:0]             grant;
  logic [PARTITIONS-1:0]                        launch;

  always_comb begin
    logic [LINKS-1:0]              taken;
    logic [$clog2(PARTITIONS)-1:0] partition;
    logic [$clog2(LINKS)-1:0]      link;
    logic                          found;

    grant = '0;
    taken = '0;
    for (int order = 0; order < PARTITIONS; order++) begin
      partition = first_partition + $clog2(PARTITIONS)'(order);
      found = 1'b0;
      for (int offset = 0; offset < LINKS; offset++) begin
        link = next_link[partition] + $clog2(LINKS)'(offset);
        if (!found && ready_seen[partition] && head_valid[link][partition] && !taken[link]) begin
          grant[partition][link] = 1'b1;
          found = 1'b1;
        end
      end
      taken = taken | grant[partition];
    end
  end

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      launch[partition] = part_ready[partition] && (grant[partition] != '0);
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      pop[link] = 1'b0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        read_select[link][partition] = grant[partition][link];
        pop[link] = pop[link] || (grant[partition][link] && part_ready[partition]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      first_partition <= '0;
      next_link <= '0;
    end else begin
      ready_seen <= part_ready;
      first_partition <= first_partition + 1'b1;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        for (int link = 0; link < LINKS; link++) begin
          if (launch[partition] && grant[partition][link]) begin
            next_link[partition] <= $clog2(LINKS)'(link + 1);
          end
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // Data is loaded in every cycle, and is zero when no link is granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
    end else begin
      part_valid <= launch;
    end
  end

  logic [PARTITIONS-1:0][255:0]           select_data;
  logic [PARTITIONS-1:0][INDEX_WIDTH-1:0] select_index;

  always_comb begin
    select_data = '0;
    select_index = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int link = 0; link < LINKS; link++) begin
        if (grant[partition][link]) begin
          select_data[partition] = select_data[partition] | read_data[link];
          select_index[partition] = select_index[partition] | read_index[link];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    part_data <= select_data;
    part_index <= select_index;
  end

endmodule
