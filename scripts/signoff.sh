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
# read only the final netlists and parasitics, so they run beside it. The
# top's scan simulations take about 45 minutes each in Icarus, so the own
# checks run in three queues at once; each step's exit code is kept in
# $log_dir/NAME.rc and judged in order once every queue has ended.
signoff run signoff/ramona_mac.toml -j $cores --record > $log_dir/top_run.log 2>&1 &
top_pid=$!

queued() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$log_dir/$name.run.log" 2>&1
    echo $? > "$log_dir/$name.rc"
    echo $((SECONDS - start)) > "$log_dir/$name.seconds"
}

# The checks judge what make has built and never build anything again. Each
# stage's inputs stamp is held as old (-o), so a sub-make started here
# neither rewrites a stamp, which two queues would do at once, nor reruns a
# stage after a make that was itself run with stamps held (full-5 restarted
# the tile's ECO and the top from its floorplan so).
held=()
for stamp in build/*/*.inputs; do
    held+=(-o "$stamp")
done
if [ ${#held[@]} -eq 0 ]; then
    echo "no stage stamps under build/: nothing has been built"
    exit 1
fi
make_built() {
    make --no-print-directory "${held[@]}" "$@"
}

rm -f $log_dir/*.rc $log_dir/*.seconds $log_dir/*.run.log
(
    queued scan_shift_top make_built ramona_mac-scan-sim
) &
queue_pids=$!
(
    queued scan_shift_top_rejects make_built ramona_mac-scan-sim-rejects
) &
queue_pids="$queue_pids $!"
(
    queued scan_shift_tile make_built mac_tile-scan-sim
    queued scan_shift_tile_rejects make_built mac_tile-scan-sim-rejects
    queued four_state_reset bash scripts/four_state_reset.sh
    queued four_state_reset_rejects bash -c '! bash scripts/four_state_reset.sh +no_reset'
    queued flat_timing make_built flat-timing
    queued flat_timing_rejects make_built flat-timing-rejects
    queued clock_insertion make_built clock-insertion
    queued clock_insertion_rejects make_built clock-insertion-rejects
    queued port_registers make_built port-registers
    queued port_registers_rejects make_built port-registers-rejects
    queued slvt_share make_built slvt-share
    queued slvt_share_rejects make_built slvt-share-rejects
    queued floorplan make_built check-floorplan check-floorplan-top
    queued floorplan_rejects make_built check-floorplan-rejects
) &
queue_pids="$queue_pids $!"
wait $queue_pids

# A queued step's result: its output, then its exit code and time. A step
# that left no exit code failed.
result() {
    local name=$1
    cat "$log_dir/$name.run.log" 2>/dev/null || echo "no output from $name"
    echo "exit code $(cat "$log_dir/$name.rc" 2>/dev/null || echo 'none')" \
        "after $(cat "$log_dir/$name.seconds" 2>/dev/null || echo '?') s"
    test "$(cat "$log_dir/$name.rc" 2>/dev/null)" = 0
}
for name in scan_shift_tile scan_shift_top four_state_reset flat_timing clock_insertion port_registers slvt_share \
        floorplan; do
    step_pending $name result $name
done
for name in scan_shift_tile_rejects scan_shift_top_rejects four_state_reset_rejects flat_timing_rejects \
        clock_insertion_rejects port_registers_rejects slvt_share_rejects floorplan_rejects; do
    step $name result $name
done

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
