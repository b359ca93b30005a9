// ==============================================================================
// four_state_tb.sv: known control outputs after reset
// ==============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ============================================================================
  // Ports
  // ============================================================================

  localparam real PERIOD_NS   = 0.938;
  localparam int  RUN_CYCLES  = 600;
  localparam int  SHORT_BEATS = 8;
  localparam int  SHORT_OUT   = 64;

  logic         clk = 1'b0;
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
    .s_axil_awprot  (3'b000),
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
    .s_axil_arprot  (3'b000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  // ============================================================================
  // Clocks
  // ============================================================================

  int unsigned cycle = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Inputs change a quarter period after each edge. The phase input toggles in
  // every core cycle, so every second core edge is a control edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(PERIOD_NS / 4);
    clk_ctrl_phase = ~clk_ctrl_phase;
  end

  task automatic core_step();
    @(posedge clk);
    #(PERIOD_NS / 4);
  endtask

  task automatic ctrl_step();
    do begin
      @(posedge clk);
    end while (clk_ctrl_phase !== 1'b1);
    #(PERIOD_NS / 4);
  endtask

  // ============================================================================
  // Checks
  // ============================================================================

  bit checking = 1'b0;
  int errors   = 0;
  int checked  = 0;
  int beats_in = 0;
  int beats_out = 0;
  int tiles_out = 0;
  int responses = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("FOUR-STATE FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Every port is sampled just before the rising edge, where it is settled.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({s_splat_tready, m_pix_tvalid, m_pix_tlast, irq}))
        fail($sformatf("stream or irq output unknown: s_splat_tready %b m_pix_tvalid %b m_pix_tlast %b irq %b",
                       s_splat_tready, m_pix_tvalid, m_pix_tlast, irq));
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                      s_axil_arready, s_axil_rvalid, s_axil_rresp}))
        fail($sformatf("AXI4-Lite output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                       s_axil_arready, s_axil_rvalid, s_axil_rresp));

      // sidebands and data with their valid
      if (m_pix_tvalid === 1'b1 && $isunknown(m_pix_tuser))
        fail($sformatf("m_pix_tuser %h unknown while m_pix_tvalid is high", m_pix_tuser));
      if (m_pix_tvalid === 1'b1 && $isunknown(m_pix_tdata))
        fail("m_pix_tdata unknown while m_pix_tvalid is high");
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
        fail($sformatf("s_axil_rdata %h unknown while s_axil_rvalid is high", s_axil_rdata));
    end
    if (s_splat_tvalid === 1'b1 && s_splat_tready === 1'b1) beats_in++;
    if (m_pix_tvalid === 1'b1 && m_pix_tready === 1'b1) begin
      beats_out++;
      if (m_pix_tlast === 1'b1) tiles_out++;
    end
  end

  // ============================================================================
  // Stimulus
  // ============================================================================

  logic [129:0] stream [0:SHORT_BEATS-1];

  task automatic send_stream();
    for (int beat = 0; beat < SHORT_BEATS; beat++) begin
      {s_splat_tlast, s_splat_tuser, s_splat_tdata} = stream[beat];
      s_splat_tvalid = 1'b1;
      do core_step(); while (s_splat_tready !== 1'b1);
    end
    s_splat_tvalid = 1'b0;
  endtask

  // One write and one read, each waited for on control edges.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    ctrl_step();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    repeat (20) begin
      ctrl_step();
      if (s_axil_awready === 1'b1) s_axil_awvalid = 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid = 1'b0;
      if (s_axil_bvalid === 1'b1) break;
    end
    ctrl_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    responses++;
  endtask

  task automatic axi_read(input logic [7:0] address);
    ctrl_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    repeat (20) begin
      ctrl_step();
      if (s_axil_arready === 1'b1) s_axil_arvalid = 1'b0;
      if (s_axil_rvalid === 1'b1) break;
    end
    ctrl_step();
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    responses++;
  endtask

  initial begin
    for (int beat = 0; beat < SHORT_BEATS; beat++) stream[beat] = 'x;
    $readmemh("tests/cases/short.in.hex", stream);
    foreach (stream[beat])
      if ($isunknown(stream[beat])) begin
        $display("FOUR-STATE FAIL: tests/cases/short.in.hex does not hold %0d beats", SHORT_BEATS);
        $finish;
      end

    // Every input but the clocks starts unknown, like every register. The
    // divider has no reset, so the control clock is known after three edges.
    clk_ctrl_phase = 1'b0;
    core_rst_n     = 1'bx;
    ctrl_rst_n     = 1'bx;
    scan_mode      = 1'bx;
    scan_en        = 1'bx;
    scan_in        = 'x;
    s_splat_tvalid = 1'bx;
    s_splat_tdata  = 'x;
    s_splat_tuser  = 1'bx;
    s_splat_tlast  = 1'bx;
    m_pix_tready   = 1'bx;
    s_axil_awvalid = 1'bx;
    s_axil_awaddr  = 'x;
    s_axil_wvalid  = 1'bx;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_bready  = 1'bx;
    s_axil_arvalid = 1'bx;
    s_axil_araddr  = 'x;
    s_axil_rready  = 1'bx;
    repeat (4) core_step();

    // idle inputs
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_splat_tvalid = 1'b0;
    s_splat_tdata  = '0;
    s_splat_tuser  = 1'b0;
    s_splat_tlast  = 1'b0;
    m_pix_tready   = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;

    // Both resets at their minimum length: 4 core cycles, 4 control cycles
    ctrl_step();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (4) core_step();
    core_rst_n = 1'b1;
    repeat (2) ctrl_step();
    ctrl_rst_n = 1'b1;
    checking = 1'b1;

    // idle after release, then the short stream with control traffic
    repeat (40) core_step();
    axi_write(8'h0C, 32'h3);
    fork
      send_stream();
      begin
        axi_read(8'h04);
        axi_read(8'h14);
        axi_read(8'h80);
        axi_write(8'h80, 32'h1);
      end
    join
    repeat (150) core_step();
    axi_read(8'h10);
    axi_write(8'h10, 32'h1);
    axi_read(8'h1C);
    while (cycle < RUN_CYCLES) core_step();

    // the run must have carried traffic for its checks to mean anything
    if (beats_in != SHORT_BEATS) fail($sformatf("%0d of %0d input beats taken", beats_in, SHORT_BEATS));
    if (beats_out != SHORT_OUT || tiles_out != 2)
      fail($sformatf("%0d output beats and %0d tiles, expected %0d and 2", beats_out, tiles_out, SHORT_OUT));
    $display("four-state: %0d cycles checked, %0d beats in, %0d beats out, %0d control transfers",
             checked, beats_in, beats_out, responses);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL with %0d errors", errors);
    if (errors != 0) $error("four-state check failed");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RUN_CYCLES + 2000));
    $display("FOUR-STATE FAIL: watchdog expired");
    $error("watchdog expired");
    $finish;
  end

endmodule
