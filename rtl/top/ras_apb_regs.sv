// ============================================================================
// ras_apb_regs.sv
// APB-domain identification and interrupt registers
// ============================================================================

module ras_apb_regs
  import ras_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [2:0]  wdata,
  output logic [31:0] rdata,
  input  logic        refusal_event,
  input  logic        remap_event,
  input  logic        limit_event,
  output logic        irq
);

  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_clear = (write && address == REG_IRQ_STATUS) ? wdata : 3'b000;
  assign status_set   = {limit_event, remap_event, refusal_event};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      if (write && address == REG_IRQ_ENABLE) begin
        irq_enable <= wdata;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_comb begin
    case (address)
      REG_ID:         rdata = RAS_ID_VALUE;
      REG_IRQ_STATUS: rdata = {29'b0, irq_status};
      REG_IRQ_ENABLE: rdata = {29'b0, irq_enable};
      default:        rdata = '0;
    endcase
  end

endmodule
