# shared by the tests of the own checks: counters, openroad_run and expect_command

passed=0
failed=0

openroad_run() {
    openroad -no_init -no_splash -threads 1 -exit "$@"
}

# expect_command NAME STATUS TEXT COMMAND...: the command's exit status, and a line it must print
expect_command() {
    local name=$1 status=$2 text=$3
    shift 3
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local got=$?
    if [[ $got -eq $status ]] && grep -qF -- "$text" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got, wanted $status with '$text' (see $log)"
        failed=$((failed + 1))
    fi
}
