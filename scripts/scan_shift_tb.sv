// Scan shift through every chain of the scan-inserted netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain lengths from the scan report, chain 0 in the low 16 bits
  parameter logic [255:0] LENGTHS = '0;
  parameter int CHECKED = 256;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65535 + CHECKED;

  logic         core_clk = 1'b0;
  logic         pipe_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         pipe_rst_n = 1'b1;
  logic         hresetn = 1'b1;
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
  logic [2:0]   ahb_hsize = '0;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  txs dut (.*);

  // Forwarded clocks held low in shift
  int clock_errors = 0;
  always @(pipe0_tx_clk or pipe1_tx_clk or pipe2_tx_clk or pipe3_tx_clk) begin
    if ({pipe3_tx_clk, pipe2_tx_clk, pipe1_tx_clk, pipe0_tx_clk} !== 4'b0000) begin
      clock_errors++;
      if (clock_errors <= 10) begin
        $display("ERROR %0t ns: forwarded clocks %b in shift", $time,
                 {pipe3_tx_clk, pipe2_tx_clk, pipe1_tx_clk, pipe0_tx_clk});
      end
    end
  end

  logic pattern [CHAINS][MAX_CYCLES];
  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int cycles;
  int failed;
  logic [30:0] lfsr [CHAINS];
  logic expected;

  // Each period: drive after the falling edge, sample before the rising edge. A bit driven in cycle
  // m then reaches scan_out at the sample of cycle m + length, whether the chain leads with
  // falling-edge flops or not.
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(LENGTHS[16 * chain +: 16]);
      if (length[chain] == 0) begin
        $fatal(1, "chain %0d has no length", chain);
      end
      if (length[chain] + CHECKED > cycles) begin
        cycles = length[chain] + CHECKED;
      end
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          // SDFH and SDFL drive only QN, so every flop inverts
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("ERROR cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain], expected);
            end
          end
        end
      end

      #1;
      core_clk = 1'b1;
      pipe_clk = 1'b1;
      hclk = 1'b1;
      #5;
      core_clk = 1'b0;
      pipe_clk = 1'b0;
      hclk = 1'b0;
    end

    failed = clock_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      failed += errors[chain];
    end
    $display("forwarded clock changes in shift: %0d", clock_errors);
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
