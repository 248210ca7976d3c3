#!/bin/sh
# Equivalence job for one level
set -e
if [ $# -lt 8 ]; then
    echo "usage: job.sh TOP NETLIST FINDINGS HINTS CLOCKS LIBERTY THREADS WALL [IGNORED]" >&2
    exit 2
fi
top=$1
netlist=$2
findings=$3
hints=$4
clocks=$5
libs=$6
threads=$7
wall=$8
ignored=$9
template=$(dirname "$0")/job.yaml.in

quote_list() {
    first=1
    for word in $1; do
        if [ $first -eq 0 ]; then printf ', '; fi
        printf "'%s'" "$word"
        first=0
    done
}

# An x, an undriven net or a full or parallel case in the RTL lets any value pass there
test -f "$findings"
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    golden_x=dont_care
fi

# Inferred clock gates and scan flops follow the scan enable, which is held off
constants="scan_en: 0"

sed -e "s|@TOP@|$top|g" \
    -e "s|@NETLIST@|$netlist|" \
    -e "s|@LIBS@|$(quote_list "$libs")|" \
    -e "s|@CLOCKS@|$(quote_list "$clocks")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@WALL@|$wall|" \
    -e "s|@THREADS@|$threads|" "$template"

# With several clocks the pulse guards cannot judge the crossings
set -- $clocks
if [ $# -gt 1 ]; then
    echo "control_rule: off"
fi

if [ -n "$ignored" ]; then
    echo "ignored_cells: [$(quote_list "$ignored")]"
fi

# Keys that the hints ask for
test -f "$hints"
sed -n 's/^# the job needs \(.*\)$/\1/p' "$hints" | tr ',' '\n' | sed 's/^ *//'
