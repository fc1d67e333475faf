# Step runner shared by the CI and sign-off scripts; each step's log is in $log_dir.
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -15 "$log_dir/$name.log"
    fi
}

# A step that must fail, to show that its check can fail
step_fails() {
    local name=$1
    shift
    step "$name" bash -c '! "$@"' _ "$@"
}


# A step whose miss stands in signoff/pending under its name counts as open
open_items=0
step_pending() {
    local name=$1
    local before=$failed
    step "$@"
    if [ "$failed" -ne "$before" ] && grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
        failed=$before
        failures=${failures% $name}
        open_items=$((open_items + 1))
        echo "OPEN $name (listed in signoff/pending)"
    fi
}
