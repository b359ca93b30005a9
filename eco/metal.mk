# ==============================================================================
# metal.mk: sources and bench of the metal-only revision
# ==============================================================================

# The revision's RTL, model, bench and cases are copies with eco/revision.patch
# and eco/metal/*.patch applied, and the patched model writes the cases again.
# The committed files stay as they are, so the base and 1,100 MHz revisions
# still build from them.

METAL_SRC       := build/metal/src
METAL_PATCHES   := $(sort $(wildcard eco/metal/*.patch))
METAL_SDC_FILES := sdc/kbr_part.func.sdc sdc/kbr_part.shift.sdc sdc/kbr_top.func.sdc sdc/kbr_top.shift.sdc

METAL_INPUTS := $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/kbr_tb.sv $(wildcard tb/macros/*.sv) \
                $(wildcard tests/cases/*.hex) design.json designs/kbr_part.json $(METAL_SDC_FILES) \
                eco/revision.patch $(METAL_PATCHES) eco/metal.mk

.PHONY: metal-src metal-bench

metal-src: $(METAL_SRC)/cases.sha256

# ------------------------------------------------------------------------------
# Sources of the revision
# ------------------------------------------------------------------------------

$(METAL_SRC)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(METAL_INPUTS),$(METAL_INPUTS))

# The constraints are copied only because eco/revision.patch changes them too.
# Sign-off reads the revision's constraints from build/eco/src.
#
# The design files name the copies from the project's root, where sign-off
# reads them. Every case keeps its committed stimulus, and only its expected
# outputs are written again.
$(METAL_SRC)/cases.sha256 $(METAL_SRC)/design.json $(METAL_SRC)/designs/kbr_part.json &: $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(METAL_SRC)/tests $(METAL_SRC)/sdc \
	  $(METAL_SRC)/designs $(METAL_SRC)/design.json $(METAL_SRC)/cases.sha256
	mkdir -p $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb/macros $(METAL_SRC)/tests/cases \
	  $(METAL_SRC)/sdc $(METAL_SRC)/designs
	cp rtl/*.sv $(METAL_SRC)/rtl/
	cp model/*.py $(METAL_SRC)/model/
	cp tb/kbr_tb.sv $(METAL_SRC)/tb/
	cp tb/macros/*.sv $(METAL_SRC)/tb/macros/
	cp tests/cases/*.hex $(METAL_SRC)/tests/cases/
	cp $(METAL_SDC_FILES) $(METAL_SRC)/sdc/
	cp design.json $(METAL_SRC)/
	cp designs/kbr_part.json $(METAL_SRC)/designs/

	patch -s -p1 -d $(METAL_SRC) < eco/revision.patch
	for file in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$file || exit 1; done
	sed -i -E 's#"(rtl|tb|tests|model|sdc)/#"$(METAL_SRC)/\1/#' $(METAL_SRC)/design.json $(METAL_SRC)/designs/kbr_part.json

	python3 $(METAL_SRC)/model/test_model.py > $(METAL_SRC)/test_model.log || { cat $(METAL_SRC)/test_model.log; exit 1; }
	python3 $(METAL_SRC)/model/gen_cases.py --out $(METAL_SRC)/tests/cases
	@for file in tests/cases/*.in.hex; do \
	  cmp -s $$file $(METAL_SRC)/$$file || { echo "$$file: the revision's stimulus differs"; exit 1; }; \
	done
	cd $(METAL_SRC) && sha256sum tests/cases/*.hex > cases.sha256

# ------------------------------------------------------------------------------
# Bench of the revision
# ------------------------------------------------------------------------------

# Lock, design file and bench on the patched RTL, in a folder of their own.
metal-bench: metal-src eco-src
	signoff run signoff/kbr_top.metal.toml --only lock,design,bench -j $(JOBS) --out build/signoff-metal-bench
