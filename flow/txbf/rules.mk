TOP_DIR := build/txbf
TOP_FLOW := flow/txbf
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 4

# partition views
# TOP_BEAM_VIEWS names the partition flow's abstract once it exists. Until then
# top-beam-views writes one here from the partition's placed database.
TOP_BEAM_VIEWS ?= $(TOP_DIR)/beam
TOP_BEAM_ODB ?= build/txbf_beam/5_place.odb
TOP_BEAM_SDC ?= constraints/txbf_beam.func.sdc

# input hashes
# As in the partition's flow, a stage reruns when the content of its inputs
# changes, not their dates.
define top_stamp
$(TOP_DIR)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
TOP_ORFS := $(TOP_DIR)/orfs
TOP_NETLIST := $(TOP_ORFS)/results/asap7/txbf/base/1_2_yosys.v
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFL* SDFL* *_ASAP7_75t_R

# Synthesis reads the partition's Liberty view as a black box, so only its LEF, whose
# pins change with its ports, counts here. Placement reads the timing.
$(eval $(call top_stamp,synth,$(TOP_FLOW)/config.mk constraints/txbf.func.sdc $(sort $(wildcard rtl/*.sv rtl/lib/*.sv rtl/top/*.sv)) \
  $(TOP_BEAM_VIEWS)/txbf_beam.lef))

$(TOP_NETLIST): $(TOP_DIR)/stamps/synth
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_DIR)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  TOP_BEAM_LEF=$(abspath $(TOP_BEAM_VIEWS)/txbf_beam.lef) TOP_BEAM_LIB=$(abspath $(TOP_BEAM_VIEWS)/txbf_beam_slow.lib) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" $(abspath $@) > $(TOP_DIR)/logs/synth.log 2>&1

# kit views by corner
top_libs = $(foreach vt,LVT SLVT,$(wildcard $(TOP_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(wildcard $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_2*.lib*)

export TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TOP_KIT)/lef/fakeram_256x64.lef $(TOP_BEAM_VIEWS)/txbf_beam.lef
export TOP_LIBS_SLOW = $(call top_libs,SS) $(TOP_DIR)/views/fakeram_256x64_slow.lib $(TOP_BEAM_VIEWS)/txbf_beam_slow.lib
export TOP_LIBS_FAST = $(call top_libs,FF) $(TOP_DIR)/views/fakeram_256x64_fast.lib $(TOP_BEAM_VIEWS)/txbf_beam_fast.lib
export TOP_THREADS TOP_DIR TOP_NETLIST TOP_DONT_USE
export TOP_SDC = constraints/txbf.func.sdc
export TOP_SHIFT_SDC = constraints/txbf.shift.sdc

TOP_OPENROAD = openroad -no_init -exit

# The SRAM has one view for all corners, and a session with two corners can't read
# one library twice, so each corner gets a copy under its own name.
$(TOP_DIR)/views/fakeram_256x64_%.lib: $(TOP_KIT)/lib/NLDM/fakeram_256x64.lib
	mkdir -p $(@D)
	sed '1s/library(fakeram_256x64)/library(fakeram_256x64_$*)/' $< > $@

# early partition views, one corner a session
# The views are written set_driving_cell left out, since write_timing_model would
# count the clock port's driver into every arc.
ifeq ($(TOP_BEAM_VIEWS),$(TOP_DIR)/beam)
$(TOP_BEAM_VIEWS)/txbf_beam.views.sdc: $(TOP_BEAM_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_BEAM_VIEWS)/txbf_beam_%.lib: $(TOP_BEAM_ODB) $(TOP_BEAM_VIEWS)/txbf_beam.views.sdc $(TOP_FLOW)/beam_views.tcl
	mkdir -p $(TOP_DIR)/logs
	BEAM_CORNER=$* BEAM_ODB=$(TOP_BEAM_ODB) BEAM_SDC=$(TOP_BEAM_VIEWS)/txbf_beam.views.sdc BEAM_OUT=$(TOP_BEAM_VIEWS) \
	BEAM_LIBS="$(call top_libs,$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT)))" \
	  $(TOP_OPENROAD) $(TOP_FLOW)/beam_views.tcl > $(TOP_DIR)/logs/beam_views_$*.log 2>&1

$(TOP_BEAM_VIEWS)/txbf_beam.lef: $(TOP_BEAM_VIEWS)/txbf_beam_slow.lib
endif

.PHONY: top-beam-views
top-beam-views: $(TOP_BEAM_VIEWS)/txbf_beam_slow.lib $(TOP_BEAM_VIEWS)/txbf_beam_typical.lib $(TOP_BEAM_VIEWS)/txbf_beam_fast.lib

# stages
$(eval $(call top_stamp,floorplan,$(TOP_NETLIST) $(TOP_BEAM_VIEWS)/txbf_beam.lef $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/read.tcl))
$(eval $(call top_stamp,pdn,$(TOP_DIR)/floorplan.odb $(TOP_FLOW)/pdn.tcl))
$(eval $(call top_stamp,scan,$(TOP_DIR)/pdn.odb $(TOP_FLOW)/scan.tcl))
$(eval $(call top_stamp,place,$(TOP_DIR)/scan.odb $(TOP_FLOW)/place.tcl constraints/txbf.func.sdc $(TOP_LIBS_SLOW)))
$(eval $(call top_stamp,report,$(TOP_DIR)/place.odb $(TOP_FLOW)/report.tcl $(TOP_LIBS_SLOW)))
$(eval $(call top_stamp,picture,$(TOP_DIR)/place.odb $(TOP_FLOW)/picture.tcl))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_DIR)/logs/floorplan.log 2>&1

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/stamps/pdn
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_DIR)/logs/pdn.log 2>&1

$(TOP_DIR)/scan.odb: $(TOP_DIR)/stamps/scan
	$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_DIR)/logs/scan.log 2>&1

$(TOP_DIR)/place.odb: $(TOP_DIR)/stamps/place
	TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_DIR)/logs/place.log 2>&1

$(TOP_DIR)/reports/place_timing.rpt: $(TOP_DIR)/stamps/report
	TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl > $(TOP_DIR)/logs/report.log 2>&1

runs/top_place.png: $(TOP_DIR)/stamps/picture
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top top-check top-early
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/place.odb
top: top-place $(TOP_DIR)/reports/place_timing.rpt runs/top_place.png top-check

TOP_CHECK_ODB ?= $(TOP_DIR)/place.odb
top-check:
	openroad -python -exit $(TOP_FLOW)/check.py $(TOP_CHECK_ODB)

top-early: $(TOP_DIR)/place.odb top-beam-views
	signoff run signoff/txbf.toml -j $(EARLY_CORES) -D beam=$(TOP_BEAM_VIEWS) --early $(TOP_DIR)/place.odb --out build/signoff_early_top

# clock tree to GDS
# Setup is repaired in sessions with the slow corner alone and hold in sessions with
# the fast corner alone, so that a divided clock never takes the other corner's
# latency. The shift-mode session between them balances the scan clock and repairs
# hold in shift mode. The final report reads both corners.
TOP_GDS_CELLS := $(foreach vt,L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BEAM_GDS ?= build/txbf_beam/eco.gds
TOP_KLAYOUT := $(TOP_DIR)/klayout.lyt

$(eval $(call top_stamp,cts,$(TOP_DIR)/place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clocks.tcl constraints/txbf.func.sdc $(TOP_LIBS_SLOW)))
$(eval $(call top_stamp,cts_shift,$(TOP_DIR)/cts_setup.odb $(TOP_FLOW)/cts_shift.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/read.tcl constraints/txbf.shift.sdc $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,cts_hold,$(TOP_DIR)/cts_shift.odb $(TOP_FLOW)/cts_hold.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/read.tcl constraints/txbf.func.sdc $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,route,$(TOP_DIR)/cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clocks.tcl constraints/txbf.func.sdc $(TOP_LIBS_SLOW)))
$(eval $(call top_stamp,route_shift,$(TOP_DIR)/route_setup.odb $(TOP_FLOW)/route_shift.tcl $(TOP_FLOW)/shift_trim.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/read.tcl constraints/txbf.shift.sdc $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,detail,$(TOP_DIR)/route_shift.odb $(TOP_FLOW)/detail.tcl $(TOP_FLOW)/leaves.tcl $(TOP_FLOW)/guides.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/read.tcl constraints/txbf.func.sdc $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,final,$(TOP_DIR)/route.odb $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/clocks.tcl constraints/txbf.func.sdc $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,gds,$(TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_CELLS) $(TOP_BEAM_GDS)))
$(eval $(call top_stamp,route_picture,$(TOP_DIR)/final.odb $(TOP_FLOW)/picture.tcl))

$(TOP_DIR)/cts_setup.odb: $(TOP_DIR)/stamps/cts
	TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_DIR)/logs/cts.log 2>&1

$(TOP_DIR)/cts_shift.odb: $(TOP_DIR)/stamps/cts_shift
	TOP_CORNERS=fast $(TOP_OPENROAD) $(TOP_FLOW)/cts_shift.tcl > $(TOP_DIR)/logs/cts_shift.log 2>&1

$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts_hold
	TOP_CORNERS=fast $(TOP_OPENROAD) $(TOP_FLOW)/cts_hold.tcl > $(TOP_DIR)/logs/cts_hold.log 2>&1

$(TOP_DIR)/route_setup.odb: $(TOP_DIR)/stamps/route
	TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_DIR)/logs/route.log 2>&1

$(TOP_DIR)/route_shift.odb: $(TOP_DIR)/stamps/route_shift
	TOP_CORNERS="slow fast" $(TOP_OPENROAD) $(TOP_FLOW)/route_shift.tcl > $(TOP_DIR)/logs/route_shift.log 2>&1

$(TOP_DIR)/route.odb: $(TOP_DIR)/stamps/detail
	TOP_CORNERS=fast $(TOP_OPENROAD) $(TOP_FLOW)/detail.tcl > $(TOP_DIR)/logs/detail.log 2>&1
	grep 'Number of violations\|Total wire length' $(TOP_DIR)/logs/detail.log > $(TOP_DIR)/reports/route.txt

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/stamps/final
	TOP_CORNERS="slow fast" $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl > $(TOP_DIR)/logs/final.log 2>&1

$(TOP_KLAYOUT): $(TOP_KIT)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_DIR))

# The SRAM is an abstract with no layout of its own.
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds $(TOP_KLAYOUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=txbf -rd in_def=$(TOP_DIR)/final.def \
	  -rd 'in_files=$(TOP_GDS_CELLS) $(TOP_BEAM_GDS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_KLAYOUT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1

runs/top_route.png: $(TOP_DIR)/stamps/route_picture
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_ODB=$(TOP_DIR)/final.odb TOP_PICTURE=$@ \
	  $(TOP_OPENROAD) $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/route_picture.log 2>&1

.PHONY: top-cts top-route top-final
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds runs/top_route.png

# ECO on the routed top
# Leaves whose registers stand far from their buffer are split first. Setup is
# mended at the slow corner alone and functional hold at the fast corner alone,
# and shift-mode hold at both, since shift mode has no generated clock. The
# last session routes what they changed; extraction comes after the database and
# DEF are written, since it drops the router's patches, and a router that read
# such a database broke 594 nets (checkConnectivity break, scan_in[35]). A
# second round repairs on the first round's extraction: the first round's
# repairs saw the old parasitics of the nets that the clock step changed, and
# its own extraction read hold -10.3 ps at FF in shift mode (run top 9).
$(eval $(call top_stamp,eco1,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/leaves.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/shift_trim.tcl $(TOP_FLOW)/read.tcl \
  constraints/txbf.func.sdc constraints/txbf.shift.sdc $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,eco,$(TOP_DIR)/eco1.odb $(TOP_DIR)/eco1.spef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/leaves.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/shift_trim.tcl $(TOP_FLOW)/read.tcl \
  constraints/txbf.func.sdc constraints/txbf.shift.sdc $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST)))
$(eval $(call top_stamp,eco_gds,$(TOP_DIR)/eco.def $(TOP_LEFS) $(TOP_GDS_CELLS) $(TOP_BEAM_GDS)))

# $(call eco_round,base,output)
# A route step that stops with DRT-1231 runs again in a new session, with the
# cells named so far in OUTPUT_reroute.txt (eco.tcl).
define eco_round
	TOP_CORNERS=slow TOP_ECO_STEP=setup TOP_ECO_BASE=$(1) TOP_ECO_OUT=$(2) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/$(2)_setup.log 2>&1
	TOP_CORNERS=fast TOP_ECO_STEP=hold TOP_ECO_BASE=$(1) TOP_ECO_OUT=$(2) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/$(2)_hold.log 2>&1
	TOP_CORNERS="slow fast" TOP_ECO_STEP=shift TOP_ECO_BASE=$(1) TOP_ECO_OUT=$(2) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/$(2)_shift.log 2>&1
	rm -f $(TOP_DIR)/$(2)_reroute.txt
	for try in 1 2 3 4 5; do \
	  TOP_CORNERS=slow TOP_ECO_STEP=route TOP_ECO_BASE=$(1) TOP_ECO_OUT=$(2) TOP_ECO_REROUTE=$(TOP_DIR)/$(2)_reroute.txt \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/$(2)_route.log 2>&1 && break; \
	  cp $(TOP_DIR)/logs/$(2)_route.log $(TOP_DIR)/logs/$(2)_route_stop$$try.log; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point$$/\1/p' $(TOP_DIR)/logs/$(2)_route.log \
	    > $(TOP_DIR)/$(2)_stop.txt; \
	  test -s $(TOP_DIR)/$(2)_stop.txt && test $$try -lt 5 || exit 1; \
	  cat $(TOP_DIR)/$(2)_stop.txt >> $(TOP_DIR)/$(2)_reroute.txt; \
	done
	grep 'Number of violations\|Total wire length' $(TOP_DIR)/logs/$(2)_route.log > $(TOP_DIR)/reports/$(2)_route.txt
	for corner in slow fast; do for mode in func shift; do \
	  TOP_CORNERS=$$corner TOP_ECO_STEP=report TOP_ECO_MODE=$$mode TOP_ECO_BASE=$(1) TOP_ECO_OUT=$(2) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/$(2)_$${corner}_$$mode.log 2>&1 || exit 1; \
	done; done
endef

$(TOP_DIR)/eco1.odb $(TOP_DIR)/eco1.def $(TOP_DIR)/eco1.v $(TOP_DIR)/eco1.spef &: $(TOP_DIR)/stamps/eco1
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	TOP_CORNERS=slow TOP_ECO_STEP=clock TOP_ECO_BASE=final TOP_ECO_OUT=eco1 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/eco1_clock.log 2>&1
	$(call eco_round,final,eco1)

$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def $(TOP_DIR)/eco.v $(TOP_DIR)/eco.spef &: $(TOP_DIR)/stamps/eco
	$(call eco_round,eco1,eco)

$(TOP_DIR)/eco.gds: $(TOP_DIR)/stamps/eco_gds $(TOP_KLAYOUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=txbf -rd in_def=$(TOP_DIR)/eco.def \
	  -rd 'in_files=$(TOP_GDS_CELLS) $(TOP_BEAM_GDS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_KLAYOUT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/eco_gds.log 2>&1

.PHONY: top-eco
top-eco: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco.gds
