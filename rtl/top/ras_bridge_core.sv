// ============================================================================
// ras_bridge_core.sv
// Core half of the register bridge
// ============================================================================

module ras_bridge_core (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        busy,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        acknowledge_error,
  output logic        reset_state,

  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;
  logic copy;

  ras_sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // Held from reset until the APB half is seen idle, and read there as the reset state
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_state <= 1'b1;
    end else if (!request_sync) begin
      reset_state <= 1'b0;
    end
  end

  assign copy = request_sync & ~reset_state & ~busy;

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      acknowledge  <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= copy;
      if (copy) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        busy        <= 1'b0;
        acknowledge <= 1'b0;
      end else if (access_done) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // Access copy
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else if (copy) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  // Read data and error of the acknowledge. Sampled while the access is in
  // flight until acknowledge rises, so the last sample is the one of the done
  // cycle and the address decode behind done drives no wide enable. They have
  // no reset and hold from the acknowledge until the next access: the APB half
  // can take an acknowledge that it saw before a core reset cleared it, and
  // then reads them.
  always_ff @(posedge clk) begin
    if (!reset && busy && !acknowledge) begin
      acknowledge_rdata <= access_rdata;
      acknowledge_error <= access_error;
    end
  end

endmodule
