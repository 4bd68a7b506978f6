`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 1.1111;
  localparam real PIX_PERIOD = 2.857;

  // reset lengths and the edges after each release before the outputs are judged
  localparam int CORE_RESET_EDGES = 40;
  localparam int CFG_RESET_EXTRA_EDGES = 16;
  localparam int SYNC_EDGES = 3;
  localparam int CHECK_EDGES = 600;
  localparam int READ_AFTER = 100;
  localparam int HANDSHAKE_EDGES = 64;
  localparam int REPORT_LIMIT = 20;

  // clk_core edge of the core reset from which the outputs are low (interface, Resets): m_axi_arvalid from the third,
  // the AXI4-Lite valids and readies and irq from the fifth, which stops clk_cfg
  localparam int MASTER_RESET_EDGES = 3;
  localparam int SLAVE_RESET_EDGES = 5;

  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_ID = 12'h038;
  localparam logic [11:0] A_FAULT_TILE = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5250_0110;

  logic         clk_core = 1'b0;
  logic         clk_pix = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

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
  logic         m_axi_arready = 1'b1;
  logic [9:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic         pix_vblank = 1'b0;
  logic         pix_ready = 1'b1;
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

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hydrus_rpf dut (.*);

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(PIX_PERIOD / 2) clk_pix = !clk_pix;

  // a clk_cfg rise is the clk_core rise that ends a cycle with cfg_phase high
  event cfg_edge;

  always @(posedge clk_core)
    if (cfg_phase === 1'b1)
      -> cfg_edge;

  // checks
  bit checking = 0;
  int failures = 0;
  int core_edges = 0;
  int pix_edges = 0;
  int reset_edges = 0;
  int reset_faults [7];
  int reset_last [7];

  function automatic string reset_name(input int i);
    case (i)
      0: return "m_axi_arvalid";
      1: return "s_axil_bvalid";
      2: return "s_axil_rvalid";
      3: return "s_axil_awready";
      4: return "s_axil_wready";
      5: return "s_axil_arready";
      default: return "irq";
    endcase
  endfunction

  task automatic known(input string name, input logic [127:0] value, input int width);
    string bits;
    if ($isunknown(value & ((128'd1 << width) - 1))) begin
      failures++;
      bits = "";
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, $sformatf("%b", value[i])};
      if (failures <= REPORT_LIMIT)
        $display("FAIL at %t: %s is %s", $realtime, name, bits);
    end
  endtask

  // outputs held low through the power-on core reset
  // edges are counted on the rise and the outputs judged on the fall, after the edge has acted
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0)
      reset_edges++;
  end

  always @(negedge clk_core) begin
    logic [6:0] outputs;
    if (rst_core_n === 1'b0) begin
      outputs = {irq, s_axil_arready, s_axil_wready, s_axil_awready, s_axil_rvalid, s_axil_bvalid, m_axi_arvalid};
      for (int i = 0; i < 7; i++)
        if (reset_edges >= (i == 0 ? MASTER_RESET_EDGES : SLAVE_RESET_EDGES))
          if (outputs[i] !== 1'b0) begin
            reset_faults[i]++;
            reset_last[i] = reset_edges;
          end
    end
  end

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      known("m_axi_arvalid", m_axi_arvalid, 1);
      known("m_axi_rready", m_axi_rready, 1);
      known("cfg_phase", cfg_phase, 1);
      known("s_axil_awready", s_axil_awready, 1);
      known("s_axil_wready", s_axil_wready, 1);
      known("s_axil_bvalid", s_axil_bvalid, 1);
      known("s_axil_arready", s_axil_arready, 1);
      known("s_axil_rvalid", s_axil_rvalid, 1);
      known("irq", irq, 1);
      known("scan_out", scan_out, 16);

      // payloads only while their valid is high
      if (m_axi_arvalid === 1'b1) begin
        known("m_axi_arid", m_axi_arid, 10);
        known("m_axi_araddr", m_axi_araddr, 40);
        known("m_axi_arlen", m_axi_arlen, 8);
        known("m_axi_arsize", m_axi_arsize, 3);
        known("m_axi_arburst", m_axi_arburst, 2);
        known("m_axi_arlock", m_axi_arlock, 1);
        known("m_axi_arcache", m_axi_arcache, 4);
        known("m_axi_arprot", m_axi_arprot, 3);
        known("m_axi_arqos", m_axi_arqos, 4);
      end
      if (s_axil_bvalid === 1'b1)
        known("s_axil_bresp", s_axil_bresp, 2);
      if (s_axil_rvalid === 1'b1) begin
        known("s_axil_rdata", s_axil_rdata, 32);
        known("s_axil_rresp", s_axil_rresp, 2);
      end
    end
  end

  always @(posedge clk_pix) begin
    if (checking) begin
      pix_edges++;
      known("pix_valid", pix_valid, 1);
      if (pix_valid === 1'b1) begin
        known("pix_sof", pix_sof, 1);
        known("pix_eol", pix_eol, 1);
        known("pix_data", pix_data, 80);
      end
    end
  end

  // AXI4-Lite read, driven after a clk_cfg edge and sampled at the next
  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(cfg_edge);
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(cfg_edge);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_EDGES);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    if (waited >= HANDSHAKE_EDGES) begin
      failures++;
      $display("FAIL: no arready within %0d clk_cfg edges for address 0x%03h", HANDSHAKE_EDGES, address);
      return;
    end
    waited = 0;
    do begin
      @(cfg_edge);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_EDGES);
    data = s_axil_rdata;
    response = s_axil_rresp;
    #0.1;
    s_axil_rready = 1'b0;
    if (waited >= HANDSHAKE_EDGES) begin
      failures++;
      $display("FAIL: no read response within %0d clk_cfg edges for address 0x%03h", HANDSHAKE_EDGES, address);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    $timeformat(-9, 3, " ns", 0);

    // all three resets asserted from power-up with both clocks running
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    $display("checked %0d clk_core edges of the core reset, m_axi_arvalid from edge %0d, the AXI4-Lite outputs and irq from edge %0d",
             reset_edges, MASTER_RESET_EDGES, SLAVE_RESET_EDGES);
    for (int i = 0; i < 7; i++)
      if (reset_faults[i] > 0) begin
        $display("FAIL: %s not low at %0d edges of the core reset, the last at edge %0d", reset_name(i),
                 reset_faults[i], reset_last[i]);
      end

    // the configuration reset needs clk_cfg, which starts after the core reset ends
    repeat (CFG_RESET_EXTRA_EDGES) @(posedge clk_core);
    #0.1;
    rst_cfg_n = 1'b1;
    repeat (SYNC_EDGES) @(cfg_edge);
    checking = 1;
    $display("checking from %t", $realtime);

    repeat (READ_AFTER) @(posedge clk_core);
    register_read(A_ID, data, response);
    $display("read ID 0x%08h response %b", data, response);
    if (data !== ID_VALUE || response !== 2'b00) begin
      failures++;
      $display("FAIL: ID read 0x%08h response %b, expected 0x%08h OKAY", data, response, ID_VALUE);
    end
    register_read(A_STATUS, data, response);
    $display("read STATUS 0x%08h response %b", data, response);
    register_read(A_FAULT_TILE, data, response);
    $display("read FAULT_TILE 0x%08h response %b", data, response);
    if (data !== 32'h0 || response !== 2'b00) begin
      failures++;
      $display("FAIL: FAULT_TILE read 0x%08h response %b, expected 0 OKAY", data, response);
    end

    wait (core_edges >= CHECK_EDGES);
    $display("checked %0d clk_core and %0d clk_pix edges", core_edges, pix_edges);
    for (int i = 0; i < 7; i++)
      failures += reset_faults[i];
    if (failures) begin
      $display("FOURSTATE FAIL: %0d unknown values", failures);
      $fatal(1, "four-state check failed");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  initial begin
    #5000;
    $display("FOURSTATE FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
