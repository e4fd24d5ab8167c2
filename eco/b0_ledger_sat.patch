--- a/rtl/top/hop_ledger.sv
+++ b/rtl/top/hop_ledger.sv
@@ -10,6 +10,8 @@
   input  logic [63:0] command_data,
   output logic        command_done,
   output logic [63:0] command_result,
+  input  logic        saturation_clear,
+  output logic        saturation_seen,
   output logic        ready
 );
 
@@ -246,6 +248,21 @@
     end
   end
 
+  // sticky saturation, a set wins over a clear of the same cycle
+  logic saturating;
+
+  assign saturating = data_valid && (data_operation == OPERATION_EJECT) && (slack_sum[32] || flit_count[32]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_seen <= 1'b0;
+    end else if (saturating) begin
+      saturation_seen <= 1'b1;
+    end else if (saturation_clear) begin
+      saturation_seen <= 1'b0;
+    end
+  end
+
   // writes of the last two edges
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/top/hop_retimer.sv
+++ b/rtl/top/hop_retimer.sv
@@ -310,6 +310,8 @@
   logic [63:0] command_data;
   logic        command_done;
   logic [63:0] command_result;
+  logic        saturation_clear;
+  logic        saturation_seen;
 
   hop_ledger u_ledger (
     .clk               (clk),
@@ -323,6 +325,8 @@
     .command_data      (command_data),
     .command_done      (command_done),
     .command_result    (command_result),
+    .saturation_clear  (saturation_clear),
+    .saturation_seen   (saturation_seen),
     .ready             (ledger_ready)
   );
 
@@ -401,7 +405,9 @@
     .command_stream      (command_stream),
     .command_data        (command_data),
     .command_done        (command_done),
-    .command_result      (command_result)
+    .command_result      (command_result),
+    .saturation_clear    (saturation_clear),
+    .saturation_seen     (saturation_seen)
   );
 
 endmodule
--- a/rtl/top/hop_top_registers.sv
+++ b/rtl/top/hop_top_registers.sv
@@ -23,7 +23,11 @@
   output logic [9:0]  command_stream,
   output logic [63:0] command_data,
   input  logic        command_done,
-  input  logic [63:0] command_result
+  input  logic [63:0] command_result,
+
+  // ledger saturation
+  output logic        saturation_clear,
+  input  logic        saturation_seen
 );
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
@@ -85,6 +89,9 @@
     end
   end
 
+  // LEDGER_SAT is cleared by writing one
+  assign saturation_clear = write_access && (address == ADDRESS_STATUS) && write_data[1];
+
   // counters
   logic [31:0] conflict_count [5];
   logic [31:0] inject_count;
@@ -138,7 +145,7 @@
   always_comb begin
     case (address)
       ADDRESS_ID: read_data = IDENTITY;
-      ADDRESS_STATUS: read_data = {31'd0, ready};
+      ADDRESS_STATUS: read_data = {30'd0, saturation_seen, ready};
       ADDRESS_LEDGER_CMD: read_data = {busy, 17'd0, command_operation, 2'd0, command_stream};
       ADDRESS_LEDGER_DATA_LO: read_data = command_data[31:0];
       ADDRESS_LEDGER_DATA_HI: read_data = command_data[63:32];
