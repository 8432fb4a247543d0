.PHONY: bench-lanes3

# three-lane bench
# The top's bench runs on a copy of the RTL with LANES set to 3. Each run must
# read LANES as 3 and end with BENCH PASS, and a run that fails, hangs or
# prints no verdict fails the target.
LANES3_DIR ?= build/bench_lanes3
LANES3_RTL ?= rtl
LANES3_THREADS ?= 3
LANES3_TESTS ?= workload gaps phasor reset_core divsync swap
LANES3_LISTED = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(" ".join(design["files"] + [macro["model"] for macro in design["macros"] if macro["model"]] + design["bench"]["files"]))')
LANES3_FILES = $(patsubst rtl/%,$(LANES3_DIR)/rtl/%,$(LANES3_LISTED))
# The clock mux wrapper instantiates kit cells, whose models are the kit's RVT
# ones renamed for the L cells.
LANES3_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
LANES3_KIT_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v

bench-lanes3:
	test -n "$(filter rtl/txbf_pkg.sv,$(LANES3_LISTED))" || { echo "bench-lanes3: no package in design.json"; exit 1; }
	rm -rf $(LANES3_DIR)
	mkdir -p $(LANES3_DIR)
	cp -r $(LANES3_RTL) $(LANES3_DIR)/rtl
	grep -q 'LANES = 4;' $(LANES3_DIR)/rtl/txbf_pkg.sv
	sed -i 's/LANES = 4;/LANES = 3;/' $(LANES3_DIR)/rtl/txbf_pkg.sv
	grep -q 'LANES = 3;' $(LANES3_DIR)/rtl/txbf_pkg.sv
	mkdir -p $(LANES3_DIR)/models
	for file in $(LANES3_KIT_FILES); do \
	  test -f $(LANES3_KIT)/$$file || { echo "bench-lanes3: no model $(LANES3_KIT)/$$file"; exit 1; }; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $(LANES3_KIT)/$$file > $(LANES3_DIR)/models/$$file || exit 1; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(LANES3_THREADS) \
	  --top-module txbf_tb --Mdir $(LANES3_DIR)/obj -o bench $(LANES3_FILES) \
	  $(addprefix $(LANES3_DIR)/models/,$(LANES3_KIT_FILES)) > $(LANES3_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANES3_DIR)/build.log; exit 1; }
	@passed=0; failed=""; \
	for test in $(LANES3_TESTS); do \
	  log=$(LANES3_DIR)/$$test.log; \
	  timeout 60 $(LANES3_DIR)/obj/bench +verilator+seed+1 +test=$$test > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^check: LANES reads 3$$' $$log && ! grep -q 'BENCH FAIL' $$log \
	    && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "bench-lanes3: $$test passed"; passed=$$((passed + 1)); \
	  else \
	    echo "bench-lanes3: $$test failed (exit $$status, $$log)"; grep -m 6 'BENCH FAIL\|expected\|LANES' $$log; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	set -- $$failed; echo "bench-lanes3: $$passed passed, $$# failed"; test -z "$$failed"
