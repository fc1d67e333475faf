FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export FLOW_HOME

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is added because it has no scan twin.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

TILE_RTL := $(addprefix rtl/,mac_tile.sv mac_lane.sv acc_regfile.sv test_wrapper.sv clock_gate.sv)
TOP_RTL = $(wildcard rtl/*.sv)

.PHONY: FORCE ci-flow check-floorplan check-floorplan-top check-floorplan-rejects

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a changed file and not on a touched one.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
build/mac_tile/synth.inputs: $(TILE_RTL) flow/mac_tile/config.mk constraints/mac_tile_func.sdc FORCE
	$(call content_stamp,$(DONT_USE))

build/ramona_mac/synth.inputs: $(TOP_RTL) flow/ramona_mac/config.mk flow/ramona_mac/synth_canonicalize.tcl \
		constraints/ramona_mac_func.sdc FORCE
	$(call content_stamp,$(DONT_USE))

build/%/synth.v: build/%/synth.inputs
	rm -rf build/$*/orfs $@
	mkdir -p build/$*/logs
	$(call ORFS,$*) $(CURDIR)/build/$*/orfs/results/asap7/$*/base/1_2_yosys.v > build/$*/logs/synth.log 2>&1 \
		|| { tail -30 build/$*/logs/synth.log; exit 1; }
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt

# Stages after synthesis
# $(1) level, $(2) stage, $(3) script, $(4) database or netlist it starts from,
# $(5) other inputs
define stage
build/$(1)/$(2).inputs: flow/scripts/$(3) $(5) FORCE
	$$(call content_stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs $(4)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/scripts/$(3) > build/$(1)/logs/$(2).log 2>&1 \
		|| { tail -30 build/$(1)/logs/$(2).log; exit 1; }

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(2).odb
endef

TILE_SDC := constraints/mac_tile_flow.sdc constraints/mac_tile_func.sdc
TOP_SDC := constraints/ramona_mac_flow.sdc constraints/ramona_mac_func.sdc
TILE_VIEWS := build/mac_tile/views/mac_tile.lef $(foreach corner,SS TT FF,build/mac_tile/views/mac_tile_$(corner).lib)
TILE_FINAL_VIEWS := build/mac_tile/views_final/mac_tile.lef $(foreach corner,SS TT FF,build/mac_tile/views_final/mac_tile_$(corner).lib)
BACKEND_SCRIPTS := flow/scripts/fences.tcl flow/scripts/corners.tcl flow/scripts/reports.tcl

$(eval $(call stage,mac_tile,floorplan,floorplan_tile.tcl,build/mac_tile/synth.v,flow/scripts/libraries.tcl $(TILE_SDC)))
$(eval $(call stage,mac_tile,pdn,pdn_tile.tcl,build/mac_tile/floorplan.odb))
$(eval $(call stage,mac_tile,scan,scan.tcl,build/mac_tile/pdn.odb))
$(eval $(call stage,mac_tile,global_place,global_place.tcl,build/mac_tile/scan.odb,flow/scripts/libraries.tcl flow/mac_tile/settings.tcl $(TILE_SDC)))
$(eval $(call stage,mac_tile,place,place.tcl,build/mac_tile/global_place.odb,flow/scripts/libraries.tcl flow/scripts/fences.tcl flow/mac_tile/settings.tcl $(TILE_SDC)))

$(eval $(call stage,ramona_mac,floorplan,floorplan_top.tcl,build/ramona_mac/synth.v $(TILE_FINAL_VIEWS),flow/scripts/libraries.tcl $(TOP_SDC)))
$(eval $(call stage,ramona_mac,pdn,pdn_top.tcl,build/ramona_mac/floorplan.odb))
$(eval $(call stage,ramona_mac,scan,scan.tcl,build/ramona_mac/pdn.odb))
$(eval $(call stage,ramona_mac,global_place,global_place.tcl,build/ramona_mac/scan.odb $(TILE_FINAL_VIEWS),flow/scripts/libraries.tcl flow/ramona_mac/settings.tcl $(TOP_SDC)))
$(eval $(call stage,ramona_mac,place,place.tcl,build/ramona_mac/global_place.odb,flow/scripts/libraries.tcl flow/scripts/fences.tcl flow/ramona_mac/settings.tcl $(TOP_SDC)))

# Back end
$(eval $(call stage,mac_tile,stitch,scan_stitch.tcl,build/mac_tile/place.odb,flow/scripts/fences.tcl flow/scripts/scan_chains.tcl))
$(eval $(call stage,mac_tile,cts,cts.tcl,build/mac_tile/stitch.odb,$(BACKEND_SCRIPTS) flow/mac_tile/settings.tcl $(TILE_SDC)))
$(eval $(call stage,mac_tile,route,route.tcl,build/mac_tile/cts.odb,$(BACKEND_SCRIPTS) flow/mac_tile/settings.tcl $(TILE_SDC)))
$(eval $(call stage,mac_tile,eco,eco.tcl,build/mac_tile/route.odb,$(BACKEND_SCRIPTS) flow/scripts/extract.tcl flow/mac_tile/settings.tcl $(TILE_SDC)))
$(eval $(call stage,mac_tile,final,final.tcl,build/mac_tile/eco.odb,$(BACKEND_SCRIPTS) $(TILE_SDC)))

$(eval $(call stage,ramona_mac,cts,cts.tcl,build/ramona_mac/stitch.odb $(TILE_FINAL_VIEWS),$(BACKEND_SCRIPTS) flow/scripts/clock_top.tcl flow/scripts/clock_report.tcl flow/ramona_mac/settings.tcl $(TOP_SDC)))
$(eval $(call stage,ramona_mac,route,route.tcl,build/ramona_mac/cts.odb,$(BACKEND_SCRIPTS) flow/ramona_mac/settings.tcl $(TOP_SDC)))
$(eval $(call stage,ramona_mac,eco,eco.tcl,build/ramona_mac/route.odb,$(BACKEND_SCRIPTS) flow/scripts/extract.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_clock_spef.py flow/scripts/clock_report.tcl flow/ramona_mac/settings.tcl $(TOP_SDC)))
$(eval $(call stage,ramona_mac,final,final.tcl,build/ramona_mac/eco.odb,$(BACKEND_SCRIPTS) $(TOP_SDC)))

# The final stage also writes the DEF, the netlist and the SPEF.
build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# GDS
# The top takes the tile's GDS, and the fakeram macros stay abstract.
STREAM = klayout -zz -rd def_file=$(1)/final.def -rd out_file=$(1)/final.gds -rd design=$(2) $(3) -r flow/scripts/stream_gds.py \
	> $(1)/logs/gds.log 2>&1 || { tail -30 $(1)/logs/gds.log; rm -f $(1)/final.gds; exit 1; }
# The list is a variable, since a comma in call's arguments would split them.
TOP_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,build/mac_tile/views_final/mac_tile.lef

build/mac_tile/final.gds: build/mac_tile/final.odb flow/scripts/stream_gds.py
	$(call STREAM,build/mac_tile,mac_tile)

build/ramona_mac/final.gds: build/ramona_mac/final.odb build/mac_tile/final.gds flow/scripts/stream_gds.py
	$(call STREAM,build/ramona_mac,ramona_mac,-rd macro_lefs=$(TOP_MACRO_LEFS) -rd macro_gds=build/mac_tile/final.gds)

# Routed tile views for the top
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
build/mac_tile/views_final.inputs: flow/scripts/views_final.tcl $(TILE_SDC) constraints/mac_tile_shift.sdc FORCE
	$(call content_stamp)

$(TILE_FINAL_VIEWS) &: build/mac_tile/views_final.inputs build/mac_tile/final.odb
	@mkdir -p build/mac_tile/views_final
	for corner in SS TT FF; do \
		CORNER=$$corner LEVEL=mac_tile BUILD_DIR=build/mac_tile $(OPENROAD) flow/scripts/views_final.tcl \
			> build/mac_tile/logs/views_final_$$corner.log 2>&1 || { tail -30 build/mac_tile/logs/views_final_$$corner.log; exit 1; }; \
	done

.PHONY: mac_tile-gds ramona_mac-gds mac_tile-views-final mac_tile-scan-sim mac_tile-scan-sim-rejects
mac_tile-gds: build/mac_tile/final.gds
ramona_mac-gds: build/ramona_mac/final.gds
mac_tile-views-final: $(TILE_FINAL_VIEWS)

# Scan shift simulation
mac_tile-scan-sim: build/mac_tile/final.odb
	python3 scripts/scan_shift_sim.py build/mac_tile/final.v --work build/mac_tile/scan_sim \
		--report mac_tile=build/mac_tile/reports/scan_chains.rpt

# The simulation must reject a netlist in which one SI is left open.
mac_tile-scan-sim-rejects: build/mac_tile/final.odb
	@mkdir -p build/tests
	sed '0,/\.SI([^)]*)/s//.SI()/' build/mac_tile/final.v > build/tests/mac_tile_open_si.v
	! cmp -s build/mac_tile/final.v build/tests/mac_tile_open_si.v
	python3 scripts/scan_shift_sim.py build/tests/mac_tile_open_si.v --work build/tests/scan_sim_open_si \
		--report mac_tile=build/mac_tile/reports/scan_chains.rpt \
		> build/tests/scan_sim_open_si.log 2>&1; test $$? -eq 1
	grep 'does not return its pattern' build/tests/scan_sim_open_si.log

.PHONY: mac_tile-synth ramona_mac-synth
mac_tile-synth: build/mac_tile/synth.v
ramona_mac-synth: build/ramona_mac/synth.v

# Tile views for the top
# One corner a session, and the clock port without its driving cell, which
# write_timing_model would otherwise add into every arc.
build/mac_tile/views.inputs: flow/scripts/views_tile.tcl flow/scripts/libraries.tcl $(TILE_SDC) FORCE
	$(call content_stamp)

$(TILE_VIEWS) &: build/mac_tile/views.inputs build/mac_tile/place.odb
	@mkdir -p build/mac_tile/views
	for corner in SS TT FF; do \
		CORNER=$$corner LEVEL=mac_tile BUILD_DIR=build/mac_tile $(OPENROAD) flow/scripts/views_tile.tcl \
			> build/mac_tile/logs/views_$$corner.log 2>&1 || { tail -30 build/mac_tile/logs/views_$$corner.log; exit 1; }; \
	done

.PHONY: mac_tile-views
mac_tile-views: $(TILE_VIEWS)

# Power feed points for the top's IR analysis, committed beside its
# configuration; rerun when the top's grid changes.
.PHONY: bumps
bumps: build/ramona_mac/pdn.odb
	openroad -python -exit -no_init scripts/power_sources.py $< signoff/ramona_mac.bumps.toml

# Continuous integration
check-floorplan: build/mac_tile/global_place.odb
	python3 scripts/check_floorplan.py mac_tile build/mac_tile/scan.odb build/mac_tile/global_place.odb

check-floorplan-top: build/ramona_mac/global_place.odb
	python3 scripts/check_floorplan.py ramona_mac build/ramona_mac/scan.odb build/ramona_mac/global_place.odb

ci-flow: build/mac_tile/global_place.odb build/ramona_mac/synth.v $(TILE_VIEWS) check-floorplan

# The floorplan check must reject a tile with a drain pin on the north edge.
check-floorplan-rejects: build/mac_tile/global_place.odb
	@mkdir -p build/tests
	$(OPENROAD) tests/cases/floorplan_wrong_edge.tcl > build/tests/floorplan_wrong_edge.log 2>&1
	! python3 scripts/check_floorplan.py mac_tile build/mac_tile/scan.odb build/tests/floorplan_wrong_edge.odb

# Scan chains of the top and the shift simulation at both levels
include flow/scan_top.mk

# Flat timing, clock insertion and SLVT share across both levels
include flow/checks.mk
include flow/handoff.mk

# Full sign-off
# Builds both levels to GDS, then runs the sign-off command at both levels
# and the project's own checks (scripts/signoff.sh). It takes hours. The
# tile's run starts as soon as the tile is built, so with make -j it goes on
# beside the top's flow, and the top's levels check then reads its record.
SIGNOFF_CORES ?= 8

build/signoff/mac_tile.rc: build/mac_tile/final.gds $(TILE_FINAL_VIEWS)
	@mkdir -p $(@D)
	signoff run signoff/mac_tile.toml -j $(SIGNOFF_CORES) --record > build/signoff/mac_tile.log 2>&1; echo $$? > $@
	tail -1 build/signoff/mac_tile.log

.PHONY: signoff signoff-tile
signoff-tile: build/signoff/mac_tile.rc

signoff: build/signoff/mac_tile.rc build/ramona_mac/final.gds handoff
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash scripts/signoff.sh

# Checks run on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
