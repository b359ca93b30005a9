# ==============================================================================
# metal_round.mk: metal-only revision, changed cones onto spares
# ==============================================================================

# The changed nets are routed by eco/metal_route.mk, from the database that
# this file's last stage writes.

include tools/metal.mk

METAL_SRC ?= build/metal/src
METAL_OUT ?= build

METAL_PART_NETLIST := build/metal/kbr_part/synth/kbr_part.v
METAL_TOP_NETLIST  := build/metal/kbr_top/synth/kbr_top.v

METAL_PART_RTL = $(call design_files,$(METAL_SRC)/designs/kbr_part.json)
METAL_TOP_RTL  = $(call design_files,$(METAL_SRC)/design.json)

# ------------------------------------------------------------------------------
# Settings by level
# ------------------------------------------------------------------------------

METAL_BASE_kbr_part        ?= build/kbr_part/eco/10_finish.odb
METAL_BASE_kbr_top         ?= build/kbr_top/eco/10_finish.odb
METAL_OLD_NETLIST_kbr_part ?= build/kbr_part/eco/final.v
METAL_OLD_NETLIST_kbr_top  ?= build/kbr_top/eco/final.v
METAL_NEW_NETLIST_kbr_part := $(METAL_PART_NETLIST)
METAL_NEW_NETLIST_kbr_top  := $(METAL_TOP_NETLIST)

METAL_REGISTERS_kbr_part ?= g_lane*.u_lane*/alpha_4[*]$$_DFF_P_
METAL_REGISTERS_kbr_top  ?= u_csr/read_data_q[*]$$_SDFFE_PP0P_

# Masters of the grid groups, onto which the patch is mapped
METAL_SPARES_kbr_part ?= NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
                         OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
METAL_SPARES_kbr_top  ?= $(METAL_SPARES_kbr_part)

METAL_MACRO_LIBS_kbr_part := $(PART_MACRO_LIBS)
METAL_MACRO_LIBS_kbr_top  := $(TOP_MACRO_LIBS)

# Scan outputs follow the stitched chains in the layout and are tied in
# synthesis, so they are left out of the comparison. The rule against
# pulses is off: the stitched chains give registers readers that the
# synthesized netlist lacks, and the patch reaches only D pins.
METAL_SKIP_PORTS := scan_out*
METAL_CONSTANTS_kbr_part := scan_en: 0
METAL_CONSTANTS_kbr_top  := scan_en: 0$(comma) scan_mode: 0
METAL_CONTROL_RULE_kbr_part := off
METAL_CONTROL_RULE_kbr_top  := off

# A changed register's own old D value passes at most this many cells of
# the patch where a candidate allows it (see metal_cone.py choose).
METAL_LATE_CELLS ?= 2

# Liberty of the grid spares' flavour, for the mapping of the patch. The
# router's script takes a spare of either flavour for a cell of one function.
METAL_SPARE_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(CELL_LIBS))

.PHONY: metal-synth metal-synth-part metal-synth-top metal-apply metal-apply-kbr_part metal-apply-kbr_top

metal-synth: metal-synth-part metal-synth-top
metal-synth-part: $(METAL_PART_NETLIST)
metal-synth-top: $(METAL_TOP_NETLIST)

# ------------------------------------------------------------------------------
# Synthesis of the revision's RTL
# ------------------------------------------------------------------------------

# Script, constraints and options are the base's, so that only the patch
# makes the netlists differ.
build/metal/kbr_part/synth/inputs.sha256: $(METAL_SRC)/designs/kbr_part.json FORCE
	@$(call content_stamp,$@,$(METAL_PART_RTL) $(SYNTH_SCRIPT) sdc/kbr_part.func.sdc $(PART_MACRO_LIBS),$(TOOL_VERSIONS) $(CELL_LIBS) margin $(SYNTH_MARGIN_PS))

$(METAL_PART_NETLIST): build/metal/kbr_part/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(METAL_PART_RTL) > $(@D)/files.f
	$(call synthesize,kbr_part,$(@D),sdc/kbr_part.func.sdc,$(@D)/files.f,$(CELL_LIBS) $(PART_MACRO_LIBS),)
	cat $(@D)/cells_by_vt.rpt

build/metal/kbr_top/synth/inputs.sha256: $(METAL_SRC)/design.json FORCE
	@$(call content_stamp,$@,$(METAL_TOP_RTL) $(SYNTH_SCRIPT) sdc/kbr_top.func.sdc $(TOP_MACRO_LIBS),$(TOOL_VERSIONS) $(CELL_LIBS) margin $(SYNTH_MARGIN_PS))

