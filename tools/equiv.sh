#!/usr/bin/env bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR RTL_SOURCES...
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
design=${DESIGN:-ponoka_dpm}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET_S:-600}
start=$SECONDS

for input in "$netlist" "$stages" "$@"; do
    if [ ! -e "$input" ]; then
        echo "equiv: $input is missing" >&2
        exit 5
    fi
done

# Same SS libraries as synthesis, from the flow settings
libraries=$(tclsh <<< 'source flow/settings.tcl; puts [corner_libs SS]')
library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Reference from the RTL, without scan_out, which the layout rewires
"$synth" ref --top "$design" "${library_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || {
    tail -n 20 "$work/ref.log" >&2
    echo "equiv: the reference could not be written" >&2
    exit 5
}

# Netlist copy without the scan_out port: its declarations and the assigns that drive it go,
# the chain tails stay as internal nets
awk '
    /^module / { header = 1 }
    header && /^[ \t]*scan_out[,)];?[ \t]*$/ {
        if ($0 ~ /\)/) {
            sub(/,[ \t]*$/, ");", held)
        }
        next
    }
    header && /\);/ { header = 0 }
    /^[ \t]*output[ \t]+(\[[^]]*\][ \t]*)?scan_out;/ { next }
    /^[ \t]*assign[ \t]+scan_out(\[[0-9]+\])?[ \t]*=/ { next }
    {
        if (NR > 1) {
            print held
        }
        held = $0
    }
    END { print held }
' "$netlist" > "$work/in/netlist.v"
if grep -Eq '^[ \t]*(output[ \t].*[ \t]scan_out;|assign[ \t]+scan_out)' "$work/in/netlist.v" \
    || [ $(( $(wc -l < "$netlist") - $(wc -l < "$work/in/netlist.v") )) -lt 2 ]; then
    echo "equiv: scan_out could not be taken off $netlist" >&2
    exit 5
fi

cp -r "$stages" "$work/in/stages"

# Job
library_list=$(printf "'%s', " $libraries)
sed -e "s|@DESIGN@|$design|g" -e "s|@LIBERTY_FILES@|${library_list%, }|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET_S@|$budget|" tools/equiv.yaml > "$work/job.yaml"

status=0
(cd "$work" && "$equiv" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -h 'Verdict:' "$work/run.log" || tail -n 20 "$work/run.log"
echo "equiv: $netlist against the RTL, exit $status after $((SECONDS - start)) s (log in $work)"
exit $status
