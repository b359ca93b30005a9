// ============================================================================
// kbr_flush.sv
// Flush buffer and pixel output stream
// ============================================================================

module kbr_flush
  import kbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         drain_issue,
  input  logic         drain_tile_start,
  input  logic [15:0]  drain_tile_coord,
  output logic         drain_room,

  input  logic         dr_valid,
  input  logic [127:0] dr_pixels_row0,
  input  logic [127:0] dr_pixels_row1,
  input  logic [127:0] dr_pixels_row2,
  input  logic [127:0] dr_pixels_row3,

  output logic         m_pix_tvalid,
  input  logic         m_pix_tready,
  output logic [255:0] m_pix_tdata,
  output logic [15:0]  m_pix_tuser,
  output logic         m_pix_tlast,

  output logic         ev_tile_out
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int COORD_DEPTH  = 4;

  // --------------------------------------------------------------------------
  // Room for drains
  // --------------------------------------------------------------------------

  // Counts beats from drain issue until their read from the flush buffer, so
  // drains still in the partitions' pipelines hold their place.
  logic [7:0] committed_beats_q;
  logic [7:0] committed_after_issue;
  logic       read_issue;

  assign committed_after_issue = committed_beats_q + (drain_issue ? 8'd2 : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      committed_beats_q <= '0;
      drain_room        <= 1'b0;
    end else begin
      committed_beats_q <= committed_after_issue - {7'd0, read_issue};
      drain_room        <= (committed_after_issue <= 8'(FLUSH_BEATS - 2));
    end
  end

  // --------------------------------------------------------------------------
  // Tile coordinates
  // --------------------------------------------------------------------------

  // A tile's coordinates leave this FIFO when its first beat is read, and
  // read_coord_q keeps them for the other 31. At most four tiles wait here,
  // because the flush buffer holds four tiles.
  logic [15:0] coord_entry [COORD_DEPTH];
  logic [1:0]  coord_write_q;
  logic [1:0]  coord_read_q;
  logic        coord_push;
  logic        coord_pop;
  logic        read_tile_start;

  assign coord_push = drain_issue && drain_tile_start;
  assign coord_pop  = read_issue && read_tile_start;

  always_ff @(posedge clk) begin
    if (coord_push) begin
      coord_entry[coord_write_q] <= drain_tile_coord;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coord_write_q <= '0;
      coord_read_q  <= '0;
    end else begin
      coord_write_q <= coord_write_q + {1'b0, coord_push};
      coord_read_q  <= coord_read_q + {1'b0, coord_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Drain writes
  // --------------------------------------------------------------------------

  // Rows 0-1 are written straight from the spine's drain registers in the
  // drain cycle, and rows 2-3 are held here for the next cycle. Drains arrive
  // at least two cycles apart, so the held rows are written before the next
  // drain replaces them.
  logic         upper_rows_clk;
  logic [255:0] upper_rows_q;
  logic         write_low;
  logic         write_high_q;
  logic [7:0]   written_entries_q;

  assign write_low = dr_valid;

  kbr_clock_gate u_upper_rows_gate (
    .clk         (clk),
    .enable      (dr_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_rows_clk)
  );

  always_ff @(posedge upper_rows_clk) begin
    upper_rows_q <= {dr_pixels_row3, dr_pixels_row2};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_high_q <= 1'b0;
    end else begin
      write_high_q <= dr_valid;
    end
  end

  // Entry e lives in bank e mod 2, so rows 0-1 always go to bank 0 and rows
  // 2-3 to bank 1 at the same address.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_entries_q <= '0;
    end else if (write_low || write_high_q) begin
      written_entries_q <= written_entries_q + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Flush buffer reads
  // --------------------------------------------------------------------------

  logic [7:0]  read_entry_q;
  logic        read_bank;
  logic        bank_busy;
  logic        entry_available;
  logic        output_credit;
  logic        read_tile_end;
  logic        read_pending_q;
  logic        read_bank_q;
  logic        read_last_q;
  logic [15:0] read_coord_q;
  logic [2:0]  output_count_q;

  assign read_bank       = read_entry_q[0];
  assign read_tile_start = (read_entry_q[4:0] == 5'd0);
  assign read_tile_end   = (read_entry_q[4:0] == 5'(BEATS_PER_TILE - 1));
  assign entry_available = (written_entries_q != read_entry_q);
  assign output_credit   = ({1'b0, output_count_q} + {3'd0, read_pending_q}) < 4'(OUTPUT_DEPTH);

  // writes take the bank first
  assign bank_busy  = read_bank ? write_high_q : write_low;
  assign read_issue = entry_available && output_credit && !bank_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_entry_q <= '0;
    end else if (read_issue) begin
      read_entry_q <= read_entry_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank_q <= read_bank;
      read_last_q <= read_tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (coord_pop) begin
      read_coord_q <= coord_entry[coord_read_q];
    end
  end

  // --------------------------------------------------------------------------
  // Flush memories
  // --------------------------------------------------------------------------

  logic [255:0] bank0_read_data;
  logic [255:0] bank1_read_data;

  kbr_sram_64x256 u_bank0 (
    .clk          (clk),
    .enable       (write_low || (read_issue && !read_bank)),
    .write_enable (write_low),
    .address      (write_low ? written_entries_q[6:1] : read_entry_q[6:1]),
    .write_data   ({dr_pixels_row1, dr_pixels_row0}),
    .read_data    (bank0_read_data)
  );

  kbr_sram_64x256 u_bank1 (
    .clk          (clk),
    .enable       (write_high_q || (read_issue && read_bank)),
    .write_enable (write_high_q),
    .address      (write_high_q ? written_entries_q[6:1] : read_entry_q[6:1]),
    .write_data   (upper_rows_q),
    .read_data    (bank1_read_data)
  );

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // The head register drives the pixel port, so the port sees no select
  // after a register. Beats that arrive while the head is held wait in a
  // three-entry FIFO behind it. A beat waits there only while the head is
  // full, so the head and the FIFO hold the OUTPUT_DEPTH beats of the read
  // credit between them.
  localparam int BUFFER_DEPTH = OUTPUT_DEPTH - 1;

  logic [255:0] incoming_data;
  logic [255:0] buffer_data  [BUFFER_DEPTH];
  logic [15:0]  buffer_coord [BUFFER_DEPTH];
  logic         buffer_last  [BUFFER_DEPTH];
  logic [1:0]   buffer_write_q;
  logic [1:0]   buffer_read_q;
  logic [1:0]   buffer_write_next;
  logic [1:0]   buffer_read_next;
  logic         buffer_empty;
  logic         head_valid_q;
  logic         head_open;
  logic         head_load;
  logic         head_from_buffer;
  logic         buffer_push;
  logic         buffer_pop;
  logic         push;
  logic         pop;

  assign push = read_pending_q;
  assign pop  = m_pix_tvalid && m_pix_tready;

  assign incoming_data = read_bank_q ? bank1_read_data : bank0_read_data;

  // The FIFO is never left non-empty behind an empty head, so the head
  // takes from the FIFO first and from the flush memories only when the
  // FIFO is empty. The head's select therefore comes from the count alone,
  // and m_pix_tready reaches only the load enables.
  assign buffer_empty     = (output_count_q <= 3'd1);
  assign head_from_buffer = !buffer_empty;
  assign head_open        = !head_valid_q || pop;
  assign head_load        = head_open && (push || head_from_buffer);
  assign buffer_pop       = head_open && head_from_buffer;
  assign buffer_push      = push && !(head_open && buffer_empty);

  assign buffer_write_next = (buffer_write_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write_q + 2'd1;
  assign buffer_read_next  = (buffer_read_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read_q + 2'd1;

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic [15:0]  coord_q;
    logic         last_q;

    kbr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_push && buffer_write_q == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q  <= incoming_data;
      coord_q <= read_coord_q;
      last_q  <= read_last_q;
    end

    assign buffer_data[entry]  = data_q;
    assign buffer_coord[entry] = coord_q;
    assign buffer_last[entry]  = last_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_q <= '0;
      buffer_read_q  <= '0;
      head_valid_q   <= 1'b0;
      output_count_q <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_q <= buffer_write_next;
      end
      if (buffer_pop) begin
        buffer_read_q <= buffer_read_next;
      end
      if (head_open) begin
        head_valid_q <= push || head_from_buffer;
      end
      output_count_q <= output_count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // head register
  logic         head_clk;
  logic [255:0] head_data_q;
  logic [15:0]  head_coord_q;
  logic         head_last_q;

  // open in reset too, so that the sidebands clear
  kbr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst || head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= head_from_buffer ? buffer_data[buffer_read_q] : incoming_data;
  end

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_coord_q <= '0;
      head_last_q  <= 1'b0;
    end else if (head_from_buffer) begin
      head_coord_q <= buffer_coord[buffer_read_q];
      head_last_q  <= buffer_last[buffer_read_q];
    end else begin
      head_coord_q <= read_coord_q;
      head_last_q  <= read_last_q;
    end
  end

  assign m_pix_tvalid = head_valid_q && !rst;
  assign m_pix_tdata  = head_data_q;
  assign m_pix_tuser  = head_coord_q;
  assign m_pix_tlast  = head_last_q;

  // --------------------------------------------------------------------------
  // Tile event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tile_out <= 1'b0;
    end else begin
      ev_tile_out <= pop && m_pix_tlast;
    end
  end

endmodule
