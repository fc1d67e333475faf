# Tile back end, from the placed database to GDS and views

BACKEND_OPENROAD := openroad -exit -no_init -threads 4
BACKEND_DIR := build/mac_tile
BACKEND_SDC := constraints/mac_tile_flow.sdc constraints/mac_tile_func.sdc
BACKEND_VIEWS := $(addprefix $(BACKEND_DIR)/views_final/,mac_tile.lef mac_tile.v mac_tile_SS.lib mac_tile_TT.lib mac_tile_FF.lib)

.PHONY: FORCE mac_tile-stitch mac_tile-cts mac_tile-route mac_tile-gds mac_tile-views-final \
	mac_tile-scan-sim mac_tile-scan-sim-rejects

# Content stamps
define backend_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage, $(2) script, $(3) other inputs
define backend_inputs
$(BACKEND_DIR)/$(1).inputs: flow/scripts/$(2) $(3) FORCE
	$$(call backend_stamp)
endef

# $(1) script, $(2) log, $(3) environment
define backend_run
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	$(3) BUILD_DIR=$(BACKEND_DIR) $(BACKEND_OPENROAD) flow/scripts/$(1) > $(BACKEND_DIR)/logs/$(2).log 2>&1 \
		|| { tail -30 $(BACKEND_DIR)/logs/$(2).log; exit 1; }
endef

# Scan chains
$(eval $(call backend_inputs,stitch,scan_stitch.tcl,flow/scripts/fences.tcl))

$(BACKEND_DIR)/stitch.odb: $(BACKEND_DIR)/stitch.inputs $(BACKEND_DIR)/place.odb
	$(call backend_run,scan_stitch.tcl,stitch)

# Clock tree
$(eval $(call backend_inputs,cts,cts.tcl,flow/scripts/fences.tcl flow/mac_tile/settings.tcl $(BACKEND_SDC)))

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.inputs $(BACKEND_DIR)/stitch.odb
	$(call backend_run,cts.tcl,cts)

# Routing and fill
$(eval $(call backend_inputs,route,route.tcl,flow/scripts/fences.tcl flow/mac_tile/settings.tcl $(BACKEND_SDC)))

$(addprefix $(BACKEND_DIR)/,route.odb final.odb final.def final.spef) &: $(BACKEND_DIR)/route.inputs $(BACKEND_DIR)/cts.odb
	$(call backend_run,route.tcl,route)

# GDS
$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.def flow/scripts/stream_gds.py
	klayout -zz -rd def_file=$< -rd out_file=$@ -rd design=mac_tile -r flow/scripts/stream_gds.py \
		> $(BACKEND_DIR)/logs/gds.log 2>&1 || { tail -30 $(BACKEND_DIR)/logs/gds.log; rm -f $@; exit 1; }

# Views
# One session for each corner.
$(eval $(call backend_inputs,views_final,views_final.tcl,$(BACKEND_SDC) constraints/mac_tile_shift.sdc))

$(BACKEND_VIEWS) &: $(BACKEND_DIR)/views_final.inputs $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef
	@mkdir -p $(BACKEND_DIR)/views_final
	$(call backend_run,views_final.tcl,views_final_SS,CORNER=SS)
	$(call backend_run,views_final.tcl,views_final_TT,CORNER=TT)
	$(call backend_run,views_final.tcl,views_final_FF,CORNER=FF)

mac_tile-stitch: $(BACKEND_DIR)/stitch.odb
mac_tile-cts: $(BACKEND_DIR)/cts.odb
mac_tile-route: $(BACKEND_DIR)/final.odb
mac_tile-gds: $(BACKEND_DIR)/final.gds
mac_tile-views-final: $(BACKEND_VIEWS)

# Scan shift simulation
mac_tile-scan-sim: $(BACKEND_DIR)/views_final/mac_tile.v
	python3 scripts/scan_shift_sim.py $< --work $(BACKEND_DIR)/scan_sim

# The simulation must reject a netlist in which one SI is left open.
mac_tile-scan-sim-rejects: $(BACKEND_DIR)/views_final/mac_tile.v
	@mkdir -p build/tests
	sed '0,/\.SI([^)]*)/s//.SI()/' $< > build/tests/mac_tile_open_si.v
	! cmp -s $< build/tests/mac_tile_open_si.v
	python3 scripts/scan_shift_sim.py build/tests/mac_tile_open_si.v --work build/tests/scan_sim_open_si \
		> build/tests/scan_sim_open_si.log 2>&1; test $$? -eq 1
	grep 'does not return its pattern' build/tests/scan_sim_open_si.log
