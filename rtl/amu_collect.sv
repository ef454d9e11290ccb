// Collection partition that combines the member responses of its tags and hands each result to completion.
module amu_collect
  import amu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         rsp_valid,
  input  logic [7:0]   rsp_index,
  input  logic [255:0] rsp_data,
  output logic         rsp_ready,

  input  logic         open_valid,
  input  logic [7:0]   open_index,
  input  logic [1:0]   open_opcode,
  input  logic [2:0]   open_format,
  input  logic [4:0]   open_count,
  input  logic [15:0]  open_context,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_index,
  output logic [255:0] cpl_data,
  output logic [15:0]  cpl_context,
  output logic         cpl_poison,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_index,
  input  logic [15:0]  cfg_data,
  output logic         cfg_corrected,
  output logic         cfg_uncorrected,
  output logic         cfg_stale,

  // Scan inputs are used once the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int ENTRY_BITS = $clog2(TAGS_PER_BANK);

  // Responses that can still reach the buffers after rsp_ready falls: the top's output register
  // and stages C0 to C5. Each needs at most one write buffer and one completion buffer entry.
  localparam int IN_FLIGHT = 7;
  localparam int WRITE_DEPTH = 12;
  localparam int COMPLETION_DEPTH = 10;
  localparam int WRITE_COUNT_BITS = $clog2(WRITE_DEPTH + 1);
  localparam int COMPLETION_COUNT_BITS = $clog2(COMPLETION_DEPTH + 1);

  // RESET
  logic reset;

  always_ff @(posedge clk_core) begin
    reset <= !rst_core_n;
  end

  // INPUT REGISTERS
  logic                  c0_valid;
  logic [7:0]            c0_index;
  logic [ENTRY_BITS-1:0] c0_entry;
  logic [255:0] c0_data;
  logic         opening_valid;
  logic [7:0]   opening_index;
  logic [1:0]   opening_opcode;
  logic [2:0]   opening_format;
  logic [4:0]   opening_count;
  logic [15:0]  opening_context;
  logic         format_write_valid;
  logic [2:0]   format_write_index;
  logic [15:0]  format_write_codes;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c0_valid <= 1'b0;
      opening_valid <= 1'b0;
      format_write_valid <= 1'b0;
    end else begin
      c0_valid <= rsp_valid;
      opening_valid <= open_valid;
      format_write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    c0_index <= rsp_index;
    c0_entry <= rsp_index[ENTRY_BITS-1:0];
    c0_data <= rsp_data;
    opening_index <= open_index;
    opening_opcode <= open_opcode;
    opening_format <= open_format;
    opening_count <= open_count;
    opening_context <= open_context;
    format_write_index <= cfg_index;
    format_write_codes <= cfg_data;
  end

  // PIPELINE REGISTERS
  logic         c1_valid;
  logic [7:0]   c1_index;
  logic [255:0] c1_data;
  logic         c1_first;
  logic         c1_last;
  logic [1:0]   c1_opcode;
  logic [15:0]  c1_codes;
  logic [15:0]  c1_context;
  logic         c1_poison;
  logic         c1_read;
  logic [5:1]   c1_gap;
  logic [255:0] c1_forward;

  logic         c2_valid;
  logic [7:0]   c2_index;
  logic [255:0] c2_data;
  logic         c2_first;
  logic         c2_last;
  logic [1:0]   c2_opcode;
  logic [15:0]  c2_codes;
  logic [15:0]  c2_context;
  logic         c2_poison;
  logic         c2_read;
  logic [4:1]   c2_gap;
  logic [255:0] c2_value;
  logic [31:0]  c2_check;

  logic         c3_valid;
  logic [7:0]   c3_index;
  logic [255:0] c3_data;
  logic         c3_first;
  logic         c3_last;
  logic [1:0]   c3_opcode;
  logic [15:0]  c3_codes;
  logic [15:0]  c3_context;
  logic         c3_poison;
  logic         c3_read;
  logic         c3_follow;
  logic [LANES-1:0] c3_follow_lane;
  logic [255:0] c3_accumulated;
  logic [31:0]  c3_syndrome;

  logic         c4_valid;
  logic [7:0]   c4_index;
  logic [255:0] c4_data;
  logic         c4_last;
  logic [15:0]  c4_context;
  logic         c4_poison;
  logic         c4_single;
  logic         c4_double;

  logic         c5_valid;
  logic [7:0]   c5_index;
  logic [255:0] c5_data;
  logic [31:0]  c5_check;
  logic         c5_last;
  logic [15:0]  c5_context;
  logic         c5_poison;

  logic         c6_valid;
  logic [7:0]   c6_index;
  logic [255:0] c6_data;
  logic         c6_poison;

  // C1 CONTEXT READ
  logic                  in_range;
  logic                  opening_in_range;
  logic                  context_open;
  logic                  context_started;
  logic                  context_last;
  logic                  context_poison;
  logic [1:0]            context_opcode;
  logic [2:0]            context_format;
  logic [15:0]           context_requester;
  logic [15:0]           format_codes;
  logic                  live;
  logic                  stale;
  logic                  chain;

  assign in_range = {1'b0, c0_index} < 9'(TAGS_PER_BANK);
  assign opening_in_range = {1'b0, opening_index} < 9'(TAGS_PER_BANK);

  amu_collect_context u_context (
    .clk           (clk_core),
    .reset         (reset),
    .open_valid    (opening_valid && opening_in_range),
    .open_index    (opening_index[ENTRY_BITS-1:0]),
    .open_opcode   (opening_opcode),
    .open_format   (opening_format),
    .open_count    (opening_count),
    .open_context  (opening_context),
    .read_index    (c0_entry),
    .read_open     (context_open),
    .read_started  (context_started),
    .read_last     (context_last),
    .read_poison   (context_poison),
    .read_opcode   (context_opcode),
    .read_format   (context_format),
    .read_context  (context_requester),
    .arrival_valid (live),
    .poison_valid  (c4_double),
    .poison_index  (c4_index[ENTRY_BITS-1:0])
  );

  amu_collect_formats u_formats (
    .clk         (clk_core),
    .write_valid (format_write_valid),
    .write_index (format_write_index),
    .write_codes (format_write_codes),
    .read_index  (context_format),
    .read_codes  (format_codes)
  );

  assign live = c0_valid && in_range && context_open;
  assign stale = c0_valid && !(in_range && context_open);
  assign chain = live && context_started;

  // C1 IN-FLIGHT MATCH
  // The youngest older response to the same tag supplies the value. Gaps 1 to 3 are taken from
  // C4, C5 and C6 at the compare, gaps 4 to 6 and the write buffer are copied from C6 or the
  // buffer into the response's own stage registers on the way.
  logic [6:1]   hit;
  logic [6:1]   gap;
  logic         buffer_hit;
  logic [255:0] buffer_data;
  logic         read;
  logic         purge;

  assign hit[1] = c1_valid && c1_index == c0_index;
  assign hit[2] = c2_valid && c2_index == c0_index;
  assign hit[3] = c3_valid && c3_index == c0_index;
  assign hit[4] = c4_valid && c4_index == c0_index;
  assign hit[5] = c5_valid && c5_index == c0_index;
  assign hit[6] = c6_valid && c6_index == c0_index;

  always_comb begin
    gap = '0;
    for (int stage = 6; stage >= 1; stage--) begin
      if (hit[stage]) begin
        gap = '0;
        gap[stage] = 1'b1;
      end
    end
  end

  assign read = chain && !(|hit) && !buffer_hit;
  assign purge = live && context_last;

  // C1 REGISTER
  always_ff @(posedge clk_core) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c1_read <= 1'b0;
      c1_gap <= '0;
    end else begin
      c1_valid <= live;
      c1_read <= read;
      c1_gap <= chain ? gap[5:1] : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    c1_index <= c0_index;
    c1_data <= c0_data;
    c1_first <= !context_started;
    c1_last <= context_last;
    c1_opcode <= context_opcode;
    c1_codes <= format_codes;
    c1_context <= context_requester;
    c1_poison <= context_poison || (chain && gap[6] && c6_poison);
    c1_forward <= gap[6] ? c6_data : buffer_data;
  end

  // C2 MACRO OUTPUTS
  logic [255:0] data_read;
  logic [31:0]  check_read;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c2_valid <= 1'b0;
      c2_read <= 1'b0;
      c2_gap <= '0;
    end else begin
      c2_valid <= c1_valid;
      c2_read <= c1_read;
      c2_gap <= c1_gap[4:1];
    end
  end

  always_ff @(posedge clk_core) begin
    c2_index <= c1_index;
    c2_data <= c1_data;
    c2_first <= c1_first;
    c2_last <= c1_last;
    c2_opcode <= c1_opcode;
    c2_codes <= c1_codes;
    c2_context <= c1_context;
    c2_poison <= c1_poison || (c1_gap[5] && c6_poison);
    c2_value <= c1_read ? data_read : (c1_gap[5] ? c6_data : c1_forward);
    c2_check <= check_read;
  end

  // C3 CORRECTION
  // Gaps 2 and 3 are copied here from C4 and C5, which hold those values one cycle before the
  // compare, so the compare itself only chooses between its own result and this register.
  logic [255:0] corrected;
  logic [31:0]  syndrome;

  for (genvar word = 0; word < 4; word++) begin : g_correct
    amu_ecc_correct u_correct (
      .data           (c2_value[64 * word +: 64]),
      .check          (c2_check[8 * word +: 8]),
      .corrected_data (corrected[64 * word +: 64]),
      .syndrome       (syndrome[8 * word +: 8])
    );
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c3_valid <= 1'b0;
      c3_read <= 1'b0;
      c3_follow <= 1'b0;
      c3_follow_lane <= '0;
    end else begin
      c3_valid <= c2_valid;
      c3_read <= c2_valid && c2_read;
      c3_follow <= c2_gap[1];
      c3_follow_lane <= {LANES{c2_gap[1]}};
    end
  end

  always_ff @(posedge clk_core) begin
    c3_index <= c2_index;
    c3_data <= c2_data;
    c3_first <= c2_first;
    c3_last <= c2_last;
    c3_opcode <= c2_opcode;
    c3_codes <= c2_codes;
    c3_context <= c2_context;
    c3_syndrome <= syndrome;
    c3_poison <= c2_poison || (c2_gap[2] && c4_poison) || (c2_gap[3] && c5_poison) || (c2_gap[4] && c6_poison);
    c3_accumulated <= c2_read ? corrected : (c2_gap[2] ? c4_data : (c2_gap[3] ? c5_data : (c2_gap[4] ? c6_data : c2_value)));
  end

  // C4 COMPARE-SELECT
  // C4 feeding its own input is the one single-cycle loop of the partition. Its select has one
  // register copy per lane to keep a wide buffer tree out of the loop.
  logic [255:0] source;
  logic [255:0] combined;
  logic [3:0]   word_single;
  logic [3:0]   word_double;
  logic         single_error;
  logic         double_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    assign source[32 * lane +: 32] = c3_follow_lane[lane] ? c4_data[32 * lane +: 32] : c3_accumulated[32 * lane +: 32];
  end

  amu_collect_combine u_combine (
    .codes       (c3_codes),
    .opcode      (c3_opcode),
    .first       (c3_first),
    .accumulated (source),
    .response    (c3_data),
    .result      (combined)
  );

  // ERROR CLASS
  for (genvar word = 0; word < 4; word++) begin : g_classify
    amu_ecc_classify u_classify (
      .syndrome     (c3_syndrome[8 * word +: 8]),
      .single_error (word_single[word]),
      .double_error (word_double[word])
    );
  end

  assign single_error = c3_read && (|word_single);
  assign double_error = c3_read && (|word_double);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c4_valid <= 1'b0;
      c4_single <= 1'b0;
      c4_double <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_single <= single_error;
      c4_double <= double_error;
    end
  end

  always_ff @(posedge clk_core) begin
    c4_index <= c3_index;
    c4_data <= combined;
    c4_last <= c3_last;
    c4_context <= c3_context;
    c4_poison <= c3_poison || (c3_follow && c4_poison) || double_error;
  end

  // C5 ENCODE
  logic [31:0] encoded;

  for (genvar word = 0; word < 4; word++) begin : g_encode
    amu_ecc_encode u_encode (
      .data  (c4_data[64 * word +: 64]),
      .check (encoded[8 * word +: 8])
    );
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    c5_index <= c4_index;
    c5_data <= c4_data;
    c5_check <= encoded;
    c5_last <= c4_last;
    c5_context <= c4_context;
    c5_poison <= c4_poison;
  end

  // C6 WRITE-BACK
  // A write is dropped when a younger response to the tag is already in C0 to C4, because that
  // response takes this value from C4, C5 or C6 and writes its own result later.
  logic                        younger;
  logic                        write_valid;
  logic                        completion_push;
  logic                        port_write;
  logic [7:0]                  port_index;
  logic [255:0]                port_data;
  logic [31:0]                 port_check;
  logic [WRITE_COUNT_BITS-1:0] write_count;

  assign younger = (c0_valid && c0_index == c5_index)
                || (c1_valid && c1_index == c5_index)
                || (c2_valid && c2_index == c5_index)
                || (c3_valid && c3_index == c5_index)
                || (c4_valid && c4_index == c5_index);
  assign write_valid = c5_valid && !c5_last && !younger;
  assign completion_push = c5_valid && c5_last;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c6_valid <= 1'b0;
    end else begin
      c6_valid <= c5_valid && !c5_last;
    end
  end

  always_ff @(posedge clk_core) begin
    c6_index <= c5_index;
    c6_data <= c5_data;
    c6_poison <= c5_poison;
  end

  amu_collect_write_buffer #(
    .DEPTH (WRITE_DEPTH)
  ) u_write_buffer (
    .clk          (clk_core),
    .reset        (reset),
    .lookup_index (c0_index),
    .lookup_hit   (buffer_hit),
    .lookup_data  (buffer_data),
    .purge        (purge),
    .write_valid  (write_valid),
    .write_index  (c5_index),
    .write_data   (c5_data),
    .write_check  (c5_check),
    .port_busy    (read),
    .port_write   (port_write),
    .port_index   (port_index),
    .port_data    (port_data),
    .port_check   (port_check),
    .count        (write_count)
  );

  // DATA TABLE
  // Reads win the port. Enables are held low in reset so that a reset never writes a row.
  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;

  assign macro_enable = !reset && (read || port_write);
  assign macro_write = !read && port_write;
  assign macro_address = read ? c0_index : port_index;

  amu_sram_256x64 u_data0 (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (port_data[63:0]),
    .read_data  (data_read[63:0])
  );

  amu_sram_256x64 u_data1 (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (port_data[127:64]),
    .read_data  (data_read[127:64])
  );

  amu_sram_256x64 u_data2 (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (port_data[191:128]),
    .read_data  (data_read[191:128])
  );

  amu_sram_256x64 u_data3 (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (port_data[255:192]),
    .read_data  (data_read[255:192])
  );

  amu_sram_256x32 u_check (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (port_check),
    .read_data  (check_read)
  );

  // COMPLETION
  logic [COMPLETION_COUNT_BITS-1:0] completion_count;

  amu_collect_completion #(
    .DEPTH (COMPLETION_DEPTH)
  ) u_completion (
    .clk          (clk_core),
    .reset        (reset),
    .push_valid   (completion_push),
    .push_index   (c5_index),
    .push_data    (c5_data),
    .push_context (c5_context),
    .push_poison  (c5_poison),
    .cpl_ready    (cpl_ready),
    .cpl_valid    (cpl_valid),
    .cpl_index    (cpl_index),
    .cpl_data     (cpl_data),
    .cpl_context  (cpl_context),
    .cpl_poison   (cpl_poison),
    .count        (completion_count)
  );

  // READY
  // One entry is kept spare for the response that reaches C6 as the register is loaded.
  logic [WRITE_COUNT_BITS-1:0]      write_reserve;
  logic [COMPLETION_COUNT_BITS-1:0] completion_reserve;

  assign write_reserve = write_count + 1'b1;
  assign completion_reserve = completion_count + 1'b1;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= write_reserve < WRITE_COUNT_BITS'(WRITE_DEPTH - IN_FLIGHT)
                && completion_reserve < COMPLETION_COUNT_BITS'(COMPLETION_DEPTH - IN_FLIGHT);
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk_core) begin
    if (reset) begin
      cfg_corrected <= 1'b0;
      cfg_uncorrected <= 1'b0;
      cfg_stale <= 1'b0;
    end else begin
      cfg_corrected <= c4_single;
      cfg_uncorrected <= c4_double;
      cfg_stale <= stale;
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
