include flow/settings.mk
include tools/tools.mk

SHELL := /bin/bash
FLOW := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/func.sdc
STAGE_TIMEOUT := timeout 3600

export SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN_NAME).v
export SDC_FILE := $(FUNC_SDC)
export RESULTS := $(FLOW)
export REPORTS := $(FLOW)/reports

FLOORPLAN_SCRIPTS := flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/reports.tcl
COMMON_INPUTS := tools/tools.mk flow/settings.mk $(FUNC_SDC)

PLACED_DEF := $(FLOW)/detailed_place/$(DESIGN_NAME).def
PLACED_NETLIST := $(FLOW)/detailed_place/$(DESIGN_NAME).v

.PHONY: synth floorplan place equiv early check_floorplan ci

# stage NAME, INPUTS, COMMAND, CHECK
# A stage runs again only when the content of one of its inputs changed since its last good run, whatever
# the files' dates say. An upstream output is an input, so a stage that was redone to the same bytes
# leaves the stages after it alone. CHECK runs on the finished stage, outside its log.
define stage
	@mkdir -p $(FLOW)/stamps $(FLOW)/logs
	@key=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$key" = "$$(cat $(FLOW)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW)/stamps/$(1); \
	  echo "$(1): running, log in $(FLOW)/logs/$(1).log"; \
	  ( $(3) ) > $(FLOW)/logs/$(1).log 2>&1 || { tail -20 $(FLOW)/logs/$(1).log; exit 1; }; \
	  $(if $(4),$(4) || { echo "$(1): check failed"; exit 1; };) \
	  echo $$key > $(FLOW)/stamps/$(1); \
	fi
endef

synth:
	$(call stage,synth,design.json $(RTL_FILES) $(COMMON_INPUTS) tools/synth.tcl,\
	  rm -rf $(FLOW)/synth && $(STAGE_TIMEOUT) $(SYNTH) $(FLOW)/synth $(FUNC_SDC) $(RTL_FILES))
	@grep -h 'FLOW-040' $(FLOW)/logs/synth.log

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(COMMON_INPUTS) $(FLOORPLAN_SCRIPTS),\
	  rm -rf $(FLOW)/floorplan $(FLOW)/scan_swap && $(STAGE_TIMEOUT) $(PNR) flow/floorplan.tcl,\
	  $(call pnr_unmatched,$(FLOW)/logs/floorplan.log))

place: floorplan
	$(call stage,place,$(FLOW)/scan_swap/$(DESIGN_NAME).odb $(COMMON_INPUTS) $(PLACE_SCRIPTS),\
	  rm -rf $(REPORTS) $(FLOW)/global_place $(FLOW)/scan_stitch $(FLOW)/repair_design $(FLOW)/detailed_place && \
	  $(STAGE_TIMEOUT) $(PNR) flow/place.tcl,\
	  $(call pnr_unmatched,$(FLOW)/logs/place.log))
	@cat $(REPORTS)/timing_summary.rpt

# the placed netlist against the RTL
equiv: place
	$(call stage,equiv,$(PLACED_NETLIST) design.json $(RTL_FILES) tools/equiv.sh tools/tools.mk,\
	  $(STAGE_TIMEOUT) bash tools/equiv.sh $(FLOW)/equiv $(PLACED_NETLIST) $(FLOW)/synth/stages $(RTL_FILES))

early: place
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF)

check_floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOW)/floorplan/$(DESIGN_NAME).def \
	  --settings flow/settings.mk

# continuous integration: each check counts once, and the last line gives the counts
CI_CHECKS := signoff_front place equiv early check_floorplan

signoff_front:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "=== $$check passed"; \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
