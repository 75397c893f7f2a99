# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block and their read-back
# ----------------------------------------------------------------------------

# Included by flow.mk after its keys: the views' key chains on FINAL_KEY and
# uses flow_chain and flow_run from there.

VIEWS_DIR      := $(FLOW_BUILD)/views
VIEWS_CHECKS   := $(FLOW_BUILD)/views_check
VIEWS_THREADS  := 4
VIEWS_OPENROAD := openroad -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_LYT      := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

VIEWS_KEY       := $(call flow_chain,$(FINAL_KEY),flow/lib/views.tcl flow/lib/views_sdc.tcl flow/lib/flavours.tcl flow/compliance.py $(FLOW_SDC))
VIEWS_CHECK_KEY := $(call flow_chain,$(VIEWS_KEY),flow/views_check.py flow/views_gds.py flow/check_results.py flow/views_report.py flow/lib/views_timing.tcl)

.PHONY: views views-check views-check-fault

views:       $(FLOW_STAMPS)/views.$(VIEWS_KEY)
views-check: $(FLOW_STAMPS)/views_check.$(VIEWS_CHECK_KEY)

# ============================================================================
# Views
# ============================================================================

# One session for each corner and mode: the functional one extracts and
# writes the corner's SPEF, the shift one reads it. The compliance report
# goes with the views whatever its verdict; a report without a verdict stops
# the target.
$(FLOW_STAMPS)/views.$(VIEWS_KEY): $(FLOW_STAMPS)/final.$(FINAL_KEY)
	@rm -rf $(VIEWS_DIR) $(FLOW_BUILD)/views_work
	$(call flow_run,views,sh -c ' \
	  for corner in slow fast; do \
	    for mode in func shift; do \
	      CORNER=$$corner MODE=$$mode $(VIEWS_OPENROAD) flow/lib/views.tcl || exit 1; \
	    done; \
	  done; \
	  for mode in func shift; do \
	    MODE=$$mode $(VIEWS_OPENROAD) flow/lib/views_sdc.tcl || exit 1; \
	  done; \
	  cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/$(BLOCK).gds || exit 1; \
	  openroad -no_splash -exit -python flow/compliance.py --odb $(FLOW_BUILD)/final.odb \
	    --build $(FLOW_BUILD) --report $(VIEWS_DIR)/compliance.txt; \
	  tail -1 $(VIEWS_DIR)/compliance.txt | grep -Eq "^COMPLIANCE (PASS|FAIL)" || exit 1')
	@tail -1 $(VIEWS_DIR)/compliance.txt

# ============================================================================
# Read-back
# ============================================================================

# Every step runs; the report counts what failed or did not run
$(FLOW_STAMPS)/views_check.$(VIEWS_CHECK_KEY): $(FLOW_STAMPS)/views.$(VIEWS_KEY)
	@rm -rf $(VIEWS_CHECKS); mkdir -p $(VIEWS_CHECKS)
	$(call flow_run,views_check,sh -c ' \
	  openroad -no_splash -exit -python flow/views_check.py --odb $(FLOW_BUILD)/final.odb \
	    --views $(VIEWS_DIR) --rules $(FLOW_BUILD)/kit/rules.tcl --out $(VIEWS_CHECKS)/layout.txt; \
	  $$PYTHON_EXE flow/views_gds.py --gds $(VIEWS_DIR)/$(BLOCK).gds --lef $(VIEWS_DIR)/$(BLOCK).lef \
	    --lyt $(VIEWS_LYT) --out $(VIEWS_CHECKS)/gds.txt; \
	  export VIEW_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECKS); \
	  ROLE=pg CORNER=slow sta -no_splash -exit flow/lib/views_timing.tcl; \
	  for mode in func shift; do \
	    ROLE=sdc CORNER=slow MODE=$$mode sta -no_splash -exit flow/lib/views_timing.tcl; \
	  done; \
	  for corner in slow fast; do \
	    for mode in func shift; do \
	      for role in block model; do \
	        ROLE=$$role CORNER=$$corner MODE=$$mode sta -no_splash -exit flow/lib/views_timing.tcl; \
	      done; \
	    done; \
	  done; \
	  python3 flow/views_report.py --views $(VIEWS_DIR) --checks $(VIEWS_CHECKS) \
	    --odb $(FLOW_BUILD)/final.odb --out $(VIEWS_DIR)/check.txt')
	@tail -1 $(VIEWS_DIR)/check.txt

# A pin renamed in the abstract must fail the abstract's and the GDS's
# read-back
VIEWS_FAULT := $(FLOW_BUILD)/views_fault

views-check-fault: $(FLOW_STAMPS)/views.$(VIEWS_KEY)
	rm -rf $(VIEWS_FAULT); mkdir -p $(VIEWS_FAULT)
	python3 tests/cases/views_lef_rename.py --lef $(VIEWS_DIR)/$(BLOCK).lef --out $(VIEWS_FAULT)/$(BLOCK).lef
	openroad -no_splash -exit -python flow/views_check.py --odb $(FLOW_BUILD)/final.odb --views $(VIEWS_DIR) \
	  --lef $(VIEWS_FAULT)/$(BLOCK).lef --rules $(FLOW_BUILD)/kit/rules.tcl --out $(VIEWS_FAULT)/layout.txt \
	  > $(VIEWS_FAULT)/layout.log 2>&1; test $$? -eq 1
	grep -Eq '^FAIL +  pin names .*missing 1 req_valid; extra 1 req_valid_renamed' $(VIEWS_FAULT)/layout.txt
	$$PYTHON_EXE flow/views_gds.py --gds $(VIEWS_DIR)/$(BLOCK).gds --lef $(VIEWS_FAULT)/$(BLOCK).lef \
	  --lyt $(VIEWS_LYT) --out $(VIEWS_FAULT)/gds.txt > $(VIEWS_FAULT)/gds.log 2>&1; test $$? -eq 1
	grep -Eq '^FAIL +pin labels .*without a label 1 req_valid_renamed; not in the abstract 1 req_valid' $(VIEWS_FAULT)/gds.txt
	@echo "renamed abstract pin detected, as expected"
