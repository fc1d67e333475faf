# Hand-off views of ramona_mac and mac_tile for chip integration

HANDOFF := build/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_TESTS := build/tests
RUN ?= local
HANDOFF_STA = sta -no_splash -exit -threads $(CHECK_THREADS)

HANDOFF_TOP := $(addprefix $(HANDOFF)/ramona_mac,.gds .lef .v .spef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib \
	_scan_chains.rpt)
HANDOFF_TILE := $(addprefix $(HANDOFF)/mac_tile,.gds .lef .v .spef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib \
	_scan_chains.rpt)
HANDOFF_REPORT := $(HANDOFF)/ramona_mac_vs_flat.rpt
HANDOFF_READBACK := $(foreach level,ramona_mac mac_tile,$(addprefix $(HANDOFF_CHECKS)/$(level),.views.log .gds.log .timing.log)) \
	$(HANDOFF_CHECKS)/scan_chains.log

.PHONY: handoff handoff-rejects
handoff: $(HANDOFF)/MANIFEST.csv

# Copies of the final views
$(addprefix $(HANDOFF)/ramona_mac,.gds .v .spef): $(HANDOFF)/ramona_mac.%: build/ramona_mac/final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/mac_tile,.gds .spef): $(HANDOFF)/mac_tile.%: build/mac_tile/final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/mac_tile,.lef _SS.lib _TT.lib _FF.lib): $(HANDOFF)/%: build/mac_tile/views_final/%
	@mkdir -p $(@D)
	cp $< $@

# The tile's views session writes its netlist beside them.
$(HANDOFF)/mac_tile.v: $(TILE_FINAL_VIEWS)
	@mkdir -p $(@D)
	cp build/mac_tile/views_final/mac_tile.v $@

# Stitch reports, one line a flop in shift order. The stitch stage writes
# the report beside its database, so the database is the prerequisite.
$(addprefix $(HANDOFF)/,ramona_mac_scan_chains.rpt mac_tile_scan_chains.rpt): $(HANDOFF)/%_scan_chains.rpt: \
		build/%/stitch.odb
	@mkdir -p $(@D)
	cp build/$*/reports/scan_chains.rpt $@

# Constraints
# Written from the final database at SS, with every port budget resolved to
# a reference pin, so that they stand alone. One session a mode.
build/mac_tile/handoff_sdc.inputs: flow/scripts/handoff_sdc.tcl constraints/mac_tile_func.sdc \
		constraints/mac_tile_shift.sdc FORCE
	$(call content_stamp)

build/ramona_mac/handoff_sdc.inputs: flow/scripts/handoff_sdc.tcl constraints/ramona_mac_func.sdc \
		constraints/ramona_mac_shift.sdc FORCE
	$(call content_stamp)

$(HANDOFF)/mac_tile_%.sdc: build/mac_tile/handoff_sdc.inputs build/mac_tile/final.odb build/mac_tile/final.spef
	@mkdir -p $(HANDOFF) build/mac_tile/logs
	LEVEL=mac_tile MODE=$* BUILD_DIR=build/mac_tile HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/scripts/handoff_sdc.tcl \
		> build/mac_tile/logs/handoff_sdc_$*.log 2>&1 || { tail -30 build/mac_tile/logs/handoff_sdc_$*.log; exit 1; }

$(HANDOFF)/ramona_mac_%.sdc: build/ramona_mac/handoff_sdc.inputs build/ramona_mac/final.odb build/ramona_mac/final.spef \
		$(TILE_FINAL_VIEWS)
	@mkdir -p $(HANDOFF) build/ramona_mac/logs
	LEVEL=ramona_mac MODE=$* BUILD_DIR=build/ramona_mac HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/scripts/handoff_sdc.tcl \
		> build/ramona_mac/logs/handoff_sdc_$*.log 2>&1 || { tail -30 build/ramona_mac/logs/handoff_sdc_$*.log; exit 1; }

# Timing models and abstract of the top
build/ramona_mac/views_top.inputs: flow/scripts/views_top.tcl constraints/ramona_mac_flow.sdc \
		constraints/ramona_mac_func.sdc FORCE
	$(call content_stamp)

