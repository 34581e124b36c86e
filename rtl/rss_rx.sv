// Receive interface
module rss_rx (
  input  logic         clk,
  input  logic         reset,

  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic [7:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  output logic         rx_beat_valid,
  input  logic         rx_beat_ready,
  output logic [511:0] rx_beat_data,
  output logic         rx_beat_first,
  output logic         rx_beat_last,
  output logic [6:0]   rx_beat_bytes,

  output logic         hdr_valid,
  output logic [511:0] hdr_data,
  output logic [7:0]   hdr_user,

  output logic         count_frame,
  output logic         frame_accepted
);

  logic         expect_first;
  logic         accept;
  logic         take;
  logic [5:0]   port_highest;

  logic         main_valid;
  logic [511:0] main_data;
  logic [7:0]   main_user;
  logic         main_first;
  logic         main_last;
  logic [5:0]   main_highest;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [7:0]   skid_user;
  logic         skid_first;
  logic         skid_last;
  logic [5:0]   skid_highest;

  logic         main_load;
  logic         main_from_skid;
  logic         skid_load;
  logic         skid_valid_next;

  assign rx_tready = ~skid_valid & ~reset;
  assign accept = rx_tvalid & rx_tready;
  assign take = main_valid & rx_beat_ready;

  // Find the highest keep bit by a tree of pairs, six levels deep, to fit
  // behind the input delay of the port. The byte count is formed after the
  // register.
  always_comb begin
    logic [63:0]      any;
    logic [63:0][5:0] position;
    for (int n = 0; n < 64; n++) begin
      any[n] = rx_tkeep[n];
      position[n] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (32 >> level); n++) begin
        position[n] = any[2 * n + 1] ? position[2 * n + 1] : position[2 * n];
        position[n][level] = any[2 * n + 1];
        any[n] = any[2 * n + 1] | any[2 * n];
      end
    end
    port_highest = position[0];
  end

  // Steer the port beat into the main or the skid register
  assign main_load = ~main_valid | take;
  assign main_from_skid = skid_valid;
  assign skid_load = accept & ~main_load;
  assign skid_valid_next = skid_valid ? ~main_load : skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      if (main_load) begin
        main_valid <= main_from_skid | accept;
      end
      skid_valid <= skid_valid_next;
      if (accept) begin
        expect_first <= rx_tlast;
      end
    end
  end

  // Flag each first beat taken from the port
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_accepted <= 1'b0;
    end else begin
      frame_accepted <= accept & expect_first;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (main_from_skid) begin
        main_data <= skid_data;
        main_user <= skid_user;
        main_first <= skid_first;
        main_last <= skid_last;
        main_highest <= skid_highest;
      end else begin
        main_data <= rx_tdata;
        main_user <= rx_tuser;
        main_first <= expect_first;
        main_last <= rx_tlast;
        main_highest <= port_highest;
      end
    end
    if (skid_load) begin
      skid_data <= rx_tdata;
      skid_user <= rx_tuser;
      skid_first <= expect_first;
      skid_last <= rx_tlast;
      skid_highest <= port_highest;
    end
  end

  // Drive the beat and the header
  assign rx_beat_valid = main_valid & ~reset;
  assign rx_beat_data = main_data;
  assign rx_beat_first = main_first;
  assign rx_beat_last = main_last;
  assign rx_beat_bytes = main_last ? 7'(main_highest) + 7'd1 : 7'd64;

  assign hdr_valid = take & main_first & ~reset;
  assign hdr_data = main_data;
  assign hdr_user = main_user;
  assign count_frame = hdr_valid;

endmodule
