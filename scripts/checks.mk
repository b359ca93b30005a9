# ==============================================================================
# checks.mk: checks across the hierarchy on the routed levels
# ==============================================================================

# Each check waits for the routed files that it reads, so that a parallel
# make runs it only after the layout stages that write them.

HIER_DIR       := build/hier
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 1800

.PHONY: flat-timing flat-timing-run clock-check clock-check-run vt-check utilization-check bundle-check hier-checks hier-checks-test \
        spef-kbr_part spef-kbr_top

hier-checks: flat-timing clock-check vt-check utilization-check bundle-check

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A SPEF is extracted again whenever its DEF, netlist or script is newer.
# $(1) level
define extract_level
spef-$(1): build/$(1)/layout/final.spef

build/$(1)/layout/final.spef: build/$(1)/layout/final.def build/$(1)/layout/final.v scripts/extract_parasitics.tcl
	@mkdir -p $(HIER_DIR)
	@echo "extract $(1)"
	@EXTRACT_LEVEL=$(1) EXTRACT_DEF=build/$(1)/layout/final.def EXTRACT_SPEF=$$@ \
	 EXTRACT_BLOCK_LEF=build/kbr_part/layout/kbr_part.lef EXTRACT_THREADS=$(CHECK_THREADS) \
	 timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/extract_parasitics.tcl \
	   > $(HIER_DIR)/extract_$(1).log 2>&1 || { tail -n 20 $(HIER_DIR)/extract_$(1).log; exit 1; }
endef

$(foreach level,kbr_part kbr_top,$(eval $(call extract_level,$(level))))

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One corner a session, both modes, all four sessions side by side.
FLAT_SESSIONS     := func.SS func.FF shift.SS shift.FF
FLAT_PART_NETLIST ?= build/kbr_part/layout/final.v
FLAT_TOP_NETLIST  ?= build/kbr_top/layout/final.v
FLAT_PART_SPEF    ?= build/kbr_part/layout/final.spef
FLAT_TOP_SPEF     ?= build/kbr_top/layout/final.spef
FLAT_SDC_DIR      ?= sdc
FLAT_INPUTS        = FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
                     FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC_DIR=$(FLAT_SDC_DIR)

flat-timing: spef-kbr_part spef-kbr_top
	@$(MAKE) --no-print-directory flat-timing-run

# The sessions alone, on the files that FLAT_INPUTS names
flat-timing-run:
	@mkdir -p $(HIER_DIR)/flat
	@rm -f $(HIER_DIR)/flat/* $(HIER_DIR)/flat_timing.rpt
	@for session in $(FLAT_SESSIONS); do \
	  ( $(FLAT_INPUTS) FLAT_MODE=$${session%.*} FLAT_CORNER=$${session#*.} FLAT_REPORT=$(HIER_DIR)/flat/$$session.rpt \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl > $(HIER_DIR)/flat/$$session.log 2>&1; \
	    echo $$? > $(HIER_DIR)/flat/$$session.status ) & \
	done; wait
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  status=$$(cat $(HIER_DIR)/flat/$$session.status); \
	  [ "$$status" = 0 ] || failed=1; \
	  if [ -f $(HIER_DIR)/flat/$$session.rpt ]; then \
	    grep '^flat timing' $(HIER_DIR)/flat/$$session.log; \
	  else \
	    echo "flat timing $$session: did not run (exit $$status)"; grep -m 3 '^Error' $(HIER_DIR)/flat/$$session.log; \
	  fi; \
	done > $(HIER_DIR)/flat_timing.rpt; \
	for session in $(FLAT_SESSIONS); do \
	  echo; cat $(HIER_DIR)/flat/$$session.rpt 2>/dev/null || echo "no report of $$session"; \
	done >> $(HIER_DIR)/flat_timing.rpt; \
	sed -n '1,4p' $(HIER_DIR)/flat_timing.rpt; \
	exit $$failed

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

clock-check: spef-kbr_part spef-kbr_top
	@$(MAKE) --no-print-directory clock-check-run

# The check alone, on the files that FLAT_INPUTS names. CLOCK_CORNER = FF
# writes clock_tree_FF.rpt beside the slow corner's report, for the fast
# corner's figures; the limits stay the slow corner's.
CLOCK_CORNER ?= SS
CLOCK_NAME = clock_tree$(if $(filter SS,$(CLOCK_CORNER)),,_$(CLOCK_CORNER))

clock-check-run:
	@mkdir -p $(HIER_DIR)
	@rm -f $(HIER_DIR)/$(CLOCK_NAME).rpt
	@$(FLAT_INPUTS) CLOCK_REPORT=$(HIER_DIR)/$(CLOCK_NAME).rpt CLOCK_CORNER=$(CLOCK_CORNER) \
	 timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/clock_tree_check.tcl > $(HIER_DIR)/$(CLOCK_NAME).log 2>&1; \
	 status=$$?; \
	 if [ ! -f $(HIER_DIR)/$(CLOCK_NAME).rpt ]; then grep -m 3 '^Error' $(HIER_DIR)/$(CLOCK_NAME).log; echo "clock tree: did not run (exit $$status)"; exit 1; fi; \
	 sed -n '5,12p' $(HIER_DIR)/$(CLOCK_NAME).rpt; grep 'offset over the lanes' $(HIER_DIR)/$(CLOCK_NAME).rpt; \
	 grep '^FAIL' $(HIER_DIR)/$(CLOCK_NAME).rpt; tail -n 1 $(HIER_DIR)/$(CLOCK_NAME).rpt; exit $$status

# ------------------------------------------------------------------------------
# Vt mix and utilization
# ------------------------------------------------------------------------------

vt-check: build/kbr_part/layout/final.v build/kbr_top/layout/final.v
	@mkdir -p $(HIER_DIR)
	python3 scripts/vt_check.py --report $(HIER_DIR)/vt_check.rpt \
	  kbr_part=build/kbr_part/layout/final.v kbr_top=build/kbr_top/layout/final.v

utilization-check: build/kbr_part/layout/final.def build/kbr_top/layout/final.def
	@mkdir -p $(HIER_DIR)
	@rm -f $(HIER_DIR)/utilization.rpt
	@status=0; \
	for level in kbr_part kbr_top; do \
	  python3 scripts/check_floorplan.py --utilization-only $$level build/$$level/layout/final.def \
	    >> $(HIER_DIR)/utilization.rpt 2>&1 || status=1; \
	done; \
	cat $(HIER_DIR)/utilization.rpt; \
	exit $$status

# ------------------------------------------------------------------------------
# Broadcast bundles
# ------------------------------------------------------------------------------

# Each bundle's routed lengths from the spine's output cells to the partition.
BUNDLE_LIMITS := --bundles 4 --nets 153 --max-spread 2.0 --max-mean-gap 1.0

bundle-check: build/kbr_top/layout/bundles.rpt
	@mkdir -p $(HIER_DIR)
	@python3 scripts/bundle_check.py $(BUNDLE_LIMITS) build/kbr_top/layout/bundles.rpt \
	  > $(HIER_DIR)/bundle_check.rpt 2>&1; \
	 status=$$?; cat $(HIER_DIR)/bundle_check.rpt; exit $$status

# ------------------------------------------------------------------------------
# Checks of the checks
# ------------------------------------------------------------------------------

hier-checks-test:
	tests/flat_timing_bad.sh
	tests/clock_tree_bad.sh
	tests/vt_check_bad.sh
	tests/utilization_bad.sh
	tests/bundle_check_bad.sh
	tests/eco_check_bad.sh
