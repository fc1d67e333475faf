#!/bin/bash
# Checks run on every landing; each step's log is in build/ci/.
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p $log_dir
source scripts/steps.sh

cases_unchanged() {
    python3 model/make_cases.py && git diff --exit-code --stat tests/cases
}

# Model and generated cases
step model_self_test python3 model/ramona_model.py
step cases_unchanged cases_unchanged
step online_test_coverage python3 model/check_online_test.py
step_fails online_test_coverage_rejects python3 model/check_online_test.py --without-drains

# Four-state reset, and the same run without a reset, which must fail
step four_state_reset bash scripts/four_state_reset.sh
step_fails four_state_reset_rejects bash scripts/four_state_reset.sh +no_reset

# Function at both levels
step top_function signoff run signoff/ramona_mac.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_function
step tile_function signoff run signoff/mac_tile.toml --only lock,design,bench -j 8 --out build/ci/signoff_tile_function

# Flow through global placement, and the floorplan check
step flow make ci-flow
step floorplan_rejects make check-floorplan-rejects

# Constraints and taps before routing
step tile_early signoff run signoff/mac_tile.toml --early build/mac_tile/global_place.odb --out build/ci/signoff_tile_early
step top_early signoff run signoff/ramona_mac.toml --early build/ramona_mac/synth.v -D tile_views=views --out build/ci/signoff_top_early

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
