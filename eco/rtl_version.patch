--- a/rtl/rss_config.sv
+++ b/rtl/rss_config.sv
@@ -44,7 +44,7 @@
   input  logic                    count_write_error
 );
 
-  localparam logic [63:0] ID_VALUE = {32'd0, 4'd0, 8'h10, 4'(SLICES), 16'h1550};
+  localparam logic [63:0] ID_VALUE = {32'd0, 4'd0, 8'h12, 4'(SLICES), 16'h1550};
   localparam logic [15:0] TIMEOUT_RESET = 16'd4096;
 
   localparam logic [3:0] OP_READ = 4'd1;
