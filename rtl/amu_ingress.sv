// Ingress link receiver with its credit buffer, header decode and field checks.
module amu_ingress
  import amu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS LINK
  input  logic         req_valid,
  input  logic [255:0] req_flit,
  output logic         req_credit,

  // HEADER TO HAZARD TABLE
  output logic         header_valid,
  input  logic         header_ready,
  output logic [7:0]   header_set,
  output logic [33:0]  header_line_tag,
  output logic [1:0]   header_opcode,
  output logic [2:0]   header_format,
  output logic [7:0]   header_group,
  output logic [42:0]  header_address,  // byte address bits 47:5
  output logic [15:0]  header_context,

  // OPERAND TO EXPANDER
  output logic         operand_valid,
  input  logic         operand_ready,
  output logic [255:0] operand_data,

  // ERROR COMPLETION
  output logic         error_valid,
  input  logic         error_ready,
  output logic [2:0]   error_status,
  output logic [15:0]  error_context,

  // STATUS
  output logic         credits_started
);

  localparam int DEPTH = REQ_CREDITS;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // INPUT REGISTER
  logic         flit_valid;
  logic [255:0] flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      flit <= req_flit;
    end
  end

  // HEADER DECODE
  logic        expect_header;
  logic        header_bad;
  logic [41:0] line;
  logic [7:0]  set_index;
  logic [2:0]  status;

  assign line = flit[HDR_ADDRESS_LSB + 6 +: 42];

  assign set_index = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32] ^ {6'b0, line[41:40]};

  always_comb begin
    if (flit[HDR_OPCODE_LSB +: 4] > OP_FIRST) begin
      status = STATUS_OPCODE;
    end else if (flit[HDR_GROUP_LSB + 8 +: 4] != 4'd0) begin
      status = STATUS_GROUP;
    end else if (flit[HDR_ADDRESS_LSB +: 5] != 5'd0) begin
      status = STATUS_ALIGN;
    end else begin
      status = STATUS_DONE;
    end
  end

  // Flits alternate header and operand from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      header_bad <= 1'b0;
    end else if (flit_valid) begin
      expect_header <= !expect_header;
      if (expect_header) begin
        header_bad <= status != STATUS_DONE;
      end
    end
  end

  // FLIT BUFFER
  logic [255:0]             entry_flit [DEPTH];
  logic                     entry_header [DEPTH];
  logic                     entry_drop [DEPTH];
  logic [2:0]               entry_status [DEPTH];
  logic [7:0]               entry_set [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     pop;
  logic                     drop_pop;
  logic                     occupied;

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      entry_flit[write_pointer] <= flit;
      entry_header[write_pointer] <= expect_header;
      entry_drop[write_pointer] <= !expect_header && header_bad;
      entry_status[write_pointer] <= status;
      entry_set[write_pointer] <= set_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (flit_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, flit_valid} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  // HEAD OF BUFFER
  logic [255:0] head_flit;
  logic         head_header;
  logic         head_drop;
  logic [2:0]   head_status;

  assign occupied = count != '0;
  assign head_flit = entry_flit[read_pointer];
  assign head_header = entry_header[read_pointer];
  assign head_drop = entry_drop[read_pointer];
  assign head_status = entry_status[read_pointer];

  assign header_valid = occupied && head_header && head_status == STATUS_DONE;
  assign error_valid = occupied && head_header && head_status != STATUS_DONE;
  assign operand_valid = occupied && !head_header && !head_drop;
  assign drop_pop = occupied && !head_header && head_drop;

  assign pop = (header_valid && header_ready) || (error_valid && error_ready) || (operand_valid && operand_ready) || drop_pop;

  assign header_set = entry_set[read_pointer];
  assign header_line_tag = head_flit[HDR_ADDRESS_LSB + 14 +: 34];
  assign header_opcode = head_flit[HDR_OPCODE_LSB +: 2];
  assign header_format = head_flit[HDR_FORMAT_LSB +: 3];
  assign header_group = head_flit[HDR_GROUP_LSB +: 8];
  assign header_address = head_flit[HDR_ADDRESS_LSB + 5 +: 43];
  assign header_context = head_flit[HDR_CONTEXT_LSB +: 16];
  assign operand_data = head_flit;
  assign error_status = head_status;
  assign error_context = head_flit[HDR_CONTEXT_LSB +: 16];

  // CREDIT RETURN
  amu_credit_return #(
    .CREDITS(DEPTH),
    .START_CYCLES(QUIET_CYCLES),
    .EVENTS(1)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .free(pop),
    .credit(req_credit),
    .started(credits_started)
  );

endmodule
