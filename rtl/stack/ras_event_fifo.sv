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

  localparam int DEPTH = EVT_CREDITS;

  // The head always sits in entry 0, so the admission mux reads a flop directly
  logic [EVT_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] fill;

  // Occupancy is a thermometer code, entry i is occupied while occupied[i] is set
  assign kept = pop ? (occupied >> 1) : occupied;
  assign fill = ~kept & {kept[DEPTH-2:0], 1'b1};

  // Every entry that is free after the pop samples the spine word in every cycle,
  // and push only sets the occupancy. This keeps the spine valid off the wide enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entry[i] <= '0;
      end else if (!kept[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= kept | (fill & {DEPTH{push}});
    end
  end

  assign head_valid = occupied[0];
  assign head_data  = entry[0];

endmodule
