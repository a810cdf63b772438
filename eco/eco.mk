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

# Metal-only layout of the change on the released final database
# The held-wire route runs at a fixed thread count, as every layout stage does, so that a rebuild gives the same
# wires. Its check runs in ECO_PARALLEL sessions side by side, whose number changes no wire.
ECO_THREADS := 3
ECO_START_DIGEST ?= runs/release_1.1.digest
ECO_TOP_LAYERS ?= M3 M4 M5 M6 M7
ECO_PARALLEL ?= 3
ECO_LAYOUT_SCRIPTS = eco/layout.py eco/route_guides.tcl eco/check_held.tcl eco/routed_database.tcl eco/map_patch.py \
	eco/map_patch.tcl flow/eco_route_held.tcl flow/splice_def.py flow/final.tcl flow/stream_gds.py flow/platform.tcl \
	scripts/layout_digest.py scripts/clock_report.tcl constraints/bcid_func.sdc

.PHONY: eco-layout eco-faults

# Keep a key of the layout's scripts and the start's record
$(ECO_KEY_DIR)/layout.key: FORCE
	@mkdir -p $(ECO_KEY_DIR)
	@test -f $(ECO_START_DIGEST) || { echo "eco-layout: no layout digest of the start at $(ECO_START_DIGEST)"; exit 1; }
	@{ echo "layout threads=$(ECO_THREADS) top layers=$(ECO_TOP_LAYERS)"; sha256sum $(ECO_LAYOUT_SCRIPTS) $(ECO_START_DIGEST); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: eco layout inputs changed"; fi

# Check the start, map the patch onto spares, route the changed nets and write the final layout
$(ECO_DIR)/9_final.odb: $(ECO_KEY_DIR)/layout.key $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v
	@mkdir -p $(ECO_DIR)/logs
	$(PYTHON) eco/layout.py --base $(BUILD_DIR) --eco $(ECO_DIR) --record $(ECO_START_DIGEST) --threads $(ECO_THREADS) \
	  --top-layers "$(ECO_TOP_LAYERS)" --parallel $(ECO_PARALLEL) 2>&1 | tee $(ECO_DIR)/logs/layout.log

# Write the ECO's hand-off views, one session a corner
eco-layout: $(ECO_DIR)/9_final.odb
	for corner in SS TT FF; do BUILD_DIR=$(ECO_DIR) CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(ECO_DIR)/logs/views_$$corner.log; done

# Stop the ECO on a start with a moved cell and on one with a moved wire
# Each faulty start is the released build with one file replaced, and eco/layout.py must stop at its start check,
# naming the line that differs, before it writes a patched database.
ECO_FAULT_DIR := $(ECO_DIR)/tests/start
eco-faults: $(BUILD_DIR)/9_final.odb $(ECO_DIR)/1_synth.v
	rm -rf $(ECO_FAULT_DIR)
	$(PYTHON) tests/cases/digest_faults.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.gds $(ECO_FAULT_DIR) --layer M3
	for fault in moved_component moved_wire; do \
	  mkdir -p $(ECO_FAULT_DIR)/$$fault/base $(ECO_FAULT_DIR)/$$fault/eco; \
	  for name in 9_final.odb 9_final.def 9_final.gds 1_synth.v; do ln -s $(abspath $(BUILD_DIR))/$$name $(ECO_FAULT_DIR)/$$fault/base; done; \
	  ln -s $(abspath $(ECO_DIR))/1_synth.v $(ECO_FAULT_DIR)/$$fault/eco; \
	done
	ln -sf $(abspath $(ECO_FAULT_DIR))/moved_component.def $(ECO_FAULT_DIR)/moved_component/base/9_final.def
	ln -sf $(abspath $(ECO_FAULT_DIR))/moved_wire.gds $(ECO_FAULT_DIR)/moved_wire/base/9_final.gds
	for fault in moved_component moved_wire; do \
	  echo "eco-faults: eco/layout.py on the start with the $$fault"; \
	  if $(PYTHON) eco/layout.py --base $(ECO_FAULT_DIR)/$$fault/base --eco $(ECO_FAULT_DIR)/$$fault/eco \
	      --record $(ECO_START_DIGEST) > $(ECO_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "eco-faults: eco/layout.py passed the start with the $$fault"; exit 1; \
	  fi; \
	  if test -e $(ECO_FAULT_DIR)/$$fault/eco/8_patched.odb; then \
	    echo "eco-faults: eco/layout.py patched the start with the $$fault"; exit 1; \
	  fi; \
	done
	grep -x 'eco-layout: FAIL, start .* differs from .* (base), stopped before patching' $(ECO_FAULT_DIR)/moved_component.log
	grep -x 'eco-layout: FAIL, start .* differs from .* (M3), stopped before patching' $(ECO_FAULT_DIR)/moved_wire.log
	@echo "eco-faults: the ECO stopped before patching on the moved cell and on the moved wire, as it must"
