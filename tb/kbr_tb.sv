// ==============================================================================
// kbr_tb.sv: self-checking testbench of kbr_top
// ==============================================================================

`timescale 1ns/1ps

module kbr_tb;

  // ============================================================================
  // Sizes, register map and codes
  // ============================================================================

  localparam int IN_DEPTH    = 16384;
  localparam int OUT_DEPTH   = 16384;
  localparam int MAX_EDGES   = 400000;
  localparam int AXI_TIMEOUT = 200;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h04;
  localparam logic [7:0] REG_CMD           = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h0C;
  localparam logic [7:0] REG_IRQ_STATUS    = 8'h10;
  localparam logic [7:0] REG_TILES_IN      = 8'h14;
  localparam logic [7:0] REG_SPLATS_IN     = 8'h18;
  localparam logic [7:0] REG_TILES_OUT     = 8'h1C;
  localparam logic [7:0] REG_GROUP_UPDATES = 8'h20;
  localparam logic [7:0] REG_DRAIN_STALLS  = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h4B425201;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_ERR_HEADER = 2;
  localparam int STATUS_ERR_ORPHAN = 3;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  localparam int SINK_STOP        = 0;
  localparam int SINK_ALWAYS      = 1;
  localparam int SINK_RANDOM      = 2;
  localparam int SINK_HOLD_LAST   = 3;
  localparam int SINK_PARITY_LAST = 4;

  localparam int PENDING_AW  = 0;
  localparam int PENDING_W   = 1;
  localparam int PENDING_B   = 2;
  localparam int PENDING_AR  = 3;
  localparam int PENDING_R   = 4;
  localparam int PENDING_ALL = 5;

  typedef struct {
    string            name;
    int               in_base;
    int               in_count;
    int               out_base;
    int               out_count;
    logic [7:0][31:0] len;
  } case_t;

  // ============================================================================
  // Ports
  // ============================================================================

  logic         clk;
  logic         clk_ctrl_phase;
  logic         core_rst_n;
  logic         ctrl_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         s_splat_tvalid;
  logic         s_splat_tready;
  logic [127:0] s_splat_tdata;
  logic         s_splat_tuser;
  logic         s_splat_tlast;

  logic         m_pix_tvalid;
  logic         m_pix_tready;
  logic [255:0] m_pix_tdata;
  logic [15:0]  m_pix_tuser;
  logic         m_pix_tlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  kbr_top dut (
    .clk            (clk),
    .clk_ctrl_phase (clk_ctrl_phase),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_splat_tvalid (s_splat_tvalid),
    .s_splat_tready (s_splat_tready),
    .s_splat_tdata  (s_splat_tdata),
    .s_splat_tuser  (s_splat_tuser),
    .s_splat_tlast  (s_splat_tlast),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (m_pix_tready),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tuser    (m_pix_tuser),
    .m_pix_tlast    (m_pix_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  // ============================================================================
  // Run settings
  // ============================================================================

  real    period_ns = 0.938;
  real    drive_ns;
  real    sample_ns;
  string  test_name = "random";
  int     seed = 1;
  int     phase_start = 0;
  int     watchdog_cycles = 30000;
  int     errors = 0;
  bit     trace = 1'b0;

  // Inputs change a quarter period after the edge and every port is sampled at
  // three quarters, so no check depends on the order of events at an edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", phase_start));
    trace = $test$plusargs("trace");
    drive_ns  = period_ns * 0.25;
    sample_ns = period_ns * 0.75;
    void'($urandom(seed));

    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // ============================================================================
  // Failure reporting
  // ============================================================================

  int unsigned cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  initial begin
    @(posedge clk);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog expired after %0d core cycles in test %s", watchdog_cycles, test_name));
    $finish;
  end

  // ============================================================================
  // Core edges and the control clock copy
  // ============================================================================

  // The bench keeps its own control clock: a core edge is a control edge when
  // clk_ctrl_phase was high in the cycle that it ends.
  always @(posedge clk) cycle = cycle + 1;

  always @(posedge clk) begin
    #(drive_ns);
    clk_ctrl_phase = ~clk_ctrl_phase;
  end

  task automatic core_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_step();
  endtask

  // ============================================================================
  // Case files
  // ============================================================================

  logic [129:0] in_mem  [0:IN_DEPTH-1];
  logic [272:0] out_mem [0:OUT_DEPTH-1];
  logic [31:0]  len_buffer [0:7];
  int           in_fill  = 0;
  int           out_fill = 0;

  function automatic int splat_groups(input logic [127:0] record);
    int cx, cy, radius, xmin, xmax, ymin, ymax;
    cx     = int'($signed(record[11:0]));
    cy     = int'($signed(record[23:12]));
    radius = int'(record[125:120]);
    xmin   = (cx >>> 4) - radius;
    xmax   = (cx >>> 4) + radius;
    ymin   = (cy >>> 4) - radius;
    ymax   = (cy >>> 4) + radius;
    if (xmax < 0 || xmin > 15 || ymax < 0 || ymin > 15) return 0;
    if (xmin < 0) xmin = 0;
    if (ymin < 0) ymin = 0;
    if (xmax > 15) xmax = 15;
    if (ymax > 15) ymax = 15;
    return ((xmax >> 2) - (xmin >> 2) + 1) * ((ymax >> 2) - (ymin >> 2) + 1);
  endfunction

  // Counter totals from the stream rules, compared with the case's own
  task automatic note_case_totals(input case_t c);
    int headers, records, tiles, groups, err_header, err_orphan;
    bit open;
    logic [129:0] beat;
    headers = 0;
    records = 0;
    tiles = 0;
    groups = 0;
    err_header = 0;
    err_orphan = 0;
    open = 1'b0;
    for (int i = 0; i < c.in_count; i++) begin
      beat = in_mem[c.in_base + i];
      if (beat[128]) begin
        headers++;
        if (open) begin
          err_header = 1;
          tiles++;
        end
        open = !beat[129];
        if (beat[129]) tiles++;
      end else begin
        records++;
        if (!open) begin
          err_orphan = 1;
        end else begin
          groups += splat_groups(beat[127:0]);
          if (beat[129]) begin
            open = 1'b0;
            tiles++;
          end
        end
      end
    end
    if (headers != c.len[2] || records != c.len[3] || tiles != c.len[4] || groups != c.len[5] ||
        err_header != c.len[6] || err_orphan != c.len[7] || tiles * 32 != c.out_count)
      $display("NOTE case %s: stream rules give %0d %0d %0d %0d %0d %0d, case gives %0d %0d %0d %0d %0d %0d",
               c.name, headers, records, tiles, groups, err_header, err_orphan,
               c.len[2], c.len[3], c.len[4], c.len[5], c.len[6], c.len[7]);
  endtask

  task automatic load_case(input string name, output case_t c);
    string path;
    path = {"tests/cases/", name};
    c.name = name;
    foreach (len_buffer[i]) len_buffer[i] = '1;
    $readmemh({path, ".len.hex"}, len_buffer);
    foreach (len_buffer[i]) c.len[i] = len_buffer[i];
    c.in_base   = in_fill;
    c.out_base  = out_fill;
    c.in_count  = int'(len_buffer[0]);
    c.out_count = int'(len_buffer[1]);
    if (len_buffer[7] === '1 || c.in_count <= 0 || c.out_count < 0 ||
        in_fill + c.in_count >= IN_DEPTH || out_fill + c.out_count >= OUT_DEPTH) begin
      fail($sformatf("case %s: %s.len.hex missing or out of range", name, path));
      c.in_count  = 0;
      c.out_count = 0;
      return;
    end

    for (int i = 0; i <= c.in_count; i++) in_mem[in_fill + i] = '1;
    for (int i = 0; i <= c.out_count; i++) out_mem[out_fill + i] = '1;
    $readmemh({path, ".in.hex"}, in_mem, in_fill);
    if (c.out_count > 0) $readmemh({path, ".out.hex"}, out_mem, out_fill);
    if (in_mem[in_fill + c.in_count - 1] === '1 || in_mem[in_fill + c.in_count] !== '1)
      fail($sformatf("case %s: %s.in.hex does not hold %0d beats", name, path, c.in_count));
    if (c.out_count > 0 && (out_mem[out_fill + c.out_count - 1] === '1 || out_mem[out_fill + c.out_count] !== '1))
      fail($sformatf("case %s: %s.out.hex does not hold %0d beats", name, path, c.out_count));

    in_fill  += c.in_count;
    out_fill += c.out_count;
    note_case_totals(c);
    $display("case %s: %0d input beats, %0d output beats", name, c.in_count, c.out_count);
  endtask

  // Empty tiles and orphan records need no model: an empty tile leaves as 32
  // transparent black beats.
  task automatic make_tiles(input string name, input int tiles, input int orphans_before,
                            input int first_coord, output case_t c);
    c.name      = name;
    c.in_base   = in_fill;
    c.out_base  = out_fill;
    c.in_count  = orphans_before + tiles;
    c.out_count = 32 * tiles;
    c.len       = '0;
    c.len[0]    = c.in_count;
    c.len[1]    = c.out_count;
    c.len[2]    = tiles;
    c.len[3]    = orphans_before;
    c.len[4]    = tiles;
    c.len[7]    = orphans_before > 0 ? 1 : 0;
    for (int i = 0; i < orphans_before; i++)
      in_mem[in_fill++] = {1'b1, 1'b0, 128'h0000_0000_0000_0000_0000_0000_0000_1188};
    for (int t = 0; t < tiles; t++) begin
      in_mem[in_fill++] = {1'b1, 1'b1, 112'h0, 16'((first_coord + t) & 16'hFFFF)};
      for (int b = 0; b < 32; b++)
        out_mem[out_fill++] = {b == 31, 16'((first_coord + t) & 16'hFFFF), 256'h0};
    end
  endtask

  // ============================================================================
  // Splat source
  // ============================================================================

  int source_next     = 0;
  int source_end      = 0;
  int source_gap_percent  = 0;
  int source_gap_max  = 0;
  int source_idle     = 0;
  bit source_load     = 1'b0;
  int source_load_first;
  int source_load_end;

  // sample-point view of the coming edge
  int          edge_number;
  bit          ctrl_edge;
  bit          in_taken;
  bit          out_taken;
  bit          aw_taken;
  bit          w_taken;
  bit          b_taken;
  bit          ar_taken;
  bit          r_taken;
  logic [31:0] edge_rdata;
  logic [1:0]  edge_rresp;
  logic [1:0]  edge_bresp;

  // With source_gap_max set, every taken beat is followed by 0 to
  // source_gap_max idle cycles, drawn evenly.
  always begin
    core_step();
    if (in_taken) begin
      source_next++;
      if (source_gap_max > 0) source_idle = $urandom_range(source_gap_max);
    end
    if (source_load) begin
      source_next = source_load_first;
      source_end  = source_load_end;
      source_load = 1'b0;
      source_idle = 0;
      s_splat_tvalid = 1'b0;
    end
    if (source_next >= source_end) begin
      s_splat_tvalid = 1'b0;
    end else if (!s_splat_tvalid || in_taken) begin
      if (source_idle > 0) begin
        source_idle--;
        s_splat_tvalid = 1'b0;
      end else if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
        s_splat_tvalid = 1'b0;
      end else begin
        {s_splat_tlast, s_splat_tuser, s_splat_tdata} = in_mem[source_next];
        s_splat_tvalid = 1'b1;
      end
    end
  end

  task automatic send(input case_t c, input int gap_percent);
    source_gap_percent    = gap_percent;
    source_gap_max    = 0;
    source_load_first = c.in_base;
    source_load_end   = c.in_base + c.in_count;
    source_load       = 1'b1;
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (source_load || source_next < source_end) begin
      core_step();
      if (++waited > limit) begin
        fail($sformatf("input stalled at beat %0d of %0d", source_next, source_end));
        return;
      end
    end
  endtask

  // ============================================================================
  // Pixel sink and output checker
  // ============================================================================

  int sink_mode    = SINK_STOP;
  int sink_ready_percent     = 100;
  bit sink_release = 1'b0;
  int sink_parity  = 0;

  always begin
    core_step();
    case (sink_mode)
      SINK_ALWAYS:      m_pix_tready = 1'b1;
      SINK_RANDOM:      m_pix_tready = $urandom_range(99) < sink_ready_percent;
      SINK_HOLD_LAST:   m_pix_tready = !(m_pix_tvalid && m_pix_tlast) || sink_release;
      SINK_PARITY_LAST: m_pix_tready = !(m_pix_tvalid && m_pix_tlast) || ((cycle + 1) % 2 == sink_parity);
      default:          m_pix_tready = 1'b0;
    endcase
  end

  bit expected_armed = 1'b0;
  int expected_next  = 0;
  int expected_end   = 0;
  int expected_first = 0;
  int tlast_edges [$];

  task automatic expect_output(input case_t c);
    expected_first = c.out_base;
    expected_next  = c.out_base;
    expected_end   = c.out_base + c.out_count;
    expected_armed = 1'b1;
    first_beat_edge = 0;
    tlast_edges.delete();
  endtask

  task automatic wait_output(input int limit);
    int waited;
    waited = 0;
    while (expected_next < expected_end) begin
      core_step();
      if (++waited > limit) begin
        fail($sformatf("output stalled: %0d of %0d beats taken", expected_next - expected_first, expected_end - expected_first));
        return;
      end
    end
  endtask

  task automatic run_case(input case_t c, input int gap_percent, input int limit);
    expect_output(c);
    send(c, gap_percent);
    wait_sent(limit);
    wait_output(limit);
  endtask

  function automatic void check_beat(input logic [272:0] got);
    logic [272:0] want;
    int beat;
    want = out_mem[expected_next];
    beat = expected_next - expected_first;
    if (got === want) return;
    for (int k = 0; k < 8; k++)
      if (got[32*k +: 32] !== want[32*k +: 32]) begin
        fail($sformatf("output beat %0d (tile %0d, beat %0d), pixel %0d: expected %08h, got %08h",
                       beat, beat / 32, beat % 32, k, want[32*k +: 32], got[32*k +: 32]));
        return;
      end
    fail($sformatf("output beat %0d (tile %0d, beat %0d): expected tlast %0b tuser %04h, got tlast %0b tuser %04h",
                   beat, beat / 32, beat % 32, want[272], want[271:256], got[272], got[271:256]));
  endfunction

  // ============================================================================
  // Port monitor
  // ============================================================================

  bit monitor_on = 1'b0;

  int headers_by_edge   [0:MAX_EDGES-1];
  int records_by_edge   [0:MAX_EDGES-1];
  int tiles_out_by_edge [0:MAX_EDGES-1];
  int headers_seen   = 0;
  int records_seen   = 0;
  int tiles_out_seen = 0;

  // core reset pulse, counted in core edges
  bit core_prev_port   = 1'b1;
  int core_low_edges   = 0;
  int core_since_rise  = 1000;
  bit core_ready_seen  = 1'b0;
  bit core_blocked     = 1'b0;
  bit core_prev_blocked = 1'b0;

  // control reset pulse, counted in control edges
  bit ctrl_prev_port   = 1'b1;
  int ctrl_low_edges   = 0;
  int ctrl_since_rise  = 1000;
  bit ctrl_blocked     = 1'b0;
  bit [2:0] ctrl_ready_seen = '0;

  // edges of the last input tlast and of the first expected output beat
  int in_tlast_edge   = 0;
  int first_beat_edge = 0;

  bit           prev_ctrl = 1'b0;
  logic [41:0]  prev_axi_out;
  bit           prev_pix_pending = 1'b0;
  bit           prev_pix_settled = 1'b0;
  logic [272:0] prev_pix_beat;
  bit           prev_b_pending = 1'b0;
  bit           prev_r_pending = 1'b0;
  logic [1:0]   prev_bresp;
  logic [33:0]  prev_r;

  function automatic void sample();
    logic [272:0] beat;
    logic [41:0]  axi_out;
    bit           hold_ok;

    edge_number   = int'(cycle) + 1;
    ctrl_edge   = clk_ctrl_phase;
    in_taken  = s_splat_tvalid && s_splat_tready;
    out_taken = m_pix_tvalid && m_pix_tready;
    aw_taken  = ctrl_edge && s_axil_awvalid && s_axil_awready;
    w_taken   = ctrl_edge && s_axil_wvalid && s_axil_wready;
    b_taken   = ctrl_edge && s_axil_bvalid && s_axil_bready;
    ar_taken  = ctrl_edge && s_axil_arvalid && s_axil_arready;
    r_taken   = ctrl_edge && s_axil_rvalid && s_axil_rready;
    edge_rdata  = s_axil_rdata;
    edge_rresp  = s_axil_rresp;
    edge_bresp  = s_axil_bresp;
    beat     = {m_pix_tlast, m_pix_tuser, m_pix_tdata};
    axi_out  = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq};

    // Core reset window: handshakes can still complete at the first and
    // second edges after the fall, none from the third edge up to and
    // including the second edge after the rise.
    core_prev_blocked = core_blocked;
    if (!core_rst_n) begin
      if (core_prev_port) core_low_edges = 0;
      core_low_edges++;
      core_since_rise = 0;
      core_ready_seen = 1'b0;
    end else if (core_since_rise < 1000) begin
      core_since_rise++;
    end
    core_prev_port = core_rst_n;
    core_blocked = core_low_edges >= 3 && (!core_rst_n || core_since_rise <= 2);

    // control reset window, the same rule on control edges
    if (ctrl_edge) begin
      if (!ctrl_rst_n) begin
        if (ctrl_prev_port) ctrl_low_edges = 0;
        ctrl_low_edges++;
        ctrl_since_rise = 0;
        ctrl_ready_seen = '0;
      end else if (ctrl_since_rise < 1000) begin
        ctrl_since_rise++;
      end
      ctrl_prev_port = ctrl_rst_n;
      ctrl_blocked = ctrl_low_edges >= 3 && (!ctrl_rst_n || ctrl_since_rise <= 2);
    end

    // event logs
    if (trace && in_taken) $display("trace edge %0d: beat %0d taken, %h", edge_number, source_next, {s_splat_tlast, s_splat_tuser, s_splat_tdata});
    if (trace && out_taken && m_pix_tlast) $display("trace edge %0d: last beat of tile %04h", edge_number, m_pix_tuser);
    if (trace && core_rst_n != core_prev_port) $display("trace edge %0d: core_rst_n %b", edge_number, core_rst_n);
    if (in_taken) begin
      if (s_splat_tuser) headers_seen++;
      else records_seen++;
      if (s_splat_tlast) in_tlast_edge = edge_number;
    end
    if (out_taken && m_pix_tlast) tiles_out_seen++;
    if (edge_number < MAX_EDGES) begin
      headers_by_edge[edge_number]   = headers_seen;
      records_by_edge[edge_number]   = records_seen;
      tiles_out_by_edge[edge_number] = tiles_out_seen;
    end

    if (!monitor_on) begin
      prev_axi_out     = axi_out;
      prev_ctrl        = ctrl_edge;
      prev_pix_pending = 1'b0;
      prev_pix_settled = 1'b0;
      prev_b_pending   = 1'b0;
      prev_r_pending   = 1'b0;
      return;
    end

    // unknown outputs
    if ($isunknown({s_splat_tready, m_pix_tvalid, s_axil_awready, s_axil_wready, s_axil_arready,
                    s_axil_bvalid, s_axil_rvalid, irq}))
      fail($sformatf("unknown value on a handshake output or irq: s_splat_tready %b m_pix_tvalid %b awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                     s_splat_tready, m_pix_tvalid, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                     s_axil_rvalid, irq));
    if (m_pix_tvalid === 1'b1 && $isunknown(beat))
      fail("unknown value on m_pix_tdata, m_pix_tuser or m_pix_tlast while m_pix_tvalid is high");

    // handshakes held off in reset
    if (core_blocked && (s_splat_tready !== 1'b0 || m_pix_tvalid !== 1'b0))
      fail($sformatf("core reset (%s edge %0d): s_splat_tvalid %b s_splat_tready %b, m_pix_tvalid %b m_pix_tready %b",
                     core_rst_n ? "after the rise," : "after the fall,", core_rst_n ? core_since_rise : core_low_edges,
                     s_splat_tvalid, s_splat_tready, m_pix_tvalid, m_pix_tready));
    if (ctrl_edge && ctrl_blocked &&
        {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
      fail($sformatf("control reset (%s control edge %0d): aw %b%b w %b%b ar %b%b b %b%b r %b%b (valid, ready)",
                     ctrl_rst_n ? "after the rise," : "after the fall,", ctrl_rst_n ? ctrl_since_rise : ctrl_low_edges,
                     s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid, s_axil_arready,
                     s_axil_bvalid, s_axil_bready, s_axil_rvalid, s_axil_rready));
    // The control registers clear at the third control edge after the fall,
    // so irq is low from then until the first write or event after release.
    if (ctrl_edge && ctrl_low_edges >= 4 && (!ctrl_rst_n || ctrl_since_rise <= 3) && irq !== 1'b0)
      fail($sformatf("irq high while the control domain is in reset (%s control edge %0d)",
                     ctrl_rst_n ? "after the rise," : "after the fall,", ctrl_rst_n ? ctrl_since_rise : ctrl_low_edges));

    // readiness after a reset ends
    if (core_rst_n && core_low_edges >= 3 && core_since_rise >= 1 && core_since_rise <= 9) begin
      if (s_splat_tready) core_ready_seen = 1'b1;
      if (core_since_rise == 9 && !core_ready_seen && s_splat_tvalid)
        fail("s_splat_tready not high within 8 core cycles of core_rst_n rising");
    end
    if (ctrl_edge && ctrl_rst_n && ctrl_low_edges >= 3 && ctrl_since_rise >= 1 && ctrl_since_rise <= 5) begin
      ctrl_ready_seen |= {s_axil_arready, s_axil_wready, s_axil_awready};
      if (ctrl_since_rise == 5 &&
          ((s_axil_awvalid && !ctrl_ready_seen[0]) || (s_axil_wvalid && !ctrl_ready_seen[1]) ||
           (s_axil_arvalid && !ctrl_ready_seen[2])))
        fail("AXI4-Lite ready not high within 4 control cycles of ctrl_rst_n rising");
    end

    // pixel output against the expected beats
    if (out_taken) begin
      if (!expected_armed) fail("output beat taken while no tile was expected");
      else if (expected_next >= expected_end) fail($sformatf("extra output beat after %0d expected beats", expected_end - expected_first));
      else begin
        check_beat(beat);
        if (expected_next == expected_first) first_beat_edge = edge_number;
        if (m_pix_tlast) tlast_edges.push_back(edge_number);
        expected_next++;
      end
    end

    // idle payload held
    // The internal reset last acts at the second edge after the rise, so the
    // payload seen after that edge is the one that must hold until a beat.
    if (prev_pix_settled && !core_blocked && m_pix_tvalid === 1'b0 && beat !== prev_pix_beat)
      fail($sformatf("m_pix payload changed while m_pix_tvalid was low: tuser %04h to %04h, tlast %b to %b, tdata %s",
                     prev_pix_beat[271:256], beat[271:256], prev_pix_beat[272], beat[272],
                     beat[255:0] === prev_pix_beat[255:0] ? "held" : "changed"));
    prev_pix_settled = !core_blocked || core_since_rise == 2;

    // AXI4-Stream holding rule
    hold_ok = core_rst_n && core_prev_port && !core_blocked && !core_prev_blocked;
    if (prev_pix_pending && hold_ok && (m_pix_tvalid !== 1'b1 || beat !== prev_pix_beat))
      fail("m_pix beat dropped or changed before it was taken");
    prev_pix_pending = m_pix_tvalid && !m_pix_tready;
    prev_pix_beat    = beat;

    // control outputs change only after control edges
    if (axi_out !== prev_axi_out && !prev_ctrl)
      fail($sformatf("AXI4-Lite output or irq changed after core edge %0d, which is not a control edge", edge_number - 1));
    prev_axi_out = axi_out;
    prev_ctrl    = ctrl_edge;

    // responses held until taken
    if (ctrl_edge) begin
      if (ctrl_rst_n && !ctrl_blocked) begin
        if (prev_b_pending && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_bresp))
          fail("write response dropped or changed before it was taken");
        if (prev_r_pending && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== prev_r))
          fail("read response dropped or changed before it was taken");
      end
      prev_b_pending = s_axil_bvalid && !s_axil_bready;
      prev_r_pending = s_axil_rvalid && !s_axil_rready;
      prev_bresp     = s_axil_bresp;
      prev_r         = {s_axil_rresp, s_axil_rdata};
    end
  endfunction

  always begin
    @(posedge clk);
    #(sample_ns);
    sample();
  end

  function automatic int records_from(input int first_edge);
    int index;
    index = first_edge - 1;
    if (index < 0) index = 0;
    if (index >= MAX_EDGES) index = MAX_EDGES - 1;
    return records_seen - records_by_edge[index];
  endfunction

  function automatic int headers_from(input int first_edge);
    int index;
    index = first_edge - 1;
    if (index < 0) index = 0;
    if (index >= MAX_EDGES) index = MAX_EDGES - 1;
    return headers_seen - headers_by_edge[index];
  endfunction

  // ============================================================================
  // AXI4-Lite master on the control edges
  // ============================================================================

  int axi_resp_wait = 0;

  task automatic ctrl_step();
    do begin
      @(posedge clk);
    end while (!ctrl_edge);
    #(drive_ns);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] resp, output int accept_edge);
    bit aw_done, w_done, b_done;
    int waited;
    ctrl_step();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_bready  = axi_resp_wait == 0;
    s_axil_awvalid = order != ORDER_W_FIRST;
    s_axil_wvalid  = order != ORDER_AW_FIRST;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    waited  = 0;
    accept_edge = 0;
    resp = 2'bxx;
    while (!b_done) begin
      ctrl_step();
      waited++;
      if (b_taken) begin
        if (!(aw_done && w_done)) fail("write response before the write address and data were taken");
        b_done = 1'b1;
        resp = edge_bresp;
        s_axil_bready = 1'b0;
      end
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (aw_done && w_done && accept_edge == 0) accept_edge = int'(cycle);
      if (waited == 2) begin
        if (!aw_done) s_axil_awvalid = 1'b1;
        if (!w_done) s_axil_wvalid = 1'b1;
      end
      if (aw_done && w_done && waited >= axi_resp_wait) s_axil_bready = !b_done;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %02h not answered", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output int accept_edge, output int data_edge);
    bit ar_done, r_done;
    int waited;
    ctrl_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = axi_resp_wait == 0;
    ar_done = 1'b0;
    r_done  = 1'b0;
    waited  = 0;
    data = 'x;
    resp = 2'bxx;
    accept_edge = 0;
    data_edge = 0;
    while (!r_done) begin
      ctrl_step();
      waited++;
      if (r_taken) begin
        if (!ar_done) fail("read data before the read address was taken");
        r_done = 1'b1;
        data = edge_rdata;
        resp = edge_rresp;
        data_edge = int'(cycle);
        s_axil_rready = 1'b0;
      end
      if (ar_taken) begin
        ar_done = 1'b1;
        accept_edge = int'(cycle);
        s_axil_arvalid = 1'b0;
      end
      if (ar_done && waited >= axi_resp_wait) s_axil_rready = !r_done;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %02h not answered", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] resp;
    int accept_edge;
    axi_write(address, data, 4'hF, ORDER_TOGETHER, resp, accept_edge);
    if (resp !== OKAY) fail($sformatf("write to %02h answered %02b", address, resp));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] resp;
    int accept_edge, data_edge;
    axi_read(address, data, resp, accept_edge, data_edge);
    if (resp !== OKAY) fail($sformatf("read of %02h answered %02b", address, resp));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %02h read %08h, expected %08h under mask %08h", what, address, data, want, mask));
  endtask

  task automatic check_counters(input case_t c, input int repeats, input string what);
    expect_reg(REG_TILES_IN,      repeats * c.len[2], '1, {what, " TILES_IN"});
    expect_reg(REG_SPLATS_IN,     repeats * c.len[3], '1, {what, " SPLATS_IN"});
    expect_reg(REG_TILES_OUT,     repeats * c.len[4], '1, {what, " TILES_OUT"});
    expect_reg(REG_GROUP_UPDATES, repeats * c.len[5], '1, {what, " GROUP_UPDATES"});
  endtask

  task automatic check_counters_zero(input string what);
    expect_reg(REG_TILES_IN,      0, '1, {what, " TILES_IN"});
    expect_reg(REG_SPLATS_IN,     0, '1, {what, " SPLATS_IN"});
    expect_reg(REG_TILES_OUT,     0, '1, {what, " TILES_OUT"});
    expect_reg(REG_GROUP_UPDATES, 0, '1, {what, " GROUP_UPDATES"});
    expect_reg(REG_DRAIN_STALLS,  0, '1, {what, " DRAIN_STALLS"});
  endtask

  task automatic check_errors(input case_t c, input string what);
    logic [31:0] want;
    want = 0;
    want[STATUS_ERR_HEADER] = c.len[6] != 0;
    want[STATUS_ERR_ORPHAN] = c.len[7] != 0;
    expect_reg(REG_STATUS, want, 32'hF, {what, " STATUS"});
  endtask

  task automatic run_command(input logic [31:0] command, input string what);
    logic [31:0] data;
    int polls;
    write_reg(REG_CMD, command);
    polls = 0;
    do begin
      read_reg(REG_CMD, data);
      if (++polls > 40) begin
        fail($sformatf("%s: CMD still reads %08h", what, data));
        return;
      end
    end while ((data & command) != 0);
  endtask

  task automatic check_irq_line(input string what);
    logic [31:0] enable, status;
    read_reg(REG_IRQ_ENABLE, enable);
    read_reg(REG_IRQ_STATUS, status);
    ctrl_step();
    if (irq !== |(enable[1:0] & status[1:0]))
      fail($sformatf("%s: irq %b with IRQ_ENABLE %0h and IRQ_STATUS %0h", what, irq, enable, status));
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  task automatic start_up();
    core_rst_n     = 1'b0;
    ctrl_rst_n     = 1'b0;
    clk_ctrl_phase = phase_start[0];
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_splat_tvalid = 1'b0;
    s_splat_tdata  = '0;
    s_splat_tuser  = 1'b0;
    s_splat_tlast  = 1'b0;
    m_pix_tready   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awprot  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arprot  = '0;
    s_axil_rready  = 1'b0;

    headers_by_edge[0]   = 0;
    records_by_edge[0]   = 0;
    tiles_out_by_edge[0] = 0;

    // Outputs are judged only once both resets have acted, because the
    // netlist runs start from a random state.
    core_cycles(12);
    monitor_on = 1'b1;
    core_cycles(6);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    core_cycles(10);
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic core_reset_idle(input int length);
    core_rst_n = 1'b0;
    core_cycles(length);
    core_rst_n = 1'b1;
    core_cycles(10);
  endtask

  // Core reset of the given length, with the stream and the checker moved to
  // a new case while the block is held, so its first beat waits at the port.
  task automatic core_reset_restart(input int length, input case_t next, input int gap_percent);
    core_rst_n = 1'b0;
    core_cycles(2);
    expected_armed = 1'b0;
    expect_output(next);
    send(next, 0);
    core_cycles(length - 2);
    core_rst_n = 1'b1;
    core_step();
    source_gap_percent = gap_percent;
  endtask

  // ============================================================================
  // Tests
  // ============================================================================

  task automatic test_random();
    case_t c;
    load_case("random", c);
    sink_mode = SINK_RANDOM;
    sink_ready_percent  = 60;
    run_case(c, 30, 60000);
    core_cycles(20);
    check_counters(c, 1, "random");
    check_errors(c, "random");
    expect_reg(REG_STATUS, 0, 32'h3, "random idle STATUS");
  endtask

  task automatic test_hazard();
    case_t c, short_case, slots;
    int position;
    load_case("hazard", c);
    load_case("short", short_case);
    run_case(c, 0, 40000);
    core_cycles(20);
    check_counters(c, 1, "hazard");

    // Idle input cycles between the updates of one pixel move them to every
    // distance, and put drains right after idle cycles. The result must not
    // change.
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    expect_output(c);
    send(c, 0);
    source_gap_max = 6;
    wait_sent(40000);
    wait_output(40000);
    core_cycles(20);
    check_counters(c, 2, "hazard with input gaps");

    // core reset with updates of one pixel in flight, then the short case
    for (int round = 0; round < 4; round++) begin
      sink_mode = SINK_ALWAYS;
      position = c.in_base + $urandom_range(c.in_count - 2, 4);
      expect_output(c);
      send(c, 0);
      source_gap_max = round % 2 == 0 ? 0 : 3;
      while (source_load || source_next < position) core_step();
      core_reset_restart(4, short_case, 0);
      wait_sent(20000);
      wait_output(20000);
      core_cycles(20);
      check_counters(short_case, 1, $sformatf("short after a core reset at hazard beat %0d", position - c.in_base));
    end

    load_case("slot_reuse", slots);
    hazard_slot_reuse(slots, 100);
    hazard_slot_reuse(slots, 50);
  endtask

  // With the output stopped, the four empty tiles of slot_reuse fill the
  // flush buffer and its four distinct tiles then hold every tile slot. The
  // first light tile can only take the slot of the first distinct tile once
  // that tile's drains are issued, so its first updates follow those drains
  // into the same memory words.
  task automatic hazard_slot_reuse(input case_t c, input int ready_percent);
    logic [31:0] updates, held_stalls, stalls;
    int headers, held_updates, polls;
    string what;
    what = $sformatf("slot_reuse released at %0d%% ready", ready_percent);

    headers = 0;
    held_updates = 0;
    for (int i = 0; i < c.in_count; i++) begin
      if (in_mem[c.in_base + i][128]) begin
        if (++headers > 8) break;
      end else begin
        held_updates += splat_groups(in_mem[c.in_base + i][127:0]);
      end
    end

    run_command(32'h1, {what, " CLEAR_COUNTERS"});
    sink_mode = SINK_STOP;
    expect_output(c);
    send(c, 0);
    wait_sent(5000);
    polls = 0;
    do begin
      read_reg(REG_GROUP_UPDATES, updates);
      polls++;
    end while (updates < held_updates && polls < 200);
    core_cycles(100);
    read_reg(REG_GROUP_UPDATES, updates);
    if (updates != held_updates)
      fail($sformatf("%s: %0d group updates with the output stopped, expected the %0d of the first eight tiles",
                     what, updates, held_updates));
    read_reg(REG_DRAIN_STALLS, held_stalls);

    if (ready_percent >= 100) begin
      sink_mode = SINK_ALWAYS;
    end else begin
      sink_mode = SINK_RANDOM;
      sink_ready_percent = ready_percent;
    end
    wait_output(20000);
    sink_mode = SINK_ALWAYS;
    core_cycles(20);
    check_counters(c, 1, what);

    // Only the light tiles update after the release, so their updates must
    // have waited for the distinct tiles' drains.
    read_reg(REG_DRAIN_STALLS, stalls);
    $display("%s: %0d drain stalls after the release", what, stalls - held_stalls);
    if (stalls == held_stalls) fail($sformatf("%s: no light tile update waited for a drain", what));
  endtask

  task automatic test_fresh();
    case_t c;
    load_case("fresh", c);
    run_case(c, 0, 40000);
    core_cycles(20);
    check_counters(c, 1, "fresh");

    // The memories now hold the first pass, which must not show through.
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(10);
    sink_mode = SINK_RANDOM;
    sink_ready_percent  = 70;
    run_case(c, 10, 40000);
    core_cycles(20);
    check_counters(c, 1, "fresh after core reset");
  endtask

  task automatic test_workload();
    case_t c;
    int first_tile_end, splats, start_beat, stop_beat, first_edge, second_edge, data_edge;
    logic [31:0] first_count, second_count;
    logic [1:0] resp;
    real figure;

    load_case("workload", c);
    first_tile_end = -1;
    for (int i = 0; i < c.in_count && first_tile_end < 0; i++)
      if (in_mem[c.in_base + i][129]) first_tile_end = i;
    splats = first_tile_end;
    if (!in_mem[c.in_base][128] || splats < 1200) begin
      fail($sformatf("workload: first tile holds %0d splats, too few for a conflict-free stretch", splats));
      return;
    end
    start_beat = 1 + splats / 2;
    stop_beat  = 1 + 3 * splats / 4;
    for (int i = 1; i <= stop_beat; i++)
      if (splat_groups(in_mem[c.in_base + i][127:0]) != 1) begin
        fail($sformatf("workload: splat %0d of the first tile covers %0d groups", i,
                       splat_groups(in_mem[c.in_base + i][127:0])));
        return;
      end

    expect_output(c);
    send(c, 0);
    while (source_load || source_next < c.in_base + start_beat) core_step();
    axi_read(REG_GROUP_UPDATES, first_count, resp, first_edge, data_edge);
    while (source_next < c.in_base + stop_beat) core_step();
    axi_read(REG_GROUP_UPDATES, second_count, resp, second_edge, data_edge);
    if (second_edge <= first_edge) begin
      fail("workload: GROUP_UPDATES reads not answered");
    end else begin
      figure = 16.0 * real'(second_count - first_count) / real'(second_edge - first_edge);
      $display("FIGURE updates_per_cycle %0.3f", figure);
      if (second_count - first_count != second_edge - first_edge)
        fail($sformatf("workload: %0d group updates in %0d core cycles of the first tile",
                       second_count - first_count, second_edge - first_edge));
    end

    wait_sent(60000);
    wait_output(60000);
    core_cycles(20);
    check_counters(c, 1, "workload");
  endtask

  task automatic test_sparse();
    case_t c;
    int tiles, first, last;
    real per_tile;
    load_case("sparse", c);
    run_case(c, 0, 40000);
    core_cycles(20);
    check_counters(c, 1, "sparse");
    tiles = tlast_edges.size();
    if (tiles < 12) begin
      fail($sformatf("sparse: %0d tiles, too few to measure the output rate", tiles));
      return;
    end
    first = tlast_edges[3];
    last  = tlast_edges[tiles - 1];
    per_tile = real'(last - first) / real'(tiles - 4);
    $display("sparse: %0.2f core cycles per tile over tiles 4 to %0d", per_tile, tiles - 1);
    if (per_tile > 36.0) fail($sformatf("sparse: %0.2f core cycles per tile, above 36", per_tile));
  endtask

  task automatic test_malformed();
    case_t c;
    bit any_error;
    load_case("malformed", c);
    any_error = c.len[6] != 0 || c.len[7] != 0;
    write_reg(REG_IRQ_ENABLE, 32'h2);
    sink_mode = SINK_RANDOM;
    sink_ready_percent  = 80;
    run_case(c, 10, 40000);
    core_cycles(20);
    check_counters(c, 1, "malformed");
    check_errors(c, "malformed");
    expect_reg(REG_IRQ_STATUS, {30'b0, any_error, 1'b1}, 32'h3, "malformed IRQ_STATUS");
    check_irq_line("malformed");

    // every stream error sets ERROR, also with the STATUS flags still set
    if (any_error) begin
      write_reg(REG_IRQ_STATUS, 32'h2);
      expect_reg(REG_IRQ_STATUS, 32'h1, 32'h3, "malformed IRQ_STATUS after W1C of ERROR");
      run_case(c, 0, 40000);
      core_cycles(20);
      check_counters(c, 2, "malformed with the flags set");
      check_errors(c, "malformed with the flags set");
      expect_reg(REG_IRQ_STATUS, 32'h3, 32'h3, "malformed IRQ_STATUS with the flags already set");
      check_irq_line("malformed with the flags set");
    end

    run_command(32'h2, "malformed CLEAR_ERRORS");
    expect_reg(REG_STATUS, 0, 32'hF, "malformed STATUS after CLEAR_ERRORS");
    expect_reg(REG_IRQ_STATUS, {30'b0, any_error, 1'b1}, 32'h3, "malformed IRQ_STATUS after CLEAR_ERRORS");
    write_reg(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h3, "malformed IRQ_STATUS after W1C");
    check_irq_line("malformed after W1C");

    // errors must set again after the clear
    run_case(c, 0, 40000);
    core_cycles(20);
    check_counters(c, any_error ? 3 : 2, "malformed again");
    check_errors(c, "malformed twice");
    expect_reg(REG_IRQ_STATUS, {30'b0, any_error, 1'b1}, 32'h3, "malformed twice IRQ_STATUS");
    check_irq_line("malformed twice");
  endtask

  task automatic test_backpressure();
    case_t first, second, c;
    int limit, headers, held_beats, fill_bound, accepted, still_edges, late_beats;
    load_case("random", first);
    load_case("random", second);

    // The case twice, back to back, so the input offers more beats than the
    // tiles in flight and the staging FIFO can hold.
    c = first;
    c.name      = "random twice";
    c.in_count  = first.in_count + second.in_count;
    c.out_count = first.out_count + second.out_count;

    // beats of the four tiles held in the lanes and the flush buffer
    headers = 0;
    held_beats = c.in_count;
    for (int i = 0; i < c.in_count; i++)
      if (in_mem[c.in_base + i][128]) begin
        headers++;
        if (headers == 5) begin
          held_beats = i;
          break;
        end
      end
    fill_bound = held_beats + 512;

    // input always valid with the output stopped, until the input stalls
    expect_output(c);
    sink_mode = SINK_STOP;
    send(c, 0);
    accepted = 0;
    still_edges = 0;
    late_beats = 0;
    limit = 0;
    while (still_edges < 1000 && limit < 8000) begin
      core_step();
      limit++;
      if (headers_seen + records_seen == accepted) still_edges++;
      else still_edges = 0;
      accepted = headers_seen + records_seen;
    end
    $display("backpressure: %0d beats taken with the output stopped, %0d tiles, staging FIFO full at %0d or more",
             accepted, headers_seen, fill_bound);
    if (still_edges < 1000)
      fail($sformatf("input still taking beats after %0d cycles with the output stopped, %0d beats taken", limit, accepted));
    if (accepted < fill_bound)
      fail($sformatf("input stalled at %0d beats with the output stopped, four tiles of %0d beats and a 512-beat FIFO hold %0d",
                     accepted, held_beats, fill_bound));
    if (accepted >= c.in_count)
      fail($sformatf("all %0d beats taken with the output stopped, more than the buffers hold", accepted));

    // the stall holds while the output stays stopped
    for (int i = 0; i < 500; i++) begin
      core_step();
      if (in_taken) late_beats++;
    end
    if (headers_seen + records_seen != accepted)
      fail($sformatf("input took %0d more beats after stalling at %0d with the output stopped",
                     headers_seen + records_seen - accepted, accepted));
    if (expected_next != expected_first) fail("output beat taken while m_pix_tready was low");

    // Single ready cycles far apart, so each drain waits for room in the
    // flush buffer and drains arrive several cycles apart.
    for (int beat = 0; beat < 48 && expected_next < expected_end; beat++) begin
      sink_mode = SINK_ALWAYS;
      core_step();
      sink_mode = SINK_STOP;
      core_cycles($urandom_range(9, 4));
    end

    // release, then stall again in bursts
    for (int stall = 0; stall < 4 && expected_next < expected_end; stall++) begin
      sink_mode = SINK_ALWAYS;
      core_cycles($urandom_range(40, 1));
      sink_mode = SINK_STOP;
      core_cycles($urandom_range(400, 150));
    end
    limit = 0;
    while (expected_next < expected_end && limit < 100000) begin
      sink_mode = SINK_ALWAYS;
      core_cycles($urandom_range(30, 1));
      sink_mode = SINK_STOP;
      core_cycles($urandom_range(60, 1));
      limit += 100;
    end
    sink_mode = SINK_ALWAYS;
    wait_sent(20000);
    wait_output(20000);
    core_cycles(20);
    check_counters(first, 2, "backpressure");
  endtask

  // ----------------------------------------------------------------------------
  // Control port
  // ----------------------------------------------------------------------------

  task automatic control_registers();
    logic [7:0] unmapped [4] = '{8'h28, 8'h2C, 8'h80, 8'hFC};
    logic [31:0] data;
    logic [1:0] resp;
    int write_edge, read_edge, data_edge;

    // reset values
    expect_reg(REG_ID,         ID_VALUE, '1, "ID");
    expect_reg(REG_STATUS,     0, '1, "STATUS after reset");
    expect_reg(REG_CMD,        0, '1, "CMD after reset");
    expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after reset");
    expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after reset");
    check_counters_zero("after reset");
    if (irq !== 1'b0) fail("irq high after reset");

    // decoding
    expect_reg(8'h03, ID_VALUE, '1, "ID with araddr[1:0] set");
    expect_reg(8'h27, 0, '1, "DRAIN_STALLS with araddr[1:0] set");
    foreach (unmapped[i]) begin
      logic [7:0] address;
      address = unmapped[i];
      axi_read(address, data, resp, read_edge, data_edge);
      if (resp !== SLVERR || data !== 0)
        fail($sformatf("read of unmapped %02h answered %02b with %08h", address, resp, data));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER, resp, write_edge);
      if (resp !== SLVERR) fail($sformatf("write to unmapped %02h answered %02b", address, resp));
    end
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    write_reg(REG_TILES_IN, 32'h5);
    expect_reg(REG_TILES_IN, 0, '1, "TILES_IN after a write");

    // write orders and byte enables
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'hF, ORDER_TOGETHER, resp, write_edge);
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE written with AW and W together");
    axi_write(REG_IRQ_ENABLE, 32'h2, 4'hF, ORDER_AW_FIRST, resp, write_edge);
    if (resp !== OKAY) fail("write with AW first not OKAY");
    expect_reg(REG_IRQ_ENABLE, 32'h2, '1, "IRQ_ENABLE written with AW first");
    axi_write(REG_IRQ_ENABLE, 32'h3, 4'hF, ORDER_W_FIRST, resp, write_edge);
    if (resp !== OKAY) fail("write with W first not OKAY");
    expect_reg(REG_IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE written with W first");
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'h0, ORDER_TOGETHER, resp, write_edge);
    expect_reg(REG_IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE after a write with no byte enable");
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'hE, ORDER_TOGETHER, resp, write_edge);
    expect_reg(REG_IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE after a write to bytes 1 to 3");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FF02, 4'h1, ORDER_TOGETHER, resp, write_edge);
    expect_reg(REG_IRQ_ENABLE, 32'h2, '1, "IRQ_ENABLE after a write to byte 0");
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE unlisted bits");

    // responses held by a slow master
    axi_resp_wait = 3;
    write_reg(REG_IRQ_ENABLE, 32'h1);
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE with a slow master");
    axi_resp_wait = 0;

    // read and write of one register in one cycle
    fork
      axi_write(REG_IRQ_ENABLE, 32'h2, 4'hF, ORDER_TOGETHER, resp, write_edge);
      axi_read(REG_IRQ_ENABLE, data, resp, read_edge, data_edge);
    join
    if (read_edge <= write_edge && data !== 32'h1)
      fail($sformatf("read of IRQ_ENABLE with a write in the same cycle returned %08h, expected the old value 1", data));
    expect_reg(REG_IRQ_ENABLE, 32'h2, '1, "IRQ_ENABLE after a read and a write together");
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic control_counters(input case_t short_case, input case_t workload);
    logic [31:0] data;
    logic [1:0] resp;
    int write_edge, read_edge, data_edge, polls, low_bound, high_bound;
    bit busy_checked;

    // counters exact at full rate, BUSY during the traffic
    expect_output(short_case);
    send(short_case, 0);
    busy_checked = 1'b0;
    while (!busy_checked && expected_next < expected_end) begin
      axi_read(REG_STATUS, data, resp, read_edge, data_edge);
      if (read_edge > 4 && headers_by_edge[read_edge - 4] > tiles_out_by_edge[data_edge]) begin
        if (!data[STATUS_BUSY]) fail("STATUS.BUSY low with a tile in flight");
        busy_checked = 1'b1;
      end
    end
    if (!busy_checked) $display("NOTE control: no STATUS read fell inside a tile, BUSY unchecked");
    wait_sent(20000);
    wait_output(20000);
    core_cycles(20);
    check_counters(short_case, 1, "short at full rate");
    expect_reg(REG_STATUS, 0, 32'h3, "STATUS idle");

    // CLEAR_COUNTERS while idle acts once
    run_command(32'h1, "idle CLEAR_COUNTERS");
    check_counters_zero("after CLEAR_COUNTERS");
    run_case(short_case, 0, 20000);
    core_cycles(20);
    check_counters(short_case, 1, "short after CLEAR_COUNTERS");

    // CLEAR_COUNTERS in the middle of a full-rate stream
    expect_output(workload);
    send(workload, 0);
    while (source_load || source_next < workload.in_base + 200) core_step();
    axi_write(REG_CMD, 32'h1, 4'hF, ORDER_TOGETHER, resp, write_edge);
    polls = 0;
    do begin
      axi_read(REG_CMD, data, resp, read_edge, data_edge);
      polls++;
    end while (data[0] && polls < 40);
    if (data[0]) fail("CLEAR_COUNTERS still pending in traffic");
    wait_sent(40000);
    wait_output(40000);
    core_cycles(20);
    read_reg(REG_SPLATS_IN, data);
    high_bound = records_from(write_edge);
    low_bound  = records_from(data_edge);
    if (int'(data) > high_bound || int'(data) < low_bound)
      fail($sformatf("SPLATS_IN %0d after CLEAR_COUNTERS in traffic, expected %0d to %0d", data, low_bound, high_bound));
    read_reg(REG_TILES_IN, data);
    high_bound = headers_from(write_edge);
    low_bound  = headers_from(data_edge);
    if (int'(data) > high_bound || int'(data) < low_bound)
      fail($sformatf("TILES_IN %0d after CLEAR_COUNTERS in traffic, expected %0d to %0d", data, low_bound, high_bound));
    read_reg(REG_GROUP_UPDATES, data);
    if (data > workload.len[5]) fail($sformatf("GROUP_UPDATES %0d after CLEAR_COUNTERS in traffic", data));

    // exact again from a clear
    run_command(32'h1, "CLEAR_COUNTERS after traffic");
    run_case(short_case, 0, 20000);
    core_cycles(20);
    check_counters(short_case, 1, "short after a second CLEAR_COUNTERS");
  endtask

  task automatic control_errors();
    case_t orphan, headers;

    write_reg(REG_IRQ_ENABLE, 32'h2);
    write_reg(REG_IRQ_STATUS, 32'h3);
    run_command(32'h1, "CLEAR_COUNTERS before errors");

    // orphan record
    make_tiles("orphan", 1, 1, 'h0201, orphan);
    run_case(orphan, 0, 5000);
    core_cycles(10);
    expect_reg(REG_STATUS, 32'h8, 32'hF, "STATUS after an orphan record");
    expect_reg(REG_SPLATS_IN, 1, '1, "SPLATS_IN after an orphan record");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after an orphan record");
    check_irq_line("orphan record");

    // a second orphan with ERR_ORPHAN still set raises ERROR again
    write_reg(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 0, 32'h2, "IRQ_STATUS.ERROR after W1C with ERR_ORPHAN set");
    check_irq_line("after W1C with ERR_ORPHAN set");
    run_case(orphan, 0, 5000);
    core_cycles(10);
    expect_reg(REG_STATUS, 32'h8, 32'hF, "STATUS after a second orphan record");
    expect_reg(REG_SPLATS_IN, 2, '1, "SPLATS_IN after a second orphan record");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after an orphan with ERR_ORPHAN already set");
    check_irq_line("second orphan record");

    run_command(32'h2, "CLEAR_ERRORS after an orphan");
    expect_reg(REG_STATUS, 0, 32'hF, "STATUS after CLEAR_ERRORS");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR kept after CLEAR_ERRORS");
    write_reg(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 0, 32'h2, "IRQ_STATUS.ERROR after W1C");
    check_irq_line("after error W1C");

    // header while a tile is open closes it as an empty tile
    headers.name      = "open header";
    headers.in_base   = in_fill;
    headers.out_base  = out_fill;
    headers.in_count  = 2;
    headers.out_count = 64;
    in_mem[in_fill++] = {1'b0, 1'b1, 112'h0, 16'h0A0B};
    in_mem[in_fill++] = {1'b1, 1'b1, 112'h0, 16'h0C0D};
    for (int b = 0; b < 64; b++)
      out_mem[out_fill++] = {b % 32 == 31, b < 32 ? 16'h0A0B : 16'h0C0D, 256'h0};
    run_case(headers, 0, 5000);
    core_cycles(10);
    expect_reg(REG_STATUS, 32'h4, 32'hF, "STATUS after a header in an open tile");
    expect_reg(REG_TILES_OUT, 4, '1, "TILES_OUT after the error tiles");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after a header in an open tile");

    // a second header error with ERR_HEADER still set raises ERROR again
    write_reg(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 0, 32'h2, "IRQ_STATUS.ERROR after W1C with ERR_HEADER set");
    run_case(headers, 0, 5000);
    core_cycles(10);
    expect_reg(REG_STATUS, 32'h4, 32'hF, "STATUS after a second header in an open tile");
    expect_reg(REG_TILES_OUT, 6, '1, "TILES_OUT after the second error tiles");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after a header error with ERR_HEADER already set");
    check_irq_line("second header error");
    run_command(32'h2, "CLEAR_ERRORS after a header error");
    expect_reg(REG_STATUS, 0, 32'hF, "STATUS after the second CLEAR_ERRORS");
    write_reg(REG_IRQ_STATUS, 32'h3);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    check_irq_line("after errors");
  endtask

  // One interrupt for every tile, with the last beat taken on either parity
  task automatic control_interrupts();
    case_t tile;
    logic [31:0] data;
    logic [1:0] resp;
    int waited, write_edge, done_edge;

    write_reg(REG_IRQ_STATUS, 32'h3);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    for (int t = 0; t < 6; t++) begin
      make_tiles("interrupt tile", 1, 0, 'h1000 + t, tile);
      sink_parity = t % 2;
      sink_mode   = SINK_PARITY_LAST;
      run_case(tile, 0, 2000);
      waited = 0;
      while (irq !== 1'b1 && waited < 40) begin
        core_step();
        waited++;
      end
      if (irq !== 1'b1) fail($sformatf("no interrupt for tile %0d, last beat at edge %0d", t, tlast_edges[0]));
      expect_reg(REG_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after one tile");
      write_reg(REG_IRQ_STATUS, 32'h1);
      expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after W1C");
      core_cycles(40);
      if (irq !== 1'b0) fail($sformatf("second interrupt for tile %0d", t));
    end
    sink_mode = SINK_ALWAYS;

    // W1C against a tile done near the same control edge: the event wins
    for (int offset = 0; offset < 10; offset++) begin
      make_tiles("race tile", 1, 0, 'h2000 + offset, tile);
      sink_release = 1'b0;
      sink_mode    = SINK_HOLD_LAST;
      expect_output(tile);
      send(tile, 0);
      wait_sent(2000);
      waited = 0;
      while (!(m_pix_tvalid && m_pix_tlast) && waited < 2000) begin
        core_step();
        waited++;
      end
      ctrl_step();
      fork
        axi_write(REG_IRQ_STATUS, 32'h1, 4'hF, ORDER_TOGETHER, resp, write_edge);
        begin
          core_cycles(offset);
          sink_release = 1'b1;
        end
      join
      wait_output(200);
      done_edge = tlast_edges[0];
      sink_release = 1'b0;
      core_cycles(10);
      read_reg(REG_IRQ_STATUS, data);
      if (done_edge >= write_edge && !data[0])
        fail($sformatf("TILE_DONE clear after a W1C accepted at edge %0d, tile done at edge %0d", write_edge, done_edge));
      if (done_edge < write_edge - 8 && data[0])
        fail($sformatf("W1C accepted at edge %0d left TILE_DONE of edge %0d set", write_edge, done_edge));
      write_reg(REG_IRQ_STATUS, 32'h1);
    end
    sink_mode = SINK_ALWAYS;
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Command written while the core is held in reset
  task automatic control_pending_command(input case_t short_case);
    logic [31:0] data;
    int polls;
    core_rst_n = 1'b0;
    core_cycles(6);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET in core reset");
    check_counters_zero("in core reset");
    write_reg(REG_CMD, 32'h3);
    expect_reg(REG_CMD, 32'h3, 32'h3, "CMD pending in core reset");
    core_cycles(30);
    expect_reg(REG_CMD, 32'h3, 32'h3, "CMD still pending in core reset");
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      read_reg(REG_CMD, data);
      polls++;
    end while ((data & 32'h3) != 0 && polls < 40);
    if ((data & 32'h3) != 0) fail("CMD written in core reset never carried out");
    expect_reg(REG_STATUS, 32'h0, 32'hF, "STATUS after core reset");
    run_case(short_case, 0, 20000);
    core_cycles(20);
    check_counters(short_case, 1, "short after a command in core reset");
  endtask

  // Capture mode: the control domain runs on clk through the test clock mux,
  // with its reset synchronizer bypassed, so the slave answers a read at a
  // core edge that is not a control edge, even with both resets low.
  task automatic control_capture_clock();
    string what;
    what = "capture mode";
    monitor_on = 1'b0;
    scan_mode  = 1'b1;
    core_cycles(4);
    for (int read = 0; read < 2; read++) begin
      if (read == 1) begin
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        core_cycles(4);
        what = "capture mode with both resets low";
      end
      do begin
        @(posedge clk);
        #(sample_ns);
      end while (!clk_ctrl_phase);
      @(posedge clk);
      #(drive_ns);
      s_axil_araddr  = REG_ID;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b0;
      @(posedge clk);
      #(sample_ns);
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE)
        fail($sformatf("%s: read of ID not answered at a core edge between control edges (rvalid %b, rdata %08h)",
                       what, s_axil_rvalid, s_axil_rdata));
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b1;
      core_cycles(2);
      s_axil_rready  = 1'b0;
    end

    // back to functional mode through both resets
    scan_mode = 1'b0;
    core_cycles(12);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    core_cycles(10);
    monitor_on = 1'b1;
  endtask

  // Interrupt event just ahead of a core reset. The event's handshake is
  // planned for edge k, a control edge or not as asked, and core_rst_n falls
  // in the same cycle after k, is held low for 5 core cycles and released.
  // Interface specification, "Resets": an event whose handshake came before
  // the fall sets its IRQ_STATUS bit, and "Clocks": no event is lost.
  task automatic interrupt_before_core_reset(input bit tile_event, input bit at_control);
    case_t c;
    string what;
    logic [31:0] want;
    int planned, taken, waited;
    bit taken_ctrl;

    what = tile_event ? "last pixel beat" : "orphan record";
    what = {what, at_control ? " taken at a control edge" : " taken at a non-control edge", " just before a core reset"};
    want = tile_event ? 32'h1 : 32'h2;
    write_reg(REG_IRQ_STATUS, 32'h3);
    write_reg(REG_IRQ_ENABLE, want);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3, {what, ": IRQ_STATUS before the event"});

    if (tile_event) begin
      make_tiles("reset interrupt tile", 1, 0, at_control ? 'h3100 : 'h3200, c);
      sink_release = 1'b0;
      sink_mode    = SINK_HOLD_LAST;
      expect_output(c);
      send(c, 0);
      wait_sent(2000);
      waited = 0;
      while (!(m_pix_tvalid && m_pix_tlast) && waited < 2000) begin
        core_step();
        waited++;
      end
      if (expected_next - expected_first != 31) begin
        fail($sformatf("%s: %0d beats taken ahead of the held last beat, 31 expected", what,
                       expected_next - expected_first));
        return;
      end
    end else begin
      make_tiles("reset interrupt orphan", 0, 1, 0, c);
    end

    // At the sample point of the cycle that ends at edge e+1, clk_ctrl_phase
    // says whether e+1 is a control edge; the handshake released here comes
    // at e+2, which is a control edge when e+1 is not.
    waited = 0;
    do begin
      @(posedge clk);
      #(sample_ns);
      waited++;
    end while (clk_ctrl_phase !== !at_control && waited < 8);
    planned = int'(cycle) + 2;
    if (tile_event) sink_release = 1'b1;
    else send(c, 0);
    core_cycles(2);
    // drive slot after edge k: ctrl_edge still describes k
    taken      = tile_event ? (tlast_edges.size() > 0 ? tlast_edges[0] : 0) : in_tlast_edge;
    taken_ctrl = ctrl_edge;
    core_rst_n   = 1'b0;
    sink_release = 1'b0;
    if (taken != planned || taken_ctrl != at_control)
      fail($sformatf("%s: handshake at edge %0d (control edge %b), planned for edge %0d", what, taken, taken_ctrl,
                     planned));
    core_cycles(5);
    core_rst_n = 1'b1;
    sink_mode  = SINK_ALWAYS;
    core_cycles(20);
    if (tile_event && expected_next != expected_end)
      fail($sformatf("%s: %0d of 32 beats taken", what, expected_next - expected_first));
    expect_reg(REG_IRQ_STATUS, want, 32'h3, {what, ": IRQ_STATUS after the core reset"});
    if (irq !== 1'b1) fail($sformatf("%s: irq low after the core reset", what));
    write_reg(REG_IRQ_STATUS, 32'h3);
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic control_interrupt_core_reset();
    for (int at_control = 1; at_control >= 0; at_control--) begin
      interrupt_before_core_reset(1'b1, at_control[0]);
      interrupt_before_core_reset(1'b0, at_control[0]);
    end
  endtask

  task automatic test_control();
    case_t short_case, workload;
    load_case("short", short_case);
    load_case("workload", workload);
    control_capture_clock();
    control_registers();
    control_counters(short_case, workload);
    control_errors();
    control_interrupts();
    control_interrupt_core_reset();
    control_pending_command(short_case);
  endtask

  // ----------------------------------------------------------------------------
  // Resets in traffic
  // ----------------------------------------------------------------------------

  task automatic test_reset_core();
    case_t short_case, random_case;
    int waited;
    bit found;
    load_case("short", short_case);
    load_case("random", random_case);

    // long reset, with the control port at work
    sink_mode = SINK_RANDOM;
    sink_ready_percent  = 70;
    expect_output(random_case);
    send(random_case, 20);
    core_cycles(150);
    core_rst_n = 1'b0;
    core_cycles(2);
    expected_armed = 1'b0;
    expect_output(short_case);
    send(short_case, 0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET in core reset");
    check_counters_zero("in core reset");
    core_rst_n = 1'b1;
    core_step();
    source_gap_percent = 20;
    wait_sent(20000);
    wait_output(20000);
    core_cycles(20);
    check_counters(short_case, 1, "short after a long core reset");

    // minimum length, at the phases of the stream handshakes
    expect_output(random_case);
    send(random_case, 20);
    for (int phase = 0; phase < 6; phase++) begin
      core_cycles($urandom_range(200, 20));
      waited = 0;
      found  = 1'b0;
      while (!found && waited < 3000) begin
        @(negedge clk);
        case (phase)
          0: found = s_splat_tvalid && s_splat_tready;
          1: found = s_splat_tvalid && !s_splat_tready;
          2: found = m_pix_tvalid && m_pix_tready;
          3: found = m_pix_tvalid && !m_pix_tready;
          4: found = m_pix_tvalid && m_pix_tready && m_pix_tlast;
          default: found = 1'b1;
        endcase
        waited++;
      end
      if (!found) $display("NOTE reset_core: handshake phase %0d not reached, reset applied anyway", phase);
      core_reset_restart(4, phase == 5 ? short_case : random_case, 20);
    end
    wait_sent(20000);
    wait_output(20000);
    core_cycles(20);
    check_counters(short_case, 1, "short after minimum core resets");

    reset_core_in_tile();
  endtask

  // Each round cuts stale_before with a core reset after its last record and
  // before its first pixel beat, and sends stale_after to the same tile in
  // the first cycle after the reset. A core reset ahead of stale_before makes
  // both the first tile after a reset, so they share a tile slot.
  task automatic reset_core_in_tile();
    case_t first_tile, second_tile;
    int latency, start, length;
    int delays [$];
    load_case("stale_before", first_tile);
    load_case("stale_after", second_tile);
    sink_mode = SINK_ALWAYS;

    // uncut run for the latency
    core_reset_idle(4);
    run_case(first_tile, 0, 20000);
    core_cycles(20);
    latency = first_beat_edge - in_tlast_edge;
    $display("reset_core: first beat of stale_before %0d cycles after its last record", latency);
    if (latency < 48) begin
      fail($sformatf("reset_core: first beat of stale_before %0d cycles after its last record, within its last 48 group updates",
                     latency));
      return;
    end

    // Early resets cut the updates, late ones the drains. The last delay is
    // the latest at which the reset still acts ahead of the first beat.
    delays = '{0, 1, 2, 3, 5, 8, 13, 21,
               latency - 16, latency - 12, latency - 9, latency - 7, latency - 5, latency - 4, latency - 3};
    foreach (delays[round]) begin
      length = round % 4 == 3 ? 9 : 4;
      core_reset_idle(4);
      expect_output(first_tile);
      send(first_tile, 0);
      start = int'(cycle);
      while (in_tlast_edge <= start && int'(cycle) < start + 2000) core_step();
      if (in_tlast_edge <= start) begin
        fail("reset_core: last record of stale_before not taken");
        return;
      end
      core_cycles(delays[round]);
      $display("reset_core: core reset of %0d cycles at edge %0d, %0d after the last record of stale_before",
               length, cycle, delays[round]);
      if (expected_next != expected_first)
        fail($sformatf("reset_core: stale_before beat taken ahead of a reset %0d cycles after its last record",
                       delays[round]));
      core_reset_restart(length, second_tile, 0);
      wait_sent(5000);
      wait_output(5000);
      core_cycles(20);
      check_counters(second_tile, 1, $sformatf("stale_after, core reset of %0d cycles %0d cycles after the last record",
                                               length, delays[round]));
    end
  endtask

  task automatic ctrl_reset_in_transfer(input int pending, input int parity);
    int steps, waited;
    bit aw_done, w_done, b_done, ar_done, r_done, launched;

    // bring the transfer to the wanted phase
    ctrl_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = REG_IRQ_ENABLE;
    s_axil_wdata  = 32'h3;
    s_axil_wstrb  = 4'hF;
    s_axil_araddr = REG_ID;
    case (pending)
      PENDING_AW:  s_axil_awvalid = 1'b1;
      PENDING_W:   s_axil_wvalid = 1'b1;
      PENDING_AR:  s_axil_arvalid = 1'b1;
      PENDING_ALL: begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        s_axil_arvalid = 1'b1;
      end
      PENDING_B: begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        waited = 0;
        while (!s_axil_bvalid && waited < AXI_TIMEOUT) begin
          ctrl_step();
          if (aw_taken) s_axil_awvalid = 1'b0;
          if (w_taken) s_axil_wvalid = 1'b0;
          waited++;
        end
      end
      PENDING_R: begin
        s_axil_arvalid = 1'b1;
        waited = 0;
        while (!s_axil_rvalid && waited < AXI_TIMEOUT) begin
          ctrl_step();
          if (ar_taken) s_axil_arvalid = 1'b0;
          waited++;
        end
      end
      default: ;
    endcase
    if (parity != 0) core_step();

    // Hold for four control cycles. The master drops the interrupted transfer
    // once the port is held off, from the second control edge after the fall,
    // and offers a new read and write that wait at the port until release.
    ctrl_rst_n = 1'b0;
    launched = 1'b0;
    steps = 0;
    while (steps < 8) begin
      core_step();
      steps++;
      if (!launched && steps >= 4 && ctrl_edge) begin
        s_axil_awaddr  = REG_IRQ_STATUS;
        s_axil_wdata   = 32'h3;
        s_axil_wstrb   = 4'hF;
        s_axil_araddr  = REG_IRQ_ENABLE;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        s_axil_arvalid = 1'b1;
        s_axil_bready  = 1'b1;
        s_axil_rready  = 1'b1;
        launched = 1'b1;
      end
    end
    ctrl_rst_n = 1'b1;

    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    ar_done = 1'b0;
    r_done  = 1'b0;
    waited  = 0;
    while (!(b_done && r_done) && waited < AXI_TIMEOUT) begin
      ctrl_step();
      waited++;
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (ar_taken) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (b_taken) begin
        if (!(aw_done && w_done)) fail("write response after a control reset before its write was taken");
        if (edge_bresp !== OKAY) fail("write after a control reset not OKAY");
        b_done = 1'b1;
        s_axil_bready = 1'b0;
      end
      if (r_taken) begin
        if (!ar_done) fail("read data after a control reset before its address was taken");
        if (edge_rresp !== OKAY || edge_rdata !== 32'h0)
          fail($sformatf("IRQ_ENABLE read %08h (%02b) after a control reset, expected 0", edge_rdata, edge_rresp));
        r_done = 1'b1;
        s_axil_rready = 1'b0;
      end
    end
    if (!(b_done && r_done)) fail($sformatf("transfers after control reset (phase %0d) not answered", pending));
    if (irq !== 1'b0) fail("irq high after a control reset with IRQ_ENABLE clear");
    write_reg(REG_IRQ_ENABLE, 32'h3);
  endtask

  task automatic test_reset_ctrl();
    case_t random_case, tile;
    int waited;
    load_case("random", random_case);

    // the core keeps its traffic through every control reset
    write_reg(REG_IRQ_ENABLE, 32'h3);
    sink_mode = SINK_RANDOM;
    sink_ready_percent  = 75;
    expect_output(random_case);
    send(random_case, 20);
    for (int pending = PENDING_AW; pending <= PENDING_ALL; pending++)
      for (int parity = 0; parity < 2; parity++) begin
        core_cycles($urandom_range(60, 1));
        ctrl_reset_in_transfer(pending, parity);
      end
    sink_mode = SINK_ALWAYS;
    wait_sent(40000);
    wait_output(40000);
    core_cycles(20);
    check_counters(random_case, 1, "random through control resets");

    // a tile done inside a control reset sets no interrupt bit
    make_tiles("held tile", 1, 0, 'h3000, tile);
    write_reg(REG_IRQ_STATUS, 32'h3);
    sink_release = 1'b0;
    sink_mode    = SINK_HOLD_LAST;
    expect_output(tile);
    send(tile, 0);
    waited = 0;
    while (!(m_pix_tvalid && m_pix_tlast) && waited < 2000) begin
      core_step();
      waited++;
    end
    ctrl_step();
    ctrl_rst_n = 1'b0;
    core_cycles(4);
    sink_release = 1'b1;
    core_cycles(4);
    ctrl_rst_n = 1'b1;
    wait_output(100);
    sink_release = 1'b0;
    sink_mode = SINK_ALWAYS;
    core_cycles(10);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after a tile done in control reset");
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after control reset");
    expect_reg(REG_TILES_OUT, random_case.len[4] + 1, '1, "TILES_OUT through control resets");

    // the interrupt works again
    write_reg(REG_IRQ_ENABLE, 32'h1);
    make_tiles("tile after reset", 1, 0, 'h3001, tile);
    run_case(tile, 0, 2000);
    core_cycles(20);
    if (irq !== 1'b1) fail("no interrupt for a tile after a control reset");
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS for a tile after a control reset");

    // irq high into a control reset of minimum length, at either parity
    for (int parity = 0; parity < 2; parity++) begin
      if (parity != 0) begin
        write_reg(REG_IRQ_ENABLE, 32'h1);
        make_tiles("tile before reset", 1, 0, 'h3002, tile);
        run_case(tile, 0, 2000);
        core_cycles(20);
      end
      if (irq !== 1'b1) fail("irq not high before a control reset");
      ctrl_step();
      if (parity != 0) core_step();
      ctrl_rst_n = 1'b0;
      core_cycles(8);
      ctrl_rst_n = 1'b1;
      core_cycles(8);
      if (irq !== 1'b0) fail("irq high after a control reset");
      expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after a control reset with irq high");
      expect_reg(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after a control reset with irq high");
    end
  endtask

  task automatic test_reset_both();
    case_t short_case, random_case;
    int steps, waited;
    bit launched, b_done, r_done;
    load_case("short", short_case);
    load_case("random", random_case);

    sink_mode = SINK_RANDOM;
    sink_ready_percent  = 70;
    expect_output(random_case);
    send(random_case, 20);
    for (int round = 0; round < 4; round++) begin
      core_cycles($urandom_range(150, 20));
      ctrl_step();
      if (round % 2 == 1) core_step();
      core_rst_n = 1'b0;
      ctrl_rst_n = 1'b0;
      launched = 1'b0;
      steps = 0;
      while (steps < 8) begin
        core_step();
        steps++;
        if (steps == 2) begin
          expected_armed = 1'b0;
          if (round == 3) begin
            expect_output(short_case);
            send(short_case, 0);
          end else begin
            expect_output(random_case);
            send(random_case, 0);
          end
        end
        if (!launched && steps >= 4 && ctrl_edge) begin
          s_axil_awaddr  = REG_IRQ_ENABLE;
          s_axil_wdata   = 32'h1;
          s_axil_wstrb   = 4'hF;
          s_axil_araddr  = REG_IRQ_STATUS;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid  = 1'b1;
          s_axil_arvalid = 1'b1;
          s_axil_bready  = 1'b1;
          s_axil_rready  = 1'b1;
          launched = 1'b1;
        end
      end
      core_rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      source_gap_percent = 20;

      b_done = 1'b0;
      r_done = 1'b0;
      waited = 0;
      while (!(b_done && r_done) && waited < AXI_TIMEOUT) begin
        ctrl_step();
        waited++;
        if (aw_taken) s_axil_awvalid = 1'b0;
        if (w_taken) s_axil_wvalid = 1'b0;
        if (ar_taken) s_axil_arvalid = 1'b0;
        if (b_taken) begin
          if (edge_bresp !== OKAY) fail("write after both resets not OKAY");
          b_done = 1'b1;
          s_axil_bready = 1'b0;
        end
        if (r_taken) begin
          if (edge_rresp !== OKAY || edge_rdata[1:0] !== 2'b00)
            fail($sformatf("IRQ_STATUS read %08h (%02b) after both resets, expected 0", edge_rdata, edge_rresp));
          r_done = 1'b1;
          s_axil_rready = 1'b0;
        end
      end
      if (!(b_done && r_done)) fail("transfers after both resets not answered");
    end

    wait_sent(20000);
    wait_output(20000);
    core_cycles(20);
    check_counters(short_case, 1, "short after both resets");
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE written in the first cycle after both resets");
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after the short case");
    if (irq !== 1'b1) fail("no interrupt after both resets");
  endtask

  // ============================================================================
  // Main
  // ============================================================================

  initial begin
    start_up();
    case (test_name)
      "random":       test_random();
      "hazard":       test_hazard();
      "fresh":        test_fresh();
      "workload":     test_workload();
      "control":      test_control();
      "reset_core":   test_reset_core();
      "reset_ctrl":   test_reset_ctrl();
      "reset_both":   test_reset_both();
      "backpressure": test_backpressure();
      "sparse":       test_sparse();
      "malformed":    test_malformed();
      default:        fail({"unknown test ", test_name});
    endcase
    core_cycles(10);
    if (expected_armed && expected_next != expected_end)
      fail($sformatf("%0d expected output beats missing", expected_end - expected_next));
    $display("test %s ended after %0d core cycles", test_name, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
