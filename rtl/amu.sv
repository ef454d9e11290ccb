// Top level of the atomic multicast unit: front end, response crossbar, ring and four collection partitions.
module amu
  import amu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // INGRESS LINK
  input  logic         req_valid,
  input  logic [255:0] req_flit,
  output logic         req_credit,

  // COMPLETION LINK
  output logic         cpl_valid,
  output logic [287:0] cpl_flit,
  input  logic         cpl_credit,

  // MEMBER REQUEST LINK
  output logic         mreq_valid,
  output logic [319:0] mreq_flit,
  input  logic         mreq_credit,

  // MEMBER RESPONSE LINKS
  input  logic         rsp0_valid,
  input  logic [287:0] rsp0_flit,
  output logic         rsp0_credit,
  input  logic         rsp1_valid,
  input  logic [287:0] rsp1_flit,
  output logic         rsp1_credit,
  input  logic         rsp2_valid,
  input  logic [287:0] rsp2_flit,
  output logic         rsp2_credit,
  input  logic         rsp3_valid,
  input  logic [287:0] rsp3_flit,
  output logic         rsp3_credit,

  // RING
  input  logic         ring_in_valid,
  input  logic [79:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [79:0]  ring_out_flit,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CORE_CHAINS:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CORE_CHAINS:0] scan_out
);

  // CORE RESET
  logic core_rst_n;

  amu_reset_sync u_reset_core (
    .clk(clk_core),
    .pin_n(rst_core_n),
    .rst_n(core_rst_n)
  );

  // INGRESS
  logic         header_valid;
  logic         header_ready;
  logic [7:0]   header_set;
  logic [33:0]  header_line_tag;
  logic [1:0]   header_opcode;
  logic [2:0]   header_format;
  logic [7:0]   header_group;
  logic [42:0]  header_address;
  logic [15:0]  header_context;
  logic         operand_valid;
  logic         operand_ready;
  logic [255:0] operand_data;
  logic         ingress_error_valid;
  logic         ingress_error_ready;
  logic [2:0]   ingress_error_status;
  logic [15:0]  ingress_error_context;
  logic         ingress_started;

  amu_ingress u_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_set(header_set),
    .header_line_tag(header_line_tag),
    .header_opcode(header_opcode),
    .header_format(header_format),
    .header_group(header_group),
    .header_address(header_address),
    .header_context(header_context),
    .operand_valid(operand_valid),
    .operand_ready(operand_ready),
    .operand_data(operand_data),
    .error_valid(ingress_error_valid),
    .error_ready(ingress_error_ready),
    .error_status(ingress_error_status),
    .error_context(ingress_error_context),
    .credits_started(ingress_started)
  );

  // HAZARD TABLE
  logic        alloc_valid;
  logic        alloc_ready;
  logic [9:0]  alloc_tag;
  logic [1:0]  alloc_opcode;
  logic [2:0]  alloc_format;
  logic [7:0]  alloc_group;
  logic [42:0] alloc_address;
  logic [15:0] alloc_context;
  logic        free_valid;
  logic [9:0]  free_tag;

  amu_hazard u_hazard (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_set(header_set),
    .header_line_tag(header_line_tag),
    .header_opcode(header_opcode),
    .header_format(header_format),
    .header_group(header_group),
    .header_address(header_address),
    .header_context(header_context),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_tag(alloc_tag),
    .alloc_opcode(alloc_opcode),
    .alloc_format(alloc_format),
    .alloc_group(alloc_group),
    .alloc_address(alloc_address),
    .alloc_context(alloc_context),
    .free_valid(free_valid),
    .free_tag(free_tag)
  );

  // EXPANDER
  logic        generation;
  logic [3:0]  open_valid;
  logic [7:0]  open_index;
  logic [1:0]  open_opcode;
  logic [2:0]  open_format;
  logic [4:0]  open_count;
  logic [15:0] open_context;
  logic        expand_error_valid;
  logic        expand_error_ready;
  logic [9:0]  expand_error_tag;
  logic [15:0] expand_error_context;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_done;
  logic [63:0] table_read_data;

  amu_expand u_expand (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .generation(generation),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_tag(alloc_tag),
    .alloc_opcode(alloc_opcode),
    .alloc_format(alloc_format),
    .alloc_group(alloc_group),
    .alloc_address(alloc_address),
    .alloc_context(alloc_context),
    .operand_valid(operand_valid),
    .operand_ready(operand_ready),
    .operand_data(operand_data),
    .mreq_valid(mreq_valid),
    .mreq_flit(mreq_flit),
    .mreq_credit(mreq_credit),
    .open_valid(open_valid),
    .open_index(open_index),
    .open_opcode(open_opcode),
    .open_format(open_format),
    .open_count(open_count),
    .open_context(open_context),
    .error_valid(expand_error_valid),
    .error_ready(expand_error_ready),
    .error_tag(expand_error_tag),
    .error_context(expand_error_context),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

  // RESPONSE CROSSBAR
  logic [PARTITIONS-1:0]             part_valid;
  logic [PARTITIONS*INDEX_WIDTH-1:0] part_index;
  logic [PARTITIONS*256-1:0]         part_data;
  logic [PARTITIONS-1:0]             part_ready;
  logic [LINKS-1:0]                  stale_link;

  amu_xbar u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .generation(generation),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rsp0_valid(rsp0_valid),
    .rsp0_flit(rsp0_flit),
    .rsp0_credit(rsp0_credit),
    .rsp1_valid(rsp1_valid),
    .rsp1_flit(rsp1_flit),
    .rsp1_credit(rsp1_credit),
    .rsp2_valid(rsp2_valid),
    .rsp2_flit(rsp2_flit),
    .rsp2_credit(rsp2_credit),
    .rsp3_valid(rsp3_valid),
    .rsp3_flit(rsp3_flit),
    .rsp3_credit(rsp3_credit),
    .part_valid(part_valid),
    .part_index(part_index),
    .part_data(part_data),
    .part_ready(part_ready),
    .stale_link(stale_link)
  );

  // COLLECTION PARTITIONS
  logic [PARTITIONS-1:0]    complete_valid;
  logic [PARTITIONS-1:0]    complete_ready;
  logic [PARTITIONS*8-1:0]  complete_index;
  logic [PARTITIONS*256-1:0] complete_data;
  logic [PARTITIONS*16-1:0] complete_context;
  logic [PARTITIONS-1:0]    complete_poison;
  logic                     cfg_valid;
  logic [2:0]               cfg_index;
  logic [15:0]              cfg_data;
  logic [PARTITIONS-1:0]    ecc_corrected;
  logic [PARTITIONS-1:0]    ecc_uncorrected;
  logic [PARTITIONS-1:0]    stale_partition;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITION_CHAINS-1:0] partition_scan_out [PARTITIONS];  // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */

  amu_collect u_collect0 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rsp_valid(part_valid[0]),
    .rsp_index(part_index[7:0]),
    .rsp_data(part_data[255:0]),
    .rsp_ready(part_ready[0]),
    .open_valid(open_valid[0]),
    .open_index(open_index),
    .open_opcode(open_opcode),
    .open_format(open_format),
    .open_count(open_count),
    .open_context(open_context),
    .cpl_valid(complete_valid[0]),
    .cpl_ready(complete_ready[0]),
    .cpl_index(complete_index[7:0]),
    .cpl_data(complete_data[255:0]),
    .cpl_context(complete_context[15:0]),
    .cpl_poison(complete_poison[0]),
    .cfg_valid(cfg_valid),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_corrected(ecc_corrected[0]),
    .cfg_uncorrected(ecc_uncorrected[0]),
    .cfg_stale(stale_partition[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(partition_scan_out[0])
  );

  amu_collect u_collect1 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rsp_valid(part_valid[1]),
    .rsp_index(part_index[15:8]),
    .rsp_data(part_data[511:256]),
    .rsp_ready(part_ready[1]),
    .open_valid(open_valid[1]),
    .open_index(open_index),
    .open_opcode(open_opcode),
    .open_format(open_format),
    .open_count(open_count),
    .open_context(open_context),
    .cpl_valid(complete_valid[1]),
    .cpl_ready(complete_ready[1]),
    .cpl_index(complete_index[15:8]),
    .cpl_data(complete_data[511:256]),
    .cpl_context(complete_context[31:16]),
    .cpl_poison(complete_poison[1]),
    .cfg_valid(cfg_valid),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_corrected(ecc_corrected[1]),
    .cfg_uncorrected(ecc_uncorrected[1]),
    .cfg_stale(stale_partition[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(partition_scan_out[1])
  );

  amu_collect u_collect2 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rsp_valid(part_valid[2]),
    .rsp_index(part_index[23:16]),
    .rsp_data(part_data[767:512]),
    .rsp_ready(part_ready[2]),
    .open_valid(open_valid[2]),
    .open_index(open_index),
    .open_opcode(open_opcode),
    .open_format(open_format),
    .open_count(open_count),
    .open_context(open_context),
    .cpl_valid(complete_valid[2]),
    .cpl_ready(complete_ready[2]),
    .cpl_index(complete_index[23:16]),
    .cpl_data(complete_data[767:512]),
    .cpl_context(complete_context[47:32]),
    .cpl_poison(complete_poison[2]),
    .cfg_valid(cfg_valid),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_corrected(ecc_corrected[2]),
    .cfg_uncorrected(ecc_uncorrected[2]),
    .cfg_stale(stale_partition[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(partition_scan_out[2])
  );

  amu_collect u_collect3 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rsp_valid(part_valid[3]),
    .rsp_index(part_index[31:24]),
    .rsp_data(part_data[1023:768]),
    .rsp_ready(part_ready[3]),
    .open_valid(open_valid[3]),
    .open_index(open_index),
    .open_opcode(open_opcode),
    .open_format(open_format),
    .open_count(open_count),
    .open_context(open_context),
    .cpl_valid(complete_valid[3]),
    .cpl_ready(complete_ready[3]),
    .cpl_index(complete_index[31:24]),
    .cpl_data(complete_data[1023:768]),
    .cpl_context(complete_context[63:48]),
    .cpl_poison(complete_poison[3]),
    .cfg_valid(cfg_valid),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_corrected(ecc_corrected[3]),
    .cfg_uncorrected(ecc_uncorrected[3]),
    .cfg_stale(stale_partition[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(partition_scan_out[3])
  );

  // COMPLETION
  logic count_completed;
  logic count_malformed;
  logic count_empty_group;

  amu_complete u_complete (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .part_valid(complete_valid),
    .part_ready(complete_ready),
    .part_index(complete_index),
    .part_data(complete_data),
    .part_context(complete_context),
    .part_poison(complete_poison),
    .ingress_error_valid(ingress_error_valid),
    .ingress_error_ready(ingress_error_ready),
    .ingress_error_status(ingress_error_status),
    .ingress_error_context(ingress_error_context),
    .expand_error_valid(expand_error_valid),
    .expand_error_ready(expand_error_ready),
    .expand_error_tag(expand_error_tag),
    .expand_error_context(expand_error_context),
    .cpl_valid(cpl_valid),
    .cpl_flit(cpl_flit),
    .cpl_credit(cpl_credit),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .count_completed(count_completed),
    .count_malformed(count_malformed),
    .count_empty_group(count_empty_group)
  );

  // RING
  logic        command_valid;
  logic [1:0]  command_code;
  logic [9:0]  command_address;
  logic [63:0] command_data;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [63:0] response_data;
  logic        ring_rst_core_n;

  amu_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_rst_n(core_rst_n),
    .ingress_started(ingress_started),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_address(command_address),
    .command_data(command_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_data(response_data),
    .ring_rst_core_n(ring_rst_core_n)
  );

  // CONFIGURATION
  amu_config u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_rst_core_n),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_address(command_address),
    .command_data(command_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_data(response_data),
    .generation(generation),
    .cfg_valid(cfg_valid),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .ingress_started(ingress_started),
    .count_completed(count_completed),
    .count_malformed(count_malformed),
    .count_empty_group(count_empty_group),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .stale_partition(stale_partition),
    .stale_link(stale_link)
  );

  // SCAN
  assign scan_out = '0;

endmodule
