# synthesis, place and route, simulation and equivalence: commands, options and thread counts

SYNTH_THREADS = 8
PNR_THREADS = 8
EQUIV_THREADS = 8

# synthesis: OUT_DIR SDC RTL_FILES..
SYNTH = env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(DESIGN_NAME) gatesyn tools/synth.tcl

# place and route: a Tcl script of OpenROAD commands, and its log
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# hooks that layout scripts source for steps of the router's own
export ROUTED_REPAIR_HOOK = tools/routed_repair.tcl
export ESTIMATE_HOOK = tools/estimates.tcl
PNR_HOOKS = $(ROUTED_REPAIR_HOOK) $(ESTIMATE_HOOK)

# A constraint that matches nothing is only a warning of the timer; these are its codes.
PNR_UNMATCHED = STA-0349|STA-0363|STA-0366|STA-0367|STA-0368|STA-0471
pnr_unmatched = ! grep -E '\[WARNING ($(PNR_UNMATCHED))\]' $(1)

# equivalence: the reference from the RTL, then a job on the layout's netlist
EQUIV_REF = gatesyn ref --top $(DESIGN_NAME) --threads $(EQUIV_THREADS)
EQUIV = eqcheck --threads $(EQUIV_THREADS)

# simulation
SIM = poppy
