FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
REPORTS_MK := $(lastword $(MAKEFILE_LIST))
REPORTS_WORK ?= build/reports_work
REPORTS_JOBS ?= 4
REPORTS_THREADS ?= 1

.PHONY: flat-timing crossing-skew clock-budget slvt-util layout-review flat-sessions FORCE \
  flat-timing-fault crossing-skew-fault clock-budget-fault slvt-util-fault layout-review-fault reports reports-fault

# flat inputs
# FLAT_LEVEL = beam times the partition alone, on its own constraints, and
# writes its reports to the work folder. FLAT_SOURCE = flow reads the flows'
# netlists and their one SPEF for both corners instead of the sign-off runs'.
FLAT_LEVEL ?= top
FLAT_SOURCE ?= signoff

ifeq ($(FLAT_LEVEL),beam)
FLAT_DESIGN ?= txbf_beam
FLAT_TOP_NETLIST ?=
FLAT_TOP_SPEF_SS ?= $(FLAT_BEAM_SPEF_SS)
FLAT_TOP_SPEF_FF ?= $(FLAT_BEAM_SPEF_FF)
FLAT_INSTANCES ?=
CLOCK_SOURCES ?=
FLAT_SDC_func ?= constraints/txbf_beam.func.sdc
FLAT_SDC_shift ?= constraints/txbf_beam.shift.sdc
BUDGET_CLOCKS ?= core_clk half_clk qtr_clk
REPORTS_OUT ?= $(REPORTS_WORK)/beam
endif

# The routed databases of both levels, as their sign-off runs read them.
BEAM_STEM := eco
TOP_STEM := eco

ifeq ($(FLAT_SOURCE),flow)
FLAT_BEAM_NETLIST ?= build/txbf_beam/$(BEAM_STEM).v
FLAT_BEAM_SPEF_SS ?= build/txbf_beam/$(BEAM_STEM).spef
FLAT_BEAM_SPEF_FF ?= build/txbf_beam/$(BEAM_STEM).spef
FLAT_TOP_NETLIST ?= build/txbf/$(TOP_STEM).v
FLAT_TOP_SPEF_SS ?= build/txbf/$(TOP_STEM).spef
FLAT_TOP_SPEF_FF ?= build/txbf/$(TOP_STEM).spef
else
FLAT_BEAM_NETLIST ?= build/signoff/txbf_beam/layout/final.v
FLAT_BEAM_SPEF_SS ?= build/signoff/txbf_beam/parasitics/SS.spef
FLAT_BEAM_SPEF_FF ?= build/signoff/txbf_beam/parasitics/FF.spef
FLAT_TOP_NETLIST ?= build/signoff/txbf/layout/final.v
FLAT_TOP_SPEF_SS ?= build/signoff/txbf/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= build/signoff/txbf/parasitics/FF.spef
endif

FLAT_DESIGN ?= txbf
FLAT_INSTANCES ?= u_beam0 u_beam1 u_beam2 u_beam3
CLOCK_SOURCES ?= u_clkrst.half_divided u_clkrst.qtr_divided
FLAT_SPEF_INSTANCES ?= $(FLAT_INSTANCES)
FLAT_SDC_func ?= constraints/txbf.func.sdc
FLAT_SDC_shift ?= constraints/txbf.shift.sdc
FLAT_NETLISTS = $(FLAT_BEAM_NETLIST) $(FLAT_TOP_NETLIST)
FLAT_WORK ?= $(REPORTS_WORK)/flat_$(FLAT_LEVEL)
REPORTS_OUT ?= runs

# limits
FLAT_SLACK_MIN ?= 0
FLAT_UNCONSTRAINED_MAX ?= 0
# OpenSTA finds no common period of reg_clk and the core family, whose
# crossings the constraints bound by set_max_delay instead.
FLAT_ALLOWED_WARNINGS ?= 1010
CROSSING_LIMIT ?= 60
BUDGET_CLOCKS ?= core_clk half_clk qtr_clk reg_clk
BUDGET_SKEW_LIMIT ?= 100
BUDGET_CORE_INSERTION ?= 600
BUDGET_DIVIDED_INSERTION ?= 715

