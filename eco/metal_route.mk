# ==============================================================================
# metal_route.mk: changed nets of the metal-only revision, routed alone
# ==============================================================================

# Each level's folder holds the applied database and the list of changed
# nets. The stage routes those nets with every other net held as special
# wiring, splices their wires into the applied DEF and reads the result back.
# The revision keeps the 1,100 MHz revision's constraints, and the top is
# timed with the views of the revision's own partition.

METAL_OUT                ?= build
METAL_ROUTE_DIR_kbr_part ?= $(METAL_OUT)/kbr_part/metal
METAL_ROUTE_DIR_kbr_top  ?= $(METAL_OUT)/kbr_top/metal
METAL_ROUTE_SDC_kbr_part ?= build/eco/src/sdc/kbr_part.func.sdc
METAL_ROUTE_SDC_kbr_top  ?= build/eco/src/sdc/kbr_top.func.sdc
METAL_ROUTE_BLOCK        ?= $(METAL_ROUTE_DIR_kbr_part)

METAL_ROUTE_BLOCK_VIEWS := $(METAL_ROUTE_BLOCK)/kbr_part.lef $(METAL_ROUTE_BLOCK)/kbr_part.lib \
                           $(METAL_ROUTE_BLOCK)/kbr_part.ff.lib $(METAL_ROUTE_BLOCK)/kbr_part.tt.lib
METAL_ROUTE_BLOCK_VARIABLES := LAYOUT_BLOCK_LEF=$(METAL_ROUTE_BLOCK)/kbr_part.lef \
                               LAYOUT_BLOCK_LIB=$(METAL_ROUTE_BLOCK)/kbr_part.lib \
                               LAYOUT_BLOCK_LIB_FF=$(METAL_ROUTE_BLOCK)/kbr_part.ff.lib \
                               LAYOUT_BLOCK_LIB_TT=$(METAL_ROUTE_BLOCK)/kbr_part.tt.lib

.PHONY: metal-route metal-route-kbr_part metal-route-kbr_top metal-route-test

metal-route: metal-route-kbr_part metal-route-kbr_top

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

# The stage runs again only when the content of one of its inputs changes.
# Pass DEFs of an earlier run are removed first, since the splice takes every
# pass that it finds.
# $(1) level, $(2) folder, $(3) further inputs, $(4) further variables
define metal_route
$(2)/route.inputs: eco/metal_route.tcl scripts/def_splice.py $(LAYOUT_COMMON) flow/$(1).cfg.tcl \
		$(2)/1_apply.odb $(2)/changed_nets.txt $(2)/check.passed $(METAL_ROUTE_SDC_$(1)) $(3) FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/final.def $(2)/10_finish.odb $(2)/final.v &: $(2)/route.inputs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@rm -f $(2)/2_route_*.def $(2)/stage_times.log
	@echo "metal $(1): metal_route.tcl, route"
	@LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(2) LAYOUT_THREADS=$(LAYOUT_THREADS) METAL_STEP=route \
	 METAL_APPLY=$(2)/1_apply.odb METAL_NETS=$(2)/changed_nets.txt $(4) \
	 /usr/bin/time -f "route %e s %M kB" -a -o $(2)/stage_times.log \
	 $$(PNR) -exit eco/metal_route.tcl > $(2)/route.log 2>&1 \
	 || { tail -n 20 $(2)/route.log; exit 1; }
	@echo "metal $(1): def_splice.py"
	@/usr/bin/time -f "splice %e s %M kB" -a -o $(2)/stage_times.log \
	 python3 scripts/def_splice.py --changed $(2)/changed_nets.txt -o $(2)/final.def \
	   $(2)/1_apply.def $(2)/2_route_*.def > $(2)/splice.log 2>&1 \
	 || { cat $(2)/splice.log; exit 1; }
	@echo "metal $(1): metal_route.tcl, finish"
	@LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(2) LAYOUT_THREADS=$(LAYOUT_THREADS) METAL_STEP=finish \
	 METAL_NETS=$(2)/changed_nets.txt LAYOUT_SDC=$(METAL_ROUTE_SDC_$(1)) $(4) \
	 /usr/bin/time -f "finish %e s %M kB" -a -o $(2)/stage_times.log \
	 $$(PNR) -exit eco/metal_route.tcl > $(2)/finish.log 2>&1 \
	 || { tail -n 20 $(2)/finish.log; exit 1; }
	@cat $(2)/route_passes.rpt $(2)/route.rpt $(2)/stage_times.log
endef

$(eval $(call metal_route,kbr_part,$(METAL_ROUTE_DIR_kbr_part),,))
$(eval $(call metal_route,kbr_top,$(METAL_ROUTE_DIR_kbr_top),$(METAL_ROUTE_BLOCK_VIEWS),$(METAL_ROUTE_BLOCK_VARIABLES)))

metal-route-kbr_part: $(METAL_ROUTE_DIR_kbr_part)/final.def
metal-route-kbr_top: $(METAL_ROUTE_DIR_kbr_top)/final.def

# ------------------------------------------------------------------------------
# Check of the metal check
# ------------------------------------------------------------------------------

metal-route-test:
	tests/metal_check_bad.sh
