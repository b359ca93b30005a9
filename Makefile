# ==============================================================================
# Makefile: jalousie-kbr build, checks and sign-off
# ==============================================================================

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

JOBS ?= 4

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT is named first: it gives the flops and clock buffers their flavour.
VT_FLAVOURS := LVT RVT SLVT

CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
               $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

PART_MACRO_LIBS := $(KIT_LIB)/fakeregfile_64x64.lib
TOP_MACRO_LIBS  := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_64x256.lib

# Sign-off reads the SRAMs from copies without internal power, so that each
# draws the specification's power alone. Layout and synthesis read the kit's.
MACRO_POWER_LIBS := $(patsubst $(KIT_LIB)/%,build/macros/%,$(PART_MACRO_LIBS) $(TOP_MACRO_LIBS))

.PHONY: macro-libs
macro-libs: $(MACRO_POWER_LIBS)

$(MACRO_POWER_LIBS): build/macros/%.lib: FORCE
	@mkdir -p $(dir $@)
	python3 scripts/strip_macro_power.py $(KIT_LIB)/$*.lib $@

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The file lists of the sign-off configuration are the only ones. They are
# read when a recipe needs them.
design_files = $(if $(wildcard $1),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1),$(error $1 is missing))

PART_RTL = $(call design_files,designs/kbr_part.json)
TOP_RTL  = $(call design_files,design.json)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on a stamp that is rewritten only when the contents of its
# inputs or the words of its command change, so stages are redone on content
# and never on dates alone.
#
# $(call content_stamp,STAMP,FILES,WORDS)
content_stamp = mkdir -p $(dir $1) && \
                { sha256sum $2 && echo '$3'; } > $1.new && \
                if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

BUILD_DIR := $(shell mkdir -p build && cd build && pwd -P)

include tools/tools.mk

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PART_NETLIST := build/kbr_part/synth/kbr_part.v
TOP_NETLIST  := build/kbr_top/synth/kbr_top.v

# The layout's thread count is pinned, apart from JOBS, so that a stage repeats
# exactly whatever the sign-off runs are given.
LAYOUT_THREADS := 8

include flow/layout.mk

# The placed partition is the flow's last database before routing. Its DEF and
# netlist are written beside it.
PART_PLACED         := build/kbr_part/layout/6_detail_place.odb
PART_PLACED_DEF     := build/kbr_part/layout/6_detail_place.def
PART_PLACED_NETLIST := build/kbr_part/layout/6_detail_place.v
PART_FINAL          := build/kbr_part/layout/final.def build/kbr_part/layout/final.gds
TOP_FINAL           := build/kbr_top/layout/final.def build/kbr_top/layout/final.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth-part synth-top

synth: synth-part synth-top
synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

build/kbr_part/synth/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(PART_RTL) $(SYNTH_SCRIPT) sdc/kbr_part.func.sdc $(PART_MACRO_LIBS),$(TOOL_VERSIONS) $(CELL_LIBS) margin $(SYNTH_MARGIN_PS))

$(PART_NETLIST): build/kbr_part/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(PART_RTL) > $(@D)/files.f
	$(call synthesize,kbr_part,$(@D),sdc/kbr_part.func.sdc,$(@D)/files.f,$(CELL_LIBS) $(PART_MACRO_LIBS),)
	cat $(@D)/cells_by_vt.rpt

build/kbr_top/synth/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(SYNTH_SCRIPT) sdc/kbr_top.func.sdc $(TOP_MACRO_LIBS),$(TOOL_VERSIONS) $(CELL_LIBS) margin $(SYNTH_MARGIN_PS))

# The partition is hardened apart and stays a black box at the top.
$(TOP_NETLIST): build/kbr_top/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(call synthesize,kbr_top,$(@D),sdc/kbr_top.func.sdc,$(@D)/files.f,$(CELL_LIBS) $(TOP_MACRO_LIBS),kbr_part)
	cat $(@D)/cells_by_vt.rpt

# Timing views are written from constraints without the driving cell, which
# would otherwise be counted into every arc of the model.
build/sdc/%.views.sdc: sdc/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: equiv equiv-part equiv-top equiv-part-placed

equiv: equiv-part equiv-top
equiv-part: build/kbr_part/equiv/synth.passed
equiv-top: build/kbr_top/equiv/synth.passed
equiv-part-placed: build/kbr_part/equiv/placed.passed

