#!/bin/bash
# usage: steps.sh NAME 'COMMAND' [NAME 'COMMAND' ...]
# runs every step, logs each under build/ci/, and ends with a table of step times and the count line
# a NAME that ends in '&' starts its step in the background; the step 'wait' with a list of such names
# for its command waits for them and counts their results there, and any that no 'wait' names are
# waited for and counted at the end
mkdir -p build/ci
passed=0
failed=0
failed_names=""
declare -A bg_pid bg_start
origin=$(date +%s)
times=""
TIMEFORMAT="%R %U %S"
count() {
    # count NAME RC START
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        result=pass
    else
        failed=$((failed + 1))
        failed_names="$failed_names $1"
        result=FAIL
    fi
    tail -n 5 "build/ci/$1.log"
    # a background step's own time, since it may end long before its join
    local wall=$(( $(date +%s) - $3 )) cpu=-
    if read -r real user kernel < "build/ci/$1.time" 2>/dev/null && [ -n "$kernel" ]; then
        wall=$(printf '%.0f' "$real")
        cpu=$(awk -v user="$user" -v kernel="$kernel" 'BEGIN { printf "%.0f", user + kernel }')
    fi
    echo "== $1: $result in $wall s"
    times+=$(printf '%-16s %6d %6d %7s' "$1" $(( $3 - origin )) "$wall" "$cpu")$'\n'
}
join() {
    # join NAME: wait for a background step and count it
    if [ -z "${bg_pid[$1]:-}" ]; then
        echo "== $1: no such background step"
        failed=$((failed + 1))
        failed_names="$failed_names $1"
        return
    fi
    wait "${bg_pid[$1]}"
    count "$1" $? "${bg_start[$1]}"
    unset "bg_pid[$1]"
}
while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    start=$(date +%s)
    if [ "$name" = wait ]; then
        for step in $command; do join "$step"; done
        continue
    fi
    if [ "${name%&}" != "$name" ]; then
        name=${name%&}
        echo "== $name (background): $command"
        ( time bash -c "$command" >"build/ci/$name.log" 2>&1 ) 2>"build/ci/$name.time" &
        bg_pid[$name]=$!
        bg_start[$name]=$start
        continue
    fi
    echo "== $name: $command"
    { time bash -c "$command" >"build/ci/$name.log" 2>&1; } 2>"build/ci/$name.time"
    count "$name" $? "$start"
done
for step in "${!bg_pid[@]}"; do join "$step"; done

# step times
echo "== step times in s, $(nproc) cores, load $(cut -d ' ' -f 1-3 /proc/loadavg) at the end"
printf '%-16s %6s %6s %7s\n' step start wall cpu
printf '%s' "$times"

if [ -n "$failed_names" ]; then
    echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
