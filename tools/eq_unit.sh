#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eq_unit.sh  Proves one unit against its release 1.0 RTL
# ----------------------------------------------------------------------------
# Usage: tools/eq_unit.sh NAME UNIT FAULT|none equivalent|different WORK_FOLDER
set -u -o pipefail

name=$1
unit=$2
fault=$3
expect=$4
work=$5
release=${EQ_RELEASE:?EQ_RELEASE is not set}
budget=${EQ_BUDGET_S:-1200}
threads=${EQ_THREADS:-4}
label="eq unit $name"

fail() {
    echo "FAIL $label: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Proof units
# ----------------------------------------------------------------------------
# The slice is compared register by register with its changed units as
# black boxes, whose pins are compared. The changed units are compared from
# reset at their ports alone, so their memories are the kit's functional
# models and not macros, whose pins would be compared too. The lane differs
# from release 1.0 where a load meets a block at its input, which the slice
# never makes, so its proof must end not equal.
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $unit in
    slice_frame)
        top=corr_slice
        boxes="corr_result_fifo corr_slice_memory corr_lane"
        mode=strict
        constants="scan_en: 0, scan_mode: 0"
        models=""
        defines=""
        ;;
    result_fifo)
        top=corr_result_fifo
        boxes=""
        mode=reset
        constants="scan_mode: 0"
        models=""
        defines=""
        ;;
    lane)
        top=corr_lane
        boxes=""
        mode=reset
        constants="scan_mode: 0"
        models=""
        defines=""
        ;;
    slice_memory)
        top=corr_slice_memory
        boxes=""
        mode=reset
        constants="scan_mode: 0"
        models="$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v
                $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        defines="FUNCTIONAL=1"
        ;;
    *)
        fail "unknown unit $unit"
        ;;
esac

[ "$fault" = none ] || [ -f "$fault" ] || fail "missing $fault"
for model in $models; do
    [ -f "$model" ] || fail "missing memory model $model"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mkdir -p "$work" && work=$(readlink -f "$work") || fail "no work folder"
rm -rf "${work:?}"/*
mkdir -p "$work/golden" "$work/candidate/rtl" "$work/in"

git archive "$release" rtl | tar -x -C "$work/golden" || fail "cannot read rtl/ of $release"
cp rtl/*.sv "$work/candidate/rtl/" || fail "cannot copy the RTL"
if [ "$fault" != none ]; then
    patch -s -p1 -d "$work/candidate" < "$fault" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "$fault does not apply"; }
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
# Release 1.0 is the reference, and the current RTL is synthesized with its
# registers and latches kept.
EQ_FORM=reference EQ_OUTPUT=$work/in EQ_FILES="$(ls "$work"/golden/rtl/*.sv | sort) $models" \
    gatesyn tools/eq_mutant.tcl > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; fail "the reference could not be written"; }

EQ_FORM=netlist EQ_OUTPUT=$work/in EQ_FILES="$(ls "$work"/candidate/rtl/*.sv | sort) $models" \
    gatesyn tools/eq_mutant.tcl > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; fail "the current RTL could not be synthesized"; }
grep -m1 'FLOW-040' "$work/synth.log" | sed "s/^Note: \[FLOW-040\] /$label: netlist of /; s/, area.*//"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# A register-by-register claim takes no reset.
quoted_libraries=$(printf "'%s', " $libraries)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBRARIES@|${quoted_libraries%, }|" \
    -e "s|@MODE@|$mode|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/eq_unit_job.yaml > "$work/job.yaml"
if [ $mode = strict ]; then
    sed -i -E '/^(reset|reset_cycles|settle_on|race|unset_registers):/d' "$work/job.yaml"
fi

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
        echo "PASS $label: $top equal to release $release" ;;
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
