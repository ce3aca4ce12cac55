# testbench runs in Verilator and Poppy, and at other queue depths

SIM_DIR ?= build/tb
SIM_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

design_list = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
SIM_RTL := $(call design_list,d['files'])
SIM_TB := $(call design_list,d['bench']['files'])
SIM_INC := $(addprefix -I,$(call design_list,d['bench']['inc']))
SIM_TOP := $(call design_list,[d['bench']['top']])
SIM_TESTS := $(patsubst +test=%,%,$(call design_list,d['bench']['plusargs']))
SIM_MACROS := $(wildcard macros/*.sv)
SIM_SOURCES := $(SIM_RTL) $(SIM_MACROS) $(SIM_TB) $(wildcard tb/*.svh) $(wildcard model/*.sv)

# without C++ optimization the build takes under a minute, and every run still takes a few seconds
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module $(SIM_TOP) \
  $(SIM_INC) -v $(KIT_CELLS) -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
POPPY_FLAGS := --top $(SIM_TOP) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) -nospecify \
  $(SIM_INC) -v $(KIT_CELLS)

# run_check LOG: passes when the bench's last line is BENCH PASS
run_check = ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ]

.PHONY: bench bench_build bench_poppy bench_powerup queue_depth

$(SIM_DIR)/vl/V$(SIM_TOP): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/vl
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/vl $(SIM_RTL) $(SIM_MACROS) $(SIM_TB) > $(SIM_DIR)/vl/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/vl/build.log; exit 1; }

bench_build: $(SIM_DIR)/vl/V$(SIM_TOP)

bench: $(SIM_DIR)/vl/V$(SIM_TOP)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $< +test=$$test +period_ns=1.0 > $(SIM_DIR)/vl/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call run_check,$(SIM_DIR)/vl/$$test.log); then echo "pass $$test $${seconds}s"; \
	  else echo "FAIL $$test $${seconds}s"; grep -m 5 'BENCH FAIL' $(SIM_DIR)/vl/$$test.log; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

bench_poppy:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout 900 poppy sim $(POPPY_FLAGS) --cache $(SIM_DIR)/poppy/cache $(SIM_RTL) $(SIM_MACROS) $(SIM_TB) \
	    +test=$$test +period_ns=1.0 > $(SIM_DIR)/poppy/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call run_check,$(SIM_DIR)/poppy/$$test.log); then echo "pass $$test $${seconds}s"; \
	  else echo "FAIL $$test $${seconds}s"; grep -m 5 'BENCH FAIL' $(SIM_DIR)/poppy/$$test.log; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# The latency run starts with link 7's first cell after power-up, which only a randomized start state tests.
POWERUP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

bench_powerup: $(SIM_DIR)/vl/V$(SIM_TOP)
	@failed=0; \
	for seed in $(POWERUP_SEEDS); do \
	  timeout 120 $< +test=latency +period_ns=1.0 +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(SIM_DIR)/vl/latency_powerup$$seed.log 2>&1; \
	  if $(call run_check,$(SIM_DIR)/vl/latency_powerup$$seed.log); then echo "pass latency from power-up state $$seed"; \
	  else echo "FAIL latency from power-up state $$seed"; grep -m 5 'BENCH FAIL' $(SIM_DIR)/vl/latency_powerup$$seed.log; \
	    failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# The top's parameter default is rewritten in a copy, because the bench may not override it.
QUEUE_DEPTHS := 16 32

queue_depth:
	@failed=0; \
	for depth in $(QUEUE_DEPTHS); do \
	  dir=$(SIM_DIR)/depth$$depth; \
	  mkdir -p $$dir; \
	  sed 's/parameter int QUEUE_DEPTH = [0-9]*/parameter int QUEUE_DEPTH = '$$depth'/' rtl/penistone_ftx.sv > $$dir/penistone_ftx.sv; \
	  grep -q "QUEUE_DEPTH = $$depth" $$dir/penistone_ftx.sv || { echo "no QUEUE_DEPTH default in the top"; exit 1; }; \
	  verilator $(VERILATOR_FLAGS) -Mdir $$dir/vl $(filter-out rtl/penistone_ftx.sv,$(SIM_RTL)) $$dir/penistone_ftx.sv \
	    $(SIM_MACROS) $(SIM_TB) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  for test in $(SIM_TESTS); do \
	    timeout 120 $$dir/vl/V$(SIM_TOP) +test=$$test +period_ns=1.0 > $$dir/$$test.log 2>&1; \
	    if $(call run_check,$$dir/$$test.log) && grep -q "queue entries at rest: $$depth" $$dir/$$test.log; then \
	      echo "pass $$test at QUEUE_DEPTH $$depth"; \
	    else echo "FAIL $$test at QUEUE_DEPTH $$depth"; grep -m 5 'BENCH FAIL' $$dir/$$test.log; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
