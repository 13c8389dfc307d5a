// ============================================================================
// ras_ue_limit.sv
// Uncorrectable-count limit: UE_LIMIT, UE_LIMIT_HIT and the limit event
// ============================================================================

module ras_ue_limit
  import ras_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    access_start,
  input  logic                    access_write,
  input  logic [11:0]             access_address,
  // Fields sit in [15:0]; the upper half is ignored on writes
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             access_wdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [15:0]             ue_count [NUM_CHANNELS],
  input  logic [NUM_PC-1:0]       ue_step,
  input  logic [NUM_CHANNELS-1:0] ue_clear,

  output logic [31:0]             access_rdata,
  output logic                    hit_event
);

  logic        write_strobe;
  logic        limit_write;
  logic [15:0] limit_value;

  assign write_strobe = access_start & access_write;
  assign limit_write  = write_strobe && access_address == REG_UE_LIMIT;
  assign limit_value  = access_wdata[15:0];

  // Limit and its two predecessors
  // The counts step by at most two, so a step reaches the limit only from the
  // limit less one or less two. Both are registered with the limit, so the
  // compare of a step needs two equality tests on flops and is known in the
  // cycle of the step.
  logic [15:0] limit;
  logic [15:0] limit_less_one;
  logic [15:0] limit_less_two;
  logic        limit_on;
  logic        pair_reaches;

  always_ff @(posedge clk) begin
    if (reset) begin
      limit          <= '0;
      limit_less_one <= '1;
      limit_less_two <= '1;
      limit_on       <= 1'b0;
      pair_reaches   <= 1'b0;
    end else if (limit_write) begin
      limit          <= limit_value;
      limit_less_one <= limit_value - 16'd1;
      limit_less_two <= limit_value - 16'd2;
      limit_on       <= limit_value != '0;
      pair_reaches   <= limit_value[15:1] != '0;
    end
  end

  // Hits of the step at the coming edge
  // A step is judged against the limit in force during its cycle, so a step
  // that takes effect at the edge of a limit write meets the old limit. A
  // count cleared in the same cycle takes 0 and makes no hit.
  logic [NUM_CHANNELS-1:0] hit;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic step_one;
    logic step_two;

    assign step_one = |ue_step[2*c +: 2];
    assign step_two = &ue_step[2*c +: 2];

    assign hit[c] = limit_on & ~ue_clear[c]
                  & ((step_one & (ue_count[c] == limit_less_one))
                   | (step_two & pair_reaches & (ue_count[c] == limit_less_two)));
  end

  // A set wins over a clear in the same cycle
  logic [NUM_CHANNELS-1:0] hit_flags;
  logic [NUM_CHANNELS-1:0] hit_clear;

  assign hit_clear = (write_strobe && access_address == REG_UE_LIMIT_HIT) ? access_wdata[NUM_CHANNELS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_flags <= '0;
      hit_event <= 1'b0;
    end else begin
      hit_flags <= (hit_flags & ~hit_clear) | hit;
      hit_event <= |hit;
    end
  end

  // Read data from registered selects, as the other core-domain registers
  logic read_limit;
  logic read_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_limit <= 1'b0;
      read_hit   <= 1'b0;
    end else begin
      read_limit <= access_address == REG_UE_LIMIT;
      read_hit   <= access_address == REG_UE_LIMIT_HIT;
    end
  end

  assign access_rdata = {16'b0, ({16{read_limit}} & limit) | ({16{read_hit}} & hit_flags)};

endmodule
