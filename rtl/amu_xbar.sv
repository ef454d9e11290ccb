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
  logic [LINKS-1:0][PARTITIONS-1:0]     next_request;
  logic [LINKS-1:0][PARTITIONS-1:0]     next_grant;
  logic [LINKS-1:0][PARTITIONS-1:0]     read_select;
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
      .next_request(next_request[link]),
      .next_grant(next_grant[link]),
      .read_select(read_select[link]),
      .part_ready(part_ready),
      .read_index(read_index[link]),
      .read_data(read_data[link]),
      .stale(stale_link[link])
    );
  end

  // MATCHING
  // The link of each partition for the next cycle is chosen from the heads that this cycle's reads
  // leave, so the output registers see only registered selects. A read that rsp_ready refuses keeps
  // its entry and leaves the partition's read select low in the next cycle, so ready reaches only
  // registers and queue pointers.
  // In a wrapped wavefront the cells of one diagonal share no partition and no link. The four
  // wavefronts, one for each first diagonal, are built side by side and the rotating first
  // diagonal picks one. This needs as many links as partitions.
  logic [PARTITIONS-1:0][LINKS-1:0]              request;
  logic [LINKS-1:0][PARTITIONS-1:0][LINKS-1:0]   wavefront_grant;
  logic [$clog2(LINKS)-1:0]                      first_diagonal;
  logic [PARTITIONS-1:0][LINKS-1:0]              grant;
  logic [PARTITIONS-1:0][LINKS-1:0]              plan;
  logic [PARTITIONS-1:0]                         launch;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int link = 0; link < LINKS; link++) begin
        request[partition][link] = next_request[link][partition];
      end
    end
  end

  for (genvar first = 0; first < LINKS; first++) begin : g_wavefront
    always_comb begin
      logic [PARTITIONS-1:0] partition_taken;
      logic [LINKS-1:0]      link_taken;
      logic [$clog2(LINKS)-1:0] link;

      wavefront_grant[first] = '0;
      partition_taken = '0;
      link_taken = '0;
      for (int step = 0; step < LINKS; step++) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          link = $clog2(LINKS)'(partition + first + step);
          if (request[partition][link] && !partition_taken[partition] && !link_taken[link]) begin
            wavefront_grant[first][partition][link] = 1'b1;
          end
        end

        for (int partition = 0; partition < PARTITIONS; partition++) begin
          partition_taken[partition] = partition_taken[partition] || (wavefront_grant[first][partition] != '0);
          link_taken = link_taken | wavefront_grant[first][partition];
        end
      end
    end
  end

  assign grant = wavefront_grant[first_diagonal];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        next_grant[link][partition] = grant[partition][link];
      end
    end
  end

  // PLAN REGISTERS
  // The plan steers the data multiplexers. A read select is a plan whose partition was ready in the
  // cycle in which it was made, the only case in which that read can go ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_diagonal <= '0;
      plan <= '0;
      read_select <= '0;
    end else begin
      first_diagonal <= first_diagonal + 1'b1;
      plan <= grant;
      for (int link = 0; link < LINKS; link++) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          read_select[link][partition] <= grant[partition][link] && part_ready[partition];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // Data is loaded in every cycle from the planned link, and is zero when no link is planned.
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      launch[partition] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        launch[partition] = launch[partition] || (read_select[link][partition] && part_ready[partition]);
      end
    end
  end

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
        if (plan[partition][link]) begin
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
