# ==============================================================================
# equiv.mk: eqcheck job of a netlist against the RTL
# ==============================================================================

EQUIV_BUDGET_S := 1800

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so RUN_DIR must be a real path and the inputs are copied into in/.
# Only exit 0 is a pass: 2 means no answer, which can hide a real fault.
#
# $(call equivalence,TOP,RUN_DIR,NETLIST,REFERENCE,STAGES,LIBERTY,CLOCKS,CONSTANTS,CONTROL_RULE)
define equivalence
rm -rf $2 && mkdir -p $2/in && \
cp $3 $2/in/netlist.v && \
cp $4 $2/in/reference.v && \
cp $4.boxes $2/in/reference.v.boxes && \
cp -r $5 $2/in/stages && \
{ \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$1'"; \
  echo "verilog_design2_top: '$1'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$6,'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$7,'$(clock)'))]"; \
  $(if $8,echo "constants: {$8}";) \
  echo "control_rule: $9"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(JOBS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $2/job.yaml && \
cd $2 && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
status=$$?; tail -n 1 $2/eqcheck.out; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)
