FLOW_HOME ?= /opt/orfs/flow
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
OPENROAD ?= openroad
PYTHON_EXE ?= python3

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 1
HANDOFF_KIT ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# partition sources
HANDOFF_BEAM_VIEWS ?= build/txbf_beam/views
HANDOFF_BEAM_GDS ?= build/txbf_beam/eco.gds
HANDOFF_BEAM_NETLIST ?= build/txbf_beam/eco.v
HANDOFF_BEAM_SPEF ?= build/txbf_beam/eco.spef
HANDOFF_BEAM_SIGNOFF ?= build/signoff/txbf_beam
HANDOFF_BEAM_FUNC_SDC ?= constraints/txbf_beam.func.sdc
HANDOFF_BEAM_SHIFT_SDC ?= constraints/txbf_beam.shift.sdc

# top sources
HANDOFF_TOP_ODB ?= build/txbf/eco.odb
HANDOFF_TOP_GDS ?= build/txbf/eco.gds
HANDOFF_TOP_NETLIST ?= build/txbf/eco.v
HANDOFF_TOP_SPEF ?= build/txbf/eco.spef
HANDOFF_TOP_SIGNOFF ?= build/signoff/txbf
HANDOFF_TOP_FUNC_SDC ?= constraints/txbf.func.sdc
HANDOFF_TOP_SHIFT_SDC ?= constraints/txbf.shift.sdc
HANDOFF_SRAM_LIB ?= $(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SRAM_LEF ?= $(HANDOFF_KIT)/lef/fakeram_256x64.lef

# The SRAM is an abstract that the top's stream-out leaves empty.
HANDOFF_TOP_GDS_EMPTY ?= fakeram_256x64

HANDOFF_BEAM = $(HANDOFF_DIR)/txbf_beam
HANDOFF_TOP = $(HANDOFF_DIR)/txbf
HANDOFF_ORIGIN = $(HANDOFF_DIR)/origin
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECKS = $(HANDOFF_DIR)/check

# kit views by corner
handoff_sign = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_kit_libs = $(foreach vt,LVT SLVT,$(wildcard $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(wildcard $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_2*.lib*)
HANDOFF_KIT_LEFS = $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.DELETE_ON_ERROR:

# origin records
# Each file made has a line under origin/ naming its source, which the manifest
# lists. The line is rewritten only when it changes, so pointing a variable at
# another source remakes the file even when that source is older.
define handoff_origin
$(HANDOFF_ORIGIN)/$(1): FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define handoff_copy
$(eval $(call handoff_origin,$(notdir $(1)),copied from $(abspath $(2))$(3)))
$(1): $(2) $(HANDOFF_ORIGIN)/$(notdir $(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# copies
$(eval $(call handoff_copy,$(HANDOFF_BEAM)/txbf_beam.gds,$(HANDOFF_BEAM_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_BEAM)/txbf_beam.v,$(HANDOFF_BEAM_NETLIST)))
$(eval $(call handoff_copy,$(HANDOFF_BEAM)/txbf_beam.lef,$(HANDOFF_BEAM_VIEWS)/txbf_beam.lef))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/txbf.gds,$(HANDOFF_TOP_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/txbf.v,$(HANDOFF_TOP_NETLIST)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_BEAM)/txbf_beam_$(corner).lib,$(HANDOFF_BEAM_VIEWS)/txbf_beam_$(corner).lib)))

# parasitics
# Sign-off extracts each corner from its own copy of the layout, and that SPEF
# is handed off. A corner that sign-off did not write takes the flow's SPEF,
# and the manifest says so.
handoff_signoff_spef = $(wildcard $(1)/parasitics/$(call handoff_sign,$(2)).spef)
handoff_spef = $(or $(call handoff_signoff_spef,$(1),$(2)),$(3))
handoff_spef_note = $(if $(call handoff_signoff_spef,$(1),$(2)),,; note: sign-off wrote no $(call handoff_sign,$(2)).spef under $(abspath $(1)) and the flow SPEF stands in)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_BEAM)/txbf_beam_$(corner).spef,\
  $(call handoff_spef,$(HANDOFF_BEAM_SIGNOFF),$(corner),$(HANDOFF_BEAM_SPEF)),$(call handoff_spef_note,$(HANDOFF_BEAM_SIGNOFF),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/txbf_$(corner).spef,\
  $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(corner),$(HANDOFF_TOP_SPEF)),$(call handoff_spef_note,$(HANDOFF_TOP_SIGNOFF),$(corner)))))

