diff -ruN a/tb/ras_tb.sv b/tb/ras_tb.sv
--- a/tb/ras_tb.sv
+++ b/tb/ras_tb.sv
@@ -4114,6 +4114,1051 @@
     $display("survivors: done at cycle %0d", cyc);
   endtask
 
+  // ==========================================================================
+  // Uncorrectable-count limit: model
+  // ==========================================================================
+  localparam logic [11:0] REG_LIMIT     = 12'h150;
+  localparam logic [11:0] REG_LIMIT_HIT = 12'h154;
+  localparam int          STRAY_ENTRY   = 40;     // at or above the queue depth, so the status is stray
+
+  // ras_irq rises 4 to 6 apb_clk edges after the hit bit of the model sets. The
+  // count steps 3 core cycles or more after the status transfer (the group's
+  // pulse comes 2 cycles after it), the bit one cycle after the step and the
+  // registered event one cycle later, so the request leaves its register
+  // within 8 core cycles (7 ns) of the transfer and the first or second APB
+  // edge after the bit samples it. Two synchronizer flops, IRQ_STATUS and the
+  // ras_irq register follow, which gives edge 4 or 5. One edge of margin is
+  // allowed for a register more on either side of the crossing.
+  localparam int          IRQ_EDGES_MIN = 4;
+  localparam int          IRQ_EDGES_MAX = 6;
+
+  int        lim_value     = 0;
+  int        lim_count     [NUM_CHANNELS];
+  bit [15:0] lim_hit       = '0;
+  bit [2:0]  lim_enable    = '0;
+  bit        lim_irq       = 1'b0;
+  int        lim_events    = 0;
+  longint    lim_event_apb = -100;
+  longint    lim_last_sent [NUM_PC];
+
+  // Register write placed by a trial. The core performs it at the edge at which the step of
+  // the status transferred in lim_write_cycle reaches the count. A step at the edge of a
+  // UE_LIMIT write sets no hit in any channel (a limitation of the design).
+  longint    lim_write_cycle = -1;
+  bit [11:0] lim_write_addr  = '0;
+  bit [15:0] lim_write_data  = '0;
+
+  // Hits found in the cycle before. They set their bits one core cycle after the step, so a
+  // clear of the bit at that later edge loses, and a clear at the step's own edge comes first.
+  bit [15:0] lim_pending = '0;
+
+  // Steps and hits of the cycle whose transfers the falling edge shows. The cycle is
+  // numbered from the time, as core_cycle numbers it at the same edge.
+  always @(negedge core_clk)
+    lim_sample($time / core_period_ps);
+
+  function automatic void lim_sample(longint cycle);
+    int        step;
+    int        from_count;
+    int        to_count;
+    bit        write_now;
+    bit [15:0] hits;
+    hits      = '0;
+    write_now = core_rst_n === 1'b1 && cycle == lim_write_cycle;
+
+    // Placed clear of hit bits, then the hits of the cycle before
+    if (write_now && lim_write_addr == REG_LIMIT_HIT)
+      lim_hit &= ~lim_write_data;
+    if (lim_pending != '0 && core_rst_n === 1'b1) begin
+      lim_hit       |= lim_pending;
+      lim_events++;
+      lim_event_apb  = apb_cyc;
+      if (apb_rst_n === 1'b1)
+        lim_irq = 1'b1;
+    end
+    lim_pending = '0;
+
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      step = 0;
+      for (int p = 2 * c; p <= 2 * c + 1; p++)
+        if (core_rst_n === 1'b1 && sch_sts_valid[p] === 1'b1 && sch_sts_ready[p] === 1'b1
+            && sch_sts_data[p * STS_W + STS_UE] === 1'b1) begin
+          // Stray statuses hold back status ready like any other uncorrectable status
+          step++;
+          lim_last_sent[p] = cycle;
+          last_ue_cyc[c]   = cycle;
+        end
+
+      // A clear of the count wins over its step
+      if (write_now && lim_write_addr == REG_UE_COUNT + 12'(4 * c)) begin
+        lim_count[c] = 0;
+        continue;
+      end
+      if (step == 0 || discard_mode)
+        continue;
+      from_count = lim_count[c];
+      to_count   = (from_count + step > 16'hFFFF) ? 16'hFFFF : from_count + step;
+      lim_count[c] = to_count;
+      if (lim_value != 0 && from_count < lim_value && to_count >= lim_value)
+        hits[c] = 1'b1;
+    end
+
+    // Placed limit write: steps at its edge set no hit, later ones meet the new limit
+    if (write_now && lim_write_addr == REG_LIMIT) begin
+      hits      = '0;
+      lim_value = lim_write_data;
+    end
+    lim_pending = hits;
+  endfunction
+
+  // Core-domain registers of the change return to 0 in a core reset, the APB ones in an APB reset
+  function automatic void lim_core_reset();
+    lim_value       = 0;
+    lim_hit         = '0;
+    lim_write_cycle = -1;
+    lim_pending     = '0;
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      lim_count[c] = 0;
+  endfunction
+
+  initial begin
+    lim_core_reset();
+    foreach (lim_last_sent[p])
+      lim_last_sent[p] = -1;
+  end
+
+  always @(negedge core_rst_n)
+    lim_core_reset();
+
+  always @(negedge apb_rst_n) begin
+    lim_irq    = 1'b0;
+    lim_enable = '0;
+  end
+
+  // ==========================================================================
+  // Uncorrectable-count limit: stimulus and checks
+  // ==========================================================================
+  // Uncorrectable stray status on a pseudo-channel, transferred from cycle due
+  function automatic void lim_push(int pc, longint due);
+    status_t s;
+    s = '{default: 0};
+    s.entry   = 6'(STRAY_ENTRY + pc % 16);
+    s.decided = 1'b1;
+    s.discard = 1'b1;
+    s.ue      = 1'b1;
+    s.due     = due;
+    sq[pc].push_back(s);
+  endfunction
+
+  // Stray statuses of one channel, as fast as status ready lets them go
+  task automatic lim_send(input int ch, input int count, input bit both);
+    int queued;
+    int first;
+    int last;
+    first  = 2 * ch;
+    last   = both ? 2 * ch + 1 : 2 * ch;
+    queued = 0;
+    while (queued < count) begin
+      for (int p = first; p <= last; p++)
+        if (queued < count && sq[p].size() == 0) begin
+          lim_push(p, cyc);
+          queued++;
+        end
+      tick(1);
+    end
+    for (int n = 0; sq[first].size() != 0 || sq[last].size() != 0 || sts_valid[first] || sts_valid[last]; n++) begin
+      tick(1);
+      if (n > 2000) begin
+        fail($sformatf("limit: statuses of channel %0d not taken", ch));
+        return;
+      end
+    end
+    tick(12);
+  endtask
+
+  task automatic lim_wr(input bit [11:0] addr, input bit [31:0] data);
+    apb_wr(addr, data);
+    if (addr == REG_LIMIT)
+      lim_value = data[15:0];
+    if (addr == REG_LIMIT_HIT)
+      lim_hit &= ~data[15:0];
+    if (addr == REG_IRQ_STATUS && data[2])
+      lim_irq = 1'b0;
+    if (addr == REG_IRQ_ENABLE)
+      lim_enable = data[2:0];
+    if (addr >= REG_UE_COUNT && addr < REG_CE_COUNT)
+      lim_count[(addr - REG_UE_COUNT) / 4] = 0;
+  endtask
+
+  // Reads come 12 core cycles or more after the last status, past the step and the cycle after
+  // it in which UE_LIMIT_HIT still reads 0, so the model compares both as they stand. Only the
+  // read trials of the edges test place a read in that cycle, and they expect the bit to lag.
+  task automatic lim_check(input string what, input int ch = -1);
+    apb_expect(REG_LIMIT, 32'(lim_value), 32'hFFFF_FFFF, {what, " UE_LIMIT"});
+    apb_expect(REG_LIMIT_HIT, 32'(lim_hit), 32'hFFFF_FFFF, {what, " UE_LIMIT_HIT"});
+    if (ch >= 0)
+      apb_expect(REG_UE_COUNT + 12'(4 * ch), 32'(lim_count[ch]), 32'hFFFF_FFFF, $sformatf("%s UE_COUNT[%0d]", what, ch));
+  endtask
+
+  task automatic lim_check_irq(input string what);
+    bit [31:0] st;
+    while (apb_cyc <= lim_event_apb + IRQ_EDGES_MAX)
+      @(posedge apb_clk);
+    apb_rd(REG_IRQ_STATUS, st);
+    if (st != {29'h0, lim_irq, irq_remap_seen, irq_refusal_seen})
+      fail($sformatf("%s: IRQ_STATUS %08h, expected limit %0d remap %0d refusal %0d", what, st, lim_irq, irq_remap_seen,
+                     irq_refusal_seen));
+    repeat (2) @(posedge apb_clk);
+    #(APB_DRIVE_DELAY);
+    if (ras_irq !== |(st[2:0] & lim_enable))
+      fail($sformatf("%s: ras_irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, ras_irq, st[2:0], lim_enable));
+  endtask
+
+  // ras_irq must rise within the bound after the next hit, with IRQ_STATUS[2] clear and enabled
+  int lim_irq_edges [int];
+
+  task automatic lim_wait_irq(input string what, input int events_before);
+    int edges;
+    wait (lim_events > events_before);
+    @(posedge core_clk);
+    edges = 0;
+    do begin
+      @(posedge apb_clk);
+      edges++;
+      #(APB_DRIVE_DELAY);
+    end while (ras_irq !== 1'b1 && edges <= IRQ_EDGES_MAX);
+    if (!lim_irq_edges.exists(edges))
+      lim_irq_edges[edges] = 0;
+    lim_irq_edges[edges]++;
+    if (edges < IRQ_EDGES_MIN || edges > IRQ_EDGES_MAX)
+      fail($sformatf("%s: ras_irq rose %0d apb_clk edges after the hit's status, expected %0d to %0d", what, edges,
+                     IRQ_EDGES_MIN, IRQ_EDGES_MAX));
+  endtask
+
+  // Write-1-to-clear of IRQ_STATUS[2] in every second APB cycle, back to back, while ras_irq
+  // pulses are counted. A setting in the cycle of a clear keeps the bit for two cycles.
+  bit lim_hammer_on    = 1'b0;
+  int lim_pulses       = 0;
+  int lim_long_pulses  = 0;
+
+  task automatic lim_hammer(input int writes);
+    bit [31:0] data;
+    bit        err;
+    bit        aborted;
+    int        high;
+    longint    last_write;
+    lim_pulses      = 0;
+    lim_long_pulses = 0;
+    lim_hammer_on   = 1'b1;
+    fork
+      begin
+        for (int k = 0; k < writes; k++) begin
+          apb_xfer(1'b1, REG_IRQ_STATUS, 32'h4, 4'hF, data, err, aborted);
+          if (err || aborted)
+            fail("limit: IRQ_STATUS clear refused");
+        end
+        lim_hammer_on = 1'b0;
+      end
+      begin
+        high       = 0;
+        last_write = -1;
+        while (lim_hammer_on || high != 0) begin
+          @(negedge apb_clk);
+          if (lim_hammer_on && apb_psel && apb_penable && apb_pready === 1'b1) begin
+            if (last_write >= 0 && apb_cyc - last_write != 2)
+              fail($sformatf("bench: IRQ_STATUS clears %0d APB cycles apart, not back to back", apb_cyc - last_write));
+            last_write = apb_cyc;
+          end
+          if (ras_irq === 1'b1)
+            high++;
+          else if (high != 0) begin
+            lim_pulses++;
+            if (high >= 2)
+              lim_long_pulses++;
+            if (high > 2)
+              fail($sformatf("limit: ras_irq high for %0d cycles under clears in every second cycle", high));
+            high = 0;
+          end
+        end
+      end
+    join
+    lim_irq = 1'b0;
+  endtask
+
+  // Count of channel ch to value, from 0 after a clear when needed
+  task automatic lim_count_to(input int ch, input int value);
+    if (lim_count[ch] > value)
+      lim_wr(REG_UE_COUNT + 12'(4 * ch), 32'h0);
+    if (value > lim_count[ch])
+      lim_send(ch, value - lim_count[ch], 1'b0);
+  endtask
+
+  // One status on each listed pseudo-channel in the same cycle
+  task automatic lim_together(input int pcs [$], input int offset);
+    longint t;
+    t = cyc + offset;
+    foreach (pcs[i])
+      lim_push(pcs[i], t);
+    tick(offset + 20);
+    foreach (pcs[i])
+      if (lim_last_sent[pcs[i]] != lim_last_sent[pcs[0]])
+        fail($sformatf("bench: statuses of pc %0d and pc %0d taken in cycles %0d and %0d, not together", pcs[0], pcs[i],
+                       lim_last_sent[pcs[0]], lim_last_sent[pcs[i]]));
+  endtask
+
+  // ==========================================================================
+  // Test: uncorrectable-count limit
+  // ==========================================================================
+  task automatic test_ue_limit();
+    bit [31:0] data;
+    bit        err;
+    bit        aborted;
+    int        events_before;
+
+    // Reset values, fields and refused partial writes
+    lim_check("reset", 0);
+    lim_check_irq("reset");
+    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
+    lim_wr(REG_LIMIT, 32'hFFFF_FFFF);
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF_FFFF);
+    lim_check("all ones written");
+    lim_wr(REG_LIMIT, 32'h5A5A_0003);
+    lim_check("upper bits written");
+    apb_xfer(1'b1, REG_LIMIT, 32'h0000_0007, 4'h3, data, err, aborted);
+    if (!err)
+      fail("UE_LIMIT write with pstrb 0011 without PSLVERR");
+    apb_xfer(1'b1, REG_LIMIT_HIT, 32'h0000_FFFF, 4'h1, data, err, aborted);
+    if (!err)
+      fail("UE_LIMIT_HIT write with pstrb 0001 without PSLVERR");
+    lim_check("partial writes");
+    lim_wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    apb_expect(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE all ones");
+    lim_wr(REG_IRQ_ENABLE, 32'h4);
+    apb_expect(REG_IRQ_ENABLE, 32'h4, 32'hFFFF_FFFF, "IRQ_ENABLE limit bit");
+
+    // A hit in every channel, made by either pseudo-channel
+    $display("ue_limit: every channel from cycle %0d", cyc);
+    lim_wr(REG_LIMIT, 32'd2);
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      lim_push(2 * c + 1 - c % 2, cyc + 1 + c % 3);
+    tick(30);
+    lim_check("one below the limit");
+    lim_check_irq("one below the limit");
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      events_before = lim_events;
+      lim_push(2 * c + c % 2, cyc + 2);
+      lim_wait_irq($sformatf("channel %0d", c), events_before);
+      apb_expect(REG_LIMIT_HIT, 32'(lim_hit), 32'hFFFF_FFFF, $sformatf("UE_LIMIT_HIT after the hit of channel %0d", c));
+      lim_check_irq($sformatf("hit of channel %0d", c));
+      lim_wr(REG_IRQ_STATUS, 32'h4);
+      lim_check_irq($sformatf("hit of channel %0d cleared", c));
+    end
+    lim_send(4, 3, 1'b1);
+    lim_check("counts past the limit", 4);
+    lim_check_irq("counts past the limit");
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF_0000);
+    lim_wr(REG_LIMIT_HIT, 32'h0000_5555);
+    lim_check("half the hits cleared");
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF_FFFF);
+    lim_check("all hits cleared");
+
+    // No limit: counts pass every value without a hit
+    $display("ue_limit: limit 0 from cycle %0d", cyc);
+    lim_wr(REG_LIMIT, 32'h0);
+    lim_wr(REG_UE_COUNT + 12'(4 * 5), 32'h0);
+    lim_send(5, 9, 1'b1);
+    lim_check("limit 0", 5);
+    lim_check_irq("limit 0");
+
+    // Limit written below, at and above a running count
+    $display("ue_limit: limit writes from cycle %0d", cyc);
+    lim_count_to(6, 10);
+    lim_wr(REG_LIMIT, 32'd5);
+    lim_check("limit written below the count", 6);
+    lim_send(6, 1, 1'b0);
+    lim_wr(REG_LIMIT, 32'd11);
+    lim_check("limit written at the count", 6);
+    lim_send(6, 1, 1'b0);
+    lim_check("step from the limit", 6);
+    lim_check_irq("limit written below and at the count");
+    lim_wr(REG_LIMIT, 32'd14);
+    lim_send(6, 1, 1'b0);
+    lim_check("one below a limit written above", 6);
+    events_before = lim_events;
+    fork
+      lim_send(6, 1, 1'b0);
+      lim_wait_irq("limit written above the count", events_before);
+    join
+    lim_check("limit written above the count", 6);
+    lim_check_irq("limit written above the count");
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+
+    // Count cleared, then at the limit again, first with the hit bit still set
+    $display("ue_limit: count cleared from cycle %0d", cyc);
+    lim_wr(REG_UE_COUNT + 12'(4 * 6), 32'h0);
+    lim_check("count cleared with the hit bit set", 6);
+    lim_send(6, 13, 1'b0);
+    lim_check_irq("count cleared, one below the limit");
+    events_before = lim_events;
+    fork
+      lim_send(6, 1, 1'b0);
+      lim_wait_irq("limit reached again", events_before);
+    join
+    lim_check("limit reached again", 6);
+    lim_wr(REG_LIMIT_HIT, 32'h0000_0040);
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+    lim_wr(REG_UE_COUNT + 12'(4 * 6), 32'h0);
+    lim_send(6, 14, 1'b1);
+    lim_check("limit reached a third time", 6);
+    lim_check_irq("limit reached a third time");
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+
+    // Steps of two: from limit-1 past it, from limit-2 onto it, from the limit above it
+    $display("ue_limit: steps of two from cycle %0d", cyc);
+    lim_wr(REG_LIMIT, 32'd5);
+    lim_count_to(7, 4);
+    lim_together('{14, 15}, 3);
+    lim_check("step of two past the limit", 7);
+    lim_count_to(7, 0);
+    lim_count_to(7, 3);
+    lim_wr(REG_LIMIT_HIT, 32'h0000_0080);
+    lim_together('{14, 15}, 3);
+    lim_check("step of two onto the limit", 7);
+    lim_wr(REG_LIMIT_HIT, 32'h0000_0080);
+    lim_together('{14, 15}, 3);
+    lim_check("step of two from the limit", 7);
+    lim_check_irq("steps of two");
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+    lim_check_irq("steps of two cleared");
+
+    // Two channels in one cycle make one setting, in two cycles two
+    $display("ue_limit: two channels from cycle %0d", cyc);
+    lim_wr(REG_LIMIT, 32'd3);
+    for (int c = 8; c < 12; c++)
+      lim_count_to(c, 2);
+    fork
+      lim_hammer(30);
+      begin
+        repeat (4) @(posedge apb_clk);
+        lim_together('{16, 19}, 2);
+      end
+    join
+    if (lim_pulses != 1)
+      fail($sformatf("two channels at the limit in one cycle: %0d settings of IRQ_STATUS[2], expected 1", lim_pulses));
+    lim_check("two channels in one cycle");
+    fork
+      lim_hammer(30);
+      begin
+        repeat (4) @(posedge apb_clk);
+        lim_push(20, cyc + 2);
+        lim_push(23, cyc + 3);
+      end
+    join
+    if (lim_pulses != 2)
+      fail($sformatf("two channels at the limit in consecutive cycles: %0d settings of IRQ_STATUS[2], expected 2",
+                     lim_pulses));
+    lim_check("two channels in consecutive cycles");
+    lim_check_irq("two channels");
+
+    // Hits meeting a clear of IRQ_STATUS[2]. The hits are 372 core cycles apart, an odd
+    // number of APB cycles less 124 ps, so they fall on alternate cycles of the clears.
+    $display("ue_limit: hits under clears from cycle %0d", cyc);
+    for (int c = 12; c < 16; c++)
+      lim_count_to(c, 2);
+    fork
+      lim_hammer(4 * 17 + 10);
+      begin
+        repeat (4) @(posedge apb_clk);
+        for (int c = 12; c < 16; c++) begin
+          lim_push(2 * c, cyc + 2);
+          tick(24 * 15 + 12);
+        end
+      end
+    join
+    if (lim_pulses != 4)
+      fail($sformatf("four hits under clears of IRQ_STATUS[2]: %0d settings seen", lim_pulses));
+    if (lim_long_pulses == 0)
+      fail("no hit's setting of IRQ_STATUS[2] met a clear in one APB cycle");
+    $display("ue_limit: %0d of 4 settings met a clear", lim_long_pulses);
+    lim_check("hits under clears");
+    lim_check_irq("hits under clears");
+
+    // ras_irq follows IRQ_STATUS[2] and IRQ_ENABLE[2]
+    $display("ue_limit: enable from cycle %0d", cyc);
+    lim_wr(REG_IRQ_ENABLE, 32'h0);
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
+    lim_count_to(3, 0);
+    lim_send(3, 3, 1'b0);
+    lim_check_irq("hit with the interrupt disabled");
+    lim_wr(REG_IRQ_ENABLE, 32'h3);
+    lim_check_irq("other enables");
+    lim_wr(REG_IRQ_ENABLE, 32'h4);
+    lim_check_irq("limit enable set");
+    lim_wr(REG_IRQ_STATUS, 32'h3);
+    lim_check_irq("other bits cleared");
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+    lim_check_irq("limit bit cleared");
+    lim_check("end", 3);
+    foreach (lim_irq_edges[e])
+      $display("ue_limit: ras_irq %0d apb_clk edges after the hit's status in %0d hits", e, lim_irq_edges[e]);
+  endtask
+
+  // ==========================================================================
+  // Test: uncorrectable-count limit across resets
+  // ==========================================================================
+  // ras_irq must hold its level over the next cycles of apb_clk
+  bit lim_steady_done = 1'b0;
+
+  task automatic lim_irq_steady(input string what, input int cycles, input bit level);
+    repeat (cycles) begin
+      @(negedge apb_clk);
+      if (ras_irq !== level) begin
+        fail($sformatf("%s: ras_irq %b, expected %b", what, ras_irq, level));
+        return;
+      end
+    end
+  endtask
+
+  // Traffic on every pseudo-channel but those of channel 2, which takes the stray statuses,
+  // and those of channels 10 and 11. Their rows are retired later, and wait_cmds needs a
+  // sequence whose ring slot has not yet held a write.
+  task automatic lim_traffic();
+    setup_random(1);
+    ue_pct = 0;
+    foreach (mode[p])
+      if (p inside {4, 5, [20:23]})
+        mode[p] = MODE_IDLE;
+  endtask
+
+  task automatic lim_core_reset_end(input string what);
+    set_mode_all(MODE_IDLE);
+    for (int p = 0; p < NUM_PC; p++)
+      release_all(p);
+    wait_init(what);
+    apb_wr(REG_CTRL, 32'h1);
+  endtask
+
+  // A hit's status transferred a number of core cycles before core_rst_n falls
+  task automatic lim_core_reset_hit(input int lead, input bit must_set);
+    bit [31:0] data;
+    longint    t;
+    lim_wr(REG_LIMIT, 32'd3);
+    lim_count_to(2, 2);
+    lim_traffic();
+    tick(100);
+    t = cyc + 3;
+    lim_push(4, t);
+    while (cyc < t + lead)
+      tick(1);
+    #(1234.0);
+    core_rst_n = 1'b0;
+    tick(20);
+    #(377.0);
+    core_rst_n = 1'b1;
+    lim_core_reset_end($sformatf("core reset %0d cycles after a hit", lead));
+    repeat (40) @(posedge apb_clk);
+    apb_rd(REG_IRQ_STATUS, data);
+    $display("ue_limit_reset: hit %0d core cycles before a core reset: IRQ_STATUS[2] %0d", lead, data[2]);
+    if (must_set && !data[2])
+      fail($sformatf("hit %0d core cycles before a core reset lost", lead));
+    lim_irq = data[2];
+    lim_check_irq($sformatf("hit %0d core cycles before a core reset", lead));
+    lim_check($sformatf("core reset %0d cycles after a hit", lead), 2);
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+  endtask
+
+  // A hit's status transferred a number of core cycles before apb_rst_n falls, then the
+  // first access after the reset. An earlier hit leaves IRQ_STATUS[2] set.
+  task automatic lim_apb_reset_hit(input int lead);
+    bit [31:0] data;
+    bit        err;
+    bit        aborted;
+    longint    t;
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
+    lim_count_to(2, 2);
+    lim_wr(REG_IRQ_ENABLE, 32'h4);
+    lim_send(2, 1, 1'b0);
+    lim_count_to(2, 2);
+    lim_check_irq("before an APB reset");
+    t = cyc + 3;
+    lim_push(4, t);
+    while (cyc < t + lead)
+      tick(1);
+    #(1111.0);
+    apb_rst_n = 1'b0;
+    repeat (6) @(posedge apb_clk);
+    #(2222.0);
+    apb_rst_n = 1'b1;
+    irq_remap_seen   = 1'b0;
+    irq_refusal_seen = 1'b0;
+    apb_xfer(1'b0, REG_IRQ_STATUS, 32'h0, 4'h0, data, err, aborted);
+    if (err || aborted || data != 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after an APB reset %0d cycles after a hit: %08h pslverr %0d",
+                     lead, data, err));
+    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after an APB reset");
+    lim_wr(REG_IRQ_ENABLE, 32'h7);
+    lim_irq_steady($sformatf("APB reset %0d cycles after a hit", lead), 40, 1'b0);
+    lim_check_irq($sformatf("APB reset %0d cycles after a hit", lead));
+    lim_check($sformatf("APB reset %0d cycles after a hit", lead), 2);
+  endtask
+
+  task automatic test_ue_limit_reset();
+    bit [31:0] data;
+    bit        err;
+    bit        aborted;
+    int        bank_index;
+    int        events_before;
+    int        remaps;
+    int        refusals;
+
+    // Core reset in traffic with IRQ_STATUS[2] set: the bit and ras_irq stay, the registers clear
+    $display("ue_limit_reset: core reset with the bit set from cycle %0d", cyc);
+    lim_wr(REG_IRQ_ENABLE, 32'h4);
+    lim_wr(REG_LIMIT, 32'd3);
+    lim_count_to(2, 2);
+    events_before = lim_events;
+    fork
+      lim_send(2, 1, 1'b0);
+      lim_wait_irq("before a core reset", events_before);
+    join
+    lim_count_to(9, 5);
+    lim_check("before a core reset", 2);
+    lim_traffic();
+    tick(200);
+    lim_steady_done = 1'b0;
+    fork
+      begin
+        lim_irq_steady("core reset with IRQ_STATUS[2] set", 40, 1'b1);
+        lim_steady_done = 1'b1;
+      end
+    join_none
+    #(1234.0);
+    core_rst_n = 1'b0;
+    tick(10);
+    apb_xfer(1'b0, REG_LIMIT_HIT, 32'h0, 4'h0, data, err, aborted);
+    if (!err || data != 32'h0)
+      fail($sformatf("UE_LIMIT_HIT read during a core reset: %08h pslverr %0d", data, err));
+    apb_xfer(1'b1, REG_LIMIT, 32'd9, 4'hF, data, err, aborted);
+    if (!err)
+      fail("UE_LIMIT write during a core reset answered without PSLVERR");
+    tick(5);
+    #(377.0);
+    core_rst_n = 1'b1;
+
+    // First access after the core reset: performed, or refused with PSLVERR and not performed
+    apb_xfer(1'b1, REG_LIMIT, 32'd7, 4'hF, data, err, aborted);
+    if (aborted)
+      fail("UE_LIMIT write in the first cycle after a core reset not answered");
+    if (!err)
+      lim_value = 7;
+    $display("ue_limit_reset: UE_LIMIT write in the first cycle after a core reset: pslverr %0d", err);
+    lim_core_reset_end("core reset with the bit set");
+    wait (lim_steady_done);
+    lim_check_irq("core reset with IRQ_STATUS[2] set");
+    lim_check("core reset with the bit set", 2);
+    apb_expect(REG_UE_COUNT + 12'(4 * 9), 32'h0, 32'hFFFF_FFFF, "UE_COUNT[9] after a core reset");
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+
+    // Core reset with nothing in flight sets nothing, and an APB-domain access right after it completes
+    $display("ue_limit_reset: quiet core reset from cycle %0d", cyc);
+    core_reset_pulse(20);
+    apb_xfer(1'b0, REG_IRQ_STATUS, 32'h0, 4'h0, data, err, aborted);
+    if (err || aborted || data != 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after a core reset: %08h pslverr %0d", data, err));
+    lim_core_reset_end("quiet core reset");
+    lim_irq_steady("after a quiet core reset", 30, 1'b0);
+    lim_check_irq("quiet core reset");
+
+    // Hit in flight at a core reset. A hit 30 core cycles before it must be seen: its request
+    // is raised within 6 cycles and stays for more than one apb_clk period (12 cycles).
+    $display("ue_limit_reset: hits in flight at a core reset from cycle %0d", cyc);
+    lim_core_reset_hit(30, 1'b1);
+    lim_core_reset_hit(2, 1'b0);
+    lim_core_reset_hit(8, 1'b0);
+
+    // The handshake works after the core resets
+    lim_wr(REG_LIMIT, 32'd2);
+    lim_count_to(2, 1);
+    lim_wr(REG_IRQ_ENABLE, 32'h4);
+    events_before = lim_events;
+    fork
+      lim_send(2, 1, 1'b0);
+      lim_wait_irq("first hit after the core resets", events_before);
+    join
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+
+    // Hits in flight at an APB reset, in traffic, leave IRQ_STATUS[2] clear after it
+    $display("ue_limit_reset: hits in flight at an APB reset from cycle %0d", cyc);
+    lim_wr(REG_LIMIT, 32'd3);
+    lim_traffic();
+    tick(100);
+    lim_apb_reset_hit(2);
+    lim_apb_reset_hit(9);
+    lim_apb_reset_hit(30);
+    drain(3000, "ue_limit_reset");
+
+    // A hit, a remap and a refusal during an APB reset set nothing after it
+    $display("ue_limit_reset: events during an APB reset from cycle %0d", cyc);
+    set_mode_all(MODE_DIRECTED);
+    sts_hold_all = 1'b1;
+    bank_index = 22 * 16 + 5;
+    table_write(TABLE_FREE_MASK, bank_index, 64'hFFFF_FFFF);
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
+    lim_count_to(2, 2);
+    remaps   = remap_cnt;
+    refusals = refusal_cnt;
+    @(posedge apb_clk);
+    #(1111.0);
+    apb_rst_n = 1'b0;
+    tick(40);
+    retire_once(20, 3, 15'h0B0B, "remap during an APB reset");
+    retire_once(22, 5, 15'h0D0D, "refusal during an APB reset");
+    lim_send(2, 1, 1'b0);
+    if (remap_cnt != remaps + 1 || refusal_cnt != refusals + 1)
+      fail($sformatf("bench: %0d remaps and %0d refusals during the APB reset, expected one each", remap_cnt - remaps,
+                     refusal_cnt - refusals));
+    tick(60);
+    @(posedge apb_clk);
+    #(2222.0);
+    apb_rst_n = 1'b1;
+    irq_remap_seen   = 1'b0;
+    irq_refusal_seen = 1'b0;
+    apb_xfer(1'b0, REG_LIMIT_HIT, 32'h0, 4'h0, data, err, aborted);
+    if (err || aborted || data != 32'(lim_hit))
+      fail($sformatf("UE_LIMIT_HIT read in the first cycle after an APB reset: %08h pslverr %0d, expected %08h", data, err,
+                     lim_hit));
+    lim_wr(REG_IRQ_ENABLE, 32'h7);
+    lim_irq_steady("after events during an APB reset", 40, 1'b0);
+    lim_check_irq("events during an APB reset");
+    lim_check("events during an APB reset", 2);
+    apb_expect(REG_REMAP_COUNT, 32'(remap_cnt), 32'hFFFF, "REMAP_COUNT after an APB reset");
+    apb_expect(REG_REFUSAL_COUNT, 32'(refusal_cnt), 32'hFFFF, "REFUSAL_COUNT after an APB reset");
+
+    // Every event sets its bit again after the APB reset
+    $display("ue_limit_reset: events after an APB reset from cycle %0d", cyc);
+    retire_once(20, 3, 15'h0E0E, "remap after an APB reset");
+    retire_once(22, 5, 15'h0F0F, "refusal after an APB reset");
+    lim_wr(REG_LIMIT_HIT, 32'hFFFF);
+    lim_count_to(2, 2);
+    events_before = lim_events;
+    lim_send(2, 1, 1'b0);
+    sts_hold_all = 1'b0;
+    drain(1000, "ue_limit_reset");
+    lim_check_irq("events after an APB reset");
+    lim_check("events after an APB reset", 2);
+  endtask
+
+  // ==========================================================================
+  // Test: saturated count at the largest limit
+  // ==========================================================================
+  // Both pseudo-channels of channel 1 send stray statuses as fast as status ready allows, which
+  // is four in three cycles, so the count needs about 49,000 cycles to saturate
+  task automatic test_ue_limit_saturate();
+    lim_wr(REG_IRQ_ENABLE, 32'h4);
+    lim_wr(REG_LIMIT, 32'hFFFF);
+    lim_send(1, 16'hFFFE, 1'b1);
+    lim_check("one below the largest limit", 1);
+    lim_check_irq("one below the largest limit");
+    lim_together('{2, 3}, 3);
+    if (lim_count[1] != 16'hFFFF)
+      fail($sformatf("bench: count %0d after the step of two into saturation", lim_count[1]));
+    lim_check("step of two into saturation", 1);
+    lim_check_irq("step of two into saturation");
+    lim_wr(REG_LIMIT_HIT, 32'h2);
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+    lim_send(1, 40, 1'b1);
+    lim_wr(REG_LIMIT, 32'hFFFF);
+    lim_send(1, 1, 1'b0);
+    lim_check("saturated count", 1);
+    lim_check_irq("saturated count");
+  endtask
+
+  // ==========================================================================
+  // Test: a step in the core cycle of a register write
+  // ==========================================================================
+  // The core domain performs an APB write in a cycle that the pins do not show, at a fixed
+  // distance from the first core edge after the APB edge that samples the setup phase, as
+  // long as the bridge is idle. The trial starts the write on a known APB edge, sends one
+  // stray status at an offset from that core edge, and reads back the hit bit and the count.
+  // APB edges drift 4 ps a cycle against the core edges, so the trial waits for an edge that
+  // keeps the next few APB edges at least 40 ps ahead of their core edges.
+  longint lim_trial_taken;
+
+  // Offset of the status whose step meets a register write. Until it is found, the trials
+  // take the hit bits and the count from the block, and after it the model places the write.
+  bit lim_meet_known = 1'b0;
+  int lim_meet       = 0;
+
+  // One access of a trial, with a stray status of channel ch at an offset from the core edge
+  task automatic lim_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input int ch,
+                            input int offset, output bit [31:0] rdata);
+    bit        err;
+    bit        aborted;
+    realtime   setup_edge;
+    longint    base;
+    longint    first;
+    rdata = '0;
+    repeat (10) @(posedge apb_clk);
+    forever begin
+      @(posedge apb_clk);
+      setup_edge = $realtime + APB_PERIOD_PS;
+      first = longint'($floor((setup_edge - core_period_ps / 2) / core_period_ps)) + 1;
+      if (realtime'(core_period_ps / 2 + first * core_period_ps) - setup_edge >= 40.0)
+        break;
+    end
+    base = first;
+    #(APB_DRIVE_DELAY);
+    if (cyc + 2 >= base + offset) begin
+      fail($sformatf("bench: offset %0d too early for a trial", offset));
+      return;
+    end
+    lim_push(2 * ch, base + offset);
+    if (lim_meet_known && write) begin
+      lim_write_cycle = base + lim_meet;
+      lim_write_addr  = addr;
+      lim_write_data  = wdata[15:0];
+    end
+    fork
+      begin
+        apb_xfer(write, addr, wdata, 4'hF, rdata, err, aborted);
+        if (err || aborted)
+          fail($sformatf("trial %0s %03h refused", write ? "write" : "read", addr));
+      end
+      begin
+        @(posedge apb_clk);
+        @(posedge core_clk);
+        if (cyc != base)
+          fail($sformatf("bench: first core edge after the setup edge is cycle %0d, computed %0d", cyc, base));
+      end
+    join
+    tick(30);
+    lim_trial_taken = lim_last_sent[2 * ch];
+    if (lim_last_sent[2 * ch] != base + offset)
+      fail($sformatf("bench: trial status taken in cycle %0d, not %0d", lim_last_sent[2 * ch], base + offset));
+  endtask
+
+  task automatic lim_trial(input bit [11:0] addr, input bit [31:0] wdata, input int ch, input int offset,
+                           output bit hit, output int count);
+    bit [31:0] data;
+    lim_access(1'b1, addr, wdata, ch, offset, data);
+    apb_rd(REG_LIMIT_HIT, data);
+    hit = data[ch];
+    if (!lim_meet_known)
+      lim_hit = data[15:0];
+    else if (data[15:0] != lim_hit)
+      fail($sformatf("trial write %03h = %08h, status at offset %0d: UE_LIMIT_HIT %04h, model %04h", addr, wdata,
+                     offset - lim_meet, data[15:0], lim_hit));
+    apb_rd(REG_UE_COUNT + 12'(4 * ch), data);
+    count = data;
+    if (!lim_meet_known)
+      lim_count[ch] = count;
+    else if (count != lim_count[ch])
+      fail($sformatf("trial write %03h = %08h, status at offset %0d: UE_COUNT[%0d] %0d, model %0d", addr, wdata,
+                     offset - lim_meet, ch, count, lim_count[ch]));
+    if (addr == REG_LIMIT && !lim_meet_known)
+      lim_value = wdata[15:0];
+    lim_write_cycle = -1;
+  endtask
+
+  // Limit, a count of 0 and the hit bit before a trial
+  task automatic lim_prepare(input int ch, input int limit, input bit hit_bit);
+    if (hit_bit && !lim_hit[ch]) begin
+      if (lim_value != 1)
+        lim_wr(REG_LIMIT, 32'd1);
+      lim_count_to(ch, 0);
+      lim_send(ch, 1, 1'b0);
+    end
+    if (!hit_bit && lim_hit[ch])
+      lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
+    if (lim_value != limit)
+      lim_wr(REG_LIMIT, 32'(limit));
+    lim_count_to(ch, 0);
+  endtask
+
+  // Outcome of a clear of UE_COUNT against one step from 0 to a limit of 1: the step comes
+  // before the clear (hit, count 0), in its cycle (no hit, count 0) or after it (hit, count 1)
+  localparam int STEP_BEFORE = 0;
+  localparam int STEP_MEETS  = 1;
+  localparam int STEP_AFTER  = 2;
+
+  task automatic lim_clear_trial(input int ch, input int offset, output int outcome);
+    bit hit;
+    int count;
+    lim_prepare(ch, 1, 1'b0);
+    lim_trial(REG_UE_COUNT + 12'(4 * ch), 32'h0, ch, offset, hit, count);
+    if (hit && count == 0)
+      outcome = STEP_BEFORE;
+    else if (!hit && count == 0)
+      outcome = STEP_MEETS;
+    else if (hit && count == 1)
+      outcome = STEP_AFTER;
+    else begin
+      outcome = -1;
+      fail($sformatf("clear of UE_COUNT against a step at offset %0d: hit %0d count %0d", offset, hit, count));
+    end
+  endtask
+
+  task automatic test_ue_limit_edges();
+    int ch;
+    int low;
+    int high;
+    int middle;
+    int meet;
+    int outcome;
+    bit hit;
+    int count;
+    int offsets [5];
+    bit clear_expect [5];
+    bit raise_expect [5];
+    bit lower_expect [5];
+    int seen;
+    int last_seen;
+    bit [31:0] data;
+
+    // Offset whose step meets the write: a clear in the cycle of a step leaves count 0 and no hit
+    ch   = 13;
+    low  = -8;
+    high = 40;
+    meet = NEVER[30:0];
+    while (high - low > 1 && meet == NEVER[30:0]) begin
+      middle = (low + high) / 2;
+      lim_clear_trial(ch, middle, outcome);
+      $display("ue_limit_edges: clear of UE_COUNT, step at offset %0d: %0s", middle,
+               outcome == STEP_BEFORE ? "before" : outcome == STEP_MEETS ? "in the same cycle" : "after");
+      if (outcome == STEP_BEFORE)
+        low = middle;
+      else if (outcome == STEP_AFTER)
+        high = middle;
+      else if (outcome == STEP_MEETS)
+        meet = middle;
+      else
+        break;
+    end
+    if (meet == NEVER[30:0]) begin
+      fail($sformatf("no step met a clear of UE_COUNT: offset %0d before it, offset %0d after it", low, high));
+      return;
+    end
+    lim_meet       = meet;
+    lim_meet_known = 1'b1;
+    lim_clear_trial(ch, meet - 1, outcome);
+    if (outcome != STEP_BEFORE)
+      fail($sformatf("clear of UE_COUNT: step at offset %0d not before it", meet - 1));
+    lim_clear_trial(ch, meet + 1, outcome);
+    if (outcome != STEP_AFTER)
+      fail($sformatf("clear of UE_COUNT: step at offset %0d not after it", meet + 1));
+
+    // A hit sets its bit one core cycle after the step, so a clear at that edge loses and a
+    // clear at the step's own edge comes first
+    offsets      = '{meet - 2, meet - 1, meet, meet + 1, meet + 2};
+    clear_expect = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
+    raise_expect = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
+    lower_expect = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
+    foreach (offsets[i]) begin
+      lim_prepare(ch, 1, 1'b1);
+      lim_trial(REG_LIMIT_HIT, 32'(1 << ch), ch, offsets[i], hit, count);
+      if (hit != clear_expect[i])
+        fail($sformatf("UE_LIMIT_HIT clear and a hit %0d cycles from it (status in cycle %0d): bit %0d, expected %0d",
+                       offsets[i] - meet, lim_trial_taken, hit, clear_expect[i]));
+    end
+
+    // A step at the edge of a UE_LIMIT write sets no hit, earlier steps meet the old limit and
+    // later ones the new limit. After the write's own step the count stands at the limit, so
+    // the next steps set nothing either.
+    foreach (offsets[i]) begin
+      lim_prepare(ch, 0, 1'b0);
+      lim_trial(REG_LIMIT, 32'd1, ch, offsets[i], hit, count);
+      if (hit != raise_expect[i])
+        fail($sformatf("UE_LIMIT written from 0 to 1 and a step to 1 %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
+                       offsets[i] - meet, lim_trial_taken, hit, raise_expect[i]));
+      lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
+      lim_wr(REG_IRQ_STATUS, 32'h4);
+      lim_send(ch, 1, 1'b0);
+      lim_together('{2 * ch, 2 * ch + 1}, 3);
+      lim_check($sformatf("steps after a limit write %0d cycles from a step", offsets[i] - meet), ch);
+      if (lim_hit[ch])
+        fail("model: hit after the count reached the limit");
+      lim_check_irq($sformatf("steps after a limit write %0d cycles from a step", offsets[i] - meet));
+    end
+
+    // The same with the count above the old limit, and with the old limit above the new one. A
+    // step onto the new limit at the write's edge is not reported by the next step either.
+    for (int v = 0; v < 2; v++)
+      for (int k = -1; k <= 2; k++) begin
+        lim_prepare(ch, v == 0 ? 1 : 5, 1'b0);
+        lim_count_to(ch, v == 0 ? 2 : 0);
+        if (lim_hit[ch])
+          lim_wr(REG_LIMIT_HIT, 32'(1 << ch));
+        lim_trial(REG_LIMIT, v == 0 ? 32'd3 : 32'd1, ch, meet + k, hit, count);
+        if (hit != (k >= 1))
+          fail($sformatf("UE_LIMIT written from %0d to %0d and a step to it %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
+                         v == 0 ? 1 : 5, v == 0 ? 3 : 1, k, lim_trial_taken, hit, k >= 1));
+        if (k == 0) begin
+          lim_send(ch, 1, 1'b0);
+          lim_check($sformatf("step after a limit write from %0d at the step's edge", v == 0 ? 1 : 5), ch);
+          if (lim_hit[ch])
+            fail("model: hit after the count reached the limit at the write's edge");
+        end
+      end
+
+    // A limit written at or below the count sets nothing, for steps of one and two
+    for (int below = 0; below <= 1; below++) begin
+      lim_prepare(ch, 0, 1'b0);
+      lim_count_to(ch, 6);
+      lim_wr(REG_LIMIT, 32'(6 - below));
+      lim_send(ch, 1, 1'b0);
+      lim_together('{2 * ch, 2 * ch + 1}, 3);
+      lim_send(ch, 3, 1'b1);
+      lim_check(below ? "limit written below the count" : "limit written at the count", ch);
+      if (lim_hit[ch])
+        fail("model: hit after a limit written at or below the count");
+      lim_check_irq(below ? "limit written below the count" : "limit written at the count");
+    end
+    foreach (offsets[i]) begin
+      lim_prepare(ch, 1, 1'b0);
+      lim_trial(REG_LIMIT, 32'd0, ch, offsets[i], hit, count);
+      if (hit != lower_expect[i])
+        fail($sformatf("UE_LIMIT written from 1 to 0 and a step to 1 %0d cycles from it (status in cycle %0d): hit %0d, expected %0d",
+                       offsets[i] - meet, lim_trial_taken, hit, lower_expect[i]));
+    end
+
+    // Reads against a step. The last offset whose step a read of UE_COUNT returns puts the read
+    // in the cycle after the step's edge, where UE_LIMIT_HIT must still read 0.
+    last_seen = NEVER[30:0];
+    for (int k = -4; k <= 3; k++) begin
+      lim_prepare(ch, 1, 1'b0);
+      lim_access(1'b0, REG_UE_COUNT + 12'(4 * ch), 32'h0, ch, meet + k, data);
+      seen = data == 32'h1;
+      if (data > 32'h1 || (seen && k > -4 && last_seen != k - 1))
+        fail($sformatf("UE_COUNT read against a step %0d cycles from the write's edge: %0d", k, data));
+      if (seen)
+        last_seen = k;
+    end
+    $display("ue_limit_edges: a read returns the step %0d core cycles from the write's edge", last_seen);
+    if (last_seen == NEVER[30:0] || last_seen == 3)
+      fail("bench: no read of UE_COUNT against a step fell in the window");
+    else begin
+      lim_prepare(ch, 1, 1'b0);
+      lim_access(1'b0, REG_LIMIT_HIT, 32'h0, ch, meet + last_seen, data);
+      if (data[ch])
+        fail("UE_LIMIT_HIT read in the core cycle after the count's step reads 1");
+      lim_check("read in the core cycle after the step", ch);
+      lim_prepare(ch, 1, 1'b0);
+      lim_access(1'b0, REG_LIMIT_HIT, 32'h0, ch, meet + last_seen - 1, data);
+      if (!data[ch])
+        fail("UE_LIMIT_HIT read two core cycles after the count's step reads 0");
+      lim_check("read two core cycles after the step", ch);
+    end
+
+    // The write's cycle has not moved
+    lim_clear_trial(ch, meet, outcome);
+    if (outcome != STEP_MEETS)
+      fail($sformatf("clear of UE_COUNT no longer meets the step at offset %0d", meet));
+    $display("ue_limit_edges: writes meet the step of a status %0d core cycles after the setup edge", meet);
+    lim_check("edges", ch);
+    lim_wr(REG_IRQ_STATUS, 32'h4);
+    lim_check_irq("edges");
+  endtask
+
   bit test_go   = 1'b0;
   bit test_done = 1'b0;
 
@@ -4205,10 +5250,68 @@
     end
   end
 
+  // The limit run takes the edges and the resets after the register checks, with both
+  // domains reset before each part
+  task automatic lim_restart(input string what);
+    $display("ue_limit: both resets before the %s from cycle %0d", what, cyc);
+    set_mode_all(MODE_IDLE);
+    drain(3000, what);
+    #(1234.0);
+    core_rst_n = 1'b0;
+    apb_rst_n  = 1'b0;
+    tick(20);
+    #(377.0);
+    apb_rst_n        = 1'b1;
+    irq_remap_seen   = 1'b0;
+    irq_refusal_seen = 1'b0;
+    #(4321.0);
+    core_rst_n = 1'b1;
+    lim_core_reset_end(what);
+    lim_check({what, ", reset values"});
+    lim_check_irq({what, ", reset values"});
+  endtask
+
+  initial begin : run_ue_limit
+    wait (test_go);
+    if (test_name == "ue_limit") begin
+      test_ue_limit();
+      lim_restart("edges");
+      test_ue_limit_edges();
+      lim_restart("resets");
+      test_ue_limit_reset();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_ue_limit_edges
+    wait (test_go);
+    if (test_name == "ue_limit_edges") begin
+      test_ue_limit_edges();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_ue_limit_reset
+    wait (test_go);
+    if (test_name == "ue_limit_reset") begin
+      test_ue_limit_reset();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_ue_limit_saturate
+    wait (test_go);
+    if (test_name == "ue_limit_saturate") begin
+      test_ue_limit_saturate();
+      test_done = 1'b1;
+    end
+  end
+
   initial begin : run_unknown
     wait (test_go);
     if (!(test_name inside {"workload", "latency", "random", "retire_a", "retire_b", "reset_core", "reset_apb",
-                            "registers", "entries", "completion", "survivors"})) begin
+                            "registers", "entries", "completion", "survivors",
+                            "ue_limit", "ue_limit_edges", "ue_limit_reset", "ue_limit_saturate"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1'b1;
     end
@@ -4263,14 +5366,18 @@
   // Watchdog
   localparam longint WATCHDOG_CYCLES = 40000;
   localparam longint SURVIVOR_CYCLES = 70000;
+  localparam longint LIMIT_CYCLES    = 70000;
 
   longint watchdog_limit = WATCHDOG_CYCLES;
 
-  // The survivors run counts past 0x8000 statuses, so it has a longer limit
+  // The survivors run counts past 0x8000 statuses and the saturation run to 0xFFFF, so they
+  // have longer limits, as has the limit run with its three parts
   initial begin : watchdog
     string text;
     if ($value$plusargs("test=%s", text) && text == "survivors")
       watchdog_limit = SURVIVOR_CYCLES;
+    if (text inside {"ue_limit", "ue_limit_saturate"})
+      watchdog_limit = LIMIT_CYCLES;
     wait (cyc >= watchdog_limit);
     fail($sformatf("watchdog: run did not end in %0d core cycles", watchdog_limit));
     $finish;
