# ============================================================================
# Makefile
# Build, flow and sign-off targets of pcc_demap
# ============================================================================

SHELL      := /bin/bash
export TMPDIR := /tmp

TOP        := pcc_demap
BUILD      := build/$(TOP)
RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONFIG     := signoff/$(TOP).toml

.PHONY: all ci synth early signoff-fast clean

all: synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
$(BUILD)/synth.stamp: $(RTL_FILES) flow/synth.tcl design.json
	@mkdir -p $(BUILD)
	@sum=$$(cat $^ | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && [ -f $(BUILD)/synth.v ]; then \
	    touch $@; \
	else \
	    RTL_FILES="$(RTL_FILES)" TOP=$(TOP) OUT_DIR=$(BUILD) yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl && \
	    echo "$$sum" > $@; \
	fi

synth: $(BUILD)/synth.stamp

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-fast:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/fast

early: synth
	signoff run $(CONFIG) --early $(BUILD)/synth.v --out build/signoff/early

ci: signoff-fast

clean:
	rm -rf $(BUILD) build/signoff
