# ----------------------------------------------------------------------------
# flow.mk
# Make targets of the implementation flow
# ----------------------------------------------------------------------------

# Each stage leaves a stamp named after the content hash of its inputs, the
# previous stage's key included, so a stage runs again only when the content
# of something it reads has changed.

BLOCK        ?= rau
FLOW_BUILD   ?= build/$(BLOCK)
FLOW_THREADS := 8
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
PLACE_MODE   ?= timing
FLOW_ENV     := BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) PLACE_MODE=$(PLACE_MODE)
FLOW_YOSYS   := yosys -c
FLOW_OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)

# ============================================================================
# Keys
# ============================================================================

flow_hash  = $(shell cat $(sort $(1)) | sha1sum | cut -c1-16)
flow_chain = $(shell { echo $(1); cat $(sort $(2)); } | sha1sum | cut -c1-16)

FLOW_COMMON := flow/$(BLOCK)/setup.tcl flow/lib/platform.tcl
FLOW_OPEN   := $(FLOW_COMMON) flow/lib/open.tcl flow/lib/checks.tcl flow/lib/instances.tcl
FLOW_SDC    := $(wildcard constraints/$(BLOCK)*.sdc)

SYNTH_KEY     := $(call flow_hash,$(wildcard rtl/*.sv) flow/lib/synth.tcl $(FLOW_COMMON))
SCAN_KEY      := $(call flow_chain,$(SYNTH_KEY),flow/lib/scan.tcl $(FLOW_OPEN))
RULES_KEY     := $(call flow_hash,flow/rules.tcl $(FLOW_COMMON))
FLOORPLAN_KEY := $(call flow_chain,$(SCAN_KEY) $(RULES_KEY),flow/lib/floorplan.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/power_grid.tcl $(FLOW_OPEN) $(FLOW_SDC))
PLACE_KEY     := $(call flow_chain,$(FLOORPLAN_KEY) $(PLACE_MODE),flow/lib/place.tcl flow/lib/scan_chains.tcl flow/lib/scan_enable.tcl flow/lib/image.tcl $(FLOW_OPEN) $(FLOW_SDC))
CLOCK_KEY     := $(call flow_chain,$(PLACE_KEY),flow/lib/clock.tcl flow/lib/port_registers.tcl flow/lib/clock_trunk.tcl flow/lib/clock_slew.tcl flow/lib/scan_order.tcl flow/lib/trunk_place.py flow/lib/trunk_windows.py flow/lib/script_messages.py flow/clock_network.py flow/lib/scan_enable.tcl flow/$(BLOCK)/clock.tcl $(FLOW_OPEN) $(FLOW_SDC))
ROUTE_KEY     := $(call flow_chain,$(CLOCK_KEY),flow/lib/route.tcl flow/lib/clock_slew.tcl flow/lib/scan_enable.tcl flow/$(BLOCK)/route.tcl)
TRUNK_KEY     := $(call flow_chain,$(ROUTE_KEY),flow/lib/trunk.py flow/lib/trunk_windows.py flow/lib/script_messages.py flow/clock_network.py)
DROUTE_KEY    := $(call flow_chain,$(TRUNK_KEY),flow/lib/droute.tcl)
ECO_KEY       := $(call flow_chain,$(DROUTE_KEY),flow/lib/eco.tcl flow/lib/port_registers.tcl flow/lib/extract.tcl flow/lib/timing.tcl flow/lib/scan_enable.tcl flow/lib/clock_slew.tcl flow/$(BLOCK)/eco.tcl)
FINAL_KEY     := $(call flow_chain,$(ECO_KEY),flow/lib/final.tcl flow/lib/flavours.tcl flow/lib/timing.tcl flow/lib/scan_enable.tcl flow/lib/gds.py)

# Run one stage into its log, and show the tail when it fails
define flow_run
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@echo "flow: $(1) of $(BLOCK) in $(FLOW_BUILD)"
	@$(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }
	@rm -f $(FLOW_STAMPS)/$(1).*
	@touch $@
endef

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth scan rules floorplan place clock route trunk droute eco final flow-clean

synth:     $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
scan:      $(FLOW_STAMPS)/scan.$(SCAN_KEY)
rules:     $(FLOW_STAMPS)/rules.$(RULES_KEY)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
place:     $(FLOW_STAMPS)/place.$(PLACE_KEY)
clock:     $(FLOW_STAMPS)/clock.$(CLOCK_KEY)
route:     $(FLOW_STAMPS)/route.$(ROUTE_KEY)
trunk:     $(FLOW_STAMPS)/trunk.$(TRUNK_KEY)
droute:    $(FLOW_STAMPS)/droute.$(DROUTE_KEY)
eco:       $(FLOW_STAMPS)/eco.$(ECO_KEY)
final:     $(FLOW_STAMPS)/final.$(FINAL_KEY)

$(FLOW_STAMPS)/synth.$(SYNTH_KEY):
	$(call flow_run,synth,$(FLOW_YOSYS) flow/lib/synth.tcl)

$(FLOW_STAMPS)/scan.$(SCAN_KEY): $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
	$(call flow_run,scan,$(FLOW_OPENROAD) flow/lib/scan.tcl)

$(FLOW_STAMPS)/rules.$(RULES_KEY):
	$(call flow_run,rules,$(FLOW_OPENROAD) flow/rules.tcl)

$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY): $(FLOW_STAMPS)/scan.$(SCAN_KEY) $(FLOW_STAMPS)/rules.$(RULES_KEY)
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/lib/floorplan.tcl)

# The picture needs a headless display
$(FLOW_STAMPS)/place.$(PLACE_KEY): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call flow_run,place,sh -c '$(FLOW_OPENROAD) flow/lib/place.tcl && STAGE=place QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/lib/image.tcl')

$(FLOW_STAMPS)/clock.$(CLOCK_KEY): $(FLOW_STAMPS)/place.$(PLACE_KEY)
	$(call flow_run,clock,$(FLOW_OPENROAD) flow/lib/clock.tcl)

$(FLOW_STAMPS)/route.$(ROUTE_KEY): $(FLOW_STAMPS)/clock.$(CLOCK_KEY)
	$(call flow_run,route,sh -c '$(FLOW_OPENROAD) flow/lib/route.tcl && STAGE=route QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/lib/image.tcl')

# The clock trunk is routed first and alone, in two rounds (the second for
# the nets that the first left, with cut pin windows), then held while the
# other nets are routed, and given back its wires after them
FLOW_TRUNK := $(FLOW_OPENROAD) -python flow/lib/trunk.py --block $(BLOCK) --build $(FLOW_BUILD) --rules $(FLOW_BUILD)/kit/rules.tcl --threads $(FLOW_THREADS)

$(FLOW_STAMPS)/trunk.$(TRUNK_KEY): $(FLOW_STAMPS)/route.$(ROUTE_KEY)
	$(call flow_run,trunk,sh -c '$(FLOW_TRUNK) route && $(FLOW_TRUNK) route --round 2 --passes 6')

$(FLOW_STAMPS)/droute.$(DROUTE_KEY): $(FLOW_STAMPS)/trunk.$(TRUNK_KEY)
	$(call flow_run,droute,sh -c '$(FLOW_OPENROAD) flow/lib/droute.tcl && $(FLOW_TRUNK) restore')

$(FLOW_STAMPS)/eco.$(ECO_KEY): $(FLOW_STAMPS)/droute.$(DROUTE_KEY)
	$(call flow_run,eco,sh -c 'STAGE=droute $(FLOW_OPENROAD) flow/lib/extract.tcl && $(FLOW_OPENROAD) flow/lib/eco.tcl')

# The database, DEF, netlist and GDS of the routed block
$(FLOW_STAMPS)/final.$(FINAL_KEY): $(FLOW_STAMPS)/eco.$(ECO_KEY)
	$(call flow_run,final,sh -c '$(FLOW_OPENROAD) flow/lib/final.tcl && $$PYTHON_EXE flow/lib/gds.py && STAGE=final QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/lib/image.tcl')

# Drop estimate of the placed grid, a flat toggle rate in place of the workload
.PHONY: ir-place
ir-place: $(FLOW_STAMPS)/place.$(PLACE_KEY)
	@echo "flow: IR drop estimate of $(BLOCK) at placement"
	@$(FLOW_ENV) STAGE=place $(FLOW_OPENROAD) flow/lib/ir.tcl > $(FLOW_LOGS)/ir_place.log 2>&1 || { tail -30 $(FLOW_LOGS)/ir_place.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/ir_place.txt

flow-clean:
	rm -rf $(FLOW_BUILD)

# ============================================================================
# Hand-off views
# ============================================================================

include flow/views.mk
include flow/timing.mk
