`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 64;
  localparam real SCAN_PERIOD = 10.0;

  // shift mode, with the functional clocks stopped and every other input held
  logic         clk_core = 1'b0;
  logic         clk_pix = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_pix_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [9:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [9:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic         pix_vblank = 1'b0;
  logic         pix_ready = 1'b0;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic [79:0]  pix_data;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic         cfg_phase;

  hydrus_rpf dut (.*);

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // chain table: delay in shift cycles and inversion of each chain
  int length [CHAINS];
  bit invert [CHAINS];
  bit listed [CHAINS];
  int lockups [CHAINS];

  bit stimulus [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string table_file;
    int handle;
    int chain;
    int flops;
    int lockup_count;
    int inverters;
    int longest;
    int cycles;
    int failed;
    logic [31:0] state;
    logic expected;
    string failed_chains;

    longest = 0;
    if (!$value$plusargs("table=%s", table_file))
      $fatal(1, "no +table=FILE given");
    handle = $fopen(table_file, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", table_file);
    while ($fscanf(handle, "%d %d %d %d", chain, flops, lockup_count, inverters) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "bad row in %s: chain %0d, %0d flops", table_file, chain, flops);
      length[chain] = flops;
      // the scan flops have only QN, so every stage inverts
      invert[chain] = (flops + inverters) % 2;
      lockups[chain] = lockup_count;
      listed[chain] = 1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++)
      if (!listed[i])
        $fatal(1, "chain %0d is missing from %s", i, table_file);

    // pseudo-random stream for each chain, long enough to fill the longest chain twice
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles exceed %0d", cycles, MAX_CYCLES);
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e37_79b9 ^ (i * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[i][cycle] = state[0];
      end
      first_mismatch[i] = -1;
    end

    // scan_in changes and scan_out is sampled at the falling edge, half a period from either shift edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          expected = stimulus[i][cycle - length[i]] ^ invert[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (first_mismatch[i] < 0)
              first_mismatch[i] = cycle;
          end
        end
        scan_in[i] = stimulus[i][cycle];
      end
    end

    failed = 0;
    failed_chains = "";
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i]) begin
        failed++;
        failed_chains = {failed_chains, $sformatf(" %0d", i)};
        $display("chain %2d: %4d flops, %0d lockup latches, %4d bits compared, FAIL: %0d mismatches, first at cycle %0d",
                 i, length[i], lockups[i], compared[i], mismatches[i], first_mismatch[i]);
      end
      else begin
        $display("chain %2d: %4d flops, %0d lockup latches, %4d bits compared, pass",
                 i, length[i], lockups[i], compared[i]);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: chains%s", failed_chains);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
