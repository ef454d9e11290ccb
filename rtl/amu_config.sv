// Ring command execution, lane format broadcast, status and event counters.
module amu_config
  import amu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic                  command_valid,
  input  logic [1:0]            command_code,
  input  logic [9:0]            command_address,
  input  logic [63:0]           command_data,
  output logic                  response_valid,
  output logic [1:0]            response_status,
  output logic [63:0]           response_data,
  output logic                  generation,
  output logic                  cfg_valid,
  output logic [2:0]            cfg_index,
  output logic [15:0]           cfg_data,
  output logic                  table_request,
  output logic                  table_write,
  output logic [9:0]            table_address,
  output logic [63:0]           table_write_data,
  input  logic                  table_done,
  input  logic [63:0]           table_read_data,
  input  logic                  ingress_started,
  input  logic                  count_completed,
  input  logic                  count_malformed,
  input  logic                  count_empty_group,
  input  logic [PARTITIONS-1:0] ecc_corrected,
  input  logic [PARTITIONS-1:0] ecc_uncorrected,
  input  logic [PARTITIONS-1:0] stale_partition,
  input  logic [LINKS-1:0]      stale_link
);

  // GENERATION
  // Not cleared by the core reset. It flips in the first cycle of a core reset alone, and both resets
  // together clear it, which gives simulation and power-up a known value.
  logic core_running;

  always_ff @(posedge clk) begin
    core_running <= rst_n;
    if (!rst_n && !ring_rst_n) begin
      generation <= 1'b0;
    end else if (!rst_n && core_running) begin
      generation <= !generation;
    end
  end

  // EVENT INPUTS
  logic                  event_completed;
  logic                  event_malformed;
  logic                  event_empty_group;
  logic [PARTITIONS-1:0] event_corrected;
  logic [PARTITIONS-1:0] event_uncorrected;
  logic [PARTITIONS+LINKS-1:0] event_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_completed <= 1'b0;
      event_malformed <= 1'b0;
      event_empty_group <= 1'b0;
      event_corrected <= '0;
      event_uncorrected <= '0;
      event_stale <= '0;
    end else begin
      event_completed <= count_completed;
      event_malformed <= count_malformed;
      event_empty_group <= count_empty_group;
      event_corrected <= ecc_corrected;
      event_uncorrected <= ecc_uncorrected;
      event_stale <= {stale_link, stale_partition};
    end
  end

  // COUNTERS
  localparam int COUNTERS = 6;
  localparam int MALFORMED = 0;
  localparam int EMPTY_GROUP = 1;
  localparam int CORRECTED = 2;
  localparam int UNCORRECTED = 3;
  localparam int STALE = 4;
  localparam int COMPLETED = 5;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    increment[MALFORMED] = 4'(event_malformed);
    increment[EMPTY_GROUP] = 4'(event_empty_group);
    increment[CORRECTED] = 4'($countones(event_corrected));
    increment[UNCORRECTED] = 4'($countones(event_uncorrected));
    increment[STALE] = 4'($countones(event_stale));
    increment[COMPLETED] = 4'(event_completed);
  end

  // Counters saturate at all ones.
  logic [COUNTERS-1:0][32:0] sum;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      sum[index] = {1'b0, counter[index]} + 33'(increment[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (sum[index][32]) begin
        counter[index] <= '1;
      end else begin
        counter[index] <= sum[index][31:0];
      end
    end
  end

  // STATUS
  logic core_out_of_reset;
  logic credits_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_out_of_reset <= 1'b0;
      credits_started <= 1'b0;
    end else begin
      core_out_of_reset <= 1'b1;
      credits_started <= ingress_started;
    end
  end

  // LANE FORMAT SHADOW
  // Kept through every reset, as the partitions' own copies are.
  logic [FORMATS-1:0][15:0] format_shadow;
  logic                     format_write;

  assign format_write = command_valid && (command_code == RING_FORMAT_WRITE);

  always_ff @(posedge clk) begin
    if (format_write) begin
      format_shadow[command_address[2:0]] <= command_data[15:0];
    end
  end

  // REGISTER READ
  logic        register_known;
  logic [63:0] register_data;

  always_comb begin
    register_known = 1'b1;
    register_data = '0;
    if (command_address[9:3] == 7'd0) begin
      register_data[15:0] = format_shadow[command_address[2:0]];
    end else begin
      case (command_address)
        REG_STATUS: register_data[1:0] = {credits_started, core_out_of_reset};
        REG_MALFORMED: register_data[31:0] = counter[MALFORMED];
        REG_EMPTY_GROUP: register_data[31:0] = counter[EMPTY_GROUP];
        REG_ECC_CORRECTED: register_data[31:0] = counter[CORRECTED];
        REG_ECC_UNCORRECTED: register_data[31:0] = counter[UNCORRECTED];
        REG_STALE: register_data[31:0] = counter[STALE];
        REG_COMPLETED: register_data[31:0] = counter[COMPLETED];
        default: register_known = 1'b0;
      endcase
    end
  end

  // COMMAND EXECUTION
  // A group table access is held until the expander takes it. Either reset withdraws it, so a command
  // cut by a reset is never executed later.
  logic active;
  logic table_finished;

  assign active = rst_n && ring_rst_n;
  assign table_finished = table_request && table_done;

  always_ff @(posedge clk) begin
    if (!active) begin
      table_request <= 1'b0;
      response_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      cfg_valid <= 1'b0;
      if (table_finished) begin
        table_request <= 1'b0;
        response_valid <= 1'b1;
      end else if (command_valid) begin
        case (command_code)
          RING_GROUP_WRITE: table_request <= 1'b1;
          RING_GROUP_READ: table_request <= 1'b1;
          RING_FORMAT_WRITE: begin
            cfg_valid <= 1'b1;
            response_valid <= 1'b1;
          end
          default: response_valid <= 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      table_write <= command_code == RING_GROUP_WRITE;
      table_address <= command_address;
      table_write_data <= command_data;
      cfg_index <= command_address[2:0];
      cfg_data <= command_data[15:0];
    end
  end

  // Write commands answer with their own data, reads with the word or register read.
  always_ff @(posedge clk) begin
    if (table_finished) begin
      response_status <= RING_OK;
      response_data <= table_write ? table_write_data : table_read_data;
    end else if (command_valid) begin
      response_status <= RING_OK;
      response_data <= command_data;
      if (command_code == RING_REGISTER_READ) begin
        response_status <= register_known ? RING_OK : RING_BAD_ADDRESS;
        response_data <= register_known ? register_data : '0;
      end
    end
  end

endmodule