# constraints
# The project's SDC counts the port budgets from the clock arrival at a
# register that the sign-off helper picks on the layout. The register and its
# arrival change with the corner, so each corner and mode is written in a
# session of its own on that corner's SPEF, with the delays as plain numbers.
handoff_mode_sdc = $(HANDOFF_$(1)_$(if $(filter func,$(2)),FUNC,SHIFT)_SDC)

define handoff_constraints
$(eval $(call handoff_origin,$(1)_$(2).$(3).sdc,write_sdc on $(1).v and $(1)_$(2).spef from $(abspath $(strip $(5))) with the port delays resolved at $(2)))
$(4)/$(1)_$(2).$(3).sdc: $(4)/$(1).v $(4)/$(1)_$(2).spef $(5) $(6) $(7) $(HANDOFF_ORIGIN)/$(1)_$(2).$(3).sdc flow/handoff/constraints.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS) $(HANDOFF_DIR)/work
	FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_NETLIST=$(4)/$(1).v HANDOFF_SPEF=$(4)/$(1)_$(2).spef HANDOFF_SDC=$(strip $(5)) \
	  HANDOFF_RAW=$(HANDOFF_DIR)/work/$(1)_$(2).$(3).written.sdc HANDOFF_OUT=$$@ \
	  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(6)" HANDOFF_LIBS="$(call handoff_kit_libs,$(call handoff_sign,$(2))) $(7)" \
	  $(OPENROAD) -no_init -exit flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,txbf_beam,$(corner),$(mode),$(HANDOFF_BEAM),\
  $(call handoff_mode_sdc,BEAM,$(mode))))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,txbf,$(corner),$(mode),$(HANDOFF_TOP),\
  $(call handoff_mode_sdc,TOP,$(mode)),$(HANDOFF_SRAM_LEF) $(HANDOFF_BEAM)/txbf_beam.lef,\
  $(HANDOFF_BEAM)/txbf_beam_$(corner).lib $(HANDOFF_SRAM_LIB)))))

# top abstract and timing model
# The model is written one corner a session, from the func constraints without
# set_driving_cell, which write_timing_model would count into every arc. The
# partitions take their own model of the same corner.
$(HANDOFF_DIR)/work/txbf.model.sdc: $(HANDOFF_TOP_FUNC_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(eval $(call handoff_origin,txbf.lef,write_abstract_lef -bloat_occupied_layers on $(abspath $(HANDOFF_TOP_ODB))))
$(HANDOFF_TOP)/txbf.lef: $(HANDOFF_TOP_ODB) $(HANDOFF_ORIGIN)/txbf.lef flow/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(OPENROAD) -no_init -exit flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/txbf_abstract.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/txbf_abstract.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_origin,txbf_$(corner).lib,write_timing_model on \
  $(abspath $(HANDOFF_TOP_ODB)) with txbf_$(corner).spef and txbf_beam_$(corner).lib and $(abspath $(HANDOFF_SRAM_LIB)) from txbf.func.sdc without set_driving_cell)))

$(HANDOFF_TOP)/txbf_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/txbf_%.spef $(HANDOFF_BEAM)/txbf_beam_%.lib $(HANDOFF_SRAM_LIB) \
  $(HANDOFF_DIR)/work/txbf.model.sdc $(HANDOFF_ORIGIN)/txbf_%.lib flow/handoff/model.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=txbf HANDOFF_LIBRARY=txbf_$* \
	  HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 5,$^) HANDOFF_OUT=$@ \
	  HANDOFF_LIBS="$(call handoff_kit_libs,$(call handoff_sign,$*)) $(word 3,$^) $(HANDOFF_SRAM_LIB)" \
	  $(OPENROAD) -no_init -exit flow/handoff/model.tcl > $(HANDOFF_LOGS)/txbf_model_$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/txbf_model_$*.log; exit 1; }

