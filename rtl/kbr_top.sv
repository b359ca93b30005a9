// ============================================================================
// kbr_top.sv
// k-buffer splat resolver top level
// ============================================================================

module kbr_top (
  input  logic         clk,
  input  logic         clk_ctrl_phase,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Spine chain inputs and the AXI protection fields are not used in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  input  logic         s_splat_tvalid,
  output logic         s_splat_tready,
  input  logic [127:0] s_splat_tdata,
  input  logic         s_splat_tuser,
  input  logic         s_splat_tlast,

  output logic         m_pix_tvalid,
  input  logic         m_pix_tready,
  output logic [255:0] m_pix_tdata,
  output logic [15:0]  m_pix_tuser,
  output logic         m_pix_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_ctrl;
  logic core_rst;
  logic ctrl_rst;
  logic ctrl_tick;

  kbr_clock_reset u_clock_reset (
    .clk            (clk),
    .clk_ctrl_phase (clk_ctrl_phase),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .scan_mode      (scan_mode),
    .clk_ctrl       (clk_ctrl),
    .core_rst       (core_rst),
    .ctrl_rst       (ctrl_rst),
    .ctrl_tick      (ctrl_tick)
  );

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic ev_tile_in;
  logic ev_splat_in;
  logic ev_err_header;
  logic ev_err_orphan;
  logic ev_group_update;
  logic ev_drain_stall;
  logic ev_tile_out;

  kbr_csr u_csr (
    .clk             (clk),
    .core_rst        (core_rst),
    .ctrl_tick       (ctrl_tick),
    .clk_ctrl        (clk_ctrl),
    .ctrl_rst        (ctrl_rst),
    .ev_tile_in      (ev_tile_in),
    .ev_splat_in     (ev_splat_in),
    .ev_err_header   (ev_err_header),
    .ev_err_orphan   (ev_err_orphan),
    .ev_group_update (ev_group_update),
    .ev_drain_stall  (ev_drain_stall),
    .ev_tile_out     (ev_tile_out),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq)
  );

  // --------------------------------------------------------------------------
  // Splat ingest
  // --------------------------------------------------------------------------

  logic         rec_valid;
  logic         rec_take;
  logic [125:0] rec_data;
  logic         rec_user;
  logic         rec_last;

  kbr_ingest u_ingest (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s_splat_tvalid (s_splat_tvalid),
    .s_splat_tready (s_splat_tready),
    .s_splat_tdata  (s_splat_tdata),
    .s_splat_tuser  (s_splat_tuser),
    .s_splat_tlast  (s_splat_tlast),
    .rec_valid      (rec_valid),
    .rec_take       (rec_take),
    .rec_data       (rec_data),
    .rec_user       (rec_user),
    .rec_last       (rec_last),
    .ev_tile_in     (ev_tile_in),
    .ev_splat_in    (ev_splat_in),
    .ev_err_header  (ev_err_header),
    .ev_err_orphan  (ev_err_orphan)
  );

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------

  logic               splat_valid;
  logic               splat_take;
  logic               splat_header;
  logic               splat_last;
  logic               splat_none;
  logic [1:0]         splat_gx_lo;
  logic [1:0]         splat_gx_hi;
  logic [1:0]         splat_gy_lo;
  logic [1:0]         splat_gy_hi;
  logic signed [39:0] splat_q;
  logic               next_load;
  logic signed [39:0] next_gx;
  logic signed [39:0] next_sx;
  logic signed [39:0] next_sy;
  logic signed [39:0] next_y1;
  logic signed [39:0] next_y2;
  logic signed [39:0] next_y3;
  logic [15:0]        splat_conic_a;
  logic signed [15:0] splat_conic_b;
  logic [15:0]        splat_conic_c;
  logic signed [17:0] splat_conic_b3;
  logic [17:0]        splat_conic_c3;
  logic [7:0]         splat_opacity;
  logic [23:0]        splat_color;
  logic [15:0]        splat_depth;

  kbr_setup u_setup (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_take       (rec_take),
    .rec_data       (rec_data),
    .rec_user       (rec_user),
    .rec_last       (rec_last),
    .splat_valid    (splat_valid),
    .splat_take     (splat_take),
    .splat_header   (splat_header),
    .splat_last     (splat_last),
    .splat_none     (splat_none),
    .splat_gx_lo    (splat_gx_lo),
    .splat_gx_hi    (splat_gx_hi),
    .splat_gy_lo    (splat_gy_lo),
    .splat_gy_hi    (splat_gy_hi),
    .splat_q        (splat_q),
    .next_load      (next_load),
    .next_gx        (next_gx),
    .next_sx        (next_sx),
    .next_sy        (next_sy),
    .next_y1        (next_y1),
    .next_y2        (next_y2),
    .next_y3        (next_y3),
    .splat_conic_a  (splat_conic_a),
    .splat_conic_b  (splat_conic_b),
    .splat_conic_c  (splat_conic_c),
    .splat_conic_b3 (splat_conic_b3),
    .splat_conic_c3 (splat_conic_c3),
    .splat_opacity  (splat_opacity),
    .splat_color    (splat_color),
    .splat_depth    (splat_depth)
  );

  // --------------------------------------------------------------------------
  // Pixel sequencer
  // --------------------------------------------------------------------------

  logic               op_valid;
  logic               op_drain;
  logic               op_first;
  logic [5:0]         op_addr;
  logic signed [39:0] op_q;
  logic signed [39:0] op_gx;
  logic signed [39:0] op_y1;
  logic signed [39:0] op_y2;
  logic signed [39:0] op_y3;
  logic [15:0]        op_conic_a;
  logic signed [15:0] op_conic_b;
  logic signed [17:0] op_conic_b3;
  logic [7:0]         op_opacity;
  logic [23:0]        op_color;
  logic [15:0]        op_depth;
  logic               drain_issue;
  logic               drain_tile_start;
  logic [15:0]        drain_tile_coord;
  logic               drain_room;

  kbr_sequencer u_sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .splat_valid      (splat_valid),
    .splat_take       (splat_take),
    .splat_header     (splat_header),
    .splat_last       (splat_last),
    .splat_none       (splat_none),
    .splat_gx_lo      (splat_gx_lo),
    .splat_gx_hi      (splat_gx_hi),
    .splat_gy_lo      (splat_gy_lo),
    .splat_gy_hi      (splat_gy_hi),
    .splat_q          (splat_q),
    .next_load        (next_load),
    .next_gx          (next_gx),
    .next_sx          (next_sx),
    .next_sy          (next_sy),
    .next_y1          (next_y1),
    .next_y2          (next_y2),
    .next_y3          (next_y3),
    .splat_conic_a    (splat_conic_a),
    .splat_conic_b    (splat_conic_b),
    .splat_conic_c    (splat_conic_c),
    .splat_conic_b3   (splat_conic_b3),
    .splat_conic_c3   (splat_conic_c3),
    .splat_opacity    (splat_opacity),
    .splat_color      (splat_color),
    .splat_depth      (splat_depth),
    .op_valid         (op_valid),
    .op_drain         (op_drain),
    .op_first         (op_first),
    .op_addr          (op_addr),
    .op_q             (op_q),
    .op_gx            (op_gx),
    .op_y1            (op_y1),
    .op_y2            (op_y2),
    .op_y3            (op_y3),
    .op_conic_a       (op_conic_a),
    .op_conic_b       (op_conic_b),
    .op_conic_b3      (op_conic_b3),
    .op_opacity       (op_opacity),
    .op_color         (op_color),
    .op_depth         (op_depth),
    .drain_issue      (drain_issue),
    .drain_tile_start (drain_tile_start),
    .drain_tile_coord (drain_tile_coord),
    .drain_room       (drain_room),
    .ev_group_update  (ev_group_update),
    .ev_drain_stall   (ev_drain_stall)
  );

  // --------------------------------------------------------------------------
  // Broadcast and drain return
  // --------------------------------------------------------------------------

  logic [3:0]        part_rst;
  logic [3:0]        bc_valid;
  logic [3:0]        bc_drain;
  logic [3:0]        bc_first;
  logic [3:0][5:0]   bc_addr;
  logic [3:0][39:0]  bc_q;
  logic [3:0][39:0]  bc_d;
  logic [3:0][15:0]  bc_a;
  logic [3:0][7:0]   bc_opacity;
  logic [3:0][23:0]  bc_color;
  logic [3:0][15:0]  bc_depth;
  logic [3:0]        part_dr_valid;
  logic [3:0][127:0] part_dr_pixels;
  logic              dr_valid;
  logic [127:0]      dr_pixels_row0;
  logic [127:0]      dr_pixels_row1;
  logic [127:0]      dr_pixels_row2;
  logic [127:0]      dr_pixels_row3;

  kbr_broadcast u_broadcast (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_drain       (op_drain),
    .op_first       (op_first),
    .op_addr        (op_addr),
    .op_q           (op_q),
    .op_gx          (op_gx),
    .op_y1          (op_y1),
    .op_y2          (op_y2),
    .op_y3          (op_y3),
    .op_conic_a     (op_conic_a),
    .op_conic_b     (op_conic_b),
    .op_conic_b3    (op_conic_b3),
    .op_opacity     (op_opacity),
    .op_color       (op_color),
    .op_depth       (op_depth),
    .part_rst       (part_rst),
    .bc_valid       (bc_valid),
    .bc_drain       (bc_drain),
    .bc_first       (bc_first),
    .bc_addr        (bc_addr),
    .bc_q           (bc_q),
    .bc_d           (bc_d),
    .bc_a           (bc_a),
    .bc_opacity     (bc_opacity),
    .bc_color       (bc_color),
    .bc_depth       (bc_depth),
    .part_dr_valid  (part_dr_valid),
    .part_dr_pixels (part_dr_pixels),
    .dr_valid       (dr_valid),
    .dr_pixels_row0 (dr_pixels_row0),
    .dr_pixels_row1 (dr_pixels_row1),
    .dr_pixels_row2 (dr_pixels_row2),
    .dr_pixels_row3 (dr_pixels_row3)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  kbr_part u_part0 (
    .clk        (clk),
    .rst        (part_rst[0]),
    .bc_valid   (bc_valid[0]),
    .bc_drain   (bc_drain[0]),
    .bc_first   (bc_first[0]),
    .bc_addr    (bc_addr[0]),
    .bc_q       (bc_q[0]),
    .bc_d       (bc_d[0]),
    .bc_a       (bc_a[0]),
    .bc_opacity (bc_opacity[0]),
    .bc_color   (bc_color[0]),
    .bc_depth   (bc_depth[0]),
    .dr_valid   (part_dr_valid[0]),
    .dr_pixels  (part_dr_pixels[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  kbr_part u_part1 (
    .clk        (clk),
    .rst        (part_rst[1]),
    .bc_valid   (bc_valid[1]),
    .bc_drain   (bc_drain[1]),
    .bc_first   (bc_first[1]),
    .bc_addr    (bc_addr[1]),
    .bc_q       (bc_q[1]),
    .bc_d       (bc_d[1]),
    .bc_a       (bc_a[1]),
    .bc_opacity (bc_opacity[1]),
    .bc_color   (bc_color[1]),
    .bc_depth   (bc_depth[1]),
    .dr_valid   (part_dr_valid[1]),
    .dr_pixels  (part_dr_pixels[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  kbr_part u_part2 (
    .clk        (clk),
    .rst        (part_rst[2]),
    .bc_valid   (bc_valid[2]),
    .bc_drain   (bc_drain[2]),
    .bc_first   (bc_first[2]),
    .bc_addr    (bc_addr[2]),
    .bc_q       (bc_q[2]),
    .bc_d       (bc_d[2]),
    .bc_a       (bc_a[2]),
    .bc_opacity (bc_opacity[2]),
    .bc_color   (bc_color[2]),
    .bc_depth   (bc_depth[2]),
    .dr_valid   (part_dr_valid[2]),
    .dr_pixels  (part_dr_pixels[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  kbr_part u_part3 (
    .clk        (clk),
    .rst        (part_rst[3]),
    .bc_valid   (bc_valid[3]),
    .bc_drain   (bc_drain[3]),
    .bc_first   (bc_first[3]),
    .bc_addr    (bc_addr[3]),
    .bc_q       (bc_q[3]),
    .bc_d       (bc_d[3]),
    .bc_a       (bc_a[3]),
    .bc_opacity (bc_opacity[3]),
    .bc_color   (bc_color[3]),
    .bc_depth   (bc_depth[3]),
    .dr_valid   (part_dr_valid[3]),
    .dr_pixels  (part_dr_pixels[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // --------------------------------------------------------------------------
  // Flush and pixel output
  // --------------------------------------------------------------------------

  kbr_flush u_flush (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .drain_issue      (drain_issue),
    .drain_tile_start (drain_tile_start),
    .drain_tile_coord (drain_tile_coord),
    .drain_room       (drain_room),
    .dr_valid         (dr_valid),
    .dr_pixels_row0   (dr_pixels_row0),
    .dr_pixels_row1   (dr_pixels_row1),
    .dr_pixels_row2   (dr_pixels_row2),
    .dr_pixels_row3   (dr_pixels_row3),
    .m_pix_tvalid     (m_pix_tvalid),
    .m_pix_tready     (m_pix_tready),
    .m_pix_tdata      (m_pix_tdata),
    .m_pix_tuser      (m_pix_tuser),
    .m_pix_tlast      (m_pix_tlast),
    .ev_tile_out      (ev_tile_out)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // spine chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

endmodule
