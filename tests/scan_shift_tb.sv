// ==============================================================================
// scan_shift_tb.sv: pattern shift through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ============================================================================
  // Sizes
  // ============================================================================

  localparam int  CHAINS     = 20;
  localparam int  MAX_LENGTH = 4096;
  localparam int  WINDOW     = 256;
  localparam real PERIOD_NS  = 10.0;

  // ============================================================================
  // Ports
  // ============================================================================

  logic         clk = 1'b0;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         s_splat_tready;
  logic         m_pix_tvalid;
  logic [255:0] m_pix_tdata;
  logic [15:0]  m_pix_tuser;
  logic         m_pix_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  // Functional inputs are held idle, and both resets high. The reset
  // synchronizers are bypassed in test mode, so they need no reset.
  kbr_top dut (
    .clk            (clk),
    .clk_ctrl_phase (1'b0),
    .core_rst_n     (1'b1),
    .ctrl_rst_n     (1'b1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_splat_tvalid (1'b0),
    .s_splat_tready (s_splat_tready),
    .s_splat_tdata  (128'h0),
    .s_splat_tuser  (1'b0),
    .s_splat_tlast  (1'b0),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (1'b0),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tuser    (m_pix_tuser),
    .m_pix_tlast    (m_pix_tlast),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'h00),
    .s_axil_awprot  (3'b000),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'h00),
    .s_axil_arprot  (3'b000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ============================================================================
  // Pattern and record
  // ============================================================================

  logic [31:0] report_length [0:CHAINS-1];
  logic [31:0] lfsr [0:CHAINS-1];
  logic        sent     [0:CHAINS-1][0:MAX_LENGTH+WINDOW-1];
  logic        received [0:CHAINS-1][0:MAX_LENGTH+WINDOW-1];
  int          errors = 0;

  // Each chain gets its own maximal-length sequence, so that a latency is
  // matched at exactly one shift.
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // True when the whole window comes out after this latency and polarity.
  function automatic bit arrives(input int chain, input int latency, input bit inverted);
    for (int t = latency; t < latency + WINDOW; t++)
      if (received[chain][t] !== (sent[chain][t - latency] ^ inverted)) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int shifts;

    string lengths_file;

    foreach (report_length[chain]) report_length[chain] = 'x;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths= file of chain lengths");
      $error("chain lengths missing");
      $finish;
    end
    $readmemh(lengths_file, report_length);
    longest = 0;
    foreach (report_length[chain]) begin
      if ($isunknown(report_length[chain]) || report_length[chain] == 0 ||
          report_length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no length for chain %0d in the chain lengths file", chain);
        $error("chain lengths missing");
        $finish;
      end
      if (report_length[chain] > longest) longest = report_length[chain];
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end
    shifts = longest + WINDOW + 2;

    // shift mode from an unknown state
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    // Inputs change a quarter period after the rising edge, and outputs are
    // read just before the next one.
    for (int t = 0; t < shifts; t++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain][t] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      @(negedge clk);
      #(PERIOD_NS / 4 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) received[chain][t] = scan_out[chain];
    end

    // Every chain against its report: the bit in at shift t must come out at
    // shift t + length, inverted when the length is odd, since each stage
    // drives QN.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      int found;
      bit found_inverted;
      length   = report_length[chain];
      inverted = length % 2;
      if (arrives(chain, length, inverted)) begin
        $display("chain %2d: %0d stages, %s, as reported", chain, length, inverted ? "inverting" : "not inverting");
        continue;
      end

      errors++;
      found = -1;
      for (int latency = 1; latency <= longest + 1 && found < 0; latency++)
        for (int polarity = 0; polarity < 2 && found < 0; polarity++)
          if (arrives(chain, latency, polarity)) begin
            found = latency;
            found_inverted = polarity;
          end
      if (found < 0)
        $display("SCAN FAIL chain %0d: reported %0d stages, pattern never arrives at scan_out[%0d]", chain, length, chain);
      else
        $display("SCAN FAIL chain %0d: reported %0d stages, %s, pattern arrives after %0d shifts, %s",
                 chain, length, inverted ? "inverting" : "not inverting", found,
                 found_inverted ? "inverted" : "not inverted");
    end

    $display("scan shift: %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, PERIOD_NS);
    if (errors == 0) $display("SCAN PASS");
    else begin
      $display("SCAN FAIL with %0d chains wrong", errors);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