# flat sessions, one for each mode and corner
flat_spefs = - $(FLAT_TOP_SPEF_$(1)) $(foreach instance,$(FLAT_SPEF_INSTANCES),$(instance) $(FLAT_BEAM_SPEF_$(1)))
flat_files = $(sort $(FLAT_NETLISTS) $(FLAT_SDC_$(1)) $(filter-out - $(FLAT_SPEF_INSTANCES),$(call flat_spefs,$(2))))
flat_done = $(foreach mode,$(1),$(foreach corner,$(2),$(FLAT_WORK)/$(mode)_$(corner)/done))

define flat_session
$(FLAT_WORK)/$(1)_$(2)/stamp: FORCE
	@mkdir -p $$(@D)
	@for file in $(call flat_files,$(1),$(2)); do \
	  test -s $$$$file || { echo "flat $(1) $(2): no $$$$file"; exit 1; }; \
	done
	@{ sha256sum $(call flat_files,$(1),$(2)) flow/reports/flat.tcl /opt/signoff/sdc.tcl \
	  && echo '$(FLAT_DESIGN) $(call flat_spefs,$(2))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLAT_WORK)/$(1)_$(2)/done: $(FLAT_WORK)/$(1)_$(2)/stamp
	rm -f $$@
	{ printf 'mode\t$(1)\ncorner\t$(2)\ndesign\t$(FLAT_DESIGN)\nsdc\t$(FLAT_SDC_$(1))\n'; \
	  echo netlists $(FLAT_NETLISTS) | tr ' ' '\t'; echo parasitics $(call flat_spefs,$(2)) | tr ' ' '\t'; } > $$(@D)/inputs.txt
	FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(REPORTS_THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORK=$$(@D) \
	  FLAT_DESIGN=$(FLAT_DESIGN) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(call flat_spefs,$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
	  sta -no_init -no_splash -exit flow/reports/flat.tcl > $$(@D)/session.log 2>&1 \
	  || { tail -20 $$(@D)/session.log; echo "flat $(1) $(2): the session failed, see $$(@D)/session.log"; exit 1; }
	touch $$@
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

flat-sessions:
	$(MAKE) --no-print-directory -f $(REPORTS_MK) -j $(REPORTS_JOBS) $(call flat_done,$(FLAT_MODES),$(FLAT_CORNERS))

flat-timing: flat-sessions
	python3 flow/reports/flat_timing.py --report $(REPORTS_OUT)/flat_timing.txt --slack-min $(FLAT_SLACK_MIN) \
	  --unconstrained-max $(FLAT_UNCONSTRAINED_MAX) $(foreach number,$(FLAT_ALLOWED_WARNINGS),--allow-warning "warning $(number)") $(dir $(call flat_done,$(FLAT_MODES),$(FLAT_CORNERS)))

crossing-skew: FLAT_MODES = func
crossing-skew: flat-sessions
	python3 flow/reports/crossing_skew.py --report $(REPORTS_OUT)/crossing_skew.txt --limit $(CROSSING_LIMIT) \
	  --instances "$(FLAT_INSTANCES)" --sources '$(CLOCK_SOURCES)' $(dir $(call flat_done,func,$(FLAT_CORNERS)))

clock-budget: FLAT_MODES = func
clock-budget: flat-sessions
	python3 flow/reports/clock_budget.py --report $(REPORTS_OUT)/clock_budget.txt --clocks "$(BUDGET_CLOCKS)" \
	  --skew-limit $(BUDGET_SKEW_LIMIT) --insertion-limit core_clk=$(BUDGET_CORE_INSERTION) \
	  --insertion-limit half_clk=$(BUDGET_DIVIDED_INSERTION) --insertion-limit qtr_clk=$(BUDGET_DIVIDED_INSERTION) \
	  --instances "$(FLAT_INSTANCES)" --sources '$(CLOCK_SOURCES)' $(dir $(call flat_done,func,$(FLAT_CORNERS)))

# hold budgets of the partition's paths between trees
# Not a check: it writes the numbers that the top's shift-mode trim holds
# (flow/txbf/shift_trim.tcl), from the sign-off build and the pin spread report,
# for when the partition or the top's clock branches change.
tree_budget_file = $(FLAT_WORK)/tree_budgets_$(1).txt

$(FLAT_WORK)/tree_budgets_%.txt: FORCE
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(REPORTS_THREADS) FLAT_CORNER=$* TREE_OUT=$@.new \
	  FLAT_DESIGN=$(FLAT_DESIGN) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(call flat_spefs,$*)" FLAT_SDC=$(FLAT_SDC_shift) \
	  FLAT_INSTANCES="$(FLAT_INSTANCES)" sta -no_init -no_splash -exit flow/reports/tree_budgets.tcl > $(FLAT_WORK)/tree_budgets_$*.log 2>&1 \
	  || { tail -20 $(FLAT_WORK)/tree_budgets_$*.log; echo "tree budgets $*: the session failed"; exit 1; }
	mv $@.new $@

.PHONY: tree-budgets
tree-budgets:
	$(MAKE) --no-print-directory -f $(REPORTS_MK) -j 2 $(call tree_budget_file,SS) $(call tree_budget_file,FF)
	python3 flow/reports/tree_budgets.py --pin-spread $(REPORTS_OUT)/pin_spread.txt --report $(REPORTS_OUT)/tree_budgets.txt \
	  SS=$(call tree_budget_file,SS) FF=$(call tree_budget_file,FF)

# top with the partitions as Liberty macros
# The top's netlist and SPEF alone, with each partition copy timed by its
# Liberty view, one mode and corner a session.
.PHONY: pin-spread hold-classes port-arrivals clock-leaves pin-spread-fault hold-classes-fault port-arrivals-fault

ifeq ($(FLAT_SOURCE),flow)
MACRO_NETLIST ?= build/txbf/$(TOP_STEM).v
MACRO_SPEF_SS ?= build/txbf/$(TOP_STEM).spef
MACRO_SPEF_FF ?= build/txbf/$(TOP_STEM).spef
MACRO_SPEF_TT ?= build/txbf/$(TOP_STEM).spef
else
MACRO_NETLIST ?= build/signoff/txbf/layout/final.v
MACRO_SPEF_SS ?= build/signoff/txbf/parasitics/SS.spef
MACRO_SPEF_FF ?= build/signoff/txbf/parasitics/FF.spef
MACRO_SPEF_TT ?= build/signoff/txbf/parasitics/TT.spef
endif
MACRO_VIEWS ?= build/txbf_beam/views
MACRO_LIBRARY_SS ?= $(MACRO_VIEWS)/txbf_beam_slow.lib
MACRO_LIBRARY_FF ?= $(MACRO_VIEWS)/txbf_beam_fast.lib
MACRO_LIBRARY_TT ?= $(MACRO_VIEWS)/txbf_beam_typical.lib
MACRO_LEF ?= $(MACRO_VIEWS)/txbf_beam.lef
MACRO_SDC_func ?= constraints/txbf.func.sdc
MACRO_SDC_shift ?= constraints/txbf.shift.sdc
MACRO_INSTANCES ?= u_beam0 u_beam1 u_beam2 u_beam3
MACRO_CLOCK_NETS ?= clk_core clk_half clk_qtr clk_reg
MACRO_DIVIDERS ?= u_clkrst.half_divided u_clkrst.qtr_divided
MACRO_WORK ?= $(REPORTS_WORK)/macro

# Hold buffers are repair_timing's, and the shift-mode delay chains ahead of the
# clock muxes.
HOLD_CELLS ?= hold* clk_half_scan_delay_* clk_qtr_scan_delay_* clk_reg_scan_delay_*
PIN_SPREAD_LIMIT ?= 20
PIN_SPREAD_SESSIONS ?= func_SS func_FF shift_SS shift_FF
HOLD_SESSIONS ?= func_FF shift_SS shift_FF
PORT_SESSIONS ?= func_SS func_TT func_FF shift_SS shift_TT shift_FF
PORT_SKIP ?= core_rst_n reg_rst_n

macro_files = $(MACRO_NETLIST) $(MACRO_SPEF_$(3)) $(MACRO_LIBRARY_$(3)) $(MACRO_LEF) $(MACRO_SDC_$(2))
macro_done = $(foreach session,$(2),$(MACRO_WORK)/$(1)_$(session)/done)

define macro_session
$(MACRO_WORK)/$(1)_$(2)_$(3)/stamp: FORCE
	@mkdir -p $$(@D)
	@for file in $(call macro_files,$(1),$(2),$(3)); do \
	  test -s $$$$file || { echo "$(1) $(2) $(3): no $$$$file"; exit 1; }; \
	done
	@{ sha256sum $(call macro_files,$(1),$(2),$(3)) flow/reports/$(1).tcl flow/reports/macro_read.tcl /opt/signoff/sdc.tcl \
	  && echo '$(MACRO_CLOCK_NETS) $(MACRO_DIVIDERS) $(HOLD_CELLS) $(PORT_SKIP)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(MACRO_WORK)/$(1)_$(2)_$(3)/done: $(MACRO_WORK)/$(1)_$(2)_$(3)/stamp
	rm -f $$@
	printf 'mode\t$(2)\ncorner\t$(3)\ndesign\ttxbf\nsdc\t$(MACRO_SDC_$(2))\nnetlists\t$(MACRO_NETLIST)\nparasitics\t-\t$(MACRO_SPEF_$(3))\nmacro\t$(MACRO_LIBRARY_$(3))\n' > $$(@D)/inputs.txt
	FLOW_HOME=$(FLOW_HOME) MACRO_THREADS=$(REPORTS_THREADS) MACRO_CORNER=$(3) MACRO_WORK=$$(@D) MACRO_DESIGN=txbf \
	  MACRO_NETLIST=$(MACRO_NETLIST) MACRO_SPEF=$(MACRO_SPEF_$(3)) MACRO_SDC=$(MACRO_SDC_$(2)) MACRO_LIBRARY=$(MACRO_LIBRARY_$(3)) MACRO_LEF=$(MACRO_LEF) \
	  MACRO_CLOCK_NETS="$(MACRO_CLOCK_NETS)" MACRO_DIVIDERS="$(MACRO_DIVIDERS)" MACRO_HOLD_CELLS="$(HOLD_CELLS)" MACRO_PORT_SKIP="$(PORT_SKIP)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/reports/$(1).tcl > $$(@D)/session.log 2>&1 \
	  || { tail -20 $$(@D)/session.log; echo "$(1) $(2) $(3): the session failed, see $$(@D)/session.log"; exit 1; }
	touch $$@
endef
$(foreach report,pin_spread hold_classes,$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call macro_session,$(report),$(mode),$(corner))))))
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call macro_session,port_arrivals,$(mode),$(corner)))))
$(eval $(call macro_session,clock_leaves,func,TT))

