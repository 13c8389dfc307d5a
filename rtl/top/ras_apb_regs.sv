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
  input  logic [1:0]  wdata,
  output logic [31:0] rdata,
  input  logic        refusal_event,
  input  logic        remap_event,
  output logic        irq
);

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] status_clear;
  logic [1:0] status_set;

  assign status_clear = (write && address == REG_IRQ_STATUS) ? wdata[1:0] : 2'b00;
  assign status_set   = {remap_event, refusal_event};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      if (write && address == REG_IRQ_ENABLE) begin
        irq_enable <= wdata[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_comb begin
    case (address)
      REG_ID:         rdata = RAS_ID_VALUE;
      REG_IRQ_STATUS: rdata = {30'b0, irq_status};
      REG_IRQ_ENABLE: rdata = {30'b0, irq_enable};
      default:        rdata = '0;
    endcase
  end

endmodule
