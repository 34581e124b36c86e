--- a/tb/isopod_rss_tb_pkg.sv
+++ b/tb/isopod_rss_tb_pkg.sv
@@ -42,7 +42,7 @@
   localparam int REG_RING_POINTERS = 'h1000;
   localparam int REG_RING_STATE = 'h2000;
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0000_0104_1550;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0000_0124_1550;
 
   // Usual RSS key, key byte 0 in bits 319:312
   localparam logic [319:0] MS_KEY = 320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
--- a/tb/isopod_rss_tb.sv
+++ b/tb/isopod_rss_tb.sv
@@ -967,6 +967,7 @@
       int fetch;
       case (q.read_kind)
         RK_VALUE: begin
+          if (q.index == REG_ID) progress($sformatf("ID reads %016h, version %02h", value, value[27:20]));
           if (value != q.read_value)
             fail($sformatf("register %04h reads %016h, expected %016h", q.index, value, q.read_value));
         end
--- a/tests/unit/rss_config_tb.sv
+++ b/tests/unit/rss_config_tb.sv
@@ -326,7 +326,7 @@
 
     // Read the fixed registers
     $display("Register reads");
-    read_register("ID", 16'h0000, 64'h0000_0000_0104_1550);
+    read_register("ID", 16'h0000, 64'h0000_0000_0124_1550);
     read_register("TIMEOUT", 16'h0001, 64'd4096);
     for (int c = 0; c < 7; c++) begin
       read_register($sformatf("counter %0d", c), 16'h0010 + 16'(c), 64'd0);
@@ -526,7 +526,7 @@
     $display("Requests without stalls");
     stall_percent = 0;
     for (int n = 0; n < 4; n++) begin
-      read_register("ID fast", 16'h0000, 64'h0000_0000_0104_1550);
+      read_register("ID fast", 16'h0000, 64'h0000_0000_0124_1550);
       simple("write TIMEOUT fast", '{header(4'd2, 8'h60, 16'h0001, 32'(n))}, 4'd0);
     end
 
