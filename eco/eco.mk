# ==============================================================================
# eco.mk: 1,100 MHz revision by timing ECO on the routed levels
# ==============================================================================

# The base revision's RTL, constraints and scripts stay as they are. The
# revision's constraints and design file are copies with eco/revision.patch
# applied, and each level's round reads that level's routed database.

ECO_SRC       := build/eco/src
ECO_PART      := build/kbr_part/eco
ECO_TOP       := build/kbr_top/eco
ECO_VIEWS     := build/kbr_top/eco_views
ECO_TOUCHED   ?= 3
ECO_MOVE_UM   ?= 5

ECO_SDC_FILES := $(ECO_SRC)/sdc/kbr_part.func.sdc $(ECO_SRC)/sdc/kbr_part.shift.sdc \
                 $(ECO_SRC)/sdc/kbr_top.func.sdc $(ECO_SRC)/sdc/kbr_top.shift.sdc

.PHONY: eco eco-src eco-kbr_part eco-kbr_top eco-views eco-checks eco-check eco-flat-timing \
        eco-vt-check eco-clock-check

eco: eco-kbr_part eco-kbr_top eco-views

# ------------------------------------------------------------------------------
# Constraints and design file of the revision
# ------------------------------------------------------------------------------

eco-src: $(ECO_SRC)/design.json $(ECO_SRC)/designs/kbr_part.json $(ECO_SDC_FILES) $(ECO_SRC)/sdc/kbr_part.func.views.sdc \
         $(ECO_SRC)/sdc/kbr_top.func.views.sdc

$(ECO_SRC)/design.json $(ECO_SRC)/designs/kbr_part.json $(ECO_SDC_FILES) &: eco/revision.patch design.json \
		designs/kbr_part.json sdc/kbr_part.func.sdc sdc/kbr_part.shift.sdc sdc/kbr_top.func.sdc sdc/kbr_top.shift.sdc
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/sdc $(ECO_SRC)/designs
	cp design.json $(ECO_SRC)/
	cp designs/kbr_part.json $(ECO_SRC)/designs/
	cp sdc/kbr_part.func.sdc sdc/kbr_part.shift.sdc sdc/kbr_top.func.sdc sdc/kbr_top.shift.sdc $(ECO_SRC)/sdc/
	patch -s -p1 -d $(ECO_SRC) < eco/revision.patch

$(ECO_SRC)/sdc/%.views.sdc: $(ECO_SRC)/sdc/%.sdc
	grep -v '^set_driving_cell' $< > $@

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# $(1) level, $(2) further inputs, $(3) further variables
define eco_round
build/$(1)/eco/round.inputs: eco/eco.tcl flow/vt_swap.tcl $(LAYOUT_COMMON) flow/$(1).cfg.tcl build/$(1)/layout/10_finish.odb \
		$(ECO_SRC)/sdc/$(1).func.sdc $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/eco/10_finish.odb build/$(1)/eco/final.def build/$(1)/eco/final.v &: build/$(1)/eco/round.inputs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "eco $(1): eco.tcl"
	@LAYOUT_LEVEL=$(1) LAYOUT_DIR=build/$(1)/eco LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(ECO_SRC)/sdc/$(1).func.sdc ECO_BASE=build/$(1)/layout/10_finish.odb $(3) \
	 $$(PNR) -exit eco/eco.tcl > build/$(1)/eco/eco.log 2>&1 \
	 || { tail -n 20 build/$(1)/eco/eco.log; exit 1; }
	@cat build/$(1)/eco/eco.rpt
endef

ECO_BLOCK_VIEWS := LAYOUT_BLOCK_LEF=$(ECO_PART)/kbr_part.lef LAYOUT_BLOCK_LIB=$(ECO_PART)/kbr_part.lib \
                   LAYOUT_BLOCK_LIB_FF=$(ECO_PART)/kbr_part.ff.lib LAYOUT_BLOCK_LIB_TT=$(ECO_PART)/kbr_part.tt.lib

