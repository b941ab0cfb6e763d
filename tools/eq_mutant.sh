#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eq_mutant.sh  Proves a mutant equal to the RTL from reset
# ----------------------------------------------------------------------------
# Usage: tools/eq_mutant.sh NAME UNIT MUTATION|none equivalent|different WORK_FOLDER
set -u -o pipefail

name=$1
unit=$2
mutation=$3
expect=$4
work=$5
budget=${EQ_BUDGET_S:-1800}
threads=${EQ_THREADS:-4}
label="eq mutant $name"

fail() {
    echo "FAIL $label: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Proof units
# ----------------------------------------------------------------------------
# Each unit is the enclosing design with the logic that the mutant cannot
# reach turned into black boxes. A box is the same in both designs and its
# pins are compared, so the logic left out sees the same inputs in both.
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $unit in
    result_path)
        top=corr_top
        boxes="corr_slice_box corr_lane corr_slice_memory corr_transpose corr_sample_fifo
               corr_ring corr_replay corr_broadcast corr_state_write corr_registers corr_apb_bridge"
        clocks="clk fe_clk apb_pclk"
        resets="rst_n fe_rst_n apb_presetn"
        constants="scan_en scan_mode"
        models=""
        defines=""
        race=free
        ;;
    slice_memory)
        # The accumulator memory behind acc_p is the kit's functional model,
        # since the mutant changes only its enable. The other memories stay
        # macros or boxes. The unit's reset comes from the slice's
        # synchronizer, which releases it just after an edge, so a release
        # on the edge itself is not looked at.
        top=corr_slice_memory
        boxes="corr_sram_256x48_box"
        clocks="clk"
        resets="rst_n"
        constants="scan_mode"
        models="$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        defines="FUNCTIONAL=1"
        race=hold
        ;;
    *)
        fail "unknown unit $unit"
        ;;
esac
frame=tests/cases/eq_frame_$unit.patch

[ -f "$frame" ] || fail "missing $frame"
[ "$mutation" = none ] || [ -f "$mutation" ] || fail "missing $mutation"
for model in $models; do
    [ -f "$model" ] || fail "missing memory model $model"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mkdir -p "$work" && work=$(readlink -f "$work") || fail "no work folder"
rm -rf "${work:?}"/*
mkdir -p "$work/golden/rtl" "$work/mutant/rtl" "$work/in"

cp rtl/*.sv "$work/golden/rtl/" || fail "cannot copy the RTL"
cp rtl/*.sv "$work/mutant/rtl/" || fail "cannot copy the RTL"
for side in golden mutant; do
    patch -s -p1 -d "$work/$side" < "$frame" > "$work/patch_$side.log" 2>&1 \
        || { cat "$work/patch_$side.log"; fail "$frame does not apply"; }
done
if [ "$mutation" != none ]; then
    patch -s -p1 -d "$work/mutant" < "$mutation" > "$work/patch_mutation.log" 2>&1 \
        || { cat "$work/patch_mutation.log"; fail "$mutation does not apply"; }
    diff -rq "$work/golden/rtl" "$work/mutant/rtl" > /dev/null && fail "$mutation changes nothing"
fi

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# A macro with a model in the sources loses its Liberty view.
settings=$(tclsh <<'EOF'
source flow/settings/kit.tcl
puts [corner_libs slow]
puts $tech_lef
puts $cell_lef
EOF
) || fail "cannot read the kit settings"
libraries=""
for lib in $(sed -n 1p <<< "$settings"); do
    modelled=no
    for model in $models; do
        [[ $(basename "$lib") == $(basename "$model" .v)_* ]] && modelled=yes
    done
    [ $modelled = no ] && libraries+="$lib "
done

export EQ_TOP=$top EQ_BOXES="$boxes" EQ_DEFINES="$defines" EQ_LIBRARIES="$libraries" EQ_THREADS=$threads
export EQ_TECH_LEF=$(sed -n 2p <<< "$settings") EQ_CELL_LEF=$(sed -n 3p <<< "$settings")

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------
# The original RTL is the reference, and the mutant is synthesized with its
# registers kept.
EQ_FORM=reference EQ_OUTPUT=$work/in EQ_FILES="$(ls "$work"/golden/rtl/*.sv | sort) $models" \
    gatesyn tools/eq_mutant.tcl > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; fail "the reference could not be written"; }

EQ_FORM=netlist EQ_OUTPUT=$work/in EQ_FILES="$(ls "$work"/mutant/rtl/*.sv | sort) $models" \
    gatesyn tools/eq_mutant.tcl > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; fail "the mutant could not be synthesized"; }
grep -m1 'FLOW-040' "$work/synth.log" | sed "s/^Note: \[FLOW-040\] /$label: netlist of /; s/, area.*//"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quote() {
    local list=$1 format=$2 item text=""
    for item in $list; do
        text+=$(printf "$format, " "$item")
    done
    echo "${text%, }"
}
control_rule=on
[ $(wc -w <<< "$clocks") -gt 1 ] && control_rule=off

sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBRARIES@|$(quote "$libraries" "'%s'")|" \
    -e "s|@RESET@|$(quote "$resets" '%s: 0')|" \
    -e "s|@CLOCKS@|$(quote "$clocks" "'%s'")|" \
    -e "s|@CONSTANTS@|$(quote "$constants" '%s: 0')|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@RACE@|$race|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/eq_mutant_job.yaml > "$work/job.yaml"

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
        echo "PASS $label: no output of $top differs from reset" ;;
    different:1)
        [[ $verdict == "Verdict: NOT-EQUIVALENT"* ]] || fail "exit 1 without a verdict of not equal"
        grep -m1 -E 'Found difference for PO' run.log | sed 's/^.*Found/  found/'
        grep -m1 -E 'diagnosis: suspect' run.log | sed 's/^.*diagnosis: /  /'
        echo "PASS $label: found not equal" ;;
    different:*)
        fail "exit $status where a difference was expected" ;;
    *:2)
        fail "no answer (exit 2) after ${seconds} s of ${budget}, which is not a pass" ;;
    *)
        fail "exit $status" ;;
esac
