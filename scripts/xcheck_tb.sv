// Unknown values on the control outputs of txs, through reset and idle operation
`timescale 1ns/1ps
module xcheck_tb;

  parameter int IDLE_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         pipe_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pipe_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         dma_wr_valid = 1'b0;
  logic         dma_wr_ready;
  logic [127:0] dma_wr_data = '0;
  logic [1:0]   dma_wr_port = '0;
  logic         dma_wr_class = 1'b0;
  logic         dma_wr_last = 1'b0;
  logic [7:0]   dma_wr_room;
  logic         pe_req_valid = 1'b0;
  logic         pe_req_ready;
  logic [127:0] pe_req_data = '0;
  logic [1:0]   pe_req_port = '0;
  logic [1:0]   pe_req_kind = '0;
  logic [6:0]   pe_req_endpoint = '0;
  logic         pe_req_class = 1'b0;
  logic [3:0]   pe_req_header_room;
  logic [3:0]   pe_req_command_room;
  logic         rx_ack_valid = 1'b0;
  logic [1:0]   rx_ack_port = '0;
  logic         rx_ack_good = 1'b0;
  logic [3:0]   rx_ack_seq = '0;
  logic         rx_credit_valid = 1'b0;
  logic [1:0]   rx_credit_port = '0;
  logic [3:0]   link_up = '0;
  logic [3:0]   link_recover_req;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  pipe0_tx_data;
  logic [3:0]   pipe0_tx_sync_header;
  logic         pipe0_tx_data_valid;
  logic         pipe0_tx_start_block;
  logic         pipe0_tx_clk;
  logic [3:0]   pipe0_phy_status = '0;
  logic [31:0]  pipe1_tx_data;
  logic [3:0]   pipe1_tx_sync_header;
  logic         pipe1_tx_data_valid;
  logic         pipe1_tx_start_block;
  logic         pipe1_tx_clk;
  logic [3:0]   pipe1_phy_status = '0;
  logic [31:0]  pipe2_tx_data;
  logic [3:0]   pipe2_tx_sync_header;
  logic         pipe2_tx_data_valid;
  logic         pipe2_tx_start_block;
  logic         pipe2_tx_clk;
  logic [3:0]   pipe2_phy_status = '0;
  logic [31:0]  pipe3_tx_data;
  logic [3:0]   pipe3_tx_sync_header;
  logic         pipe3_tx_data_valid;
  logic         pipe3_tx_start_block;
  logic         pipe3_tx_clk;
  logic [3:0]   pipe3_phy_status = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  txs dut (.*);

  // Clocks at their functional periods
  always #0.5555 core_clk = ~core_clk;
  always #1.6 pipe_clk = ~pipe_clk;
  always #1.0 hclk = ~hclk;

  // Control outputs, one group per port name
  localparam int GROUPS = 24;
  logic [7:0] control [GROUPS];
  string names [GROUPS];
  int unknown [GROUPS];

  always_comb begin
    control[0] = 8'(dma_wr_ready);
    control[1] = dma_wr_room;
    control[2] = 8'(pe_req_ready);
    control[3] = 8'(pe_req_header_room);
    control[4] = 8'(pe_req_command_room);
    control[5] = 8'(link_recover_req);
    control[6] = 8'(ahb_hreadyout);
    control[7] = 8'(ahb_hresp);
    control[8] = 8'(pipe0_tx_data_valid);
    control[9] = 8'(pipe1_tx_data_valid);
    control[10] = 8'(pipe2_tx_data_valid);
    control[11] = 8'(pipe3_tx_data_valid);
    control[12] = 8'(pipe0_tx_start_block);
    control[13] = 8'(pipe1_tx_start_block);
    control[14] = 8'(pipe2_tx_start_block);
    control[15] = 8'(pipe3_tx_start_block);
    control[16] = 8'(pipe0_tx_sync_header);
    control[17] = 8'(pipe1_tx_sync_header);
    control[18] = 8'(pipe2_tx_sync_header);
    control[19] = 8'(pipe3_tx_sync_header);
    control[20] = 8'(pipe0_tx_clk);
    control[21] = 8'(pipe1_tx_clk);
    control[22] = 8'(pipe2_tx_clk);
    control[23] = 8'(pipe3_tx_clk);
  end

  initial begin
    names = '{"dma_wr_ready", "dma_wr_room", "pe_req_ready", "pe_req_header_room", "pe_req_command_room",
              "link_recover_req", "ahb_hreadyout", "ahb_hresp",
              "pipe0_tx_data_valid", "pipe1_tx_data_valid", "pipe2_tx_data_valid", "pipe3_tx_data_valid",
              "pipe0_tx_start_block", "pipe1_tx_start_block", "pipe2_tx_start_block", "pipe3_tx_start_block",
              "pipe0_tx_sync_header", "pipe1_tx_sync_header", "pipe2_tx_sync_header", "pipe3_tx_sync_header",
              "pipe0_tx_clk", "pipe1_tx_clk", "pipe2_tx_clk", "pipe3_tx_clk"};
    foreach (unknown[group]) begin
      unknown[group] = 0;
    end
  end

  // Sampled every 50 ps, so that a gated clock's high phase is seen too
  logic checking = 1'b0;
  always #0.05 begin
    if (checking) begin
      for (int group = 0; group < GROUPS; group++) begin
        if ($isunknown(control[group])) begin
          unknown[group]++;
          if (unknown[group] == 1) begin
            $display("ERROR %0.3f ns: %s is %b", $realtime, names[group], control[group]);
          end
        end
      end
    end
  end

  int failed;
  initial begin
    // Every reset held for over 30 periods of its clock, then released apart from each other and
    // off the clock edges
    #100;
    checking = 1'b1;
    #0.3 core_rst_n = 1'b1;
    #0.8 pipe_rst_n = 1'b1;
    #1.6 hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #1;

    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] != 0) begin
        $display("%s unknown in %0d samples", names[group], unknown[group]);
        failed++;
      end
    end
    $display("%0d control outputs checked over %0.1f ns, %0d ever unknown", GROUPS, $realtime - 100.0, failed);
    if (failed != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
