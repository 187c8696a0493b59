#!/bin/bash
# Netlist against RTL by eqcheck, on a flat reference written by gatesyn.
# Words: folder, top, clocks, constants, boxes, then -- and the RTL files. The folder must hold in/net.v, the
# netlist copy without the scan outputs. Exit 0 is a proof, 1 a difference, 2 anything else.
set -u

folder=$1 top=$2 clocks=$3 constants=$4 boxes=$5
shift 5
[ "$1" = "--" ] && shift
here=$(pwd)

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder with
# its inputs one below.
work=$(readlink -f "$folder")
if [ ! -s "$work/in/net.v" ]; then
    echo "EQUIV FAIL: $folder/in/net.v is missing"
    exit 2
fi
if [ -z "${EQUIV_LIBS:-}" ]; then
    echo "EQUIV FAIL: no Liberty files of the kit"
    exit 2
fi
rm -f "$work/in/ref.v" "$work/in/ref.v.boxes" "$work/job.yaml" "$work/run.log" "$work/eqcheck.log" "$work/report.json"

# reference
# The scan outputs are tied low in the RTL and stitched in the layout, so they leave the reference as they left the
# netlist copy.
libs=()
for file in $EQUIV_LIBS; do
    libs+=(--lib "$file")
done
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
if ! gatesyn ref --top "$top" "${libs[@]}" "${box_options[@]}" --remove-port scan_out --threads "$EQUIV_THREADS" \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    echo "EQUIV FAIL: no reference, log in $folder/ref.log"
    exit 2
fi

# An x of the RTL that a reachable state could hold would make the proof depend on it, so every finding other than
# names, files, boxes and the removed port is shown.
grep -vE '^(wire|file|module|box) |^warning the output scan_out is left out' "$work/in/ref.findings" | sed 's/^/  finding: /'

# job
liberty=$(printf "'%s', " $EQUIV_LIBS)
control_rule=on
if [ "$(echo "$clocks" | tr ',' ' ' | wc -w)" -gt 1 ]; then
    # Several clocks: the control rule then refuses every crossing, and those are left to the sign-off crossing check.
    control_rule=off
fi
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    "$here/tools/equiv_job.yaml" > "$work/job.yaml"

# proof
start=$(date +%s)
( cd "$work" && $EQUIV_RUN job.yaml > run.log 2>&1 )
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: .*' "$work/run.log" | cut -c1-400)
echo "  $verdict"
echo "  $top: eqcheck exit $status after $seconds s, log in $folder/run.log"

# Only exit 0 is a proof. A difference is exit 1; 2 is no answer, and 3 to 5 a refused input or a failed run.
case $status in
    0)
        echo "EQUIV PASS: $top netlist equals its RTL"
        ;;
    1)
        grep -m1 -o 'Found difference for .*' "$work/run.log" | sed 's/^/  /'
        echo "EQUIV FAIL: $top netlist differs from its RTL"
        exit 1
        ;;
    *)
        echo "EQUIV FAIL: $top gave no proof"
        exit 2
        ;;
esac