$(eval $(call eco_round,kbr_part,,))
$(eval $(call eco_round,kbr_top,$(ECO_PART)/kbr_part.lef $(ECO_PART)/kbr_part.lib $(ECO_PART)/kbr_part.ff.lib \
	$(ECO_PART)/kbr_part.tt.lib,$(ECO_BLOCK_VIEWS)))

# ------------------------------------------------------------------------------
# Partition of the revision
# ------------------------------------------------------------------------------

eco-kbr_part: $(ECO_PART)/final.gds $(ECO_PART)/kbr_part.lef $(ECO_PART)/kbr_part.lib \
              $(ECO_PART)/kbr_part.ff.lib $(ECO_PART)/kbr_part.tt.lib

$(ECO_PART)/final.gds: $(ECO_PART)/final.def scripts/def_to_gds.py flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --allow-empty 'fakeregfile_.*' --work $(ECO_PART)/klayout $< $@ \
	  > $(ECO_PART)/gds.log 2>&1 || { tail -n 20 $(ECO_PART)/gds.log; exit 1; }

# One corner a session, from constraints without the driving cell, as for
# the base revision.
# $(1) corner, $(2) view variables
define eco_abstract
$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
@echo "eco kbr_part: abstract.tcl, $1"
@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=$(ECO_PART) LAYOUT_THREADS=$(LAYOUT_THREADS) \
 LAYOUT_SDC=$(ECO_SRC)/sdc/kbr_part.func.views.sdc LAYOUT_CORNER=$1 $2 \
 $(PNR) -exit flow/abstract.tcl > $(ECO_PART)/abstract_$1.log 2>&1 \
 || { tail -n 20 $(ECO_PART)/abstract_$1.log; exit 1; }
endef

ECO_ABSTRACT_INPUTS := $(ECO_PART)/10_finish.odb $(ECO_SRC)/sdc/kbr_part.func.views.sdc flow/abstract.tcl

$(ECO_PART)/kbr_part.lef $(ECO_PART)/kbr_part.lib &: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract,SS,LAYOUT_VIEW_LEF=$(ECO_PART)/kbr_part.lef LAYOUT_VIEW_LIB=$(ECO_PART)/kbr_part.lib)

$(ECO_PART)/kbr_part.ff.lib: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract,FF,LAYOUT_VIEW_LIB=$@)

$(ECO_PART)/kbr_part.tt.lib: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract,TT,LAYOUT_VIEW_LIB=$@)

# ------------------------------------------------------------------------------
# Top of the revision
# ------------------------------------------------------------------------------

eco-kbr_top: $(ECO_TOP)/final.gds $(ECO_TOP)/kbr_top.lef $(ECO_TOP)/kbr_top_ss.lib $(ECO_TOP)/kbr_top_ff.lib \
             $(ECO_TOP)/kbr_top_tt.lib

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PART)/final.gds $(ECO_PART)/kbr_part.lef scripts/def_to_gds.py \
		flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	  --lef $(ECO_PART)/kbr_part.lef --gds $(ECO_PART)/final.gds \
	  --allow-empty 'fakeram.*' --work $(ECO_TOP)/klayout $< $@ \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }

# The top's own views, with the revision's partition views of each corner.
# $(1) corner, $(2) view variables
define eco_top_abstract
$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
@echo "eco kbr_top: abstract.tcl, $1"
@LAYOUT_LEVEL=kbr_top LAYOUT_DIR=$(ECO_TOP) LAYOUT_THREADS=$(LAYOUT_THREADS) \
 LAYOUT_SDC=$(ECO_SRC)/sdc/kbr_top.func.views.sdc LAYOUT_CORNER=$1 $2 $(ECO_BLOCK_VIEWS) \
 $(PNR) -exit flow/abstract.tcl > $(ECO_TOP)/abstract_$1.log 2>&1 \
 || { tail -n 20 $(ECO_TOP)/abstract_$1.log; exit 1; }
