# bcid build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4

# Run every layout stage at one thread count
# Placement, the router and the ECO's route give other results at another count, so a release is rebuilt exactly
# only at this one, whatever NUM_THREADS the checks use.
LAYOUT_THREADS := 12
LANES ?= 4
BUILD_DIR ?= build/bcid
SIGNOFF_DIR ?= build/signoff
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR NUM_THREADS LANES
export TMPDIR := /tmp

KEY_DIR := $(BUILD_DIR)/keys
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES := $(shell cat rtl/files.f)
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit

.PHONY: all synth floorplan pdn scan place cts groute route eco final views views-check digest digest-check timing timing-routed bench function mutant-proof model-test xprop scan-shift power-sources early check signoff final-checks ci FORCE
all: place

# Keep a key for each stage
# A key hashes the stage's own files and the key of the stage before it. It is rewritten only when that hash
# changes, so a fresh checkout with new file dates rebuilds nothing whose content is the same.
define stage_key
$(KEY_DIR)/$(1).key: $(if $(3),$(KEY_DIR)/$(3).key) FORCE
	@mkdir -p $(KEY_DIR)
	@{ echo "$(1) LANES=$(LANES)"; sha256sum $(2); $(if $(3),cat $(KEY_DIR)/$(3).key;) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: $(1) inputs changed"; fi
endef

$(eval $(call stage_key,synth,flow/synth.tcl flow/platform.tcl rtl/files.f $(RTL_FILES)))
$(eval $(call stage_key,floorplan,flow/floorplan.tcl flow/platform.tcl,synth))
$(eval $(call stage_key,pdn,flow/pdn.tcl flow/platform.tcl,floorplan))
$(eval $(call stage_key,scan,flow/scan_swap.tcl flow/platform.tcl,pdn))
$(eval $(call stage_key,place,flow/place.tcl flow/parity_room.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_timing.tcl flow/platform.tcl constraints/bcid_func.sdc,scan))
$(eval $(call stage_key,cts,flow/cts.tcl flow/parity_room.tcl scripts/clock_report.tcl flow/platform.tcl constraints/bcid_func.sdc,place))
$(eval $(call stage_key,groute,flow/groute.tcl flow/parity_room.tcl scripts/clock_report.tcl flow/platform.tcl constraints/bcid_func.sdc,cts))
$(eval $(call stage_key,route,flow/droute.tcl flow/platform.tcl,groute))
$(eval $(call stage_key,eco,flow/eco.tcl flow/eco_known_pins.txt flow/eco_repair.tcl flow/eco_route_held.tcl flow/splice_def.py flow/eco_swap.tcl flow/extract.tcl flow/platform.tcl constraints/bcid_func.sdc,route))
$(eval $(call stage_key,final,flow/final.tcl flow/stream_gds.py scripts/clock_report.tcl flow/platform.tcl constraints/bcid_func.sdc,eco))

# Synthesize
$(BUILD_DIR)/1_synth.v: $(KEY_DIR)/synth.key
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# Run an OpenROAD stage from the previous database
define openroad_stage
$(BUILD_DIR)/$(1): $(KEY_DIR)/$(2).key $(BUILD_DIR)/$(3)
	@mkdir -p $(LOG_DIR)
	NUM_THREADS=$(LAYOUT_THREADS) openroad -no_init -threads $(LAYOUT_THREADS) -exit flow/$(4) 2>&1 | tee $(LOG_DIR)/$(basename $(1)).log
endef

$(eval $(call openroad_stage,2_floorplan.odb,floorplan,1_synth.v,floorplan.tcl))
$(eval $(call openroad_stage,3_pdn.odb,pdn,2_floorplan.odb,pdn.tcl))
$(eval $(call openroad_stage,4_scan.odb,scan,3_pdn.odb,scan_swap.tcl))
$(eval $(call openroad_stage,5_place.odb,place,4_scan.odb,place.tcl))
$(eval $(call openroad_stage,6_cts.odb,cts,5_place.odb,cts.tcl))
$(eval $(call openroad_stage,7_groute.odb,groute,6_cts.odb,groute.tcl))
$(eval $(call openroad_stage,8_route.odb,route,7_groute.odb,droute.tcl))
$(eval $(call openroad_stage,8_eco.odb,eco,8_route.odb,eco.tcl))
$(eval $(call openroad_stage,9_final.odb,final,8_eco.odb,final.tcl))

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
groute: $(BUILD_DIR)/7_groute.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/9_final.odb

# Write the hand-off views, one session a corner
views: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(LOG_DIR)
	for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$$corner.log; done

# Check the hand-off views against the final layout
# It reads the views that make views wrote last.
# The check runs once more on two faulty models, an SS model with the input drivers counted in and an FF model
# written with SS loaded too, where it must fail at both corners.
views-check: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	scripts/views_check.sh --views $(BUILD_DIR)/views --database $(BUILD_DIR)/9_final.odb --work $(BUILD_DIR)/views_check 2>&1 | tee $(BUILD_DIR)/reports/views_check.txt
	for fault in driver corners; do FAULT=$$fault $(OPENROAD) tests/cases/views_faults.tcl 2>&1 | tee $(LOG_DIR)/views_faults_$$fault.log; done
	! scripts/views_check.sh --views $(BUILD_DIR)/views --models $(BUILD_DIR)/tests/views_faults --database $(BUILD_DIR)/9_final.odb --corners "SS FF" --work $(BUILD_DIR)/tests/views_check > $(LOG_DIR)/views_check_faults.log 2>&1
	grep '^views_compare: FAIL, .* at SS' $(LOG_DIR)/views_check_faults.log
	grep '^views_compare: FAIL, .* at FF' $(LOG_DIR)/views_check_faults.log
	@echo "views-check: the check failed on both faulty models, as it must"

# Write the layout digest of the final DEF and GDS
# A release records it in runs/, and an ECO starts only from a rebuilt layout with the same digest.
PYTHON ?= $(or $(PYTHON_EXE),python3)
digest: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) scripts/layout_digest.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.gds --output $(BUILD_DIR)/reports/layout.digest

