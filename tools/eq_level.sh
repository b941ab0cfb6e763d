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
fault_at=${EQ_FAULT_AT:-layout}
fault_netlist=layout
[ "$fault_at" = synthesis ] && fault_netlist=synthesized
label="eq $level${EQ_FAULT:+ ($(basename "$EQ_FAULT" .tcl) in the $fault_netlist netlist)}"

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
# Netlists
# ----------------------------------------------------------------------------
# The proof runs in two links: the RTL against the synthesized netlist, with
# synthesis's inner stages as hints, and the synthesized netlist against the
# layout netlist. Both claims are of mode replace, which is transitive: each
# power-up of the layout acts as one of the synthesized netlist, and each of
# that as one of the RTL. The direct proof of the RTL against the layout
# took 1,108 s for the slice of run AT on four threads and ran out of its
# 1,800 s in continuous integration; the two links take about 150 s.
synthesized=$results/1_synth.v
[ -f "$synthesized" ] || fail "missing $synthesized"
cp "$synthesized" "$work/1_synth.v" || fail "cannot copy 1_synth.v"

# A damaged copy (EQ_FAULT) is made of the layout netlist, or of the
# synthesized one where EQ_FAULT_AT is synthesis.
synth_fault=(-u EQ_FAULT)
layout_fault=()
case $fault_at in
    layout) ;;
    synthesis) synth_fault=(); layout_fault=(-u EQ_FAULT) ;;
    *) fail "EQ_FAULT_AT is layout or synthesis, not $fault_at" ;;
esac

env "${synth_fault[@]}" DESIGN=$level EQ_DATABASE=$work/1_synth.v EQ_OUTPUT=$work/in EQ_NAME=synth \
    laypnr -threads "$threads" -no_init -no_splash -exit tools/eq_netlist.tcl > "$work/synth_netlist.log" 2>&1 \
    || { tail -5 "$work/synth_netlist.log"; fail "the synthesized netlist could not be written"; }
grep '^eq_netlist:' "$work/synth_netlist.log" || fail "no netlist line in synth_netlist.log"

env "${layout_fault[@]}" DESIGN=$level EQ_DATABASE=$work/$stage.odb EQ_OUTPUT=$work/in EQ_NAME=net \
    laypnr -threads "$threads" -no_init -no_splash -exit tools/eq_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -5 "$work/netlist.log"; fail "the netlist could not be written"; }
grep '^eq_netlist:' "$work/netlist.log" || fail "no netlist line in netlist.log"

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
# Jobs
# ----------------------------------------------------------------------------
# More than one clock turns the control rule off.
clocks=$(printf "'%s', " $EQ_CLOCKS)
control_rule=on
[ $(wc -w <<< "$EQ_CLOCKS") -gt 1 ] && control_rule=off
quoted_libraries=$(printf "'%s', " $libraries)

# $1 link name, $2 golden, $3 candidate, $4 hints (quoted list or empty),
# $5 whether the golden holds synthesis's word cells (coarse_cells)
write_job() {
    sed -e "s|@TOP@|$level|g" \
        -e "s|@GOLDEN@|$2|" \
        -e "s|@CANDIDATE@|$3|" \
        -e "s|@LIBRARIES@|${quoted_libraries%, }|" \
        -e "s|@CLOCKS@|${clocks%, }|" \
        -e "s|@CONTROL_RULE@|$control_rule|" \
        -e "s|@HINTS@|$4|" \
        -e "s|@COARSE@|$5|" \
        -e "s|@THREADS@|$threads|" \
        -e "s|@BUDGET@|$budget|" \
        -e "s|@NAME@|$1|g" \
        tools/eq_job.yaml > "$work/$1.job.yaml"
}
write_job synthesis in/ref.v in/synth.v "'in/stages'" true
write_job layout in/synth.v in/net.v "" false

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved work folder with the inputs in in/.
cd "$work" || fail "no work folder"

# $1 link name; sets status and verdict
run_link() {
    local start seconds
    start=$(date +%s)
    eqcheck --config "$1.job.yaml" > "$1.run.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -m1 -oE 'Verdict: .*' "$1.run.log" | cut -c1-240)
    echo "$label, $1: exit $status after ${seconds} s, ${verdict:-no verdict}"
}

run_link synthesis
case $expect:$fault_at:$status in
    *:layout:0|equivalent:*:0) ;;
    different:synthesis:1)
        [[ $verdict == "Verdict: NOT-EQUIVALENT"* ]] || fail "exit 1 without a verdict of not equal"
        grep -E 'diagnosis: suspect' synthesis.run.log | head -2 | sed 's/^.*diagnosis: /  /'
        echo "PASS $label: damaged synthesized netlist found not equal to the RTL"
        exit 0 ;;
    different:synthesis:*)
        fail "RTL against the damaged synthesized netlist: exit $status where a difference was expected" ;;
    *:2)
        fail "RTL against the synthesized netlist: no answer within ${budget} s (exit 2), which is not a pass" ;;
    *)
        fail "RTL against the synthesized netlist: exit $status" ;;
esac

run_link layout
case $expect:$status in
    equivalent:0)
        echo "PASS $label: $stage equal to the RTL, through the synthesized netlist" ;;
    different:1)
        [[ $verdict == "Verdict: NOT-EQUIVALENT"* ]] || fail "exit 1 without a verdict of not equal"
        grep -E 'diagnosis: suspect' layout.run.log | head -2 | sed 's/^.*diagnosis: /  /'
        echo "PASS $label: damaged $stage found not equal to the synthesized netlist" ;;
    different:*)
        fail "synthesized netlist against $stage: exit $status where a difference was expected" ;;
    *:2)
        fail "synthesized netlist against $stage: no answer within ${budget} s (exit 2), which is not a pass" ;;
    *)
        fail "synthesized netlist against $stage: exit $status" ;;
esac
