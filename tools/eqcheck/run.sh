#!/bin/sh
# Proves a netlist of the flow equal to the RTL.
# usage: run.sh WORKDIR NETLIST HINTS_DIR RTL_FILES...
# Environment: TOP, LANES, THREADS, LIB_SLOW, SRAM_LIB_SLOW.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=$1 netlist=$2 hints=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs="--lib $LIB_SLOW"
liberty="'$LIB_SLOW'"
for lib in $SRAM_LIB_SLOW; do
    libs="$libs --lib $lib"
    liberty="$liberty, '$lib'"
done

gatesyn ref --top "$TOP" $libs -G "LANES=$LANES" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
python3 "$here/strip_port.py" "$netlist" "$work/in/net.v" scan_out
cp -r "$hints" "$work/in/hints"
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" \
    "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