pin-spread:
	$(MAKE) --no-print-directory -f $(REPORTS_MK) -j $(REPORTS_JOBS) $(call macro_done,pin_spread,$(PIN_SPREAD_SESSIONS))
	python3 flow/reports/pin_spread.py --report $(REPORTS_OUT)/pin_spread.txt --limit $(PIN_SPREAD_LIMIT) \
	  --instances "$(MACRO_INSTANCES)" $(dir $(call macro_done,pin_spread,$(PIN_SPREAD_SESSIONS)))

# slowest clock leaves at TT, where the clock slew limit binds
clock-leaves:
	$(MAKE) --no-print-directory -f $(REPORTS_MK) $(call macro_done,clock_leaves,func_TT)
	python3 flow/reports/clock_leaves.py --report $(REPORTS_OUT)/clock_leaves.txt --count 10 \
	  $(dir $(call macro_done,clock_leaves,func_TT))

# mean clock arrival at the port registers, for the integration notes
port-arrivals:
	$(MAKE) --no-print-directory -f $(REPORTS_MK) -j $(REPORTS_JOBS) $(call macro_done,port_arrivals,$(PORT_SESSIONS))
	python3 flow/reports/port_arrivals.py --report $(REPORTS_OUT)/port_arrivals.txt \
	  $(dir $(call macro_done,port_arrivals,$(PORT_SESSIONS)))

