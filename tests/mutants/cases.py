# ==============================================================================
# cases.py: surviving mutants and their proofs
# ==============================================================================

# Each case applies one change to a copy of the RTL and proves the copy equal
# to the original at the block's outputs and memory pins. The change is the
# source form of the mutant that sign-off drew: the same operand, stuck or
# inverted, in the instance named. "differ" marks the control case, whose
# proof must fail.

# The miters shape their inputs by these rules of the ports and no others:
#   a reset lasts at least four cycles (interface specification, section Resets)
#   a drain is followed by a cycle without one (specification, section Tile slots and drains)
#   scan_en is low in mode func (specification, section Clocks, resets and modes)

LANE = {
    "sources": ["rtl/kbr_lane.sv"],
    "top": "kbr_lane",
    "miter": "lane_miter.sv",
    "memories": ["kbr_rf_64x64"],
    "probes": ["update_stage[0]", "slots_5[0]", "loop_ahead_5", "transmittance_6",
               "transmittance_8", "color_sum_8"]
              + [f"drain_stage[{stage}]" for stage in range(1, 11)],
}

FLUSH = {
    "sources": ["rtl/kbr_pkg.sv", "rtl/kbr_flush.sv"],
    "top": "kbr_flush",
    "miter": "flush_miter.sv",
    "memories": ["kbr_sram_64x256"],
}

