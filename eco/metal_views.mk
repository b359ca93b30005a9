# ==============================================================================
# metal_views.mk: views and checks of the metal-only revision
# ==============================================================================

# The round and the routing of the changed nets (metal_round.mk and
# metal_route.mk) leave each level's final.def, 10_finish.odb and final.v in
# build/LEVEL/metal. The views and checks below read them, with the
# 1,100 MHz revision's constraints, which the metal-only revision keeps.

METAL_PART  := build/kbr_part/metal
METAL_TOP   := build/kbr_top/metal
METAL_VIEWS := build/kbr_top/metal_views
METAL_HIER  := build/hier/metal

.PHONY: metal metal-kbr_part metal-kbr_top metal-views metal-checks metal-check metal-vt-check metal-flat-timing \
        metal-clock-check metal-scan-sim metal-four-state

metal: metal-kbr_part metal-kbr_top metal-views

# ------------------------------------------------------------------------------
# Partition of the revision
# ------------------------------------------------------------------------------

metal-kbr_part: $(METAL_PART)/final.gds $(METAL_PART)/kbr_part.lef $(METAL_PART)/kbr_part.lib \
                $(METAL_PART)/kbr_part.ff.lib $(METAL_PART)/kbr_part.tt.lib

$(METAL_PART)/final.gds: $(METAL_PART)/final.def scripts/def_to_gds.py flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --allow-empty 'fakeregfile_.*' --work $(METAL_PART)/klayout $< $@ \
	  > $(METAL_PART)/gds.log 2>&1 || { tail -n 20 $(METAL_PART)/gds.log; exit 1; }

# One corner a session, from constraints without the driving cell.
# $(1) corner, $(2) view variables
define metal_abstract
$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
@echo "metal kbr_part: abstract.tcl, $1"
@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=$(METAL_PART) LAYOUT_THREADS=$(LAYOUT_THREADS) \
 LAYOUT_SDC=$(ECO_SRC)/sdc/kbr_part.func.views.sdc LAYOUT_CORNER=$1 $2 \
 $(PNR) -exit flow/abstract.tcl > $(METAL_PART)/abstract_$1.log 2>&1 \
 || { tail -n 20 $(METAL_PART)/abstract_$1.log; exit 1; }
endef

METAL_ABSTRACT_INPUTS := $(METAL_PART)/10_finish.odb $(ECO_SRC)/sdc/kbr_part.func.views.sdc flow/abstract.tcl

$(METAL_PART)/kbr_part.lef $(METAL_PART)/kbr_part.lib &: $(METAL_ABSTRACT_INPUTS)
	$(call metal_abstract,SS,LAYOUT_VIEW_LEF=$(METAL_PART)/kbr_part.lef LAYOUT_VIEW_LIB=$(METAL_PART)/kbr_part.lib)

$(METAL_PART)/kbr_part.ff.lib: $(METAL_ABSTRACT_INPUTS)
	$(call metal_abstract,FF,LAYOUT_VIEW_LIB=$@)

$(METAL_PART)/kbr_part.tt.lib: $(METAL_ABSTRACT_INPUTS)
	$(call metal_abstract,TT,LAYOUT_VIEW_LIB=$@)

# ------------------------------------------------------------------------------
# Top of the revision
# ------------------------------------------------------------------------------

METAL_BLOCK_VIEWS := LAYOUT_BLOCK_LEF=$(METAL_PART)/kbr_part.lef LAYOUT_BLOCK_LIB=$(METAL_PART)/kbr_part.lib \
                     LAYOUT_BLOCK_LIB_FF=$(METAL_PART)/kbr_part.ff.lib LAYOUT_BLOCK_LIB_TT=$(METAL_PART)/kbr_part.tt.lib

metal-kbr_top: $(METAL_TOP)/final.gds $(METAL_TOP)/kbr_top.lef $(METAL_TOP)/kbr_top_ss.lib $(METAL_TOP)/kbr_top_ff.lib \
               $(METAL_TOP)/kbr_top_tt.lib

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def $(METAL_PART)/final.gds $(METAL_PART)/kbr_part.lef scripts/def_to_gds.py \
		flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	  --lef $(METAL_PART)/kbr_part.lef --gds $(METAL_PART)/final.gds \
	  --allow-empty 'fakeram.*' --work $(METAL_TOP)/klayout $< $@ \
	  > $(METAL_TOP)/gds.log 2>&1 || { tail -n 20 $(METAL_TOP)/gds.log; exit 1; }

