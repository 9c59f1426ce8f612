#!/bin/sh
# Proves a netlist of the layout equal to an earlier netlist of it.
# usage: run_netlists.sh WORKDIR GOLDEN_NETLIST NETLIST
# Environment: TOP, THREADS, LIB_SLOW, SRAM_LIB_SLOW.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=$1 golden=$2 netlist=$3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

liberty="'$LIB_SLOW'"
for lib in $SRAM_LIB_SLOW; do
    liberty="$liberty, '$lib'"
done

python3 "$here/strip_port.py" "$golden" "$work/in/golden.v" scan_out
python3 "$here/strip_port.py" "$netlist" "$work/in/net.v" scan_out
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" \
    "$here/netlists.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
