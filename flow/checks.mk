FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECKS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: xstate xstate-fault scan-shift scan-shift-beam scan-shift-beam-place scan-shift-top scan-shift-fault scan-shift-fault-run scan-models

# four-state power-up
# Icarus has no packed array parameters, which the phasor table is built
# from, so the table module alone is elaborated by the synthesis front end and
# the rest of the RTL is simulated as written.
XSTATE_DIR ?= build/xstate
XSTATE_RTL ?= rtl
XSTATE_SINE = rtl/beam/txbf_beam_sine.sv
XSTATE_LISTED = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XSTATE_YOSYS = read_slang $(patsubst rtl/%,$(XSTATE_RTL)/%,$(XSTATE_SINE)); hierarchy -top txbf_beam_sine; \
  proc; opt -purge; write_verilog -noattr $(XSTATE_DIR)/txbf_beam_sine.v
XSTATE_FILES = $(patsubst rtl/%,$(XSTATE_RTL)/%,$(filter-out $(XSTATE_SINE),$(XSTATE_LISTED)))
# The clock mux wrapper instantiates kit cells, whose models are the kit's RVT
# ones renamed for the L cells.
XSTATE_KIT_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Icarus takes the else branch of an if on an unknown condition, which can
# hide an unknown state of the sequencer, so the power and pulse cases run a
# second time with the clock and reset unit as generic gates, through which an
# unknown propagates as in the netlist. The clock mux wrapper is a black box
# there, and its kit cells stay as in the RTL run.
XSTATE_CLKRST = rtl/top/txbf_clkrst.sv
XSTATE_GATES_YOSYS = read_slang $(XSTATE_RTL)/lib/txbf_sync.sv $(XSTATE_RTL)/lib/txbf_rst_sync.sv \
  $(XSTATE_DIR)/txbf_clkmux_stub.sv $(patsubst rtl/%,$(XSTATE_RTL)/%,$(XSTATE_CLKRST)) --top txbf_clkrst; \
  hierarchy -top txbf_clkrst; proc; opt_clean; techmap; opt_clean; select txbf_clkrst; \
  write_verilog -noattr -selected $(XSTATE_DIR)/txbf_clkrst_gates.v
XSTATE_GATE_FILES = $(filter-out $(patsubst rtl/%,$(XSTATE_RTL)/%,$(XSTATE_CLKRST)),$(XSTATE_FILES))

# Each run is a case of the bench with its plusargs, commas for spaces. The
# history runs start the clock and reset unit in each phase and half_clk state.
XSTATE_RUNS ?= rtl:power rtl:pulse rtl:regidle \
  $(foreach phase,0 1 2 3,$(foreach half,0 1,rtl:history,phase=$(phase),half=$(half))) \
  gates:power gates:pulse gates:regidle

