# ==============================================================================
# fast.mk: the 1,200 MHz speed grade, synthesis to views
# ==============================================================================

# The grade is laid out anew from the metal-only revision's sources with the
# grade's RTL patch, at its own constraints in sdc/fast. Its flow scripts are
# copies of flow/ with fast/flow.patch applied and fast/LEVEL.cfg.tcl added
# to each level's settings, so the released revisions' scripts and layouts
# stay as they are.

FAST            := build/fast
FAST_SRC        := $(FAST)/src
FAST_FLOW       := $(FAST)/flow
FAST_SDC_DIR    := sdc/fast
FAST_PART       := $(FAST)/kbr_part/layout
FAST_TOP        := $(FAST)/kbr_top/layout
FAST_VIEWS      := $(FAST)/kbr_top/views
FAST_RTL_PATCH  := fast/rtl.patch
FAST_FLOW_PATCH := fast/flow.patch

FAST_PART_NETLIST := $(FAST)/kbr_part/synth/kbr_part.v
FAST_TOP_NETLIST  := $(FAST)/kbr_top/synth/kbr_top.v
FAST_PART_RTL      = $(call design_files,$(FAST_SRC)/designs/kbr_part.json)
FAST_TOP_RTL       = $(call design_files,$(FAST_SRC)/design.json)

.PHONY: fast fast-src fast-synth fast-flow fast-place fast-kbr_part fast-kbr_top fast-images