CASES = [
    {
        "name": "part-93",
        "level": "kbr_part",
        "mutant": "93 (g_lane2)",
        "block": LANE,
        "parameters": ["COLUMN=2"],
        "file": "rtl/kbr_lane.sv",
        "old": "assign slot_read_enable         = valid_stage[2] & ~first_stage[2];",
        "new": "assign slot_read_enable         = valid_stage[2] & 1'b1;",
        "expect": "equal",
    },
    {
        "name": "top-90",
        "level": "kbr_top",
        "mutant": "90 (u_part3.g_lane2)",
        "block": LANE,
        "parameters": ["COLUMN=2"],
        "file": "rtl/kbr_lane.sv",
        "old": "assign slot_read_enable         = valid_stage[2] & ~first_stage[2];",
        "new": "assign slot_read_enable         = valid_stage[2] & ~1'b0;",
        "expect": "equal",
    },
    {
        "name": "top-95",
        "level": "kbr_top",
        "mutant": "95 (u_part1.g_lane0)",
        "block": LANE,
        "parameters": ["COLUMN=0"],
        "file": "rtl/kbr_lane.sv",
        "old": "assign slot_read_enable         = valid_stage[2] & ~first_stage[2];",
        "new": "assign slot_read_enable         = valid_stage[2] & ~1'b0;",
        "expect": "equal",
    },
    {
        "name": "part-101",
        "level": "kbr_part",
        "mutant": "101 (g_lane1)",
        "block": LANE,
        "parameters": ["COLUMN=1"],
        "miter_parameters": {"INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "valid_stage[stage] = update_stage[stage] | drain_stage[stage];",
        "new": "valid_stage[stage] = 1'b1 | drain_stage[stage];",
        "expect": "equal",
    },
    {
        "name": "top-108",
        "level": "kbr_top",
        "mutant": "108 (u_part3.g_lane0)",
        "block": LANE,
        "parameters": ["COLUMN=0"],
        "miter_parameters": {"INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "assign history_enable = valid_stage[6] | valid_stage[7] | valid_stage[8] | valid_stage[9];",
        "new": "assign history_enable = 1'b1 | valid_stage[8] | valid_stage[9];",
        "expect": "equal",
    },
    {
        "name": "part-109",
        "level": "kbr_part",
        "mutant": "109 (g_lane0)",
        "block": LANE,
        "parameters": ["COLUMN=0"],
        "miter_parameters": {"INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "        drain_stage[stage] <= drain_stage[stage-1];\n      end\n    end\n  end\n",
        "new": "        drain_stage[stage] <= drain_stage[stage-1];\n      end\n    end\n    drain_stage[4] <= drain_stage[3];\n  end\n",
        "expect": "equal",
    },
    {
        "name": "part-19",
        "level": "kbr_part",
        "mutant": "19 (g_lane2)",
        "block": LANE,
        "parameters": ["COLUMN=2"],
        "miter_parameters": {"TRACK_WORD": 1, "INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "assign slot_write_enable        = update_stage[5] & (first_stage[5] | inserted_5);",
        "new": "assign slot_write_enable        = update_stage[5] & 1'b1;",
        "expect": "equal",
    },
    {
        "name": "part-99",
        "level": "kbr_part",
        "mutant": "99 (g_lane0)",
        "block": LANE,
        "parameters": ["COLUMN=0"],
        "miter_parameters": {"TRACK_WORD": 1, "INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "inserted_5             <= insert_4;",
        "new": "inserted_5             <= 1'b1;",
        "expect": "equal",
    },
    {
        "name": "part-90",
        "level": "kbr_part",
        "mutant": "90 (g_lane2)",
        "block": LANE,
        "parameters": ["COLUMN=2"],
        "miter_parameters": {"TRACK_WORD": 1, "INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "evicted_5              <= evict;",
        "new": "evicted_5              <= 1'b1;",
        "expect": "equal",
    },
    {
        "name": "part-6",
        "level": "kbr_part",
        "mutant": "6 (g_lane2)",
        "block": LANE,
        "parameters": ["COLUMN=2"],
        "miter_parameters": {"MARKS_DRAIN": 0, "INVARIANTS": 1, "STAGES_AGREE": 0},
        "file": "rtl/kbr_lane.sv",
        "old": "      for (int stage = 1; stage <= 10; stage++) begin\n        drain_stage[stage] <= 1'b0;",
        "new": "      for (int stage = 1; stage <= 10; stage++) begin\n        if (stage != 2) drain_stage[stage] <= 1'b0;",
        "expect": "equal",
    },
    {
        "name": "top-96",
        "level": "kbr_top",
        "mutant": "96 (u_flush)",
        "block": FLUSH,
        "parameters": [],
        "file": "rtl/kbr_flush.sv",
        "old": "assign head_load        = head_open && (push || head_from_buffer);",
        "new": "assign head_load        = head_open && (1'b1 || head_from_buffer);",
        "expect": "equal",
    },
    {
        "name": "control-97",
        "level": "kbr_part",
        "mutant": "97 (g_lane0), caught by the testbench",
        "block": LANE,
        "parameters": ["COLUMN=0"],
        "miter_parameters": {"INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "    if (drain_stage[8]) begin\n      third_transmittance",
        "new": "    if (1'b0) begin\n      third_transmittance",
        "expect": "differ",
    },
    {
        "name": "control-92",
        "level": "kbr_top",
        "mutant": "92 (u_flush), caught by the testbench",
        "block": FLUSH,
        "parameters": [],
        "file": "rtl/kbr_flush.sv",
        "old": "head_last_q  <= buffer_last[buffer_read_q];",
        "new": "head_last_q  <= ~buffer_last[buffer_read_q];",
        "expect": "differ",
    },
    {
        "name": "control-9",
        "level": "kbr_part",
        "mutant": "9 (g_lane1), caught by the testbench",
        "block": LANE,
        "parameters": ["COLUMN=1"],
        "miter_parameters": {"TRACK_WORD": 1, "INVARIANTS": 1},
        "file": "rtl/kbr_lane.sv",
        "old": "inserted_5             <= insert_4;",
        "new": "inserted_5             <= ~insert_4;",
        "expect": "differ",
    },
]

# ------------------------------------------------------------------------------
# Difference-tracking cases
# ------------------------------------------------------------------------------
# The miter cases above leave seven survivors undecided. The cases below
# prove the same mutants on one copy of the lane (taint.py, lane_taint.sv):
# the changed signal becomes a taint point, and the proof is that no taint
# reaches the pixel while it is valid, or any write of a register file
# (under TRACK_WORD, an extra write must store the word already held). Each
# change is the drawn mutant at the cell that sign-off changed, written as
# the original and the mutant value of that signal. With "datapath", the
# data of the operations and of the register files, and every register that
# depends on them, are free in every cycle, so the proof holds for any data.

LANE_TAINT = {
    "sources": ["rtl/kbr_lane.sv"],
    "top": "kbr_lane",
    "wrapper": "lane_taint.sv",
    "memories": ["kbr_rf_64x64", "kbr_taint_point"],
    "probes": ["update_stage[0]", "first_stage[0]", "address_stage[0]"],
    "datapath": "(origin|step|conic_a|opacity|color|depth)_in|shared_data|free_data|tracked_word_in",
}

# The taint point's output is declared ahead of the stage flags' registers,
# and the point itself stands at the end of the module, after every signal
# that it reads.
DECLARATION = "  logic       valid_stage   [1:9];\n"
END = "\nendmodule"


def point(orig, mutant, out="taint_value"):
    return [(DECLARATION, DECLARATION + f"  logic {out};\n"),
            (END, f"\n  kbr_taint_point u_taint (.orig({orig}), .mutant({mutant}), .out({out}));\n" + END)]


RESET_CLEAR = "      for (int stage = 1; stage <= 10; stage++) begin\n        drain_stage[stage] <= 1'b0;\n"
HISTORY = "assign history_enable = valid_stage[6] | valid_stage[7] | valid_stage[8] | valid_stage[9];"
HISTORY_ORIG = "valid_stage[6] | valid_stage[7] | valid_stage[8] | valid_stage[9]"
SLOT_WRITE = "assign slot_write_enable        = update_stage[5] & (first_stage[5] | inserted_5);"
SLOT_READ = "assign slot_read_enable         = valid_stage[2] & ~first_stage[2];"


def taint_case(name, level, mutant, column, changes, expect="equal", parameters=None,
               abstraction="datapath", proof=None):
    case = {"name": name, "level": level, "mutant": mutant, "block": LANE_TAINT,
            "parameters": [f"COLUMN={column}"], "file": "rtl/kbr_lane.sv", "taint": changes,
            "wrapper_parameters": parameters or {}, "abstraction": abstraction, "expect": expect}
    if proof:
        case["proof"] = proof
    return case


LANE_WORDS = {
    "sources": ["rtl/kbr_lane.sv"],
    "top": "kbr_lane",
    "wrapper": "lane_words.sv",
    "memories": ["kbr_rf_64x64"],
    "probes": ["update_stage[0]", "first_stage[0]", "inserted_5", "evicted_8"],
}


# A mutant that changes only a write enable takes two cases: "-t" shows that
# no other signal differs while the register files hold the same words, with
# all data free; "-w" shows on the original lane, with all data kept, that
# every write that the mutant adds stores the word already held
# (lane_words.sv, k-induction in SymbiYosys).
def write_cases(name, level, mutant, column, changes, group, control=False):
    expect = "differ" if control else "equal"
    words = taint_case(name + "-w", level, mutant, column, [], expect=expect,
                       parameters={"WRITE_GROUP": group}, abstraction=None, proof=name + "-tw")
    words["block"] = LANE_WORDS
    return [taint_case(name + "-t", level, mutant, column, changes, expect=expect,
                       parameters={"EXTRA_WRITES_OK": 1}, proof=name + "-tw"), words]


# The spine and the partitions' input registers, with the lanes, the control
# unit and the flush cut out, as are the kit cells of the clock path; the
# memories' outputs become free inputs too.
SPINE_SOURCES = ["rtl/kbr_pkg.sv", "rtl/kbr_sync.sv", "rtl/kbr_clock_reset.sv", "rtl/kbr_ingest.sv",
                 "rtl/kbr_setup.sv", "rtl/kbr_sequencer.sv", "rtl/kbr_broadcast_edge.sv", "rtl/kbr_broadcast.sv",
                 "rtl/kbr_part.sv", "rtl/kbr_top.sv"]
SPINE = {
    "sources": SPINE_SOURCES,
    "top": "kbr_top",
    "module": "spine",
    "cut": [("kbr_lane", "rtl/kbr_lane.sv"), ("kbr_csr", "rtl/kbr_csr.sv"), ("kbr_flush", "rtl/kbr_flush.sv"),
            ("kbr_clock_buffer", "rtl/kbr_clock_buffer.sv"), ("kbr_clock_mux", "rtl/kbr_clock_mux.sv")],
    "memories": ["kbr_lane", "kbr_csr", "kbr_flush", "kbr_clock_buffer", "kbr_clock_mux",
                 "kbr_sram_256x128", "kbr_sram_64x256"],
    "check": "spine_check.sv",
    "mode": "bmc",
    "depth": 24,
}
SEQUENCER = {
    "sources": ["rtl/kbr_pkg.sv", "rtl/kbr_sequencer.sv"],
    "top": "kbr_sequencer",
    "module": "sequencer",
    "memories": [],
    "probes": ["header_take", "alloc_slot_q", "open_slot_q", "drain_slot_q", "busy_count_q",
               "closed_count_q", "tile_open_q", "touched_q"],
    "check": "seq_check.sv",
    "mode": "prove",
    "depth": 4,
}


# The drain path of the top: the broadcast and the flush, with the partitions,
# the control unit, the ingest, the setup and the sequencer cut out.
DRAIN = {
    "sources": ["rtl/kbr_pkg.sv", "rtl/kbr_sync.sv", "rtl/kbr_broadcast_edge.sv", "rtl/kbr_broadcast.sv",
                "rtl/kbr_flush.sv", "rtl/kbr_top.sv"],
    "top": "kbr_top",
    "module": "drain_path",
    "cut": [("kbr_part", "rtl/kbr_part.sv"), ("kbr_csr", "rtl/kbr_csr.sv"), ("kbr_ingest", "rtl/kbr_ingest.sv"),
            ("kbr_setup", "rtl/kbr_setup.sv"), ("kbr_sequencer", "rtl/kbr_sequencer.sv")],
    "memories": ["kbr_part", "kbr_csr", "kbr_ingest", "kbr_setup", "kbr_sequencer", "kbr_clock_reset",
                 "kbr_sram_64x256"],
    "wrapper": "drain_taint.sv",
    # every output but the flush memories' pins, which drain_taint.sv judges
    "observe": r"out_(?!u_flush_u_bank).*",
}
# The broadcast and the four partitions, with the rest cut out.
SYNC = {
    "sources": ["rtl/kbr_pkg.sv", "rtl/kbr_sync.sv", "rtl/kbr_broadcast_edge.sv", "rtl/kbr_broadcast.sv",
                "rtl/kbr_lane.sv", "rtl/kbr_part.sv", "rtl/kbr_top.sv"],
    "top": "kbr_top",
    "module": "part_sync",
    "cut": [("kbr_csr", "rtl/kbr_csr.sv"), ("kbr_ingest", "rtl/kbr_ingest.sv"), ("kbr_setup", "rtl/kbr_setup.sv"),
            ("kbr_sequencer", "rtl/kbr_sequencer.sv"), ("kbr_flush", "rtl/kbr_flush.sv")],
    "memories": ["kbr_csr", "kbr_ingest", "kbr_setup", "kbr_sequencer", "kbr_flush", "kbr_clock_reset",
                 "kbr_rf_64x64"],
    "probes": [f"u_part{index}.dr_valid" for index in range(4)]
              + [f"u_part1.g_lane{lane}.u_lane{lane}.pixel_valid" for lane in range(4)],
    "wrapper": "sync_check.sv",
}
# A partition with its lanes cut out.
PART_OUTPUTS = {
    "sources": ["rtl/kbr_pkg.sv", "rtl/kbr_part.sv"],
    "top": "kbr_part",
    "module": "part_outputs",
    "cut": [("kbr_lane", "rtl/kbr_lane.sv")],
    "memories": ["kbr_lane"],
    "wrapper": "part_check.sv",
}


def path_case(name, mutant, block, proof=None, expect="equal", file=None, changes=()):
    case = {"name": name, "level": "kbr_top", "mutant": mutant, "block": block, "parameters": [],
            "file": file or block["sources"][-1], "taint": list(changes), "abstraction": None,
            "expect": expect}
    if proof:
        case["proof"] = proof
    return case


# The spine with the ingest's staging memories left to orphan_check.sv, which
# models them in the bits that it reads; the sequencer's data inputs, which
# only time the walk over groups, are cut.
ORPHAN = dict(SPINE,
              sources=["rtl/kbr_pkg.sv", "rtl/kbr_sync.sv", "rtl/kbr_ingest.sv", "rtl/kbr_setup.sv",
                       "rtl/kbr_sequencer.sv", "rtl/kbr_top.sv"],
              cut=[("kbr_part", "rtl/kbr_part.sv"), ("kbr_csr", "rtl/kbr_csr.sv"), ("kbr_flush", "rtl/kbr_flush.sv"),
                   ("kbr_broadcast", "rtl/kbr_broadcast.sv")],
              memories=["kbr_part", "kbr_csr", "kbr_flush", "kbr_broadcast", "kbr_clock_reset",
                        "kbr_sram_256x128", "kbr_sram_64x256"],
              probes=["u_ingest.tile_open_q", "u_ingest.beat_valid_q", "u_ingest.ready_q",
                      "u_sequencer.tile_open_q", "u_ingest.write_pointer_q", "u_ingest.read_pointer_q",
                      "u_ingest.stored_q", "u_ingest.landing_q", "u_ingest.landing_bank_q",
                      "u_ingest.prefetch_count_q", "u_ingest.prefetch_write_q", "u_ingest.prefetch_read_q[0]"]
                     + [f"u_ingest.g_entry[{entry}].entry_q" for entry in range(4)]
                     + ["u_setup.valid_q"] + [f"u_setup.fields{stage}_q" for stage in range(1, 7)],
              check="orphan_check.sv", mode="prove", depth=6,
              cutpoints=[f"u_sequencer.{wire}" for wire in
                         ["splat_none", "splat_gx_lo", "splat_gx_hi", "splat_gy_lo", "splat_gy_hi", "splat_q",
                          "next_load", "next_gx", "next_sx", "next_sy", "next_y1", "next_y2", "next_y3",
                          "splat_conic_a", "splat_conic_b", "splat_conic_c", "splat_conic_b3",
                          "splat_conic_c3", "splat_opacity", "splat_color", "splat_depth"]])


def spine_case(name, mutant, block, parameters, expect="equal", proof=None, file=None, changes=()):
    case = {"name": name, "level": "kbr_top", "mutant": mutant, "block": block, "parameters": [],
            "file": file or block["sources"][-1], "taint": list(changes), "check_parameters": parameters,
            "expect": expect}
    if proof:
        case["proof"] = proof
    return case


# The lane's valid input, as the partition's operation register of mutant 8
# gives it: also set in the cycle after each reset cycle.
STALE_CHANGES = [
    (DECLARATION, DECLARATION + "  logic taint_value;\n  logic taint_reset;\n"),
    (END, "\n  always_ff @(posedge clk) taint_reset <= rst;\n"
          "  kbr_taint_point u_taint (.orig(valid), .mutant(valid | taint_reset), .out(taint_value));\n" + END),
    ("      update_stage[1] <= valid & ~drain;", "      update_stage[1] <= taint_value & ~drain;"),
    ("      drain_stage[1]  <= valid & drain;", "      drain_stage[1]  <= taint_value & drain;"),
    ("  assign front_enable   = valid | valid_stage[1]", "  assign front_enable   = taint_value | valid_stage[1]"),
]
STALE_QUIET = 10
STALE_KEEP = r"quiet_count"

TAINT_CASES = [
    # valid_stage[6] of lane 1 set: its one reader, the history clock gate,
    # stays open.
    taint_case("part-101-t", "kbr_part", "101 (g_lane1)", 1,
               [*point(HISTORY_ORIG, "1'b1"), (HISTORY, "assign history_enable = taint_value;")]),
    # valid_stage[6] | valid_stage[7] set: the history clock gate stays open.
    taint_case("top-108-t", "kbr_top", "108 (u_part3.g_lane0)", 0,
               [*point(HISTORY_ORIG, "1'b1"), (HISTORY, "assign history_enable = taint_value;")]),
    # drain_stage[4] of lane 0 loads drain_stage[3] in reset too.
    taint_case("part-109-t", "kbr_part", "109 (g_lane0)", 0,
               [*point("1'b0", "drain_stage[3]"),
                (RESET_CLEAR, RESET_CLEAR.replace("<= 1'b0;", "<= stage == 4 ? taint_value : 1'b0;"))]),
    # The reset clear of drain_stage[2] in lane 2 writes address 0, outside
    # the array, so drain_stage[2] holds through reset. The partition does
    # not use the pixel_valid of lane 2.
    taint_case("part-6-t", "kbr_part", "6 (g_lane2)", 2,
               [*point("1'b0", "drain_stage[2]"),
                (RESET_CLEAR, RESET_CLEAR.replace("<= 1'b0;", "<= stage == 2 ? taint_value : 1'b0;"))],
               parameters={"MARKS_DRAIN": 0}),
    # The slot write enable of lane 2 no longer needs a first touch or an
    # insert: every update writes the slot words back.
    *write_cases("part-19", "kbr_part", "19 (g_lane2)", 2,
                 [*point("update_stage[5] & (first_stage[5] | inserted_5)", "update_stage[5]"),
                  (SLOT_WRITE, "assign slot_write_enable        = taint_value;")], 0),
    # inserted_5 of lane 0 read as 1 by its one reader, the slot write enable.
    *write_cases("part-99", "kbr_part", "99 (g_lane0)", 0,
                 [*point("update_stage[5] & (first_stage[5] | inserted_5)",
                         "update_stage[5] & (first_stage[5] | 1'b1)"),
                  (SLOT_WRITE, "assign slot_write_enable        = taint_value;")], 0),
    # evicted_5 of lane 2 read as 1 by its one reader, evicted_6, so that the
    # accumulator is written back on every update.
    *write_cases("part-90", "kbr_part", "90 (g_lane2)", 2,
                 [*point("evicted_5", "1'b1"),
                  ("    evicted_6              <= evicted_5;", "    evicted_6              <= taint_value;")], 1),
    # The enable of mutant 90 that part-90-w takes, shown on the mutated lane.
    dict(taint_case("part-90-e", "kbr_part", "90 (g_lane2)", 2,
                    [("    evicted_6              <= evicted_5;", "    evicted_6              <= 1'b1;")],
                    parameters={"EVICTED_SET": 1}, abstraction=None, proof="part-90-tw"),
         block=LANE_WORDS),
    # Top mutant 8: the operation register of u_part1 set in reset, so that
    # every lane of the partition takes the last operation again in the first
    # cycle after reset. One case for each lane's column; the rules that the
    # spine keeps around a reset are proved by the "spine" cases.
    *[dict(taint_case(f"top-8-lane{column}-t", "kbr_top", "8 (u_part1)", column, STALE_CHANGES,
                      parameters={"STALE_OP": 1, "QUIET": STALE_QUIET}, proof="top-8"),
           keep=STALE_KEEP)
      for column in range(4)],
    dict(spine_case("top-8-quiet", "8 (u_part1)", SPINE, {"QUIET_CYCLES": STALE_QUIET}, proof="top-8")),
    dict(spine_case("top-8-first", "8 (u_part1)", SEQUENCER, {}, proof="top-8")),
    dict(spine_case("top-8-orphan", "8 (u_part1)", ORPHAN, {}, proof="top-8")),
    dict(path_case("top-8-drain", "8 (u_part1)", DRAIN, proof="top-8")),
    dict(path_case("top-8-sync", "8 (u_part1)", SYNC, proof="top-8")),
    dict(path_case("top-8-part", "8 (u_part1)", PART_OUTPUTS, proof="top-8")),
    # The read-enable mutants, proved by the miter above, once more here.
    taint_case("part-93-t", "kbr_part", "93 (g_lane2)", 2,
               [*point("valid_stage[2] & ~first_stage[2]", "valid_stage[2]"),
                (SLOT_READ, "assign slot_read_enable         = taint_value;")]),
    # Controls: mutants that the testbench catches, and a history clock gate
    # that never opens. Each proof must fail.
    taint_case("control-97-t", "kbr_part", "97 (g_lane0), caught by the testbench", 0,
               [*point("drain_stage[8]", "1'b0", "taint_drain"),
                ("    if (drain_stage[8]) begin\n      third_transmittance",
                 "    if (taint_drain) begin\n      third_transmittance")], expect="differ"),
    *write_cases("control-9", "kbr_part", "9 (g_lane1), caught by the testbench", 1,
                 [*point("insert_4", "~insert_4"),
                  ("    inserted_5             <= insert_4;", "    inserted_5             <= taint_value;")],
                 2, control=True),
    # Mutant 6 shows on the pixel_valid of lane 2, which the partition does
    # not read; and mutant 109 needs a reset of two cycles to clear the flag.
    taint_case("control-6-t", "kbr_part", "6 (g_lane2), its pixel_valid compared", 2,
               [*point("1'b0", "drain_stage[2]"),
                (RESET_CLEAR, RESET_CLEAR.replace("<= 1'b0;", "<= stage == 2 ? taint_value : 1'b0;"))],
               expect="differ"),
    taint_case("control-109-t", "kbr_part", "109 (g_lane0), one-cycle resets", 0,
               [*point("1'b0", "drain_stage[3]"),
                (RESET_CLEAR, RESET_CLEAR.replace("<= 1'b0;", "<= stage == 4 ? taint_value : 1'b0;"))],
               parameters={"MIN_RESET": 1}, expect="differ"),
    taint_case("control-write-t", "kbr_part", "slot writes of lane 3 never enabled", 3,
               [*point("update_stage[5] & (first_stage[5] | inserted_5)", "1'b0"),
                (SLOT_WRITE, "assign slot_write_enable        = taint_value;")], expect="differ"),
    dict(taint_case("control-90-e", "kbr_part", "evicted_8 set under every update, original lane 2", 2, [],
                    parameters={"EVICTED_SET": 1}, abstraction=None, expect="differ"),
         block=LANE_WORDS),
    spine_case("control-quiet", "quiet window of 14 cycles after reset", SPINE, {"QUIET_CYCLES": 14},
               expect="differ"),
    spine_case("control-first", "sequencer with orphans", SEQUENCER, {"ORPHANS": 1}, expect="differ"),
    spine_case("control-orphan", "ingest writing orphans", ORPHAN, {}, expect="differ", file="rtl/kbr_ingest.sv",
               changes=[("  assign write     = beat_valid_q & ~orphan;", "  assign write     = beat_valid_q;")]),
    path_case("control-drain", "flush taking partition 1's drain", DRAIN, expect="differ",
              file="rtl/kbr_broadcast.sv",
              changes=[("  assign dr_valid = dr_valid_row[0];", "  assign dr_valid = dr_valid_row[1];")]),
    path_case("control-part", "dr_pixels loaded a cycle late", PART_OUTPUTS, expect="differ",
              changes=[("    .enable      (pixel_valid[0]),\n    .test_enable (scan_en),\n    .gated_clk   (clock_output)",
                        "    .enable      (dr_valid),\n    .test_enable (scan_en),\n    .gated_clk   (clock_output)")]),
    path_case("control-sync", "partition 1 given its first-touch bit as drain", SYNC, expect="differ",
              changes=[("    .bc_drain   (bc_drain[1]),", "    .bc_drain   (bc_first[1]),")]),
    taint_case("control-history-t", "kbr_part", "history clock gate of lane 0 never open", 0,
               [*point(HISTORY_ORIG, "1'b0"), (HISTORY, "assign history_enable = taint_value;")],
               expect="differ"),
]

CASES += TAINT_CASES
