`timescale 1ns/1ps

module hydrus_rpf_tb;

  localparam int SLOTS = 512;
  localparam int FRAMES = 256;
  localparam int RING = 8192;

  // windows in clock edges, each covering a synchronizer and the register behind it
  localparam int SWITCH_WINDOW = 16;
  localparam int STOP_WINDOW = 12;
  localparam int CFG_STOP_WINDOW = 24;
  localparam int PIX_STOP_WINDOW = 32;
  localparam int FLUSH_EDGES = 8;

  // egress FIFO, output register and transpose block, in pairs
  localparam int FIFO_SLACK = 48;

  // the egress FIFO with the output and skid registers, in pairs
  localparam int EGRESS_PAIRS = 34;

  localparam int QOS_MARGIN = 64;
  localparam int QOS_HISTORY = 24;

  // an empty pixel cycle counts as starvation once every tile that the next pair needs has been at the port this
  // long, four times the beat-to-egress bound of a waiting readout
  localparam realtime STARVE_AGE = 100.0;

  // overstatement of the buffered pixels that the frontier test accepts, in pixels
  localparam int FRONTIER_OVERSTATEMENT_ALLOWED = 0;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_SURF_BASE_LO = 12'h010;
  localparam logic [11:0] A_SURF_BASE_HI = 12'h014;
  localparam logic [11:0] A_PT_BASE_LO = 12'h018;
  localparam logic [11:0] A_PT_BASE_HI = 12'h01C;
  localparam logic [11:0] A_SURF_SIZE = 12'h020;
  localparam logic [11:0] A_FORMAT = 12'h024;
  localparam logic [11:0] A_QOS = 12'h028;
  localparam logic [11:0] A_DEADLINE = 12'h02C;
  localparam logic [11:0] A_VBLANK_CREDIT = 12'h030;
  localparam logic [11:0] A_FRAME_COUNT = 12'h034;
  localparam logic [11:0] A_ID = 12'h038;
  localparam logic [11:0] A_FAULT_TILE = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5250_0110;

  localparam logic [3:0] IRQ_FRAME_DONE = 4'b0001;
  localparam logic [3:0] IRQ_UNDERRUN = 4'b0010;
  localparam logic [3:0] IRQ_FAULT = 4'b0100;
  localparam logic [3:0] IRQ_READ_ERROR = 4'b1000;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_READ = 1;
  localparam int FAULT_TRANSLATION = 2;
  localparam int FAULT_EITHER = 3;

  // FAULT_TILE must be valid when read this many core edges after the IRQ_STATUS bit: the 12-cycle bound, and
  // the read returns the value from before its own clk_cfg edge
  localparam int CAPTURE_READ_EDGES = 14;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_FORCED = 3;
  localparam int READY_LIMIT = 4;

  localparam int COMMAND_PROGRAM = 0;
  localparam int COMMAND_START = 1;
  localparam int COMMAND_WAIT = 2;
  localparam int COMMAND_REGISTERS = 3;
  localparam int COMMAND_IRQ_STATUS = 4;
  localparam int COMMAND_IRQ_PIN = 5;

  typedef struct packed {
    logic [1:0]  format;
    logic [1:0]  rotation;
    logic        mirror;
    logic [9:0]  width_m1;
    logic [9:0]  height_m1;
    logic [39:0] surf_base;
    logic [39:0] pt_base;
    logic [3:0]  qos_normal;
    logic [3:0]  qos_urgent;
    logic [15:0] deadline;
    logic [15:0] vblank_credit;
  } plane_set_t;

  // memory contents are functions of the address and these seeds, so nothing is stored
  typedef struct packed {
    logic [31:0]  data_seed;
    logic [31:0]  entry_seed;
    logic [31:0]  fault_seed;
    logic [9:0]   invalid_pm;
    logic [9:0]   entry_error_pm;
    logic [9:0]   beat_error_pm;
    logic [3:0]   forced_on;
    logic [3:0]   forced_error;
    logic [159:0] forced_entry;
    logic [3:0]   forced_beat_on;
    logic [135:0] forced_beat_tile;
    logic [15:0]  forced_beat_mask;
    logic [9:0]   lone_beat_pm;
    logic [3:0]   lone_beat_beats;
  } memory_t;

  // ports
  logic         clk_core, clk_pix, scan_clk;
  logic         rst_core_n, rst_cfg_n, rst_pix_n;
  logic         cfg_phase;
  logic [9:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid, m_axi_arready;
  logic [9:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast, m_axi_rvalid, m_axi_rready;
  logic         pix_vblank, pix_ready, pix_valid, pix_sof, pix_eol;
  logic [79:0]  pix_data;
  logic [11:0]  s_axil_awaddr, s_axil_araddr;
  logic [2:0]   s_axil_awprot, s_axil_arprot;
  logic         s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready;
  logic [31:0]  s_axil_wdata, s_axil_rdata;
  logic [3:0]   s_axil_wstrb;
  logic [1:0]   s_axil_bresp, s_axil_rresp;
  logic         s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready;
  logic         s_axil_rvalid, s_axil_rready;
  logic         irq;
  logic         test_mode, scan_en;
  logic [15:0]  scan_in, scan_out;

  // only the transpose-size target sets these, because sign-off builds the design as it stands
`ifdef BENCH_TRANSPOSE_W
  hydrus_rpf #(.TRANSPOSE_W(`BENCH_TRANSPOSE_W), .TRANSPOSE_H(`BENCH_TRANSPOSE_H)) dut (
