// ============================================================================
// kbr_csr.sv
// Control registers, event counters and interrupt
// ============================================================================

module kbr_csr
  import kbr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ctrl_tick,
  input  logic        clk_ctrl,
  input  logic        ctrl_rst,

  input  logic        ev_tile_in,
  input  logic        ev_splat_in,
  input  logic        ev_err_header,
  input  logic        ev_err_orphan,
  input  logic        ev_group_update,
  input  logic        ev_drain_stall,
  input  logic        ev_tile_out,

  // Address bits 1:0 and write bytes 1 to 3 are ignored by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq
);

  localparam int COUNTERS = 5;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Event inputs
  // --------------------------------------------------------------------------

  logic tile_in_q;
  logic splat_in_q;
  logic err_header_event_q;
  logic err_orphan_event_q;
  logic group_update_q;
  logic drain_stall_q;
  logic tile_out_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tile_in_q          <= 1'b0;
      splat_in_q         <= 1'b0;
      err_header_event_q <= 1'b0;
      err_orphan_event_q <= 1'b0;
      group_update_q     <= 1'b0;
      drain_stall_q      <= 1'b0;
      tile_out_q         <= 1'b0;
    end else begin
      tile_in_q          <= ev_tile_in;
      splat_in_q         <= ev_splat_in;
      err_header_event_q <= ev_err_header;
      err_orphan_event_q <= ev_err_orphan;
      group_update_q     <= ev_group_update;
      drain_stall_q      <= ev_drain_stall;
      tile_out_q         <= ev_tile_out;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer to the control domain
  // --------------------------------------------------------------------------

  // Every core register read by the control domain changes only at core edges
  // that are not control edges (update_edge). Both clocks rise together at a
  // control edge, so this keeps RTL and zero-delay gate simulation free of
  // races between the domains. Events of a control-edge cycle are held for
  // one cycle and added at the next update edge. The core reset clears the
  // counters' held events with the counters, but not the held interrupt
  // events: an event taken before core_rst_n falls still sets its
  // IRQ_STATUS bit.
  logic update_edge;
  logic held_tile_in_q;
  logic held_splat_in_q;
  logic held_tile_out_q;
  logic held_group_update_q;
  logic held_drain_stall_q;
  logic held_error_q;
  logic clear_deferred_q;
  logic clear_counters;

  assign update_edge = !ctrl_tick;

  always_ff @(posedge clk) begin
    if (core_rst || update_edge) begin
      held_tile_in_q      <= 1'b0;
      held_splat_in_q     <= 1'b0;
      held_group_update_q <= 1'b0;
      held_drain_stall_q  <= 1'b0;
      clear_deferred_q    <= 1'b0;
    end else begin
      held_tile_in_q      <= tile_in_q;
      held_splat_in_q     <= splat_in_q;
      held_group_update_q <= group_update_q;
      held_drain_stall_q  <= drain_stall_q;
      clear_deferred_q    <= clear_counters;
    end
  end

  always_ff @(posedge clk) begin
    if (update_edge) begin
      held_tile_out_q <= 1'b0;
      held_error_q    <= 1'b0;
    end else begin
      held_tile_out_q <= tile_out_q;
      held_error_q    <= err_header_event_q || err_orphan_event_q;
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // A command is pending while the control side's request toggle differs from
  // the core side's done toggle. The done toggle is reset by the control
  // reset, not the core reset, so that a request survives a core reset and a
  // control reset drops it.
  logic [1:0] command_request_q;
  logic [1:0] command_done_q;
  logic [1:0] command_done_next;
  logic [1:0] command_done_view_q;
  logic [1:0] command_execute;
  logic       clear_errors;

  assign command_execute   = (core_rst || ctrl_rst) ? 2'b00 : (command_request_q ^ command_done_q);
  assign command_done_next = ctrl_rst ? 2'b00 : (command_done_q ^ command_execute);
  assign clear_counters    = command_execute[0];
  assign clear_errors      = command_execute[1];

  always_ff @(posedge clk) begin
    command_done_q <= command_done_next;
  end

  always_ff @(posedge clk) begin
    if (update_edge) begin
      command_done_view_q <= command_done_next;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] held_event;
  logic [1:0]          count_increment [COUNTERS];
  logic [31:0]         event_count     [COUNTERS];

  assign count_event[0] = tile_in_q;
  assign count_event[1] = splat_in_q;
  assign count_event[2] = tile_out_q;
  assign count_event[3] = group_update_q;
  assign count_event[4] = drain_stall_q;

  assign held_event[0] = held_tile_in_q;
  assign held_event[1] = held_splat_in_q;
  assign held_event[2] = held_tile_out_q;
  assign held_event[3] = held_group_update_q;
  assign held_event[4] = held_drain_stall_q;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_increment[index] = {1'b0, held_event[index]} + {1'b0, count_event[index]};
    end
  end

  // A clear at a control edge takes effect at the next update edge and keeps
  // the event of its own cycle, which is then held.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (update_edge) begin
        if (core_rst) begin
          event_count[index] <= '0;
        end else if (clear_counters) begin
          event_count[index] <= {31'd0, count_event[index]};
        end else if (clear_deferred_q) begin
          event_count[index] <= {30'd0, count_increment[index]};
        end else begin
          event_count[index] <= event_count[index] + {30'd0, count_increment[index]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [9:0] tiles_in_flight_q;
  logic [9:0] tiles_in_flight_next;
  logic       err_header_q;
  logic       err_header_next;
  logic       err_orphan_q;
  logic       err_orphan_next;
  logic       busy_view_q;
  logic       err_header_view_q;
  logic       err_orphan_view_q;
  logic       core_reset_view_q;

  always_comb begin
    tiles_in_flight_next = tiles_in_flight_q;
    if (tile_in_q && !tile_out_q) begin
      tiles_in_flight_next = tiles_in_flight_q + 10'd1;
    end else if (tile_out_q && !tile_in_q) begin
      tiles_in_flight_next = tiles_in_flight_q - 10'd1;
    end
  end

  assign err_header_next = err_header_event_q || (err_header_q && !clear_errors);
  assign err_orphan_next = err_orphan_event_q || (err_orphan_q && !clear_errors);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tiles_in_flight_q <= '0;
      err_header_q      <= 1'b0;
      err_orphan_q      <= 1'b0;
    end else begin
      tiles_in_flight_q <= tiles_in_flight_next;
      err_header_q      <= err_header_next;
      err_orphan_q      <= err_orphan_next;
    end
  end

  always_ff @(posedge clk) begin
    if (update_edge) begin
      core_reset_view_q <= core_rst;
      busy_view_q       <= !core_rst && (tiles_in_flight_next != '0);
      err_header_view_q <= !core_rst && err_header_next;
      err_orphan_view_q <= !core_rst && err_orphan_next;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt events
  // --------------------------------------------------------------------------

  // The core reset does not clear these: the event registers that feed them
  // are cleared by it, so nothing taken after the reset acts reaches them.
  logic tile_done_pending_q;
  logic error_pending_q;

  always_ff @(posedge clk) begin
    if (update_edge) begin
      tile_done_pending_q <= held_tile_out_q || tile_out_q;
      error_pending_q     <= held_error_q || err_header_event_q || err_orphan_event_q;
    end
  end

  // ==========================================================================
  // Control domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        write_address_held_q;
  logic [5:0]  write_word_q;
  logic        write_data_held_q;
  logic [1:0]  write_data_q;
  logic        write_low_strobe_q;
  logic        write_commit;
  logic        write_mapped;
  logic        write_response_valid_q;
  logic [1:0]  write_response_q;

  assign s_axil_awready = !write_address_held_q && !write_response_valid_q && !ctrl_rst;
  assign s_axil_wready  = !write_data_held_q && !write_response_valid_q && !ctrl_rst;
  assign s_axil_bvalid  = write_response_valid_q && !ctrl_rst;
  assign s_axil_bresp   = write_response_q;

  assign write_commit = write_address_held_q && write_data_held_q;
  assign write_mapped = (write_word_q <= REG_DRAIN_STALLS[7:2]);

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      write_address_held_q <= 1'b0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      write_address_held_q <= 1'b1;
    end else if (write_commit) begin
      write_address_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word_q <= s_axil_awaddr[7:2];
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      write_data_held_q <= 1'b0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      write_data_held_q <= 1'b1;
    end else if (write_commit) begin
      write_data_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (s_axil_wvalid && s_axil_wready) begin
      write_data_q       <= s_axil_wdata[1:0];
      write_low_strobe_q <= s_axil_wstrb[0];
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      write_response_valid_q <= 1'b0;
      write_response_q       <= RESP_OKAY;
    end else if (write_commit) begin
      write_response_valid_q <= 1'b1;
      write_response_q       <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      write_response_valid_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic       write_low_byte;
  logic [1:0] command_write;
  logic [1:0] irq_enable_q;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_status_q;
  logic [1:0] irq_status_next;
  logic [1:0] irq_status_clear;
  logic [1:0] irq_status_set;
  logic [1:0] command_pending;
  logic       irq_q;

  assign write_low_byte  = write_commit && write_low_strobe_q;
  assign command_pending = command_request_q ^ command_done_view_q;

  assign command_write    = (write_low_byte && write_word_q == REG_CMD[7:2]) ? write_data_q : 2'b00;
  assign irq_status_clear = (write_low_byte && write_word_q == REG_IRQ_STATUS[7:2]) ? write_data_q : 2'b00;
  assign irq_status_set   = {error_pending_q, tile_done_pending_q};
  assign irq_status_next  = irq_status_set | (irq_status_q & ~irq_status_clear);
  assign irq_enable_next  = (write_low_byte && write_word_q == REG_IRQ_ENABLE[7:2]) ? write_data_q : irq_enable_q;

  // a write to a command already pending merges into it
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      command_request_q <= 2'b00;
    end else begin
      command_request_q <= command_request_q ^ (command_write & ~command_pending);
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      irq_enable_q <= 2'b00;
      irq_status_q <= 2'b00;
      irq_q        <= 1'b0;
    end else begin
      irq_enable_q <= irq_enable_next;
      irq_status_q <= irq_status_next;
      irq_q        <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q && !ctrl_rst;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_response_valid_q;
  logic [31:0] read_data_q;
  logic [1:0]  read_response_q;

  assign s_axil_arready = !read_response_valid_q && !ctrl_rst;
  assign s_axil_rvalid  = read_response_valid_q && !ctrl_rst;
  assign s_axil_rdata   = read_data_q;
  assign s_axil_rresp   = read_response_q;

  assign read_word   = s_axil_araddr[7:2];
  assign read_mapped = (read_word <= REG_DRAIN_STALLS[7:2]);

  always_comb begin
    read_value = '0;
    case (read_word)
      REG_ID[7:2]            : read_value = KBR_ID;
      REG_STATUS[7:2]        : read_value = {28'd0, err_orphan_view_q, err_header_view_q, busy_view_q, core_reset_view_q};
      REG_CMD[7:2]           : read_value = {30'd0, command_pending};
      REG_IRQ_ENABLE[7:2]    : read_value = {30'd0, irq_enable_q};
      REG_IRQ_STATUS[7:2]    : read_value = {30'd0, irq_status_q};
      REG_TILES_IN[7:2]      : read_value = core_reset_view_q ? '0 : event_count[0];
      REG_SPLATS_IN[7:2]     : read_value = core_reset_view_q ? '0 : event_count[1];
      REG_TILES_OUT[7:2]     : read_value = core_reset_view_q ? '0 : event_count[2];
      REG_GROUP_UPDATES[7:2] : read_value = core_reset_view_q ? '0 : event_count[3];
      REG_DRAIN_STALLS[7:2]  : read_value = core_reset_view_q ? '0 : event_count[4];
      default                : read_value = '0;
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      read_response_valid_q <= 1'b0;
      read_data_q           <= '0;
      read_response_q       <= RESP_OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      read_response_valid_q <= 1'b1;
      read_data_q           <= read_value;
      read_response_q       <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      read_response_valid_q <= 1'b0;
    end
  end

endmodule