$(filter %.lef %.lib,$(HANDOFF_TOP)) &: build/ramona_mac/views_top.inputs build/ramona_mac/final.odb \
		build/ramona_mac/final.spef $(TILE_FINAL_VIEWS)
	@mkdir -p $(HANDOFF) build/ramona_mac/logs
	for corner in SS TT FF; do \
		start=$$(date +%s); \
		CORNER=$$corner BUILD_DIR=build/ramona_mac HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/scripts/views_top.tcl \
			> build/ramona_mac/logs/views_top_$$corner.log 2>&1 || { tail -30 build/ramona_mac/logs/views_top_$$corner.log; exit 1; }; \
		echo "views_top $$corner: $$(( $$(date +%s) - start )) s" | tee -a build/ramona_mac/logs/views_top_$$corner.log; \
	done

# Read-back
# Each view is read once by the tool an integrator would use. A log is kept
# only when its run exits 0 with a PASS line last.
$(HANDOFF_CHECKS)/%.views.log: $(HANDOFF)/%.lef $(foreach corner,SS TT FF,$(HANDOFF)/%_$(corner).lib) \
		flow/scripts/handoff_check_views.tcl
	@mkdir -p $(@D)
	LEVEL=$* HANDOFF_DIR=$(HANDOFF) LEF=$(HANDOFF)/$*.lef $(OPENROAD) flow/scripts/handoff_check_views.tcl > $@.run 2>&1 \
		&& tail -1 $@.run | grep '^PASS' || { tail -30 $@.run; exit 1; }
	mv $@.run $@

$(HANDOFF_CHECKS)/%.gds.log: $(HANDOFF)/%.gds $(HANDOFF)/%.lef scripts/handoff_check_gds.py
	@mkdir -p $(@D)
	klayout -zz -rd gds=$(HANDOFF)/$*.gds -rd lef=$(HANDOFF)/$*.lef -rd design=$* -r scripts/handoff_check_gds.py \
		> $@.run 2>&1 && tail -1 $@.run | grep '^PASS' || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# Netlist, parasitics and both modes' constraints, at the top with the
# hand-off's tile model
$(HANDOFF_CHECKS)/%.timing.log: $(HANDOFF)/%.v $(HANDOFF)/%.spef $(HANDOFF)/%_func.sdc $(HANDOFF)/%_shift.sdc \
		$(HANDOFF)/mac_tile_SS.lib flow/scripts/handoff_check_timing.tcl
	@mkdir -p $(@D)
	@rm -f $@.run
	for mode in func shift; do \
		LEVEL=$* MODE=$$mode HANDOFF_DIR=$(HANDOFF) NETLIST=$(HANDOFF)/$*.v SDC=$(HANDOFF)/$*_$$mode.sdc $(HANDOFF_STA) \
			flow/scripts/handoff_check_timing.tcl >> $@.run 2>&1 \
			&& tail -1 $@.run | grep '^PASS' || { tail -30 $@.run; exit 1; }; \
	done
	mv $@.run $@

# Scan chain order
# The top's chains 0 to 15 run through the tiles, so both reports are read
# against both netlists.
HANDOFF_SCAN = python3 scripts/handoff_check_scan.py --chains 20

$(HANDOFF_CHECKS)/scan_chains.log: $(addprefix $(HANDOFF)/,ramona_mac_scan_chains.rpt ramona_mac.v mac_tile_scan_chains.rpt \
		mac_tile.v) scripts/handoff_check_scan.py
	@mkdir -p $(@D)
	$(HANDOFF_SCAN) --level ramona_mac $(HANDOFF)/ramona_mac_scan_chains.rpt $(HANDOFF)/ramona_mac.v \
		--level mac_tile $(HANDOFF)/mac_tile_scan_chains.rpt $(HANDOFF)/mac_tile.v \
		> $@.run 2>&1 && tail -1 $@.run | grep '^PASS' || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# Timing model against flat timing