hold-classes:
	$(MAKE) --no-print-directory -f $(REPORTS_MK) -j $(REPORTS_JOBS) $(call macro_done,hold_classes,$(HOLD_SESSIONS))
	python3 flow/reports/hold_classes.py --report $(REPORTS_OUT)/hold_classes.txt --cells "$(HOLD_CELLS)" \
	  $(dir $(call macro_done,hold_classes,$(HOLD_SESSIONS)))

# cells by unit in the synthesized netlists of both levels
SIZE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SIZE_BEAM_NETLIST ?= build/txbf_beam/1_synth.v
SIZE_TOP_NETLIST ?= build/txbf/orfs/results/asap7/txbf/base/1_2_yosys.v
SIZE_BEAM_LEF ?= build/txbf_beam/views/txbf_beam.lef

.PHONY: unit-size
unit-size:
	mkdir -p $(REPORTS_OUT)
	python3 flow/reports/unit_size.py $(SIZE_BEAM_NETLIST) --top txbf_beam --lef $(SIZE_KIT_LEFS) > $(REPORTS_OUT)/unit_size.txt
	python3 flow/reports/unit_size.py $(SIZE_TOP_NETLIST) --top txbf --lef $(SIZE_KIT_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(SIZE_BEAM_LEF) >> $(REPORTS_OUT)/unit_size.txt

# static drop map of the top's VDD, from the sign-off run's pin voltages
DROP_VOLTAGES ?= build/signoff/txbf/ir/VDD.voltage.csv
DROP_MAP ?= $(REPORTS_OUT)/top_drop_vdd.png

.PHONY: drop-map drop-map-fault
drop-map:
	python3 flow/reports/drop_map.py --voltages $(DROP_VOLTAGES) --out $(DROP_MAP)

drop-map-fault:
	mkdir -p $(FAULT_OUT)
	! python3 flow/reports/drop_map.py --voltages $(FAULT_OUT)/none.csv --out $(FAULT_OUT)/drop.png
	printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu0,VDD,M1,1.0,1.0,high\n' > $(FAULT_OUT)/bad.csv
	! python3 flow/reports/drop_map.py --voltages $(FAULT_OUT)/bad.csv --out $(FAULT_OUT)/drop.png
	@echo "drop-map-fault: the map failed on a missing and an unparsed voltage table, as it should"

FORCE:

# final databases
REPORTS_BEAM_ODB ?= build/txbf_beam/$(if $(filter eco,$(BEAM_STEM)),9_eco,8_final).odb
ifeq ($(FLAT_LEVEL),beam)
REPORTS_TOP_ODB ?=
endif
REPORTS_TOP_ODB ?= build/txbf/$(TOP_STEM).odb
report_levels = txbf_beam $(if $(REPORTS_TOP_ODB),txbf)
report_odb = $(if $(filter txbf,$(1)),$(REPORTS_TOP_ODB),$(REPORTS_BEAM_ODB))

# slvt share and utilization
SLVT_LIMIT ?= 28
UTIL_BEAM_LIMIT ?= 58
REPORTS_BEAM_PLACED ?= build/txbf_beam/5_place.odb

slvt-util:
	$(OPENROAD) -python -exit flow/reports/slvt_util.py --report $(REPORTS_OUT)/slvt_util.txt --slvt-limit $(SLVT_LIMIT) \
	  --utilization-limit txbf_beam=$(UTIL_BEAM_LIMIT) --placed txbf_beam=$(REPORTS_BEAM_PLACED) $(foreach level,$(report_levels),$(level)=$(call report_odb,$(level)))

# layout review
# Each level's clock wires and SRAM faces come from one session on its routed
# database, kept for each stub distance, and the review applies the layers.
REVIEW_BEAM_LAYERS ?= M4 M5
REVIEW_TOP_LAYERS ?= M5 M6 M7
REVIEW_STUB ?= 1.0
REVIEW_LEAF ?= 15.0
REVIEW_BAND ?= 4.0
REVIEW_TOP_CONGESTION ?= build/txbf/reports/route_congestion.rpt
REVIEW_TOP_CONGESTION_TABLE ?= build/txbf/logs/route.log
REVIEW_BEAM_CONGESTION ?= build/txbf_beam/reports/7_congestion_map.rpt
REVIEW_BEAM_CONGESTION_TABLE ?= build/txbf_beam/reports/7_congestion.txt
REVIEW_WORK = $(REPORTS_WORK)/layout_$(FLAT_LEVEL)
review_sdc = constraints/$(1).func.sdc
review_layers = $(if $(filter txbf,$(1)),$(REVIEW_TOP_LAYERS),$(REVIEW_BEAM_LAYERS))
review_file = $(REVIEW_WORK)/$(1)_stub$(REVIEW_STUB)_leaf$(REVIEW_LEAF).txt

define review_session
# The database is read as it stands, never rebuilt from here.
$(call review_file,$(1)): $(call review_sdc,$(1)) flow/reports/layout.py FORCE
	mkdir -p $$(@D)
	test -s $(call report_odb,$(1)) || { echo "layout review: no $(call report_odb,$(1))"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit flow/reports/layout.py --odb $(call report_odb,$(1)) \
	  --sdc $(call review_sdc,$(1)) --stub $(REVIEW_STUB) --leaf $(REVIEW_LEAF) $(if $(filter txbf,$(1)),--extra-clocks scan_clk) --out $$@ \
	  > $(REVIEW_WORK)/$(1).log 2>&1 || { tail -5 $(REVIEW_WORK)/$(1).log; exit 1; }
	test -s $$@
endef
$(foreach level,txbf_beam txbf,$(eval $(call review_session,$(level))))

layout-review: $(foreach level,$(report_levels),$(call review_file,$(level)))
	python3 flow/reports/layout_review.py --report $(REPORTS_OUT)/layout_review.txt --stub $(REVIEW_STUB) --leaf $(REVIEW_LEAF) --band $(REVIEW_BAND) \
	  $(foreach level,$(report_levels),--level "$(level)=$(call report_odb,$(level))=$(call review_file,$(level))=$(call review_layers,$(level))") \
	  --congestion txbf=$(REVIEW_TOP_CONGESTION)=$(REVIEW_TOP_CONGESTION_TABLE) \
	  --context txbf_beam=$(REVIEW_BEAM_CONGESTION)=$(REVIEW_BEAM_CONGESTION_TABLE)

# checks on bad inputs
# Each check runs on a bad input or a tighter limit, writes its report to the
# work folder, and must fail there for the reason planted.
FAULT_OUT = $(REPORTS_WORK)/fault_$(FLAT_LEVEL)

flat-timing-fault:
	mkdir -p $(FAULT_OUT)
	test -s $(FLAT_TOP_SPEF_SS) || { echo "flat-timing-fault: no $(FLAT_TOP_SPEF_SS)"; exit 1; }
	awk '/^\*D_NET/ { inside = 1; block = ""; load = 0 } \
	  inside { block = block $$0 "\n"; if (/^\*I .* I( |$$)/) load = 1; if (/^\*END/) { inside = 0; if (load && !cut) cut = 1; else printf "%s", block } next } \
	  { print }' $(FLAT_TOP_SPEF_SS) > $(FAULT_OUT)/cut.spef
	! cmp -s $(FLAT_TOP_SPEF_SS) $(FAULT_OUT)/cut.spef
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_TOP_SPEF_SS=$(FAULT_OUT)/cut.spef FLAT_WORK=$(FAULT_OUT)/flat REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL flat annotation' $(FAULT_OUT)/flat_timing.txt
	@echo "flat-timing-fault: the check failed on a SPEF without one loaded net, as it should"

crossing-skew-fault:
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) crossing-skew CROSSING_LIMIT=1 REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL crossing skew' $(FAULT_OUT)/crossing_skew.txt
	@echo "crossing-skew-fault: the check failed at a limit of 1 ps, as it should"

clock-budget-fault:
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) clock-budget BUDGET_SKEW_LIMIT=1 BUDGET_CORE_INSERTION=1 REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL core_clk SS skew' $(FAULT_OUT)/clock_budget.txt
	grep -q '^FAIL core_clk SS insertion' $(FAULT_OUT)/clock_budget.txt
	@echo "clock-budget-fault: the check failed at limits of 1 ps, as it should"

