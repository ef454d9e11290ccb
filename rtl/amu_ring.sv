// Ring stage of the register ring and the ring half of its command handshake into the core.
module amu_ring
  import amu_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        ingress_started,
  input  logic        ring_in_valid,
  input  logic [79:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [79:0] ring_out_flit,
  output logic        command_valid,
  output logic [1:0]  command_code,
  output logic [9:0]  command_address,
  output logic [63:0] command_data,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data,
  output logic        ring_rst_core_n
);

  // RESETS
  // The ring reset clears this domain. The core reset seen here resets only the ring half of the
  // handshake, and the ring reset seen in the core resets only the core half.
  logic ring_rst_n;
  logic core_rst_ring_n;

  amu_reset_sync u_reset_ring (
    .clk(clk_ring),
    .pin_n(rst_ring_n),
    .rst_n(ring_rst_n)
  );

  amu_reset_sync u_reset_core_ring (
    .clk(clk_ring),
    .pin_n(rst_core_n),
    .rst_n(core_rst_ring_n)
  );

  amu_reset_sync u_reset_ring_core (
    .clk(clk_core),
    .pin_n(rst_ring_n),
    .rst_n(ring_rst_core_n)
  );

  // CORE HALF
  logic        request_toggle;
  logic [1:0]  hold_code;
  logic [9:0]  hold_address;
  logic [63:0] hold_data;
  logic        acknowledge_toggle;
  logic [1:0]  answer_status;
  logic [63:0] answer_data;

  amu_ring_core u_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_rst_core_n),
    .request_toggle(request_toggle),
    .hold_code(hold_code),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_address(command_address),
    .command_data(command_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_data(response_data),
    .acknowledge_toggle(acknowledge_toggle),
    .answer_status(answer_status),
    .answer_data(answer_data)
  );

  // CORE STATE SEEN FROM THE RING
  logic core_started;
  logic acknowledge_sync;
  logic core_ready;

  amu_sync_bit u_sync_started (
    .clk(clk_ring),
    .data_in(ingress_started),
    .data_out(core_started)
  );

  amu_sync_bit u_sync_acknowledge (
    .clk(clk_ring),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  assign core_ready = core_rst_ring_n && core_started;

  // INCOMING FLIT
  logic [2:0] in_hop;
  logic       in_request;
  logic       in_local;

  assign in_hop = ring_in_flit[RING_HOP_LSB +: 3];
  assign in_request = ring_in_valid && !ring_in_flit[RING_DONE_BIT];
  assign in_local = in_request && (in_hop == 3'd0);

  // HELD COMMAND
  // The held fields are loaded one ring cycle before the request toggle flips, so they are stable
  // long before the core samples them.
  typedef enum logic [1:0] {
    IDLE,
    LOADED,
    WAITING,
    ANSWER
  } state_t;

  state_t     state;
  logic       acknowledge_seen;
  logic [1:0] reply_status;
  logic [63:0] reply_data;
  logic       take;
  logic       answered;

  assign take = in_local && (state == IDLE) && core_ready;
  assign answered = (state == ANSWER) && !ring_in_valid;

  always_ff @(posedge clk_ring) begin
    if (take) begin
      hold_code <= ring_in_flit[RING_COMMAND_LSB +: 2];
      hold_address <= ring_in_flit[RING_ADDRESS_LSB +: 10];
      hold_data <= ring_in_flit[RING_DATA_LSB +: 64];
    end
  end

  // A core reset seen here answers a pending command with the reset status, unless the core has
  // already acknowledged it.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else if (!core_rst_ring_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      if (answered) begin
        state <= IDLE;
      end else if ((state == WAITING) && (acknowledge_sync != acknowledge_seen)) begin
        state <= ANSWER;
        reply_status <= answer_status;
        reply_data <= answer_data;
      end else if ((state == LOADED) || (state == WAITING)) begin
        state <= ANSWER;
        reply_status <= RING_IN_RESET;
        reply_data <= hold_data;
      end
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          state <= WAITING;
          request_toggle <= !request_toggle;
        end
        WAITING: begin
          if (acknowledge_sync != acknowledge_seen) begin
            state <= ANSWER;
            acknowledge_seen <= acknowledge_sync;
            reply_status <= answer_status;
            reply_data <= answer_data;
          end
        end
        default: begin
          if (answered) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RING STAGE
  logic [79:0] forward_flit;
  logic [79:0] reply_flit;

  always_comb begin
    forward_flit = ring_in_flit;
    if (in_local) begin
      forward_flit[RING_DONE_BIT] = 1'b1;
      forward_flit[RING_COMMAND_LSB +: 2] = (state != IDLE) ? RING_BUSY : RING_IN_RESET;
    end else if (in_request) begin
      forward_flit[RING_HOP_LSB +: 3] = in_hop - 3'd1;
    end
  end

  always_comb begin
    reply_flit = '0;
    reply_flit[RING_DONE_BIT] = 1'b1;
    reply_flit[RING_COMMAND_LSB +: 2] = reply_status;
    reply_flit[RING_ADDRESS_LSB +: 10] = hold_address;
    reply_flit[RING_DATA_LSB +: 64] = reply_data;
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_flit <= '0;
    end else if (answered) begin
      ring_out_valid <= 1'b1;
      ring_out_flit <= reply_flit;
    end else begin
      ring_out_valid <= ring_in_valid && !take;
      ring_out_flit <= take ? '0 : forward_flit;
    end
  end

endmodule