build/kbr_part/equiv/synth.sha256: $(PART_NETLIST) FORCE
	@$(call content_stamp,$@,$< $(<D)/reference.v,$(TOOL_VERSIONS))

build/kbr_part/equiv/synth.passed: build/kbr_part/equiv/synth.sha256
	rm -f $@
	$(call equivalence,kbr_part,$(BUILD_DIR)/kbr_part/equiv/synth,$(PART_NETLIST),build/kbr_part/synth/reference.v,build/kbr_part/synth/stages,$(CELL_LIBS) $(PART_MACRO_LIBS),clk,,on)
	touch $@

# The control domain's clock is made inside the top, so the equivalence check
# sees two clocks and its rule against pulses on clocks is turned off. The
# divider and the test clock mux are instantiated cells and compared as such.
build/kbr_top/equiv/synth.sha256: $(TOP_NETLIST) FORCE
	@$(call content_stamp,$@,$< $(<D)/reference.v,$(TOOL_VERSIONS))

build/kbr_top/equiv/synth.passed: build/kbr_top/equiv/synth.sha256
	rm -f $@
	$(call equivalence,kbr_top,$(BUILD_DIR)/kbr_top/equiv/synth,$(TOP_NETLIST),build/kbr_top/synth/reference.v,build/kbr_top/synth/stages,$(CELL_LIBS) $(TOP_MACRO_LIBS),clk,,off)
	touch $@

# The placed netlist carries stitched scan chains. They are compared in
# functional mode, with scan_en held low and scan_out taken off both designs.
build/kbr_part/equiv/placed.sha256: $(PART_PLACED) $(PART_NETLIST) FORCE
	@$(call content_stamp,$@,$(PART_PLACED_NETLIST) $(PART_RTL),$(TOOL_VERSIONS))

build/kbr_part/equiv/placed.passed: build/kbr_part/equiv/placed.sha256
	rm -f $@
	mkdir -p build/kbr_part/equiv/placed.inputs
	$(call reference,kbr_part,build/kbr_part/equiv/placed.inputs/reference.v,$(PART_RTL),$(CELL_LIBS) $(PART_MACRO_LIBS),,scan_out)
	python3 scripts/drop_ports.py --top kbr_part --port scan_out $(PART_PLACED_NETLIST) build/kbr_part/equiv/placed.inputs/netlist.v
	$(call equivalence,kbr_part,$(BUILD_DIR)/kbr_part/equiv/placed,build/kbr_part/equiv/placed.inputs/netlist.v,build/kbr_part/equiv/placed.inputs/reference.v,build/kbr_part/synth/stages,$(CELL_LIBS) $(PART_MACRO_LIBS),clk,scan_en: 0,on)
	touch $@

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

.PHONY: cases

cases:
	python3 model/gen_cases.py

# ------------------------------------------------------------------------------
# Four-state and scan simulation
# ------------------------------------------------------------------------------

VERIF_DIR    := build/verif
CELL_MODELS  := $(VERIF_DIR)/cells/asap7_cells.v
MACRO_MODELS := tb/macros/fakeregfile_64x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv

.PHONY: four-state scan-sim scan-sim-run verif-test

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# The RTL runs from an unknown state through both resets and a short stream.
# The bench and its RTL can be swapped for a test of the check itself.
FOUR_STATE_DIR ?= $(VERIF_DIR)/four_state
FOUR_STATE_RTL ?= $(TOP_RTL)

four-state: $(CELL_MODELS)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_RTL) $(MACRO_MODELS) $(CELL_MODELS) tests/four_state_tb.sv > $(FOUR_STATE_DIR)/files.f
	$(call simulate,four_state_tb,$(FOUR_STATE_DIR)/files.f,$(FOUR_STATE_DIR)/sim.log,) \
	  || { tail -n 20 $(FOUR_STATE_DIR)/sim.log; exit 1; }
	grep '^four-state:' $(FOUR_STATE_DIR)/sim.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/sim.log

