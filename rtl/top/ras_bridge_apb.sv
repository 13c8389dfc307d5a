// ============================================================================
// ras_bridge_apb.sv
// APB half of the register bridge
// ============================================================================

module ras_bridge_apb
  import ras_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        local_write,
  input  logic [31:0] local_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_busy,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_reset_state
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic [31:0] response_data;
  logic        response_error;

  // Synchronizers from the core half
  logic busy_sync;
  logic acknowledge_sync;
  logic core_in_reset;

  ras_sync_2ff #(.WIDTH(3)) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_reset_state, core_acknowledge, core_busy}),
    .q     ({core_in_reset, acknowledge_sync, busy_sync})
  );

  // Address decode
  logic local_address;
  logic core_address;
  logic legal;
  logic access;

  always_comb begin
    local_address = paddr == REG_ID || paddr == REG_IRQ_STATUS || paddr == REG_IRQ_ENABLE;
    core_address  = paddr == REG_CTRL || paddr == REG_STATUS || paddr == REG_EVENT_LOG_PTR
                 || paddr == REG_TABLE_INDEX || paddr == REG_TABLE_WDATA_LO
                 || paddr == REG_TABLE_WDATA_HI || paddr == REG_TABLE_CMD
                 || paddr == REG_TABLE_RDATA_LO || paddr == REG_TABLE_RDATA_HI
                 || paddr == REG_REMAP_COUNT || paddr == REG_REFUSAL_COUNT
                 || paddr == REG_REPEAT_COUNT || paddr == REG_UE_LIMIT || paddr == REG_UE_LIMIT_HIT
                 || (paddr[11:6] == REG_UE_COUNT[11:6] && paddr[1:0] == 2'b00)
                 || (paddr[11:6] == REG_CE_COUNT[11:6] && paddr[1:0] == 2'b00);
  end

  assign legal  = (local_address | core_address) & (~pwrite | (pstrb == 4'b1111));
  assign access = psel & penable;

  // Every response is registered, so that no path runs from an APB input to an
  // APB output. Local and refused accesses are answered without a wait state.
  logic launch;
  logic refuse;
  logic local_pending;

  assign launch = (state == IDLE) & psel & legal & core_address & ~core_in_reset
                & ~busy_sync & ~acknowledge_sync;
  assign refuse = (state == IDLE) & psel & (~legal | (core_address & core_in_reset));

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      request       <= 1'b0;
      local_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (refuse) begin
            local_pending <= 1'b0;
            state         <= RESPOND;
          end else if (psel && local_address) begin
            local_pending <= pwrite;
            state         <= RESPOND;
          end else if (launch) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (core_in_reset || acknowledge_sync) begin
            request <= 1'b0;
            state   <= RESPOND;
          end
        end
        RESPOND: begin
          if (access) begin
            local_pending <= 1'b0;
            state         <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response. It is zero outside RESPOND, so it is loaded in every other cycle
  // and held only while the response waits for its access phase. This keeps the
  // reset and the state decode out of a deep enable.
  logic        local_read;
  logic        core_read;
  logic [31:0] response_data_next;
  logic        response_error_next;

  assign local_read = (state == IDLE) & ~refuse & psel & local_address & ~pwrite;
  assign core_read  = (state == WAIT_ACK) & ~core_in_reset & acknowledge_sync & ~request_write;

  always_comb begin
    response_data_next = '0;
    if (local_read) begin
      response_data_next = local_rdata;
    end else if (core_read) begin
      response_data_next = core_rdata;
    end
  end

  assign response_error_next = ((state == IDLE) & refuse)
                             | ((state == WAIT_ACK) & (core_in_reset | (acknowledge_sync & core_error)));

  always_ff @(posedge clk) begin
    if (reset) begin
      response_data  <= '0;
      response_error <= 1'b0;
    end else if (state != RESPOND || access) begin
      response_data  <= response_data_next;
      response_error <= response_error_next;
    end
  end

  // Access copy, held while the request is up. It has no reset and holds
  // until the next launch: the core half can take a request that it saw
  // before an APB reset cleared it, and then copies these.
  always_ff @(posedge clk) begin
    if (!reset && launch) begin
      request_write   <= pwrite;
      request_address <= paddr;
      request_wdata   <= pwdata;
    end
  end

  // Response
  assign pready      = state == RESPOND;
  assign pslverr     = (state == RESPOND) & response_error;
  assign prdata      = response_data;
  assign local_write = (state == RESPOND) & access & local_pending;

endmodule
