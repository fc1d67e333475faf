# Flat timing, clock insertion and SLVT share on the final netlists

CHECK_TOP_NETLIST ?= build/ramona_mac/final.v
CHECK_TOP_SPEF ?= build/ramona_mac/final.spef
CHECK_TILE_NETLIST ?= build/mac_tile/views_final/mac_tile.v
CHECK_TILE_SPEF ?= build/mac_tile/final.spef
CHECK_REPORTS ?= build/checks
CHECK_TESTS ?= build/tests
CHECK_THREADS ?= 2

CHECK_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF)
CHECK_STA = TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) TILE_SPEF=$(CHECK_TILE_SPEF) \
	sta -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: flat-timing clock-insertion port-registers slvt-share flat-timing-rejects clock-insertion-rejects \
	port-registers-rejects slvt-share-rejects

# $(1) command, $(2) report name
# A run passes only if it exits 0 with a PASS line last.
define check_run
	$(1) > $(CHECK_REPORTS)/$(2).log 2>&1; code=$$?; \
	tail -1 $(CHECK_REPORTS)/$(2).log; \
	if [ $$code -ne 0 ] || ! tail -1 $(CHECK_REPORTS)/$(2).log | grep -q '^PASS'; then status=1; fi
endef

# Flat timing
# Each mode and corner has a session of its own.
flat-timing: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for mode in func shift; do \
		for corner in SS TT FF; do \
			$(call check_run,MODE=$$mode CORNER=$$corner TILE_NETLIST=$(CHECK_TILE_NETLIST) \
				$(CHECK_STA) scripts/flat_timing.tcl,flat_timing_$${mode}_$$corner); \
		done; \
	done; \
	exit $$status

# Clock insertion
clock-insertion: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for corner in SS FF; do \
		$(call check_run,MODE=func CORNER=$$corner TILE_NETLIST=$(CHECK_TILE_NETLIST) \
			$(CHECK_STA) scripts/clock_insertion.tcl,clock_insertion_$$corner); \
	done; \
	exit $$status

# Port registers
port-registers: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for corner in SS FF; do \
		$(call check_run,MODE=func CORNER=$$corner TILE_NETLIST=$(CHECK_TILE_NETLIST) \
			$(CHECK_STA) scripts/port_registers.tcl,port_registers_$$corner); \
	done; \
	exit $$status

# SLVT share
slvt-share: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	$(call check_run,python3 scripts/slvt_share.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),slvt_share); \
	exit $$status

# Rejects
# Each check must fail on an input made bad on purpose, and with the miss
# that was planted. Stopping for another reason does not count.
flat-timing-rejects: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_TESTS)
	sed 's/-period 938 /-period 469 /' constraints/ramona_mac_func.sdc > $(CHECK_TESTS)/ramona_mac_func_half_period.sdc
	! cmp -s constraints/ramona_mac_func.sdc $(CHECK_TESTS)/ramona_mac_func_half_period.sdc
	MODE=func CORNER=SS MODE_SDC=$(CHECK_TESTS)/ramona_mac_func_half_period.sdc TILE_NETLIST=$(CHECK_TILE_NETLIST) \
		$(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_TESTS)/flat_timing_half_period.log 2>&1; test $$? -eq 1
	tail -1 $(CHECK_TESTS)/flat_timing_half_period.log | grep '^FAIL flat timing func SS: .*setup WNS -'

# Every clock buffer of the tile becomes a delay cell, so the tile sinks
# arrive far later than the top's.
clock-insertion-rejects: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_TESTS)
	sed 's/^\( *\)[A-Za-z0-9_]* \(\\\?clkbuf_\|\\\?delaybuf_\)/\1HB4xp67_ASAP7_75t_R \2/' $(CHECK_TILE_NETLIST) \
		> $(CHECK_TESTS)/mac_tile_slow_clock_buffers.v
	! cmp -s $(CHECK_TILE_NETLIST) $(CHECK_TESTS)/mac_tile_slow_clock_buffers.v
	MODE=func CORNER=SS TILE_NETLIST=$(CHECK_TESTS)/mac_tile_slow_clock_buffers.v $(CHECK_STA) scripts/clock_insertion.tcl \
		> $(CHECK_TESTS)/clock_insertion_slow_buffers.log 2>&1; test $$? -eq 1
	tail -1 $(CHECK_TESTS)/clock_insertion_slow_buffers.log | grep -E '^FAIL clock insertion SS: .*(insertion delay|skew) [0-9.]+ ps over'

# The north band's register branch gets a delay cell for its buffer, so the
# input registers there arrive far later than the mean.
port-registers-rejects: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_TESTS)
	sed 's/^\( *\)BUFx16f_ASAP7_75t_L core_clk_north_regs_buffer /\1HB4xp67_ASAP7_75t_R core_clk_north_regs_buffer /' \
		$(CHECK_TOP_NETLIST) > $(CHECK_TESTS)/ramona_mac_slow_north_registers.v
	! cmp -s $(CHECK_TOP_NETLIST) $(CHECK_TESTS)/ramona_mac_slow_north_registers.v
	MODE=func CORNER=SS TOP_NETLIST=$(CHECK_TESTS)/ramona_mac_slow_north_registers.v TOP_SPEF=$(CHECK_TOP_SPEF) \
		TILE_SPEF=$(CHECK_TILE_SPEF) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
		sta -no_splash -exit -threads $(CHECK_THREADS) scripts/port_registers.tcl \
		> $(CHECK_TESTS)/port_registers_slow_north.log 2>&1; test $$? -eq 1
	tail -1 $(CHECK_TESTS)/port_registers_slow_north.log | grep -E '^FAIL port registers SS: [0-9.]+ ps from the mean'

slvt-share-rejects: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	@mkdir -p $(CHECK_TESTS)
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(CHECK_TILE_NETLIST) > $(CHECK_TESTS)/mac_tile_all_slvt.v
	python3 scripts/slvt_share.py $(CHECK_TOP_NETLIST) $(CHECK_TESTS)/mac_tile_all_slvt.v \
		> $(CHECK_TESTS)/slvt_share_all_slvt.log 2>&1; test $$? -eq 1
	tail -1 $(CHECK_TESTS)/slvt_share_all_slvt.log | grep '^FAIL SLVT share [0-9.]*% '
