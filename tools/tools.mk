# ==============================================================================
# tools.mk: tool names, versions and common options
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
                   $$tool --version 2>/dev/null | head -n 1; done)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# Setup margin in ps that synthesis keeps on top of the constraints.
SYNTH_MARGIN_PS ?= 40

# $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST,LIBERTY,BLACK_BOXES)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top=$1 out=$2 sdc=$3 files=$4 threads=$(JOBS) margin=$(SYNTH_MARGIN_PS) \
             $(addprefix lib=,$5) $(addprefix blackbox=,$6) > $2/synth.log 2>&1

# $(call reference,TOP,OUT_FILE,FILES,LIBERTY,BLACK_BOXES,REMOVED_PORTS)
reference = $(SYNTH) ref --top $1 --threads $(JOBS) $(addprefix --lib ,$4) \
            $(addprefix --blackbox ,$5) $(addprefix --remove-port ,$6) \
            --findings $2.findings -o $2 $3

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four-state event simulation of one bench, from an unknown start. Specify
# blocks and timing checks are off, so cells act at zero delay.
SIM_TIMEOUT_S := 600

# $(call simulate,TOP,FILE_LIST,LOG,PLUSARGS)
simulate = timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $2 --top $1 -nospecify --seed 1 $4 > $3 2>&1

# Compiles a bench and its C++ harness with Verilator's options, for runs
# too long for event simulation.
SIM_COMPILE := $(SIM) verilate

include tools/equiv.mk