endef

ECO_TOP_ABSTRACT_INPUTS := $(ECO_TOP)/10_finish.odb $(ECO_SRC)/sdc/kbr_top.func.views.sdc flow/abstract.tcl \
                           $(ECO_PART)/kbr_part.lib $(ECO_PART)/kbr_part.ff.lib $(ECO_PART)/kbr_part.tt.lib

$(ECO_TOP)/kbr_top.lef $(ECO_TOP)/kbr_top_ss.lib &: $(ECO_TOP_ABSTRACT_INPUTS)
	$(call eco_top_abstract,SS,LAYOUT_VIEW_LEF=$(ECO_TOP)/kbr_top.lef LAYOUT_VIEW_LIB=$(ECO_TOP)/kbr_top_ss.lib)

$(ECO_TOP)/kbr_top_ff.lib: $(ECO_TOP_ABSTRACT_INPUTS)
	$(call eco_top_abstract,FF,LAYOUT_VIEW_LIB=$@)

$(ECO_TOP)/kbr_top_tt.lib: $(ECO_TOP_ABSTRACT_INPUTS)
	$(call eco_top_abstract,TT,LAYOUT_VIEW_LIB=$@)

# ------------------------------------------------------------------------------
# Hand-off views of the revision
# ------------------------------------------------------------------------------

ECO_VIEW_FILES := $(ECO_VIEWS)/kbr_top.gds $(ECO_VIEWS)/kbr_top.lef $(ECO_VIEWS)/kbr_top_ss.lib \
                  $(ECO_VIEWS)/kbr_top_ff.lib $(ECO_VIEWS)/kbr_top_tt.lib $(ECO_VIEWS)/kbr_top.v $(ECO_VIEWS)/kbr_top.spef \
                  $(ECO_VIEWS)/kbr_top.func.sdc $(ECO_VIEWS)/kbr_top.shift.sdc \
                  $(ECO_VIEWS)/kbr_part.gds $(ECO_VIEWS)/kbr_part.lef $(ECO_VIEWS)/kbr_part_ss.lib \
                  $(ECO_VIEWS)/kbr_part_ff.lib $(ECO_VIEWS)/kbr_part_tt.lib $(ECO_VIEWS)/kbr_part.v \
                  $(ECO_VIEWS)/kbr_part.spef

eco-views: $(ECO_VIEW_FILES)
	sha256sum $(ECO_VIEW_FILES) > $(ECO_VIEWS)/SHA256SUMS

$(ECO_VIEWS)/kbr_top.gds: $(ECO_TOP)/final.gds
$(ECO_VIEWS)/kbr_top.lef: $(ECO_TOP)/kbr_top.lef
$(ECO_VIEWS)/kbr_top_ss.lib: $(ECO_TOP)/kbr_top_ss.lib
$(ECO_VIEWS)/kbr_top_ff.lib: $(ECO_TOP)/kbr_top_ff.lib
$(ECO_VIEWS)/kbr_top_tt.lib: $(ECO_TOP)/kbr_top_tt.lib
$(ECO_VIEWS)/kbr_top.v: $(ECO_TOP)/final.v
$(ECO_VIEWS)/kbr_top.spef: $(ECO_TOP)/final.spef
$(ECO_VIEWS)/kbr_part.gds: $(ECO_PART)/final.gds
$(ECO_VIEWS)/kbr_part.lef: $(ECO_PART)/kbr_part.lef
$(ECO_VIEWS)/kbr_part_ss.lib: $(ECO_PART)/kbr_part.lib
$(ECO_VIEWS)/kbr_part_ff.lib: $(ECO_PART)/kbr_part.ff.lib
$(ECO_VIEWS)/kbr_part_tt.lib: $(ECO_PART)/kbr_part.tt.lib
$(ECO_VIEWS)/kbr_part.v: $(ECO_PART)/final.v
$(ECO_VIEWS)/kbr_part.spef: $(ECO_PART)/final.spef
$(filter-out %.sdc,$(ECO_VIEW_FILES)):
	mkdir -p $(@D) && cp $< $@

