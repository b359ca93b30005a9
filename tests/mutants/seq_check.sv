// ==============================================================================
// seq_check.sv: after a core reset, only first touches precede an update
// ==============================================================================
//
// Lemma of the proof of top mutant 8. On the sequencer alone, with its inputs
// free, an operation that is not a first touch must follow an update at its
// address since the last reset. The only rule on the inputs is that the
// stream has no orphan: a splat that is not a header comes only while the
// sequencer's tile is open, which orphan_check.sv proves on the spine. The
// lemma lets the lane case of mutant 8 take a stale word as read only while
// the first update since the reset at its address is on its way to the
// write. The helper assertions state the tile-slot ring and the first-touch
// bits, and k-induction proves all of them together. With ORPHANS set, the
// rule is dropped, which serves as the control.

module seq_check #(
  parameter bit ORPHANS = 1'b0
) (
  input logic clk, rst, splat_valid, splat_header, splat_last, splat_none, drain_room,
  input logic [1:0] splat_gx_lo, splat_gx_hi, splat_gy_lo, splat_gy_hi
);
  logic op_valid, op_drain, op_first, header_take, tile_open;
  logic [5:0] op_addr;
  logic [1:0] drain_slot, open_slot, alloc_slot;
  logic [63:0] touched;
  logic [2:0] closed_count, busy_count;
  sequencer u_sequencer (
    .clk(clk), .rst(rst), .scan_en(1'b0), .splat_valid(splat_valid), .splat_header(splat_header),
    .splat_last(splat_last), .splat_none(splat_none), .splat_gx_lo(splat_gx_lo), .splat_gx_hi(splat_gx_hi),
    .splat_gy_lo(splat_gy_lo), .splat_gy_hi(splat_gy_hi), .drain_room(drain_room),
    .op_valid(op_valid), .op_drain(op_drain), .op_first(op_first), .op_addr(op_addr),
    .probe_header_take(header_take), .probe_tile_open_q(tile_open), .probe_drain_slot_q(drain_slot),
    .probe_open_slot_q(open_slot), .probe_alloc_slot_q(alloc_slot), .probe_touched_q(touched),
    .probe_closed_count_q(closed_count), .probe_busy_count_q(busy_count));

  // Ghost state since the last reset: slots allocated, addresses updated.
  logic [3:0]  allocated;
  logic [63:0] updated;
  logic        reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated  <= '0;
      updated    <= '0;
      reset_seen <= 1'b1;
    end else begin
      if (header_take) allocated[alloc_slot] <= 1'b1;
      if (op_valid && !op_drain) updated[op_addr] <= 1'b1;
    end
  end

  always_comb begin
    // The setup delivers no orphan: a splat that is not a header comes only
    // while the sequencer's tile is open.
    if (!rst && !ORPHANS) assume (!(splat_valid && !splat_header) || tile_open);
    if (reset_seen && !rst) begin
      // Target: an operation that is not a first touch follows an update at
      // its address since the reset.
      assert (!(op_valid && !op_first) || updated[op_addr]);
      // Helpers
      assert (!tile_open || allocated[open_slot]);
      assert (alloc_slot == drain_slot + busy_count[1:0]);
      assert (busy_count <= 3'd4);
      assert (32'(closed_count) + 32'(tile_open) <= 32'(busy_count));
      for (int i = 0; i < 4; i++) assert (!(i < busy_count) || allocated[2'(drain_slot + 2'(i))]);
      for (int a = 0; a < 64; a++) assert (!(touched[a] && allocated[a / 16]) || updated[a]);
    end
  end
endmodule