# $(1) corner, $(2) view variables
define metal_top_abstract
$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
@echo "metal kbr_top: abstract.tcl, $1"
@LAYOUT_LEVEL=kbr_top LAYOUT_DIR=$(METAL_TOP) LAYOUT_THREADS=$(LAYOUT_THREADS) \
 LAYOUT_SDC=$(ECO_SRC)/sdc/kbr_top.func.views.sdc LAYOUT_CORNER=$1 $2 $(METAL_BLOCK_VIEWS) \
 $(PNR) -exit flow/abstract.tcl > $(METAL_TOP)/abstract_$1.log 2>&1 \
 || { tail -n 20 $(METAL_TOP)/abstract_$1.log; exit 1; }
endef

METAL_TOP_ABSTRACT_INPUTS := $(METAL_TOP)/10_finish.odb $(ECO_SRC)/sdc/kbr_top.func.views.sdc flow/abstract.tcl \
                             $(METAL_PART)/kbr_part.lib $(METAL_PART)/kbr_part.ff.lib $(METAL_PART)/kbr_part.tt.lib

$(METAL_TOP)/kbr_top.lef $(METAL_TOP)/kbr_top_ss.lib &: $(METAL_TOP_ABSTRACT_INPUTS)
	$(call metal_top_abstract,SS,LAYOUT_VIEW_LEF=$(METAL_TOP)/kbr_top.lef LAYOUT_VIEW_LIB=$(METAL_TOP)/kbr_top_ss.lib)

$(METAL_TOP)/kbr_top_ff.lib: $(METAL_TOP_ABSTRACT_INPUTS)
	$(call metal_top_abstract,FF,LAYOUT_VIEW_LIB=$@)

$(METAL_TOP)/kbr_top_tt.lib: $(METAL_TOP_ABSTRACT_INPUTS)
	$(call metal_top_abstract,TT,LAYOUT_VIEW_LIB=$@)

# ------------------------------------------------------------------------------
# Hand-off views of the revision
# ------------------------------------------------------------------------------

METAL_VIEW_FILES := $(METAL_VIEWS)/kbr_top.gds $(METAL_VIEWS)/kbr_top.lef $(METAL_VIEWS)/kbr_top_ss.lib \
                    $(METAL_VIEWS)/kbr_top_ff.lib $(METAL_VIEWS)/kbr_top_tt.lib $(METAL_VIEWS)/kbr_top.v \
                    $(METAL_VIEWS)/kbr_top.spef $(METAL_VIEWS)/kbr_top.func.sdc $(METAL_VIEWS)/kbr_top.shift.sdc \
                    $(METAL_VIEWS)/kbr_part.gds $(METAL_VIEWS)/kbr_part.lef $(METAL_VIEWS)/kbr_part_ss.lib \
                    $(METAL_VIEWS)/kbr_part_ff.lib $(METAL_VIEWS)/kbr_part_tt.lib $(METAL_VIEWS)/kbr_part.v \
                    $(METAL_VIEWS)/kbr_part.spef

metal-views: $(METAL_VIEW_FILES)
	sha256sum $(METAL_VIEW_FILES) > $(METAL_VIEWS)/SHA256SUMS

$(METAL_VIEWS)/kbr_top.gds: $(METAL_TOP)/final.gds
$(METAL_VIEWS)/kbr_top.lef: $(METAL_TOP)/kbr_top.lef
$(METAL_VIEWS)/kbr_top_ss.lib: $(METAL_TOP)/kbr_top_ss.lib
$(METAL_VIEWS)/kbr_top_ff.lib: $(METAL_TOP)/kbr_top_ff.lib
$(METAL_VIEWS)/kbr_top_tt.lib: $(METAL_TOP)/kbr_top_tt.lib
$(METAL_VIEWS)/kbr_top.v: $(METAL_TOP)/final.v
$(METAL_VIEWS)/kbr_top.spef: $(METAL_TOP)/final.spef
$(METAL_VIEWS)/kbr_part.gds: $(METAL_PART)/final.gds
$(METAL_VIEWS)/kbr_part.lef: $(METAL_PART)/kbr_part.lef
$(METAL_VIEWS)/kbr_part_ss.lib: $(METAL_PART)/kbr_part.lib
$(METAL_VIEWS)/kbr_part_ff.lib: $(METAL_PART)/kbr_part.ff.lib
$(METAL_VIEWS)/kbr_part_tt.lib: $(METAL_PART)/kbr_part.tt.lib
$(METAL_VIEWS)/kbr_part.v: $(METAL_PART)/final.v
$(METAL_VIEWS)/kbr_part.spef: $(METAL_PART)/final.spef
$(filter-out %.sdc,$(METAL_VIEW_FILES)):
	mkdir -p $(@D) && cp $< $@

