# ==============================================================================
# layout.mk: floorplan to final views of each level
# ==============================================================================

LAYOUT_LEVELS   := kbr_part kbr_top
LAYOUT_THREADS  ?= 4

LAYOUT_NETLIST_kbr_part ?= build/kbr_part/synth/kbr_part.v
LAYOUT_NETLIST_kbr_top  ?= build/kbr_top/synth/kbr_top.v
LAYOUT_SDC_kbr_part     ?= sdc/kbr_part.func.sdc
LAYOUT_SDC_kbr_top      ?= sdc/kbr_top.func.sdc

LAYOUT_VIEW_SDC_kbr_part ?= build/sdc/kbr_part.func.views.sdc
LAYOUT_VIEW_SDC_kbr_top  ?= build/sdc/kbr_top.func.views.sdc

LAYOUT_BLOCK_LEF    := build/kbr_part/layout/kbr_part.lef
LAYOUT_BLOCK_LIB    := build/kbr_part/layout/kbr_part.lib
LAYOUT_BLOCK_LIB_FF := build/kbr_part/layout/kbr_part.ff.lib
LAYOUT_BLOCK_LIB_TT := build/kbr_part/layout/kbr_part.tt.lib
LAYOUT_COMMON       := flow/setup.tcl flow/asap7.cfg.tcl

# The spare cells' tie nets move the partition's views in their last digits
# only, so the top is placed and routed against views of the partition as
# routed before its spares, and it keeps its own layout when they change.
LAYOUT_ROUTE_LIB    := build/kbr_part/layout/kbr_part.route.lib
LAYOUT_ROUTE_LIB_FF := build/kbr_part/layout/kbr_part.route.ff.lib
LAYOUT_BLOCKS_kbr_part :=
LAYOUT_BLOCKS_kbr_top  := $(LAYOUT_BLOCK_LEF) $(LAYOUT_ROUTE_LIB)