# The constraints as they stand on the revision's routed top.
$(ECO_VIEWS)/kbr_top.%.sdc: $(ECO_SRC)/sdc/kbr_top.%.sdc $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_PART)/kbr_part.lib \
                            scripts/resolve_sdc.tcl
	$(call resolve_sdc,$<,$(ECO_TOP)/final.v,$(ECO_TOP)/final.spef,$(ECO_PART)/kbr_part.lib)

# ------------------------------------------------------------------------------
# Checks of the revision
# ------------------------------------------------------------------------------

# Parasitics of each level, extracted from the revision's DEF.
# $(1) level, $(2) layout folder
define eco_extract
$(2)/final.spef: $(2)/final.def $(2)/final.v scripts/extract_parasitics.tcl $(ECO_PART)/kbr_part.lef
	@echo "eco $(1): extract"
	@EXTRACT_LEVEL=$(1) EXTRACT_DEF=$(2)/final.def EXTRACT_SPEF=$$@ \
	 EXTRACT_BLOCK_LEF=$(ECO_PART)/kbr_part.lef EXTRACT_THREADS=$(CHECK_THREADS) \
	 timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/extract_parasitics.tcl \
	   > $(2)/extract.log 2>&1 || { tail -n 20 $(2)/extract.log; exit 1; }
endef

$(eval $(call eco_extract,kbr_part,$(ECO_PART)))
$(eval $(call eco_extract,kbr_top,$(ECO_TOP)))

eco-checks: eco-check eco-vt-check eco-flat-timing eco-clock-check

eco-check: $(ECO_PART)/final.def $(ECO_TOP)/final.def
	@mkdir -p $(HIER_DIR)
	@status=0; \
	for level in kbr_part kbr_top; do \
	  python3 scripts/eco_check.py $$level build/$$level/layout/final.def build/$$level/eco/final.def \
	    --max-touched-pct $(ECO_TOUCHED) --max-move-um $(ECO_MOVE_UM) || status=1; \
	done > $(HIER_DIR)/eco_check.rpt 2>&1; \
	cat $(HIER_DIR)/eco_check.rpt; exit $$status

eco-vt-check: $(ECO_PART)/final.v $(ECO_TOP)/final.v
	@mkdir -p $(HIER_DIR)
	python3 scripts/vt_check.py --report $(HIER_DIR)/eco_vt_check.rpt \
	  kbr_part=$(ECO_PART)/final.v kbr_top=$(ECO_TOP)/final.v

eco-flat-timing: $(ECO_PART)/final.spef $(ECO_TOP)/final.spef $(ECO_SDC_FILES)
	@$(MAKE) --no-print-directory flat-timing-run HIER_DIR=build/hier/eco \
	  FLAT_PART_NETLIST=$(ECO_PART)/final.v FLAT_TOP_NETLIST=$(ECO_TOP)/final.v \
	  FLAT_PART_SPEF=$(ECO_PART)/final.spef FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
	  FLAT_SDC_DIR=$(ECO_SRC)/sdc

# Insertion, skew and the register files' clock offset on the revision
eco-clock-check: $(ECO_PART)/final.spef $(ECO_TOP)/final.spef $(ECO_SDC_FILES)
	@$(MAKE) --no-print-directory clock-check-run HIER_DIR=build/hier/eco \
	  FLAT_PART_NETLIST=$(ECO_PART)/final.v FLAT_TOP_NETLIST=$(ECO_TOP)/final.v \
	  FLAT_PART_SPEF=$(ECO_PART)/final.spef FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
	  FLAT_SDC_DIR=$(ECO_SRC)/sdc
