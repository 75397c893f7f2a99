# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the RAU block
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
BLOCK     := rau
CONFIG    := signoff/$(BLOCK).toml
SIGNOFF   := signoff run $(CONFIG)
JOBS      := 8

.PHONY: all ci drc-draws drc-windows drc-windows-fault lint check-function check-reset-x check-reset-x-fault check-early check-floorplan check-floorplan-fault check-scan-shift check-scan-shift-fault check-final-floorplan check-vt-mix check-compliance check-compliance-fault model model-self-test model-faults signoff clean

all: place

include flow/flow.mk
include tests/formal/formal.mk

# ============================================================================
# Function
# ============================================================================

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(BLOCK) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  rtl/models/*.sv tests/reset_x/ICGx2_ASAP7_75t_L.sv

check-function:
	$(SIGNOFF) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Four-state reset simulation, and its planted fault that must fail
check-reset-x:
	python3 tests/reset_x/run.py

check-reset-x-fault:
	python3 tests/reset_x/run.py --patch tests/cases/reset_x_fault.patch --work build/reset_x_fault; test $$? -eq 1
	@echo "planted reset fault detected, as expected"

# ============================================================================
# Placement checks
# ============================================================================

check-early: place
	$(SIGNOFF) -j $(JOBS) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

check-floorplan: place
	openroad -no_splash -exit -python tests/check_floorplan.py --odb $(FLOW_BUILD)/place.odb --build $(FLOW_BUILD)

# A rotated macro and a pin on the wrong edge must fail the check
check-floorplan-fault: place
	mkdir -p build/floorplan_fault
	openroad -no_splash -exit -python tests/cases/check_floorplan_bad.py --odb $(FLOW_BUILD)/place.odb --out build/floorplan_fault/bad.odb
	openroad -no_splash -exit -python tests/check_floorplan.py --odb build/floorplan_fault/bad.odb --build $(FLOW_BUILD); test $$? -eq 1
	@echo "planted floorplan faults detected, as expected"

# ============================================================================
# Routed block checks
# ============================================================================

check-scan-shift: final
	python3 tests/scan_shift/run.py --netlist $(FLOW_BUILD)/final.v --chains-report $(FLOW_BUILD)/reports/scan_chains.txt

# A bypassed scan flop in chain 12 must fail the check
check-scan-shift-fault: final
	mkdir -p build/scan_shift_fault
	python3 tests/cases/scan_shift_break.py --netlist $(FLOW_BUILD)/final.v --out build/scan_shift_fault/final.v
	python3 tests/scan_shift/run.py --netlist build/scan_shift_fault/final.v --chains-report $(FLOW_BUILD)/reports/scan_chains.txt --work build/scan_shift_fault/work | tee build/scan_shift_fault/run.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^SCAN SHIFT FAIL: chain 12 [^;]*$$' build/scan_shift_fault/run.log
	@echo "bypassed scan flop detected, as expected"

check-final-floorplan: final
	openroad -no_splash -exit -python tests/check_floorplan.py --odb $(FLOW_BUILD)/final.odb --build $(FLOW_BUILD)

check-compliance: final
	openroad -no_splash -exit -python flow/compliance.py --odb $(FLOW_BUILD)/final.odb --build $(FLOW_BUILD)

check-vt-mix: final
	openroad -no_splash -exit -python tests/check_vt_mix.py --odb $(FLOW_BUILD)/final.odb --build $(FLOW_BUILD)

# One planted violation of each rule and an SLVT excess must all fail
check-compliance-fault: final
	mkdir -p build/compliance_fault
	openroad -no_splash -exit -python tests/cases/compliance_bad.py --odb $(FLOW_BUILD)/final.odb --out build/compliance_fault/bad.odb
	openroad -no_splash -exit -python flow/compliance.py --odb build/compliance_fault/bad.odb --build $(FLOW_BUILD) --report build/compliance_fault/compliance.txt; test $$? -eq 1
	for rule in "1 clock trunk layers" "2 cell padding" "3 reserved M7 tracks"; do \
	  grep -Eq "^$$rule +[0-9]+ +[a-z]+ +[1-9][0-9]*$$" build/compliance_fault/compliance.txt || { echo "$$rule: planted violation not found"; exit 1; }; \
	done
	openroad -no_splash -exit -python tests/check_vt_mix.py --odb build/compliance_fault/bad.odb --build $(FLOW_BUILD) --report build/compliance_fault/vt_mix.txt; test $$? -eq 1
	@echo "planted compliance faults detected, as expected"

# ============================================================================
# Sign-off
# ============================================================================

# The block is flat, so no timing across a hierarchy is run
SIGNOFF_SCRIPTS := check-scan-shift check-scan-shift-fault check-reset-x check-final-floorplan check-vt-mix check-compliance check-compliance-fault views-check views-check-fault

# Every check runs, and the last line counts the failures. Sign-off reads
# the final database, GDS and netlist, not the views, so the sign-off run
# goes on in the background while the views and the own scripts run.
SIGNOFF_LOG := build/signoff/$(BLOCK).log

signoff: final
	@mkdir -p build/signoff; failed=0; \
	$(SIGNOFF) -j $(JOBS) --record --out build/signoff/$(BLOCK) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	for step in views $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	wait $$run || failed=$$((failed + 1)); \
	cat $(SIGNOFF_LOG); \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# Other draws of sign-off's DRC windows, four runs of three cores side by
# side, and the union of the windows that they and the sign-off run drew
DRC_SEEDS      := $(shell seq 11 30)
DRC_DRAW_JOBS  := 4
DRC_DRAW_CORES := 3
DRC_WINDOWS    := $$PYTHON_EXE flow/drc_windows.py --gds $(FLOW_BUILD)/final.gds

drc-draws: final
	@mkdir -p build/signoff
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_DRAW_JOBS) -I SEED sh -c \
	  '$(SIGNOFF) --only drc --seed SEED -j $(DRC_DRAW_CORES) --out build/signoff/drc_seed_SEED > build/signoff/drc_seed_SEED.log 2>&1; tail -1 build/signoff/drc_seed_SEED.log'
	$(MAKE) --no-print-directory drc-windows

drc-windows:
	$(DRC_WINDOWS) --draw default=build/signoff/$(BLOCK) $(foreach seed,$(DRC_SEEDS),--draw $(seed)=build/signoff/drc_seed_$(seed)) \
	  --report build/signoff/drc_windows.txt
	@cat build/signoff/drc_windows.txt

# A draw with an unreadable window file must fail the union
drc-windows-fault:
	rm -rf build/drc_windows_fault; mkdir -p build/drc_windows_fault/draw/drc
	cp build/signoff/$(BLOCK)/report.json build/drc_windows_fault/draw/
	cp build/signoff/$(BLOCK)/drc/window*.gds build/drc_windows_fault/draw/drc/
	: > build/drc_windows_fault/draw/drc/window0.gds
	$(DRC_WINDOWS) --draw bad=build/drc_windows_fault/draw --report build/drc_windows_fault/drc_windows.txt; test $$? -eq 1
	grep -q '^unread: draw bad: window0.gds' build/drc_windows_fault/drc_windows.txt
	@echo "unreadable window file detected, as expected"

# ============================================================================
# Models
# ============================================================================

model:
	$(MAKE) -C model model

model-self-test:
	$(MAKE) -C model self-test

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow through placement run side by side. CI
# places without timing weights, in a build folder of its own.
CI_FUNCTION := check-function model-self-test check-reset-x check-reset-x-fault check-formal check-formal-fault
CI_FLOW     := place check-early check-floorplan check-floorplan-fault
CI_BUILD    := build/ci

define ci_group
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(2); do \
	  if $(MAKE) --no-print-directory $(3) $$step >> $(CI_BUILD)/$(1).log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed, see $(CI_BUILD)/$(1).log"; \
	  fi; \
	done; \
	echo "$$passed $$failed" > $(CI_BUILD)/$(1).result
endef

.PHONY: ci-function ci-flow

ci-function:
	$(call ci_group,function,$(CI_FUNCTION),JOBS=6)

ci-flow:
	$(call ci_group,flow,$(CI_FLOW),PLACE_MODE=quick FLOW_BUILD=$(CI_BUILD)/rau)

# Every step runs, and the last line counts them
ci:
	@rm -rf $(CI_BUILD)
	@$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	@cat $(CI_BUILD)/function.result $(CI_BUILD)/flow.result | \
	  awk '{passed += $$1; failed += $$2} END {print "ci: " passed " passed, " failed " failed"; exit failed != 0}'

clean:
	rm -rf build/*

# Each planted model fault must give a counterexample
MODEL_FAULTS := $(wildcard tests/cases/model_*.patch)

model-faults:
	@for fault in $(MODEL_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  work=build/model-faults/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r model $$work/; \
	  patch -s -p1 -d $$work < $$fault || exit 2; \
	  target=rau_$$(echo $$name | cut -d_ -f2); \
	  if $(MAKE) -s -C $$work/model $$target BUILD=../build > $$work/run.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $$work/run.log || { echo "$$name: run failed without a counterexample"; exit 1; }; \
	  echo "$$name: counterexample found"; \
	done

