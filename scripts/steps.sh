#!/bin/bash
# usage: steps.sh NAME 'COMMAND' [NAME 'COMMAND' ...]
# runs every step, logs each under build/ci/, and ends with the count line
# a NAME that ends in '&' starts its step in the background; the step 'wait' with a list of such names
# for its command waits for them and counts their results there, and any that no 'wait' names are
# waited for and counted at the end
mkdir -p build/ci
passed=0
failed=0
failed_names=""
declare -A bg_pid bg_start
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
    echo "== $1: $result in $(( $(date +%s) - $3 )) s"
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
        bash -c "$command" >"build/ci/$name.log" 2>&1 &
        bg_pid[$name]=$!
        bg_start[$name]=$start
        continue
    fi
    echo "== $name: $command"
    bash -c "$command" >"build/ci/$name.log" 2>&1
    count "$name" $? "$start"
done
for step in "${!bg_pid[@]}"; do join "$step"; done
if [ -n "$failed_names" ]; then
    echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