slvt-util-fault:
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) slvt-util UTIL_BEAM_LIMIT=50 REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL txbf_beam utilization' $(FAULT_OUT)/slvt_util.txt
	@echo "slvt-util-fault: the check failed at a utilization limit of 50%, as it should"

# R5 with M4 taken from the partition's clock layers, and R7 with a congestion
# marker of overflow 1 planted at the first SRAM's pin face. The partition alone
# has no SRAM, so only R5 is tried on it.
layout-review-fault:
	mkdir -p $(FAULT_OUT)
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) layout-review REVIEW_BEAM_LAYERS=M5 REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL R5 txbf_beam' $(FAULT_OUT)/layout_review.txt
ifneq ($(REPORTS_TOP_ODB),)
	$(MAKE) --no-print-directory -f $(REPORTS_MK) $(call review_file,txbf)
	{ if test -f $(REVIEW_TOP_CONGESTION); then cat $(REVIEW_TOP_CONGESTION); fi; \
	  awk -F'\t' '$$1 == "sram" { printf "violation type: Horizontal congestion\n\tsrcs: net:fault\n\tcomment: capacity:1 usage:2 overflow:1\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -\n", $$4 - 1, $$5, $$4, $$5 + 1; exit }' \
	  $(call review_file,txbf); } > $(FAULT_OUT)/route_congestion.rpt
	grep -q 'overflow:1' $(FAULT_OUT)/route_congestion.rpt
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) layout-review REVIEW_TOP_CONGESTION=$(FAULT_OUT)/route_congestion.rpt REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL R7: overflow [1-9]' $(FAULT_OUT)/layout_review.txt
	@echo "layout-review-fault: R5 and R7 failed on the narrowed layers and the planted overflow, as they should"
