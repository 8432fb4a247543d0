FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

BEAM_BUILD ?= build/txbf_beam
BEAM_RTL ?= rtl
BEAM_THREADS ?= 8
BEAM_SETTINGS = flow/txbf_beam/settings.tcl
BEAM_SDC = constraints/txbf_beam.func.sdc constraints/txbf_beam.shift.sdc
BEAM_SOURCES = $(BEAM_RTL)/txbf_pkg.sv $(sort $(wildcard $(BEAM_RTL)/beam/*.sv))
BEAM_NAME = $(notdir $(BEAM_BUILD))

# The platform sets its own list of cells not to use, which only the command
# line overrides. DFFHQx4 goes on it so that every flop maps to a DFFHQN, which
# has a scan twin.
BEAM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BEAM_ORFS = $(abspath $(BEAM_BUILD))/orfs
BEAM_ORFS_NETLIST = $(BEAM_ORFS)/results/asap7/txbf_beam/base/1_2_yosys.v
BEAM_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS=$(BEAM_SETTINGS) FLOW_BUILD=$(BEAM_BUILD) \
	FLOW_THREADS=$(BEAM_THREADS) FLOW_NETLIST=$(BEAM_BUILD)/1_synth.v
BEAM_SCRIPTS = flow/scripts/load.tcl $(BEAM_SETTINGS) $(BEAM_SDC)

.DELETE_ON_ERROR:

.PHONY: beam beam-synth beam-floorplan beam-pdn beam-scan beam-place beam-check beam-check-fault beam-early beam-lanes3 FORCE

beam: beam-place beam-check

beam-synth: $(BEAM_BUILD)/1_synth.v
beam-floorplan: $(BEAM_BUILD)/2_floorplan.odb
beam-pdn: $(BEAM_BUILD)/3_pdn.odb
beam-scan: $(BEAM_BUILD)/4_scan.odb
beam-place: $(BEAM_BUILD)/5_place.odb $(BEAM_BUILD)/reports/5_congestion.txt runs/$(BEAM_NAME)_place.png

# input hashes
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# changes, so a stage reruns on new content and not on a new date.
define stamp
$(BEAM_BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(BEAM_SOURCES) flow/txbf_beam/config.mk,$(BEAM_DONT_USE)))
$(eval $(call stamp,floorplan,$(BEAM_BUILD)/1_synth.v flow/scripts/floorplan.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,pdn,$(BEAM_BUILD)/2_floorplan.odb flow/scripts/pdn.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,scan,$(BEAM_BUILD)/3_pdn.odb flow/scripts/scan.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,place,$(BEAM_BUILD)/4_scan.odb flow/scripts/place.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,congestion,$(BEAM_BUILD)/5_place.odb flow/scripts/congestion.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,image,$(BEAM_BUILD)/5_place.odb flow/scripts/image.tcl flow/scripts/load.tcl $(BEAM_SETTINGS)))

# synthesis
$(BEAM_BUILD)/1_synth.v: $(BEAM_BUILD)/stamps/synth
	rm -rf $(BEAM_ORFS)
	mkdir -p $(BEAM_BUILD)/logs $(BEAM_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/txbf_beam/config.mk) WORK_HOME=$(BEAM_ORFS) \
		BEAM_RTL=$(abspath $(BEAM_RTL)) NUM_CORES=$(BEAM_THREADS) 'DONT_USE_CELLS=$(BEAM_DONT_USE)' \
		$(BEAM_ORFS_NETLIST) > $(BEAM_BUILD)/logs/1_synth.log 2>&1
	cp $(BEAM_ORFS)/reports/asap7/txbf_beam/base/synth_stat.txt $(BEAM_BUILD)/reports/1_synth_stat.txt
	cp $(BEAM_ORFS_NETLIST) $@

# project stages
$(BEAM_BUILD)/2_floorplan.odb: $(BEAM_BUILD)/stamps/floorplan
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/floorplan.tcl > $(BEAM_BUILD)/logs/2_floorplan.log 2>&1

$(BEAM_BUILD)/3_pdn.odb: $(BEAM_BUILD)/stamps/pdn
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/pdn.tcl > $(BEAM_BUILD)/logs/3_pdn.log 2>&1

$(BEAM_BUILD)/4_scan.odb: $(BEAM_BUILD)/stamps/scan
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/scan.tcl > $(BEAM_BUILD)/logs/4_scan.log 2>&1

$(BEAM_BUILD)/5_place.odb: $(BEAM_BUILD)/stamps/place
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/place.tcl > $(BEAM_BUILD)/logs/5_place.log 2>&1

$(BEAM_BUILD)/reports/5_congestion.txt: $(BEAM_BUILD)/stamps/congestion
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/congestion.tcl > $(BEAM_BUILD)/logs/5_congestion.log 2>&1
	grep -A10 'Final congestion report' $(BEAM_BUILD)/logs/5_congestion.log > $@

runs/$(BEAM_NAME)_place.png: $(BEAM_BUILD)/stamps/image
	$(BEAM_STAGE) QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$@ \
		$(OPENROAD) -no_init -exit flow/scripts/image.tcl > $(BEAM_BUILD)/logs/5_image.log 2>&1

# checks
beam-check: $(BEAM_BUILD)/5_place.odb
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/check_beam.tcl

EARLY_CORES ?= 4

beam-early: $(BEAM_BUILD)/5_place.odb
	signoff run signoff/txbf_beam.toml -j $(EARLY_CORES) --early $(BEAM_BUILD)/5_place.odb --out build/signoff_early_beam

# three lanes
# The flow runs on a copy of the RTL with LANES set to 3, built beside the
# four-lane partition.
beam-lanes3:
	mkdir -p build/txbf_beam_lanes3/rtl/beam
	grep -q 'LANES = 4;' rtl/txbf_pkg.sv
	sed 's/LANES = 4;/LANES = 3;/' rtl/txbf_pkg.sv > build/txbf_beam_lanes3/rtl/txbf_pkg.sv
	cp rtl/beam/*.sv build/txbf_beam_lanes3/rtl/beam/
	$(MAKE) beam-place BEAM_BUILD=build/txbf_beam_lanes3 BEAM_RTL=build/txbf_beam_lanes3/rtl

# the check on bad inputs
# A copy of the placed database with one pin a track off its pitch, and a
# copy of the settings with another utilization, must each fail the check.
beam-check-fault: $(BEAM_BUILD)/5_place.odb
	mkdir -p $(BEAM_BUILD)/fault
	$(BEAM_STAGE) FLOW_FAULT=$(BEAM_BUILD)/fault $(OPENROAD) -no_init -exit flow/scripts/check_fault.tcl > $(BEAM_BUILD)/logs/fault.log 2>&1
	sed 's/^set utilization 0.58$$/set utilization 0.62/' $(BEAM_SETTINGS) > $(BEAM_BUILD)/fault/settings.tcl
	! grep -q '^set utilization 0.58$$' $(BEAM_BUILD)/fault/settings.tcl
	! $(BEAM_STAGE) FLOW_BUILD=$(BEAM_BUILD)/fault $(OPENROAD) -no_init -exit flow/scripts/check_beam.tcl
	! $(BEAM_STAGE) FLOW_SETTINGS=$(BEAM_BUILD)/fault/settings.tcl $(OPENROAD) -no_init -exit flow/scripts/check_beam.tcl

# clock tree to GDS
# The GDS is streamed from the final DEF with the platform's layer map and cell
# GDS. Its KLayout technology is made in the build folder, because the LEF
# paths in it count from the DEF's folder.
.PHONY: beam-cts beam-route beam-final beam-views

PYTHON_EXE ?= python3
BEAM_KLAYOUT = $(BEAM_BUILD)/klayout.lyt
BEAM_VIEWS = $(BEAM_BUILD)/views
BEAM_CORNERS = slow typical fast
BEAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BEAM_GDS_CELLS = $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

beam-cts: $(BEAM_BUILD)/6_cts.odb
beam-route: $(BEAM_BUILD)/7_route.odb
beam-final: $(BEAM_BUILD)/8_final.odb $(BEAM_BUILD)/final.gds runs/$(BEAM_NAME)_route.png
beam-views: $(foreach corner,$(BEAM_CORNERS),$(BEAM_VIEWS)/$(BEAM_NAME)_$(corner).lib) $(BEAM_VIEWS)/$(BEAM_NAME).lef

$(eval $(call stamp,cts,$(BEAM_BUILD)/5_place.odb flow/scripts/cts.tcl flow/scripts/report.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,route,$(BEAM_BUILD)/6_cts.odb flow/scripts/route.tcl flow/scripts/scan_hops.tcl flow/txbf_beam/hops.tcl flow/scripts/report.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,final,$(BEAM_BUILD)/7_route.odb flow/scripts/finish.tcl flow/scripts/report.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,gds,$(BEAM_BUILD)/final.def $(BEAM_LEFS) $(BEAM_GDS_CELLS)))
$(eval $(call stamp,views,$(BEAM_BUILD)/9_eco.odb $(BEAM_BUILD)/eco.spef flow/scripts/views.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,route_image,$(BEAM_BUILD)/8_final.odb flow/scripts/route_image.tcl flow/scripts/load.tcl $(BEAM_SETTINGS)))

$(BEAM_BUILD)/6_cts.odb: $(BEAM_BUILD)/stamps/cts
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/cts.tcl > $(BEAM_BUILD)/logs/6_cts.log 2>&1

$(BEAM_BUILD)/7_route.odb: $(BEAM_BUILD)/stamps/route
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/route.tcl > $(BEAM_BUILD)/logs/7_route.log 2>&1
	grep -A10 'Final congestion report' $(BEAM_BUILD)/logs/7_route.log > $(BEAM_BUILD)/reports/7_congestion.txt
	grep 'Number of violations\|Total wire length' $(BEAM_BUILD)/logs/7_route.log > $(BEAM_BUILD)/reports/7_route.txt

$(BEAM_BUILD)/8_final.odb $(BEAM_BUILD)/final.def $(BEAM_BUILD)/final.v $(BEAM_BUILD)/final.spef &: $(BEAM_BUILD)/stamps/final
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/finish.tcl > $(BEAM_BUILD)/logs/8_final.log 2>&1

$(BEAM_KLAYOUT): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(BEAM_LEFS) --reference-dir $(abspath $(BEAM_BUILD))

$(BEAM_BUILD)/final.gds: $(BEAM_BUILD)/stamps/gds $(BEAM_KLAYOUT)
	klayout -zz -rd design_name=$(BEAM_NAME) -rd in_def=$(BEAM_BUILD)/final.def \
		-rd 'in_files=$(BEAM_GDS_CELLS)' -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(BEAM_KLAYOUT) -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BEAM_BUILD)/logs/8_gds.log 2>&1

runs/$(BEAM_NAME)_route.png: $(BEAM_BUILD)/stamps/route_image
	$(BEAM_STAGE) QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$@ \
		$(OPENROAD) -no_init -exit flow/scripts/route_image.tcl > $(BEAM_BUILD)/logs/8_image.log 2>&1

# The views are written from the ECO's database, the one that sign-off reads.
# Each corner's Liberty comes from a session with only that corner loaded, and
# from the func constraints without set_driving_cell, which write_timing_model
# would count into every arc.
$(BEAM_VIEWS)/$(BEAM_NAME).views.sdc: constraints/txbf_beam.func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BEAM_VIEWS)/$(BEAM_NAME)_%.lib: $(BEAM_BUILD)/stamps/views $(BEAM_VIEWS)/$(BEAM_NAME).views.sdc
	$(BEAM_STAGE) FLOW_CORNER=$* FLOW_VIEWS=$(BEAM_VIEWS) FLOW_ODB=9_eco.odb FLOW_SPEF=eco.spef \
		$(OPENROAD) -no_init -exit flow/scripts/views.tcl > $(BEAM_BUILD)/logs/9_views_$*.log 2>&1

$(BEAM_VIEWS)/$(BEAM_NAME).lef: $(BEAM_VIEWS)/$(BEAM_NAME)_slow.lib

# ECO on the routed partition
# Setup repair by sizing and hold repair on the extracted parasitics of the final database,
# then an incremental route, fill, and a GDS streamed from the ECO's DEF.
.PHONY: beam-eco

beam-eco: $(BEAM_BUILD)/9_eco.odb $(BEAM_BUILD)/eco.gds

$(eval $(call stamp,eco,$(BEAM_BUILD)/8_final.odb $(BEAM_BUILD)/final.spef flow/scripts/eco.tcl flow/scripts/scan_hops.tcl flow/txbf_beam/hops.tcl flow/txbf_beam/eco.tcl flow/scripts/report.tcl $(BEAM_SCRIPTS)))
$(eval $(call stamp,eco_gds,$(BEAM_BUILD)/eco.def $(BEAM_LEFS) $(BEAM_GDS_CELLS)))

$(BEAM_BUILD)/9_eco.odb $(BEAM_BUILD)/eco.def $(BEAM_BUILD)/eco.v $(BEAM_BUILD)/eco.spef &: $(BEAM_BUILD)/stamps/eco
	$(BEAM_STAGE) $(OPENROAD) -no_init -exit flow/scripts/eco.tcl > $(BEAM_BUILD)/logs/9_eco.log 2>&1

$(BEAM_BUILD)/eco.gds: $(BEAM_BUILD)/stamps/eco_gds $(BEAM_KLAYOUT)
	klayout -zz -rd design_name=$(BEAM_NAME) -rd in_def=$(BEAM_BUILD)/eco.def \
		-rd 'in_files=$(BEAM_GDS_CELLS)' -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(BEAM_KLAYOUT) -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BEAM_BUILD)/logs/9_eco_gds.log 2>&1

# top level
include flow/txbf/rules.mk

# four-state run and scan shift
include flow/checks.mk

# project reports across the hierarchy
include flow/reports.mk

# views for chip integration
include flow/handoff.mk

# The hand-off is of the routed levels, so the top stands on the routed
# partition's views, as in make signoff. Left at its default, TOP_BEAM_VIEWS
# names the early views from the placed partition, and a make handoff after
# make signoff began to build the top again on those (release run of
# release 1.0).
.PHONY: handoff
handoff:
	$(MAKE) handoff-views TOP_BEAM_VIEWS=$(BEAM_VIEWS)

# three-lane bench
include flow/lanes.mk

# sign-off from a clean checkout
# Both levels are built to GDS and signed off. The top reads the partition's
# views and GDS, so the partition's sign-off runs beside the top's flow, and
# the top's sign-off follows. Every step runs, and the target fails at the end
# if any of them failed.
SIGNOFF_CORES ?= 12
SIGNOFF_BEAM_CORES ?= 6
# The sign-off runs of make signoff write their figures to runs/signoff.csv,
# which the record check of later runs compares with.
SIGNOFF_RECORD ?= --record
SIGNOFF_REPORTS = flat-timing crossing-skew clock-budget slvt-util layout-review pin-spread hold-classes port-arrivals clock-leaves drop-map xstate scan-shift

.PHONY: signoff
signoff:
	@failed=""; mkdir -p build/logs; \
	$(MAKE) beam-final beam-eco beam-views || failed="$$failed partition-flow"; \
	signoff run signoff/txbf_beam.toml -j $(SIGNOFF_BEAM_CORES) $(SIGNOFF_RECORD) --out build/signoff/txbf_beam \
	  > build/logs/signoff_txbf_beam.log 2>&1 & beam=$$!; \
	$(MAKE) top-final top-eco TOP_BEAM_VIEWS=$(BEAM_VIEWS) TOP_THREADS=$(BEAM_THREADS) || failed="$$failed top-flow"; \
	wait $$beam || failed="$$failed txbf_beam"; \
	cat build/logs/signoff_txbf_beam.log; \
	signoff run signoff/txbf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/txbf || failed="$$failed txbf"; \
	for report in $(SIGNOFF_REPORTS); do $(MAKE) $$report || failed="$$failed $$report"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# bench and mutants
.PHONY: bench mutants early ci ci-checks

# The partition's bench is the top's testbench seen through u_beam0, with the
# same runs, so the partition's own run here checks only its design file.
BENCH_CORES ?= 4

bench:
	signoff run signoff/txbf.toml -j $(BENCH_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_bench_top
	signoff run signoff/txbf_beam.toml -j $(BENCH_CORES) --only lock,design --out build/signoff_bench_beam

mutants:
	signoff run signoff/txbf.toml --only mutants --out build/signoff_mutants_top

early: beam-early top-early

# continuous integration
# The partition is built through placement and held to its floorplan and scan
# targets. The top is placed on the partition's early views. The benches and the
# four-state runs go beside the flow, and each check starts once the database
# it reads is built. The flow, the bench and an early sign-off take four
# threads each and the other checks one, about 12 in all.
CI_JOBS ?= 4
CI_THREADS ?= 4
CI_BENCH_CORES ?= 4
CI_EARLY_CORES ?= 4

ci:
	$(MAKE) -j $(CI_JOBS) ci-checks BEAM_THREADS=$(CI_THREADS) TOP_THREADS=$(CI_THREADS) \
		BENCH_CORES=$(CI_BENCH_CORES) EARLY_CORES=$(CI_EARLY_CORES) LANES3_THREADS=$(CI_THREADS)

ci-checks: top-early bench bench-lanes3 xstate xstate-fault beam-check beam-check-fault beam-early top-check \
	scan-shift-beam-place scan-shift-top scan-shift-fault

ifneq ($(filter ci-checks,$(MAKECMDGOALS)),)
scan-shift-beam-place: $(SCAN_BEAM_PLACE_ODB)
scan-shift-top top-check: $(SCAN_TOP_ODB)
endif