# The placed netlists of the top and the partition shift a pattern through
# every chain, checked against the lengths of the layout's scan reports.
TOP_PLACED         := build/kbr_top/layout/6_detail_place.odb
SCAN_DIR           ?= $(VERIF_DIR)/scan
SCAN_TOP_NETLIST   ?= build/kbr_top/layout/6_detail_place.v
SCAN_PART_NETLIST  ?= $(PART_PLACED_NETLIST)
SCAN_PART_CHAINS   ?= build/kbr_part/layout/scan_chains.rpt
SCAN_TOP_CHAINS    ?= build/kbr_top/layout/scan_chains.rpt

scan-sim: $(PART_PLACED) $(TOP_PLACED)
	@$(MAKE) --no-print-directory scan-sim-run

# The simulation alone, on the netlists and chain reports named above
scan-sim-run: $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_lengths.py --partition $(SCAN_PART_CHAINS) \
	  --top $(SCAN_TOP_CHAINS) $(SCAN_DIR)/lengths.hex
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) \
	  tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log,+lengths=$(SCAN_DIR)/lengths.hex) \
	  || { tail -n 30 $(SCAN_DIR)/sim.log; exit 1; }
	grep '^chain\|^scan shift:' $(SCAN_DIR)/sim.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# Each check above is seen to fail on a broken copy of its design.
verif-test:
	tests/four_state_bad.sh
	tests/scan_shift_bad.sh

# ------------------------------------------------------------------------------
# Checks across the hierarchy
# ------------------------------------------------------------------------------

include scripts/checks.mk
include eco/eco.mk
include eco/metal.mk
include eco/metal_round.mk
include eco/metal_route.mk
include eco/metal_views.mk
include fast/fast.mk
include tests/mutants.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views chip integration takes: the top's GDS with its partitions merged
# in, LEF and a timing view for each corner, the routed netlist, its
# parasitics and constraints, and the partition's layout, abstract, timing
# views, netlist and parasitics for flat timing.
VIEW_FILES := $(TOP_VIEWS)/kbr_top.gds $(TOP_VIEWS)/kbr_top.lef \
              $(TOP_VIEWS)/kbr_top_ss.lib $(TOP_VIEWS)/kbr_top_tt.lib $(TOP_VIEWS)/kbr_top_ff.lib \
              $(TOP_VIEWS)/kbr_top.v $(TOP_VIEWS)/kbr_top.spef \
              $(TOP_VIEWS)/kbr_top.func.sdc $(TOP_VIEWS)/kbr_top.shift.sdc \
              $(TOP_VIEWS)/kbr_part.gds $(TOP_VIEWS)/kbr_part.lef $(TOP_VIEWS)/kbr_part_ss.lib $(TOP_VIEWS)/kbr_part_tt.lib \
              $(TOP_VIEWS)/kbr_part_ff.lib $(TOP_VIEWS)/kbr_part.v $(TOP_VIEWS)/kbr_part.spef

.PHONY: views
views: $(VIEW_FILES)
	sha256sum $(VIEW_FILES) > $(TOP_VIEWS)/SHA256SUMS

$(TOP_VIEWS)/kbr_top.gds: build/kbr_top/layout/final.gds
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_top.v: build/kbr_top/layout/final.v
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_top.spef: build/kbr_top/layout/final.spef
	mkdir -p $(@D) && cp $< $@
# The constraints as they stand on the routed top, without the sign-off
# command's helper for the mean clock arrival.
# $(call resolve_sdc,SDC,NETLIST,SPEF,PARTITION_LIB)
resolve_sdc = mkdir -p $(@D) && \
              RESOLVE_LIBS="$(CELL_LIBS) $(TOP_MACRO_LIBS) $4" RESOLVE_TOP=kbr_top RESOLVE_NETLIST=$2 RESOLVE_SPEF=$3 \
              RESOLVE_SDC=$1 RESOLVE_OUT=$@ timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/resolve_sdc.tcl \
                > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(TOP_VIEWS)/kbr_top.%.sdc: sdc/kbr_top.%.sdc $(TOP_VIEWS)/kbr_top.v $(TOP_VIEWS)/kbr_top.spef $(LAYOUT_BLOCK_LIB) scripts/resolve_sdc.tcl
	$(call resolve_sdc,$<,$(TOP_VIEWS)/kbr_top.v,$(TOP_VIEWS)/kbr_top.spef,$(LAYOUT_BLOCK_LIB))