xstate:
	mkdir -p $(XSTATE_DIR)
	test -n "$(filter $(XSTATE_SINE),$(XSTATE_LISTED))" || { echo "xstate: $(XSTATE_SINE) not in design.json"; exit 1; }
	test -n "$(filter $(XSTATE_CLKRST),$(XSTATE_LISTED))" || { echo "xstate: $(XSTATE_CLKRST) not in design.json"; exit 1; }
	rm -f $(XSTATE_DIR)/txbf_beam_sine.v $(XSTATE_DIR)/txbf_clkrst_gates.v $(XSTATE_DIR)/*.vvp $(XSTATE_DIR)/*.log
	yosys -q -l $(XSTATE_DIR)/sine.log -p '$(XSTATE_YOSYS)'
	printf '(* blackbox *)\nmodule txbf_clkmux (input logic a, input logic b, input logic select, output logic out);\nendmodule\n' \
	  > $(XSTATE_DIR)/txbf_clkmux_stub.sv
	yosys -q -l $(XSTATE_DIR)/clkrst.log -p '$(XSTATE_GATES_YOSYS)'
	grep -q '^module txbf_clkrst' $(XSTATE_DIR)/txbf_clkrst_gates.v
	mkdir -p $(XSTATE_DIR)/models
	for file in $(XSTATE_KIT_FILES); do \
	  test -f $(SCAN_KIT)/$$file || { echo "xstate: no model $(SCAN_KIT)/$$file"; exit 1; }; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $(SCAN_KIT)/$$file > $(XSTATE_DIR)/models/$$file || exit 1; \
	done
	iverilog -g2012 -gsupported-assertions -o $(XSTATE_DIR)/rtl.vvp -s txbf_xstate_tb tests/xstate/txbf_xstate_tb.sv \
	  $(XSTATE_FILES) $(XSTATE_DIR)/txbf_beam_sine.v rtl/model/fakeram_256x64.v \
	  $(addprefix $(XSTATE_DIR)/models/,$(XSTATE_KIT_FILES)) > $(XSTATE_DIR)/compile.log 2>&1 \
	  || { grep -v 'constant selects in always' $(XSTATE_DIR)/compile.log; exit 1; }
	iverilog -g2012 -gsupported-assertions -DXSTATE_GATES -o $(XSTATE_DIR)/gates.vvp -s txbf_xstate_tb tests/xstate/txbf_xstate_tb.sv \
	  $(XSTATE_GATE_FILES) $(XSTATE_DIR)/txbf_clkrst_gates.v $(XSTATE_DIR)/txbf_beam_sine.v rtl/model/fakeram_256x64.v \
	  $(addprefix $(XSTATE_DIR)/models/,$(XSTATE_KIT_FILES)) > $(XSTATE_DIR)/compile_gates.log 2>&1 \
	  || { grep -v 'constant selects in always' $(XSTATE_DIR)/compile_gates.log; exit 1; }
	@failed=""; for run in $(XSTATE_RUNS); do \
	  build=$${run%%:*}; plusargs=$$(echo $${run#*:} | sed 's/^/+case=/; s/,/ +/g'); \
	  log=$(XSTATE_DIR)/$$(echo $$run | tr ':,=' '___').log; \
	  vvp -n $(XSTATE_DIR)/$$build.vvp $$plusargs > $$log 2>&1; status=$$?; \
	  cat $$log >> $(XSTATE_DIR)/xstate.log; \
	  if [ $$status -eq 0 ] && grep -q '^xstate: PASS$$' $$log; then echo "xstate: $$run passed"; \
	  else echo "xstate: $$run failed (exit $$status, $$log)"; grep -m 5 '^xstate: ' $$log; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "xstate: FAIL in$$failed" | tee -a $(XSTATE_DIR)/xstate.log; exit 1; fi; \
	echo "xstate: PASS" | tee -a $(XSTATE_DIR)/xstate.log

# A copy of the RTL whose egress port flag has lost its reset must fail.
xstate-fault:
	rm -rf $(XSTATE_DIR)/fault
	mkdir -p $(XSTATE_DIR)/fault
	cp -r rtl $(XSTATE_DIR)/fault/rtl
	sed -i '/^      egr_valid <= 1.b0;$$/d' $(XSTATE_DIR)/fault/rtl/top/txbf_egress.sv
	! cmp -s rtl/top/txbf_egress.sv $(XSTATE_DIR)/fault/rtl/top/txbf_egress.sv
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) xstate XSTATE_DIR=$(XSTATE_DIR)/fault XSTATE_RTL=$(XSTATE_DIR)/fault/rtl
	grep -q '^xstate: FAIL' $(XSTATE_DIR)/fault/xstate.log
	grep -q '^xstate: egr_valid unknown' $(XSTATE_DIR)/fault/xstate.log
	@echo "xstate-fault: the check failed on the bad RTL, as it should"

# scan shift
# The checks read the databases as they are built and do not build them. The
# netlists use the kit's RVT models, renamed for the L and SL cells.
SCAN_DIR ?= build/scan
SCAN_BEAM_ODB ?= build/txbf_beam/4_scan.odb
SCAN_BEAM_PLACE_ODB ?= build/txbf_beam/5_place.odb
SCAN_TOP_ODB ?= build/txbf/place.odb
SCAN_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
SCAN_MODELS = $(addprefix $(SCAN_KIT)/,$(SCAN_KIT_FILES)) \
  $(foreach vt,L SL,$(addprefix $(SCAN_DIR)/models/$(vt)/,$(SCAN_KIT_FILES)))

scan-models:
	for vt in L SL; do \
	  mkdir -p $(SCAN_DIR)/models/$$vt; \
	  for file in $(SCAN_KIT_FILES); do \
	    test -f $(SCAN_KIT)/$$file || { echo "scan: no model $(SCAN_KIT)/$$file"; exit 1; }; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_KIT)/$$file > $(SCAN_DIR)/models/$$vt/$$file || exit 1; \
	  done; \
	done

# $(1) name, $(2) database, $(3) chains, $(4) compile options and files
define scan_netlist
	test -f $(2) || { echo "scan: no database $(2)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/$(1).v $(SCAN_DIR)/$(1)_chains.txt
	SCAN_ODB=$(2) SCAN_CHAINS="$(3)" SCAN_NETLIST=$(SCAN_DIR)/$(1).v SCAN_REPORT=$(SCAN_DIR)/$(1)_chains.txt \
	  $(OPENROAD) -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_DIR)/$(1)_netlist.log 2>&1 \
	  || { cat $(SCAN_DIR)/$(1)_netlist.log; exit 1; }
	grep '^chain' $(SCAN_DIR)/$(1)_netlist.log
endef

define scan_shift
	iverilog -g2012 $(4) -o $(SCAN_DIR)/$(1).vvp -s txbf_scan_tb tests/scan/txbf_scan_tb.sv $(SCAN_DIR)/$(1).v $(SCAN_MODELS) \
	  > $(SCAN_DIR)/$(1)_compile.log 2>&1 || { grep -v 'sorry: ifnone' $(SCAN_DIR)/$(1)_compile.log; exit 1; }
	python3 tests/scan/scan_shift.py run --name $(1) --vvp $(SCAN_DIR)/$(1).vvp --report $(SCAN_DIR)/$(1)_chains.txt \
	  --trace $(SCAN_DIR)/$(1)_trace.txt --chains "$(3)"
endef

scan-shift: scan-shift-beam scan-shift-beam-place scan-shift-top

scan-shift-beam: scan-models
	$(call scan_netlist,txbf_beam,$(SCAN_BEAM_ODB),0 1 2 3 4 5 6 7)
	$(call scan_shift,txbf_beam,$(SCAN_BEAM_ODB),0 1 2 3 4 5 6 7,)

scan-shift-beam-place: scan-models
	$(call scan_netlist,txbf_beam_place,$(SCAN_BEAM_PLACE_ODB),0 1 2 3 4 5 6 7)
	$(call scan_shift,txbf_beam_place,$(SCAN_BEAM_PLACE_ODB),0 1 2 3 4 5 6 7,)

# the partitions are empty modules at the top, and their chains are not shifted
scan-shift-top: scan-models
	$(call scan_netlist,txbf,$(SCAN_TOP_ODB),0 1 2 3 4 5)
	python3 tests/scan/scan_shift.py stub rtl/beam/txbf_beam.sv $(SCAN_DIR)/txbf_beam_stub.v
	$(call scan_shift,txbf,$(SCAN_TOP_ODB),0 1 2 3 4 5,-DSCAN_TOP $(SCAN_DIR)/txbf_beam_stub.v rtl/model/fakeram_256x64.v)

# A netlist copy in which one flop's scan input skips its predecessor must
# fail, the chain being a flop shorter than the database says. The copy is
# made from the netlist that has just passed.
scan-shift-fault: scan-shift-beam-place
	mkdir -p $(SCAN_DIR)/fault
	python3 tests/scan/scan_shift.py bypass $(SCAN_DIR)/txbf_beam_place.v $(SCAN_DIR)/fault/txbf_beam_place.v
	cp $(SCAN_DIR)/txbf_beam_place_chains.txt $(SCAN_DIR)/fault/txbf_beam_place_chains.txt
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) scan-shift-fault-run SCAN_DIR=$(SCAN_DIR)/fault > $(SCAN_DIR)/fault/shift.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/fault/shift.log; exit $$status
	grep -q 'length differs' $(SCAN_DIR)/fault/shift.log
	grep -q 'scan shift: FAIL' $(SCAN_DIR)/fault/shift.log
	@echo "scan-shift-fault: the check failed on the bad netlist, as it should"

scan-shift-fault-run: scan-models
	$(call scan_shift,txbf_beam_place,,0 1 2 3 4 5 6 7,)
