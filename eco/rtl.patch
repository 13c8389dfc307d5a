diff -ruN a/rtl/ras_pkg.sv b/rtl/ras_pkg.sv
--- a/rtl/ras_pkg.sv
+++ b/rtl/ras_pkg.sv
@@ -167,6 +167,8 @@
   localparam logic [11:0] REG_REMAP_COUNT    = 12'h140;
   localparam logic [11:0] REG_REFUSAL_COUNT  = 12'h144;
   localparam logic [11:0] REG_REPEAT_COUNT   = 12'h148;
+  localparam logic [11:0] REG_UE_LIMIT       = 12'h150;
+  localparam logic [11:0] REG_UE_LIMIT_HIT   = 12'h154;
   localparam logic [11:0] REG_UE_COUNT       = 12'h200;
   localparam logic [11:0] REG_CE_COUNT       = 12'h240;
 
diff -ruN a/rtl/top/ras_apb_regs.sv b/rtl/top/ras_apb_regs.sv
--- a/rtl/top/ras_apb_regs.sv
+++ b/rtl/top/ras_apb_regs.sv
@@ -10,20 +10,21 @@
   input  logic        reset,
   input  logic        write,
   input  logic [11:0] address,
-  input  logic [1:0]  wdata,
+  input  logic [2:0]  wdata,
   output logic [31:0] rdata,
   input  logic        refusal_event,
   input  logic        remap_event,
+  input  logic        limit_event,
   output logic        irq
 );
 
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
-  logic [1:0] status_clear;
-  logic [1:0] status_set;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
+  logic [2:0] status_clear;
+  logic [2:0] status_set;
 
-  assign status_clear = (write && address == REG_IRQ_STATUS) ? wdata[1:0] : 2'b00;
-  assign status_set   = {remap_event, refusal_event};
+  assign status_clear = (write && address == REG_IRQ_STATUS) ? wdata : 3'b000;
+  assign status_set   = {limit_event, remap_event, refusal_event};
 
   // A new event wins over a clear in the same cycle
   always_ff @(posedge clk) begin
@@ -34,7 +35,7 @@
     end else begin
       irq_status <= (irq_status & ~status_clear) | status_set;
       if (write && address == REG_IRQ_ENABLE) begin
-        irq_enable <= wdata[1:0];
+        irq_enable <= wdata;
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -43,8 +44,8 @@
   always_comb begin
     case (address)
       REG_ID:         rdata = RAS_ID_VALUE;
