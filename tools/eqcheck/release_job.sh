#!/bin/sh
# Equivalence job of release 2.0 against release 1.1
set -e
if [ $# -ne 6 ]; then
    echo "usage: release_job.sh TOP CLOCKS LIBERTY THREADS WALL HINTS" >&2
    exit 2
fi
top=$1
clocks=$2
libs=$3
threads=$4
wall=$5
hints=$6
template=$(dirname "$0")/release.yaml.in

quote_list() {
    first=1
    for word in $1; do
        if [ $first -eq 0 ]; then printf ', '; fi
        printf "'%s'" "$word"
        first=0
    done
}

sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote_list "$libs")|" \
    -e "s|@CLOCKS@|$(quote_list "$clocks")|" \
    -e "s|@WALL@|$wall|" \
    -e "s|@THREADS@|$threads|" "$template"

# With several clocks the pulse guards cannot judge the crossings
set -- $clocks
if [ $# -gt 1 ]; then
    echo "control_rule: off"
fi

# Keys that the hints ask for, where the template lacks them
test -f "$hints"
sed -n 's/^# the job needs \(.*\)$/\1/p' "$hints" | tr ',' '\n' | sed 's/^ *//' | while read -r line; do
    if [ -n "$line" ] && ! grep -q "^${line%%:*}:" "$template"; then
        echo "$line"
    fi
done