$(METAL_TOP_NETLIST): build/metal/kbr_top/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(METAL_TOP_RTL) > $(@D)/files.f
	$(call synthesize,kbr_top,$(@D),sdc/kbr_top.func.sdc,$(@D)/files.f,$(CELL_LIBS) $(TOP_MACRO_LIBS),kbr_part)
	cat $(@D)/cells_by_vt.rpt

# The synthesized netlists against the revision's RTL, as make equiv does
# for the base. The top's run gave no answer in 30 minutes, with or without
# the resets named, as the base's does, so the round waits only for the
# partition's, and sign-off proves the top's layout against its RTL.
METAL_SYNTH_EQUIV_kbr_part := build/metal/kbr_part/synth/equiv.passed
METAL_SYNTH_EQUIV_kbr_top  :=

.PHONY: metal-equiv-synth
metal-equiv-synth: build/metal/kbr_part/synth/equiv.passed build/metal/kbr_top/synth/equiv.passed

build/metal/kbr_part/synth/equiv.passed: $(METAL_PART_NETLIST)
	rm -f $@
	$(call equivalence,kbr_part,$(BUILD_DIR)/metal/kbr_part/synth/equiv,$(METAL_PART_NETLIST),build/metal/kbr_part/synth/reference.v,build/metal/kbr_part/synth/stages,$(CELL_LIBS) $(PART_MACRO_LIBS),clk,,on)
	touch $@

build/metal/kbr_top/synth/equiv.passed: $(METAL_TOP_NETLIST)
	rm -f $@
	$(call equivalence,kbr_top,$(BUILD_DIR)/metal/kbr_top/synth/equiv,$(METAL_TOP_NETLIST),build/metal/kbr_top/synth/reference.v,build/metal/kbr_top/synth/stages,$(CELL_LIBS) $(TOP_MACRO_LIBS),clk,,off)
	touch $@

# ------------------------------------------------------------------------------
# Cones, mapping, application and check of each level
# ------------------------------------------------------------------------------

metal_dir = $(METAL_OUT)/$(1)/metal

# The equivalence checker needs the real path of its folder, not the link of build/
metal_real_dir = $(if $(filter build build/%,$(METAL_OUT)),$(BUILD_DIR)$(patsubst build%,%,$(METAL_OUT)),$(abspath \
                   $(METAL_OUT)))/$(1)/metal

# Both checks run by default. One can be left out to show that the other
# fails on its own.
METAL_CHECKS ?= simulation equivalence

# The partition's views of the 1,100 MHz revision give the top its pin
# directions and its layout master. A metal change keeps both.
METAL_BLOCK_LEF ?= build/kbr_part/eco/kbr_part.lef
METAL_BLOCK_LIB ?= build/kbr_part/eco/kbr_part.lib
METAL_CONE_LIBS_kbr_part := $(PART_MACRO_LIBS)
METAL_CONE_LIBS_kbr_top  := $(TOP_MACRO_LIBS) $(METAL_BLOCK_LIB)
METAL_VIEWS_kbr_part :=
METAL_VIEWS_kbr_top  := $(METAL_BLOCK_LEF) $(METAL_BLOCK_LIB)
METAL_VIEW_VARIABLES_kbr_part :=
METAL_VIEW_VARIABLES_kbr_top  := LAYOUT_BLOCK_LEF=$(METAL_BLOCK_LEF) LAYOUT_BLOCK_LIB=$(METAL_BLOCK_LIB)

# $(1) level
define metal_round
$(call metal_dir,$(1))/cone.inputs: eco/metal_cone.py tools/metal.mk $(METAL_OLD_NETLIST_$(1)) \
		$(METAL_NEW_NETLIST_$(1)) $(METAL_CONE_LIBS_$(1)) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS) $$(METAL_REGISTERS_$(1)) $$(METAL_SPARES_$(1)))

