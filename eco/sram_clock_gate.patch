--- a/rtl/norfork_moment_store.sv
+++ b/rtl/norfork_moment_store.sv
@@ -2,6 +2,7 @@
   parameter int LANES = 4
 ) (
   input  logic                   clk,
+  input  logic                   scan_en,
   input  logic                   rst,
   input  logic [LANES-1:0]       lane_valid,
   input  logic [LANES-1:0][7:0]  lane_addr,
@@ -82,12 +83,13 @@
   assign port_wdata = write_pending ? {{16{write_data[47]}}, write_data} : sol_wdata;
 
   norfork_sram_256x64 u_sram (
-    .clk   (clk),
-    .en    (port_en),
-    .we    (port_we),
-    .addr  (port_addr),
-    .wdata (port_wdata),
-    .rdata (sol_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .en      (port_en),
+    .we      (port_we),
+    .addr    (port_addr),
+    .wdata   (port_wdata),
+    .rdata   (sol_rdata)
   );
 
 endmodule
--- a/rtl/norfork_rpt.sv
+++ b/rtl/norfork_rpt.sv
@@ -212,12 +212,13 @@
     assign port_addr = fit_active ? rd_addr[b] : wr_addr[b];
 
     norfork_sram_256x64 u_sram (
-      .clk   (clk),
-      .en    (port_en),
-      .we    (port_we),
-      .addr  (port_addr),
-      .wdata (wr_data[b]),
-      .rdata (rd_data[b])
+      .clk     (clk),
+      .scan_en (scan_en),
+      .en      (port_en),
+      .we      (port_we),
+      .addr    (port_addr),
+      .wdata   (wr_data[b]),
+      .rdata   (rd_data[b])
     );
   end
 
@@ -275,6 +276,7 @@
     .LANES (LANES)
   ) u_moment_store (
     .clk        (clk),
+    .scan_en    (scan_en),
     .rst        (rst_clk),
     .lane_valid (mw_valid),
     .lane_addr  (mw_addr),
@@ -308,6 +310,7 @@
 
   norfork_solver u_solver (
     .clk            (solver_clk),
+    .scan_en        (scan_en),
     .rst            (rst_clk),
     .init_start     (init_start),
     .init_done      (init_done),
--- a/rtl/norfork_solver.sv
+++ b/rtl/norfork_solver.sv
@@ -1,5 +1,6 @@
 module norfork_solver (
   input  logic              clk,
+  input  logic              scan_en,
   input  logic              rst,
   input  logic              init_start,
   output logic              init_done,
@@ -363,12 +364,13 @@
   logic [31:0] load_data;
 
   norfork_sram_128x64 u_ldlt_store (
-    .clk   (clk),
-    .en    (mem_en & ~mem_moment),
-    .we    (mem_we),
-    .addr  (mem_addr[6:0]),
-    .wdata ({opb, opa}),
-    .rdata (store_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .en      (mem_en & ~mem_moment),
+    .we      (mem_we),
+    .addr    (mem_addr[6:0]),
+    .wdata   ({opb, opa}),
+    .rdata   (store_rdata)
   );
 
   always_ff @(posedge clk) begin
--- a/rtl/norfork_sram_128x64.sv
+++ b/rtl/norfork_sram_128x64.sv
@@ -1,5 +1,6 @@
 module norfork_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -8,13 +9,22 @@
 );
 
   logic [63:0] macro_rdata;
+  logic        macro_clk;
+
+  // macro clock, open only in access cycles
+  norfork_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (en),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
 
   fakeram7_128x64 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (en)
   );
 
--- a/rtl/norfork_sram_256x64.sv
+++ b/rtl/norfork_sram_256x64.sv
@@ -1,5 +1,6 @@
 module norfork_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,13 +9,22 @@
 );
 
   logic [63:0] macro_rdata;
+  logic        macro_clk;
+
+  // macro clock, open only in access cycles
+  norfork_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (en),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
 
   fakeram_256x64 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (en)
   );
 
