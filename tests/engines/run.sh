#!/bin/sh
# Testbench runs at ENGINES = 1, 3 and 4
#
# The sign-off bench cannot override parameters, so this top builds the same
# testbench around trace_router with another ENGINES. Run it from the
# repository root; BUILD names the build folder, and PERIOD_NS the core clock
# period that every run takes (the release's 0.943 ns unless given, 0.833 for
# the 1.2 GHz grade).

set -u
BUILD=${BUILD:-build/engines}
JOBS=${JOBS:-3}
PERIOD_NS=${PERIOD_NS:-0.943}
status=0

for engines in ${ENGINES_LIST:-1 3 4}; do
    folder=$BUILD/engines_$engines
    mkdir -p "$folder"
    echo "== build at ENGINES=$engines"
    if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -DENGINES="$engines" \
            --top-module engines_tb -f tests/engines/files.f \
            --Mdir "$folder/obj" -o engines_tb > "$folder/build.log" 2>&1; then
        echo "build failed, see $folder/build.log"
        status=1
        continue
    fi
    for run in "+test=sets +seed=21" "+test=workload +seed=22" "+test=bist +seed=23 +all_srams" "+test=bist_fault +seed=25 +sram_fault=3" "+test=store +seed=24"; do
        name=$(echo "$run" | tr -d '+' | tr ' ' ',')
        log=$folder/$name.log
        # shellcheck disable=SC2086
        "$folder/obj/engines_tb" $run +period_ns="$PERIOD_NS" > "$log" 2>&1
        grep "FIGURE swap_cycles" "$log"
        # The simulator adds its own report lines, which start with "- "
        if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
            echo "ENGINES=$engines $name: pass"
        else
            echo "ENGINES=$engines $name: FAIL, see $log"
            status=1
        fi
    done
done
exit $status