# Candidates of each cone are mapped onto the spare masters, and the smaller
# of each pair is kept.
$(call metal_dir,$(1))/patch.map $(call metal_dir,$(1))/patch.v $(call metal_dir,$(1))/cone.rpt &: \
		$(call metal_dir,$(1))/cone.inputs
	@echo "metal $(1): metal_cone.py"
	@python3 eco/metal_cone.py find --top $(1) --old $(METAL_OLD_NETLIST_$(1)) --new $(METAL_NEW_NETLIST_$(1)) \
	   $(addprefix --lib ,$(CELL_LIBS) $(METAL_CONE_LIBS_$(1))) --registers '$$(METAL_REGISTERS_$(1))' \
	   --out $(call metal_dir,$(1)) > $(call metal_dir,$(1))/cone.log 2>&1 \
	   || { tail -n 20 $(call metal_dir,$(1))/cone.log; exit 1; }
	@rm -rf $(call metal_dir,$(1))/mapped && mkdir -p $(call metal_dir,$(1))/mapped
	@for source in $(call metal_dir,$(1))/candidates/*.v; do \
	   module=$$$$(basename $$$$source .v); \
	   $$(call map_to_spares,$$$$module,$(call metal_dir,$(1))/mapped/$$$$module.v,$$$$source,$$(METAL_SPARE_LIBS),$$(METAL_SPARES_$(1))) \
	   || { tail -n 20 $(call metal_dir,$(1))/mapped/$$$$module.v.log; exit 1; }; \
	 done
	@python3 eco/metal_cone.py choose --dir $(call metal_dir,$(1)) $(addprefix --lib ,$(METAL_SPARE_LIBS)) \
	   --masters $(METAL_SPARES_$(1)) --late-cells $(METAL_LATE_CELLS) >> $(call metal_dir,$(1))/cone.log 2>&1 \
	   || { tail -n 20 $(call metal_dir,$(1))/cone.log; exit 1; }
	@cat $(call metal_dir,$(1))/cone.rpt

$(call metal_dir,$(1))/apply.inputs: eco/metal_apply.tcl $(LAYOUT_COMMON) flow/$(1).cfg.tcl $(METAL_BASE_$(1)) \
		$(METAL_VIEWS_$(1)) $(call metal_dir,$(1))/patch.map FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))

# The spares are rewired in the database and nothing is routed: the changed
# nets are routed in a session of their own.
$(call metal_dir,$(1))/1_apply.odb $(call metal_dir,$(1))/1_apply.v $(call metal_dir,$(1))/changed_nets.txt \
$(call metal_dir,$(1))/apply.rpt &: $(call metal_dir,$(1))/apply.inputs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "metal $(1): metal_apply.tcl"
	@LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(call metal_dir,$(1)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 METAL_BASE=$(METAL_BASE_$(1)) METAL_PATCH=$(call metal_dir,$(1))/patch.map $(METAL_VIEW_VARIABLES_$(1)) \
	 $$(PNR) -exit eco/metal_apply.tcl > $(call metal_dir,$(1))/apply.log 2>&1 \
	 || { tail -n 20 $(call metal_dir,$(1))/apply.log; exit 1; }
	@cat $(call metal_dir,$(1))/apply.rpt

# The applied netlist against the revision's synthesized netlist, by
# simulation at every register, macro and output, then in the equivalence
# checker register by register, with scan held off as for the placed
# partition. The synthesized netlist is proved against the revision's RTL
# by metal-equiv-synth.
$(call metal_dir,$(1))/check.passed: $(call metal_dir,$(1))/1_apply.v $(METAL_NEW_NETLIST_$(1)) eco/metal_cone.py \
		scripts/drop_ports.py $(METAL_SYNTH_EQUIV_$(1))
	@rm -f $$@
	$$(if $$(METAL_CHECKS),,$$(error METAL_CHECKS names no check))
ifneq ($(filter simulation,$(METAL_CHECKS)),)
	@echo "metal $(1): simulation against the revision's netlist"
	@python3 eco/metal_cone.py check --top $(1) --golden $(METAL_NEW_NETLIST_$(1)) \
	   --revised $(call metal_dir,$(1))/1_apply.v $(addprefix --lib ,$(CELL_LIBS) $(METAL_CONE_LIBS_$(1))) \
	   $(addprefix --skip-port ,$(METAL_SKIP_PORTS)) --report $(call metal_dir,$(1))/check.rpt
endif
ifneq ($(filter equivalence,$(METAL_CHECKS)),)
	@echo "metal $(1): equivalence against the revision's netlist"
	@mkdir -p $(call metal_dir,$(1))/equiv.inputs
	@python3 scripts/drop_ports.py --top $(1) --port scan_out $(METAL_NEW_NETLIST_$(1)) \
	   $(call metal_dir,$(1))/equiv.inputs/golden.v
	@python3 scripts/drop_ports.py --top $(1) --port scan_out $(call metal_dir,$(1))/1_apply.v \
	   $(call metal_dir,$(1))/equiv.inputs/candidate.v
	@$$(call compare_netlists,$(1),$(call metal_real_dir,$(1))/equiv,$(call metal_dir,$(1))/equiv.inputs/golden.v,$(call \
	   metal_dir,$(1))/equiv.inputs/candidate.v,$(dir $(METAL_NEW_NETLIST_$(1)))reference.v.boxes,$(CELL_LIBS) \
	   $(METAL_MACRO_LIBS_$(1)),clk,$$(METAL_CONSTANTS_$(1)),$(METAL_CONTROL_RULE_$(1)))
endif
	@touch $$@

metal-apply-$(1): $(call metal_dir,$(1))/check.passed
endef

$(eval $(call metal_round,kbr_part))
$(eval $(call metal_round,kbr_top))

metal-apply: metal-apply-kbr_part metal-apply-kbr_top
