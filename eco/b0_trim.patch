--- a/rtl/port/hop_port_lookup.sv
+++ b/rtl/port/hop_port_lookup.sv
@@ -190,6 +190,7 @@
   end
 
   logic [7:0] schedule_wait;
+  logic [1:0] schedule_trim;
   logic [2:0] schedule_output;
   logic       schedule_entry_valid;
   logic       schedule_route_allowed;
@@ -204,19 +205,20 @@
 
   always_ff @(posedge clk) begin
     schedule_wait <= wait_saturated;
+    schedule_trim <= entry[31:30];
     schedule_output <= entry[26:24];
     schedule_entry_valid <= entry[27];
     schedule_route_allowed <= route_allowed;
   end
 
-  // trim stage: checks and target slot prepared for the place stage
+  // trim stage: checks, target slot and stored wait from w + t
   logic [7:0] trimmed_wait;
   logic       entry_usable;
   logic       late;
   logic       early;
   logic [5:0] target;
 
-  assign trimmed_wait = schedule_wait;
+  assign trimmed_wait = schedule_wait + {6'b0, schedule_trim};
   assign entry_usable = schedule_valid && schedule_entry_valid && schedule_route_allowed;
   assign late = trimmed_wait[7];
   assign early = !trimmed_wait[7] && trimmed_wait > 8'(HORIZON);
