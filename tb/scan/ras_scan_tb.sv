// ============================================================================
// ras_scan_tb.sv
// Shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module ras_scan_tb;

  localparam int PORTS        = 40;
  localparam int MAX_LENGTH   = 4096;
  localparam int FLUSH_EXTRA  = 16;
  localparam int PATTERN      = 200;
  localparam int DOMAIN_SHIFT = 16;
  localparam int HALF_PERIOD  = 5;
  localparam int STREAM       = MAX_LENGTH + FLUSH_EXTRA + PATTERN + 2 * DOMAIN_SHIFT;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic             core_clk = 1'b0;
  logic             apb_clk  = 1'b0;
  logic             rst_n    = 1'b0;
  logic [PORTS-1:0] scan_in  = '0;
  logic [PORTS-1:0] scan_out;
  int               chain_count;

  ras_scan_dut u_dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .chain_count (chain_count)
  );

  // ==========================================================================
  // Expected lengths and clocks
  // ==========================================================================
  int expected [PORTS];
  int domain   [PORTS];
  int measured [PORTS];
  bit inverted [PORTS];
  int errors  = 0;
  int longest = 0;

  task automatic fail(input string text);
    errors++;
    $display("SCAN FAIL %s", text);
  endtask

  task automatic read_expected();
    string path;
    string clock_name;
    int    file;
    int    chain;
    int    length;
    int    fields;
    int    listed = 0;
    foreach (expected[i]) begin
      expected[i] = -1;
    end
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "SCAN FAIL no +expected=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s\n", chain, length, clock_name);
      if (fields <= 0) begin
        break;
      end
      if (fields != 3 || chain < 0 || chain >= PORTS) begin
        $fatal(1, "SCAN FAIL unreadable line in %s", path);
      end
      if (length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL chain %0d length %0d outside 1 to %0d", chain, length, MAX_LENGTH);
      end
      if (expected[chain] != -1) begin
        $fatal(1, "SCAN FAIL chain %0d listed twice in %s", chain, path);
      end
      case (clock_name)
        "core_clk": domain[chain] = 0;
        "apb_clk":  domain[chain] = 1;
        default:    $fatal(1, "SCAN FAIL chain %0d on unknown clock %s", chain, clock_name);
      endcase
      expected[chain] = length;
      listed++;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);
    for (int i = 0; i < chain_count; i++) begin
      if (expected[i] == -1) begin
        fail($sformatf("chain %0d has no expected length", i));
      end
    end
    for (int i = chain_count; i < PORTS; i++) begin
      if (expected[i] != -1) begin
        fail($sformatf("chain %0d is listed but the netlist has %0d scan outputs", i, chain_count));
      end
    end
    if (listed != chain_count) begin
      fail($sformatf("%0d chains listed, the netlist has %0d scan outputs", listed, chain_count));
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Scan inputs change and outputs are sampled after the falling edge
  task automatic cycle(input bit core, input bit apb);
    #HALF_PERIOD;
    core_clk = core;
    apb_clk  = apb;
    #HALF_PERIOD;
    core_clk = 1'b0;
    apb_clk  = 1'b0;
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  bit   pattern [PORTS][STREAM];
  logic sampled [PORTS][STREAM];

  initial begin : shift
    int   flush;
    int   total;
    int   position [PORTS];
    logic steady [PORTS];
    bit   value;
    bit   ok;

    read_expected();
    flush = longest + FLUSH_EXTRA;
    total = longest + FLUSH_EXTRA + PATTERN;

    // Reset pulse, then shift only
    repeat (4) cycle(1'b1, 1'b1);
    rst_n = 1'b1;
    repeat (2) cycle(1'b1, 1'b1);

    // Flush every chain with zeros
    scan_in = '0;
    repeat (flush) cycle(1'b1, 1'b1);
    for (int i = 0; i < chain_count; i++) begin
      steady[i] = scan_out[i];
      if ($isunknown(steady[i])) begin
        fail($sformatf("chain %0d scan_out[%0d] is %b after %0d cycles of flush", i, i, steady[i], flush));
      end
    end

    // Random pattern on both clocks, first bit 1 so that its arrival shows
    // the length
    for (int t = 0; t < STREAM; t++) begin
      for (int i = 0; i < PORTS; i++) begin
        pattern[i][t] = (t == 0) ? 1'b1 : 1'($urandom);
      end
    end
    for (int t = 0; t < total; t++) begin
      for (int i = 0; i < PORTS; i++) begin
        sampled[i][t] = scan_out[i];
        scan_in[i]    = pattern[i][t];
      end
      cycle(1'b1, 1'b1);
    end

    // Length, polarity and the whole sequence of each chain
    for (int i = 0; i < chain_count; i++) begin
      measured[i] = -1;
      inverted[i] = steady[i] === 1'b1;
      position[i] = total;
      for (int t = 0; t < total; t++) begin
        if ($isunknown(sampled[i][t])) begin
          fail($sformatf("chain %0d scan_out is %b in shift cycle %0d", i, sampled[i][t], t));
          break;
        end
        if (measured[i] == -1 && sampled[i][t] !== steady[i]) begin
          measured[i] = t;
        end
      end
      if (measured[i] == -1) begin
        fail($sformatf("chain %0d: pattern never reached scan_out in %0d cycles", i, total));
        continue;
      end
      ok = 1'b1;
      for (int t = 0; t < total; t++) begin
        value = (t >= measured[i]) ? pattern[i][t - measured[i]] : 1'b0;
        if (sampled[i][t] !== (value ^ inverted[i])) begin
          ok = 1'b0;
        end
      end
      if (!ok) begin
        fail($sformatf("chain %0d: scan_out does not follow scan_in delayed by %0d cycles", i, measured[i]));
      end
      if (expected[i] == -1) begin
        continue;
      end
      if (measured[i] != expected[i]) begin
        fail($sformatf("chain %0d: length %0d, report %0d", i, measured[i], expected[i]));
      end
      // Every scan flop inverts (QN only), the join buffers do not
      if (inverted[i] != expected[i] % 2) begin
        fail($sformatf("chain %0d: %s, expected %s for %0d flops", i,
                       inverted[i] ? "inverting" : "non-inverting",
                       expected[i] % 2 ? "inverting" : "non-inverting", expected[i]));
      end
      $display("SCAN chain %2d length %5d report %5d %s %s", i, measured[i], expected[i],
               domain[i] ? "apb_clk " : "core_clk", inverted[i] ? "inverting" : "non-inverting");
    end

    // One clock at a time: only the chains of that clock may move
    for (int clock = 0; clock < 2; clock++) begin
      ok = 1'b1;
      for (int k = 0; k < DOMAIN_SHIFT; k++) begin
        for (int i = 0; i < chain_count; i++) begin
          if (measured[i] < 1) begin
            continue;
          end
          value = pattern[i][position[i] - measured[i]] ^ inverted[i];
          if (scan_out[i] !== value) begin
            fail($sformatf("chain %0d: scan_out wrong after %0d cycles of %s alone", i, k,
                           clock ? "apb_clk" : "core_clk"));
            measured[i] = 0;
          end
          scan_in[i] = pattern[i][position[i]];
          if (domain[i] == clock) begin
            position[i]++;
          end
        end
        cycle(clock == 0, clock == 1);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", chain_count, flush + total + 2 * DOMAIN_SHIFT);
    end else begin
      $error("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
