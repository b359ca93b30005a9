# ==============================================================================
# metal.mk: patch mapping onto spare cells
# ==============================================================================

# The patch of a metal-only revision may use only the masters that the spare
# groups hold, so every other cell of the library is barred. Without a clock
# the build aims at the fewest cells, and modules of the source stay apart,
# so that a patch split into an early and a late part keeps that split. The
# words are in double quotes, so that a recipe can pass shell variables.
#
# $(call map_to_spares,TOP,OUT_FILE,SOURCE,LIBERTY,MASTERS)
map_to_spares = $(SYNTH) -e "set_thread_count 1" \
                  $(foreach lib,$4,"read_liberty $(lib)") \
                  "set_dont_use -quiet *" "unset_dont_use {$5}" \
                  "read_rtl -top $1 $3" "set_keep_hierarchy -all -ports" \
                  "synthesize -goal area -effort high" \
                  "write_netlist -flat $2" "report_cell_usage" > $2.log 2>&1

# The applied netlist against the revision's synthesized netlist, register by
# register, in a real folder with the inputs one folder below (see
# equiv.mk). Only exit 0 passes.
#
# $(call compare_netlists,TOP,RUN_DIR,GOLDEN,CANDIDATE,BOXES,LIBERTY,CLOCKS,CONSTANTS,CONTROL_RULE)
define compare_netlists
rm -rf $2 && mkdir -p $2/in && \
cp $3 $2/in/golden.v && \
cp $4 $2/in/candidate.v && \
cp $5 $2/in/boxes.v && \
{ \
  echo "input_paths:"; \
  echo "  - ['in/golden.v', 'in/boxes.v']"; \
  echo "  - ['in/candidate.v', 'in/boxes.v']"; \
  echo "verilog_design1_top: '$1'"; \
  echo "verilog_design2_top: '$1'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$6,'$(lib)'))]"; \
  echo "registers: paired"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$7,'$(clock)'))]"; \
  $(if $8,echo "constants: {$8}";) \
  echo "control_rule: $9"; \
  echo "threads: $(JOBS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $2/job.yaml && \
cd $2 && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
status=$$?; tail -n 1 $2/eqcheck.out; exit $$status
endef