$(TOP_VIEWS)/kbr_part.gds: build/kbr_part/layout/final.gds
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_part.lef: $(LAYOUT_BLOCK_LEF)
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_part_ss.lib: $(LAYOUT_BLOCK_LIB)
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_part_tt.lib: $(LAYOUT_BLOCK_LIB_TT)
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_part_ff.lib: $(LAYOUT_BLOCK_LIB_FF)
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_part.v: build/kbr_part/layout/final.v
	mkdir -p $(@D) && cp $< $@
$(TOP_VIEWS)/kbr_part.spef: build/kbr_part/layout/final.spef
	mkdir -p $(@D) && cp $< $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: bench mutants early early-part early-top signoff signoff-part signoff-top

bench: macro-libs
	signoff run signoff/kbr_top.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/kbr_top.bench

mutants: macro-libs
	signoff run signoff/kbr_top.toml --only mutants -j $(JOBS) --out build/signoff/kbr_top.mutants

early: early-part early-top

early-part: $(PART_PLACED) macro-libs
	signoff run signoff/kbr_part.toml --early $(PART_PLACED_DEF) -j $(JOBS)

# The top is judged with the routed partition's LEF and timing views.
early-top: $(TOP_NETLIST) abstract-kbr_part macro-libs
	signoff run signoff/kbr_top.toml --early $(TOP_NETLIST) -j $(JOBS)

# The whole sign-off of each level, then the project's own checks of what
# the command does not judge, and the hand-off views, for the base revision,
# the 1,100 MHz revision, the metal-only revision and the 1,200 MHz grade.
# SIGNOFF_FLAGS adds options to each run, such as --record.
SIGNOFF_FLAGS ?=

# Whole runs take one of SIGNOFF_SLOTS lock slots, so that a parallel make
# runs at most that many side by side and the layout stages go on beside
# them. Two runs of a level together stay well inside the machine's memory.
SIGNOFF_SLOTS ?= 2
SIGNOFF_RUN := scripts/signoff_slot.sh $(BUILD_DIR)/.signoff $(SIGNOFF_SLOTS) signoff run

signoff: signoff-part signoff-top signoff-scripts views signoff-eco signoff-metal signoff-fast

signoff-part: finish-kbr_part abstract-kbr_part macro-libs
	$(SIGNOFF_RUN) signoff/kbr_part.toml -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-part finish-kbr_top macro-libs
	$(SIGNOFF_RUN) signoff/kbr_top.toml -j $(JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff-scripts
signoff-scripts: four-state scan-sim hier-checks

.PHONY: signoff-eco signoff-part-eco signoff-top-eco
signoff-eco: signoff-part-eco signoff-top-eco eco-checks eco-views

signoff-part-eco: eco-src eco-kbr_part macro-libs
	$(SIGNOFF_RUN) signoff/kbr_part.eco.toml -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-part-eco eco-kbr_top macro-libs
	$(SIGNOFF_RUN) signoff/kbr_top.eco.toml -j $(JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff-metal signoff-part-metal signoff-top-metal
signoff-metal: signoff-part-metal signoff-top-metal metal-checks metal-views

signoff-part-metal: metal-src metal-synth metal-kbr_part macro-libs
	$(SIGNOFF_RUN) signoff/kbr_part.metal.toml -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-top-metal: signoff-part-metal metal-kbr_top macro-libs
	$(SIGNOFF_RUN) signoff/kbr_top.metal.toml -j $(JOBS) $(SIGNOFF_FLAGS)

# The release bars are make signoff with --release on every run. Every
# whole run goes on after another fails, so that one release shows them all.
.PHONY: release
release:
	$(MAKE) -k signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every step runs even after a failure, so that one landing shows them all.
# The mutants need a passing bench and count as failed without one.
CI_STEPS := bench mutants metal-bench fast-bench four-state place-kbr_part layout-check layout-test equiv-part-placed early-part early-top

.PHONY: ci

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; bench=fail; \
	for step in $(CI_STEPS); do \
	  echo "==> $$step"; \
	  if [ $$step = mutants ] && [ $$bench = fail ]; then \
	    echo "mutants not run: the bench does not pass"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	    [ $$step = bench ] && bench=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  tail -n 3 build/ci/$$step.log; \
	  echo "$$step: $$result"; \
	done; \
	echo "$$passed passed, $$failed failed" > build/ci/summary.txt; \
	[ $$failed -eq 0 ]
