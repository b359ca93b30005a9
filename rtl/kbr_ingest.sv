// ============================================================================
// kbr_ingest.sv
// Splat input port and staging FIFO
// ============================================================================

module kbr_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_splat_tvalid,
  output logic         s_splat_tready,
  input  logic [127:0] s_splat_tdata,
  input  logic         s_splat_tuser,
  input  logic         s_splat_tlast,

  output logic         rec_valid,
  input  logic         rec_take,
  output logic [125:0] rec_data,
  output logic         rec_user,
  output logic         rec_last,

  output logic         ev_tile_in,
  output logic         ev_splat_in,
  output logic         ev_err_header,
  output logic         ev_err_orphan
);

  localparam int ENTRIES        = 512;
  localparam int PREFETCH_DEPTH = 4;
  localparam int HEAD_SLICES    = 4;
  localparam int SLICE_BITS     = 128 / HEAD_SLICES;

  // A beat is accepted only while the stored count leaves room for the beat
  // in the port register and one more, because tready is registered.
  localparam logic [9:0] READY_LIMIT = 10'(ENTRIES - 2);

  // ==========================================================================
  // Input port
  // ==========================================================================

  logic         ready_q;
  logic         accept;
  logic         beat_valid_q;
  logic         beat_clk;
  logic [127:0] beat_q;

  assign s_splat_tready = ready_q & ~rst;
  assign accept         = s_splat_tvalid & s_splat_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  kbr_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= {s_splat_tlast, s_splat_tuser, s_splat_tdata[125:0]};
  end

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  logic beat_last;
  logic beat_user;
  logic header;
  logic splat;
  logic orphan;
  logic tile_open_q;

  assign beat_last = beat_q[127];
  assign beat_user = beat_q[126];
  assign header    = beat_valid_q & beat_user;
  assign splat     = beat_valid_q & ~beat_user;
  assign orphan    = splat & ~tile_open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open_q <= 1'b0;
    end else if (header | (splat & tile_open_q)) begin
      tile_open_q <= ~beat_last;
    end
  end

  assign ev_tile_in    = header;
  assign ev_splat_in   = splat;
  assign ev_err_header = header & tile_open_q;
  assign ev_err_orphan = orphan;

  // ==========================================================================
  // Staging banks
  // ==========================================================================

  logic         write;
  logic         read;
  logic [8:0]   write_pointer_q;
  logic [8:0]   read_pointer_q;
  logic [9:0]   stored_q;
  logic [9:0]   stored_up;
  logic [9:0]   stored_down;
  logic [9:0]   stored_next;
  logic         room_now;
  logic         room_after_beat;
  logic         bank_free;
  logic         prefetch_room;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_read_data [2];

  // Orphans are dropped here, so the stream behind the banks has no orphan.
  assign write     = beat_valid_q & ~orphan;
  assign bank_free = ~write | (write_pointer_q[0] != read_pointer_q[0]);
  assign read      = (stored_q != 10'd0) & bank_free & prefetch_room;

  // The count's neighbours and the room checks are formed from the count
  // alone, so write and read, which arrive late, only select among them.
  assign stored_up       = stored_q + 10'd1;
  assign stored_down     = stored_q - 10'd1;
  assign room_now        = stored_q < READY_LIMIT;
  assign room_after_beat = stored_q < (READY_LIMIT - 10'd1);

  always_comb begin
    case ({write, read})
      2'b10   : stored_next = stored_up;
      2'b01   : stored_next = stored_down;
      default : stored_next = stored_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 9'd0;
      read_pointer_q  <= 9'd0;
      stored_q        <= 10'd0;
      ready_q         <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 9'(write);
      read_pointer_q  <= read_pointer_q + 9'(read);
      stored_q        <= stored_next;
      ready_q         <= beat_valid_q ? room_after_beat : room_now;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank]   = write & (write_pointer_q[0] == 1'(bank));
    assign bank_enable[bank]  = bank_write[bank] | (read & (read_pointer_q[0] == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? write_pointer_q[8:1] : read_pointer_q[8:1];
  end

  kbr_sram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (beat_q),
    .read_data    (bank_read_data[0])
  );

  kbr_sram_256x128 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (beat_q),
    .read_data    (bank_read_data[1])
  );

  // ==========================================================================
  // Prefetch FIFO
  // ==========================================================================

  logic         landing_q;
  logic         landing_bank_q;
  logic         pop;
  logic [2:0]   prefetch_count_q;
  logic [1:0]   prefetch_write_q;
  logic [1:0]   prefetch_read_q [HEAD_SLICES];
  logic [127:0] prefetch_entry [PREFETCH_DEPTH];
  logic [127:0] head;

  // Room is judged without this cycle's pop, which costs nothing at one
  // record a cycle and keeps the pop off the read request path.
  assign prefetch_room = (prefetch_count_q + 3'(landing_q)) < 3'(PREFETCH_DEPTH);
  assign pop           = rec_take & rec_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_q        <= 1'b0;
      prefetch_count_q <= 3'd0;
      prefetch_write_q <= 2'd0;
    end else begin
      landing_q        <= read;
      prefetch_count_q <= prefetch_count_q + 3'(landing_q) - 3'(pop);
      prefetch_write_q <= prefetch_write_q + 2'(landing_q);
    end
  end

  // The read pointer is held once per slice of the head, so that each copy
  // selects only 32 bits and the setup sees the record early in the cycle.
  for (genvar slice = 0; slice < HEAD_SLICES; slice++) begin : g_read_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        prefetch_read_q[slice] <= 2'd0;
      end else begin
        prefetch_read_q[slice] <= prefetch_read_q[slice] + 2'(pop);
      end
    end

    assign head[slice * SLICE_BITS +: SLICE_BITS] = prefetch_entry[prefetch_read_q[slice]][slice * SLICE_BITS +: SLICE_BITS];
  end

  always_ff @(posedge clk) begin
    landing_bank_q <= read_pointer_q[0];
  end

  logic [127:0] landing_data;

  assign landing_data = bank_read_data[landing_bank_q];

  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    kbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing_q & (prefetch_write_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= landing_data;
    end

    assign prefetch_entry[entry] = entry_q;
  end

  assign rec_valid = prefetch_count_q != 3'd0;
  assign rec_last  = head[127];
  assign rec_user  = head[126];
  assign rec_data  = head[125:0];

endmodule