# The flat session loads the hand-off's netlists and parasitics with the
# constraints the models were written from.
$(HANDOFF_CHECKS)/flat_%.csv: $(addprefix $(HANDOFF)/,ramona_mac.v ramona_mac.spef mac_tile.v mac_tile.spef) \
		flow/scripts/handoff_flat.tcl scripts/flat_load.tcl constraints/ramona_mac_flow.sdc constraints/ramona_mac_func.sdc
	@mkdir -p $(@D)
	MODE=func MODE_SDC=constraints/ramona_mac_flow.sdc CORNER=$* FIGURES=$@.run \
		TOP_NETLIST=$(HANDOFF)/ramona_mac.v TOP_SPEF=$(HANDOFF)/ramona_mac.spef \
		TILE_NETLIST=$(HANDOFF)/mac_tile.v TILE_SPEF=$(HANDOFF)/mac_tile.spef \
		$(HANDOFF_STA) flow/scripts/handoff_flat.tcl > $(HANDOFF_CHECKS)/flat_$*.log 2>&1 \
		&& tail -1 $(HANDOFF_CHECKS)/flat_$*.log | grep '^PASS' || { tail -30 $(HANDOFF_CHECKS)/flat_$*.log; exit 1; }
	mv $@.run $@

# The load is the constraints' set_load on every output.
HANDOFF_COMPARE = python3 scripts/handoff_compare.py --load 5.0 \
	--show core_rst_n 'in_data[0]' 'desc_data[63]' 'ahb_hwdata[0]' 'scan_in[0]' scan_en \
	'out_data[0]' 'scan_out[19]' 'ahb_hrdata[0]'

$(HANDOFF_REPORT): $(foreach corner,SS FF,$(HANDOFF)/ramona_mac_$(corner).lib $(HANDOFF_CHECKS)/flat_$(corner).csv) \
		scripts/handoff_compare.py
	$(HANDOFF_COMPARE) $(foreach corner,SS FF,--corner $(corner) $(HANDOFF)/ramona_mac_$(corner).lib \
		$(HANDOFF_CHECKS)/flat_$(corner).csv) --report $@.run
	mv $@.run $@

# Manifest
# Written once every read-back has passed. The run's name is kept in a
# stamp, so a new name alone rewrites the manifest.
$(HANDOFF_CHECKS)/run.name: FORCE
	@mkdir -p $(@D)
	@echo '$(RUN)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_REPORT) $(HANDOFF_READBACK) $(HANDOFF_CHECKS)/run.name \
		scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --run $(RUN) --output $@ $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_REPORT)

