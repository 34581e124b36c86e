// Proof models of the kit cells and macros

// Clock gate as a latch on the low phase
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open_latch;
  always @* if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

// Macros stay as boxes and are cut into ports
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [127:0] wd_in, output [127:0] rd_out);
endmodule

(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                       input [63:0] wd_in, output [63:0] rd_out);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
                           input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wmask_in,
                           input [63:0] wdata_in);
endmodule
