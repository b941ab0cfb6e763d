#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eq_level.sh  Proves one level's layout netlist equal to the RTL
# ----------------------------------------------------------------------------
# Usage: tools/eq_level.sh LEVEL WORK_FOLDER
set -u -o pipefail

level=$1
work=$2
build=$(readlink -f "${BUILD:-build}")
results=$build/$level
stage=${EQ_STAGE:-}
budget=${EQ_BUDGET_S:-600}
threads=${EQ_THREADS:-4}
expect=${EQ_EXPECT:-equivalent}
label="eq $level${EQ_FAULT:+ ($(basename "$EQ_FAULT" .tcl))}"

fail() {
    echo "FAIL $label: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Stage and inputs
# ----------------------------------------------------------------------------
# Without EQ_STAGE the last stage in flow order is taken whose database is
# no older than the one before it. A later stage that is older than an
# earlier one is left over from a previous run and is passed over.
if [ -z "$stage" ]; then
    for candidate in 4_place 5_groute 6_cts 7_route 8_final 9_eco 10_hold; do
        database=$results/$candidate.odb
        [ -f "$database" ] || continue
        if [ -z "$stage" ] || [ ! "$database" -ot "$results/$stage.odb" ]; then
            stage=$candidate
        fi
    done
    [ -n "$stage" ] || fail "no layout database in $results"
fi
[ -f "$results/$stage.odb" ] || fail "missing $results/$stage.odb"

stages=$results/1_synth.stages
[ -f "$stages/ladder.txt" ] || fail "missing $stages (rerun synthesis of $level)"

mkdir -p "$work" && work=$(readlink -f "$work") || fail "no work folder"
rm -rf "${work:?}"/*
mkdir -p "$work/in"

# Copies, so that a stage rerun during the proof cannot change its inputs
cp "$results/$stage.odb" "$work/$stage.odb" || fail "cannot copy $stage.odb"
cp -r "$stages" "$work/in/stages" || fail "cannot copy the synthesis stages"
echo "$label: $stage.odb of $(date -r "$results/$stage.odb" '+%F %T')"

# A layout made from older RTL fails the proof; say so beforehand.
if ! tail -n +2 "$results/1_synth.inputs" | grep ' rtl/' | sha256sum -c --quiet --status 2>/dev/null; then
    echo "note $label: the RTL has changed since $level was synthesized"
fi

# ----------------------------------------------------------------------------
# Libraries and black boxes
# ----------------------------------------------------------------------------
settings=$(DESIGN=$level tclsh <<'EOF'
source flow/settings/kit.tcl
source flow/settings/$::env(DESIGN).tcl
puts [corner_libs slow]
puts $synth_blackboxes
EOF
) || fail "cannot read the kit settings"
libraries=$(sed -n 1p <<< "$settings")
blackboxes=$(sed -n 2p <<< "$settings")

# ----------------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------------
EQ_DATABASE=$work/$stage.odb EQ_OUTPUT=$work/in \
    laypnr -threads "$threads" -no_init -no_splash -exit tools/eq_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -5 "$work/netlist.log"; fail "the netlist could not be written"; }
grep '^eq_netlist:' "$work/netlist.log"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
ref_options=(--top "$level" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in $libraries; do
    ref_options+=(--lib "$lib")
done
for box in $blackboxes; do
    ref_options+=(--blackbox "$box")
done
gatesyn ref "${ref_options[@]}" $(ls rtl/*.sv | sort) > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; fail "the reference could not be written"; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# More than one clock turns the control rule off.
clocks=$(printf "'%s', " $EQ_CLOCKS)
control_rule=on
[ $(wc -w <<< "$EQ_CLOCKS") -gt 1 ] && control_rule=off

quoted_libraries=$(printf "'%s', " $libraries)
sed -e "s|@TOP@|$level|g" \
    -e "s|@LIBRARIES@|${quoted_libraries%, }|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/eq_job.yaml > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved work folder with the inputs in in/.
cd "$work" || fail "no work folder"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -oE 'Verdict: .*' run.log | cut -c1-240)
echo "$label: exit $status after ${seconds} s, ${verdict:-no verdict}"

case $expect:$status in
    equivalent:0)
        echo "PASS $label: $stage equal to the RTL" ;;
    different:1)
        [[ $verdict == "Verdict: NOT-EQUIVALENT"* ]] || fail "exit 1 without a verdict of not equal"
        grep -E 'diagnosis: suspect' run.log | head -2 | sed 's/^.*diagnosis: /  /'
        echo "PASS $label: damaged $stage found not equal" ;;
    different:*)
        fail "exit $status where a difference was expected" ;;
    *:2)
        fail "no answer within ${budget} s (exit 2), which is not a pass" ;;
    *)
        fail "exit $status" ;;
esac