fast: fast-kbr_part fast-kbr_top
fast-src: $(FAST_SRC)/inputs.sha256 $(FAST_SRC)/design.json
fast-synth: $(FAST_PART_NETLIST) $(FAST_TOP_NETLIST)
fast-flow: $(FAST_FLOW)/inputs.sha256 $(FAST_FLOW)/setup.tcl

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The metal-only revision's RTL, model, bench and cases with the grade's RTL
# patch. Expected outputs are the revision's, unchanged. The design files
# name the copies and the grade's period.
$(FAST_SRC)/inputs.sha256: $(METAL_SRC)/cases.sha256 FORCE
	@$(call content_stamp,$@,$(wildcard $(METAL_SRC)/rtl/*.sv $(METAL_SRC)/model/*.py $(METAL_SRC)/tb/*.sv \
	  $(METAL_SRC)/tb/macros/*.sv) $(METAL_SRC)/cases.sha256 $(METAL_SRC)/design.json \
	  $(METAL_SRC)/designs/kbr_part.json $(FAST_RTL_PATCH),)

$(FAST_SRC)/design.json $(FAST_SRC)/designs/kbr_part.json &: $(FAST_SRC)/inputs.sha256
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/model $(FAST_SRC)/tb $(FAST_SRC)/tests $(FAST_SRC)/designs $(FAST_SRC)/design.json
	mkdir -p $(FAST_SRC)/designs
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(METAL_SRC)/tests $(FAST_SRC)/
	cp $(METAL_SRC)/design.json $(FAST_SRC)/
	cp $(METAL_SRC)/designs/kbr_part.json $(FAST_SRC)/designs/
	patch -s -p1 -d $(FAST_SRC) < $(FAST_RTL_PATCH)
	sed -i -e 's#"$(METAL_SRC)/#"$(FAST_SRC)/#' -e 's#"$(FAST_SRC)/sdc/#"$(FAST_SDC_DIR)/#' \
	  -e 's#"\(period\|target\)_ns": 0.909#"\1_ns": 0.833#' $(FAST_SRC)/design.json $(FAST_SRC)/designs/kbr_part.json
	@for file in $(FAST_SRC)/design.json $(FAST_SRC)/designs/kbr_part.json; do \
	  grep -q '"period_ns": 0.833' $$file && ! grep -q '$(METAL_SRC)\|0\.909' $$file \
	    || { echo "$$file: paths or period not rewritten"; exit 1; }; \
	done
	cd $(FAST_SRC) && sha256sum -c --quiet $(CURDIR)/$(METAL_SRC)/cases.sha256

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The base's script and margin, at the grade's constraints
$(FAST)/kbr_part/synth/inputs.sha256: $(FAST_SRC)/designs/kbr_part.json FORCE
	@$(call content_stamp,$@,$(FAST_PART_RTL) $(SYNTH_SCRIPT) $(FAST_SDC_DIR)/kbr_part.func.sdc $(PART_MACRO_LIBS),$(TOOL_VERSIONS) $(CELL_LIBS) margin $(SYNTH_MARGIN_PS))

$(FAST_PART_NETLIST): $(FAST)/kbr_part/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(FAST_PART_RTL) > $(@D)/files.f
	$(call synthesize,kbr_part,$(@D),$(FAST_SDC_DIR)/kbr_part.func.sdc,$(@D)/files.f,$(CELL_LIBS) $(PART_MACRO_LIBS),)
	cat $(@D)/cells_by_vt.rpt

$(FAST)/kbr_top/synth/inputs.sha256: $(FAST_SRC)/design.json FORCE
	@$(call content_stamp,$@,$(FAST_TOP_RTL) $(SYNTH_SCRIPT) $(FAST_SDC_DIR)/kbr_top.func.sdc $(TOP_MACRO_LIBS),$(TOOL_VERSIONS) $(CELL_LIBS) margin $(SYNTH_MARGIN_PS))

$(FAST_TOP_NETLIST): $(FAST)/kbr_top/synth/inputs.sha256
	rm -f $@
	printf '%s\n' $(FAST_TOP_RTL) > $(@D)/files.f
	$(call synthesize,kbr_top,$(@D),$(FAST_SDC_DIR)/kbr_top.func.sdc,$(@D)/files.f,$(CELL_LIBS) $(TOP_MACRO_LIBS),kbr_part)
	cat $(@D)/cells_by_vt.rpt

# The synthesized partition against the grade's RTL
.PHONY: fast-equiv
fast-equiv: $(FAST)/kbr_part/synth/equiv.passed

$(FAST)/kbr_part/synth/equiv.passed: $(FAST_PART_NETLIST)
	rm -f $@
	$(call equivalence,kbr_part,$(BUILD_DIR)/fast/kbr_part/synth/equiv,$(FAST_PART_NETLIST),$(FAST)/kbr_part/synth/reference.v,$(FAST)/kbr_part/synth/stages,$(CELL_LIBS) $(PART_MACRO_LIBS),clk,,on)
	touch $@

# ------------------------------------------------------------------------------
# Flow scripts of the grade
# ------------------------------------------------------------------------------

FAST_FLOW_INPUTS := $(wildcard flow/*.tcl) $(FAST_FLOW_PATCH) fast/kbr_part.cfg.tcl fast/kbr_top.cfg.tcl

$(FAST_FLOW)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(FAST_FLOW_INPUTS),)

$(FAST_FLOW)/setup.tcl: $(FAST_FLOW)/inputs.sha256
	rm -f $(FAST_FLOW)/*.tcl
	cp flow/*.tcl $(FAST_FLOW)/
	patch -s -p1 -d $(FAST_FLOW) < $(FAST_FLOW_PATCH)
	for level in kbr_part kbr_top; do cat fast/$$level.cfg.tcl >> $(FAST_FLOW)/$$level.cfg.tcl || exit 1; done

# The other copies are written by the same recipe, so that a stage that names
# one of them waits for it under make -j.
$(filter-out $(FAST_FLOW)/setup.tcl,$(addprefix $(FAST_FLOW)/,$(notdir $(wildcard flow/*.tcl)))): $(FAST_FLOW)/setup.tcl ;

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

FAST_COMMON          := $(FAST_FLOW)/setup.tcl $(FAST_FLOW)/asap7.cfg.tcl
FAST_NETLIST_kbr_part := $(FAST_PART_NETLIST)
FAST_NETLIST_kbr_top  := $(FAST_TOP_NETLIST)
FAST_SDC_kbr_part     := $(FAST_SDC_DIR)/kbr_part.func.sdc
FAST_SDC_kbr_top      := $(FAST_SDC_DIR)/kbr_top.func.sdc
FAST_VIEW_SDC_kbr_part := build/sdc/fast/kbr_part.func.views.sdc
FAST_VIEW_SDC_kbr_top  := build/sdc/fast/kbr_top.func.views.sdc

FAST_BLOCK_LEF      := $(FAST_PART)/kbr_part.lef
FAST_BLOCK_LIB      := $(FAST_PART)/kbr_part.lib
FAST_BLOCK_LIB_FF   := $(FAST_PART)/kbr_part.ff.lib
FAST_BLOCK_LIB_TT   := $(FAST_PART)/kbr_part.tt.lib
FAST_ROUTE_LIB      := $(FAST_PART)/kbr_part.route.lib
FAST_ROUTE_LIB_FF   := $(FAST_PART)/kbr_part.route.ff.lib
FAST_BLOCKS_kbr_part :=
FAST_BLOCKS_kbr_top  := $(FAST_BLOCK_LEF) $(FAST_ROUTE_LIB)

# As layout_stage in flow/layout.mk, on the grade's scripts and folders.
# $(1) level, $(2) database, $(3) script, $(4) further inputs
define fast_stage
$(FAST)/$(1)/layout/$(2).inputs: $(FAST_FLOW)/setup.tcl $(4) $(FAST_BLOCKS_$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(FAST_COMMON) $(FAST_FLOW)/$(1).cfg.tcl $(FAST_FLOW)/$(3) $(4) $(FAST_BLOCKS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FAST)/$(1)/layout/$(2).odb: $(FAST)/$(1)/layout/$(2).inputs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "fast $(1): $(3)"
	@LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(FAST)/$(1)/layout LAYOUT_THREADS=$(or $(LAYOUT_THREADS_$(2)),$(LAYOUT_THREADS)) \
	 LAYOUT_NETLIST=$(FAST_NETLIST_$(1)) LAYOUT_SDC=$(FAST_SDC_$(1)) \
	 LAYOUT_BLOCK_LEF=$(FAST_BLOCK_LEF) \
	 LAYOUT_BLOCK_LIB=$(if $(filter 10_finish,$(2)),$(FAST_BLOCK_LIB),$(FAST_ROUTE_LIB)) \
	 LAYOUT_BLOCK_LIB_FF=$(if $(filter 10_finish,$(2)),$(FAST_BLOCK_LIB_FF),$(FAST_ROUTE_LIB_FF)) \
	 /usr/bin/time -f "$(2) %e s %M kB" -a -o $(FAST)/$(1)/layout/stage_times.log \
	 $$(PNR) -exit $(FAST_FLOW)/$(3) > $(FAST)/$(1)/layout/$(2).log 2>&1 \
	 || { tail -n 20 $(FAST)/$(1)/layout/$(2).log; exit 1; }
endef

# $(1) level, $(2) inputs of the tree and later stages, $(3) inputs of the finish
define fast_level
$(call fast_stage,$(1),1_floorplan,floorplan.tcl,$(FAST_NETLIST_$(1)))
$(call fast_stage,$(1),2_pdn,pdn.tcl,$(FAST)/$(1)/layout/1_floorplan.odb)
$(call fast_stage,$(1),3_scan_swap,scan_swap.tcl,$(FAST)/$(1)/layout/2_pdn.odb)
$(call fast_stage,$(1),4_global_place,global_place.tcl,$(FAST)/$(1)/layout/3_scan_swap.odb $(FAST_SDC_$(1)))
$(call fast_stage,$(1),5_scan_stitch,scan_stitch.tcl,$(FAST)/$(1)/layout/4_global_place.odb $(FAST_SDC_$(1)))
$(call fast_stage,$(1),6_detail_place,detail_place.tcl,$(FAST)/$(1)/layout/5_scan_stitch.odb $(FAST_SDC_$(1)))
$(call fast_stage,$(1),7_cts,cts.tcl,$(FAST)/$(1)/layout/6_detail_place.odb $(FAST_SDC_$(1)) $(2))
$(call fast_stage,$(1),8_global_route,global_route.tcl,$(FAST)/$(1)/layout/7_cts.odb $(FAST_SDC_$(1)) $(2))
$(call fast_stage,$(1),9_detail_route,detail_route.tcl,$(FAST)/$(1)/layout/8_global_route.odb $(FAST_SDC_$(1)) $(2))
$(call fast_stage,$(1),9_spares,spares.tcl,$(FAST)/$(1)/layout/9_detail_route.odb $(FAST_FLOW)/$(1).spares.tcl)
$(call fast_stage,$(1),10_finish,finish.tcl,$(FAST)/$(1)/layout/9_spares.odb $(FAST_SDC_$(1)) $(FAST_FLOW)/vt_swap.tcl $(3))

$(FAST)/$(1)/layout/final.def $(FAST)/$(1)/layout/final.v: $(FAST)/$(1)/layout/10_finish.odb ;

.PHONY: fast-place-$(1) fast-cts-$(1) fast-global-route-$(1) fast-detail-route-$(1)
fast-place-$(1): $(FAST)/$(1)/layout/6_detail_place.odb
fast-cts-$(1): $(FAST)/$(1)/layout/7_cts.odb
fast-global-route-$(1): $(FAST)/$(1)/layout/8_global_route.odb
fast-detail-route-$(1): $(FAST)/$(1)/layout/9_detail_route.odb
endef

$(eval $(call fast_level,kbr_part,,))
$(eval $(call fast_level,kbr_top,$(FAST_ROUTE_LIB_FF) $(FAST_PART)/cts.rpt,$(FAST_BLOCK_LIB) $(FAST_BLOCK_LIB_FF) $(FAST_PART)/cts.rpt))

fast-place: fast-place-kbr_part fast-place-kbr_top

$(FAST_PART)/cts.rpt: $(FAST_PART)/7_cts.odb ;
$(FAST_TOP)/bundles.rpt: $(FAST_TOP)/10_finish.odb ;

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

fast-kbr_part: $(FAST_PART)/final.gds $(FAST_PART)/final.png $(FAST_BLOCK_LEF) $(FAST_BLOCK_LIB) \
               $(FAST_BLOCK_LIB_FF) $(FAST_BLOCK_LIB_TT)

$(FAST_PART)/final.gds: $(FAST_PART)/final.def scripts/def_to_gds.py flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --allow-empty 'fakeregfile_.*' --work $(FAST_PART)/klayout $< $@ \
	  > $(FAST_PART)/gds.log 2>&1 || { tail -n 20 $(FAST_PART)/gds.log; exit 1; }

# One corner a session, from constraints without the driving cell.
# $(1) level folder, $(2) level, $(3) corner, $(4) view variables
define fast_abstract
$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
@mkdir -p $(FAST_VIEWS)
@echo "fast $(2): abstract.tcl, $(3)"
@LAYOUT_LEVEL=$(2) LAYOUT_DIR=$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) \
 LAYOUT_SDC=$(FAST_VIEW_SDC_$(2)) LAYOUT_CORNER=$(3) $(4) \
 $(PNR) -exit $(FAST_FLOW)/abstract.tcl > $(1)/abstract_$(3)$(5).log 2>&1 \
 || { tail -n 20 $(1)/abstract_$(3)$(5).log; exit 1; }
endef

FAST_PART_ABSTRACT_INPUTS := $(FAST_PART)/10_finish.odb $(FAST_VIEW_SDC_kbr_part) $(FAST_FLOW)/abstract.tcl
FAST_ROUTE_ABSTRACT_INPUTS := $(FAST_PART)/9_detail_route.odb $(FAST_VIEW_SDC_kbr_part) $(FAST_FLOW)/abstract.tcl

$(FAST_BLOCK_LEF) $(FAST_BLOCK_LIB) &: $(FAST_PART_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_PART),kbr_part,SS,LAYOUT_VIEW_LEF=$(FAST_BLOCK_LEF) LAYOUT_VIEW_LIB=$(FAST_BLOCK_LIB),)

$(FAST_BLOCK_LIB_FF): $(FAST_PART_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_PART),kbr_part,FF,LAYOUT_VIEW_LIB=$@,)

$(FAST_BLOCK_LIB_TT): $(FAST_PART_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_PART),kbr_part,TT,LAYOUT_VIEW_LIB=$@,)

# Views of the routed partition before its spare cells, for the top's layout
$(FAST_ROUTE_LIB): $(FAST_ROUTE_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_PART),kbr_part,SS,LAYOUT_VIEW_DB=9_detail_route.odb LAYOUT_VIEW_LIB=$@,_route)

$(FAST_ROUTE_LIB_FF): $(FAST_ROUTE_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_PART),kbr_part,FF,LAYOUT_VIEW_DB=9_detail_route.odb LAYOUT_VIEW_LIB=$@,_route)

# The partition's own LEF is the one that the top's stages read before the
# partition's spare cells, as for the base.
$(FAST_PART)/final.png: $(FAST_PART)/final.def flow/final_image.tcl
	LAYOUT_LEVEL=kbr_part LAYOUT_DIR=$(FAST_PART) QT_QPA_PLATFORM=offscreen \
	 openroad -threads $(LAYOUT_THREADS) -exit -no_splash flow/final_image.tcl > $(FAST_PART)/final_image.log 2>&1 \
	 || { tail -n 20 $(FAST_PART)/final_image.log; exit 1; }

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------

fast-kbr_top: $(FAST_TOP)/final.gds $(FAST_TOP)/final.png $(FAST_VIEWS)/kbr_top.lef $(FAST_VIEWS)/kbr_top_ss.lib \
              $(FAST_VIEWS)/kbr_top_ff.lib $(FAST_VIEWS)/kbr_top_tt.lib

$(FAST_TOP)/final.gds: $(FAST_TOP)/final.def $(FAST_PART)/final.gds $(FAST_BLOCK_LEF) scripts/def_to_gds.py flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	  --lef $(FAST_BLOCK_LEF) --gds $(FAST_PART)/final.gds \
	  --allow-empty 'fakeram.*' --work $(FAST_TOP)/klayout $< $@ \
	  > $(FAST_TOP)/gds.log 2>&1 || { tail -n 20 $(FAST_TOP)/gds.log; exit 1; }

$(FAST_TOP)/final.png: $(FAST_TOP)/final.def flow/final_image.tcl $(FAST_BLOCK_LEF)
	LAYOUT_LEVEL=kbr_top LAYOUT_DIR=$(FAST_TOP) LAYOUT_BLOCK_LEF=$(FAST_BLOCK_LEF) \
	 LAYOUT_BLOCK_LIB=$(FAST_BLOCK_LIB) QT_QPA_PLATFORM=offscreen \
	 openroad -threads $(LAYOUT_THREADS) -exit -no_splash flow/final_image.tcl > $(FAST_TOP)/final_image.log 2>&1 \
	 || { tail -n 20 $(FAST_TOP)/final_image.log; exit 1; }

FAST_BLOCK_VIEWS := LAYOUT_BLOCK_LEF=$(FAST_BLOCK_LEF) LAYOUT_BLOCK_LIB=$(FAST_BLOCK_LIB) \
                    LAYOUT_BLOCK_LIB_FF=$(FAST_BLOCK_LIB_FF) LAYOUT_BLOCK_LIB_TT=$(FAST_BLOCK_LIB_TT)
FAST_TOP_ABSTRACT_INPUTS := $(FAST_TOP)/10_finish.odb $(FAST_VIEW_SDC_kbr_top) $(FAST_FLOW)/abstract.tcl \
                            $(FAST_BLOCK_LIB) $(FAST_BLOCK_LIB_FF) $(FAST_BLOCK_LIB_TT)

$(FAST_VIEWS)/kbr_top.lef $(FAST_VIEWS)/kbr_top_ss.lib &: $(FAST_TOP_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_TOP),kbr_top,SS,$(FAST_BLOCK_VIEWS) LAYOUT_VIEW_LEF=$(FAST_VIEWS)/kbr_top.lef LAYOUT_VIEW_LIB=$(FAST_VIEWS)/kbr_top_ss.lib,)

$(FAST_VIEWS)/kbr_top_ff.lib: $(FAST_TOP_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_TOP),kbr_top,FF,$(FAST_BLOCK_VIEWS) LAYOUT_VIEW_LIB=$@,)

$(FAST_VIEWS)/kbr_top_tt.lib: $(FAST_TOP_ABSTRACT_INPUTS)
	$(call fast_abstract,$(FAST_TOP),kbr_top,TT,$(FAST_BLOCK_VIEWS) LAYOUT_VIEW_LIB=$@,)

# ------------------------------------------------------------------------------
# Worst paths by class
# ------------------------------------------------------------------------------

# At placement or global route, ahead of the routing that the grade's
# closure is judged on. FAST_CLASS_STAGE names the database.
FAST_CLASS_STAGE ?= 6_detail_place

.PHONY: fast-paths-kbr_part fast-paths-kbr_top
fast-paths-kbr_part fast-paths-kbr_top: fast-paths-%: $(FAST)/%/layout/$(FAST_CLASS_STAGE).odb scripts/path_classes.tcl
	@LAYOUT_LEVEL=$* LAYOUT_DIR=$(FAST)/$*/layout LAYOUT_FLOW=$(FAST_FLOW) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(FAST_SDC_$*) LAYOUT_BLOCK_LEF=$(FAST_BLOCK_LEF) LAYOUT_BLOCK_LIB=$(FAST_ROUTE_LIB) \
	 CLASS_STAGE=$(FAST_CLASS_STAGE) CLASS_REPORT=$(FAST)/$*/layout/paths_$(FAST_CLASS_STAGE).rpt \
	 $(PNR) -exit scripts/path_classes.tcl > $(FAST)/$*/layout/paths_$(FAST_CLASS_STAGE).log 2>&1 \
	 || { tail -n 20 $(FAST)/$*/layout/paths_$(FAST_CLASS_STAGE).log; exit 1; }
	@cat $(FAST)/$*/layout/paths_$(FAST_CLASS_STAGE).rpt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

FAST_VIEW_FILES := $(FAST_VIEWS)/kbr_top.gds $(FAST_VIEWS)/kbr_top.lef $(FAST_VIEWS)/kbr_top_ss.lib \
                   $(FAST_VIEWS)/kbr_top_ff.lib $(FAST_VIEWS)/kbr_top_tt.lib $(FAST_VIEWS)/kbr_top.v \
                   $(FAST_VIEWS)/kbr_top.spef $(FAST_VIEWS)/kbr_top.func.sdc $(FAST_VIEWS)/kbr_top.shift.sdc \
                   $(FAST_VIEWS)/kbr_part.gds $(FAST_VIEWS)/kbr_part.lef $(FAST_VIEWS)/kbr_part_ss.lib \
                   $(FAST_VIEWS)/kbr_part_ff.lib $(FAST_VIEWS)/kbr_part_tt.lib $(FAST_VIEWS)/kbr_part.v \
                   $(FAST_VIEWS)/kbr_part.spef

.PHONY: fast-views
fast-views: $(FAST_VIEW_FILES)
	sha256sum $(FAST_VIEW_FILES) > $(FAST_VIEWS)/SHA256SUMS

$(FAST_VIEWS)/kbr_top.gds: $(FAST_TOP)/final.gds
$(FAST_VIEWS)/kbr_top.v: $(FAST_TOP)/final.v
$(FAST_VIEWS)/kbr_top.spef: $(FAST_TOP)/final.spef
$(FAST_VIEWS)/kbr_part.gds: $(FAST_PART)/final.gds
$(FAST_VIEWS)/kbr_part.lef: $(FAST_BLOCK_LEF)
$(FAST_VIEWS)/kbr_part_ss.lib: $(FAST_BLOCK_LIB)
$(FAST_VIEWS)/kbr_part_ff.lib: $(FAST_BLOCK_LIB_FF)
$(FAST_VIEWS)/kbr_part_tt.lib: $(FAST_BLOCK_LIB_TT)
$(FAST_VIEWS)/kbr_part.v: $(FAST_PART)/final.v
$(FAST_VIEWS)/kbr_part.spef: $(FAST_PART)/final.spef
$(FAST_VIEWS)/kbr_top.gds $(FAST_VIEWS)/kbr_top.v $(FAST_VIEWS)/kbr_top.spef $(FAST_VIEWS)/kbr_part.gds \
$(FAST_VIEWS)/kbr_part.lef $(FAST_VIEWS)/kbr_part_ss.lib $(FAST_VIEWS)/kbr_part_ff.lib $(FAST_VIEWS)/kbr_part_tt.lib \
$(FAST_VIEWS)/kbr_part.v $(FAST_VIEWS)/kbr_part.spef:
	mkdir -p $(@D) && cp $< $@

# The constraints as they stand on the grade's routed top
$(FAST_VIEWS)/kbr_top.%.sdc: $(FAST_SDC_DIR)/kbr_top.%.sdc $(FAST_TOP)/final.v $(FAST_TOP)/final.spef $(FAST_BLOCK_LIB) \
                             scripts/resolve_sdc.tcl
	$(call resolve_sdc,$<,$(FAST_TOP)/final.v,$(FAST_TOP)/final.spef,$(FAST_BLOCK_LIB))

# ------------------------------------------------------------------------------
# Checks of the grade
# ------------------------------------------------------------------------------

FAST_HIER := build/hier/fast

# $(1) level, $(2) layout folder
define fast_extract
$(2)/final.spef: $(2)/final.def $(2)/final.v scripts/extract_parasitics.tcl $(FAST_BLOCK_LEF)
	@echo "fast $(1): extract"
	@EXTRACT_LEVEL=$(1) EXTRACT_DEF=$(2)/final.def EXTRACT_SPEF=$$@ \
	 EXTRACT_BLOCK_LEF=$(FAST_BLOCK_LEF) EXTRACT_THREADS=$(CHECK_THREADS) \
	 timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/extract_parasitics.tcl \
	   > $(2)/extract.log 2>&1 || { tail -n 20 $(2)/extract.log; exit 1; }
endef

$(eval $(call fast_extract,kbr_part,$(FAST_PART)))
$(eval $(call fast_extract,kbr_top,$(FAST_TOP)))

FAST_FLAT := HIER_DIR=$(FAST_HIER) FLAT_PART_NETLIST=$(FAST_PART)/final.v FLAT_TOP_NETLIST=$(FAST_TOP)/final.v \
             FLAT_PART_SPEF=$(FAST_PART)/final.spef FLAT_TOP_SPEF=$(FAST_TOP)/final.spef FLAT_SDC_DIR=$(FAST_SDC_DIR)

# The register files' clock offset window of the grade, from its routed
# layout by lane: at SS the offset plus the write paths' setup slack was
# 306.2 ps at least, and at FF the offset less the hold slack into the
# files 34.7 ps at most (section 1,200 MHz speed grade of the block
# specification). The released revisions keep their own bounds.
FAST_OFFSET_MIN ?= 35.0
FAST_OFFSET_MAX ?= 300.0

.PHONY: fast-checks fast-flat-timing fast-clock-check fast-vt-check fast-utilization-check fast-footprint-check \
        fast-sources-check fast-scan-sim fast-four-state

fast-checks: fast-flat-timing fast-clock-check fast-vt-check fast-utilization-check fast-footprint-check \
             fast-sources-check fast-scan-sim fast-four-state fast-equiv-rtl

fast-flat-timing: $(FAST_PART)/final.spef $(FAST_TOP)/final.spef
	@$(MAKE) --no-print-directory flat-timing-run $(FAST_FLAT)

# Insertion, skew and the files' offset at SS against its upper bound, then
# at FF against its lower bound, with the room that each lane's paths leave.
fast-clock-check: $(FAST_PART)/final.spef $(FAST_TOP)/final.spef
	@CLOCK_WINDOW=1 CLOCK_OFFSET_MAX=$(FAST_OFFSET_MAX) \
	 $(MAKE) --no-print-directory clock-check-run CLOCK_CORNER=SS $(FAST_FLAT)
	@CLOCK_WINDOW=1 CLOCK_OFFSET_MIN=$(FAST_OFFSET_MIN) \
	 $(MAKE) --no-print-directory clock-check-run CLOCK_CORNER=FF $(FAST_FLAT)

fast-vt-check: $(FAST_PART)/final.v $(FAST_TOP)/final.v
	@mkdir -p $(FAST_HIER)
	python3 scripts/vt_check.py --report $(FAST_HIER)/vt_check.rpt \
	  kbr_part=$(FAST_PART)/final.v kbr_top=$(FAST_TOP)/final.v

fast-utilization-check: $(FAST_PART)/final.def $(FAST_TOP)/final.def
	@mkdir -p $(FAST_HIER)
	@rm -f $(FAST_HIER)/utilization.rpt
	@status=0; \
	for level in kbr_part kbr_top; do \
	  target=$$(awk '$$1 == "utilization" { print $$2 / 100 }' $(FAST)/$$level/layout/floorplan.rpt); \
	  python3 scripts/check_floorplan.py --utilization-only --flow $(FAST_FLOW) --block-lef $(FAST_BLOCK_LEF) \
	    --target $$target $$level $(FAST)/$$level/layout/final.def >> $(FAST_HIER)/utilization.rpt 2>&1 || status=1; \
	done; \
	cat $(FAST_HIER)/utilization.rpt; \
	exit $$status

# Outline, macro places and orientations and pins against the base's
fast-footprint-check: $(FAST_PART)/final.def $(FAST_TOP)/final.def
	@mkdir -p $(FAST_HIER)
	@status=0; \
	for level in kbr_part kbr_top; do \
	  python3 scripts/footprint_check.py $$level build/$$level/layout/final.def $(FAST)/$$level/layout/final.def \
	    || status=1; \
	done > $(FAST_HIER)/footprint_check.rpt 2>&1; \
	cat $(FAST_HIER)/footprint_check.rpt; exit $$status

# The drop analysis takes the base's feed points, so the grade's straps must
# give the same ones.
fast-sources-check: $(FAST_TOP)/final.def scripts/power_sources.py
	@mkdir -p $(FAST_HIER)
	python3 scripts/power_sources.py --net VDD --net VSS $< $(FAST_HIER)/kbr_top.sources.toml
	diff -I "^#" signoff/kbr_top.sources.toml $(FAST_HIER)/kbr_top.sources.toml && echo "feed points equal to the base's"

fast-scan-sim: $(FAST_PART)/6_detail_place.odb $(FAST_TOP)/6_detail_place.odb
	@$(MAKE) --no-print-directory scan-sim-run SCAN_DIR=$(VERIF_DIR)/fast/scan \
	  SCAN_PART_NETLIST=$(FAST_PART)/6_detail_place.v SCAN_TOP_NETLIST=$(FAST_TOP)/6_detail_place.v \
	  SCAN_PART_CHAINS=$(FAST_PART)/scan_chains.rpt SCAN_TOP_CHAINS=$(FAST_TOP)/scan_chains.rpt

# The grade's lane against the metal-only revision's, by induction over a
# relation of their registers, since the equivalence tool's sequential check
# of the partition gave no answer. Each run starts in the relation, which
# no tool checks (run record "Speed grade, loop trial").
.PHONY: fast-equiv-rtl
fast-equiv-rtl: $(FAST_SRC)/design.json $(METAL_SRC)/cases.sha256
	VERILATE="$(SIM_COMPILE)" sh tests/fast_equiv.sh $(METAL_SRC)/rtl $(FAST_SRC)/rtl $(VERIF_DIR)/fast_equiv

fast-four-state: $(FAST_SRC)/design.json
	@$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(VERIF_DIR)/fast/four_state \
	  FOUR_STATE_RTL="$(FAST_TOP_RTL)"

# ------------------------------------------------------------------------------
# Sign-off of the grade
# ------------------------------------------------------------------------------

.PHONY: signoff-fast signoff-part-fast signoff-top-fast fast-bench
signoff-fast: signoff-part-fast signoff-top-fast fast-checks fast-views

signoff-part-fast: fast-src $(FAST_PART_NETLIST) fast-kbr_part macro-libs
	$(SIGNOFF_RUN) signoff/kbr_part.fast.toml -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-top-fast: signoff-part-fast $(FAST_TOP_NETLIST) fast-kbr_top macro-libs
	$(SIGNOFF_RUN) signoff/kbr_top.fast.toml -j $(JOBS) $(SIGNOFF_FLAGS)

# Lock, design file and bench on the grade's RTL, in a folder of their own
fast-bench: fast-src macro-libs
	signoff run signoff/kbr_top.fast.toml --only lock,design,bench -j $(JOBS) --out build/signoff-fast-bench

# Each new check of the grade is seen to fail on a broken input.
.PHONY: fast-checks-test
fast-checks-test:
	tests/footprint_check_bad.sh
	VERILATE="$(SIM_COMPILE)" sh tests/fast_equiv_bad.sh $(METAL_SRC)/rtl $(FAST_SRC)/rtl
	PNR="$(PNR)" tests/path_classes_bad.sh
	tests/clock_tree_bad.sh

# The partition's scan-input hold start, measured on the grade's routed top
.PHONY: fast-scan-route
fast-scan-route: $(FAST_TOP)/final.spef $(FAST_BLOCK_LIB_FF)
	@mkdir -p $(FAST_HIER)
	@SCAN_NETLIST=$(FAST_TOP)/final.v SCAN_SPEF=$(FAST_TOP)/final.spef SCAN_PART_LIB=$(FAST_BLOCK_LIB_FF) \
	 SCAN_SDC=$(FAST_SDC_DIR)/kbr_top.func.sdc SCAN_REPORT=$(FAST_HIER)/scan_route.rpt \
	 timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/scan_route.tcl > $(FAST_HIER)/scan_route.log 2>&1 \
	 || { tail -n 20 $(FAST_HIER)/scan_route.log; exit 1; }
	@tail -n 1 $(FAST_HIER)/scan_route.rpt