$(METAL_VIEWS)/kbr_top.%.sdc: $(ECO_SRC)/sdc/kbr_top.%.sdc $(METAL_TOP)/final.v $(METAL_TOP)/final.spef \
                              $(METAL_PART)/kbr_part.lib scripts/resolve_sdc.tcl
	$(call resolve_sdc,$<,$(METAL_TOP)/final.v,$(METAL_TOP)/final.spef,$(METAL_PART)/kbr_part.lib)

# ------------------------------------------------------------------------------
# Checks of the revision
# ------------------------------------------------------------------------------

# $(1) level, $(2) layout folder
define metal_extract
$(2)/final.spef: $(2)/final.def $(2)/final.v scripts/extract_parasitics.tcl $(METAL_PART)/kbr_part.lef
	@echo "metal $(1): extract"
	@EXTRACT_LEVEL=$(1) EXTRACT_DEF=$(2)/final.def EXTRACT_SPEF=$$@ \
	 EXTRACT_BLOCK_LEF=$(METAL_PART)/kbr_part.lef EXTRACT_THREADS=$(CHECK_THREADS) \
	 timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/extract_parasitics.tcl \
	   > $(2)/extract.log 2>&1 || { tail -n 20 $(2)/extract.log; exit 1; }
endef

$(eval $(call metal_extract,kbr_part,$(METAL_PART)))
$(eval $(call metal_extract,kbr_top,$(METAL_TOP)))

METAL_FLAT_INPUTS := FLAT_PART_NETLIST=$(METAL_PART)/final.v FLAT_TOP_NETLIST=$(METAL_TOP)/final.v \
                     FLAT_PART_SPEF=$(METAL_PART)/final.spef FLAT_TOP_SPEF=$(METAL_TOP)/final.spef \
                     FLAT_SDC_DIR=$(ECO_SRC)/sdc

metal-checks: metal-check metal-vt-check metal-flat-timing metal-clock-check metal-scan-sim metal-four-state

# Cells unchanged against the 1,100 MHz revision, spares used and nets rerouted
metal-check: $(METAL_PART)/final.def $(METAL_TOP)/final.def
	@mkdir -p $(METAL_HIER)
	@status=0; \
	for level in kbr_part kbr_top; do \
	  python3 scripts/metal_check.py $$level build/$$level/eco/final.def build/$$level/metal/final.def \
	    build/$$level/metal/changed_nets.txt || status=1; \
	done > $(METAL_HIER)/metal_check.rpt 2>&1; \
	cat $(METAL_HIER)/metal_check.rpt; exit $$status

metal-vt-check: $(METAL_PART)/final.v $(METAL_TOP)/final.v
	@mkdir -p $(METAL_HIER)
	python3 scripts/vt_check.py --report $(METAL_HIER)/vt_check.rpt \
	  kbr_part=$(METAL_PART)/final.v kbr_top=$(METAL_TOP)/final.v

metal-flat-timing: $(METAL_PART)/final.spef $(METAL_TOP)/final.spef $(ECO_SDC_FILES)
	@$(MAKE) --no-print-directory flat-timing-run HIER_DIR=$(METAL_HIER) $(METAL_FLAT_INPUTS)

# Insertion, skew and the register files' clock offset on the revision
metal-clock-check: $(METAL_PART)/final.spef $(METAL_TOP)/final.spef $(ECO_SDC_FILES)
	@$(MAKE) --no-print-directory clock-check-run HIER_DIR=$(METAL_HIER) $(METAL_FLAT_INPUTS)

# The chains of the revision's routed netlists, with the base layout's lengths
metal-scan-sim: $(METAL_PART)/final.v $(METAL_TOP)/final.v
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(VERIF_DIR)/metal_scan \
	  SCAN_PART_NETLIST=$(METAL_PART)/final.v SCAN_TOP_NETLIST=$(METAL_TOP)/final.v

# The patched RTL from an unknown state
metal-four-state: metal-src
	@$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(VERIF_DIR)/metal_four_state \
	  FOUR_STATE_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')"
