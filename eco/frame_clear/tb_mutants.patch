diff --git a/tb/models/fakeram_256x64.sv b/tb/models/fakeram_256x64.sv
index a76d046..8fe788e 100644
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -30,4 +30,29 @@ module fakeram_256x64 (
       rd_out <= memory[addr_in] ^ {63'd0, fault_hit};
   end
 
+  // Check the payload access rule: a word is read at most once after each
+  // write to it. A word that has never been written is not judged, because
+  // the SRAM can be read from a random start before reset has acted.
+  localparam logic [1:0] UNWRITTEN = 2'd0;
+  localparam logic [1:0] WRITTEN = 2'd1;
+  localparam logic [1:0] READ = 2'd2;
+
+  logic [1:0] access [0:255];
+
+  initial begin
+    for (int word = 0; word < 256; word++)
+      access[word] = UNWRITTEN;
+  end
+
+  // Use a plain always block, because the initial block also writes the array
+  always @(posedge clk) begin
+    if (ce_in && we_in)
+      access[addr_in] <= WRITTEN;
+    if (ce_in && !we_in && access[addr_in] != UNWRITTEN) begin
+      if (access[addr_in] == READ)
+        $error("%m: word %0d read again with no write since its last read", addr_in);
+      access[addr_in] <= READ;
+    end
+  end
+
 endmodule