# read-back
# Every corner and mode is read in its own session: the netlist linked on the
# kit's and the macros' LEF and Liberty, its SPEF, the mode's SDC, a timing
# report, and the level's own abstract and model against its ports.
define handoff_readback
$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).rpt: $(4)/$(1).v $(4)/$(1).lef $(4)/$(1)_$(2).lib $(4)/$(1)_$(2).spef $(4)/$(1)_$(2).$(3).sdc \
  $(5) $(6) flow/handoff/readback.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
	  HANDOFF_LEVEL=$(4) HANDOFF_REPORT=$$@ HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(5)" \
	  HANDOFF_LIBS="$(call handoff_kit_libs,$(call handoff_sign,$(2))) $(6)" \
	  $(OPENROAD) -no_init -exit flow/handoff/readback.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_readback,txbf_beam,$(corner),$(mode),$(HANDOFF_BEAM)))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_readback,txbf,$(corner),$(mode),$(HANDOFF_TOP),\
  $(HANDOFF_SRAM_LEF) $(HANDOFF_BEAM)/txbf_beam.lef,$(HANDOFF_BEAM)/txbf_beam_$(corner).lib $(HANDOFF_SRAM_LIB)))))

$(HANDOFF_CHECKS)/txbf_beam_gds.rpt: $(HANDOFF_BEAM)/txbf_beam.gds flow/handoff/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/gds.py $< txbf_beam $@

$(HANDOFF_CHECKS)/txbf_gds.rpt: $(HANDOFF_TOP)/txbf.gds flow/handoff/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/gds.py $< txbf $@ $(HANDOFF_TOP_GDS_EMPTY)

# manifest
# It is written once every view has been read back.
handoff_views = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(corner).$(mode).sdc))
HANDOFF_FILES = $(addprefix txbf_beam/,$(call handoff_views,txbf_beam)) $(addprefix txbf/,$(call handoff_views,txbf))
HANDOFF_READBACK = $(foreach design,txbf_beam txbf,$(HANDOFF_CHECKS)/$(design)_gds.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(design)_$(corner)_$(mode).rpt)))

# The read-back's worst slacks with the hand-off SDC stand beside the sign-off
# run's own, and a gap over HANDOFF_SLACK_TOLERANCE (ps) fails the manifest.
HANDOFF_SLACK_TOLERANCE ?= 1.0

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_READBACK) flow/handoff/slacks.py \
  $(wildcard $(HANDOFF_BEAM_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json)
	{ echo 'txbf_beam and txbf hand-off, every corner (slow SS, typical TT, fast FF) read back in func and shift mode'; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%-38s %10s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) "$$(cat $(HANDOFF_ORIGIN)/$$(basename $$file))"; \
	  done; } > $@
	$(PYTHON_EXE) flow/handoff/slacks.py $(HANDOFF_CHECKS) $(HANDOFF_SLACK_TOLERANCE) \
	  txbf_beam=$(HANDOFF_BEAM_SIGNOFF) txbf=$(HANDOFF_TOP_SIGNOFF) >> $@
	@grep 'note:' $@ || true

# A top SDC view whose half_clk root names a cell that the netlist lacks must
# fail its read-back.
HANDOFF_FAULT ?= $(HANDOFF_DIR)/fault

.PHONY: handoff-sdc-fault
handoff-sdc-fault:
	for file in txbf.v txbf.lef txbf_slow.lib txbf_slow.spef txbf_slow.func.sdc; do \
	  test -s $(HANDOFF_TOP)/$$file || { echo "handoff-sdc-fault: no $(HANDOFF_TOP)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/txbf
	cp -p $(addprefix $(HANDOFF_TOP)/,txbf.v txbf.lef txbf_slow.lib txbf_slow.spef) $(HANDOFF_FAULT)/txbf/
	sed 's#u_clkrst[.]u_half_mux[.]u_mux/Y#u_clkrst.u_half_mux.u_gone/Y#' $(HANDOFF_TOP)/txbf_slow.func.sdc > $(HANDOFF_FAULT)/txbf/txbf_slow.func.sdc
	! cmp -s $(HANDOFF_TOP)/txbf_slow.func.sdc $(HANDOFF_FAULT)/txbf/txbf_slow.func.sdc
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK) $(HANDOFF_FAULT)/check/txbf_slow_func.rpt \
	  HANDOFF_TOP=$(HANDOFF_FAULT)/txbf HANDOFF_CHECKS=$(HANDOFF_FAULT)/check HANDOFF_LOGS=$(HANDOFF_FAULT)/logs
	grep -q 'unmatched objects or errors' $(HANDOFF_FAULT)/logs/txbf_slow_func.log
	@echo "handoff-sdc-fault: the read-back failed on the SDC with a missing clock root, as it should"

.PHONY: handoff-views FORCE
handoff-views: $(HANDOFF_DIR)/manifest.txt

FORCE:
