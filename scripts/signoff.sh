#!/bin/bash
# Sign-off of both levels from what make has built, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff/own
mkdir -p $log_dir
source scripts/steps.sh
cores=${SIGNOFF_CORES:-8}

# The tile's run is make's (build/signoff/mac_tile.rc), and the top's levels
# check reads its record.
tile_run() {
    cat build/signoff/mac_tile.log
    test "$(cat build/signoff/mac_tile.rc)" -eq 0
}
step tile tile_run

# The top's run takes about an hour, most of it in DRC, and the own checks
# read only the final netlists and parasitics, so they run beside it.
signoff run signoff/ramona_mac.toml -j $cores --record > $log_dir/top_run.log 2>&1 &
top_pid=$!

# Own checks, each with a run that must fail
step_pending scan_shift_tile make mac_tile-scan-sim
step scan_shift_tile_rejects make mac_tile-scan-sim-rejects
step_pending scan_shift_top make ramona_mac-scan-sim
step scan_shift_top_rejects make ramona_mac-scan-sim-rejects
step_pending four_state_reset bash scripts/four_state_reset.sh
step_fails four_state_reset_rejects bash scripts/four_state_reset.sh +no_reset
step_pending flat_timing make flat-timing
step flat_timing_rejects make flat-timing-rejects
step_pending clock_insertion make clock-insertion
step clock_insertion_rejects make clock-insertion-rejects
step_pending slvt_share make slvt-share
step slvt_share_rejects make slvt-share-rejects
step_pending floorplan make check-floorplan check-floorplan-top
step floorplan_rejects make check-floorplan-rejects

# The top's run
wait $top_pid
top_status=$?
top_run() {
    cat $log_dir/top_run.log
    return $top_status
}
step top top_run
for level in mac_tile ramona_mac; do
    python3 -c "import json, sys; print(sys.argv[1], json.load(open(sys.argv[2]))['verdict'])" \
        $level build/signoff/$level/report.json || echo "$level: no report"
done

echo "$passed passed, $open_items open, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
