# Top scan chains and the shift simulation of both levels

SCAN_TOP_OPENROAD := openroad -exit -no_init -threads 4
SCAN_TOP_DIR := build/ramona_mac
SCAN_TILE_DIR := build/mac_tile
SCAN_TEST_DIR := build/tests
SCAN_TOP_SCRIPTS := flow/scripts/scan_stitch_top.tcl flow/scripts/scan_chains.tcl flow/scripts/scan_check_top.tcl \
	flow/scripts/fences.tcl flow/scripts/libraries.tcl constraints/ramona_mac_shift.sdc
SCAN_SIM_REPORTS := --report ramona_mac=$(SCAN_TOP_DIR)/reports/scan_chains.rpt \
	--report mac_tile=$(SCAN_TILE_DIR)/reports/scan_chains.rpt

.PHONY: FORCE ramona_mac-stitch ramona_mac-stitch-rejects ramona_mac-scan-sim ramona_mac-scan-sim-rejects

# Stitching
# The chain check runs in a session of its own on the database just written,
# which is removed when the check fails.
$(SCAN_TOP_DIR)/stitch.inputs: $(SCAN_TOP_SCRIPTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_TOP_DIR)/stitch.odb: $(SCAN_TOP_DIR)/stitch.inputs $(SCAN_TOP_DIR)/place.odb
	@mkdir -p $(SCAN_TOP_DIR)/logs $(SCAN_TOP_DIR)/reports
	LEVEL=ramona_mac BUILD_DIR=$(SCAN_TOP_DIR) $(SCAN_TOP_OPENROAD) flow/scripts/scan_stitch_top.tcl \
		> $(SCAN_TOP_DIR)/logs/stitch.log 2>&1 || { tail -30 $(SCAN_TOP_DIR)/logs/stitch.log; exit 1; }
	LEVEL=ramona_mac BUILD_DIR=$(SCAN_TOP_DIR) $(SCAN_TOP_OPENROAD) flow/scripts/scan_check_top.tcl \
		>> $(SCAN_TOP_DIR)/logs/stitch.log 2>&1 || { tail -30 $(SCAN_TOP_DIR)/logs/stitch.log; rm -f $@; exit 1; }
	@grep -E '^(Chain|Shift mode)' $(SCAN_TOP_DIR)/logs/stitch.log

ramona_mac-stitch: $(SCAN_TOP_DIR)/stitch.odb

# The check must reject a chain that crosses clock domains and one that ends
# on a synchronizer first stage.
ramona_mac-stitch-rejects: $(SCAN_TOP_DIR)/stitch.odb
	@mkdir -p $(SCAN_TEST_DIR)
	for case in crossing sync_last; do \
		CASE=$$case LEVEL=ramona_mac BUILD_DIR=$(SCAN_TOP_DIR) TEST_DIR=$(SCAN_TEST_DIR) $(SCAN_TOP_OPENROAD) \
			tests/cases/scan_top_broken.tcl > $(SCAN_TEST_DIR)/scan_top_$$case.log 2>&1 \
			|| { tail -30 $(SCAN_TEST_DIR)/scan_top_$$case.log; exit 1; }; \
		SCAN_DB=$(SCAN_TEST_DIR)/scan_top_$$case.odb LEVEL=ramona_mac BUILD_DIR=$(SCAN_TOP_DIR) $(SCAN_TOP_OPENROAD) \
			flow/scripts/scan_check_top.tcl > $(SCAN_TEST_DIR)/scan_check_$$case.log 2>&1; \
		test $$? -ne 0 || { echo "the check accepted $$case"; exit 1; }; \
	done
	grep 'launched by fabric_clk but clocked by core_clk' $(SCAN_TEST_DIR)/scan_check_crossing.log
	grep 'ends on the synchronizer first stage' $(SCAN_TEST_DIR)/scan_check_sync_last.log

# Shift simulation of the top with the tile netlist under it
ramona_mac-scan-sim: $(SCAN_TOP_DIR)/final.odb $(SCAN_TILE_DIR)/final.odb
	python3 scripts/scan_shift_sim.py $(SCAN_TOP_DIR)/final.v $(SCAN_TILE_DIR)/final.v --top ramona_mac \
		--work $(SCAN_TOP_DIR)/scan_sim $(SCAN_SIM_REPORTS)

# The simulation must reject a top netlist in which one SI is left open.
ramona_mac-scan-sim-rejects: $(SCAN_TOP_DIR)/final.odb $(SCAN_TILE_DIR)/final.odb
	@mkdir -p $(SCAN_TEST_DIR)
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_TOP_DIR)/final.v > $(SCAN_TEST_DIR)/ramona_mac_open_si.v
	! cmp -s $(SCAN_TOP_DIR)/final.v $(SCAN_TEST_DIR)/ramona_mac_open_si.v
	python3 scripts/scan_shift_sim.py $(SCAN_TEST_DIR)/ramona_mac_open_si.v $(SCAN_TILE_DIR)/final.v --top ramona_mac \
		--work $(SCAN_TEST_DIR)/ramona_mac_scan_sim_open_si $(SCAN_SIM_REPORTS) \
		> $(SCAN_TEST_DIR)/ramona_mac_scan_sim_open_si.log 2>&1; test $$? -eq 1
	grep 'does not return its pattern' $(SCAN_TEST_DIR)/ramona_mac_scan_sim_open_si.log