else
	@echo "layout-review-fault: R5 failed on the narrowed layers, as it should, and R7 was not tried without the top"
endif

# The pin spread at a limit of 1 ps, and with u_beam1's qtr_clk pin left
# unconnected in a copy of the netlist. The hold classes with one hold buffer's
# output left unconnected, so that it pads nothing.
pin-spread-fault:
	mkdir -p $(FAULT_OUT)
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) pin-spread PIN_SPREAD_LIMIT=1 REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL pin spread' $(FAULT_OUT)/pin_spread.txt
	test -s $(MACRO_NETLIST) || { echo "pin-spread-fault: no $(MACRO_NETLIST)"; exit 1; }
	awk '/^ *txbf_beam +u_beam1 / { inside = 1 } inside && sub(/\.qtr_clk\([^)]*\)/, ".qtr_clk()") { inside = 0 } { print }' \
	  $(MACRO_NETLIST) > $(FAULT_OUT)/open_pin.v
	grep -q '\.qtr_clk()' $(FAULT_OUT)/open_pin.v
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) pin-spread PIN_SPREAD_SESSIONS=func_SS MACRO_NETLIST=$(FAULT_OUT)/open_pin.v \
	  MACRO_WORK=$(FAULT_OUT)/macro REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL pin spread u_beam1 func SS: no clock arrival at qtr_clk' $(FAULT_OUT)/pin_spread.txt
	@echo "pin-spread-fault: the check failed at a limit of 1 ps and on an unconnected qtr_clk pin, as it should"

port-arrivals-fault:
	mkdir -p $(FAULT_OUT)
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) port-arrivals PORT_SESSIONS=func_SS REPORTS_OUT=$(FAULT_OUT)
	@echo "port-arrivals-fault: the table failed without its TT and FF sessions, as it should"

hold-classes-fault:
	mkdir -p $(FAULT_OUT)
	test -s $(MACRO_NETLIST) || { echo "hold-classes-fault: no $(MACRO_NETLIST)"; exit 1; }
	awk '!cut && /^ *[A-Za-z0-9_]+ +hold[0-9]+ / { inside = 1 } inside && sub(/\.Y\([^)]*\)/, ".Y()") { inside = 0; cut = 1 } { print }' \
	  $(MACRO_NETLIST) > $(FAULT_OUT)/open_hold.v
	grep -q '\.Y()' $(FAULT_OUT)/open_hold.v
	! $(MAKE) --no-print-directory -f $(REPORTS_MK) hold-classes HOLD_SESSIONS=func_FF MACRO_NETLIST=$(FAULT_OUT)/open_hold.v \
	  MACRO_WORK=$(FAULT_OUT)/macro REPORTS_OUT=$(FAULT_OUT)
	grep -q '^FAIL attribution' $(FAULT_OUT)/hold_classes.txt
	@echo "hold-classes-fault: the check failed on a hold buffer that drives nothing, as it should"

# The pin spread, the hold classes and the drop map are the top's alone.
top_reports = $(if $(filter top,$(FLAT_LEVEL)),pin-spread hold-classes port-arrivals drop-map)
reports: flat-timing crossing-skew clock-budget slvt-util layout-review $(top_reports)
reports-fault: flat-timing-fault crossing-skew-fault clock-budget-fault slvt-util-fault layout-review-fault \
  $(addsuffix -fault,$(top_reports))