.PHONY: layout layout-images layout-check layout-test FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes. Its
# .inputs file holds their checksums and is rewritten only when they differ.
# $(1) level, $(2) database, $(3) script, $(4) further inputs
define layout_stage
build/$(1)/layout/$(2).inputs: $(LAYOUT_COMMON) flow/$(1).cfg.tcl flow/$(3) $(4) $(LAYOUT_BLOCKS_$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/layout/$(2).odb: build/$(1)/layout/$(2).inputs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "layout $(1): $(3)"
	@LAYOUT_LEVEL=$(1) LAYOUT_DIR=build/$(1)/layout LAYOUT_THREADS=$(or $(LAYOUT_THREADS_$(2)),$(LAYOUT_THREADS)) \
	 LAYOUT_NETLIST=$(LAYOUT_NETLIST_$(1)) LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
	 LAYOUT_BLOCK_LEF=$(LAYOUT_BLOCK_LEF) \
	 LAYOUT_BLOCK_LIB=$(if $(filter 10_finish,$(2)),$(LAYOUT_BLOCK_LIB),$(LAYOUT_ROUTE_LIB)) \
	 LAYOUT_BLOCK_LIB_FF=$(if $(filter 10_finish,$(2)),$(LAYOUT_BLOCK_LIB_FF),$(LAYOUT_ROUTE_LIB_FF)) \
	 /usr/bin/time -f "$(2) %e s %M kB" -a -o build/$(1)/layout/stage_times.log \
	 $$(PNR) -exit flow/$(3) > build/$(1)/layout/$(2).log 2>&1 \
	 || { tail -n 20 build/$(1)/layout/$(2).log; exit 1; }
endef

define layout_level
$(call layout_stage,$(1),1_floorplan,floorplan.tcl,$(LAYOUT_NETLIST_$(1)))
$(call layout_stage,$(1),2_pdn,pdn.tcl,build/$(1)/layout/1_floorplan.odb)
$(call layout_stage,$(1),3_scan_swap,scan_swap.tcl,build/$(1)/layout/2_pdn.odb)
$(call layout_stage,$(1),4_global_place,global_place.tcl,build/$(1)/layout/3_scan_swap.odb $(LAYOUT_SDC_$(1)))
$(call layout_stage,$(1),5_scan_stitch,scan_stitch.tcl,build/$(1)/layout/4_global_place.odb $(LAYOUT_SDC_$(1)))
$(call layout_stage,$(1),6_detail_place,detail_place.tcl,build/$(1)/layout/5_scan_stitch.odb $(LAYOUT_SDC_$(1)))

.PHONY: floorplan-$(1) pdn-$(1) place-$(1)
floorplan-$(1): build/$(1)/layout/1_floorplan.odb
pdn-$(1): build/$(1)/layout/2_pdn.odb
place-$(1): build/$(1)/layout/6_detail_place.odb
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# ------------------------------------------------------------------------------
# Clock tree to final views of the partition
# ------------------------------------------------------------------------------

# Detailed routing runs alone and may take twice the threads, as does the
# routing of the spare groups' tie nets.
LAYOUT_THREADS_9_detail_route ?= 8
LAYOUT_THREADS_9_spares       ?= 8

PART_LAYOUT := build/kbr_part/layout

$(eval $(call layout_stage,kbr_part,7_cts,cts.tcl,$(PART_LAYOUT)/6_detail_place.odb $(LAYOUT_SDC_kbr_part)))
$(eval $(call layout_stage,kbr_part,8_global_route,global_route.tcl,$(PART_LAYOUT)/7_cts.odb $(LAYOUT_SDC_kbr_part)))
$(eval $(call layout_stage,kbr_part,9_detail_route,detail_route.tcl,$(PART_LAYOUT)/8_global_route.odb $(LAYOUT_SDC_kbr_part)))
$(eval $(call layout_stage,kbr_part,9_spares,spares.tcl,$(PART_LAYOUT)/9_detail_route.odb flow/kbr_part.spares.tcl))
$(eval $(call layout_stage,kbr_part,10_finish,finish.tcl,$(PART_LAYOUT)/9_spares.odb $(LAYOUT_SDC_kbr_part) flow/vt_swap.tcl))

$(PART_LAYOUT)/final.def $(PART_LAYOUT)/final.v: $(PART_LAYOUT)/10_finish.odb ;
$(PART_LAYOUT)/cts.rpt: $(PART_LAYOUT)/7_cts.odb ;

# The register files have no GDS, so their cells stay as the LEF draws them.
$(PART_LAYOUT)/final.gds: $(PART_LAYOUT)/final.def scripts/def_to_gds.py flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --allow-empty 'fakeregfile_.*' --work $(PART_LAYOUT)/klayout $< $@ \
	  > $(PART_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(PART_LAYOUT)/gds.log; exit 1; }

$(PART_LAYOUT)/final.png: $(PART_LAYOUT)/final.def flow/final_image.tcl
	LAYOUT_LEVEL=kbr_part LAYOUT_DIR=$(PART_LAYOUT) QT_QPA_PLATFORM=offscreen \
	 openroad -threads $(LAYOUT_THREADS) -exit -no_splash flow/final_image.tcl > $(PART_LAYOUT)/final_image.log 2>&1 \
	 || { tail -n 20 $(PART_LAYOUT)/final_image.log; exit 1; }

.PHONY: cts-kbr_part global-route-kbr_part detail-route-kbr_part finish-kbr_part abstract-kbr_part
cts-kbr_part: $(PART_LAYOUT)/7_cts.odb
global-route-kbr_part: $(PART_LAYOUT)/8_global_route.odb
detail-route-kbr_part: $(PART_LAYOUT)/9_detail_route.odb
finish-kbr_part: $(PART_LAYOUT)/final.def $(PART_LAYOUT)/final.gds $(PART_LAYOUT)/final.png
abstract-kbr_part: $(LAYOUT_BLOCK_LEF) $(LAYOUT_BLOCK_LIB) $(LAYOUT_BLOCK_LIB_FF) $(LAYOUT_BLOCK_LIB_TT)

# ------------------------------------------------------------------------------
# Clock tree to final views of the top
# ------------------------------------------------------------------------------

# The top's tree is balanced to the partition's own insertion, read from the
# partition's clock tree report, and repaired on both corners' views.
TOP_LAYOUT := build/kbr_top/layout
TOP_BLOCK_VIEWS := $(LAYOUT_ROUTE_LIB_FF) build/kbr_part/layout/cts.rpt

$(eval $(call layout_stage,kbr_top,7_cts,cts.tcl,$(TOP_LAYOUT)/6_detail_place.odb $(LAYOUT_SDC_kbr_top) $(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,kbr_top,8_global_route,global_route.tcl,$(TOP_LAYOUT)/7_cts.odb $(LAYOUT_SDC_kbr_top) $(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,kbr_top,9_detail_route,detail_route.tcl,$(TOP_LAYOUT)/8_global_route.odb $(LAYOUT_SDC_kbr_top) $(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,kbr_top,9_spares,spares.tcl,$(TOP_LAYOUT)/9_detail_route.odb flow/kbr_top.spares.tcl))
$(eval $(call layout_stage,kbr_top,10_finish,finish.tcl,$(TOP_LAYOUT)/9_spares.odb $(LAYOUT_SDC_kbr_top) \
	$(LAYOUT_BLOCK_LIB) $(LAYOUT_BLOCK_LIB_FF) build/kbr_part/layout/cts.rpt flow/vt_swap.tcl))

$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/bundles.rpt: $(TOP_LAYOUT)/10_finish.odb ;

# The partition's routed GDS replaces its abstract. The spine's SRAMs have no
# GDS, so their cells stay as the LEF draws them.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(PART_LAYOUT)/final.gds $(LAYOUT_BLOCK_LEF) scripts/def_to_gds.py flow/asap7.cfg.tcl
	python3 scripts/def_to_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	  --lef $(LAYOUT_BLOCK_LEF) --gds $(PART_LAYOUT)/final.gds \
	  --allow-empty 'fakeram.*' --work $(TOP_LAYOUT)/klayout $< $@ \
	  > $(TOP_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/gds.log; exit 1; }

$(TOP_LAYOUT)/final.png: $(TOP_LAYOUT)/final.def flow/final_image.tcl
	LAYOUT_LEVEL=kbr_top LAYOUT_DIR=$(TOP_LAYOUT) LAYOUT_BLOCK_LEF=$(LAYOUT_BLOCK_LEF) \
	 LAYOUT_BLOCK_LIB=$(LAYOUT_BLOCK_LIB) QT_QPA_PLATFORM=offscreen \
	 openroad -threads $(LAYOUT_THREADS) -exit -no_splash flow/final_image.tcl > $(TOP_LAYOUT)/final_image.log 2>&1 \
	 || { tail -n 20 $(TOP_LAYOUT)/final_image.log; exit 1; }

# Feed points of the drop analysis on the top's M9 straps
signoff/kbr_top.sources.toml: $(TOP_LAYOUT)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --net VDD --net VSS $< $@

.PHONY: cts-kbr_top global-route-kbr_top detail-route-kbr_top finish-kbr_top
cts-kbr_top: $(TOP_LAYOUT)/7_cts.odb
global-route-kbr_top: $(TOP_LAYOUT)/8_global_route.odb
detail-route-kbr_top: $(TOP_LAYOUT)/9_detail_route.odb
finish-kbr_top: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds $(TOP_LAYOUT)/final.png signoff/kbr_top.sources.toml $(LAYOUT_BLOCK_LIB_TT)

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# Each corner's view is written in a session of its own, from constraints
# without the driving cell, which would otherwise be counted into every arc.
build/kbr_part/layout/abstract.inputs: $(LAYOUT_COMMON) flow/kbr_part.cfg.tcl flow/abstract.tcl \
		build/kbr_part/layout/10_finish.odb $(LAYOUT_VIEW_SDC_kbr_part) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_BLOCK_LEF) $(LAYOUT_BLOCK_LIB) &: build/kbr_part/layout/abstract.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "layout kbr_part: abstract.tcl, SS"
	@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=build/kbr_part/layout LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(LAYOUT_VIEW_SDC_kbr_part) LAYOUT_CORNER=SS \
	 LAYOUT_VIEW_LEF=$(LAYOUT_BLOCK_LEF) LAYOUT_VIEW_LIB=$(LAYOUT_BLOCK_LIB) \
	 $(PNR) -exit flow/abstract.tcl > build/kbr_part/layout/abstract_SS.log 2>&1 \
	 || { tail -n 20 build/kbr_part/layout/abstract_SS.log; exit 1; }

$(LAYOUT_BLOCK_LIB_FF): build/kbr_part/layout/abstract.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "layout kbr_part: abstract.tcl, FF"
	@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=build/kbr_part/layout LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(LAYOUT_VIEW_SDC_kbr_part) LAYOUT_CORNER=FF LAYOUT_VIEW_LIB=$@ \
	 $(PNR) -exit flow/abstract.tcl > build/kbr_part/layout/abstract_FF.log 2>&1 \
	 || { tail -n 20 build/kbr_part/layout/abstract_FF.log; exit 1; }

# Views of the routed partition before its spare cells, for the top's layout
build/kbr_part/layout/route_abstract.inputs: $(LAYOUT_COMMON) flow/kbr_part.cfg.tcl flow/abstract.tcl \
		build/kbr_part/layout/9_detail_route.odb $(LAYOUT_VIEW_SDC_kbr_part) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_ROUTE_LIB): build/kbr_part/layout/route_abstract.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "layout kbr_part: abstract.tcl, SS, before spares"
	@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=build/kbr_part/layout LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(LAYOUT_VIEW_SDC_kbr_part) LAYOUT_CORNER=SS LAYOUT_VIEW_DB=9_detail_route.odb LAYOUT_VIEW_LIB=$@ \
	 $(PNR) -exit flow/abstract.tcl > build/kbr_part/layout/route_abstract_SS.log 2>&1 \
	 || { tail -n 20 build/kbr_part/layout/route_abstract_SS.log; exit 1; }

$(LAYOUT_ROUTE_LIB_FF): build/kbr_part/layout/route_abstract.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "layout kbr_part: abstract.tcl, FF, before spares"
	@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=build/kbr_part/layout LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(LAYOUT_VIEW_SDC_kbr_part) LAYOUT_CORNER=FF LAYOUT_VIEW_DB=9_detail_route.odb LAYOUT_VIEW_LIB=$@ \
	 $(PNR) -exit flow/abstract.tcl > build/kbr_part/layout/route_abstract_FF.log 2>&1 \
	 || { tail -n 20 build/kbr_part/layout/route_abstract_FF.log; exit 1; }

$(LAYOUT_BLOCK_LIB_TT): build/kbr_part/layout/abstract.inputs
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "layout kbr_part: abstract.tcl, TT"
	@LAYOUT_LEVEL=kbr_part LAYOUT_DIR=build/kbr_part/layout LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_SDC=$(LAYOUT_VIEW_SDC_kbr_part) LAYOUT_CORNER=TT LAYOUT_VIEW_LIB=$@ \
	 $(PNR) -exit flow/abstract.tcl > build/kbr_part/layout/abstract_TT.log 2>&1 \
	 || { tail -n 20 build/kbr_part/layout/abstract_TT.log; exit 1; }

# ------------------------------------------------------------------------------
# Top abstract
# ------------------------------------------------------------------------------

# The hand-off views of the top: its LEF and one timing view for each corner,
# each in a session of its own, with the partition's view of that corner.
TOP_VIEWS := build/kbr_top/views

build/kbr_top/layout/abstract.inputs: $(LAYOUT_COMMON) flow/kbr_top.cfg.tcl flow/abstract.tcl \
		$(TOP_LAYOUT)/10_finish.odb $(LAYOUT_VIEW_SDC_kbr_top) $(LAYOUT_BLOCK_LIB) $(LAYOUT_BLOCK_LIB_FF) \
		$(LAYOUT_BLOCK_LIB_TT) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VIEWS)/kbr_top.lef $(TOP_VIEWS)/kbr_top_ss.lib &: build/kbr_top/layout/abstract.inputs
	$(call top_abstract,SS,LAYOUT_VIEW_LEF=$(TOP_VIEWS)/kbr_top.lef LAYOUT_VIEW_LIB=$(TOP_VIEWS)/kbr_top_ss.lib)

$(TOP_VIEWS)/kbr_top_ff.lib: build/kbr_top/layout/abstract.inputs
	$(call top_abstract,FF,LAYOUT_VIEW_LIB=$@)

$(TOP_VIEWS)/kbr_top_tt.lib: build/kbr_top/layout/abstract.inputs
	$(call top_abstract,TT,LAYOUT_VIEW_LIB=$@)

# $(call top_abstract,CORNER,VIEW_VARIABLES)
define top_abstract
$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
@mkdir -p $(TOP_VIEWS)
@echo "layout kbr_top: abstract.tcl, $1"
@LAYOUT_LEVEL=kbr_top LAYOUT_DIR=$(TOP_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) \
 LAYOUT_SDC=$(LAYOUT_VIEW_SDC_kbr_top) LAYOUT_CORNER=$1 $2 \
 LAYOUT_BLOCK_LEF=$(LAYOUT_BLOCK_LEF) LAYOUT_BLOCK_LIB=$(LAYOUT_BLOCK_LIB) \
 LAYOUT_BLOCK_LIB_FF=$(LAYOUT_BLOCK_LIB_FF) LAYOUT_BLOCK_LIB_TT=$(LAYOUT_BLOCK_LIB_TT) \
 $(PNR) -exit flow/abstract.tcl > $(TOP_LAYOUT)/abstract_$1.log 2>&1 \
 || { tail -n 20 $(TOP_LAYOUT)/abstract_$1.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------------------

layout: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/layout/6_detail_place.odb)

build/%/layout/placed.png: build/%/layout/6_detail_place.odb flow/image.tcl
	LAYOUT_LEVEL=$* LAYOUT_DIR=build/$*/layout QT_QPA_PLATFORM=offscreen \
	 openroad -threads $(LAYOUT_THREADS) -exit -no_splash flow/image.tcl > build/$*/layout/image.log 2>&1 \
	 || { tail -n 20 build/$*/layout/image.log; exit 1; }

layout-images: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/layout/placed.png)

layout-check: build/kbr_part/layout/6_detail_place.odb
	python3 scripts/check_floorplan.py kbr_part build/kbr_part/layout/6_detail_place.def

layout-test: build/kbr_part/layout/6_detail_place.odb
	tests/check_floorplan_bad.sh build/kbr_part/layout/6_detail_place.def
	PNR="$(PNR)" tests/place_checks_bad.sh build/kbr_part/layout $(LAYOUT_SDC_kbr_part)

.DELETE_ON_ERROR:
