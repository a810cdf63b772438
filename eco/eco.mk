# Parity change ECO

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_KEY_DIR := $(ECO_DIR)/keys
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Copy what the patches, the bench and synthesis read
# Synthesis runs inside the copy, because flow/synth.tcl reads flow/platform.tcl and rtl/files.f from its working
# directory. The copy of both scripts is the frozen one, since no patch may touch flow/.
ECO_COPIED = design.json flow/synth.tcl flow/platform.tcl \
	$(shell find rtl model tb tests doc -type f ! -name '*.pyc' ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | LC_ALL=C sort)

.PHONY: eco-copy eco-synth eco-equiv eco-bench

# Keep a key of the copy's inputs
$(ECO_KEY_DIR)/copy.key: FORCE
	@mkdir -p $(ECO_KEY_DIR)
	@sha256sum eco/eco.mk eco/write_design.py $(ECO_PATCHES) $(ECO_COPIED) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: eco copy inputs changed"; fi

# Copy the sources and apply every patch in name order
# A hunk must apply without fuzz, so that a patch written against other sources than the frozen ones stops here.
$(ECO_DIR)/design.json: $(ECO_KEY_DIR)/copy.key
	@test -n "$(ECO_PATCHES)" || { echo "eco-copy: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@echo "eco-copy: copied $(words $(ECO_COPIED)) files into $(ECO_SRC)"
	for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SRC) -i $(CURDIR)/$$patch; \
	done
	@if cmp -s flow/synth.tcl $(ECO_SRC)/flow/synth.tcl && cmp -s flow/platform.tcl $(ECO_SRC)/flow/platform.tcl; then :; \
	  else echo "eco-copy: a patch changes flow/"; exit 1; fi
	eco/write_design.py $(ECO_SRC)/design.json $@

eco-copy: $(ECO_DIR)/design.json

# Keep a key of the copy's synthesis inputs
$(ECO_KEY_DIR)/synth.key: $(ECO_DIR)/design.json FORCE
	@{ echo "synth LANES=$(LANES)"; cd $(ECO_SRC) && sha256sum flow/synth.tcl flow/platform.tcl rtl/files.f $$(cat rtl/files.f); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: eco synth inputs changed"; fi

# Synthesize the copy with the project's own script
$(ECO_DIR)/1_synth.v: $(ECO_KEY_DIR)/synth.key
	@mkdir -p $(ECO_DIR)/logs
	cd $(ECO_SRC) && BUILD_DIR=$(CURDIR)/$(ECO_DIR) yosys -q -l $(CURDIR)/$(ECO_DIR)/logs/1_synth.log -c flow/synth.tcl

# Check the netlist against the base synthesis
eco-synth: $(ECO_DIR)/1_synth.v
	eco/check_synth.py --log $(ECO_DIR)/logs/1_synth.log --check $(ECO_DIR)/reports/synth_check.txt \
	  --stat $(ECO_DIR)/1_synth.stat.txt --base-log $(BUILD_DIR)/logs/1_synth.log --base-stat $(BUILD_DIR)/1_synth.stat.txt

# Compare the next state of every register, clock gate and macro input with the base netlist
# Only the S1 sample register of each lane may differ, in all ten bits.
ECO_CHANGED := g_lane[*].u_lane.s1_raw[*]
eco-equiv: eco-synth
	@mkdir -p $(ECO_DIR)/logs
	BASE_NETLIST=$(BUILD_DIR)/1_synth.v ECO_NETLIST=$(ECO_DIR)/1_synth.v ECO_WORK=$(ECO_DIR)/equiv \
	  ECO_CHANGED='$(ECO_CHANGED)' ECO_CHANGED_BITS=$(shell expr 10 \* $(LANES)) \
	  yosys -q -l $(ECO_DIR)/logs/equiv.log -c eco/compare_registers.tcl
	cat $(ECO_DIR)/equiv/registers.txt

# Check the design and bench of the copy
eco-bench: eco-copy
	signoff run signoff/bcid_eco.toml --only lock,design,bench --out $(SIGNOFF_DIR)/bcid_eco.bench -j $(NUM_THREADS)
