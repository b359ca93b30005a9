// ============================================================================
// kbr_lane.sv
// Pixel lane with k-buffer insertion and blending
// ============================================================================

module kbr_lane #(
  parameter int COLUMN = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               valid,
  input  logic               drain,
  input  logic               first,
  input  logic        [5:0]  address,
  input  logic signed [39:0] exponent_origin,
  input  logic signed [39:0] exponent_step,
  input  logic        [15:0] conic_a,
  input  logic        [7:0]  opacity,
  input  logic        [23:0] color,
  input  logic        [15:0] depth,

  output logic               pixel_valid,
  output logic        [31:0] pixel
);

  // ---------------------------------------------------------------------------
  // Types and constants
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        occupied;
    logic [23:0] color;
    logic [7:0]  alpha;
    logic [15:0] depth;
  } slot_t;

  typedef struct packed {
    logic [23:0] color;
    logic [7:0]  alpha;
  } entry_t;

  typedef struct packed {
    logic [15:0] blue;
    logic [15:0] green;
    logic [15:0] red;
  } color_sum_t;

  typedef struct packed {
    logic [15:0] transmittance;
    color_sum_t  color;
  } accumulator_t;

  localparam slot_t              EMPTY_SLOT         = '0;
  localparam logic [15:0]        FULL_TRANSMITTANCE = 16'd32768;
  localparam logic signed [39:0] STEP_COUNT         = 40'(COLUMN);
  localparam logic signed [39:0] CURVE_COUNT        = 40'(COLUMN * COLUMN);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [8:0] exponent_table(input logic [4:0] fraction);
    logic [8:0] mantissa;
    case (fraction)
      5'd0:    mantissa = 9'd256;
      5'd1:    mantissa = 9'd251;
      5'd2:    mantissa = 9'd245;
      5'd3:    mantissa = 9'd240;
      5'd4:    mantissa = 9'd235;
      5'd5:    mantissa = 9'd230;
      5'd6:    mantissa = 9'd225;
      5'd7:    mantissa = 9'd220;
      5'd8:    mantissa = 9'd215;
      5'd9:    mantissa = 9'd211;
      5'd10:   mantissa = 9'd206;
      5'd11:   mantissa = 9'd202;
      5'd12:   mantissa = 9'd197;
      5'd13:   mantissa = 9'd193;
      5'd14:   mantissa = 9'd189;
      5'd15:   mantissa = 9'd185;
      5'd16:   mantissa = 9'd181;
      5'd17:   mantissa = 9'd177;
      5'd18:   mantissa = 9'd173;
      5'd19:   mantissa = 9'd170;
      5'd20:   mantissa = 9'd166;
      5'd21:   mantissa = 9'd162;
      5'd22:   mantissa = 9'd159;
      5'd23:   mantissa = 9'd156;
      5'd24:   mantissa = 9'd152;
      5'd25:   mantissa = 9'd149;
      5'd26:   mantissa = 9'd146;
      5'd27:   mantissa = 9'd143;
      5'd28:   mantissa = 9'd140;
      5'd29:   mantissa = 9'd137;
      5'd30:   mantissa = 9'd134;
      default: mantissa = 9'd131;
    endcase
    return mantissa;
  endfunction

  function automatic logic [15:0] weight_of(input logic [15:0] transmittance, input logic [7:0] alpha);
    logic [23:0] product;
    product = {8'b0, transmittance} * {16'b0, alpha};
    return product[23:8];
  endfunction

  function automatic color_sum_t add_term(input color_sum_t sum, input logic [15:0] weight, input logic [23:0] entry_color);
    logic [23:0] red_product;
    logic [23:0] green_product;
    logic [23:0] blue_product;
    color_sum_t  result;
    red_product   = {8'b0, weight} * {16'b0, entry_color[7:0]};
    green_product = {8'b0, weight} * {16'b0, entry_color[15:8]};
    blue_product  = {8'b0, weight} * {16'b0, entry_color[23:16]};
    result.red    = sum.red + red_product[22:7];
    result.green  = sum.green + green_product[22:7];
    result.blue   = sum.blue + blue_product[22:7];
    return result;
  endfunction

  // An empty slot is always written as zero, so its alpha blends as nothing.
  function automatic entry_t entry_of(input slot_t slot);
    entry_t entry;
    entry.color = slot.color;
    entry.alpha = slot.alpha;
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Operation pipeline
  // ---------------------------------------------------------------------------
  // A name ending in _N is loaded at the Nth edge after the partition input
  // register. Stage 4 inserts, stage 5 updates the transmittance and stage 6
  // the colour. Drains leave at stage 10.
  logic       update_stage  [1:8];
  logic       drain_stage   [1:9];
  logic       valid_stage   [1:9];
  logic       first_stage   [1:7];
  logic [5:0] address_stage [1:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 8; stage++) begin
        update_stage[stage] <= 1'b0;
      end
      for (int stage = 1; stage <= 9; stage++) begin
        drain_stage[stage] <= 1'b0;
      end
    end else begin
      update_stage[1] <= valid & ~drain;
      drain_stage[1]  <= valid & drain;
      for (int stage = 2; stage <= 8; stage++) begin
        update_stage[stage] <= update_stage[stage-1];
      end
      for (int stage = 2; stage <= 9; stage++) begin
        drain_stage[stage] <= drain_stage[stage-1];
      end
    end
  end

  always_comb begin
    for (int stage = 1; stage <= 8; stage++) begin
      valid_stage[stage] = update_stage[stage] | drain_stage[stage];
    end
    valid_stage[9] = drain_stage[9];
  end

  always_ff @(posedge clk) begin
    first_stage[1]   <= first;
    address_stage[1] <= address;
    for (int stage = 2; stage <= 7; stage++) begin
      first_stage[stage]   <= first_stage[stage-1];
      address_stage[stage] <= address_stage[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic clock_front;
  logic clock_operand;
  logic clock_insert;
  logic clock_blend;
  logic clock_history;
  logic front_enable;
  logic history_enable;

  assign front_enable   = valid | valid_stage[1] | valid_stage[2];
  assign history_enable = valid_stage[6] | valid_stage[7] | valid_stage[8] | valid_stage[9];

  kbr_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (clock_front)
  );

  kbr_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_operand)
  );

  kbr_clock_gate u_gate_insert (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_insert)
  );

  kbr_clock_gate u_gate_blend (
    .clk         (clk),
    .enable      (valid_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (clock_blend)
  );

  kbr_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clock_history)
  );

  // ---------------------------------------------------------------------------
  // Alpha
  // ---------------------------------------------------------------------------
  logic signed [39:0] partial_1;
  logic        [15:0] conic_a_1;
  logic        [7:0]  opacity_1;
  logic        [23:0] color_1;
  logic        [15:0] depth_1;
  logic signed [39:0] curve;
  logic signed [39:0] exponent;
  logic               kill_2;
  logic        [2:0]  shift_2;
  logic        [4:0]  fraction_2;
  logic        [7:0]  opacity_2;
  logic        [23:0] color_2;
  logic        [15:0] depth_2;
  logic        [15:0] scaled;
  logic        [7:0]  coarse_3;
  logic        [2:0]  shift_3;
  logic        [23:0] color_3;
  logic        [15:0] depth_3;

  // The sum is split over two stages, so that the first holds little more
  // than the wires from the partition input registers.
  always_ff @(posedge clock_front) begin
    partial_1 <= exponent_origin + STEP_COUNT * exponent_step;
    conic_a_1 <= conic_a;
    opacity_1 <= opacity;
    color_1   <= color;
    depth_1   <= depth;
  end

  assign curve    = {16'b0, conic_a_1, 8'b0};
  assign exponent = partial_1 + CURVE_COUNT * curve;

  // A negative exponent counts as zero, and one of 2^23 or more gives no alpha.
  always_ff @(posedge clock_front) begin
    kill_2     <= ~exponent[39] & (|exponent[38:23]);
    shift_2    <= exponent[39] ? 3'd0 : exponent[22:20];
    fraction_2 <= exponent[39] ? 5'd0 : exponent[19:15];
    opacity_2  <= opacity_1;
    color_2    <= color_1;
    depth_2    <= depth_1;
  end

  assign scaled = {8'b0, opacity_2} * {7'b0, exponent_table(fraction_2)};

  always_ff @(posedge clock_front) begin
    coarse_3 <= kill_2 ? 8'd0 : scaled[15:8];
    shift_3  <= shift_2;
    color_3  <= color_2;
    depth_3  <= depth_2;
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  logic         slot_read_enable;
  logic         slot_write_enable;
  logic         accumulator_read_enable;
  logic         accumulator_write_enable;
  logic [63:0]  slot_read_data [4];
  logic [63:0]  accumulator_read_data;
  slot_t        slots_5 [4];
  logic         inserted_5;
  logic         evicted_7;
  logic [15:0]  transmittance_7;
  color_sum_t   color_sum_7;

  assign slot_read_enable         = valid_stage[2] & ~first_stage[2];
  assign accumulator_read_enable  = valid_stage[3] & ~first_stage[3];
  assign slot_write_enable        = update_stage[5] & (first_stage[5] | inserted_5);
  assign accumulator_write_enable = update_stage[7] & (first_stage[7] | evicted_7);

  kbr_rf_64x64 u_slot0 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[0]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[0]})
  );

  kbr_rf_64x64 u_slot1 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[1]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[1]})
  );

  kbr_rf_64x64 u_slot2 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[2]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[2]})
  );

  kbr_rf_64x64 u_slot3 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[3]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[3]})
  );

  kbr_rf_64x64 u_accum (
    .clk           (clk),
    .read_enable   (accumulator_read_enable),
    .read_address  (address_stage[3]),
    .read_data     (accumulator_read_data),
    .write_enable  (accumulator_write_enable),
    .write_address (address_stage[7]),
    .write_data    ({transmittance_7, color_sum_7})
  );

  // ---------------------------------------------------------------------------
  // Bypass selection
  // ---------------------------------------------------------------------------
  // The slots are written three edges after their read and the accumulator
  // four, so a match with one of the last three or four operations is served
  // from the pipeline. Only updates are sources, because a drain changes no state.
  logic [4:1] hit;
  logic [4:1] hit_4;
  logic [4:1] hit_5;
  logic       color_loop_6;

  always_comb begin
    for (int distance = 1; distance <= 4; distance++) begin
      hit[distance] = update_stage[3+distance] & (address_stage[3+distance] == address_stage[3]) & ~first_stage[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: operands
  // ---------------------------------------------------------------------------
  slot_t       slots_6 [4];
  slot_t       read_slots_4 [4];
  slot_t       bypass_slots_4 [4];
  logic        slot_bypass_4;
  logic [7:0]  alpha;
  logic [7:0]  alpha_4;
  logic        alpha_nonzero_4;
  logic [23:0] color_4;
  logic [15:0] depth_4;

  assign alpha = coarse_3 >> shift_3;

  always_ff @(posedge clock_operand) begin
    for (int slot = 0; slot < 4; slot++) begin
      read_slots_4[slot]   <= slot_read_data[slot][48:0];
      bypass_slots_4[slot] <= first_stage[3] ? EMPTY_SLOT : hit[2] ? slots_5[slot] : slots_6[slot];
    end
    slot_bypass_4   <= first_stage[3] | hit[2] | hit[3];
    hit_4           <= hit;
    alpha_4         <= alpha;
    alpha_nonzero_4 <= |alpha;
    color_4         <= color_3;
    depth_4         <= depth_3;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: insertion loop
  // ---------------------------------------------------------------------------
  // The previous operation's result enters the compare straight from its
  // register, and the selects come from registers, so that the loop holds
  // one 2:1 multiplexer, the depth compares and the shift.
  slot_t      current [4];
  slot_t      current_below [4];
  slot_t      current_above [4];
  slot_t      shifted_down [4];
  slot_t      shifted_up [4];
  slot_t      next_slots [4];
  slot_t      incoming;
  logic [3:0] ahead;
  logic [3:0] ahead_below;
  logic [3:0] ahead_above;
  logic       full;
  logic       insert;
  logic       evict;
  entry_t     blend_entry;

  assign incoming = '{occupied: 1'b1, color: color_4, alpha: alpha_4, depth: depth_4};
  assign full     = current[3].occupied;
  assign insert   = update_stage[4] & alpha_nonzero_4;
  assign evict    = insert & full;

  for (genvar slot = 0; slot < 4; slot++) begin : g_insert
    assign current[slot]       = hit_4[1] ? slots_5[slot] : slot_bypass_4 ? bypass_slots_4[slot] : read_slots_4[slot];
    assign ahead[slot]         = current[slot].occupied & (current[slot].depth <= depth_4);
    assign current_below[slot] = current[(slot == 0) ? 0 : slot - 1];
    assign current_above[slot] = current[(slot == 3) ? 3 : slot + 1];
    assign shifted_down[slot]  = ahead_above[slot] ? current_above[slot] : ahead[slot] ? incoming : current[slot];
    assign shifted_up[slot]    = ahead[slot] ? current[slot] : ahead_below[slot] ? incoming : current_below[slot];
    assign next_slots[slot]    = !insert ? current[slot] : full ? shifted_down[slot] : shifted_up[slot];
  end

  assign ahead_below = {ahead[2:0], 1'b1};
  assign ahead_above = {1'b0, ahead[3:1]};

  // A full k-buffer gives up its nearest entry, or the new splat if that is nearer still.
  always_comb begin
    blend_entry = entry_of(current[0]);
    if (!drain_stage[4] && !(evict && ahead[0])) begin
      blend_entry.color = color_4;
      blend_entry.alpha = evict ? alpha_4 : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: transmittance loop
  // ---------------------------------------------------------------------------
  entry_t       blend_5;
  logic         evicted_5;
  accumulator_t read_accumulator_5;
  logic [15:0]  transmittance_bypass_5;
  logic [15:0]  transmittance_6;
  logic [15:0]  transmittance_8;
  logic [15:0]  transmittance_now;
  logic [15:0]  weight_now;

  always_ff @(posedge clock_insert) begin
    for (int slot = 0; slot < 4; slot++) begin
      slots_5[slot] <= next_slots[slot];
    end
    blend_5                <= blend_entry;
    inserted_5             <= insert;
    evicted_5              <= evict;
    hit_5                  <= hit_4;
    read_accumulator_5     <= accumulator_read_data;
    transmittance_bypass_5 <= first_stage[4] ? FULL_TRANSMITTANCE : hit_4[2] ? transmittance_6 : hit_4[3] ? transmittance_7 : transmittance_8;
  end

  assign transmittance_now = hit_5[1] ? transmittance_6 : (first_stage[5] | (|hit_5[4:2])) ? transmittance_bypass_5 : read_accumulator_5.transmittance;
  assign weight_now        = weight_of(transmittance_now, blend_5.alpha);

  // ---------------------------------------------------------------------------
  // Stage 6: colour loop
  // ---------------------------------------------------------------------------
  logic [15:0] weight_6;
  logic [23:0] blend_color_6;
  logic        evicted_6;
  color_sum_t  color_bypass_6;
  color_sum_t  color_sum_8;
  color_sum_t  color_sum_9;
  color_sum_t  color_now;

  always_ff @(posedge clock_blend) begin
    for (int slot = 0; slot < 4; slot++) begin
      slots_6[slot] <= slots_5[slot];
    end
    transmittance_6 <= transmittance_now - weight_now;
    weight_6        <= weight_now;
    blend_color_6   <= blend_5.color;
    evicted_6       <= evicted_5;
    color_loop_6    <= hit_5[1];
    color_bypass_6  <= first_stage[5] ? '0 : hit_5[2] ? color_sum_7 : hit_5[3] ? color_sum_8 : hit_5[4] ? color_sum_9 : read_accumulator_5.color;
  end

  assign color_now = color_loop_6 ? color_sum_7 : color_bypass_6;

  // ---------------------------------------------------------------------------
  // Drain blends of slots 1 to 3
  // ---------------------------------------------------------------------------
  // Slot 0 of a drain is blended by the two loops above, and each later slot
  // takes one more transmittance step and one more colour step.
  logic [15:0] slot1_weight;
  logic [15:0] slot2_weight;
  logic [15:0] slot3_weight;
  entry_t      drain_entry_7;
  entry_t      drain_later_7;
  logic [15:0] drain_transmittance_7;
  logic [15:0] drain_weight_7;
  logic [23:0] drain_color_7;
  entry_t      drain_entry_8;
  color_sum_t  drain_sum_8;
  logic [15:0] drain_transmittance_8;
  logic [15:0] drain_weight_8;
  logic [23:0] drain_color_8;
  color_sum_t  drain_sum_9;
  logic [15:0] drain_transmittance_9;
  logic [15:0] drain_weight_9;
  logic [23:0] drain_color_9;
  color_sum_t  drain_total;
  logic [15:0] coverage;

  assign slot1_weight = weight_of(transmittance_6, slots_6[1].alpha);
  assign slot2_weight = weight_of(drain_transmittance_7, drain_entry_7.alpha);
  assign slot3_weight = weight_of(drain_transmittance_8, drain_entry_8.alpha);

  always_ff @(posedge clock_history) begin
    color_sum_7           <= add_term(color_now, weight_6, blend_color_6);
    transmittance_7       <= transmittance_6;
    evicted_7             <= evicted_6;
    drain_transmittance_7 <= transmittance_6 - slot1_weight;
    drain_weight_7        <= slot1_weight;
    drain_color_7         <= slots_6[1].color;
    drain_entry_7         <= entry_of(slots_6[2]);
    drain_later_7         <= entry_of(slots_6[3]);

    color_sum_8           <= color_sum_7;
    transmittance_8       <= transmittance_7;
    drain_sum_8           <= add_term(color_sum_7, drain_weight_7, drain_color_7);
    drain_transmittance_8 <= drain_transmittance_7 - slot2_weight;
    drain_weight_8        <= slot2_weight;
    drain_color_8         <= drain_entry_7.color;
    drain_entry_8         <= drain_later_7;

    color_sum_9           <= color_sum_8;
    drain_sum_9           <= add_term(drain_sum_8, drain_weight_8, drain_color_8);
    drain_transmittance_9 <= drain_transmittance_8 - slot3_weight;
    drain_weight_9        <= slot3_weight;
    drain_color_9         <= drain_entry_8.color;

    pixel                 <= {(coverage[15] ? 8'd255 : coverage[14:7]), drain_total.blue[15:8], drain_total.green[15:8], drain_total.red[15:8]};
  end

  assign drain_total = add_term(drain_sum_9, drain_weight_9, drain_color_9);
  assign coverage    = FULL_TRANSMITTANCE - drain_transmittance_9;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= drain_stage[9];
    end
  end

endmodule