`else
  hydrus_rpf dut (
`endif
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_pix(clk_pix), .rst_pix_n(rst_pix_n),
    .rst_cfg_n(rst_cfg_n), .cfg_phase(cfg_phase),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize), .m_axi_arburst(m_axi_arburst), .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache), .m_axi_arprot(m_axi_arprot), .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid), .m_axi_rdata(m_axi_rdata), .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast), .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready),
    .pix_vblank(pix_vblank), .pix_ready(pix_ready), .pix_valid(pix_valid), .pix_sof(pix_sof),
    .pix_eol(pix_eol), .pix_data(pix_data),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awprot(s_axil_awprot), .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready), .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready), .irq(irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_clk(scan_clk), .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string       test_name;
  int          errors;
  int          shown;
  realtime     core_period, pix_period;
  bit          core_hold, scan_run;
  int          scan_edges;
  realtime     watchdog_limit;
  longint      core_cycle, pix_cycle;
  logic [63:0] prng;
  bit          model_live;

  // reset tracking
  int  core_reset_edges, core_run_edges, pix_reset_edges, core_reset_pix_edges, pix_run_edges;
  int  cfg_reset_ticks, cfg_run_ticks, cfg_core_ticks;
  int  core_flush_countdown;
  bit  core_reset_seen, pix_reset_seen, cfg_reset_seen;
  bit  previous_cfg_phase;
  bit  cfg_restarted;

  // register model
  logic [31:0] shadow [16];
  bit          model_enable, model_commit;
  int          model_frame_count;
  plane_set_t  active;
  longint      last_cfg_write;
  logic [3:0]  irq_must, irq_may;
  longint      last_irq_clear;
  int          irq_high_ticks, irq_low_ticks;

  // frames
  int          frames;
  int          last_rise_frame;
  plane_set_t  frame_set [FRAMES];
  memory_t     frame_memory [FRAMES];
  int          frame_width_tiles [FRAMES], frame_height_tiles [FRAMES], frame_tile_width [FRAMES];
  int          frame_width [FRAMES], frame_height [FRAMES], frame_out_width [FRAMES], frame_out_lines [FRAMES];
  int          frame_band_lines [FRAMES], frame_band_tiles [FRAMES], frame_tile_span [FRAMES];
  int          frame_tiles [FRAMES], frame_pairs [FRAMES], frame_pages_per_row [FRAMES], frame_page_rows [FRAMES];
  bit          frame_faulty [FRAMES], frame_running [FRAMES];
  longint      frame_rise [FRAMES], frame_stop_at [FRAMES];
  int          frame_sent [FRAMES];
  longint      frame_first_cycle [FRAMES], frame_last_cycle [FRAMES];
  realtime     frame_first_valid [FRAMES];
  int          frame_stop_sent [FRAMES], frame_stop_allowed [FRAMES];

  // memory model
  memory_t     mem;
  int          latency_min, latency_max, r_gap_pm, ar_ready_pm, ar_long_stall_pm, ar_stall_left;
  bit          r_interleave, ar_hold, pixel_hold;
  int          beat_limit;
  int          ar_grants;
  bit          request_busy [1024];
  logic [39:0] request_addr [1024];
  int          request_length [1024], request_beat [1024], request_tile [1024], request_frame [1024];
  longint      request_ready_at [1024];
  int          request_order [$];
  int          pixel_outstanding, entry_outstanding;
  logic        arready_next, rvalid_next, rlast_next;
  logic [9:0]  rid_next;
  logic [127:0] rdata_next;
  logic [1:0]  rresp_next;
  longint      entry_delivered [longint];
  int          entry_reads [longint];
  realtime     first_beat_time;
  bit          first_beat_armed;
  int          forced_beats_sent;
  int          lone_beats_sent;

  // request checking
  int          ar_frame, ar_next;
  longint      ar_next_since;
  int          ar_cursor [FRAMES], ar_after_last [FRAMES];
  bit          ar_previous_pending;
  logic [74:0] ar_previous_bundle;
  int          pending_tile, pending_frame;
  int          requests_checked, ar_handshakes, beats_taken;
  longint      issue_stamp [1024];
  int          issue_count;
  bit          last_beat_entry;
  int          rready_low_run;

  // landed frontier for the ARQOS rule
  bit          landed [RING];
  int          frontier, lag_frontier;
  int          frontier_history [8];
  int          qos_high [QOS_HISTORY], qos_low [QOS_HISTORY];
  int          qos_fill;
  int          qos_urgent_checked, qos_normal_checked;
  bit          qos_exact;
  int          ready_pairs;
  int          qos_exact_high [QOS_HISTORY];
  bit          qos_blank [QOS_HISTORY];
  int          qos_exact_checked, qos_blank_checked;

  // ARQOS against the buffered pixels seen at the ports
  bit          frontier_judge;
  int          frontier_upper [QOS_HISTORY], frontier_lower [QOS_HISTORY];
  int          frontier_requests, frontier_urgent_checked, frontier_bound_checked, frontier_normal_checked;
  int          frontier_errors, frontier_worst, frontier_worst_rotation;

  // ARQOS against the buffered pixels of the whole window, with the frontier paced at one tile a cycle
  bit          qos_settled;
  int          paced_frontier;
  int          qos_settled_low [QOS_HISTORY];
  int          qos_settled_checked;

  // egress starvation
  bit          starve_judge;
  int          starve_judged, starve_cycles, starve_first;
  realtime     starve_age;
  int          slow_every, slow_extra, slow_count;

  // egress checking
  int          pix_frame;
  bit          rise_pending;
  int          rise_frame;
  bit          previous_valid, previous_ready, drop_excused;
  int          mismatch_frame;
  bit          stray_previous;
  int          pairs_checked, faulted_pairs;
  int          ready_mode, ready_low_pm, ready_period, ready_run, ready_frame, ready_limit;
  bit          ready_level, ready_force, vblank_request;
  int          probe_frame, probe_first, probe_last;
  longint      probe_first_cycle, probe_last_cycle;

  // beat-to-egress latency
  realtime     latency_bound;
  int          beat_frame [RING], beat_tile [RING];
  realtime     beat_time [RING][4];
  bit          beat_contended [RING][4];
  longint      previous_beat_cycle;
  int          previous_beat_entry, previous_beat_number;
  realtime     frame_taken_time [FRAMES];
  int          timed_frame, timed_pair, timed_pairs;
  realtime     timed_low, timed_high;

  // AXI4-Lite
  event        cfg_tick;
  longint      cfg_ticks;
  bit          seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid;
  logic [1:0]  seen_bresp, seen_rresp;
  logic [31:0] seen_rdata;
  bit          lite_jitter;
  bit          write_owed, read_owed, write_response_due, read_response_due;
  int          write_owed_ticks, read_owed_ticks, write_seen, read_seen;
  bit          previous_awready, previous_bvalid, previous_bready, previous_rvalid, previous_rready;
  logic [1:0]  previous_bresp, previous_rresp_value;
  logic [31:0] previous_rdata;
  logic [11:0] write_addr, read_addr;
  logic [31:0] write_data, read_value;
  logic [3:0]  write_strobe;
  logic [1:0]  write_resp, read_resp;
  bit          write_aligned, read_aligned, read_compare;
  int          write_requested, write_completed, read_requested, read_completed;
  longint      write_cycle, write_tick, read_cycle, read_tick;

  // fault capture
  logic [31:0] fault_model;
  bit          fault_known;
  bit          watch_on, watch_irq_low;
  longint      watch_error_edge, watch_error_tick, watch_irq_tick, watch_bound;
  int          watch_claimant;
  logic [31:0] watch_error_value;
  logic        previous_irq;
  longint      last_tick_edge;
  realtime     tick_time, tick_step, pix_fall_time, pix_step, start_phase;
  bit          align_starts;
  bit          hold_on [2];
  logic [39:0] hold_addr [2];
  int          hold_beat [2];
  longint      hold_at [2], hold_taken [2];

  // command process
  int          command_code, command_requested, command_completed, command_frame, command_count;
  plane_set_t  command_set;
  realtime     command_time;

  // utilities

  function automatic void fail(string message);
    errors++;
    if (shown < 120) begin
      shown++;
      $display("[%0t] error: %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    $display("summary: %s, frames %0d, pairs %0d (%0d faulted), requests %0d, beats %0d, errors %0d",
             test_name, frames, pairs_checked, faulted_pairs, requests_checked, beats_taken, errors);
    if (timed_pairs > 0)
      $display("waited pairs %0d, %.3f to %.3f ns from the last beat, bound %.3f ns",
               timed_pairs, timed_low, timed_high, latency_bound);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0];
  endfunction

  function automatic int pick(int n);
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hff51afd7ed558ccd;
    value = value ^ (value >> 33);
    value = value * 64'hc4ceb9fe1a85ec53;
    value = value ^ (value >> 33);
    return value;
  endfunction

  // memory contents

  function automatic int permille_of(memory_t m, logic [39:0] addr, logic [7:0] kind);
    logic [63:0] h = mix({24'd0, addr} ^ {m.fault_seed, 24'd0, kind});
    return int'(h[31:0] % 1000);
  endfunction

  function automatic logic [31:0] memory_word(memory_t m, logic [39:0] addr);
    logic [63:0] h = mix({24'd0, addr[39:2], 2'b00} ^ {m.data_seed, 32'h9e3779b9});
    return h[63:32] ^ h[31:0];
  endfunction

  function automatic int forced_kind(memory_t m, logic [39:0] addr);
    for (int i = 0; i < 4; i++)
      if (m.forced_on[i] && m.forced_entry[40*i +: 40] == addr) return m.forced_error[i] ? 2 : 1;
    return 0;
  endfunction

  function automatic bit entry_error(memory_t m, logic [39:0] addr);
    return forced_kind(m, addr) == 2 || permille_of(m, addr, 8'd2) < int'(m.entry_error_pm);
  endfunction

  // junk outside the valid bit and the PPN, so that the design must mask it
  function automatic logic [63:0] entry_word(memory_t m, logic [39:0] addr);
    logic [63:0] h = mix({24'd0, addr} ^ {m.entry_seed, 32'h51ed270b});
    logic [63:0] word = mix(h ^ 64'h2545f4914f6cdd1d);
    word[39:12] = h[27:0];
    word[0] = !(forced_kind(m, addr) == 1 || permille_of(m, addr, 8'd1) < int'(m.invalid_pm));
    return word;
  endfunction

  function automatic bit forced_beat(memory_t m, logic [39:0] tile_addr, int beat);
    for (int i = 0; i < 4; i++)
      if (m.forced_beat_on[i] && m.forced_beat_tile[34*i +: 34] == tile_addr[39:6] && m.forced_beat_mask[4*i + beat])
        return 1;
    return 0;
  endfunction

  // a chosen tile fails on exactly one of the allowed beats
  function automatic bit lone_beat(memory_t m, logic [39:0] tile_addr, int beat);
    logic [63:0] h = mix({24'd0, tile_addr[39:6], 6'd0} ^ {m.fault_seed, 32'h2f1c_53a7});
    int index;
    if (m.lone_beat_beats == 0 || permille_of(m, {tile_addr[39:6], 6'd0}, 8'd4) >= int'(m.lone_beat_pm)) return 0;
    index = int'(h[31:0] % 32'($countones(m.lone_beat_beats)));
    for (int b = 0; b < 4; b++)
      if (m.lone_beat_beats[b]) begin
        if (index == 0) return b == beat;
        index--;
      end
    return 0;
  endfunction

  function automatic bit beat_error(memory_t m, logic [39:0] tile_addr, int beat);
    if (forced_beat(m, tile_addr, beat) || lone_beat(m, tile_addr, beat)) return 1;
    return permille_of(m, {tile_addr[39:6], 4'd0, beat[1:0]}, 8'd3) < int'(m.beat_error_pm);
  endfunction

  function automatic logic [1:0] response_code(memory_t m, logic [39:0] addr, bit error);
    logic [63:0] h = mix({24'd0, addr} ^ {m.fault_seed, 32'h7f4a7c15});
    if (error) return h[7] ? 2'b11 : 2'b10;
    return h[9] ? 2'b01 : 2'b00;
  endfunction

  function automatic bit memory_faulty(memory_t m);
    return m.invalid_pm != 0 || m.entry_error_pm != 0 || m.beat_error_pm != 0 || m.forced_on != 0 ||
           m.forced_beat_on != 0 || m.lone_beat_pm != 0;
  endfunction

  // frame geometry

  function automatic void frame_derive(int f);
    plane_set_t s = frame_set[f];
    frame_width_tiles[f] = int'(s.width_m1) + 1;
    frame_height_tiles[f] = int'(s.height_m1) + 1;
    frame_tile_width[f] = (s.format == 2'd2) ? 8 : 4;
    frame_width[f] = frame_width_tiles[f] * frame_tile_width[f];
    frame_height[f] = frame_height_tiles[f] * 4;
    if (s.rotation[0]) begin
      frame_out_width[f] = frame_height[f];
      frame_out_lines[f] = frame_width[f];
      frame_band_lines[f] = frame_tile_width[f];
      frame_band_tiles[f] = frame_height_tiles[f];
      frame_tile_span[f] = 4;
    end else begin
      frame_out_width[f] = frame_width[f];
      frame_out_lines[f] = frame_height[f];
      frame_band_lines[f] = 4;
      frame_band_tiles[f] = frame_width_tiles[f];
      frame_tile_span[f] = frame_tile_width[f];
    end
    frame_tiles[f] = frame_width_tiles[f] * frame_height_tiles[f];
    frame_pairs[f] = frame_out_width[f] * frame_out_lines[f] / 2;
    frame_pages_per_row[f] = (frame_width_tiles[f] + 7) / 8;
    frame_page_rows[f] = (frame_height_tiles[f] + 7) / 8;
  endfunction

  function automatic void surface_xy(int f, int x, int y, output int sx, output int sy);
    if (frame_set[f].mirror) x = frame_out_width[f] - 1 - x;
    case (frame_set[f].rotation)
      2'd0: begin sx = x; sy = y; end
      2'd1: begin sx = y; sy = frame_height[f] - 1 - x; end
      2'd2: begin sx = frame_width[f] - 1 - x; sy = frame_height[f] - 1 - y; end
      default: begin sx = frame_width[f] - 1 - y; sy = x; end
    endcase
  endfunction

  function automatic void walk_tile(int f, int t, output int tx, output int ty);
    int j = t / frame_band_tiles[f];
    int k = t % frame_band_tiles[f];
    bit m = frame_set[f].mirror;
    case (frame_set[f].rotation)
      2'd0: begin tx = m ? frame_width_tiles[f] - 1 - k : k; ty = j; end
      2'd1: begin tx = j; ty = m ? k : frame_height_tiles[f] - 1 - k; end
      2'd2: begin tx = m ? k : frame_width_tiles[f] - 1 - k; ty = frame_height_tiles[f] - 1 - j; end
      default: begin tx = frame_width_tiles[f] - 1 - j; ty = m ? frame_height_tiles[f] - 1 - k : k; end
    endcase
  endfunction

  function automatic logic [39:0] tile_va(int f, int tx, int ty);
    logic [39:0] page = 40'((ty / 8) * frame_pages_per_row[f] + tx / 8);
    return frame_set[f].surf_base + (page << 12) + 40'(((ty % 8) * 8 + tx % 8) * 64);
  endfunction

  function automatic logic [39:0] entry_addr(int f, logic [39:0] virtual_address);
    return frame_set[f].pt_base + {9'd0, virtual_address[39:12], 3'b000};
  endfunction

  // 0 good, 1 invalid entry, 2 error on the entry read, 3 error on a beat
  function automatic int tile_fault(int f, int tx, int ty, output logic [39:0] physical);
    logic [39:0] virtual_address = tile_va(f, tx, ty);
    logic [39:0] entry_address = entry_addr(f, virtual_address);
    logic [63:0] entry = entry_word(frame_memory[f], entry_address);
    physical = {entry[39:12], virtual_address[11:0]};
    if (entry_error(frame_memory[f], entry_address)) return 2;
    if (!entry[0]) return 1;
    for (int b = 0; b < 4; b++)
      if (beat_error(frame_memory[f], physical, b)) return 3;
    return 0;
  endfunction

  function automatic bit walk_fault(int f, int t);
    int tx, ty, cause;
    logic [39:0] physical;
    walk_tile(f, t, tx, ty);
    cause = tile_fault(f, tx, ty, physical);
    return cause == 1 || cause == 2;
  endfunction

  function automatic logic [39:0] widen(logic [1:0] format, logic [31:0] w);
    case (format)
      2'd1: return {{5{w[31:30]}}, w[29:20], w[19:10], w[9:0]};
      2'd2: return {10'h3ff, w[15:11], w[15:11], w[10:5], w[10:7], w[4:0], w[4:0]};
      default: return {w[31:24], w[31:30], w[23:16], w[23:22], w[15:8], w[15:14], w[7:0], w[7:6]};
    endcase
  endfunction

  function automatic logic [39:0] reference_pixel(int f, int x, int y, output int cause);
    int sx, sy, tx, ty, column, row;
    logic [39:0] physical;
    logic [31:0] word;
    surface_xy(f, x, y, sx, sy);
    tx = sx / frame_tile_width[f];
    ty = sy / 4;
    column = sx % frame_tile_width[f];
    row = sy % 4;
    cause = tile_fault(f, tx, ty, physical);
    if (cause == 3 && !beat_error(frame_memory[f], physical, row)) cause = 0;
    if (cause != 0) return 40'd0;
    if (frame_tile_width[f] == 4)
      return widen(frame_set[f].format, memory_word(frame_memory[f], physical + 40'(16 * row + 4 * column)));
    word = memory_word(frame_memory[f], physical + 40'(16 * row + 4 * (column / 2)));
    return widen(2'd2, (column % 2 == 1) ? {16'd0, word[31:16]} : {16'd0, word[15:0]});
  endfunction

  // {eol, sof, right, left}
  function automatic logic [81:0] expected_pair(int f, int index, output int cause);
    int p = 2 * index;
    int y = p / frame_out_width[f];
    int x = p % frame_out_width[f];
    int left_cause, right_cause;
    logic [39:0] left = reference_pixel(f, x, y, left_cause);
    logic [39:0] right = reference_pixel(f, x + 1, y, right_cause);
    cause = left_cause != 0 ? left_cause : right_cause;
    return {x + 2 == frame_out_width[f], index == 0, right, left};
  endfunction

  // pixels in output order from the port up to the first tile that has not landed
  function automatic int buffered_pixels(int f, int sent_pairs, int front);
    int p = 2 * sent_pairs;
    int ow = frame_out_width[f];
    int y, x, j, v, fj, fk;
    if (front >= frame_tiles[f]) return 2 * frame_pairs[f] - p;
    y = p / ow;
    x = p % ow;
    j = y / frame_band_lines[f];
    v = y % frame_band_lines[f];
    fj = front / frame_band_tiles[f];
    fk = front % frame_band_tiles[f];
    if (fj < j) return 0;
    if (fj == j) return (fk * frame_tile_span[f] > x) ? fk * frame_tile_span[f] - x : 0;
    return (frame_band_lines[f] - v) * ow - x + (fj - j - 1) * frame_band_lines[f] * ow + fk * frame_tile_span[f];
  endfunction

  // register model

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    case (addr)
      A_IRQ_ENABLE: return 32'h0000_000F;
      A_SURF_BASE_LO: return 32'hFFFF_F000;
      A_SURF_BASE_HI: return 32'h0000_00FF;
      A_PT_BASE_LO: return 32'hFFFF_FFF8;
      A_PT_BASE_HI: return 32'h0000_00FF;
      A_SURF_SIZE: return 32'h03FF_03FF;
      A_FORMAT: return 32'h0000_0133;
      A_QOS: return 32'h0000_00FF;
      A_DEADLINE: return 32'h0000_FFFF;
      A_VBLANK_CREDIT: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    return addr[1:0] == 2'b00 && addr <= A_FAULT_TILE;
  endfunction

  function automatic plane_set_t shadow_set();
    plane_set_t s;
    s.surf_base = {shadow[5][7:0], shadow[4][31:12], 12'd0};
    s.pt_base = {shadow[7][7:0], shadow[6][31:3], 3'd0};
    s.width_m1 = shadow[8][9:0];
    s.height_m1 = shadow[8][25:16];
    s.format = shadow[9][1:0];
    s.rotation = shadow[9][5:4];
    s.mirror = shadow[9][8];
    s.qos_normal = shadow[10][3:0];
    s.qos_urgent = shadow[10][7:4];
    s.deadline = shadow[11][15:0];
    s.vblank_credit = shadow[12][15:0];
    return s;
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, longint cycle);
    logic [31:0] bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    int index = int'(addr[5:2]);
    last_cfg_write = cycle;
    case (addr)
      A_CTRL:
        if (strobe[0]) begin
          if (model_enable && !data[0]) stop_plane(cycle + STOP_WINDOW);
          model_enable = data[0];
          if (data[1]) model_commit = 1;
        end
      A_IRQ_STATUS:
        if (strobe[0]) begin
          irq_must = irq_must & ~data[3:0];
          irq_may = irq_may & ~data[3:0];
          last_irq_clear = cycle;
        end
      A_IRQ_ENABLE, A_SURF_BASE_LO, A_SURF_BASE_HI, A_PT_BASE_LO, A_PT_BASE_HI, A_SURF_SIZE, A_FORMAT,
      A_QOS, A_DEADLINE, A_VBLANK_CREDIT:
        shadow[index] = ((shadow[index] & ~bytes) | (data & bytes)) & register_mask(addr);
      A_FAULT_TILE:
        if (strobe[3] && data[31]) fault_model = 0;
      default: ;
    endcase
  endfunction

  function automatic void stop_plane(longint deadline);
    for (int f = 0; f < frames; f++) begin
      if (frame_running[f]) begin
        frame_running[f] = 0;
        if (frame_stop_at[f] > deadline) frame_stop_at[f] = deadline;

        // only pairs already on the egress side leave, and the readout may write until the stop arrives
        if (frame_stop_sent[f] < 0) begin
          frame_stop_sent[f] = frame_sent[f];
          frame_stop_allowed[f] = EGRESS_PAIRS + int'(deadline - core_cycle);
        end
      end
    end
  endfunction

  // frame start, in the pixel clock's driver at the rising edge of pix_vblank

  function automatic int new_frame(plane_set_t s);
    int f = frames;
    if (f == FRAMES) begin
      fail("bench error: too many frames in one run");
      finish_run();
    end
    frames++;
    frame_set[f] = s;
    frame_memory[f] = mem;
    frame_derive(f);
    frame_faulty[f] = memory_faulty(mem);
    frame_running[f] = 1;
    frame_rise[f] = core_cycle;
    frame_stop_at[f] = 64'h7fff_ffff_ffff_ffff;
    frame_sent[f] = 0;
    frame_first_cycle[f] = -1;
    frame_last_cycle[f] = -1;
    frame_first_valid[f] = 0;
    frame_stop_sent[f] = -1;
    frame_stop_allowed[f] = 0;
    ar_cursor[f] = 0;
    ar_after_last[f] = 0;
    if (frame_faulty[f]) irq_may = irq_may | IRQ_FAULT | IRQ_READ_ERROR;
    if (frame_pairs[f] <= FIFO_SLACK) irq_may = irq_may | IRQ_FRAME_DONE;
    return f;
  endfunction

  function automatic void vblank_rose();
    int f = -1;
    if (model_enable) begin
      if (model_commit) begin
        active = shadow_set();
        model_commit = 0;
      end
      f = new_frame(active);
      model_frame_count++;
      ar_next = f;
      ar_next_since = core_cycle;
    end
    rise_pending = 1;
    rise_frame = f;
    last_rise_frame = f;
  endfunction

  // clocks

  initial begin
    init_bench();
    clk_core = 0;
    clk_pix = 0;
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_hold || clk_core) clk_core = ~clk_core;
      end
      begin
        #(0.37);
        forever #(pix_period / 2.0) clk_pix = ~clk_pix;
      end
      forever begin
        #(5.0);
        if (scan_run || scan_clk) scan_clk = ~scan_clk;
        if (scan_clk) scan_edges++;
      end
      begin
        #(watchdog_limit);
        fail($sformatf("time-out: watchdog at %0t", $realtime));
        finish_run();
      end
      write_engine();
      read_engine();
      command_engine();
    join_none
    run_test();
    repeat (20) @(posedge clk_core);
    finish_run();
  end

  function automatic void init_bench();
    real period;
    int seed;
    errors = 0;
    shown = 0;
    core_period = 1.1111;
    core_hold = 0;
    scan_run = 0;
    scan_edges = 0;
    pix_period = 2.857;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    prng = 64'h9e37_79b9_7f4a_7c15;
    if ($value$plusargs("seed=%d", seed)) prng = prng ^ 64'(seed);
    watchdog_limit = 400000.0;
    core_cycle = 0;
    pix_cycle = 0;
    model_live = 0;

    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_pix_n = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_reset_edges = 0;
    core_run_edges = 0;
    pix_reset_edges = 0;
    pix_run_edges = 0;
    core_reset_pix_edges = 0;
    cfg_reset_ticks = 0;
    cfg_run_ticks = 0;
    cfg_core_ticks = 0;
    core_flush_countdown = 0;
    core_reset_seen = 0;
    pix_reset_seen = 0;
    cfg_reset_seen = 0;
    previous_cfg_phase = 0;
    cfg_restarted = 0;

    for (int i = 0; i < 16; i++) shadow[i] = 0;
    model_enable = 0;
    model_commit = 0;
    model_frame_count = 0;
    active = '0;
    last_cfg_write = 0;
    irq_must = 0;
    irq_may = 0;
    last_irq_clear = 0;
    irq_high_ticks = 0;
    irq_low_ticks = 0;

    frames = 0;
    last_rise_frame = -1;
    for (int f = 0; f < FRAMES; f++) begin
      frame_running[f] = 0;
      frame_sent[f] = 0;
      ar_cursor[f] = 0;
    end

    mem = '0;
    mem.data_seed = 32'h1234_5678;
    mem.entry_seed = 32'h0bad_cafe;
    mem.fault_seed = 32'h0d15_ea5e;
    latency_min = 20;
    latency_max = 20;
    r_gap_pm = 0;
    ar_ready_pm = 1000;
    ar_long_stall_pm = 0;
    ar_stall_left = 0;
    r_interleave = 0;
    ar_hold = 0;
    pixel_hold = 0;
    beat_limit = 3;
    ar_grants = -1;
    for (int i = 0; i < 1024; i++) request_busy[i] = 0;
    request_order.delete();
    pixel_outstanding = 0;
    entry_outstanding = 0;
    entry_delivered.delete();
    entry_reads.delete();
    first_beat_armed = 0;
    first_beat_time = 0;
    forced_beats_sent = 0;
    lone_beats_sent = 0;
    for (int h = 0; h < 2; h++) begin
      hold_on[h] = 0;
      hold_addr[h] = 0;
      hold_beat[h] = 0;
      hold_at[h] = 0;
      hold_taken[h] = -1;
    end
    arready_next = 0;
    rvalid_next = 0;
    rlast_next = 0;
    rid_next = 0;
    rdata_next = 0;
    rresp_next = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rid = 0;
    m_axi_rdata = 0;
    m_axi_rresp = 0;
    m_axi_rlast = 0;

    ar_frame = -1;
    ar_next = -1;
    ar_next_since = 0;
    ar_previous_pending = 0;
    ar_previous_bundle = 0;
    pending_tile = -1;
    pending_frame = -1;
    requests_checked = 0;
    ar_handshakes = 0;
    beats_taken = 0;
    issue_count = 0;
    last_beat_entry = 0;
    rready_low_run = 0;
    for (int i = 0; i < RING; i++) landed[i] = 0;
    frontier = 0;
    lag_frontier = 0;
    for (int i = 0; i < 8; i++) frontier_history[i] = 0;
    qos_fill = 0;
    qos_urgent_checked = 0;
    qos_normal_checked = 0;
    qos_exact = 0;
    ready_pairs = 0;
    qos_exact_checked = 0;
    qos_blank_checked = 0;
    frontier_judge = 0;
    frontier_requests = 0;
    frontier_urgent_checked = 0;
    frontier_bound_checked = 0;
    frontier_normal_checked = 0;
    frontier_errors = 0;
    frontier_worst = 0;
    frontier_worst_rotation = -1;
    qos_settled = 0;
    paced_frontier = 0;
    qos_settled_checked = 0;
    starve_judge = 0;
    starve_judged = 0;
    starve_cycles = 0;
    starve_first = -1;
    starve_age = 0;
    slow_every = 0;
    slow_extra = 0;
    slow_count = 0;

    pix_frame = -1;
    rise_pending = 0;
    rise_frame = -1;
    previous_valid = 0;
    previous_ready = 0;
    drop_excused = 1;
    mismatch_frame = -1;
    stray_previous = 0;
    pairs_checked = 0;
    faulted_pairs = 0;
    ready_mode = READY_HIGH;
    ready_low_pm = 0;
    ready_period = 1;
    ready_run = 0;
    ready_frame = -1;
    ready_limit = 0;
    ready_level = 1;
    ready_force = 0;
    vblank_request = 0;
    pix_vblank = 0;
    pix_ready = 0;
    probe_frame = -1;
    probe_first = 0;
    probe_last = 0;
    probe_first_cycle = -1;
    probe_last_cycle = -1;
    latency_bound = 7 * core_period + 6 * pix_period + 0.02;
    for (int i = 0; i < RING; i++) begin
      beat_frame[i] = -1;
      beat_tile[i] = -1;
    end
    previous_beat_cycle = -2;
    previous_beat_entry = 0;
    previous_beat_number = 0;
    timed_frame = -1;
    timed_pair = -1;
    timed_pairs = 0;
    timed_low = 0;
    timed_high = 0;

    cfg_ticks = 0;
    lite_jitter = 1;
    write_owed = 0;
    read_owed = 0;
    write_owed_ticks = 0;
    read_owed_ticks = 0;
    write_response_due = 0;
    read_response_due = 0;
    write_seen = 0;
    read_seen = 0;
    previous_awready = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_bresp = 0;
    previous_rresp_value = 0;
    previous_rdata = 0;
    s_axil_awaddr = 0;
    s_axil_awprot = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arprot = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    command_requested = 0;
    command_completed = 0;
    write_requested = 0;
    write_completed = 0;
    read_requested = 0;
    read_completed = 0;

    fault_model = 0;
    fault_known = 1;
    watch_on = 0;
    watch_irq_low = 0;
    watch_error_edge = -1;
    watch_error_tick = -1;
    watch_irq_tick = -1;
    watch_bound = -1;
    watch_claimant = FAULT_NONE;
    watch_error_value = 0;
    previous_irq = 0;
    last_tick_edge = -1;
    tick_time = 0;
    tick_step = 2 * core_period;
    pix_fall_time = 0;
    pix_step = pix_period;
    start_phase = -1.0;
    align_starts = 0;
  endfunction

  // core clock: request checks, memory model, AXI4-Lite monitor

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n) begin
      core_reset_edges = 0;
      core_run_edges++;
    end else begin
      core_reset_edges++;
      core_run_edges = 0;
    end
    if (model_live && core_reset_edges >= 4) core_reset_seen = 1;

    // the core reset reaches the ready outputs through a clk_cfg register, so a transfer counts as seen from the
    // second clk_cfg edge after the restart
    if (!rst_core_n) begin
      cfg_core_ticks = 0;
      write_seen = 0;
      read_seen = 0;
    end

    if (model_live && core_reset_seen) begin
      core_checks();
      memory_step();
    end
    if (cfg_phase === 1'b1) begin
      if (last_tick_edge == core_cycle - 2) tick_step = $realtime - tick_time;
      cfg_restarted = last_tick_edge != core_cycle - 2;
      last_tick_edge = core_cycle;
      tick_time = $realtime;
    end
    if (watch_on) watch_step();
    previous_irq = irq;
    previous_cfg_phase = cfg_phase;

    if (cfg_phase === 1'b1 && model_live) begin
      cfg_ticks++;
      if (rst_core_n) cfg_core_ticks++;
      if (rst_cfg_n) begin
        cfg_reset_ticks = 0;
        cfg_run_ticks++;
      end else begin
        cfg_reset_ticks++;
        cfg_run_ticks = 0;
      end
      if (cfg_reset_ticks >= 4) cfg_reset_seen = 1;
      seen_awready = s_axil_awready;
      seen_wready = s_axil_wready;
      seen_bvalid = s_axil_bvalid;
      seen_bresp = s_axil_bresp;
      seen_arready = s_axil_arready;
      seen_rvalid = s_axil_rvalid;
      seen_rresp = s_axil_rresp;
      seen_rdata = s_axil_rdata;
      if (cfg_reset_seen && core_reset_seen) lite_checks();
      -> cfg_tick;
    end
  end

  always @(negedge clk_core) begin
    if (errors >= 200) finish_run();
    m_axi_arready = arready_next;
    m_axi_rvalid = rvalid_next;
    m_axi_rid = rid_next;
    m_axi_rdata = rdata_next;
    m_axi_rresp = rresp_next;
    m_axi_rlast = rlast_next;
    if (model_live) scan_in = 16'(random32());
  end

  function automatic void core_checks();
    bit running = rst_core_n && core_run_edges >= 1;
    logic [74:0] bundle = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                           m_axi_arcache, m_axi_arprot, m_axi_arqos};
    bit handshake = m_axi_arvalid && m_axi_arready;

    // clk_cfg phase
    if (core_run_edges >= 8 && cfg_phase === previous_cfg_phase)
      fail($sformatf("cfg_phase did not alternate (%b twice)", cfg_phase));
    if (core_reset_edges >= 5 && cfg_phase !== 1'b0) fail("cfg_phase high during a core reset");

    // AXI4-Lite ready outputs are masked from the fifth edge of a core reset, the edge that stops clk_cfg, so a
    // transfer can still be taken at the last clk_cfg edge, the third or fourth
    if (core_reset_edges >= 6 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail("AXI4-Lite ready high during a core reset");

    // the AR register sits behind a gate that may start closed, and the enable register opens it one edge
    // after the synchronizer, so the register is first seen reset at the fifth edge
    if (core_reset_edges >= 5 && m_axi_arvalid !== 1'b0) fail("m_axi_arvalid high during a core reset");
    if (!running) begin
      ar_previous_pending = 0;
      rready_low_run = 0;
      return;
    end

    // request channel
    if (m_axi_arvalid !== 1'b0 && m_axi_arvalid !== 1'b1) fail("m_axi_arvalid unknown");
    if (ar_previous_pending) begin
      if (m_axi_arvalid !== 1'b1) fail("m_axi_arvalid dropped while the request was stalled");
      else if (bundle !== ar_previous_bundle)
        fail($sformatf("AR fields changed while stalled: %h -> %h", ar_previous_bundle, bundle));
    end else if (m_axi_arvalid === 1'b1) begin
      check_request();
    end
    if (handshake) accept_request();
    ar_previous_pending = m_axi_arvalid === 1'b1 && !m_axi_arready;
    ar_previous_bundle = bundle;

    // read data channel
    if (core_run_edges >= 4) begin
      if (m_axi_rready !== 1'b1) begin
        rready_low_run++;
        if (!last_beat_entry) fail("m_axi_rready low with no page-table beat waiting");
        if (rready_low_run > 32) fail("m_axi_rready low for over 32 cycles");
      end else begin
        rready_low_run = 0;
        last_beat_entry = 0;
      end
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) take_beat();

    qos_track();
  endfunction

  // attribute a new request to a frame, moving to a started frame once the old one is drained

  function automatic int attribute_request(bit pixel);
    int outstanding = pixel_outstanding + entry_outstanding;
    bit in_window = core_cycle <= ar_next_since + SWITCH_WINDOW;
    bit old_live = ar_frame >= 0 && frame_running[ar_frame];
    if (ar_next < 0) return ar_frame;
    if (in_window && old_live) begin
      if (pixel && matches_next_tile(ar_frame)) return ar_frame;
      if (!pixel && outstanding > 0 && entry_in_frame(ar_frame, m_axi_araddr)) return ar_frame;
    end
    if (outstanding != 0)
      fail($sformatf("request of frame %0d presented while %0d reads of the previous frame are outstanding",
                     ar_next, outstanding));
    if (ar_frame >= 0) frame_running[ar_frame] = 0;
    ar_frame = ar_next;
    ar_next = -1;
    advance_cursor(ar_frame);
    for (int i = 0; i < RING; i++) landed[i] = 0;
    frontier = 0;
    lag_frontier = 0;
    paced_frontier = 0;
    for (int i = 0; i < 8; i++) frontier_history[i] = 0;
    ready_pairs = 0;
    qos_fill = 0;
    issue_count = 0;
    entry_reads.delete();
    return ar_frame;
  endfunction

  function automatic void advance_cursor(int f);
    while (ar_cursor[f] < frame_tiles[f] && walk_fault(f, ar_cursor[f])) ar_cursor[f]++;
  endfunction

  function automatic bit matches_next_tile(int f);
    int tx, ty;
    logic [39:0] physical;
    int t = ar_cursor[f];
    if (t >= frame_tiles[f]) return 0;
    walk_tile(f, t, tx, ty);
    void'(tile_fault(f, tx, ty, physical));
    return m_axi_arid[8:0] == 9'(t % SLOTS) && m_axi_araddr == physical;
  endfunction

  function automatic int page_of_tile(int f, int t);
    int tx, ty;
    walk_tile(f, t, tx, ty);
    return (ty / 8) * frame_pages_per_row[f] + tx / 8;
  endfunction

  // the walk sits between the tile after the last burst and a few tiles past the next one to issue, and the
  // prefetcher at most one band further. Faulted tiles are passed without a burst, so the low end stays put.
  function automatic bit entry_within_reach(int f, logic [39:0] addr);
    logic [39:0] offset = addr - frame_set[f].pt_base;
    int page = int'(offset[30:3] - frame_set[f].surf_base[39:12]);
    int walk_limit = ar_cursor[f] + 8;
    int last = (walk_limit / frame_band_tiles[f] + 2) * frame_band_tiles[f] - 1;
    if (last >= frame_tiles[f]) last = frame_tiles[f] - 1;
    for (int t = ar_after_last[f]; t <= last; t++)
      if (page_of_tile(f, t) == page) return 1;
    return 0;
  endfunction

  function automatic bit entry_in_frame(int f, logic [39:0] addr);
    logic [39:0] offset = addr - frame_set[f].pt_base;
    logic [27:0] page = offset[30:3] - frame_set[f].surf_base[39:12];
    if (offset[39:31] != 0 || offset[2:0] != 0) return 0;
    return int'(page) < frame_pages_per_row[f] * frame_page_rows[f];
  endfunction

  function automatic void check_request();
    bit pixel = !m_axi_arid[9];
    int f, t, tx, ty, px, py, sx, sy;
    logic [39:0] physical, virtual_address, entry_address;
    requests_checked++;
    pending_tile = -1;
    pending_frame = -1;

    if (m_axi_arburst !== 2'b01 || m_axi_arlock !== 1'b0 || m_axi_arcache !== 4'b0010 || m_axi_arprot !== 3'b010)
      fail($sformatf("AR attributes burst %b lock %b cache %b prot %b", m_axi_arburst, m_axi_arlock,
                     m_axi_arcache, m_axi_arprot));
    if (pixel) begin
      if (m_axi_arlen !== 8'd3 || m_axi_arsize !== 3'd4 || m_axi_araddr[5:0] !== 6'd0)
        fail($sformatf("pixel burst len %0d size %0d addr %h", m_axi_arlen, m_axi_arsize, m_axi_araddr));
      if (pixel_outstanding >= SLOTS) fail("more than 512 pixel bursts outstanding");
    end else begin
      if (m_axi_arlen !== 8'd0 || m_axi_arsize !== 3'd3 || m_axi_araddr[2:0] !== 3'd0)
        fail($sformatf("page-table read len %0d size %0d addr %h", m_axi_arlen, m_axi_arsize, m_axi_araddr));
      if (entry_outstanding >= 4) fail("more than four page-table reads outstanding");
    end
    if (request_busy[m_axi_arid]) fail($sformatf("ARID %h reused while outstanding", m_axi_arid));

    f = attribute_request(pixel);
    if (f < 0) begin
      fail($sformatf("request with no frame started: id %h addr %h", m_axi_arid, m_axi_araddr));
      return;
    end
    if (core_cycle > frame_stop_at[f])
      fail($sformatf("request of frame %0d after the plane was stopped: id %h addr %h", f, m_axi_arid, m_axi_araddr));
    qos_check(f);
    if (frontier_judge) frontier_check(f);

    if (!pixel) begin
      if (!entry_in_frame(f, m_axi_araddr))
        fail($sformatf("page-table read at %h outside the entries of frame %0d", m_axi_araddr, f));
      else if (!entry_within_reach(f, m_axi_araddr))
        fail($sformatf("page-table read at %h for a page outside tiles %0d to one band past %0d of frame %0d",
                       m_axi_araddr, ar_after_last[f], ar_cursor[f], f));
      entry_reads[longint'(m_axi_araddr)] = entry_reads.exists(longint'(m_axi_araddr)) ?
                                            entry_reads[longint'(m_axi_araddr)] + 1 : 1;
      pending_frame = f;
      return;
    end

    t = ar_cursor[f];
    if (t >= frame_tiles[f]) begin
      fail($sformatf("pixel burst beyond the last tile of frame %0d: id %h addr %h", f, m_axi_arid, m_axi_araddr));
      return;
    end
    walk_tile(f, t, tx, ty);
    px = (t % frame_band_tiles[f]) * frame_tile_span[f];
    py = (t / frame_band_tiles[f]) * frame_band_lines[f];
    surface_xy(f, px, py, sx, sy);
    if (sx / frame_tile_width[f] != tx || sy / 4 != ty)
      fail($sformatf("bench error: walk order and output order disagree at tile %0d", t));
    void'(tile_fault(f, tx, ty, physical));
    if (m_axi_arid[8:0] !== 9'(t % SLOTS) || m_axi_araddr !== physical)
      fail($sformatf("pixel burst mismatch in frame %0d tile %0d (%0d,%0d): expected id %0d addr %h, got %0d %h",
                     f, t, tx, ty, t % SLOTS, physical, m_axi_arid[8:0], m_axi_araddr));
    virtual_address = tile_va(f, tx, ty);
    entry_address = entry_addr(f, virtual_address);
    if (!entry_delivered.exists(longint'(entry_address)) || entry_delivered[longint'(entry_address)] <= frame_rise[f])
      fail($sformatf("pixel burst for tile %0d before its page-table entry %h was read in frame %0d",
                     t, entry_address, f));

    // a slot is reissued only after its band has been read out
    if (t >= SLOTS && pix_frame == f) begin
      int old_band = (t - SLOTS) / frame_band_tiles[f];
      int band_end = (old_band + 1) * frame_band_lines[f] * frame_out_width[f];
      if (2 * (frame_sent[f] + FIFO_SLACK) < band_end)
        fail($sformatf("slot %0d reissued for tile %0d while band %0d is unsent (%0d pixels sent)",
                       t % SLOTS, t, old_band, 2 * frame_sent[f]));
    end

    pending_tile = t;
    pending_frame = f;
    ar_after_last[f] = t + 1;
    ar_cursor[f] = t + 1;
    advance_cursor(f);
  endfunction

  function automatic void accept_request();
    int id = int'(m_axi_arid);
    ar_handshakes++;
    if (ar_grants > 0) ar_grants--;
    if (request_busy[id]) return;
    request_busy[id] = 1;
    request_addr[id] = m_axi_araddr;
    request_length[id] = int'(m_axi_arlen) + 1;
    request_beat[id] = 0;
    request_tile[id] = m_axi_arid[9] ? -1 : pending_tile;
    request_frame[id] = pending_frame;
    request_ready_at[id] = core_cycle + latency_min;
    if (latency_max > latency_min) request_ready_at[id] += pick(latency_max - latency_min + 1);
    if (slow_every > 0 && !m_axi_arid[9]) begin
      slow_count++;
      if (slow_count % slow_every == 0) request_ready_at[id] += slow_extra;
    end
    request_order.push_back(id);
    if (m_axi_arid[9]) entry_outstanding++;
    else begin
      pixel_outstanding++;
      if (pending_frame == ar_frame && pending_frame >= 0 && issue_count < 1024) begin
        issue_stamp[issue_count] = core_cycle;
        issue_count++;
      end
    end
  endfunction

  function automatic void take_beat();
    int id = int'(m_axi_rid);
    beats_taken++;
    last_beat_entry = m_axi_rid[9];
    if (!m_axi_rid[9] && previous_beat_cycle == core_cycle - 1)
      beat_contended[previous_beat_entry][previous_beat_number] = 1;
    if (!request_busy[id]) return;
    if (held(id) >= 0) hold_taken[held(id)] = core_cycle;
    if (watch_on && watch_error_edge < 0 && !m_axi_rid[9] && m_axi_rresp[1] === 1'b1) watch_read_error(id);
    if (!m_axi_rid[9] && request_tile[id] >= 0 && request_frame[id] >= 0) record_beat(id);
    if (first_beat_armed && !m_axi_rid[9] && m_axi_rid[8:0] == 0 && request_beat[id] == 0) begin
      first_beat_time = $realtime;
      first_beat_armed = 0;
    end
    request_beat[id]++;
    if (request_beat[id] < request_length[id]) return;
    if (m_axi_rid[9]) begin
      entry_outstanding--;
      entry_delivered[longint'(request_addr[id])] = core_cycle;
    end else begin
      pixel_outstanding--;
      if (request_frame[id] == ar_frame && request_tile[id] >= 0) landed[request_tile[id] % RING] = 1;
    end
    request_busy[id] = 0;
    for (int i = 0; i < request_order.size(); i++)
      if (request_order[i] == id) begin
        request_order.delete(i);
        break;
      end
  endfunction

  function automatic void record_beat(int id);
    int t = request_tile[id];
    int entry = t % RING;
    int number = request_beat[id];
    if (beat_frame[entry] != request_frame[id] || beat_tile[entry] != t) begin
      beat_frame[entry] = request_frame[id];
      beat_tile[entry] = t;
      for (int b = 0; b < 4; b++) begin
        beat_time[entry][b] = -1.0;
        beat_contended[entry][b] = 0;
      end
    end
    beat_time[entry][number] = $realtime;
    previous_beat_cycle = core_cycle;
    previous_beat_entry = entry;
    previous_beat_number = number;
  endfunction

  // ARQOS against the buffered-pixel rule, with the design's delays as margins

  // a translation-faulted tile lands when the walk passes it, which needs its entry
  function automatic bit fault_settled(int f, int t);
    int tx, ty;
    logic [39:0] entry_address;
    if (!walk_fault(f, t)) return 1;
    walk_tile(f, t, tx, ty);
    entry_address = entry_addr(f, tile_va(f, tx, ty));
    return entry_delivered.exists(longint'(entry_address)) && entry_delivered[longint'(entry_address)] > frame_rise[f]
           && entry_delivered[longint'(entry_address)] + 8 < core_cycle;
  endfunction

  // both pixels of the pair have their beats at the port, or the tile is a translation fault
  function automatic bit pair_landed(int f, int index);
    int p = 2 * index;
    int y = p / frame_out_width[f];
    int x = p % frame_out_width[f];
    int t = (y / frame_band_lines[f]) * frame_band_tiles[f] + x / frame_tile_span[f];
    int entry = t % RING;
    int sx, sy;
    if (walk_fault(f, t)) return 1;
    if (beat_frame[entry] != f || beat_tile[entry] != t) return 0;
    for (int u = 0; u < 2; u++) begin
      surface_xy(f, x + u, y, sx, sy);
      if (beat_time[entry][sy % 4] < 0) return 0;
    end
    return 1;
  endfunction

  function automatic void qos_track();
    int f = ar_frame;
    int credit, high, low, exact, held;
    if (f < 0 || ar_next >= 0 || pix_frame != f || !frame_running[f]) begin
      qos_fill = 0;
      return;
    end
    while (frontier < ar_cursor[f] && (landed[frontier % RING] || walk_fault(f, frontier))) begin
      landed[frontier % RING] = 0;
      frontier++;
    end
    for (int i = 7; i > 0; i--) frontier_history[i] = frontier_history[i - 1];
    frontier_history[0] = frontier;
    if (lag_frontier > frontier_history[6]) lag_frontier = frontier_history[6];
    else if (lag_frontier < frontier_history[6] && fault_settled(f, lag_frontier)) lag_frontier++;
    while (ready_pairs < frame_pairs[f] && pair_landed(f, ready_pairs)) ready_pairs++;
    if (paced_frontier < frontier) paced_frontier++;
    else paced_frontier = frontier;
    credit = pix_vblank ? int'(frame_set[f].vblank_credit) : 0;
    high = buffered_pixels(f, frame_sent[f], frontier) + credit;
    low = buffered_pixels(f, frame_sent[f], lag_frontier) + credit;

    // with no tile landed whole the frontier adds nothing, so the sum is at most the pairs that could have been
    // written and have not left the port, and the credit
    exact = qos_exact && frontier == 0 && ready_pairs >= frame_sent[f] ? 2 * (ready_pairs - frame_sent[f]) + credit : -1;
    for (int i = QOS_HISTORY - 1; i > 0; i--) begin
      qos_high[i] = qos_high[i - 1];
      qos_low[i] = qos_low[i - 1];
      qos_exact_high[i] = qos_exact_high[i - 1];
      qos_blank[i] = qos_blank[i - 1];
    end
    qos_high[0] = high;
    qos_low[0] = low;
    qos_exact_high[0] = exact;
    qos_blank[0] = pix_vblank;

    // the pair at the port sits in the output register, which the FIFO count leaves out. The lower bound lets the
    // sum understate by one tile's span, for pairs between the readout position and the FIFO.
    held = pix_valid === 1'b1 ? 2 : 0;
    for (int i = QOS_HISTORY - 1; i > 0; i--) begin
      frontier_upper[i] = frontier_upper[i - 1];
      frontier_lower[i] = frontier_lower[i - 1];
    end
    frontier_upper[0] = high - held;
    frontier_lower[0] = low - held - frame_tile_span[f];
    for (int i = QOS_HISTORY - 1; i > 0; i--) qos_settled_low[i] = qos_settled_low[i - 1];
    qos_settled_low[0] = buffered_pixels(f, frame_sent[f], paced_frontier) + credit - held - frame_tile_span[f];
    if (qos_fill < QOS_HISTORY) qos_fill++;
  endfunction

  function automatic void qos_check(int f);
    int high = 0, low = 32'h7fff_ffff, exact = 0;
    bit blank = 1;
    int deadline = int'(frame_set[f].deadline);
    if (f != ar_frame || qos_fill < QOS_HISTORY || core_cycle < frame_rise[f] + 64) return;
    for (int i = 0; i < QOS_HISTORY; i++) begin
      if (qos_high[i] > high) high = qos_high[i];
      if (qos_low[i] < low) low = qos_low[i];
      if (qos_exact_high[i] < 0 || exact < 0) exact = -1;
      else if (qos_exact_high[i] > exact) exact = qos_exact_high[i];
      blank = blank && qos_blank[i];
    end

    // exact bounds, with no margin
    if (exact >= 0 && exact < deadline) begin
      qos_exact_checked++;
      if (m_axi_arqos !== frame_set[f].qos_urgent)
        fail($sformatf("ARQOS %h, expected urgent %h with at most %0d pixels buffered (deadline %0d, no tile landed)",
                       m_axi_arqos, frame_set[f].qos_urgent, exact, deadline));
    end
    if (blank && int'(frame_set[f].vblank_credit) >= deadline) begin
      qos_blank_checked++;
      if (m_axi_arqos !== frame_set[f].qos_normal)
        fail($sformatf("ARQOS %h in blanking, expected normal %h with a credit of %0d (deadline %0d)",
                       m_axi_arqos, frame_set[f].qos_normal, frame_set[f].vblank_credit, deadline));
    end

    // the sum may follow the buffered pixels by a few cycles, but never with its terms at different delays, so
    // ARQOS is normal when the pixels stayed above the deadline over the whole window
    if (qos_settled && !frame_faulty[f]) begin
      int settled = 32'h7fff_ffff;
      for (int i = 0; i < QOS_HISTORY; i++)
        if (qos_settled_low[i] < settled) settled = qos_settled_low[i];
      if (settled - QOS_MARGIN > deadline) begin
        qos_settled_checked++;
        if (m_axi_arqos !== frame_set[f].qos_normal)
          fail($sformatf("ARQOS %h, expected normal %h with at least %0d pixels buffered for %0d cycles (deadline %0d)",
                         m_axi_arqos, frame_set[f].qos_normal, settled, QOS_HISTORY, deadline));
      end
    end

    if (high + QOS_MARGIN < deadline) begin
      qos_urgent_checked++;
      if (m_axi_arqos !== frame_set[f].qos_urgent)
        fail($sformatf("ARQOS %h, expected urgent %h with at most %0d pixels buffered (deadline %0d)",
                       m_axi_arqos, frame_set[f].qos_urgent, high, deadline));
    end else if (low - QOS_MARGIN > deadline) begin
      qos_normal_checked++;
      if (m_axi_arqos !== frame_set[f].qos_normal)
        fail($sformatf("ARQOS %h, expected normal %h with at least %0d pixels buffered (deadline %0d)",
                       m_axi_arqos, frame_set[f].qos_normal, low, deadline));
    end
  endfunction

  // every request against the bound with no margin, and the allowed overstatement
  function automatic void frontier_check(int f);
    int upper = 0, lower = 32'h7fff_ffff;
    int deadline = int'(frame_set[f].deadline);
    frontier_requests++;
    if (f != ar_frame || qos_fill < QOS_HISTORY || core_cycle < frame_rise[f] + 64) return;
    for (int i = 0; i < QOS_HISTORY; i++) begin
      if (frontier_upper[i] > upper) upper = frontier_upper[i];
      if (frontier_lower[i] < lower) lower = frontier_lower[i];
    end

    if (upper + FRONTIER_OVERSTATEMENT_ALLOWED < deadline) begin
      frontier_urgent_checked++;
      if (upper + FRONTIER_OVERSTATEMENT_ALLOWED + 2 == deadline) frontier_bound_checked++;
      if (m_axi_arqos !== frame_set[f].qos_urgent) begin
        frontier_errors++;
        if (deadline - upper > frontier_worst) begin
          frontier_worst = deadline - upper;
          frontier_worst_rotation = 90 * int'(frame_set[f].rotation);
        end
        fail({$sformatf("ARQOS %h, expected urgent %h with at most %0d pixels buffered (deadline %0d), ",
                        m_axi_arqos, frame_set[f].qos_urgent, upper, deadline),
              $sformatf("%0d degrees, frontier %0d tiles, %0d pairs sent: overstated by at least %0d pixels",
                        90 * int'(frame_set[f].rotation), frontier, frame_sent[f], deadline - upper)});
      end
    end else if (lower >= deadline) begin
      frontier_normal_checked++;
      if (m_axi_arqos !== frame_set[f].qos_normal) begin
        frontier_errors++;
        fail($sformatf("ARQOS %h, expected normal %h with at least %0d pixels buffered (deadline %0d), %0d degrees",
                       m_axi_arqos, frame_set[f].qos_normal, lower, deadline, 90 * int'(frame_set[f].rotation)));
      end
    end
  endfunction

  // memory: AR acceptance pattern and R beats, one per cycle at most

  function automatic void memory_step();
    bit busy = m_axi_rvalid && !(m_axi_rready === 1'b1);
    int id;
    if (!rst_core_n) begin
      arready_next = 0;
      rvalid_next = 0;
      return;
    end

    if (ar_hold || ar_grants == 0) arready_next = 0;
    else if (ar_stall_left > 0) begin
      ar_stall_left--;
      arready_next = 0;
    end else if (ar_long_stall_pm > 0 && chance(ar_long_stall_pm)) begin
      ar_stall_left = 20 + pick(40);
      arready_next = 0;
    end else arready_next = chance(ar_ready_pm);

    if (busy) return;
    rvalid_next = 0;
    if (r_gap_pm > 0 && chance(r_gap_pm)) return;
    id = choose_request();
    if (id < 0) return;
    rvalid_next = 1;
    rid_next = 10'(id);
    rlast_next = request_beat[id] == request_length[id] - 1;
    if (id >= SLOTS) begin
      logic [63:0] entry = entry_word(mem, request_addr[id]);
      logic [63:0] junk = mix({24'd0, request_addr[id]} ^ 64'h0123_4567_89ab_cdef);
      rdata_next = request_addr[id][3] ? {entry, junk} : {junk, entry};
      rresp_next = response_code(mem, request_addr[id], entry_error(mem, request_addr[id]));
    end else begin
      logic [39:0] addr = request_addr[id] + 40'(16 * request_beat[id]);
      for (int i = 0; i < 4; i++) rdata_next[32*i +: 32] = memory_word(mem, addr + 40'(4 * i));
      rresp_next = response_code(mem, addr, beat_error(mem, request_addr[id], request_beat[id]));
      if (forced_beat(mem, request_addr[id], request_beat[id])) forced_beats_sent++;
      if (lone_beat(mem, request_addr[id], request_beat[id])) lone_beats_sent++;
    end
  endfunction

  function automatic int held(int id);
    for (int h = 0; h < 2; h++)
      if (hold_on[h] && request_addr[id] == hold_addr[h] && request_beat[id] == hold_beat[h]) return h;
    return -1;
  endfunction

  // a held beat goes first at its release, so that it crosses the port in exactly the chosen cycle
  function automatic int choose_request();
    int candidates [8];
    int count = 0;
    for (int i = 0; i < request_order.size(); i++) begin
      int id = request_order[i];
      int h = held(id);
      if (h >= 0 && core_cycle + 1 >= hold_at[h] && request_ready_at[id] <= core_cycle) return id;
    end
    for (int i = 0; i < request_order.size() && i < 64 && count < 8; i++) begin
      int id = request_order[i];
      int h = held(id);
      if (h >= 0 && core_cycle + 1 < hold_at[h]) continue;
      if (pixel_hold && id < SLOTS) continue;
      if (request_ready_at[id] <= core_cycle && (id >= SLOTS || request_beat[id] <= beat_limit)) begin
        candidates[count] = id;
        count++;
        if (!r_interleave) break;
      end
    end
    if (count == 0) return -1;
    return candidates[r_interleave ? pick(count) : 0];
  endfunction

  function automatic void memory_flush();
    for (int i = 0; i < 1024; i++) request_busy[i] = 0;
    request_order.delete();
    pixel_outstanding = 0;
    entry_outstanding = 0;
    arready_next = 0;
    rvalid_next = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    last_beat_entry = 0;
  endfunction

  // AXI4-Lite slave protocol, at clk_cfg edges

  function automatic void lite_checks();
    bit write_taken = s_axil_awvalid && seen_awready;
    bit read_taken = s_axil_arvalid && seen_arready;

    // two synchronizer edges after a configuration reset, ready rises in the cycle after the valids are
    // first seen, and the response in the cycle after that
    bit write_eligible = s_axil_awvalid && s_axil_wvalid && cfg_run_ticks >= 3 && cfg_core_ticks >= 2 && !write_owed;
    bit read_eligible = s_axil_arvalid && cfg_run_ticks >= 3 && cfg_core_ticks >= 2 && !read_owed;
    if (write_eligible && seen_awready !== (write_seen > 0))
      fail($sformatf("s_axil_awready %b after the write was seen for %0d cycles", seen_awready, write_seen));
    if (read_eligible && seen_arready !== (read_seen > 0))
      fail($sformatf("s_axil_arready %b after the read was seen for %0d cycles", seen_arready, read_seen));
    // a core reset masks the responses up to the first clk_cfg edge after the restart
    if (write_response_due && !seen_bvalid && !cfg_restarted)
      fail("no write response in the cycle after the write was accepted");
    if (read_response_due && !seen_rvalid && !cfg_restarted)
      fail("no read response in the cycle after the read was accepted");
    write_seen = write_eligible && !write_taken ? write_seen + 1 : 0;
    read_seen = read_eligible && !read_taken ? read_seen + 1 : 0;
    write_response_due = write_taken;
    read_response_due = read_taken;

    if (cfg_reset_ticks >= 3 && (seen_awready || seen_wready || seen_arready))
      fail("AXI4-Lite ready high during a configuration reset");
    if (cfg_reset_ticks >= 4) begin
      if (seen_bvalid || seen_rvalid) fail("AXI4-Lite response valid during a configuration reset");
      write_owed = 0;
      read_owed = 0;
    end
    if (seen_awready !== seen_wready) fail("s_axil_awready and s_axil_wready differ");
    if (seen_awready && !(s_axil_awvalid && s_axil_wvalid))
      fail("s_axil_awready high without address and data valid");
    if (seen_awready && previous_awready) fail("s_axil_awready high for two cycles");
    if (seen_arready && !s_axil_arvalid) fail("s_axil_arready high without s_axil_arvalid");

    // write response
    if (previous_bvalid && !previous_bready && !cfg_restarted && (!seen_bvalid || seen_bresp !== previous_bresp))
      fail("write response changed before it was taken");
    if (seen_bvalid && !write_owed) fail("write response with no write accepted");
    if (seen_bvalid && s_axil_bready) write_owed = 0;
    if (write_taken) begin
      if (write_owed) fail("write accepted before the previous response was taken");
      write_owed = 1;
      write_owed_ticks = 0;
    end else if (write_owed) begin
      write_owed_ticks++;
    end
    if (write_owed && write_owed_ticks > 64) begin
      fail("time-out: no write response in 64 clk_cfg cycles");
      write_owed = 0;
    end

    // read response
    if (previous_rvalid && !previous_rready && !cfg_restarted &&
        (!seen_rvalid || seen_rresp !== previous_rresp_value || seen_rdata !== previous_rdata))
      fail("read response changed before it was taken");
    if (seen_rvalid && !read_owed) fail("read response with no read accepted");
    if (seen_rvalid && s_axil_rready) read_owed = 0;
    if (read_taken) begin
      if (read_owed) fail("read accepted before the previous response was taken");
      read_owed = 1;
      read_owed_ticks = 0;
    end else if (read_owed) begin
      read_owed_ticks++;
    end
    if (read_owed && read_owed_ticks > 64) begin
      fail("time-out: no read response in 64 clk_cfg cycles");
      read_owed = 0;
    end

    // irq follows the model once a condition has held for eight edges, which covers the model's lag
    if ((irq_must & shadow[3][3:0]) != 0) irq_high_ticks++;
    else irq_high_ticks = 0;
    if (((irq_must | irq_may) & shadow[3][3:0]) == 0 || cfg_reset_ticks >= 4) irq_low_ticks++;
    else irq_low_ticks = 0;
    if (irq_high_ticks >= 8 && irq !== 1'b1)
      fail($sformatf("irq low with IRQ_STATUS bits %b set and IRQ_ENABLE %b", irq_must, shadow[3][3:0]));
    if (irq_low_ticks >= 8 && irq !== 1'b0)
      fail($sformatf("irq high with no enabled IRQ_STATUS bit possible (enable %b)", shadow[3][3:0]));

    previous_awready = seen_awready;
    previous_bvalid = seen_bvalid;
    previous_bready = s_axil_bready;
    previous_bresp = seen_bresp;
    previous_rvalid = seen_rvalid;
    previous_rready = s_axil_rready;
    previous_rresp_value = seen_rresp;
    previous_rdata = seen_rdata;
  endfunction

  // pixel clock: egress checks and the blender's drive

  always @(posedge clk_pix) begin
    pix_cycle++;
    if (rst_pix_n) begin
      pix_reset_edges = 0;
      pix_run_edges++;
    end else begin
      pix_reset_edges++;
      pix_run_edges = 0;
    end
    if (rst_core_n) core_reset_pix_edges = 0;
    else core_reset_pix_edges++;
    if (model_live && pix_reset_edges >= 4) pix_reset_seen = 1;
    if (model_live && pix_reset_seen && core_reset_seen) egress_checks();
  end

  always @(negedge clk_pix) begin
    pix_step = $realtime - pix_fall_time;
    pix_fall_time = $realtime;
    if (model_live && vblank_request && !pix_vblank) vblank_rose();
    pix_vblank = vblank_request;
    case (ready_mode)
      READY_HIGH: pix_ready = 1;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          ready_level = !chance(ready_low_pm);
          ready_run = 1 + pick(8);
        end
        ready_run--;
        pix_ready = ready_level;
      end
      READY_PERIODIC: pix_ready = (pix_cycle % ready_period) == 0;
      READY_LIMIT: pix_ready = ready_frame >= 0 && frame_sent[ready_frame] < ready_limit;
      default: pix_ready = ready_force;
    endcase
  end

  function automatic void egress_checks();
    bit held_low = pix_reset_edges >= 4 || core_reset_pix_edges >= FLUSH_EDGES;
    bit excuse = drop_excused;
    int cause, f;
    logic [81:0] expected, got;

    if (core_flush_countdown > 0) begin
      core_flush_countdown--;
      if (core_flush_countdown == 0) pix_frame = -1;
    end
    if (pix_reset_edges == 4) pix_frame = -1;
    if (held_low && pix_valid !== 1'b0) fail("pix_valid high while the egress FIFO is in reset");
    if (pix_valid !== 1'b0 && pix_valid !== 1'b1) fail("pix_valid unknown");
    if (starve_judge && !held_low) starve_check();

    if (pix_valid === 1'b1 && !held_low) begin
      f = pix_frame;
      if (f < 0 || frame_sent[f] >= frame_pairs[f]) begin
        // a run of stray pairs is one error
        if (!stray_previous)
          fail($sformatf("pix_valid with no pair due (frame %0d), data %h sof %b eol %b",
                         f, pix_data, pix_sof, pix_eol));
        stray_previous = 1;
      end else begin
        stray_previous = 0;
        if (frame_first_valid[f] == 0) frame_first_valid[f] = $realtime;
        if (f != timed_frame || frame_sent[f] != timed_pair) begin
          timed_frame = f;
          timed_pair = frame_sent[f];
          time_pair(f, frame_sent[f]);
        end
        expected = expected_pair(f, frame_sent[f], cause);
        got = {pix_eol, pix_sof, pix_data};
        // the first mismatch of a frame is reported, so that a frame of stale pairs is one error
        if (got !== expected && f != mismatch_frame) begin
          int p = 2 * frame_sent[f];
          mismatch_frame = f;
          fail($sformatf("pixel mismatch in frame %0d pair %0d (x %0d, line %0d): expected %b%b %h %h, got %b%b %h %h",
                         f, frame_sent[f], p % frame_out_width[f], p / frame_out_width[f], expected[81], expected[80],
                         expected[79:40], expected[39:0], got[81], got[80], got[79:40], got[39:0]));
        end
        if (pix_ready) sent_pair(f, cause);
      end
    end

    if (pix_valid !== 1'b1) stray_previous = 0;
    if (previous_valid && !previous_ready && pix_valid !== 1'b1 && !excuse)
      fail("pix_valid dropped before the pair was taken");
    drop_excused = !rst_pix_n || !rst_core_n || pix_run_edges < FLUSH_EDGES || core_flush_countdown > 0;
    previous_valid = pix_valid === 1'b1 && !held_low;
    previous_ready = pix_ready;

    if (rise_pending) begin
      rise_pending = 0;
      drop_excused = 1;
      f = pix_frame;
      if (f >= 0 && frame_sent[f] < frame_pairs[f]) begin
        if (frame_running[f] && frame_sent[f] < frame_pairs[f] - 4 && frame_rise[f] > last_irq_clear)
          irq_must |= IRQ_UNDERRUN;
        else
          irq_may |= IRQ_UNDERRUN;
      end
      pix_frame = rise_frame;
    end
  endfunction

  // an empty cycle with the blender ready and the next pair's tiles, from the start of its band, landed whole
  function automatic void starve_check();
    int f = pix_frame;
    int p, y, x, band_start, t;
    realtime landed_at = 0;
    if (pix_valid === 1'b1 || pix_ready !== 1'b1 || f < 0 || frame_sent[f] == 0 || frame_sent[f] >= frame_pairs[f])
      return;
    p = 2 * frame_sent[f];
    y = p / frame_out_width[f];
    x = p % frame_out_width[f];
    band_start = (y / frame_band_lines[f]) * frame_band_tiles[f];
    t = band_start + x / frame_tile_span[f];
    for (int u = band_start; u <= t; u++) begin
      if (beat_frame[u % RING] != f || beat_tile[u % RING] != u) return;
      for (int b = 0; b < 4; b++) begin
        if (beat_time[u % RING][b] < 0) return;
        if (beat_time[u % RING][b] > landed_at) landed_at = beat_time[u % RING][b];
      end
    end
    starve_judged++;
    if ($realtime - landed_at > STARVE_AGE) begin
      if (starve_cycles == 0) begin
        starve_first = frame_sent[f];
        starve_age = $realtime - landed_at;
      end
      starve_cycles++;
    end
  endfunction

  // beat-to-egress latency of a tile that the readout waits for
  // the blender must sample the pair within 7 core and 6 pixel periods of the edge that took the last beat that its
  // line needs from the tile. The core edges are the five to the bank read, then the transpose block, the pair
  // register and the FIFO write. The first clk_pix edge after that write, up to a period later, is the first of the
  // three write-pointer synchronizer stages, followed by the FIFO macro read, the output register and the blender's
  // sampling edge. The 20 ps cover the rounding of the half periods to the 1 ps time step.
  // the readout is known to be waiting when the previous pair left the port no later than that beat. A pixel beat
  // taken in the next core cycle can hold the read for a cycle at its bank, so such pairs are not timed.
  function automatic void time_pair(int f, int index);
    int p = 2 * index;
    int y = p / frame_out_width[f];
    int x = p % frame_out_width[f];
    int k = x / frame_tile_span[f];
    int t = (y / frame_band_lines[f]) * frame_band_tiles[f] + k;
    int entry = t % RING;
    int sx, sy, last_row = -1;
    realtime last_time = -1.0;
    realtime latency;
    if (index == 0 || beat_frame[entry] != f || beat_tile[entry] != t) return;
    for (int u = 0; u < frame_tile_span[f]; u++) begin
      surface_xy(f, k * frame_tile_span[f] + u, y, sx, sy);
      if (beat_time[entry][sy % 4] < 0) return;
      if (beat_time[entry][sy % 4] > last_time) begin
        last_time = beat_time[entry][sy % 4];
        last_row = sy % 4;
      end
    end
    if (frame_taken_time[f] > last_time || beat_contended[entry][last_row]) return;

    // a pair that takes no pixel from that beat can be read before it at some transpose sizes
    surface_xy(f, x, y, sx, sy);
    if (sy % 4 != last_row) begin
      surface_xy(f, x + 1, y, sx, sy);
      if (sy % 4 != last_row) return;
    end

    latency = $realtime - last_time;
    if (timed_pairs == 0 || latency < timed_low) timed_low = latency;
    if (timed_pairs == 0 || latency > timed_high) timed_high = latency;
    timed_pairs++;
    if (latency > latency_bound)
      fail($sformatf("pair %0d of frame %0d (line %0d, tile %0d) %.3f ns after beat %0d of slot %0d, above %.3f ns",
                     index, f, y, t, latency, last_row, t % SLOTS, latency_bound));
  endfunction

  function automatic void sent_pair(int f, int cause);
    bit clean = frame_rise[f] > last_irq_clear;
    frame_taken_time[f] = $realtime;
    if (frame_first_cycle[f] < 0) frame_first_cycle[f] = pix_cycle;
    frame_last_cycle[f] = pix_cycle;
    if (f == probe_frame && frame_sent[f] == probe_first) probe_first_cycle = pix_cycle;
    if (f == probe_frame && frame_sent[f] == probe_last) probe_last_cycle = pix_cycle;
    frame_sent[f]++;
    pairs_checked++;
    if (frame_stop_sent[f] >= 0 && frame_sent[f] == frame_stop_sent[f] + frame_stop_allowed[f] + 1)
      fail($sformatf("frame %0d sent more than %0d pairs after it was stopped with %0d sent", f,
                     frame_stop_allowed[f], frame_stop_sent[f]));
    if (cause != 0) faulted_pairs++;
    if (frame_sent[f] >= frame_pairs[f] - FIFO_SLACK) irq_may |= IRQ_FRAME_DONE;
    if (frame_sent[f] == frame_pairs[f] && clean) irq_must |= IRQ_FRAME_DONE;
    if (frame_faulty[f]) irq_may |= IRQ_FAULT | IRQ_READ_ERROR;
    if (clean && cause == 1) irq_must |= IRQ_FAULT;
    if (clean && cause == 3) irq_must |= IRQ_READ_ERROR;
  endfunction

  // AXI4-Lite master, driven after the clk_cfg edge and sampled at the next one

  task automatic lite_align();
    @(cfg_tick);
    @(negedge clk_core);
  endtask

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            input bit align, output logic [1:0] resp, output longint accept_cycle,
                            output longint accept_tick);
    int address_delay = lite_jitter ? pick(3) : 0;
    int data_delay = lite_jitter ? pick(3) : 0;
    int response_delay = lite_jitter ? pick(3) : 0;
    int t = 0;
    bit address_done = 0, data_done = 0;
    logic [31:0] prot = random32();
    resp = 2'bxx;
    accept_cycle = 0;
    accept_tick = 0;
    if (align) lite_align();
    else @(negedge clk_core);
    s_axil_awaddr = addr;
    s_axil_awprot = prot[2:0];
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    while (!(address_done && data_done)) begin
      if (!address_done) s_axil_awvalid = t >= address_delay;
      if (!data_done) s_axil_wvalid = t >= data_delay;
      @(cfg_tick);
      if (s_axil_awvalid && seen_awready) address_done = 1;
      if (s_axil_wvalid && seen_wready) data_done = 1;
      if (address_done && data_done && accept_cycle == 0) begin
        accept_cycle = core_cycle;
        accept_tick = cfg_ticks;
        model_write(addr, data, strobe, core_cycle);
      end
      @(negedge clk_core);
      if (address_done) begin
        s_axil_awvalid = 0;
        s_axil_awaddr = 12'(random32());
      end
      if (data_done) begin
        s_axil_wvalid = 0;
        s_axil_wdata = random32();
        s_axil_wstrb = 4'(random32());
      end
      t++;
      if (t > 400) begin
        fail($sformatf("time-out: AXI4-Lite write to %h not accepted", addr));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    t = 0;
    forever begin
      s_axil_bready = t >= response_delay;
      @(cfg_tick);
      if (s_axil_bready && seen_bvalid) begin
        resp = seen_bresp;
        break;
      end
      @(negedge clk_core);
      t++;
      if (t > 400) begin
        fail($sformatf("time-out: no AXI4-Lite write response for %h", addr));
        break;
      end
    end
    @(negedge clk_core);
    s_axil_bready = 0;
  endtask

  task automatic lite_read(input logic [11:0] addr, input bit align, output logic [31:0] data,
                           output logic [1:0] resp, output longint accept_cycle, output longint accept_tick);
    int address_delay = lite_jitter ? pick(3) : 0;
    int response_delay = lite_jitter ? pick(3) : 0;
    int t = 0;
    logic [31:0] prot = random32();
    data = 'x;
    resp = 2'bxx;
    accept_cycle = 0;
    accept_tick = 0;
    if (align) lite_align();
    else @(negedge clk_core);
    s_axil_araddr = addr;
    s_axil_arprot = prot[2:0];
    forever begin
      s_axil_arvalid = t >= address_delay;
      @(cfg_tick);
      if (s_axil_arvalid && seen_arready) begin
        accept_cycle = core_cycle;
        accept_tick = cfg_ticks;
        break;
      end
      @(negedge clk_core);
      t++;
      if (t > 400) begin
        fail($sformatf("time-out: AXI4-Lite read of %h not accepted", addr));
        s_axil_arvalid = 0;
        return;
      end
    end
    @(negedge clk_core);
    s_axil_arvalid = 0;
    s_axil_araddr = 12'(random32());
    t = 0;
    forever begin
      s_axil_rready = t >= response_delay;
      @(cfg_tick);
      if (s_axil_rready && seen_rvalid) begin
        data = seen_rdata;
        resp = seen_rresp;
        break;
      end
      @(negedge clk_core);
      t++;
      if (t > 400) begin
        fail($sformatf("time-out: no AXI4-Lite read response for %h", addr));
        break;
      end
    end
    @(negedge clk_core);
    s_axil_rready = 0;
  endtask

  // access engines, so that every register access is a short request to one process per channel

  task automatic write_engine();
    forever begin
      wait (write_requested != write_completed);
      lite_write(write_addr, write_data, write_strobe, write_aligned, write_resp, write_cycle, write_tick);
      if (write_cycle != 0) begin
        if (write_resp !== (mapped(write_addr) ? 2'b00 : 2'b10))
          fail($sformatf("write to %h answered %b", write_addr, write_resp));
      end
      write_completed++;
    end
  endtask

  task automatic read_engine();
    logic [31:0] expected;
    forever begin
      wait (read_requested != read_completed);
      lite_read(read_addr, read_aligned, read_value, read_resp, read_cycle, read_tick);
      if (read_cycle != 0) begin
        if (read_resp !== (mapped(read_addr) ? 2'b00 : 2'b10))
          fail($sformatf("read of %h answered %b", read_addr, read_resp));
        if (read_addr == A_FAULT_TILE) fault_tile_form(read_value);
        expected = model_value(read_addr, read_value);
        if (read_compare && read_value !== expected)
          fail($sformatf("register %h reads %h, expected %h", read_addr, read_value, expected));
      end
      read_completed++;
    end
  endtask

  // STATUS and IRQ_STATUS have their own checks
  function automatic logic [31:0] model_value(logic [11:0] addr, logic [31:0] seen);
    if (!mapped(addr)) return 32'd0;
    case (addr)
      A_CTRL: return {30'd0, model_commit, model_enable};
      A_FRAME_COUNT: return {16'd0, 16'(model_frame_count)};
      A_ID: return ID_VALUE;
      A_FAULT_TILE: return fault_known ? fault_model : seen;
      A_STATUS, A_IRQ_STATUS: return seen;
      default: return shadow[addr[5:2]];
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    write_aligned = 1;
    write_requested++;
    wait (write_completed == write_requested);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    read_addr = addr;
    read_aligned = 1;
    read_compare = 0;
    read_requested++;
    wait (read_completed == read_requested);
    data = read_value;
  endtask

  task automatic reg_check(logic [11:0] addr);
    read_addr = addr;
    read_aligned = 1;
    read_compare = 1;
    read_requested++;
    wait (read_completed == read_requested);
  endtask

  task automatic check_registers_body();
    for (int a = 0; a <= 15; a++) reg_check(12'(4 * a));
  endtask

  task automatic check_irq_status_body();
    logic [31:0] data;
    logic [3:0] must = irq_must;
    reg_read(A_IRQ_STATUS, data);
    if (data[31:4] != 0 || (data[3:0] & must) != must || (data[3:0] & ~(irq_must | irq_may)) != 0)
      fail($sformatf("IRQ_STATUS %b, expected bits %b set and no bits outside %b",
                     data[3:0], must, irq_must | irq_may));
  endtask

  task automatic check_irq_pin_body();
    logic [31:0] first, second, enable;
    logic line;
    reg_read(A_IRQ_STATUS, first);
    reg_read(A_IRQ_ENABLE, enable);
    @(cfg_tick);
    line = irq;
    reg_read(A_IRQ_STATUS, second);
    if (first == second && line !== |(first[3:0] & enable[3:0]))
      fail($sformatf("irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", line, first[3:0], enable[3:0]));
  endtask

  task automatic clear_irq();
    reg_write(A_IRQ_STATUS, 32'hF);
  endtask

  task automatic check_status(logic [3:0] expected, logic [3:0] care);
    logic [31:0] data;
    reg_read(A_STATUS, data);
    if (data[31:4] != 0 || ((data[3:0] ^ expected) & care) != 0)
      fail($sformatf("STATUS %b, expected %b in bits %b", data[3:0], expected, care));
  endtask

  task automatic wait_stopped(realtime timeout);
    logic [31:0] data;
    realtime limit = $realtime + timeout;
    do reg_read(A_STATUS, data);
    while (!(data[2] && !data[1]) && $realtime < limit);
    if (!(data[2] && !data[1])) fail($sformatf("time-out: STATUS %b, plane not stopped", data[3:0]));
    else if (pixel_outstanding + entry_outstanding != 0)
      fail($sformatf("STATUS.stopped with %0d reads outstanding", pixel_outstanding + entry_outstanding));
    if (data[0] !== model_enable) fail($sformatf("STATUS.enable %b, CTRL.enable %b", data[0], model_enable));
  endtask

  // plane programming and frames

  function automatic plane_set_t make_set(int format, int rotation, bit mirror, int wt, int ht);
    plane_set_t s = '0;
    logic [31:0] high = random32();
    logic [31:0] low = random32();
    s.format = 2'(format);
    s.rotation = 2'(rotation);
    s.mirror = mirror;
    s.width_m1 = 10'(wt - 1);
    s.height_m1 = 10'(ht - 1);
    s.surf_base = {high[7:0], low[19:0], 12'd0};
    high = random32();
    low = random32();
    s.pt_base = {high[7:0], low[28:0], 3'd0};
    s.qos_normal = 4'h2;
    s.qos_urgent = 4'hd;
    s.deadline = 16'd256;
    s.vblank_credit = 16'd512;
    return s;
  endfunction

  task automatic program_set_body(plane_set_t s);
    logic [31:0] junk = random32();
    reg_write(A_SURF_BASE_LO, {s.surf_base[31:12], junk[11:0]});
    reg_write(A_SURF_BASE_HI, {junk[31:8], s.surf_base[39:32]});
    reg_write(A_PT_BASE_LO, {s.pt_base[31:3], junk[2:0]});
    reg_write(A_PT_BASE_HI, {junk[23:0], s.pt_base[39:32]});
    reg_write(A_SURF_SIZE, {junk[31:26], s.height_m1, junk[15:10], s.width_m1});
    reg_write(A_FORMAT, {junk[31:9], s.mirror, junk[7:6], s.rotation, junk[3:2], s.format});
    reg_write(A_QOS, {junk[31:8], s.qos_urgent, s.qos_normal});
    reg_write(A_DEADLINE, {junk[31:16], s.deadline});
    reg_write(A_VBLANK_CREDIT, {junk[15:0], s.vblank_credit});
  endtask

  task automatic raise_vblank(output int f);
    if (pix_vblank) fail("bench error: pix_vblank already high");
    while (core_cycle < last_cfg_write + 40) @(posedge clk_core);
    if (align_starts) align_pix_phase();
    vblank_request = 1;
    wait (pix_vblank === 1'b1);
    f = last_rise_frame;
  endtask

  task automatic lower_vblank();
    vblank_request = 0;
    wait (pix_vblank === 1'b0);
  endtask

  task automatic start_frame_body(realtime high_time, output int f);
    raise_vblank(f);
    #(high_time);
    lower_vblank();
  endtask

  task automatic wait_pairs_body(int f, int count, realtime timeout);
    realtime limit = $realtime + timeout;
    if (f < 0) begin
      fail("frame expected but none started");
      return;
    end
    while (frame_sent[f] < count && $realtime < limit) @(posedge clk_pix);
    if (frame_sent[f] < count) fail($sformatf("time-out: frame %0d sent %0d of %0d pairs", f, frame_sent[f], count));
  endtask

  task automatic wait_frame(int f, realtime timeout);
    wait_pairs(f, f >= 0 ? frame_pairs[f] : 0, timeout);
  endtask

  // command process, so that each task below is expanded once

  task automatic command_engine();
    forever begin
      wait (command_requested != command_completed);
      case (command_code)
        COMMAND_PROGRAM: program_set_body(command_set);
        COMMAND_START: start_frame_body(command_time, command_frame);
        COMMAND_WAIT: wait_pairs_body(command_frame, command_count, command_time);
        COMMAND_REGISTERS: check_registers_body();
        COMMAND_IRQ_STATUS: check_irq_status_body();
        default: check_irq_pin_body();
      endcase
      command_completed++;
    end
  endtask

  task automatic command(int code);
    command_code = code;
    command_requested++;
    wait (command_completed == command_requested);
  endtask

  task automatic program_set(plane_set_t s);
    command_set = s;
    command(COMMAND_PROGRAM);
  endtask

  task automatic start_frame(realtime high_time, output int f);
    command_time = high_time;
    command(COMMAND_START);
    f = command_frame;
  endtask

  task automatic wait_pairs(int f, int count, realtime timeout);
    command_frame = f;
    command_count = count;
    command_time = timeout;
    command(COMMAND_WAIT);
  endtask

  task automatic check_registers();
    command(COMMAND_REGISTERS);
  endtask

  task automatic check_irq_status();
    command(COMMAND_IRQ_STATUS);
  endtask

  task automatic check_irq_pin();
    command(COMMAND_IRQ_PIN);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    realtime limit = $realtime + 100000.0;
    while (quiet < 64 && $realtime < limit) begin
      @(posedge clk_core);
      if (m_axi_arvalid || pixel_outstanding + entry_outstanding != 0) quiet = 0;
      else quiet++;
    end
    if (quiet < 64) fail("time-out: reads still outstanding");
  endtask

  // one AR handshake, after which arready stays low
  task automatic grant_request();
    int previous = ar_handshakes;
    ar_grants = 1;
    for (int i = 0; i < 2000 && ar_handshakes == previous; i++) @(posedge clk_core);
    if (ar_handshakes == previous) fail("time-out: no AR request presented for a grant");
  endtask

  task automatic wait_landed();
    for (int i = 0; i < 4000 && pixel_outstanding + entry_outstanding != 0; i++) @(posedge clk_core);
    if (pixel_outstanding + entry_outstanding != 0) fail("time-out: reads still outstanding");
  endtask

  function automatic void memory_speed(int low, int high, int gap, bit interleave, int ready_pm, int stall_pm);
    latency_min = low;
    latency_max = high;
    r_gap_pm = gap;
    r_interleave = interleave;
    ar_ready_pm = ready_pm;
    ar_long_stall_pm = stall_pm;
  endfunction

  function automatic void clean_memory(logic [31:0] seed);
    mem = '0;
    mem.data_seed = seed ^ 32'h1234_5678;
    mem.entry_seed = seed ^ 32'h0bad_cafe;
    mem.fault_seed = seed ^ 32'h0d15_ea5e;
  endfunction

  function automatic logic [39:0] page_entry(plane_set_t s, int page);
    return s.pt_base + {9'd0, s.surf_base[39:12] + 28'(page), 3'b000};
  endfunction

  // fault capture

  function automatic logic [31:0] fault_word(int kind, int tx, int ty);
    return {1'b1, 1'b0, kind == FAULT_READ, kind == FAULT_TRANSLATION, 2'b00, 10'(ty), 6'd0, 10'(tx)};
  endfunction

  function automatic string fault_text(logic [31:0] value);
    string kind = "translation fault";
    if (value[31] !== 1'b1) return "none";
    if (value[29]) kind = "read error";
    return $sformatf("%s at tile (%0d, %0d)", kind, value[9:0], value[25:16]);
  endfunction

  function automatic void fault_tile_form(logic [31:0] value);
    if (value[31] !== 1'b1) begin
      if (value !== 32'd0) fail($sformatf("FAULT_TILE %h with valid clear, expected zero", value));
    end else if ((value & 32'h4C00_FC00) != 0 || value[28] === value[29])
      fail($sformatf("FAULT_TILE %h has reserved bits set or not exactly one of bits 28 and 29", value));
  endfunction

  // first faulted tile in walk order: an invalid entry, an entry read error, or an error on any beat
  function automatic logic [31:0] first_fault(int f);
    int tx, ty;
    logic [39:0] physical;
    for (int t = 0; t < frame_tiles[f]; t++) begin
      walk_tile(f, t, tx, ty);
      case (tile_fault(f, tx, ty, physical))
        1, 2: return fault_word(FAULT_TRANSLATION, tx, ty);
        3: return fault_word(FAULT_READ, tx, ty);
        default: ;
      endcase
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] predict_first_fault(plane_set_t s);
    frame_set[frames] = s;
    frame_memory[frames] = mem;
    frame_derive(frames);
    return first_fault(frames);
  endfunction

  function automatic logic [39:0] surface_tile_physical(plane_set_t s, int tx, int ty);
    int pages_per_row = (int'(s.width_m1) + 8) / 8;
    logic [39:0] page = 40'((ty / 8) * pages_per_row + tx / 8);
    logic [39:0] virtual_address = s.surf_base + (page << 12) + 40'(((ty % 8) * 8 + tx % 8) * 64);
    logic [63:0] entry = entry_word(mem, s.pt_base + {9'd0, virtual_address[39:12], 3'b000});
    return {entry[39:12], virtual_address[11:0]};
  endfunction

  function automatic void force_beat_error(int index, plane_set_t s, int tx, int ty, int beat);
    logic [39:0] physical = surface_tile_physical(s, tx, ty);
    mem.forced_beat_on[index] = 1;
    mem.forced_beat_tile[34*index +: 34] = physical[39:6];
    mem.forced_beat_mask[4*index +: 4] = 4'(1 << beat);
  endfunction

  function automatic void hold_request(int index, logic [39:0] addr, int beat);
    hold_on[index] = 1;
    hold_addr[index] = addr;
    hold_beat[index] = beat;
    hold_at[index] = 64'h7fff_ffff_ffff_ffff;
    hold_taken[index] = -1;
  endfunction

  function automatic void watch_arm();
    watch_on = 1;
    watch_irq_low = 0;
    watch_error_edge = -1;
    watch_error_tick = -1;
    watch_irq_tick = -1;
    watch_bound = -1;
    watch_claimant = FAULT_NONE;
    watch_error_value = 0;
  endfunction

  function automatic void watch_read_error(int id);
    int tx, ty;
    watch_error_edge = core_cycle;
    watch_error_value = 32'hffff_ffff;
    if (request_tile[id] >= 0 && request_frame[id] >= 0) begin
      walk_tile(request_frame[id], request_tile[id], tx, ty);
      watch_error_value = fault_word(FAULT_READ, tx, ty);
    end
  endfunction

  // the first read error is claimed two edges after its handshake and is seen at the R port. The first
  // translation fault shows as the irq rise with only its enable set, at the first clk_cfg edge after its
  // allocation, so it was claimed one or two edges before that rise. A read error claimed in the same cycle
  // wins, so only a read error taken exactly two edges before the rise leaves the claimant open.
  function automatic void watch_step();
    longint n = watch_error_edge;
    longint r;
    if (irq === 1'b0) watch_irq_low = 1;
    else if (irq === 1'b1 && previous_irq === 1'b0 && watch_irq_low && watch_irq_tick < 0) begin
      watch_irq_tick = core_cycle - 1;
      if (previous_cfg_phase !== 1'b1) fail("irq rose away from a clk_cfg edge");
    end
    if (n >= 0 && watch_error_tick < 0 && cfg_phase === 1'b1 && core_cycle > n + 2) watch_error_tick = core_cycle;
    r = watch_irq_tick;
    if (watch_bound >= 0) return;
    if (n >= 0 && watch_error_tick >= 0 && core_cycle >= n + 3 && (r < 0 || r >= n + 3)) begin
      watch_claimant = FAULT_READ;
      watch_bound = watch_error_tick + CAPTURE_READ_EDGES;
    end else if (r >= 0 && (n < 0 || n >= r - 1)) begin
      watch_claimant = FAULT_TRANSLATION;
      watch_bound = r + CAPTURE_READ_EDGES;
    end else if (r >= 0 && n == r - 2 && watch_error_tick >= 0) begin
      watch_claimant = FAULT_EITHER;
      watch_bound = (watch_error_tick > r ? watch_error_tick : r) + CAPTURE_READ_EDGES;
    end
  endfunction

  // frames start at one phase of clk_pix against clk_cfg, so that repeated frames run edge for edge alike
  task automatic align_pix_phase();
    realtime phase;
    forever begin
      @(negedge clk_pix);
      #(0.01);
      phase = pix_fall_time + pix_step - tick_time;
      phase = phase - tick_step * $floor(phase / tick_step);
      if (start_phase < 0) start_phase = phase;
      if (phase > start_phase - 0.0004 && phase < start_phase + 0.0004) return;
    end
  endtask

  // requested at a clk_cfg edge with no jitter, an access is taken three clk_cfg edges later
  task automatic timed_read(logic [11:0] addr, longint due, output logic [31:0] data);
    bit jitter = lite_jitter;
    do @(cfg_tick); while (core_cycle + 6 < due);
    if (core_cycle + 6 != due)
      fail($sformatf("bench error: read due at edge %0d requested at edge %0d", due, core_cycle));
    lite_jitter = 0;
    reg_read(addr, data);
    lite_jitter = jitter;
    if (read_cycle != due)
      fail($sformatf("bench error: read of %h taken at edge %0d, not %0d", addr, read_cycle, due));
  endtask

  task automatic timed_write(logic [11:0] addr, logic [31:0] data, longint due);
    bit jitter = lite_jitter;
    do @(cfg_tick); while (core_cycle + 6 < due);
    if (core_cycle + 6 != due)
      fail($sformatf("bench error: write due at edge %0d requested at edge %0d", due, core_cycle));
    lite_jitter = 0;
    reg_write(addr, data);
    lite_jitter = jitter;
    if (write_cycle != due)
      fail($sformatf("bench error: write of %h taken at edge %0d, not %0d", addr, write_cycle, due));
  endtask

  // FAULT_TILE read at the bound of the capture that the watch has seen claimed
  task automatic capture_read(output logic [31:0] data);
    longint limit = core_cycle + 200000;
    while (watch_bound < 0 && core_cycle < limit) @(posedge clk_core);
    if (watch_bound < 0) begin
      fail("time-out: no fault seen for the capture");
      watch_on = 0;
      data = 32'hx;
      return;
    end
    timed_read(A_FAULT_TILE, watch_bound, data);
    if (data[31] !== 1'b1)
      fail($sformatf("FAULT_TILE %h at edge %0d, %0d edges after the IRQ_STATUS bit: %s", data, watch_bound,
                     CAPTURE_READ_EDGES, "valid not set within 12 core cycles"));
  endtask

  task automatic check_capture(logic [31:0] expected);
    logic [31:0] data;
    fault_known = 0;
    capture_read(data);
    if (watch_claimant == FAULT_READ && watch_error_value !== expected)
      fail($sformatf("bench error: first read error at the port was %s, walk order gives %s",
                     fault_text(watch_error_value), fault_text(expected)));
    if (data[31] === 1'b1 && data !== expected)
      fail($sformatf("FAULT_TILE %h (%s), expected %h (%s)", data, fault_text(data), expected, fault_text(expected)));
    fault_model = expected;
    fault_known = 1;
  endtask

  task automatic release_capture();
    reg_write(A_FAULT_TILE, 32'h8000_0000);
    reg_check(A_FAULT_TILE);
  endtask

  // a read presented while a reset is asserted is taken within a few clk_cfg edges of the release
  task automatic read_across_release(logic [11:0] addr, ref longint release_tick, output logic [31:0] data);
    bit jitter = lite_jitter;
    lite_jitter = 0;
    read_addr = addr;
    read_aligned = 0;
    read_compare = 0;
    read_requested++;
    wait (read_completed == read_requested);
    lite_jitter = jitter;
    data = read_value;
    if (read_cycle == 0) return;
    if (release_tick < 0) fail($sformatf("read of %h accepted while the reset was asserted", addr));
    else if (read_tick - release_tick > 4)
      fail($sformatf("read across a reset accepted %0d clk_cfg edges after the release", read_tick - release_tick));
  endtask

  // resets

  function automatic void core_reset_begin();
    memory_flush();
    stop_plane(core_cycle);
    ar_frame = -1;
    ar_next = -1;
    qos_fill = 0;
    core_flush_countdown = FLUSH_EDGES;
    watch_on = 0;
  endfunction

  function automatic void cfg_reset_begin();
    for (int i = 0; i < 16; i++) shadow[i] = 0;
    model_enable = 0;
    model_commit = 0;
    model_frame_count = 0;
    irq_must = 0;
    irq_may = 0;
    last_irq_clear = core_cycle;
    fault_model = 0;
    fault_known = 1;
    watch_on = 0;
    stop_plane(core_cycle + CFG_STOP_WINDOW);
  endfunction

  function automatic void pix_reset_begin();
    stop_plane(core_cycle + PIX_STOP_WINDOW);
  endfunction

  task automatic reset_all();
    model_live = 1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_pix_n = 0;
    core_reset_begin();
    cfg_reset_begin();
    pix_reset_begin();
    repeat (8) @(negedge clk_core);
    rst_core_n = 1;
    fork
      begin
        repeat (6) @(negedge clk_pix);
        rst_pix_n = 1;
      end
      begin
        repeat (16) @(negedge clk_core);
        rst_cfg_n = 1;
      end
    join
    repeat (8) @(negedge clk_core);
  endtask

  task automatic pulse_pix_reset(int edges);
    @(negedge clk_pix);
    rst_pix_n = 0;
    pix_reset_begin();
    repeat (edges) @(negedge clk_pix);
    rst_pix_n = 1;
  endtask

  task automatic pulse_core_reset(int edges);
    @(negedge clk_core);
    rst_core_n = 0;
    core_reset_begin();
    repeat (edges) @(negedge clk_core);
    rst_core_n = 1;
  endtask

  // pix_vblank takes the level at the falling clk_pix edge that ends the given number of pixel cycles
  task automatic drive_vblank(bit level, int cycles);
    repeat (cycles - 1) @(negedge clk_pix);
    @(posedge clk_pix);
    vblank_request = level;
    wait (pix_vblank === level);
  endtask

  task automatic set_periods(realtime core, realtime pix);
    core_period = core;
    pix_period = pix;
    latency_bound = 7 * core_period + 6 * pix_period + 0.02;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_pix);
  endtask

  // a write presented while the reset is asserted must be taken within a few clk_cfg edges of the release
  task automatic write_across_release(logic [11:0] addr, logic [31:0] data, ref longint release_tick);
    write_addr = addr;
    write_data = data;
    write_strobe = 4'hF;
    write_aligned = 0;
    write_requested++;
    wait (write_completed == write_requested);
    if (write_cycle == 0) return;
    if (release_tick < 0) fail($sformatf("write to %h accepted while the reset was asserted", addr));
    else if (write_tick - release_tick > 4)
      fail($sformatf("write across a reset accepted %0d clk_cfg edges after the release", write_tick - release_tick));
  endtask

  // one AXI4-Lite read in test mode, checked after every scan_clk edge
  task automatic scan_read(logic [11:0] addr, logic [31:0] expected);
    logic [35:0] early, late;
    if (!(s_axil_arvalid && s_axil_araddr == addr)) begin
      @(negedge scan_clk);
      s_axil_araddr = addr;
      s_axil_arvalid = 1;
    end
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge scan_clk);
      #(1.0);
      early = {s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
      case (edge_count)
        1: if (s_axil_arready !== 1'b1 || s_axil_rvalid !== 1'b0)
             fail($sformatf("test mode: arready %b rvalid %b after the first scan_clk edge, expected 1 0",
                            s_axil_arready, s_axil_rvalid));
        2: if (s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b1 || s_axil_rresp !== 2'b00 ||
               s_axil_rdata !== expected)
             fail($sformatf("test mode: read of %h gave arready %b rvalid %b resp %b data %h, expected 0 1 00 %h",
                            addr, s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata, expected));
        default: if (s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
             fail($sformatf("test mode: arready %b rvalid %b after the response was taken",
                            s_axil_arready, s_axil_rvalid));
      endcase
      @(negedge scan_clk);
      if (edge_count == 2) s_axil_arvalid = 0;
      s_axil_rready = edge_count == 2;
      #(4.0);
      late = {s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
      if (late !== early) fail("test mode: AXI4-Lite read outputs moved between scan_clk rising edges");
    end
    s_axil_rready = 0;
  endtask

  // runs

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "issue": test_issue();
      "formats": test_formats();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "disable": test_disable();
      "resets": begin
        test_resets();
        test_capture_resets();
        test_frame_resets();
        test_lite_resets();
      end
      "underrun": test_underrun();
      "commit": test_commit();
      // the frontier check shares the qos run, since the bench is held to twelve runs
      "qos": begin
        test_qos();
        test_frontier();
        qos_blank_fall();
        qos_parked();
      end
      // the page-table read behind a parked ring shares the latency run, since the bench is held to twelve runs
      "latency": begin
        test_latency();
        parked_entry_trial(0);
        parked_entry_trial(1);
      end
      "capture": test_capture();
      // the commit checks share the powerup run, since the bench is held to twelve runs
      "powerup": begin
        test_powerup();
        test_commit();
        test_throughput();
      end
      "throughput": test_throughput();
      "frontier": test_frontier();
      default: fail($sformatf("bench error: unknown test %s", test_name));
    endcase
  endtask

  task automatic test_workload();
    plane_set_t s = make_set(0, 1, 0, 4, 360);
    int f;
    real rate;
    reset_all();
    memory_speed(100, 100, 0, 0, 1000, 0);
    s.deadline = 16'd1200;
    s.vblank_credit = 16'd1500;
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'h1);
    reg_write(A_CTRL, 32'h3);
    start_frame(1000.0, f);
    wait_frame(f, 150000.0);
    if (frame_last_cycle[f] > frame_first_cycle[f]) begin
      rate = 2.0 * frame_pairs[f] / real'(frame_last_cycle[f] - frame_first_cycle[f] + 1);
      $display("FIGURE egress_pixels_per_clock %.3f", rate);
      if (rate < 1.9995) fail($sformatf("egress rate %.4f pixels per clock, below 2", rate));
    end
    wait_idle();
    check_irq_status();
    check_irq_pin();
    check_registers();
  endtask

  task automatic test_issue();
    plane_set_t s = make_set(0, 1, 0, 1024, 360);
    plane_set_t closing = make_set(1, 3, 1, 5, 7);
    int f, g;
    real per_burst, rate;
    reset_all();
    memory_speed(24, 24, 0, 0, 1000, 0);
    s.surf_base[18:12] = 7'd0;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    probe_frame = frames;
    probe_first = 4 * 720;
    probe_last = 12 * 720 - 1;
    start_frame(500.0, f);

    // issue rate while every slot is free and arready is high
    for (int i = 0; i < 20000 && issue_count < 401; i++) @(posedge clk_core);
    if (issue_count < 401) fail($sformatf("time-out: %0d pixel bursts issued", issue_count));
    else begin
      per_burst = real'(issue_stamp[400] - issue_stamp[0]) / 400.0;
      $display("FIGURE issue_cycles_per_burst %.3f", per_burst);
      if (per_burst > 4.0) fail($sformatf("%.3f core cycles per pixel burst, above 4", per_burst));
    end

    // a 4096-pixel surface at 90 degrees keeps its 45 pages per band in distinct sets
    wait_pairs(f, 12 * 720, 80000.0);
    if (probe_last_cycle > probe_first_cycle) begin
      rate = 2.0 * (probe_last - probe_first + 1) / real'(probe_last_cycle - probe_first_cycle + 1);
      $display("egress rate over output lines 4 to 11: %.4f pixels per clock", rate);
      if (rate < 1.999) fail($sformatf("egress rate %.4f on the 4096-pixel surface, below 2", rate));
    end
    foreach (entry_reads[a])
      if (entry_reads[a] > 1) fail($sformatf("page-table entry %h read %0d times in one frame", a, entry_reads[a]));

    // the frame ends as an underrun, and the next one is whole
    program_set(closing);
    reg_write(A_CTRL, 32'h3);
    start_frame(300.0, g);
    wait_frame(g, 40000.0);
    wait_idle();
    check_irq_status();
  endtask

  task automatic test_formats();
    int sizes [8][2] = '{'{3, 2}, '{9, 5}, '{2, 9}, '{10, 3}, '{1, 1}, '{4, 17}, '{17, 2}, '{6, 6}};
    int f, index;
    plane_set_t s;
    reset_all();
    memory_speed(10, 60, 100, 1, 900, 0);
    ready_mode = READY_RANDOM;
    ready_low_pm = 150;
    reg_write(A_IRQ_ENABLE, 32'hF);
    index = 0;
    for (int format = 0; format < 3; format++)
      for (int rotation = 0; rotation < 4; rotation++)
        for (int mirror = 0; mirror < 2; mirror++) begin
          s = make_set(format, rotation, mirror[0], sizes[index % 8][0], sizes[index % 8][1]);
          if (index == 5) s.pt_base = 40'h0 - {9'd0, s.surf_base[39:12], 3'b000} - 40'd8;
          program_set(s);
          reg_write(A_CTRL, 32'h3);
          start_frame(200.0, f);
          wait_frame(f, 60000.0);
          if (index % 6 == 5) begin
            wait_idle();
            check_irq_status();
            clear_irq();
          end
          index++;
        end

    // reserved format 3 is fetched as ARGB8888
    s = make_set(3, 1, 1, 7, 5);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();
    check_registers();
  endtask

  task automatic test_backpressure();
    plane_set_t s;
    int f, previous_count, fill;
    real rate;
    reset_all();
    memory_speed(20, 300, 300, 1, 700, 10);
    ready_mode = READY_RANDOM;
    ready_low_pm = 500;
    reg_write(A_IRQ_ENABLE, 32'h3);

    // random stalls everywhere
    s = make_set(1, 1, 0, 6, 40);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(300.0, f);
    wait_frame(f, 80000.0);
    s = make_set(2, 3, 1, 4, 24);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(300.0, f);
    wait_frame(f, 80000.0);
    s = make_set(0, 2, 0, 12, 10);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(300.0, f);
    wait_frame(f, 80000.0);
    wait_idle();
    check_irq_status();
    clear_irq();

    // slow egress fills every slot
    memory_speed(30, 60, 0, 1, 1000, 0);
    ready_mode = READY_PERIODIC;
    ready_period = 12;
    s = make_set(0, 0, 0, 16, 36);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    fill = 0;
    while (fill < 600) begin
      previous_count = ar_cursor[f];
      wait_cycles(50);
      fill = (ar_cursor[f] == previous_count && pixel_outstanding == 0) ? fill + 50 : 0;
      if (core_cycle > frame_rise[f] + 40000) break;
    end
    begin
      int freed = (2 * frame_sent[f] / (frame_band_lines[f] * frame_out_width[f])) * frame_band_tiles[f];
      if (ar_cursor[f] < SLOTS + freed)
        fail($sformatf("only %0d tiles issued with %0d freed at most: the ring did not fill", ar_cursor[f], freed));
    end

    // a frame starting in blanking with the egress stalled
    ready_mode = READY_FORCED;
    ready_force = 0;
    s = make_set(0, 0, 0, 16, 36);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    raise_vblank(f);
    wait_cycles(4000);
    if (ar_cursor[f] != SLOTS) fail($sformatf("%0d tiles issued in blanking, expected all 512 slots", ar_cursor[f]));
    if (pix_valid !== 1'b1) fail("no pair presented in blanking");

    // single takes in blanking must each find a pair, well past the FIFO depth
    for (int i = 0; i < 64; i++) begin
      repeat (15) @(posedge clk_pix);
      previous_count = frame_sent[f];
      ready_force = 1;
      @(posedge clk_pix);
      ready_force = 0;
      @(posedge clk_pix);
      if (frame_sent[f] != previous_count + 1) begin
        fail($sformatf("take %0d in blanking found no pair", i));
        break;
      end
    end

    // active video drains at the full rate
    probe_frame = f;
    probe_first = frame_sent[f] + 8;
    probe_last = frame_sent[f] + 1007;
    lower_vblank();
    ready_mode = READY_HIGH;
    wait_pairs(f, probe_last + 1, 20000.0);
    if (probe_last_cycle > probe_first_cycle) begin
      rate = 2.0 * (probe_last - probe_first + 1) / real'(probe_last_cycle - probe_first_cycle + 1);
      if (rate < 1.999) fail($sformatf("egress rate %.4f after blanking, below 2", rate));
    end

    // close with a small whole frame
    ready_mode = READY_RANDOM;
    s = make_set(2, 1, 1, 3, 10);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 40000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();
  endtask

  task automatic test_errors();
    plane_set_t s;
    int f, lone_sent;
    reset_all();
    test_fault_tile();
    memory_speed(10, 80, 200, 1, 800, 0);
    ready_mode = READY_RANDOM;
    ready_low_pm = 200;

    // one invalid entry, one entry read error, and beat errors
    s = make_set(0, 0, 0, 20, 12);
    clean_memory(32'h600d);
    mem.beat_error_pm = 10'd40;
    mem.forced_on = 4'b0011;
    mem.forced_error = 4'b0010;
    mem.forced_entry[39:0] = page_entry(s, 1);
    mem.forced_entry[79:40] = page_entry(s, 3);
    reg_write(A_IRQ_ENABLE, 32'h0);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();
    reg_write(A_IRQ_ENABLE, 32'h4);
    check_irq_pin();
    reg_write(A_IRQ_ENABLE, 32'h8);
    check_irq_pin();

    // random faults at every level, over every slot
    clear_irq();
    clean_memory(32'hfa17);
    mem.invalid_pm = 10'd120;
    mem.entry_error_pm = 10'd120;
    mem.beat_error_pm = 10'd30;
    s = make_set(0, 1, 1, 13, 44);
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'hC);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    s = make_set(1, 2, 0, 17, 9);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();

    // every slot faulted, first by its entry and then by its beats, so that no slot's flag is left out
    clean_memory(32'hdead);
    mem.invalid_pm = 10'd1000;
    ready_mode = READY_HIGH;
    s = make_set(0, 0, 0, 16, 33);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    clean_memory(32'hbeef);
    mem.beat_error_pm = 10'd1000;
    s = make_set(2, 2, 1, 8, 66);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();

    // a single faulted beat in a tile, odd and even, blacks its own row alone
    ready_mode = READY_RANDOM;
    for (int rotation = 0; rotation < 2; rotation++) begin
      logic [63:0] entry;
      int sent;
      clean_memory(32'h0dd0 + 32'(rotation));
      s = make_set(0, rotation, 0, 4, 2);
      entry = entry_word(mem, page_entry(s, 0));
      mem.forced_beat_on = 4'b0111;
      mem.forced_beat_tile[33:0] = {entry[39:12], 6'd0};
      mem.forced_beat_mask[3:0] = 4'b0010;
      mem.forced_beat_tile[67:34] = {entry[39:12], 6'd1};
      mem.forced_beat_mask[7:4] = 4'b1000;
      mem.forced_beat_tile[101:68] = {entry[39:12], 6'd10};
      mem.forced_beat_mask[11:8] = 4'b0100;
      sent = forced_beats_sent;
      program_set(s);
      reg_write(A_CTRL, 32'h3);
      start_frame(200.0, f);
      wait_frame(f, 20000.0);
      wait_idle();
      if (forced_beats_sent - sent != 3)
        fail($sformatf("%0d of the three chosen error beats answered at %0d degrees", forced_beats_sent - sent,
                       90 * rotation));
    end

    // one failed even beat in every tile, over every slot
    // A band of 32 tiles and a slow blender keep the readout far behind the fetch, so every row is read long
    // after its beat landed, and the odd row beside a failed beat must still be sent as fetched.
    ready_low_pm = 500;
    clean_memory(32'h1011);
    mem.lone_beat_pm = 10'd1000;
    mem.lone_beat_beats = 4'b0101;
    s = make_set(0, 0, 0, 32, 17);
    lone_sent = lone_beats_sent;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 80000.0);
    wait_idle();
    if (lone_beats_sent - lone_sent != frame_tiles[f])
      fail($sformatf("%0d lone error beats answered for %0d tiles", lone_beats_sent - lone_sent, frame_tiles[f]));
    ready_low_pm = 200;

    // a clean frame over every slot raises no fault and shows no stale one
    ready_mode = READY_RANDOM;
    clean_memory(32'hc1ea);
    clear_irq();
    s = make_set(1, 3, 0, 13, 44);
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'hF);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();

    // every fault above found the capture held and left it as it was
    reg_check(A_FAULT_TILE);
  endtask

  task automatic test_disable();
    plane_set_t s = make_set(0, 1, 0, 8, 100);
    int f, handshakes;
    reset_all();
    memory_speed(40, 90, 100, 1, 800, 0);
    ready_mode = READY_RANDOM;
    ready_low_pm = 200;
    program_set(s);
    reg_write(A_CTRL, 32'h3);

    // disable mid-frame, re-enable while stopped
    start_frame(200.0, f);
    wait_pairs(f, 1000, 40000.0);
    check_status(4'b0011, 4'b0111);
    reg_write(A_CTRL, 32'h0);
    wait_stopped(20000.0);
    check_status(4'b0100, 4'b1111);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(2000);
    check_status(4'b0101, 4'b1111);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);

    // disable while a request is stalled: it completes once and nothing follows
    start_frame(200.0, f);
    wait_pairs(f, 300, 40000.0);
    ar_hold = 1;
    wait (m_axi_arvalid === 1'b1);
    wait_cycles(20);
    reg_write(A_CTRL, 32'h0);
    wait_cycles(200);
    if (m_axi_arvalid !== 1'b1) fail("stalled request withdrawn after the disable");
    handshakes = ar_handshakes;
    ar_hold = 0;
    wait_cycles(2000);
    if (ar_handshakes != handshakes + 1)
      fail($sformatf("%0d requests taken after the stalled one was released, expected one",
                     ar_handshakes - handshakes));
    wait_stopped(20000.0);

    // disable and re-enable before the drain ends
    reg_write(A_CTRL, 32'h1);
    start_frame(200.0, f);
    wait_pairs(f, 500, 40000.0);
    reg_write(A_CTRL, 32'h0);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(3000);
    wait_stopped(20000.0);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_registers();

    repeat (3) disable_drain_trial();
    two_rises_trial(3 + pick(60));
    two_rises_trial(600 + pick(2400));
  endtask

  // disable with pixel reads outstanding and pix_ready high
  task automatic disable_drain_trial();
    plane_set_t s = make_set(0, pick(4), pick(2), 20 + pick(81), 4 + pick(9));
    int f, g;
    logic [31:0] data;
    $display("[%0t] disable with reads outstanding, pix_ready high", $realtime);
    reset_all();
    memory_speed(10, 600, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    clear_irq();
    start_frame(200.0, f);
    wait_pairs(f, 50, 40000.0);
    if (pixel_outstanding == 0) fail("bench error: no pixel read outstanding at the disable");
    reg_write(A_CTRL, 32'h0);
    wait_stopped(20000.0);
    wait_cycles(200);
    reg_read(A_IRQ_STATUS, data);
    if (data[1] !== 1'b0) fail($sformatf("IRQ_STATUS %b after a disable, expected no underrun", data[3:0]));

    // the next frame starts at its own first pair
    program_set(make_set(0, 0, 0, 2, 2));
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, g);
    reg_read(A_IRQ_STATUS, data);
    if (data[1] !== 1'b0)
      fail($sformatf("IRQ_STATUS %b after the first frame start since a disable, expected no underrun", data[3:0]));
    wait_frame(g, 20000.0);
    wait_idle();
  endtask

  // frame A's beats are held while B and C start, gap pixel cycles apart
  task automatic two_rises_trial(int gap);
    plane_set_t first = make_set(0, 0, 0, 4, 2);
    plane_set_t second = make_set(0, 0, 0, 4, 2);
    int a, b, c;
    longint rise_cycle;
    $display("[%0t] two frame starts %0d pixel cycles apart while the first frame's beats are held", $realtime, gap);
    reset_all();
    memory_speed(20, 60, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;
    program_set(first);
    reg_write(A_CTRL, 32'h3);
    pixel_hold = 1;
    start_frame(100.0, a);
    for (int i = 0; i < 4000 && pixel_outstanding < frame_tiles[a]; i++) @(posedge clk_core);
    if (pixel_outstanding < frame_tiles[a]) fail("bench error: frame A did not issue all its bursts");

    // C takes the second set, which B also takes when the gap is too short to program it
    if (gap < 600) begin
      program_set(second);
      reg_write(A_CTRL, 32'h3);
    end
    while (core_cycle < last_cfg_write + 40) @(posedge clk_core);
    drive_vblank(1, 1);
    b = last_rise_frame;
    rise_cycle = pix_cycle;
    drive_vblank(0, (gap + 1) / 2);
    if (gap >= 600) begin
      program_set(second);
      reg_write(A_CTRL, 32'h3);
      while (core_cycle < last_cfg_write + 40) @(posedge clk_core);
    end
    if (pix_cycle >= rise_cycle + gap) fail($sformatf("bench error: gap of %0d pixel cycles overrun", gap));
    drive_vblank(1, int'(rise_cycle + gap - pix_cycle));
    c = last_rise_frame;
    drive_vblank(0, 40);
    pixel_hold = 0;
    wait_frame(c, 20000.0);
    wait_idle();
  endtask

  task automatic test_resets();
    plane_set_t s = make_set(0, 0, 1, 16, 20);
    int f;
    longint release_tick;
    reset_all();
    memory_speed(20, 120, 100, 1, 850, 0);
    ready_mode = READY_RANDOM;
    ready_low_pm = 200;
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'h3);
    reg_write(A_CTRL, 32'h3);

    // core reset alone
    start_frame(200.0, f);
    wait_pairs(f, 300, 40000.0);
    release_tick = -1;
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 0;
        core_reset_begin();
        repeat (10) @(negedge clk_core);
        release_tick = cfg_ticks;
        rst_core_n = 1;
      end
      begin
        wait_cycles(4);
        write_across_release(A_DEADLINE, 32'h0000_0777, release_tick);
      end
    join
    wait_cycles(200);
    check_registers();
    check_status(4'b0101, 4'b0111);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);

    // configuration reset alone
    start_frame(200.0, f);
    wait_pairs(f, 300, 40000.0);
    release_tick = -1;
    fork
      begin
        @(negedge clk_core);
        rst_cfg_n = 0;
        cfg_reset_begin();
        repeat (5) @(cfg_tick);
        @(negedge clk_core);
        release_tick = cfg_ticks;
        rst_cfg_n = 1;
      end
      begin
        repeat (2) @(cfg_tick);
        write_across_release(A_QOS, 32'h0000_00c3, release_tick);
      end
    join
    if (irq !== 1'b0) fail("irq high after a configuration reset");
    check_registers();
    wait_stopped(20000.0);
    check_irq_status();
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'h3);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);

    // pixel reset alone, with pix_ready high from the first edge after it
    start_frame(200.0, f);
    wait_pairs(f, 300, 40000.0);
    ready_mode = READY_HIGH;
    pulse_pix_reset(6);
    wait_stopped(20000.0);
    check_registers();
    ready_mode = READY_RANDOM;
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_irq_status();
  endtask

  task automatic test_underrun();
    plane_set_t big = make_set(0, 0, 0, 32, 16);
    plane_set_t next = make_set(1, 1, 0, 5, 30);
    int f, g;
    logic [31:0] data;
    reset_all();
    memory_speed(20, 60, 0, 0, 1000, 0);
    reg_write(A_IRQ_ENABLE, 32'h2);
    program_set(big);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_pairs(f, 1000, 40000.0);
    reg_read(A_IRQ_STATUS, data);
    if (data[1:0] != 2'b00) fail($sformatf("IRQ_STATUS %b in the middle of a frame", data[3:0]));

    // vblank rises with most of the frame unsent
    program_set(next);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, g);
    reg_read(A_IRQ_STATUS, data);
    if (data[1:0] != 2'b10) fail($sformatf("IRQ_STATUS %b after the underrun, expected underrun alone", data[3:0]));
    check_irq_pin();
    wait_frame(g, 60000.0);
    clear_irq();

    // again with a pair held at the port by pix_ready low
    program_set(big);
    reg_write(A_CTRL, 32'h3);
    ready_mode = READY_RANDOM;
    ready_low_pm = 300;
    start_frame(200.0, f);
    wait_pairs(f, 700, 40000.0);
    ready_mode = READY_FORCED;
    ready_force = 0;
    wait_cycles(100);
    program_set(next);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, g);
    ready_mode = READY_HIGH;
    wait_frame(g, 60000.0);

    // a whole frame, then a rise: no underrun
    clear_irq();
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_cycles(100);
    start_frame(200.0, g);
    wait_frame(g, 60000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();

    tail_underrun_trial(1);
    tail_underrun_trial(2);
    tail_underrun_trial(1 + pick(2));
    tail_underrun_trial(3 + pick(8));
    close_rises_trial(3 + pick(29));
    close_rises_trial(3 + pick(29));
    close_rises_trial(32 + pick(96));
    clear_irq();
  endtask

  // the blender leaves the last pairs of a frame at the port when pix_vblank rises
  task automatic tail_underrun_trial(int left);
    plane_set_t s = make_set(0, 0, 0, 1, 3);
    int f, g;
    logic [31:0] data;
    $display("[%0t] frame start with the last %0d pairs of the frame at the port", $realtime, left);
    reset_all();
    memory_speed(20, 60, 0, 0, 1000, 0);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    ready_mode = READY_LIMIT;
    ready_frame = frames;
    ready_limit = 24 - left;
    start_frame(200.0, f);
    wait_pairs(f, ready_limit, 20000.0);
    wait_cycles(200);
    clear_irq();
    start_frame(200.0, g);
    reg_read(A_IRQ_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("IRQ_STATUS %b after a frame start with %0d of %0d pairs unsent, expected underrun",
                     data[3:0], frame_pairs[f] - frame_sent[f], frame_pairs[f]));
    ready_mode = READY_HIGH;
    wait_frame(g, 20000.0);
    wait_idle();
  endtask

  // A fills the egress side with pix_ready low, B starts with its reads held, and C starts gap pixel cycles after B
  task automatic close_rises_trial(int gap);
    plane_set_t s = make_set(0, 0, 0, 16, 4);
    int a, b, c;
    $display("[%0t] frame starts %0d pixel cycles apart with the egress side full", $realtime, gap);
    reset_all();
    memory_speed(20, 60, 0, 0, 1000, 0);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    ready_mode = READY_LIMIT;
    ready_frame = frames;
    ready_limit = 4 + pick(60);
    start_frame(200.0, a);
    wait_pairs(a, ready_limit, 20000.0);
    wait_cycles(400);
    ready_mode = READY_FORCED;
    ready_force = 0;
    ar_hold = 1;
    while (core_cycle < last_cfg_write + 40) @(posedge clk_core);
    drive_vblank(1, 1);
    b = last_rise_frame;
    drive_vblank(0, gap - 2);
    drive_vblank(1, 2);
    c = last_rise_frame;
    drive_vblank(0, 40);
    ready_mode = READY_HIGH;
    wait_cycles(100);
    ar_hold = 0;
    wait_frame(c, 40000.0);
    wait_idle();
  endtask

  task automatic test_commit();
    plane_set_t first = make_set(0, 0, 0, 6, 5);
    plane_set_t second = make_set(2, 2, 1, 3, 7);
    plane_set_t moved;
    int f;
    logic [31:0] old_value;
    reset_all();
    memory_speed(10, 40, 0, 1, 900, 0);
    ready_mode = READY_RANDOM;
    ready_low_pm = 100;

    // reset values, read-only and unmapped offsets, strobes, masks
    check_registers();
    check_status(4'b0100, 4'b1111);
    reg_write(A_ID, 32'hffff_ffff);
    reg_write(A_FRAME_COUNT, 32'h1234);
    reg_write(A_STATUS, 32'hf);
    reg_write(12'h03C, 32'h5555_5555);
    reg_write(12'h100, 32'h5555_5555);
    reg_write(12'hFFC, 32'h5555_5555);
    reg_check(12'h03C);
    reg_check(12'h800);
    reg_write(A_DEADLINE, 32'hffff_ffff);
    reg_write(A_DEADLINE, 32'h0000_1234, 4'b0001);
    reg_write(A_SURF_SIZE, 32'h1234_5678, 4'b0100);
    reg_write(A_IRQ_ENABLE, 32'hffff_fff5);
    check_registers();

    // test mode with clk_core still: the AXI4-Lite port runs on scan_clk
    reg_write(A_QOS, 32'h0000_005a);
    core_hold = 1;
    #(4 * core_period);
    test_mode = 1;
    s_axil_araddr = A_QOS;
    s_axil_arvalid = 1;
    #(30.0);
    if (s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
      fail("test mode: AXI4-Lite read moved with clk_core and scan_clk still");
    scan_run = 1;
    scan_read(A_QOS, 32'h0000_005a);
    scan_read(A_ID, ID_VALUE);

    // end on an even count of scan_clk edges, so that the clk_cfg divider is back in step with the
    // cfg_phase check when clk_core restarts
    if (scan_edges % 2 == 1) @(posedge scan_clk);
    scan_run = 0;
    wait (scan_clk === 1'b0);
    #(20.0);
    test_mode = 0;
    #(20.0);
    core_hold = 0;
    repeat (8) @(negedge clk_core);
    check_registers();

    // a write and a read of one register in the same cycle
    lite_jitter = 0;
    reg_read(A_VBLANK_CREDIT, old_value);
    write_addr = A_VBLANK_CREDIT;
    write_data = 32'h0000_abcd;
    write_strobe = 4'hF;
    write_aligned = 1;
    read_addr = A_VBLANK_CREDIT;
    read_aligned = 1;
    read_compare = 0;
    write_requested++;
    read_requested++;
    wait (write_completed == write_requested && read_completed == read_requested);
    if (write_cycle != read_cycle) fail("write and read presented together were taken in different cycles");
    if (read_value !== old_value)
      fail($sformatf("read beside a write returned %h, expected the old %h", read_value, old_value));
    lite_jitter = 1;
    check_registers();

    // commit copies the whole set once
    program_set(first);
    reg_write(A_CTRL, 32'h3);
    check_status(4'b1001, 4'b1001);
    reg_check(A_CTRL);
    start_frame(200.0, f);
    wait_cycles(100);
    reg_check(A_CTRL);
    check_status(4'b0011, 4'b1011);
    wait_frame(f, 40000.0);

    // shadow writes without commit, before and across the rise, are not used
    program_set(second);
    check_status(4'b0000, 4'b1000);
    start_frame(200.0, f);
    wait_frame(f, 40000.0);
    vblank_request = 1;
    reg_write(A_FORMAT, 32'h0000_0031);
    reg_write(A_SURF_SIZE, 32'h0004_0002);
    wait (pix_vblank === 1'b1);
    f = last_rise_frame;
    reg_write(A_SURF_BASE_LO, 32'h0013_3000);
    reg_write(A_QOS, 32'h0000_0077);
    lower_vblank();
    wait_frame(f, 40000.0);
    reg_write(A_CTRL, 32'h3);
    check_status(4'b1001, 4'b1001);
    start_frame(200.0, f);
    wait_cycles(100);
    reg_check(A_CTRL);
    check_status(4'b0001, 4'b1001);
    wait_frame(f, 40000.0);

    // a new page table with commit
    moved = shadow_set();
    moved.pt_base = moved.pt_base ^ 40'h00_4000_0000;
    program_set(moved);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 40000.0);

    // new entries at the same base between frames, so the cache must not carry over
    wait_idle();
    mem.entry_seed = mem.entry_seed ^ 32'h5a5a_0001;
    start_frame(200.0, f);
    wait_frame(f, 40000.0);

    // entries that wrap at the top of the address space
    wait_idle();
    moved = make_set(0, 1, 1, 9, 10);
    moved.pt_base = 40'h0 - {9'd0, moved.surf_base[39:12], 3'b000} - 40'd16;
    program_set(moved);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 40000.0);
    wait_idle();
    check_registers();
    check_irq_status();
  endtask

  task automatic test_qos();
    plane_set_t s = make_set(0, 1, 0, 4, 120);
    int f;
    reset_all();
    s.qos_normal = 4'h3;
    s.qos_urgent = 4'hc;
    s.deadline = 16'd1000;
    s.vblank_credit = 16'd3000;
    program_set(s);
    reg_write(A_CTRL, 32'h3);

    // slow memory: the blanking credit holds normal, then urgent once active video starts
    memory_speed(300, 300, 850, 0, 1000, 0);
    start_frame(3000.0, f);
    wait_cycles(6000);

    // stalled blender and a fast memory: buffered pixels rise above the deadline
    ready_mode = READY_FORCED;
    ready_force = 0;
    memory_speed(40, 40, 0, 0, 1000, 0);
    wait_cycles(3000);
    ready_mode = READY_HIGH;
    wait_frame(f, 80000.0);
    if (qos_urgent_checked < 10 || qos_normal_checked < 10)
      fail($sformatf("ARQOS judged urgent %0d and normal %0d times, too few",
                     qos_urgent_checked, qos_normal_checked));
    $display("ARQOS judged urgent %0d and normal %0d times", qos_urgent_checked, qos_normal_checked);
    wait_idle();

    // the deadline one pair above the credit, and then at the credit, with only the frame's first pair landed.
    // At 90 degrees with the mirror that pair needs beats 0 and 1 of tile 0 and the next one beats 2 and 3, so the
    // egress FIFO is left empty after an odd number of pairs and the credit is all that is buffered in blanking
    memory_speed(20, 20, 0, 0, 1000, 0);
    for (int pass = 0; pass < 2; pass++) begin
      int checked = qos_exact_checked;
      int blank_checked = qos_blank_checked;
      s = make_set(0, 1, 1, 8, 60);
      s.qos_normal = 4'h5;
      s.qos_urgent = 4'ha;
      s.vblank_credit = 16'd1000;
      s.deadline = pass == 0 ? 16'd1002 : 16'd1000;
      program_set(s);
      reg_write(A_CTRL, 32'h3);
      beat_limit = 1;
      qos_exact = 1;
      start_frame(2000.0, f);
      if (frame_sent[f] != 1) fail($sformatf("%0d pairs sent with only beats 0 and 1 landed, expected 1", frame_sent[f]));
      qos_exact = 0;
      beat_limit = 3;
      wait_frame(f, 60000.0);
      checked = qos_exact_checked - checked;
      blank_checked = qos_blank_checked - blank_checked;
      $display("deadline %0d: ARQOS judged on the exact bound %0d times, in blanking %0d times",
               s.deadline, checked, blank_checked);
      if (pass == 0 ? checked < 100 : blank_checked < 100)
        fail($sformatf("ARQOS judged %0d times at a deadline of %0d, too few", pass == 0 ? checked : blank_checked,
                       s.deadline));
    end
    wait_idle();
    check_irq_status();
  endtask

  // the ring parks full with every tile landed, the last one far behind the frontier, and then a band is freed
  task automatic qos_parked();
    plane_set_t s = make_set(0, 0, 0, 8, 66);
    int f, normal, settled;
    reset_all();
    s.qos_normal = 4'h6;
    s.qos_urgent = 4'h8;
    s.deadline = 16'd2000;
    s.vblank_credit = 16'd0;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    memory_speed(20, 20, 0, 0, 1000, 0);
    hold_request(0, surface_tile_physical(s, 1, 0), 3);
    ready_mode = READY_FORCED;
    ready_force = 0;
    qos_settled = 1;
    start_frame(200.0, f);
    for (int i = 0; i < 20000 && !(issue_count >= SLOTS && pixel_outstanding == 1); i++) @(posedge clk_core);
    if (issue_count < SLOTS || pixel_outstanding != 1)
      fail($sformatf("ring not full behind the held tile: %0d bursts, %0d outstanding", issue_count, pixel_outstanding));

    // the frontier climbs the ring at one tile a cycle while ss is parked, then the blender frees band 0
    hold_at[0] = core_cycle + 1;
    wait_cycles(1500);
    normal = qos_normal_checked;
    settled = qos_settled_checked;
    ready_mode = READY_HIGH;
    wait_frame(f, 60000.0);
    wait_idle();
    qos_settled = 0;
    hold_on[0] = 0;
    $display("parked ring: %0d requests judged normal, %0d on the settled bound",
             qos_normal_checked - normal, qos_settled_checked - settled);
    if (qos_normal_checked - normal < 8) fail("too few requests after the parked ring judged normal");
  endtask

  // pix_vblank falls a few cycles after the tile that ends a band lands, which lifts the buffered pixels by three
  // band lines above the deadline while the credit goes
  task automatic qos_blank_fall();
    plane_set_t s;
    int f, settled, waiting;
    reset_all();
    qos_settled = 1;
    memory_speed(20, 20, 0, 0, 1000, 0);
    for (int offset = -6; offset <= 5; offset++) begin
      s = make_set(0, 1, 0, 16, 14);
      s.qos_normal = 4'h6;
      s.qos_urgent = 4'h8;
      s.deadline = 16'd96;
      s.vblank_credit = 16'd512;
      program_set(s);
      reg_write(A_CTRL, 32'h3);
      hold_request(0, surface_tile_physical(s, 1, 0), 3);
      settled = qos_settled_checked;
      raise_vblank(f);

      // the readout waits at the last tile of band 1 on its first line
      waiting = frame_out_width[f] * frame_band_lines[f] / 2 + frame_band_tiles[f] * 2 - 2;
      for (int i = 0; i < 20000 && frame_sent[f] < waiting; i++) @(posedge clk_core);
      if (frame_sent[f] != waiting) fail($sformatf("%0d pairs sent before the held tile, expected %0d", frame_sent[f], waiting));
      wait_cycles(40);
      @(negedge clk_pix);
      #(0.1);
      hold_at[0] = core_cycle + 3 + offset;
      lower_vblank();
      wait_frame(f, 60000.0);
      wait_idle();
      hold_on[0] = 0;
      $display("band's last tile released %0d cycles from the blanking fall: %0d requests on the settled bound",
               offset, qos_settled_checked - settled);
    end
    qos_settled = 0;
  endtask

  task automatic test_latency();
    plane_set_t s = make_set(0, 0, 0, 8, 4);
    int f, timed;
    real rate;
    realtime bound = 12 * core_period + 8 * pix_period;
    reset_all();
    memory_speed(4, 4, 0, 0, 1000, 0);

    // each output line of a band needs only its own beat of every tile
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) s = make_set(2, 0, 1, 4, 4);
      program_set(s);
      reg_write(A_CTRL, 32'h3);
      beat_limit = 0;
      first_beat_armed = 1;
      start_frame(100.0, f);
      for (int line = 0; line < 3; line++) begin
        wait_pairs(f, (line + 1) * frame_out_width[f] / 2, 5000.0);
        beat_limit = line + 1;
      end
      wait_frame(f, 20000.0);
      if (first_beat_time > 0 && frame_first_valid[f] > 0) begin
        $display("first pair %.2f ns after beat 0 of slot 0, bound %.2f ns",
                 frame_first_valid[f] - first_beat_time, bound);
        if (frame_first_valid[f] - first_beat_time > bound)
          fail($sformatf("first pair %.2f ns after its beat, above the %.2f ns bound",
                         frame_first_valid[f] - first_beat_time, bound));
      end
      wait_idle();
    end

    // memory slower than the blender over every slot, so the readout meets each tile at the landing frontier
    memory_speed(20, 20, 900, 0, 1000, 0);
    s = make_set(1, 0, 0, 16, 34);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    timed = timed_pairs;
    start_frame(100.0, f);
    wait_frame(f, 60000.0);
    if (timed_pairs - timed < 100)
      fail($sformatf("only %0d pairs of the slow frame were timed from their last beat", timed_pairs - timed));
    if (frame_last_cycle[f] > frame_first_cycle[f]) begin
      rate = 2.0 * frame_pairs[f] / real'(frame_last_cycle[f] - frame_first_cycle[f] + 1);
      $display("egress rate %.3f pixels per clock with the slow memory", rate);
      if (rate > 1.5) fail($sformatf("egress rate %.3f pixels per clock, so the memory did not limit the frame", rate));
    end
    wait_idle();
    check_irq_status();
  endtask

  // the ring fills and lands whole behind a stalled blender while the next band's entries are read. The beat of
  // tile 512's entry is held (waiting clear), or a later entry read waits for arready (waiting set). The fetch is
  // not idle then, so the request must be taken and its beat counted, and the plane must drain after the frame
  task automatic parked_entry_trial(bit waiting);
    plane_set_t s = make_set(0, 0, 0, 64, 9);
    logic [39:0] entry = page_entry(s, 8);
    string held_as = waiting ? "waiting for arready" : "in flight";
    int f, i;
    reset_all();
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    if (waiting) memory_speed(400, 400, 0, 0, 1000, 0);
    else begin
      memory_speed(20, 20, 0, 0, 1000, 0);
      hold_request(0, entry, 0);
    end
    ready_mode = READY_FORCED;
    ready_force = 0;
    start_frame(200.0, f);
    for (i = 0; i < 20000 && issue_count < SLOTS; i++) @(posedge clk_core);
    if (waiting) ar_hold = 1;

    // every pixel burst of the ring landed, with a page-table read still held
    for (i = 0; i < 20000; i++) begin
      @(posedge clk_core);
      if (pixel_outstanding != 0 || issue_count != SLOTS) continue;
      if (waiting ? m_axi_arvalid === 1'b1 && m_axi_arid[9] === 1'b1
                  : entry_outstanding == 1 && entry_reads.exists(longint'(entry)))
        break;
    end
    if (i == 20000)
      fail($sformatf("bench error: ring not landed behind a held page-table read (%0d bursts, %0d and %0d outstanding)",
                     issue_count, pixel_outstanding, entry_outstanding));
    wait_cycles(300);

    // the read completes with the blender still stalled
    if (waiting) ar_hold = 0;
    else hold_at[0] = core_cycle + 1;
    for (i = 0; i < 6000 && (entry_outstanding != 0 || m_axi_arvalid === 1'b1); i++) @(posedge clk_core);
    if (entry_outstanding != 0 || m_axi_arvalid === 1'b1)
      fail($sformatf("%0d page-table reads outstanding and arvalid %b %0d cycles after the release",
                     entry_outstanding, m_axi_arvalid, i));
    if (!waiting && !(entry_delivered.exists(longint'(entry)) && entry_delivered[longint'(entry)] > frame_rise[f]))
      fail($sformatf("held page-table beat for %h not taken with the ring parked", entry));
    if (issue_count != SLOTS) fail($sformatf("%0d pixel bursts with the ring full, expected %0d", issue_count, SLOTS));

    memory_speed(20, 20, 0, 0, 1000, 0);
    hold_on[0] = 0;
    ready_mode = READY_HIGH;
    wait_frame(f, 60000.0);
    wait_idle();
    reg_write(A_CTRL, 32'h0);
    wait_stopped(20000.0);
    $display("page-table read %s behind the parked ring: %0d of %0d pairs sent", held_as, frame_sent[f],
             frame_pairs[f]);
  endtask

  task automatic test_powerup();
    plane_set_t s = make_set(1, 3, 1, 12, 9);
    int f;
    longint release_tick;
    logic [31:0] data;

    // clocks run with every reset released and the state unknown
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_pix_n = 1;
    repeat (40) begin
      @(negedge clk_core);
      vblank_request = random32() % 5 == 0;
      ready_force = random32() % 2 == 0;
    end
    ready_mode = READY_FORCED;
    vblank_request = 0;
    reset_all();
    ready_mode = READY_HIGH;
    if (m_axi_arvalid !== 1'b0 || pix_valid !== 1'b0 || irq !== 1'b0) fail("outputs active after reset");
    check_registers();
    check_status(4'b0100, 4'b1111);
    check_irq_status();
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'hF);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);

    // every reset at once in mid-frame, with the first access right after it
    s = make_set(2, 0, 0, 6, 11);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_pairs(f, 100, 40000.0);
    release_tick = -1;
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 0;
        rst_cfg_n = 0;
        rst_pix_n = 0;
        core_reset_begin();
        cfg_reset_begin();
        pix_reset_begin();
        repeat (8) @(negedge clk_core);
        rst_core_n = 1;
        repeat (4) @(negedge clk_pix);
        rst_pix_n = 1;
        repeat (4) @(negedge clk_core);
        release_tick = cfg_ticks;
        rst_cfg_n = 1;
      end
      begin
        wait_cycles(4);
        write_across_release(A_IRQ_ENABLE, 32'h1, release_tick);
      end
    join
    check_registers();
    wait_stopped(20000.0);
    s = make_set(0, 2, 1, 7, 6);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 60000.0);
    wait_idle();
    check_irq_status();
    check_irq_pin();
  endtask

  // two pixels per pixel clock while the data has landed, at every transpose size
  task automatic test_throughput();
    plane_set_t s;
    int f;
    real rate;
    reset_all();
    reg_write(A_IRQ_ENABLE, 32'h1);
    memory_speed(100, 100, 0, 0, 1000, 0);
    for (int pass = 0; pass < 2; pass++) begin
      s = pass == 0 ? make_set(0, 1, 0, 4, 360) : make_set(0, 1, 0, 12, 199);
      s.deadline = 16'd1200;
      s.vblank_credit = 16'd1500;
      program_set(s);
      reg_write(A_CTRL, 32'h3);

      // every tenth burst answered 8 cycles late in the first frame
      slow_every = pass == 0 ? 10 : 0;
      slow_extra = 8;
      slow_count = 0;
      starve_judged = 0;
      starve_cycles = 0;
      starve_judge = 1;
      start_frame(1000.0, f);
      wait_frame(f, 200000.0);
      starve_judge = 0;
      slow_every = 0;
      rate = 0;
      if (frame_last_cycle[f] > frame_first_cycle[f])
        rate = 2.0 * frame_pairs[f] / real'(frame_last_cycle[f] - frame_first_cycle[f] + 1);
      $display("throughput: %0d x %0d tiles at 90 degrees, %.4f pixels per clock, %0d empty cycles with the data landed",
               frame_width_tiles[f], frame_height_tiles[f], rate, starve_judged);
      if (starve_cycles > 0) begin
        int y = 2 * starve_first / frame_out_width[f];
        fail($sformatf("%0d empty pixel cycles in frame %0d with the data landed over %.0f ns before, the first at pair %0d (band %0d, line %0d), %.1f ns after its last tile",
                       starve_cycles, f, STARVE_AGE, starve_first, y / frame_band_lines[f], y, starve_age));
      end
      wait_idle();
    end
    check_irq_status();
  endtask

  task automatic test_frontier();
    int rotations [2] = '{1, 3};
    plane_set_t s;
    int f, edge_tiles, bound;
    reset_all();
    reg_write(A_IRQ_ENABLE, 32'h1);
    frontier_judge = 1;
    foreach (rotations[r])
      for (int taken = 2; taken < 4; taken++) begin
        int requests = frontier_requests;
        int urgent = frontier_urgent_checked;
        int at_bound = frontier_bound_checked;
        int normal = frontier_normal_checked;
        s = make_set(0, rotations[r], 0, 2, 32);
        s.qos_normal = 4'h6;
        s.qos_urgent = 4'hb;
        s.vblank_credit = 16'd0;

        // bound with the frontier three tiles into the second band and the egress stalled after the taken pairs.
        // The sum moves in pairs, so a deadline one pair above the bound turns ARQOS normal on an overstatement
        // of one pair.
        frame_set[frames] = s;
        frame_derive(frames);
        edge_tiles = frame_band_tiles[frames] + 3;
        bound = buffered_pixels(frames, taken, edge_tiles) - 2;
        s.deadline = 16'(bound + FRONTIER_OVERSTATEMENT_ALLOWED + 2);
        program_set(s);
        reg_write(A_CTRL, 32'h3);
        memory_speed(20, 20, 0, 0, 1000, 0);
        ar_grants = 0;
        ready_mode = READY_FORCED;
        ready_force = 0;
        start_frame(200.0, f);
        for (int i = 0; i < 2000 && ar_frame != f; i++) @(posedge clk_core);

        // fill the egress FIFO two tiles short of the bound
        for (int i = 0; i < 64 && issue_count < edge_tiles - 2; i++) grant_request();
        if (issue_count != edge_tiles - 2)
          fail($sformatf("%0d pixel bursts issued, expected %0d", issue_count, edge_tiles - 2));
        wait_landed();
        wait_cycles(200);
        for (int i = 0; i < taken; i++) begin
          int previous = frame_sent[f];
          repeat (4) @(posedge clk_pix);
          ready_force = 1;
          @(posedge clk_pix);
          ready_force = 0;
          @(posedge clk_pix);
          if (frame_sent[f] != previous + 1) fail($sformatf("take %0d with the egress stalled found no pair", i));
        end
        wait_cycles(200);

        // one request at a time, each presented with the tiles before it landed and settled
        memory_speed(300, 300, 0, 0, 1000, 0);
        for (int i = 0; i < 16 && frontier <= edge_tiles + 2; i++) begin
          grant_request();
          wait_landed();
          wait_cycles(100);
        end
        if (frontier <= edge_tiles + 2)
          fail($sformatf("frontier at %0d tiles, expected %0d", frontier, edge_tiles + 3));

        ar_grants = -1;
        memory_speed(20, 20, 0, 0, 1000, 0);
        ready_mode = READY_HIGH;
        wait_frame(f, 40000.0);
        wait_idle();
        $display("frontier: %0d degrees, %0d pairs taken, deadline %0d: %s", 90 * rotations[r], taken, s.deadline,
                 $sformatf("%0d requests, urgent %0d (%0d at the bound), normal %0d", frontier_requests - requests,
                           frontier_urgent_checked - urgent, frontier_bound_checked - at_bound,
                           frontier_normal_checked - normal));
        if (frontier_bound_checked == at_bound) fail("no request judged at the bound");
        if (frontier_normal_checked == normal) fail("no request judged normal");
      end
    frontier_judge = 0;
    if (frontier_worst > 0)
      $display("frontier: largest overstatement seen %0d pixels at %0d degrees, %0d allowed, %0d errors",
               frontier_worst, frontier_worst_rotation, FRONTIER_OVERSTATEMENT_ALLOWED, frontier_errors);
    else
      $display("frontier: no overstatement seen, %0d allowed, %0d errors", FRONTIER_OVERSTATEMENT_ALLOWED,
               frontier_errors);
    check_irq_status();
  endtask


  // FAULT_TILE: tile coordinates of the first fault in walk order, and the register's access rules

  task automatic fault_frame(plane_set_t s, output int f, output logic [31:0] expected);
    expected = predict_first_fault(s);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    clear_irq();
    reg_check(A_FAULT_TILE);
    watch_arm();
    fork
      start_frame(100.0, f);
      check_capture(expected);
    join
  endtask

  task automatic test_fault_tile();
    plane_set_t s;
    int f, wt, ht, first_page, second_page;
    logic [31:0] expected;
    memory_speed(20, 20, 0, 0, 1000, 0);
    ready_mode = READY_RANDOM;
    ready_low_pm = 100;
    reg_write(A_IRQ_ENABLE, 32'h4);

    // zero from reset, a release with nothing held, and the first unmapped offset
    reg_check(A_FAULT_TILE);
    release_capture();
    reg_write(12'h040, 32'hffff_ffff);
    reg_check(12'h040);

    for (int rotation = 0; rotation < 4; rotation++)
      for (int mirror = 0; mirror < 2; mirror++)
        for (int kind = 0; kind < 6; kind++) begin
          clean_memory(32'hf000 + 32'(16 * rotation + 8 * mirror + kind));
          if (kind < 4) begin
            // three tiles of one page fail on the same beat, and walk order picks the first
            wt = 3 + pick(6);
            ht = 2 + pick(6);
            s = make_set(pick(3), rotation, mirror[0], wt, ht);
            for (int i = 0; i < 3; i++) force_beat_error(i, s, pick(wt), pick(ht), kind);
          end else begin
            // two of four pages fault, by an invalid entry or by an error on the entry read
            wt = 9 + pick(4);
            ht = 9 + pick(4);
            s = make_set(pick(3), rotation, mirror[0], wt, ht);

            // the walk passes a run of faulted tiles one per cycle, later than the ARQOS bounds let a faulted
            // tile settle, so these frames keep ARQOS normal
            s.deadline = 16'd0;
            first_page = pick(4);
            second_page = (first_page + 1 + pick(3)) % 4;
            mem.forced_on = 4'b0011;
            mem.forced_error = kind == 5 ? 4'b0011 : 4'b0000;
            mem.forced_entry[39:0] = page_entry(s, first_page);
            mem.forced_entry[79:40] = page_entry(s, second_page);
          end
          fault_frame(s, f, expected);
          wait_frame(f, 20000.0);
          reg_check(A_FAULT_TILE);

          // bits other than 31, or bit 31 without its byte, are ignored
          if (rotation == 0 && mirror == 0) begin
            reg_write(A_FAULT_TILE, 32'h7fff_ffff);
            reg_check(A_FAULT_TILE);
            reg_write(A_FAULT_TILE, 32'hffff_ffff, 4'b0111);
            reg_check(A_FAULT_TILE);
            reg_write(A_FAULT_TILE, 32'h8000_0000, 4'b1000);
            reg_check(A_FAULT_TILE);
          end else begin
            release_capture();
          end
        end

    // every bit of tx and ty set in one capture and clear in the other. Both frames are stopped after the
    // capture, since only the first band is needed.
    clean_memory(32'hf0f0);
    s = make_set(0, 3, 0, 683, 342);
    force_beat_error(0, s, 682, 341, 2);
    fault_frame(s, f, expected);
    if (expected !== fault_word(FAULT_READ, 682, 341)) fail("bench error: walk order misses tile (682, 341)");
    reg_write(A_CTRL, 32'h0);
    wait_stopped(40000.0);
    release_capture();
    clean_memory(32'h0f0f);
    s = make_set(1, 2, 0, 342, 683);
    force_beat_error(0, s, 341, 682, 0);
    fault_frame(s, f, expected);
    if (expected !== fault_word(FAULT_READ, 341, 682)) fail("bench error: walk order misses tile (341, 682)");
    reg_write(A_CTRL, 32'h0);
    wait_stopped(40000.0);

    // the capture stays held through the frames that follow
    clear_irq();
  endtask

  task automatic fresh_capture();
    fault_known = 1;
    release_capture();
    clear_irq();
  endtask

  // the read error on beat 2 of tile (1, 0) is taken at the port 10 edges after a clk_cfg edge, so it is claimed
  // at the 12th and its IRQ_STATUS bit sets at the 14th. FAULT_TILE is then read or released at a chosen edge.
  task automatic handoff_trial(logic [39:0] physical, bit releasing, int step, output logic [31:0] data);
    int f;
    longint error_edge, irq_edge;
    fresh_capture();
    hold_request(0, physical, 2);
    fault_known = 0;
    start_frame(100.0, f);
    do @(cfg_tick); while (core_cycle < frame_rise[f] + 300);
    error_edge = core_cycle + 10;
    irq_edge = core_cycle + 14;
    watch_arm();
    hold_at[0] = error_edge;
    if (releasing) begin
      timed_write(A_FAULT_TILE, 32'h8000_0000, irq_edge + 2 * step);
      wait_cycles(40);
      reg_read(A_FAULT_TILE, data);
    end else begin
      timed_read(A_FAULT_TILE, irq_edge + 2 * step, data);
    end
    if (watch_error_edge != error_edge || watch_error_tick != irq_edge)
      fail($sformatf("bench error: error beat taken at edge %0d with its clk_cfg edge at %0d, expected %0d and %0d",
                     watch_error_edge, watch_error_tick, error_edge, irq_edge));
    if (watch_irq_tick != irq_edge)
      fail($sformatf("irq for the read error rose after edge %0d, expected after %0d, the first clk_cfg edge %s",
                     watch_irq_tick, irq_edge, "after the landing cycle"));
    watch_on = 0;
    wait_frame(f, 20000.0);
    hold_on[0] = 0;
  endtask

  // read error on beat 3 of tile (7, 0) and the translation fault of tile (8, 0), whose entry beat is taken first
  task automatic race_trial(logic [39:0] entry_address, logic [39:0] physical, int parity, int gap,
                            output longint entry_edge, output longint error_edge, output longint irq_edge,
                            output logic [31:0] data);
    int f;
    longint start;
    fresh_capture();
    hold_request(0, entry_address, 0);
    hold_request(1, physical, 3);
    fault_known = 0;
    start_frame(100.0, f);
    do @(cfg_tick); while (core_cycle < frame_rise[f] + 400);
    start = core_cycle;
    watch_arm();
    hold_at[0] = start + 10 + parity;
    hold_at[1] = start + 10 + parity + gap;
    capture_read(data);
    wait_frame(f, 20000.0);
    watch_on = 0;
    entry_edge = hold_taken[0];
    error_edge = watch_error_edge;
    irq_edge = watch_irq_tick;
    hold_on[0] = 0;
    hold_on[1] = 0;
  endtask

  // the last slot of a full ring lands with an error while the readout is parked in blanking, and with gap >= 0
  // CTRL.enable is cleared gap edges after the claim
  task automatic full_ring_trial(logic [39:0] physical, logic [31:0] expected, int gap);
    int f, handshakes;
    longint error_edge;
    fresh_capture();
    hold_request(0, physical, 3);
    reg_write(A_CTRL, 32'h3);
    ready_mode = READY_FORCED;
    ready_force = 0;
    raise_vblank(f);
    for (int i = 0; i < 20000 && !(ar_cursor[f] >= SLOTS && pixel_outstanding == 1); i++) @(posedge clk_core);
    wait_cycles(1000);
    if (ar_cursor[f] != SLOTS || pixel_outstanding != 1)
      fail($sformatf("ring not full before the error: %0d bursts issued, %0d outstanding", ar_cursor[f],
                     pixel_outstanding));
    handshakes = ar_handshakes;
    watch_arm();
    fault_known = 0;
    @(cfg_tick);
    error_edge = core_cycle + 10 + (gap < 0 ? 0 : gap % 2);
    hold_at[0] = error_edge;
    if (gap < 0) begin
      check_capture(expected);
    end else begin
      fork
        timed_write(A_CTRL, 32'h0, error_edge + 2 + gap);
        check_capture(expected);
      join
      wait_stopped(20000.0);
    end
    if (watch_error_edge != error_edge)
      fail($sformatf("bench error: error beat taken at edge %0d, not %0d", watch_error_edge, error_edge));
    if (ar_handshakes != handshakes) fail("request issued while the ring was full and the readout parked");
    hold_on[0] = 0;
    ready_mode = READY_HIGH;
    lower_vblank();
    if (gap < 0) wait_frame(f, 60000.0);
    else wait_cycles(1000);
  endtask

  task automatic test_capture();
    plane_set_t s;
    int f, first_valid, consistent, delay, checked, same_cycle, read_wins, translation_wins, switches, count;
    int gaps [7] = '{-1, 0, 1, 2, 3, 5, 8};
    logic [39:0] physical, entry_address;
    logic [31:0] expected, data, read_fault, translation_fault;
    logic [31:0] race_data [2][12];
    longint entry_edge [2][12], error_edge [2][12], irq_edge [2][12];
    longint calibration_entry, calibration_error, calibration_irq, allocation, offset;
    reset_all();
    memory_speed(20, 20, 0, 0, 1000, 0);
    ready_mode = READY_HIGH;
    reg_write(A_IRQ_ENABLE, 32'h4);
    align_starts = 1;

    // reads and releases swept across the load, in repeated frames that run alike, with irq on the read error
    reg_write(A_IRQ_ENABLE, 32'h8);
    clean_memory(32'h10ad);
    s = make_set(0, 0, 0, 4, 2);
    force_beat_error(0, s, 1, 0, 2);
    physical = surface_tile_physical(s, 1, 0);
    expected = fault_word(FAULT_READ, 1, 0);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    first_valid = -1;
    for (int step = 0; step < 8; step++) begin
      handoff_trial(physical, 0, step, data);
      if (data !== 32'd0 && data !== expected)
        fail($sformatf("FAULT_TILE %h read %0d edges after the IRQ_STATUS bit, expected zero or %h",
                       data, 2 * step, expected));
      else if (data === expected && first_valid < 0) first_valid = step;
      else if (data === 32'd0 && first_valid >= 0)
        fail($sformatf("FAULT_TILE zero %0d edges after the IRQ_STATUS bit, valid %0d edges after it",
                       2 * step, 2 * first_valid));
    end
    if (first_valid == 0) fail("FAULT_TILE valid when read at the edge that sets the IRQ_STATUS bit");
    if (first_valid < 0) fail("FAULT_TILE not valid 14 edges after the IRQ_STATUS bit");
    else $display("handoff: FAULT_TILE first read valid %0d edges after the IRQ_STATUS bit", 2 * first_valid);

    // a release up to the load's own edge finds valid clear and leaves the capture to load
    for (int step = 0; step < 8 && first_valid > 0; step++) begin
      handoff_trial(physical, 1, step, data);
      if (step < first_valid && data !== expected)
        fail($sformatf("release %0d edges after the IRQ_STATUS bit, before the load, left FAULT_TILE %h, expected %h",
                       2 * step, data, expected));
      if (step >= first_valid && data !== 32'd0)
        fail($sformatf("release %0d edges after the IRQ_STATUS bit, after the load, left FAULT_TILE %h",
                       2 * step, data));
    end

    // a read error and a translation fault a few edges apart. With only the translation_fault enable set, the
    // irq rise places the allocation one or two edges before it.
    reg_write(A_IRQ_ENABLE, 32'h4);
    clean_memory(32'hd012);
    s = make_set(0, 0, 0, 9, 1);
    entry_address = page_entry(s, 1);
    mem.forced_on = 4'b0001;
    mem.forced_entry[39:0] = entry_address;
    force_beat_error(0, s, 7, 0, 3);
    physical = surface_tile_physical(s, 7, 0);
    read_fault = fault_word(FAULT_READ, 7, 0);
    translation_fault = fault_word(FAULT_TRANSLATION, 8, 0);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_phase = -1.0;
    race_trial(entry_address, physical, 0, 300, calibration_entry, calibration_error, calibration_irq, data);
    if (data !== translation_fault)
      fail($sformatf("FAULT_TILE %h with the read error far behind, expected %h", data, translation_fault));
    offset = calibration_irq - calibration_entry - 8;
    for (int parity = 0; parity < 2; parity++)
      for (int i = 0; i < 12; i++) begin
        race_trial(entry_address, physical, parity, int'(offset) + i, entry_edge[parity][i], error_edge[parity][i],
                   irq_edge[parity][i], race_data[parity][i]);
        data = race_data[parity][i];
        if (irq_edge[parity][i] < 0 || error_edge[parity][i] < 0) begin
          fail("no translation fault irq or no read error seen");
          continue;
        end
        if (data !== read_fault && data !== translation_fault)
          fail($sformatf("FAULT_TILE %h, expected %h or %h", data, read_fault, translation_fault));
        else if (error_edge[parity][i] <= irq_edge[parity][i] - 3 && data !== read_fault)
          fail($sformatf("read error taken at edge %0d, irq at %0d: a later translation fault displaced it",
                         error_edge[parity][i], irq_edge[parity][i]));
        else if (error_edge[parity][i] >= irq_edge[parity][i] - 1 && data !== translation_fault)
          fail($sformatf("read error taken at edge %0d, irq at %0d: it displaced an earlier translation fault",
                         error_edge[parity][i], irq_edge[parity][i]));
      end

    // with entry beats of both parities against clk_cfg, a single delay from the entry beat to the allocation
    // fits every irq edge, and the allocation is then known to the edge
    consistent = 0;
    delay = -1;
    for (int candidate = 0; candidate < 64; candidate++) begin
      bit fits = 1;
      for (int parity = 0; parity < 2; parity++)
        for (int i = 0; i < 12; i++) begin
          allocation = entry_edge[parity][i] + candidate;
          if (irq_edge[parity][i] != allocation + ((allocation - last_tick_edge) % 2 == 0 ? 2 : 1)) fits = 0;
        end
      if (fits) begin
        consistent++;
        delay = candidate;
      end
    end
    checked = 0;
    same_cycle = 0;
    read_wins = 0;
    translation_wins = 0;
    if (consistent == 1) begin
      for (int parity = 0; parity < 2; parity++) begin
        switches = 0;
        for (int i = 0; i < 12; i++) begin
          allocation = entry_edge[parity][i] + delay;
          expected = error_edge[parity][i] + 1 <= allocation ? read_fault : translation_fault;
          checked++;
          if (error_edge[parity][i] + 1 == allocation) same_cycle++;
          if (expected === read_fault) read_wins++;
          else translation_wins++;
          if (race_data[parity][i] !== expected)
            fail($sformatf("read error claimed at edge %0d, translation fault at %0d: FAULT_TILE %h, expected %h",
                           error_edge[parity][i] + 2, allocation + 1, race_data[parity][i], expected));
          if (i > 0 && race_data[parity][i] !== race_data[parity][i - 1]) switches++;
        end
        if (switches != 1) fail($sformatf("claimant switched %0d times over the sweep, expected once", switches));
      end
      $display("race: allocation %0d edges after the entry beat, %0d trials (%0d claimed in one cycle), %0d %s",
               delay, checked, same_cycle, read_wins, $sformatf("read errors kept, %0d translation faults kept",
               translation_wins));
      if (same_cycle < 2 || read_wins < 4 || translation_wins < 4) fail("sweep missed the crossover");
    end else begin
      $display("race: %0d delays from the entry beat to the allocation fit the irq edges, %s", consistent,
               "so the claim order is checked per trial alone");
    end

    // the last slot of a full ring, in blanking and then just before a disable
    clean_memory(32'hf011);
    s = make_set(0, 0, 0, 16, 33);
    force_beat_error(0, s, 15, 31, 3);
    physical = surface_tile_physical(s, 15, 31);
    expected = fault_word(FAULT_READ, 15, 31);
    program_set(s);
    align_starts = 0;
    foreach (gaps[i]) full_ring_trial(physical, expected, gaps[i]);
    wait_idle();

    // read errors swept over the readout's coordinate scan, on band ends of both slot parities
    align_starts = 1;
    start_phase = -1.0;
    clean_memory(32'h5ca1);
    s = make_set(0, 0, 0, 15, 4);
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    for (int band = 1; band < 3; band++) begin
      mem.forced_beat_on = 0;
      force_beat_error(0, s, 14, band, 1);
      physical = surface_tile_physical(s, 14, band);
      expected = fault_word(FAULT_READ, 14, band);

      // the port reaches the last line of the band before, and the readout is on the band's first line
      fresh_capture();
      hold_request(0, physical, 1);
      watch_arm();
      start_frame(100.0, f);
      wait_pairs(f, (4 * band - 1) * 30, 20000.0);
      offset = core_cycle - frame_rise[f];
      hold_at[0] = core_cycle + 4;
      check_capture(expected);
      wait_frame(f, 20000.0);
      for (int step = 0; step < 12; step++) begin
        fresh_capture();
        hold_request(0, physical, 1);
        start_frame(100.0, f);
        while (core_cycle < frame_rise[f] + offset - 20) @(negedge clk_core);
        watch_arm();
        hold_at[0] = frame_rise[f] + offset + step;
        check_capture(expected);
        if (watch_error_edge != hold_at[0])
          fail($sformatf("bench error: error beat taken at edge %0d, not %0d", watch_error_edge, hold_at[0]));
        wait_frame(f, 20000.0);
      end
    end
    hold_on[0] = 0;
    align_starts = 0;
    wait_idle();
    check_irq_status();
  endtask

  // a capture claimed and not yet loaded when a reset arrives, with FAULT_TILE read in the first clk_cfg cycle
  // after the reset
  task automatic test_capture_resets();
    plane_set_t s;
    logic [39:0] first, second;
    logic [31:0] expected, data, later, status;
    longint error_edge, release_tick, release_edge;
    int f, lost;
    int core_offsets [10] = '{1, 2, 3, 4, 5, 6, 8, 10, 13, 18};
    int cfg_offsets [8] = '{-2, 1, 2, 3, 4, 6, 9, 14};
    memory_speed(20, 20, 0, 0, 1000, 0);
    ready_mode = READY_HIGH;
    clean_memory(32'h4e5e);
    s = make_set(0, 0, 0, 4, 2);
    force_beat_error(0, s, 2, 1, 0);
    force_beat_error(1, s, 3, 1, 0);
    first = surface_tile_physical(s, 2, 1);
    second = surface_tile_physical(s, 3, 1);
    expected = fault_word(FAULT_READ, 2, 1);
    program_set(s);
    reg_write(A_IRQ_ENABLE, 32'h4);
    reg_write(A_CTRL, 32'h3);
    lost = 0;

    // core reset at the pin from the edge after the claim to past the bound
    foreach (core_offsets[i]) begin
      fresh_capture();
      hold_request(0, first, 0);
      hold_request(1, second, 0);
      fault_known = 0;
      start_frame(100.0, f);
      do @(cfg_tick); while (core_cycle < frame_rise[f] + 300);
      error_edge = core_cycle + 10;
      hold_at[0] = error_edge;
      release_tick = -1;
      fork
        begin
          while (core_cycle < error_edge + core_offsets[i] - 1) @(negedge clk_core);
          rst_core_n = 0;
          core_reset_begin();
          repeat (10) @(negedge clk_core);
          release_tick = cfg_ticks;
          rst_core_n = 1;
        end
        begin
          wait (rst_core_n === 1'b0);
          wait_cycles(4);
          read_across_release(A_FAULT_TILE, release_tick, data);
        end
      join
      if (data !== 32'd0 && data !== expected)
        fail($sformatf("FAULT_TILE %h after a core reset %0d edges after the error, expected zero or %h",
                       data, core_offsets[i], expected));
      else if (core_offsets[i] >= 18 && data !== expected)
        fail($sformatf("FAULT_TILE %h after a core reset past the bound, expected it kept as %h", data, expected));
      wait_cycles(100);
      reg_read(A_FAULT_TILE, later);
      if (later !== data) fail($sformatf("FAULT_TILE moved from %h to %h after a core reset", data, later));
      reg_read(A_IRQ_STATUS, status);
      if (data === 32'd0 && status[3]) lost++;

      // the capture is armed again
      fault_model = later;
      fault_known = 1;
      fresh_capture();
      hold_on[0] = 0;
      hold_on[1] = 0;
      watch_arm();
      fork
        start_frame(100.0, f);
        check_capture(expected);
      join
      wait_frame(f, 20000.0);
    end
    $display("core resets: %0d of %0d left valid clear with IRQ_STATUS.read_error set", lost, $size(core_offsets));

    // configuration reset, with a second error claimed at the edge that releases it at the pin or one or two
    // edges later, while the synchronizer still holds it inside the block
    foreach (cfg_offsets[i]) begin
      fresh_capture();
      hold_request(0, first, 0);
      hold_request(1, second, 0);
      fault_known = 0;
      start_frame(100.0, f);
      do @(cfg_tick); while (core_cycle < frame_rise[f] + 300);
      error_edge = core_cycle + 10;
      hold_at[0] = error_edge;
      release_tick = -1;
      fork
        begin
          while (core_cycle < error_edge + cfg_offsets[i] - 1) @(negedge clk_core);
          rst_cfg_n = 0;
          cfg_reset_begin();
          repeat (10) @(cfg_tick);
          release_edge = core_cycle + 6;
          hold_at[1] = release_edge - 2 + i % 3;
          while (core_cycle < release_edge - 1) @(negedge clk_core);
          release_tick = cfg_ticks;
          rst_cfg_n = 1;
        end
        begin
          wait (rst_cfg_n === 1'b0);
          repeat (2) @(cfg_tick);
          read_across_release(A_FAULT_TILE, release_tick, data);
        end
      join
      if (data !== 32'd0)
        fail($sformatf("FAULT_TILE %h after a configuration reset %0d edges after the error, expected zero",
                       data, cfg_offsets[i]));
      if (hold_taken[1] != hold_at[1])
        fail($sformatf("bench error: second error beat taken at edge %0d, not %0d", hold_taken[1], hold_at[1]));
      wait_stopped(20000.0);
      wait_cycles(100);
      reg_check(A_FAULT_TILE);

      // the next fault is captured
      hold_on[0] = 0;
      hold_on[1] = 0;
      program_set(s);
      reg_write(A_IRQ_ENABLE, 32'h4);
      reg_write(A_CTRL, 32'h3);
      watch_arm();
      fork
        start_frame(100.0, f);
        check_capture(expected);
      join
      wait_frame(f, 20000.0);
    end
    wait_idle();
    check_irq_status();
  endtask

  // frame starts around resets, and resets of the least length against the other side's clock
  task automatic test_frame_resets();
    realtime core_nominal = core_period;
    realtime pix_nominal = pix_period;
    for (int starts = 1; starts <= 3; starts++) pixel_cut_trial(starts);
    repeat (2) blanking_core_reset_trial();
    for (int offset = 1; offset <= 4; offset++) release_rise_trial(offset);
    slow_pixel_core_reset_trial(8.0, 4);
    slow_pixel_core_reset_trial(20.0, 4 + pick(9));
    set_periods(core_nominal, pix_nominal);
    slow_core_pixel_reset_trial(4 + pick(2));
    set_periods(core_nominal, pix_nominal);
    wait_idle();
  endtask

  // a pixel reset cuts a frame with reads outstanding, and the next frame starts while they land
  task automatic pixel_cut_trial(int starts);
    plane_set_t s = make_set(0, 0, 0, 8, 8);
    int f;
    $display("[%0t] pixel reset with reads outstanding after %0d frame starts", $realtime, starts);
    reset_all();
    memory_speed(150, 600, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    for (int i = 1; i < starts; i++) begin
      start_frame(200.0, f);
      wait_frame(f, 10000.0);
    end
    start_frame(200.0, f);
    wait_pairs(f, 20, 10000.0);
    if (pixel_outstanding == 0) fail("bench error: no pixel read outstanding at the pixel reset");
    pulse_pix_reset(4 + pick(4));
    wait_cycles(pick(400));
    repeat (2) begin
      start_frame(200.0, f);
      wait_frame(f, 10000.0);
    end
    wait_idle();
  endtask

  // a core reset inside a long blanking
  task automatic blanking_core_reset_trial();
    plane_set_t s = make_set(0, 0, 0, 2 + pick(3), 2 + pick(3));
    int f;
    longint rise_cycle;
    $display("[%0t] core reset while pix_vblank is high", $realtime);
    reset_all();
    memory_speed(20, 60, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 3000.0);
    raise_vblank(f);
    rise_cycle = pix_cycle;
    wait_cycles(10 + pick(1500));
    pulse_core_reset(6 + pick(35));
    while (pix_cycle < rise_cycle + 3000) @(posedge clk_pix);
    lower_vblank();
    repeat (4) begin
      start_frame(200.0, f);
      wait_frame(f, 3000.0);
    end
    wait_idle();
  endtask

  // pix_vblank rises offset pixel cycles after a pixel reset ends. That frame may be dropped, and every later one
  // is sent.
  task automatic release_rise_trial(int offset);
    plane_set_t s = make_set(0, 0, 0, 2, 2);
    int f;
    $display("[%0t] pix_vblank rising %0d pixel cycles after a pixel reset ends", $realtime, offset);
    reset_all();
    memory_speed(20, 60, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    repeat (1 + pick(2)) begin
      start_frame(200.0, f);
      wait_frame(f, 3000.0);
    end
    wait_idle();
    pulse_pix_reset(4);
    drive_vblank(1, offset);
    drive_vblank(0, 70);
    repeat (3) begin
      start_frame(200.0, f);
      wait_frame(f, 3000.0);
    end
    wait_idle();
    clear_irq();
  endtask

  // a core reset of four edges with clk_pix much slower than clk_core
  task automatic slow_pixel_core_reset_trial(realtime pix, int edges);
    plane_set_t s = make_set(0, 0, 0, 2, 2);
    int f;
    set_periods(core_period, pix);
    $display("[%0t] core reset of %0d edges with clk_pix at %0.1f ns", $realtime, edges, pix);
    reset_all();
    memory_speed(20, 60, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;

    // ARQOS is judged at the nominal clocks, and a deadline of 0 holds it at normal here
    s.deadline = 0;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_frame(f, 3000.0);
    wait_idle();

    // the reset starts after a clk_pix edge and ends before the next
    @(posedge clk_pix);
    pulse_core_reset(edges);
    repeat (40) @(posedge clk_pix);
    repeat (2) begin
      start_frame(200.0, f);
      wait_frame(f, 3000.0);
    end
    wait_idle();
  endtask

  // a pixel reset of a few pixel edges with clk_core at 20 ns
  task automatic slow_core_pixel_reset_trial(int edges);
    plane_set_t s = make_set(0, 0, 0, 8, 8);
    int f;
    set_periods(20.0, pix_period);
    $display("[%0t] pixel reset of %0d edges with clk_core at 20 ns", $realtime, edges);
    reset_all();
    memory_speed(20, 60, 0, 1, 1000, 0);
    ready_mode = READY_HIGH;

    // ARQOS is judged at the nominal clocks, and a deadline of 0 holds it at normal here
    s.deadline = 0;
    program_set(s);
    reg_write(A_CTRL, 32'h3);
    start_frame(200.0, f);
    wait_pairs(f, 16, 60000.0);
    if (ar_after_last[f] >= frame_tiles[f]) fail("bench error: frame fetched whole before the pixel reset");

    // the reset starts after a clk_core edge and ends before the next
    @(posedge clk_core);
    pulse_pix_reset(edges);
    wait_stopped(20000.0);
    repeat (2) begin
      start_frame(400.0, f);
      wait_frame(f, 20000.0);
    end
    wait_idle();
  endtask

  // AXI4-Lite transfers around a core reset

  // a write and a read presented each lead core cycles before a core reset, for every lead and length below, with
  // the response readies high from the presentation or low until after the restart
  task automatic test_lite_resets();
    int transfers = 0, last_edge = 0, restarted = 0;
    $display("[%0t] AXI4-Lite transfers presented 0 to 8 core cycles before a core reset of 4 to 12 edges", $realtime);
    reset_all();
    for (int lead = 0; lead <= 8; lead++) begin
      for (int edges = 4; edges <= 12; edges++) begin
        lite_reset_trial(lead, edges, 1, last_edge, restarted);
        lite_reset_trial(lead, edges, 0, last_edge, restarted);
        transfers += 4;
      end
    end
    $display("AXI4-Lite across core resets: %0d transfers, %0d taken on the last clk_cfg edge with the ready high, %s",
             transfers, last_edge, $sformatf("%0d taken after the restart", restarted));
    if (last_edge == 0) fail("bench error: no transfer taken on the last clk_cfg edge before a core reset stops it");
    if (restarted == 0) fail("bench error: no transfer held across a core reset");
  endtask

  function automatic string lite_reset_text(longint accept_tick, longint release_tick, int lead, int edges);
    string taken = accept_tick > release_tick ? "after the restart" :
                   accept_tick == release_tick ? "on the last clk_cfg edge before the stop" : "before the stop";
    return $sformatf("taken %s, presented %0d core cycles before a core reset of %0d edges", taken, lead, edges);
  endfunction

  task automatic lite_reset_trial(int lead, int edges, bit ready_first, inout int last_edge, inout int restarted);
    longint release_tick = -1;
    longint write_tick, read_tick;
    lite_align();
    fork
      begin
        repeat (lead) @(negedge clk_core);
        rst_core_n = 0;
        core_reset_begin();
        repeat (edges) @(negedge clk_core);
        release_tick = cfg_ticks;
        rst_core_n = 1;
      end
      lite_reset_write(lead, edges, ready_first, release_tick, write_tick);
      lite_reset_read(lead, edges, ready_first, release_tick, read_tick);
    join
    if (ready_first) last_edge += (write_tick == release_tick) + (read_tick == release_tick);
    restarted += (write_tick > release_tick) + (read_tick > release_tick);

    // no second response
    @(negedge clk_core);
    s_axil_bready = 1;
    s_axil_rready = 1;
    repeat (4) begin
      @(cfg_tick);
      if (seen_bvalid)
        fail({"AXI4-Lite: one response for each accepted transfer, a second for the write ",
              lite_reset_text(write_tick, release_tick, lead, edges)});
      if (seen_rvalid)
        fail({"AXI4-Lite: one response for each accepted transfer, a second for the read ",
              lite_reset_text(read_tick, release_tick, lead, edges)});
    end
    @(negedge clk_core);
    s_axil_bready = 0;
    s_axil_rready = 0;
    reg_check(A_QOS);
  endtask

  // the valids are held up to the handshake, as the protocol requires, so a transfer not taken before the stop is
  // taken after the restart. The masks lift at the first clk_cfg edge after the restart, so every response is taken
  // by the second edge after the later of the handshake and the restart.
  task automatic lite_reset_write(int lead, int edges, bit ready_first, ref longint release_tick,
                                  output longint accept_tick);
    logic [31:0] data = random32();
    bit answered = 0;
    accept_tick = -1;
    s_axil_awaddr = A_QOS;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = ready_first;
    while (accept_tick < 0 && !(release_tick >= 0 && cfg_ticks > release_tick + 4)) begin
      @(cfg_tick);
      if (seen_bvalid) fail("AXI4-Lite: write response before the write was taken at the port");
      if (seen_awready && seen_wready) begin
        accept_tick = cfg_ticks;
        model_write(A_QOS, data, 4'hF, core_cycle);
      end
      @(negedge clk_core);
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_awaddr = 12'(random32());
    s_axil_wdata = random32();
    if (accept_tick < 0) begin
      fail("time-out: write held across a core reset not taken within 4 clk_cfg edges of the release");
      s_axil_bready = 0;
      return;
    end

    while (!answered && !(release_tick >= 0 && cfg_ticks >= accept_tick + 2 && cfg_ticks >= release_tick + 2)) begin
      if (release_tick >= 0 && cfg_ticks > release_tick) s_axil_bready = 1;
      @(cfg_tick);
      if (seen_bvalid && s_axil_bready) begin
        answered = 1;
        if (seen_bresp !== 2'b00) fail($sformatf("write to QOS across a core reset answered %b", seen_bresp));
      end
      @(negedge clk_core);
    end
    s_axil_bready = 0;
    if (!answered)
      fail({"AXI4-Lite: one response for each accepted transfer, none for the write ",
            lite_reset_text(accept_tick, release_tick, lead, edges)});
  endtask

  task automatic lite_reset_read(int lead, int edges, bit ready_first, ref longint release_tick,
                                 output longint accept_tick);
    bit answered = 0;
    accept_tick = -1;
    s_axil_araddr = A_ID;
    s_axil_arvalid = 1;
    s_axil_rready = ready_first;
    while (accept_tick < 0 && !(release_tick >= 0 && cfg_ticks > release_tick + 4)) begin
      @(cfg_tick);
      if (seen_rvalid) fail("AXI4-Lite: read response before the read was taken at the port");
      if (seen_arready) accept_tick = cfg_ticks;
      @(negedge clk_core);
    end
    s_axil_arvalid = 0;
    s_axil_araddr = 12'(random32());
    if (accept_tick < 0) begin
      fail("time-out: read held across a core reset not taken within 4 clk_cfg edges of the release");
      s_axil_rready = 0;
      return;
    end

    while (!answered && !(release_tick >= 0 && cfg_ticks >= accept_tick + 2 && cfg_ticks >= release_tick + 2)) begin
      if (release_tick >= 0 && cfg_ticks > release_tick) s_axil_rready = 1;
      @(cfg_tick);
      if (seen_rvalid && s_axil_rready) begin
        answered = 1;
        if (seen_rresp !== 2'b00 || seen_rdata !== ID_VALUE)
          fail($sformatf("read of ID across a core reset answered %b %h, expected 00 %h", seen_rresp, seen_rdata,
                         ID_VALUE));
      end
      @(negedge clk_core);
    end
    s_axil_rready = 0;
    if (!answered)
      fail({"AXI4-Lite: one response for each accepted transfer, none for the read ",
            lite_reset_text(accept_tick, release_tick, lead, edges)});
  endtask

endmodule
