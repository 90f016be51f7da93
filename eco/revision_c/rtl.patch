--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -56,6 +56,7 @@
 
   // REGISTERS
   logic       run_q;
+  logic       halt_q;
   logic       overflow_q;
   logic       underflow_q;
   logic [7:0] batches_q;
@@ -63,23 +64,31 @@
   logic       write;
   logic       clear_overflow;
   logic       clear_underflow;
+  logic       stop;
 
   assign write = perform && access_write;
   assign clear_overflow = write && access_address == 8'h02 && access_data[4];
   assign clear_underflow = write && access_address == 8'h02 && access_data[5];
+  assign stop = halt_q && (stack_overflow || stack_underflow);
 
   // A flag set in the cycle of its clearing write stays set.
   always_ff @(posedge clk) begin
     if (reset) begin
       run_q <= 1'b1;
+      halt_q <= 1'b0;
       overflow_q <= 1'b0;
       underflow_q <= 1'b0;
       batches_q <= 8'd0;
       scratch_q <= 8'd0;
     end
     else begin
+      // A CONTROL write in the cycle of a stack fault wins over the stop.
       if (write && access_address == 8'h01)
         run_q <= access_data[0];
+      else if (stop)
+        run_q <= 1'b0;
+      if (write && access_address == 8'h01)
+        halt_q <= access_data[1];
       if (write && access_address == 8'h04)
         scratch_q <= access_data;
       overflow_q <= stack_overflow || (overflow_q && !clear_overflow);
@@ -98,7 +107,7 @@
   always_comb begin
     case (access_address)
       8'h00: value = ID;
-      8'h01: value = {7'd0, run_q};
+      8'h01: value = {6'd0, halt_q, run_q};
       8'h02: value = {2'd0, underflow_q, overflow_q, 2'd0, loading, busy};
       8'h03: value = batches_q;
       8'h04: value = scratch_q;