# Rejects
# Every read-back must fail on a view spoiled on purpose, and with the miss
# that was planted.
handoff-rejects: $(HANDOFF)/MANIFEST.csv
	@mkdir -p $(HANDOFF_TESTS)
	sed '/^  PIN core_rst_n$$/,/^  END core_rst_n$$/d' $(HANDOFF)/mac_tile.lef > $(HANDOFF_TESTS)/mac_tile_no_pin.lef
	! cmp -s $(HANDOFF)/mac_tile.lef $(HANDOFF_TESTS)/mac_tile_no_pin.lef
	LEVEL=mac_tile HANDOFF_DIR=$(HANDOFF) LEF=$(HANDOFF_TESTS)/mac_tile_no_pin.lef $(OPENROAD) \
		flow/scripts/handoff_check_views.tcl > $(HANDOFF_TESTS)/handoff_views_no_pin.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_views_no_pin.log | grep '^FAIL views of mac_tile: SS: pins only in the Liberty: core_rst_n'

	klayout -zz -rd gds=$(HANDOFF)/mac_tile.gds -rd lef=$(HANDOFF)/ramona_mac.lef -rd design=ramona_mac \
		-r scripts/handoff_check_gds.py > $(HANDOFF_TESTS)/handoff_gds_wrong_top.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_gds_wrong_top.log | grep "^FAIL .*top cells \['mac_tile'\], not ramona_mac"

	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx9_ASAP7_75t_R /' $(HANDOFF)/mac_tile.v > $(HANDOFF_TESTS)/mac_tile_unknown_cell.v
	! cmp -s $(HANDOFF)/mac_tile.v $(HANDOFF_TESTS)/mac_tile_unknown_cell.v
	LEVEL=mac_tile MODE=func HANDOFF_DIR=$(HANDOFF) NETLIST=$(HANDOFF_TESTS)/mac_tile_unknown_cell.v \
		SDC=$(HANDOFF)/mac_tile_func.sdc $(HANDOFF_STA) \
		flow/scripts/handoff_check_timing.tcl > $(HANDOFF_TESTS)/handoff_timing_unknown_cell.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_timing_unknown_cell.log | grep '^FAIL mac_tile func read-back: cells without a Liberty cell: .*INVx9_ASAP7_75t_R'

	sed '/^current_design /a source /opt/signoff/sdc.tcl' $(HANDOFF)/mac_tile_func.sdc > $(HANDOFF_TESTS)/mac_tile_func_source.sdc
	! cmp -s $(HANDOFF)/mac_tile_func.sdc $(HANDOFF_TESTS)/mac_tile_func_source.sdc
	LEVEL=mac_tile MODE=func HANDOFF_DIR=$(HANDOFF) NETLIST=$(HANDOFF)/mac_tile.v \
		SDC=$(HANDOFF_TESTS)/mac_tile_func_source.sdc $(HANDOFF_STA) \
		flow/scripts/handoff_check_timing.tcl > $(HANDOFF_TESTS)/handoff_timing_sdc_source.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_timing_sdc_source.log | grep '^FAIL mac_tile func read-back: .*mac_tile_func_source.sdc line [0-9]*: source is no SDC command'

	grep -v '^19 ' $(HANDOFF)/ramona_mac_scan_chains.rpt > $(HANDOFF_TESTS)/ramona_mac_scan_chains_no_19.rpt
	! cmp -s $(HANDOFF)/ramona_mac_scan_chains.rpt $(HANDOFF_TESTS)/ramona_mac_scan_chains_no_19.rpt
	$(HANDOFF_SCAN) --level ramona_mac $(HANDOFF_TESTS)/ramona_mac_scan_chains_no_19.rpt $(HANDOFF)/ramona_mac.v \
		--level mac_tile $(HANDOFF)/mac_tile_scan_chains.rpt $(HANDOFF)/mac_tile.v \
		> $(HANDOFF_TESTS)/handoff_scan_no_19.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_scan_no_19.log | grep '^FAIL scan chains: ramona_mac: [0-9]* scan flops in no chain.*chain 19: scan_out\[19\] comes from flop'

	sed 's/pin("core_rst_n")/pin("core_rst_x")/' $(HANDOFF)/ramona_mac_SS.lib > $(HANDOFF_TESTS)/ramona_mac_SS_renamed_pin.lib
	! cmp -s $(HANDOFF)/ramona_mac_SS.lib $(HANDOFF_TESTS)/ramona_mac_SS_renamed_pin.lib
	$(HANDOFF_COMPARE) --corner SS $(HANDOFF_TESTS)/ramona_mac_SS_renamed_pin.lib $(HANDOFF_CHECKS)/flat_SS.csv \
		--report $(HANDOFF_TESTS)/ramona_mac_vs_flat_renamed_pin.rpt > $(HANDOFF_TESTS)/handoff_compare_renamed_pin.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_compare_renamed_pin.log | grep '^FAIL model comparison: SS: 4 flat paths without a model arc'

	head -n 2000 $(HANDOFF)/ramona_mac_SS.lib > $(HANDOFF_TESTS)/ramona_mac_SS_truncated.lib
	$(HANDOFF_COMPARE) --corner SS $(HANDOFF_TESTS)/ramona_mac_SS_truncated.lib $(HANDOFF_CHECKS)/flat_SS.csv \
		--report $(HANDOFF_TESTS)/ramona_mac_vs_flat_truncated.rpt > $(HANDOFF_TESTS)/handoff_compare_truncated.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_compare_truncated.log | grep '^FAIL SS: .*ends inside'

	rm -f $(HANDOFF_TESTS)/ramona_mac.gds
	python3 scripts/handoff_manifest.py --run rejects --output $(HANDOFF_TESTS)/manifest_missing.csv \
		$(HANDOFF)/mac_tile.gds $(HANDOFF_TESTS)/ramona_mac.gds > $(HANDOFF_TESTS)/handoff_manifest_missing.log 2>&1; test $$? -eq 1
	tail -1 $(HANDOFF_TESTS)/handoff_manifest_missing.log | grep '^FAIL manifest: .*No such file .*$(HANDOFF_TESTS)/ramona_mac.gds'
