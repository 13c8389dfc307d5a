// ============================================================================
// ras_event_fifo.sv
// Four-entry event intake queue of one channel group
// ============================================================================

module ras_event_fifo
  import ras_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [EVT_W-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [EVT_W-1:0] head_data
);

  localparam int DEPTH   = EVT_CREDITS;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // The head always sits in entry 0, so the admission mux reads a flop directly
  logic [EVT_W-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] fill_index;

  assign fill_index = pop ? count - 1'b1 : count;

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entry[i] <= '0;
      end else if (push && fill_index == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= (i == DEPTH - 1) ? '0 : entry[(i + 1) % DEPTH];
      end
    end
  end

  // Occupancy, with the head's valid flag kept in its own flop for the arbiter
  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      head_valid <= push | (count > COUNT_W'(1)) | (count == COUNT_W'(1) & ~pop);
    end
  end

  assign head_data = entry[0];

endmodule