-      REG_IRQ_STATUS: rdata = {30'b0, irq_status};
-      REG_IRQ_ENABLE: rdata = {30'b0, irq_enable};
+      REG_IRQ_STATUS: rdata = {29'b0, irq_status};
+      REG_IRQ_ENABLE: rdata = {29'b0, irq_enable};
       default:        rdata = '0;
     endcase
   end
diff -ruN a/rtl/top/ras_bridge_apb.sv b/rtl/top/ras_bridge_apb.sv
--- a/rtl/top/ras_bridge_apb.sv
+++ b/rtl/top/ras_bridge_apb.sv
@@ -68,7 +68,7 @@
                  || paddr == REG_TABLE_WDATA_HI || paddr == REG_TABLE_CMD
                  || paddr == REG_TABLE_RDATA_LO || paddr == REG_TABLE_RDATA_HI
                  || paddr == REG_REMAP_COUNT || paddr == REG_REFUSAL_COUNT
-                 || paddr == REG_REPEAT_COUNT
+                 || paddr == REG_REPEAT_COUNT || paddr == REG_UE_LIMIT || paddr == REG_UE_LIMIT_HIT
                  || (paddr[11:6] == REG_UE_COUNT[11:6] && paddr[1:0] == 2'b00)
                  || (paddr[11:6] == REG_CE_COUNT[11:6] && paddr[1:0] == 2'b00);
   end
diff -ruN a/rtl/top/ras_event_handshake.sv b/rtl/top/ras_event_handshake.sv
--- a/rtl/top/ras_event_handshake.sv
+++ b/rtl/top/ras_event_handshake.sv
@@ -20,6 +20,7 @@
   logic acknowledge;
   logic acknowledge_sync;
   logic request_sync;
+  logic apb_in_reset;
 
   // Core side
   ras_sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
@@ -29,14 +30,23 @@
     .q     (acknowledge_sync)
   );
 
-  assign launch = (pending | core_event) & ~request & ~acknowledge_sync;
+  // Events raised while the APB domain is in reset are dropped here, so that
+  // none is gathered and sent once the reset ends
+  ras_sync_2ff #(.WIDTH(1)) u_reset_state_sync (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (apb_reset),
+    .q     (apb_in_reset)
+  );
+
+  assign launch = (pending | core_event) & ~request & ~acknowledge_sync & ~apb_in_reset;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       request <= 1'b0;
       pending <= 1'b0;
     end else begin
-      pending <= (pending | core_event) & ~launch;
+      pending <= (pending | core_event) & ~launch & ~apb_in_reset;
       if (launch) begin
         request <= 1'b1;
       end else if (acknowledge_sync) begin
@@ -53,12 +63,11 @@
     .q     (request_sync)
   );
 
+  // The APB side acknowledges whatever request it sees, also during its own
+  // reset, so that an event raised while the APB domain is in reset is
+  // answered and dropped there instead of setting its bit once the reset ends
   always_ff @(posedge apb_clk) begin
-    if (apb_reset) begin
-      acknowledge <= 1'b0;
-    end else begin
-      acknowledge <= request_sync;
-    end
+    acknowledge <= request_sync;
   end
 
   assign apb_event = request_sync & ~acknowledge;
diff -ruN a/rtl/top/ras_top.sv b/rtl/top/ras_top.sv
--- a/rtl/top/ras_top.sv
+++ b/rtl/top/ras_top.sv
@@ -348,6 +348,10 @@
   logic                    refusal_event;
   logic                    apb_remap_event;
   logic                    apb_refusal_event;
+  logic [31:0]             regs_rdata;
+  logic [31:0]             limit_rdata;
+  logic                    limit_event;
+  logic                    apb_limit_event;
 
   ras_core_regs u_core_regs (
     .clk             (core_clk),
@@ -357,7 +361,7 @@
     .access_address  (access_address),
     .access_wdata    (access_wdata),
     .access_done     (access_done),
-    .access_rdata    (access_rdata),
+    .access_rdata    (regs_rdata),
     .access_error    (access_error),
     .spine_enable    (spine_enable),
     .spine_discard   (spine_discard),
@@ -398,6 +402,30 @@
     .refusal_event (refusal_event)
   );
 
+  // Uncorrectable-count limit; its registers are read beside the others
+  ras_ue_limit u_ue_limit (
+    .clk            (core_clk),
+    .reset          (core_reset),
+    .access_start   (access_start),
+    .access_write   (access_write),
+    .access_address (access_address),
+    .access_wdata   (access_wdata),
+    .ue_count       (ue_count),
+    .access_rdata   (limit_rdata),
+    .hit_event      (limit_event)
+  );
+
+  assign access_rdata = regs_rdata | limit_rdata;
+
+  ras_event_handshake u_limit_crossing (
+    .core_clk   (core_clk),
+    .core_reset (core_reset),
+    .core_event (limit_event),
+    .apb_clk    (apb_clk),
+    .apb_reset  (apb_reset),
+    .apb_event  (apb_limit_event)
+  );
+
   ras_event_handshake u_refusal_crossing (
     .core_clk   (core_clk),
     .core_reset (core_reset),
@@ -421,10 +449,11 @@
     .reset         (apb_reset),
     .write         (local_write),
     .address       (apb_paddr),
-    .wdata         (apb_pwdata[1:0]),
+    .wdata         (apb_pwdata[2:0]),
     .rdata         (local_rdata),
     .refusal_event (apb_refusal_event),
     .remap_event   (apb_remap_event),
+    .limit_event   (apb_limit_event),
     .irq           (ras_irq)
   );
 
diff -ruN a/rtl/top/ras_ue_limit.sv b/rtl/top/ras_ue_limit.sv
--- a/rtl/top/ras_ue_limit.sv
+++ b/rtl/top/ras_ue_limit.sv
@@ -0,0 +1,93 @@
+// ============================================================================
+// ras_ue_limit.sv
+// Uncorrectable-count limit: UE_LIMIT, UE_LIMIT_HIT and the limit event
+// ============================================================================
+
+module ras_ue_limit
+  import ras_pkg::*;
+(
+  input  logic                    clk,
+  input  logic                    reset,
+
+  input  logic                    access_start,
+  input  logic                    access_write,
+  input  logic [11:0]             access_address,
+  // Fields sit in [15:0]; the upper half is ignored on writes
+  // verilator lint_off UNUSEDSIGNAL
+  input  logic [31:0]             access_wdata,
+  // verilator lint_on UNUSEDSIGNAL
+
+  input  logic [15:0]             ue_count [NUM_CHANNELS],
+
+  output logic [31:0]             access_rdata,
+  output logic                    hit_event
+);
+
+  logic                    write_strobe;
+  logic                    limit_write;
+  logic [15:0]             limit;
+  logic                    limit_changed;
+  logic [NUM_CHANNELS-1:0] reached;
+  logic [NUM_CHANNELS-1:0] at_limit;
+  logic [NUM_CHANNELS-1:0] hit;
+  logic [NUM_CHANNELS-1:0] hit_flags;
+  logic [NUM_CHANNELS-1:0] hit_clear;
+
+  assign write_strobe = access_start & access_write;
+  assign limit_write  = write_strobe && access_address == REG_UE_LIMIT;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      limit <= '0;
+    end else if (limit_write) begin
+      limit <= access_wdata[15:0];
+    end
+  end
+
+  // Each count is compared with the limit as it stands, and at_limit holds
+  // the compare of the cycle before. A count that is at or above the limit
+  // and was below it a cycle earlier reached it by the step at the last
+  // edge, so the hit is known one cycle after that step, from flops alone,
+  // and UE_LIMIT_HIT is set one cycle after the count. The cycle after a
+  // limit write compares the new limit with a flag of the old one, so it sets
+  // no hit.
+  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
+    assign reached[c] = ue_count[c] >= limit;
+  end
+
+  assign hit = {NUM_CHANNELS{(limit != '0) & ~limit_changed}} & reached & ~at_limit;
+
+  // A set wins over a clear in the same cycle
+  assign hit_clear = (write_strobe && access_address == REG_UE_LIMIT_HIT) ? access_wdata[NUM_CHANNELS-1:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      at_limit      <= '1;
+      limit_changed <= 1'b0;
+      hit_flags     <= '0;
+      hit_event     <= 1'b0;
+    end else begin
+      at_limit      <= reached;
+      limit_changed <= limit_write;
+      hit_flags     <= (hit_flags & ~hit_clear) | hit;
+      hit_event     <= |hit;
+    end
+  end
+
+  // Read data from registered selects, as the other core-domain registers
+  logic read_limit;
+  logic read_hit;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      read_limit <= 1'b0;
+      read_hit   <= 1'b0;
+    end else begin
+      read_limit <= access_address == REG_UE_LIMIT;
+      read_hit   <= access_address == REG_UE_LIMIT_HIT;
+    end
+  end
+
+  assign access_rdata = {16'b0, ({16{read_limit}} & limit) | ({16{read_hit}} & hit_flags)};
+
+endmodule