# Check the digest on a moved cell and a moved wire
# The check must fail on each copy and name only the line that changed, base for the cell and M3 for the wire.
digest-check: digest
	$(PYTHON) tests/cases/digest_faults.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.gds $(BUILD_DIR)/tests/digest --layer M3
	$(PYTHON) scripts/layout_digest.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.gds --check $(BUILD_DIR)/reports/layout.digest
	! $(PYTHON) scripts/layout_digest.py $(BUILD_DIR)/tests/digest/moved_component.def $(BUILD_DIR)/9_final.gds --check $(BUILD_DIR)/reports/layout.digest > $(LOG_DIR)/digest_moved_component.log 2>&1
	grep -x 'layout_digest: FAIL, differs from .* in base' $(LOG_DIR)/digest_moved_component.log
	! $(PYTHON) scripts/layout_digest.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/tests/digest/moved_wire.gds --check $(BUILD_DIR)/reports/layout.digest > $(LOG_DIR)/digest_moved_wire.log 2>&1
	grep -x 'layout_digest: FAIL, differs from .* in M3' $(LOG_DIR)/digest_moved_wire.log
	@echo "digest-check: the check failed on the moved cell and the moved wire, as it must"

# Report SS timing of the latest database, or of TIMING_DB
TIMING_DB ?= $(lastword $(wildcard $(addprefix $(BUILD_DIR)/,1_synth.v 5_place.odb 6_cts.odb 7_groute.odb 8_route.odb 9_final.odb)))
timing:
	@test -n "$(TIMING_DB)" || { echo "make: no database to time, run make synth first"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports
	TIMING_DB=$(TIMING_DB) $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/reports/timing_$(basename $(notdir $(TIMING_DB))).txt

# Report SS timing, the read ports and the port windows of the final database on its extracted parasitics
timing-routed: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(BUILD_DIR)/reports
	$(OPENROAD) flow/report_routed.tcl 2>&1 | tee $(BUILD_DIR)/reports/timing_routed.txt
	$(OPENROAD) scripts/port_windows.tcl 2>&1 | tee $(BUILD_DIR)/reports/port_windows.txt

# Write the IR feed points from the power grid
power-sources: $(BUILD_DIR)/3_pdn.odb
	POWER_DB=$(BUILD_DIR)/3_pdn.odb $(OPENROAD) scripts/power_sources.tcl

# Check the design and bench
bench:
	signoff run signoff/bcid.toml --only lock,design,bench --out $(SIGNOFF_DIR)/bcid.bench -j $(NUM_THREADS)

# Check the bench's coverage and mutants too
function:
	signoff run signoff/bcid.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bcid.function -j $(NUM_THREADS)

# Prove the mutants that the bench leaves alive equivalent to the design
mutant-proof:
	tests/mutant_proof/run_proof.sh

# Test the reference model
model-test:
	python3 -m pytest -q tests/test_model.py

# Simulate reset in four states
xprop:
	scripts/run_xprop.sh

# Shift a pattern through every scan chain
scan-shift: $(BUILD_DIR)/5_place.odb
	scripts/scan_shift.sh $(BUILD_DIR)/5_place.odb

# Check constraints and taps on the placed database
early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/bcid.toml --early $(BUILD_DIR)/5_place.odb --out $(SIGNOFF_DIR)/bcid.early -j $(NUM_THREADS)

# Hold the placed design to the floorplan, scan and spare-cell targets
# The check runs once more on a copy with a macro mirrored and a pin moved, and on a copy with a spare cluster
# removed, where it must fail.
check: $(BUILD_DIR)/5_place.odb
	FLOORPLAN_DB=$(BUILD_DIR)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_floorplan.txt
	$(OPENROAD) tests/cases/floorplan_faults.tcl 2>&1 | tee $(LOG_DIR)/floorplan_faults.log
	! FLOORPLAN_DB=$(BUILD_DIR)/tests/floorplan_faults.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_faults.log 2>&1
	@echo "check: the floorplan check failed on the faulty copy, as it must"
	$(OPENROAD) tests/cases/spare_faults.tcl 2>&1 | tee $(LOG_DIR)/spare_faults.log
	! FLOORPLAN_DB=$(BUILD_DIR)/tests/spare_faults.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_spare_faults.log 2>&1
	grep -q 'FAIL spare clusters: ' $(LOG_DIR)/check_spare_faults.log
	@echo "check: the floorplan check failed on the copy without a spare cluster, as it must"

# Run every sign-off check on the final database
# SIGNOFF_FLAGS passes --release or --record to the command.
# The project's own checks of the final layout follow, so that every one runs even when the command fails.
signoff: $(BUILD_DIR)/9_final.odb views
	signoff run signoff/bcid.toml --out $(SIGNOFF_DIR)/bcid -j $(NUM_THREADS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_DIR)/bcid.status
	$(MAKE) final-checks
	@test "$$(cat $(SIGNOFF_DIR)/bcid.status)" = 0

# Check the final layout with the project's own scripts
final-checks: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(BUILD_DIR)/reports
	scripts/run_xprop.sh
	scripts/scan_shift.sh $(BUILD_DIR)/9_final.odb
	FLOORPLAN_DB=$(BUILD_DIR)/9_final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_final.txt
	DATABASE=$(BUILD_DIR)/9_final.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD_DIR)/reports/clock_final.txt
	DATABASE=$(BUILD_DIR)/9_final.odb $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(BUILD_DIR)/reports/clock_tree_final.txt
	$(OPENROAD) tests/cases/clock_faults.tcl 2>&1 | tee $(LOG_DIR)/clock_faults.log
	! DATABASE=$(BUILD_DIR)/tests/clock_faults.odb $(OPENROAD) scripts/check_clock_tree.tcl > $(LOG_DIR)/check_clock_faults.log 2>&1
	@echo "final-checks: the clock tree check failed on the faulty copy, as it must"
	$(MAKE) views-check timing-routed digest-check

# Run what continuous integration needs
ci: model-test xprop function mutant-proof place check early

FORCE:
