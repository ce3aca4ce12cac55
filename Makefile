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
PLACE_SCRIPTS := flow/libraries.tcl flow/place.tcl flow/tie_share.tcl flow/scan_stitch.tcl flow/checks.tcl flow/reports.tcl
CTS_SCRIPTS := flow/cts.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/hold_cells.tcl flow/port_delay.tcl flow/unbuffer.tcl $(ESTIMATE_HOOK) flow/cts_reports.tcl flow/reports.tcl scripts/load_layout.tcl scripts/trunk_report.tcl
COMMON_INPUTS := tools/tools.mk flow/settings.mk $(FUNC_SDC)

PLACED_DEF := $(FLOW)/detailed_place/$(DESIGN_NAME).def
PLACED_NETLIST := $(FLOW)/detailed_place/$(DESIGN_NAME).v
CTS_DB := $(FLOW)/cts/$(DESIGN_NAME).odb

.PHONY: synth floorplan place cts route eco finish handoff check_handoff signoff equiv early check_floorplan ci model \
  underrun_search latency_seeds buffer_owner_check model_probe model_session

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

# Reports and the trunk report run at SS and FF, one corner a session. A trunk report that misses a target
# leaves the stage standing and prints its verdict; one that cannot run stops the stage.
cts: place
	$(call stage,cts,$(FLOW)/detailed_place/$(DESIGN_NAME).odb $(COMMON_INPUTS) $(CTS_SCRIPTS),\
	  rm -rf $(FLOW)/cts && $(STAGE_TIMEOUT) $(PNR) flow/cts.tcl && $(STAGE_TIMEOUT) $(PNR) flow/cts_repair.tcl && \
	  for corner in SS FF; do \
	    CORNER=$$corner $(STAGE_TIMEOUT) $(PNR) flow/cts_reports.tcl || exit 1; \
	    LAYOUT=$(CTS_DB) CORNER=$$corner REPORT=$(FLOW)/cts/reports/trunk_$$corner.rpt \
	      $(STAGE_TIMEOUT) $(PNR) scripts/trunk_report.tcl; \
	    [ $$? -le 1 ] || exit 1; \
	  done,\
	  $(call pnr_unmatched,$(FLOW)/logs/cts.log))
	@for corner in SS FF; do echo "$$corner"; cat $(FLOW)/cts/reports/$$corner/timing_summary.rpt \
	  $(FLOW)/cts/reports/$$corner/hold_summary.rpt; done
	@grep -h 'TRUNK REPORT' $(FLOW)/cts/reports/trunk_*.rpt

# routing, finishing and hand-off views
PYTHON_EXE ?= python3
OPENROAD ?= openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
ROUTE_TIMEOUT := timeout 7200
FINAL := $(FLOW)/final
HANDOFF := build/handoff
MODEL_SDC := $(FLOW)/handoff/$(DESIGN_NAME)_model.sdc
ROUTE_SCRIPTS := flow/libraries.tcl flow/hold_cells.tcl flow/route_repair.tcl flow/route.tcl constraints/shift.sdc $(ESTIMATE_HOOK)
ECO_SCRIPTS := flow/libraries.tcl flow/eco.tcl constraints/shift.sdc $(PNR_HOOKS)
FINISH_SCRIPTS := flow/libraries.tcl flow/finish.tcl flow/gds_merge.py flow/picture.tcl
HANDOFF_SCRIPTS := flow/libraries.tcl flow/handoff.tcl scripts/load_layout.tcl scripts/trunk_report.tcl \
  scripts/gate_netlist.py scripts/scan_trace.py scripts/shift_note.py scripts/handoff_sdc.tcl
MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

route: cts
	$(call stage,route,$(CTS_DB) $(COMMON_INPUTS) $(ROUTE_SCRIPTS),\
	  rm -rf $(FLOW)/route && \
	  CORNER=SS $(STAGE_TIMEOUT) $(PNR) flow/route_repair.tcl && \
	  CORNER=FF $(STAGE_TIMEOUT) $(PNR) flow/route_repair.tcl && \
	  MODE=shift CORNER=FF $(STAGE_TIMEOUT) $(PNR) flow/route_repair.tcl && \
	  $(ROUTE_TIMEOUT) $(PNR) flow/route.tcl,\
	  $(call pnr_unmatched,$(FLOW)/logs/route.log))
	@grep -h '^route:' $(FLOW)/logs/route.log

# Port buffers, and hold in both modes at FF, then at SS, then at FF again, patched on the routed layout. The SS
# sessions' setup repair speeds up flops whose outputs also feed a scan input, and the last FF sessions mend the
# scan hops that this leaves under the threshold. Functional setup at SS and hold at FF are then extracted on the
# routed and the patched layout, one corner a session.
eco: route
	$(call stage,eco,$(FLOW)/route/$(DESIGN_NAME).odb $(COMMON_INPUTS) $(ECO_SCRIPTS),\
	  rm -rf $(FLOW)/eco $(REPORTS)/eco && \
	  round=1; \
	  for corner in FF SS FF; do \
	    for mode in shift func; do \
	      ECO_ROUND=$$round ECO_MODE=$$mode CORNER=$$corner $(ROUTE_TIMEOUT) $(PNR) flow/eco.tcl || exit 1; \
	    done; \
	    round=$$((round + 1)); \
	  done && \
	  for corner in SS FF; do \
	    for layout in route eco; do \
	      CORNER=$$corner ECO_CHECK=$$layout $(STAGE_TIMEOUT) $(PNR) flow/eco.tcl || exit 1; \
	    done; \
	  done,\
	  $(call pnr_unmatched,$(FLOW)/logs/eco.log))
	@grep -h '^eco:' $(FLOW)/logs/eco.log

# The timing reports run at SS and FF, one corner a session. The slow session also writes the final
# database, DEF and netlist, before extraction.
finish: eco
	$(call stage,finish,$(FLOW)/eco/$(DESIGN_NAME).odb $(COMMON_INPUTS) $(FINISH_SCRIPTS),\
	  rm -rf $(FINAL) $(REPORTS)/final && \
	  for corner in SS FF; do \
	    CORNER=$$corner $(STAGE_TIMEOUT) $(PNR) flow/finish.tcl || exit 1; \
	  done && \
	  $(STAGE_TIMEOUT) $(PYTHON_EXE) flow/gds_merge.py --def $(FINAL)/$(DESIGN_NAME).def --top $(DESIGN_NAME) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --output $(FINAL)/$(DESIGN_NAME).gds && \
	  mkdir -p $(FLOW)/pictures && \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/$(DESIGN_NAME).def PICTURE_WIDTH=800 \
	    PICTURE_FILE=$(FLOW)/pictures/$(DESIGN_NAME).png $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -exit flow/picture.tcl,\
	  $(call pnr_unmatched,$(FLOW)/logs/finish.log))
	@cat $(REPORTS)/final/SS_summary.rpt $(REPORTS)/final/FF_summary.rpt

# Each timing model is written in a session with its corner alone, from a copy of the functional SDC
# without set_driving_cell, since the top adds its own drivers. The trunk report runs in both modes, and a
# shift report that names no scan_clk came from a script that ignored MODE, so it stops the stage. The SDC
# of each mode is handed off once for each corner, with its port delays as numbers on the final layout, so
# that it reads without the sign-off tool's helper.
handoff: finish
	$(call stage,handoff,$(FINAL)/$(DESIGN_NAME).odb $(FINAL)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).v \
	  $(FLOW)/cts/chains.txt constraints/shift.sdc $(COMMON_INPUTS) $(HANDOFF_SCRIPTS),\
	  rm -rf $(HANDOFF) $(FLOW)/handoff && mkdir -p $(HANDOFF) $(FLOW)/handoff || exit 1; \
	  sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $(MODEL_SDC) || exit 1; \
	  ! grep -q set_driving_cell $(MODEL_SDC) || exit 1; \
	  for corner in SS TT FF; do \
	    CORNER=$$corner SDC_FILE=$(MODEL_SDC) HANDOFF=$(HANDOFF) $(STAGE_TIMEOUT) $(PNR) flow/handoff.tcl || exit 1; \
	  done; \
	  for mode in func shift; do \
	    for corner in SS FF; do \
	      report=$(HANDOFF)/$(DESIGN_NAME)_trunk_$${mode}_$$corner.rpt; \
	      LAYOUT=$(FINAL)/$(DESIGN_NAME).odb MODE=$$mode CORNER=$$corner SPEF=$(HANDOFF)/$(DESIGN_NAME)_$$corner.spef \
	        REPORT=$$report $(STAGE_TIMEOUT) $(PNR) scripts/trunk_report.tcl; \
	      [ $$? -le 1 ] || exit 1; \
	      [ $$mode = func ] || grep -q scan_clk $$report || { echo "handoff: $$report names no scan_clk"; exit 1; }; \
	    done; \
	  done; \
	  python3 scripts/scan_trace.py $(FINAL)/$(DESIGN_NAME).v --out $(FLOW)/handoff/chains.tsv && \
	  python3 scripts/shift_note.py --trace $(FLOW)/handoff/chains.tsv --stitch $(FLOW)/cts/chains.txt \
	    --netlist $(FINAL)/$(DESIGN_NAME).v --design $(DESIGN_NAME) --out $(HANDOFF)/$(DESIGN_NAME)_shift.txt && \
	  cp $(FINAL)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).v $(HANDOFF)/ && \
	  for mode in func shift; do \
	    for corner in SS TT FF; do \
	      MODE=$$mode CORNER=$$corner LAYOUT=$(FINAL)/$(DESIGN_NAME).odb SPEF=$(HANDOFF)/$(DESIGN_NAME)_$$corner.spef \
	        OUTPUT=$(HANDOFF)/$(DESIGN_NAME)_$${mode}_$$corner.sdc $(STAGE_TIMEOUT) $(PNR) scripts/handoff_sdc.tcl || exit 1; \
	    done; \
	  done,\
	  $(call pnr_unmatched,$(FLOW)/logs/handoff.log))
	@ls $(HANDOFF)

# Each hand-off view against the block: the abstract against the GDS, each corner's timing model against
# the flat netlist with the SDC that the model was written from and the same SPEF, and each hand-off SDC
# against its mode's own SDC on the final layout. Every comparison also runs on a copy with known faults,
# which must fail (the SDC once, in the functional mode at SS), and the pin tables of the integration notes
# must agree with the abstract.
check_handoff:
	python3 scripts/compare_lef_gds.py --lef $(HANDOFF)/$(DESIGN_NAME).lef --gds $(HANDOFF)/$(DESIGN_NAME).gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN_NAME) --doctor
	@for corner in SS TT FF; do \
	  PNR="$(PNR)" python3 scripts/compare_models.py --corner $$corner --netlist $(HANDOFF)/$(DESIGN_NAME).v \
	    --spef $(HANDOFF)/$(DESIGN_NAME)_$$corner.spef --sdc $(MODEL_SDC) --liberty $(HANDOFF)/$(DESIGN_NAME)_$$corner.lib \
	    --out $(FLOW)/checks/models --doctor dq_valid --doctor link0_valid || exit 1; \
	done
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    doctor=; [ $$mode$$corner != funcSS ] || doctor="--doctor dq_ready"; \
	    PNR="$(PNR)" python3 scripts/compare_sdc.py --mode $$mode --corner $$corner --layout $(FINAL)/$(DESIGN_NAME).odb \
	      --spef $(HANDOFF)/$(DESIGN_NAME)_$$corner.spef --sdc constraints/$$mode.sdc \
	      --handoff-sdc $(HANDOFF)/$(DESIGN_NAME)_$${mode}_$$corner.sdc --out $(FLOW)/checks/sdc $$doctor || exit 1; \
	    $(call pnr_unmatched,$(FLOW)/checks/sdc/handoff_$${mode}_$$corner.log) || exit 1; \
	  done; \
	done
	python3 scripts/pin_table.py --lef $(HANDOFF)/$(DESIGN_NAME).lef --source $(HANDOFF)/$(DESIGN_NAME).lef \
	  --check doc/integration.rst

# A probe, not a check: the corner's model written again from a copy of its SPEF in which the nets matching NETS
# (a regular expression over whole net names) have their resistances scaled by PROBE_SCALE, and compared with the flat block
# on that copy, to find where the model writer and the timer part (runs/r34).
PROBE_CORNER ?= SS
PROBE_SCALE ?= 1e-6
model_probe:
	@[ -n "$(NETS)" ] || { echo "model_probe: give NETS"; exit 2; }
	PNR="$(PNR)" python3 scripts/model_probe.py --corner $(PROBE_CORNER) --netlist $(HANDOFF)/$(DESIGN_NAME).v \
	  --spef $(HANDOFF)/$(DESIGN_NAME)_$(PROBE_CORNER).spef --sdc $(MODEL_SDC) --nets '$(NETS)' --scale $(PROBE_SCALE) \
	  --out $(FLOW)/probe/$(PROBE_CORNER)

# A probe, not a check: one session on the flat block with the Tcl of CHANGE applied (none if empty), which reports the
# hold figure of each input of PORTS with the endpoint that sets it and writes the timing model in the same session,
# to find what the model writer and the timer read differently (runs/r35).
PORTS ?= link2_ready
CHANGE ?=
model_session:
	PNR="$(PNR)" python3 scripts/model_session.py --design $(DESIGN_NAME) --corner $(PROBE_CORNER) \
	  --netlist $(HANDOFF)/$(DESIGN_NAME).v --spef $(HANDOFF)/$(DESIGN_NAME)_$(PROBE_CORNER).spef --sdc $(MODEL_SDC) \
	  --ports $(PORTS) --change '$(CHANGE)' --out $(FLOW)/probe/session_$(PROBE_CORNER)

# sign-off
# Every stage is built again from nothing, the sign-off command runs once, and the project's own checks follow on
# the final layout beside it. Only SIGNOFF PASS and every own check passing pass. The run writes its figures to
# runs/signoff.csv; SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?= --record
OWN_CHECKS := check_floorplan check_reset_x check_trunk check_idle_power check_slvt check_scan_shift check_utilization \
  check_cells
CHECKS := $(FLOW)/checks
.PHONY: $(OWN_CHECKS)

signoff:
	rm -rf $(FLOW) $(HANDOFF)
	$(MAKE) --no-print-directory handoff
	@failed=0; \
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS) > $(FLOW)/logs/signoff_$(DESIGN_NAME).log 2>&1 & release=$$!; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "=== $$check passed"; \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	wait $$release; \
	echo "=== signoff run, log in $(FLOW)/logs/signoff_$(DESIGN_NAME).log"; \
	grep -E '^(SIGNOFF|FAIL|ERROR)' $(FLOW)/logs/signoff_$(DESIGN_NAME).log | tail -40; \
	tail -1 $(FLOW)/logs/signoff_$(DESIGN_NAME).log | grep -q '^SIGNOFF PASS ' || failed=$$((failed + 1)); \
	echo "sign-off: $$failed parts failed"; \
	[ $$failed -eq 0 ]

RESET_DESIGN ?= design.json

check_reset_x:
	bash scripts/reset_xcheck.sh --design $(RESET_DESIGN) --out $(CHECKS)/reset_x

check_trunk:
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode LAYOUT=$(FINAL)/$(DESIGN_NAME).odb CORNER=$$corner SPEF=$(FINAL)/$(DESIGN_NAME)_$$corner.spef \
	      REPORT=$(CHECKS)/trunk_$${mode}_$$corner.rpt $(STAGE_TIMEOUT) $(PNR) scripts/trunk_report.tcl || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

check_idle_power:
	PNR="$(PNR)" bash scripts/idle_power.sh $(FINAL)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).def \
	  --ss-spef $(FINAL)/$(DESIGN_NAME)_SS.spef --tt-spef $(HANDOFF)/$(DESIGN_NAME)_TT.spef --out $(CHECKS)/idle_power

check_slvt:
	python3 scripts/slvt_share.py $(FINAL)/$(DESIGN_NAME).def

check_scan_shift:
	bash scripts/scan_shift.sh $(FINAL)/$(DESIGN_NAME).v --chains $(FLOW)/cts/chains.txt --out $(CHECKS)/scan_shift

check_utilization:
	python3 scripts/utilization.py $(FINAL)/$(DESIGN_NAME).def

# placed standard cells besides taps, fill and decap, against the project's goal of release 1.1, for both layouts
MAX_PLACED_CELLS := 58000
check_cells:
	python3 scripts/cell_classes.py final=$(FINAL)/$(DESIGN_NAME).def --max $(MAX_PLACED_CELLS)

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
# The front-end sign-off checks run beside the layout checks, which wait for placement
# in turn, since the two share no file; each check's output is printed whole once it ends.
CI_FRONT := signoff_front
CI_LAYOUT := place equiv early check_floorplan
CI_LOGS := build/ci

signoff_front:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage --out build/signoff_front

# A check that fails while signoff/pending lists it under its own name is open work: it is printed as open,
# counted as skipped, and does not fail the run.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	for check in $(CI_FRONT); do \
	  ( $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1; echo $$? > $(CI_LOGS)/$$check.rc ) & \
	done; \
	for check in $(CI_LAYOUT); do \
	  $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1; echo $$? > $(CI_LOGS)/$$check.rc; \
	done; \
	wait; \
	passed=0; failed=0; open=0; \
	for check in $(CI_FRONT) $(CI_LAYOUT); do \
	  echo "=== $$check"; cat $(CI_LOGS)/$$check.log; \
	  if [ "$$(cat $(CI_LOGS)/$$check.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "=== $$check passed"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then open=$$((open + 1)); \
	    echo "=== $$check open: $$(grep "^$$check[[:space:]]" signoff/pending)"; \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$open skipped"; \
	[ $$failed -eq 0 ]

# Search for a gearbox underrun on ftx_egress alone, outside CI. UNDERRUN_RTL can name a patched copy.
UNDERRUN_SEEDS := 400
UNDERRUN_CYCLES := 100000
UNDERRUN_RTL := rtl/ftx_pkg.sv rtl/ftx_read_sched.sv rtl/ftx_gearbox.sv rtl/ftx_egress.sv
underrun_search:
	bash scripts/underrun_search.sh build/underrun_search $(UNDERRUN_SEEDS) $(UNDERRUN_CYCLES) $(UNDERRUN_RTL)

# Ownership of the cell buffer's rows in every bench run, outside CI. OWNER_RTL can name a patched copy of rtl/.
OWNER_RTL := rtl
buffer_owner_check:
	bash scripts/buffer_owner_check.sh build/buffer_owner_check $(OWNER_RTL)

# formal models of the packer and of the read scheduler, outside CI
model:
	bash formal/run_models.sh

# the latency run over seeds 1 to LATENCY_SEEDS, outside CI
LATENCY_SEEDS ?= 200
latency_seeds:
	python3 scripts/latency_seeds.py --seeds $(LATENCY_SEEDS) --out build/latency_seeds
