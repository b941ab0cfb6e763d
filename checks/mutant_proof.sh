#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proof.sh  Proves a mutant or changed unit with the open tools
# ----------------------------------------------------------------------------
# Usage: checks/mutant_proof.sh NAME UNIT MUTATION|none proved|refuted WORK_FOLDER
set -u -o pipefail

name=$1
unit=$2
mutation=$3
expect=$4
work=$5
budget=${PROOF_BUDGET_S:-2700}
reset_cycles=${PROOF_RESET_CYCLES:-1}
# 1: no reset after the first cycles, the claim "from reset"; 0: resets are
# free after them, so a reset may fall in any later cycle.
reset_once=${PROOF_RESET_ONCE:-0}
case $reset_once in
    0) resets_said="resets free in every later cycle" ;;
    1) resets_said="no reset after the first" ;;
    *) echo "FAIL ${PROOF_KIND:-mutant proof} $1: PROOF_RESET_ONCE is 0 or 1, not $reset_once"; exit 1 ;;
esac
label="${PROOF_KIND:-mutant proof} $name"

fail() {
    echo "FAIL $label: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Proof units
# ----------------------------------------------------------------------------
# The units and boxes are those of the equivalence proofs of the mutants.
# A unit with a golden of release 1.0 compares the fixture's module with the
# current one, and each design powers up in a state of its own.
golden_top=""
start=shared
shared_start=""
reach_options=""
assumptions=""
watched=""
libs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $unit in
    result_path)
        top=corr_top
        boxes="corr_slice_box corr_lane corr_slice_memory corr_transpose corr_sample_fifo
               corr_ring corr_replay corr_broadcast corr_state_write corr_registers corr_apb_bridge"
        macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"
        models=""
        resets="rst_n fe_rst_n apb_presetn"
        constants="scan_en scan_mode"
        ;;
    slice_memory)
        # The memory behind acc_p is the kit's functional model, since the
        # mutant changes only its enable.
        top=corr_slice_memory
        boxes="corr_sram_256x48_box"
        macros="RM_IHPSG13_1P_256x64_c2_bm_bist"
        models="$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        resets="rst_n"
        constants="scan_mode"
        ;;
    slice_memory_read)
        # The memory behind acc_p is a model of its read port alone, whose
        # word read is free and the same in both designs at each read
        # (tests/cases/mutant_proof_read_model.patch). The memory array of
        # the kit's model kept the prover from finishing on the unit.
        top=corr_slice_memory
        boxes="corr_sram_256x48_box"
        macros="RM_IHPSG13_1P_256x64_c2_bm_bist"
        models=""
        resets="rst_n"
        constants="scan_mode"
        frames="tests/cases/eq_frame_slice_memory.patch tests/cases/mutant_proof_read_model.patch"
        ;;
    slice_memory_read_lanes)
        # As slice_memory_read, with the loads compared as the lanes take
        # them (tests/cases/mutant_proof_lanes_frame.patch).
        top=corr_slice_memory
        boxes="corr_sram_256x48_box"
        macros="RM_IHPSG13_1P_256x64_c2_bm_bist"
        models=""
        resets="rst_n"
        constants="scan_mode"
        frames="tests/cases/eq_frame_slice_memory.patch tests/cases/mutant_proof_read_model.patch
                tests/cases/mutant_proof_lanes_frame.patch"
        ;;
    result_fifo_1_0)
        top=corr_result_fifo
        golden_top=corr_result_fifo_1_0
        boxes=""
        macros=""
        models=""
        resets="rst_n"
        constants="scan_mode"
        frames=""
        start=own
        reach_options="-B 20000000 -V 300"
        ;;
    result_fifo_1_0_narrow)
        # One bit of the dump word in both releases, which the proof covers
        # for every bit (tests/cases/unit_proof_fifo_narrow.patch).
        top=corr_result_fifo
        golden_top=corr_result_fifo_1_0
        boxes=""
        macros=""
        models=""
        resets="rst_n"
        constants="scan_mode"
        frames="tests/cases/unit_proof_fifo_narrow.patch"
        start=own
        reach_options="-B 20000000 -V 300"
        ;;
    slice_memory_1_0)
        # All five memories are the kit's functional models, since release
        # 1.1 reads them at other times, and start with the same words in
        # both designs. The lanes' words are compared at run_start alone,
        # and no host write is issued in the cycle before run_start
        # (tests/cases/unit_proof_memory_frame.patch,
        # checks/unit_proof_memory_assumptions.svh).
        top=corr_slice_memory
        golden_top=corr_slice_memory_1_0
        boxes=""
        macros=""
        models="$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v
                $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        resets="rst_n"
        constants="scan_mode"
        frames="tests/cases/unit_proof_memory_frame.patch"
        start=own
        shared_start='\.memory\['
        assumptions=checks/unit_proof_memory_assumptions.svh
        watched="in_run_start gold_proof_host_write"
        ;;
    *)
        fail "unknown unit $unit"
        ;;
esac
frames=${frames-tests/cases/eq_frame_$unit.patch}
cells=tests/cases/mutant_proof_cells.v

for frame in $frames; do
    [ -f "$frame" ] || fail "missing $frame"
done
[ -f "$cells" ] || fail "missing $cells"
[ -z "$assumptions" ] || [ -f "$assumptions" ] || fail "missing $assumptions"
[ "$mutation" = none ] || [ -f "$mutation" ] || fail "missing $mutation"
for model in $models; do
    [ -f "$model" ] || fail "missing memory model $model"
done
macro_libs=""
for macro in $macros; do
    macro_libs+="$libs/${macro}_slow_1p08V_125C.lib "
done
for lib in $macro_libs; do
    [ -f "$lib" ] || fail "missing $lib"
done
for tool in yosys yosys-abc; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mkdir -p "$work" && work=$(readlink -f "$work") || fail "no work folder"
rm -rf "${work:?}"/*
mkdir -p "$work/gold/rtl" "$work/gate/rtl"

cp rtl/*.sv "$work/gold/rtl/" || fail "cannot copy the RTL"
cp rtl/*.sv "$work/gate/rtl/" || fail "cannot copy the RTL"
if [ -n "$golden_top" ]; then
    for side in gold gate; do
        mkdir -p "$work/$side/tests/fixtures"
        cp tests/fixtures/*.sv "$work/$side/tests/fixtures/" || fail "cannot copy the fixtures"
    done
fi
for side in gold gate; do
    for frame in $frames; do
        patch -s -p1 -d "$work/$side" < "$frame" > "$work/patch_$side.log" 2>&1 \
            || { cat "$work/patch_$side.log"; fail "$frame does not apply"; }
    done
done
if [ "$mutation" != none ]; then
    patch -s -p1 -d "$work/gate" < "$mutation" > "$work/patch_mutation.log" 2>&1 \
        || { cat "$work/patch_mutation.log"; fail "$mutation does not apply"; }
    diff -rq "$work/gold/rtl" "$work/gate/rtl" > /dev/null && fail "$mutation changes nothing"
fi

# Ports of the miter that the bench drives
index=0
for reset in $resets; do
    printf '        .in_%-12s (resets_n[%d]),\n' "$reset" $index
    index=$((index + 1))
done > "$work/bench_ports.svh"
for constant in $constants; do
    printf '        .in_%-12s (1%sb0),\n' "$constant" "'"
done >> "$work/bench_ports.svh"
for pin in $watched; do
    printf '        .%-15s (watch_%s),\n' "$pin" "$pin"
done >> "$work/bench_ports.svh"
if [ -n "$assumptions" ]; then
    cp "$assumptions" "$work/bench_assumptions.svh" || fail "cannot copy $assumptions"
else
    : > "$work/bench_assumptions.svh"
fi

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
checks=$(readlink -f checks)
export PROOF_TOP=$top PROOF_GOLD_TOP=$golden_top PROOF_START=$start PROOF_SHARED_START=$shared_start
export PROOF_MITER_OUTPUTS=$([ -n "$watched" ] && echo 1 || echo 0) PROOF_BOXES="$boxes" PROOF_MACROS="$macros" PROOF_MACRO_LIBS="$macro_libs"
export PROOF_MODELS="$models" PROOF_CELLS=$(readlink -f "$cells")
export PROOF_RESETS=$(wc -w <<< "$resets") PROOF_RESET_CYCLES=$reset_cycles PROOF_RESET_ONCE=$reset_once

cd "$work" || fail "no work folder"
yosys -q -l model.log -c "$checks/mutant_proof.tcl" > model.out 2>&1 \
    || { grep -m3 -E 'ERROR|Error' model.log model.out; fail "the miter could not be built"; }
grep -E '^(clock gates|[0-9]+ gated)' model.out | sed "s/^/$label: /"

# A trace of the prover is replayed in the simulator of Yosys on the model
# as written for the prover, and tabled cycle by cycle.
replay() {
    python3 "$checks/unit_proof_trace.py" witness model.aig cex.txt trace.aiw > replay.log 2>&1 \
        && yosys-witness aiw2yw trace.aiw model.ywmap trace.yw >> replay.log 2>&1 \
        && yosys -q -p "read_rtlil model_aiger.il; sim -r trace.yw -scope mutant_proof_bench -vcd trace.vcd" \
            >> replay.log 2>&1 \
        && python3 "$checks/unit_proof_trace.py" table trace.vcd trace.txt >> replay.log 2>&1 \
        && grep -q 'Assertion .* failed' replay.log \
        && awk '/^step/ { last = 0 } /differs:/ { last = 1 } END { exit !last }' trace.txt
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Random simulation looks for a difference first, because the slice memory
# clears its 256 slots before anything else happens, which is deeper than a
# bounded search reaches. The prover then merges the registers that stay
# equal, by induction over two cycles, and proves the rest by induction and
# property directed reachability. A unit may raise the limits of the BDD
# reachability that the prover tries before it, which proved the narrow
# FIFO where property directed reachability had not after 12 minutes.
start=$(date +%s)
timeout 300 yosys-abc -c "read_aiger model.aig; fold; strash; print_stats; \
    sim3 -F 1000 -W 8 -T 120; write_cex -n cex.txt" > search.log 2>&1
status=$?
verdict=$(grep -m1 -oE 'was asserted in frame [0-9]+' search.log)
if [ -z "$verdict" ]; then
    rm -f cex.txt
    timeout $((budget - 300)) yosys-abc -c "read_aiger model.aig; fold; strash; scleanup; \
        scorr -v -F 2; print_stats; dprove -v -b $reach_options -T $((budget - 600)); write_cex -n cex.txt" > proof.log 2>&1
    status=$?
    verdict=$(grep -m1 -oE 'was asserted in frame [0-9]+' proof.log \
              || grep -m1 -oE 'Networks are (equivalent|NOT EQUIVALENT|not equivalent|UNDECIDED)' proof.log)
    # Where the merging leaves no register, the rest is one combinational check.
    grep -q 'The network has no latches' proof.log && grep -q '^UNSATISFIABLE' proof.log \
        && verdict="Networks are equivalent"
    [ $status = 124 ] && verdict="no verdict within $((budget - 300)) s"
fi
seconds=$(( $(date +%s) - start ))
echo "$label: exit $status after ${seconds} s, ${verdict:-no verdict}"

case $expect:$verdict in
    proved:"Networks are equivalent")
        echo "PASS $label: no output of $top differs${golden_top:+ from $golden_top,} from reset, $resets_said" ;;
    refuted:*"was asserted in frame"*)
        [ -s cex.txt ] || fail "a difference without a trace"
        cat search.log proof.log 2> /dev/null | grep -q -i "verification has failed" && fail "the trace does not replay"
        replay || fail "the trace does not replay in the simulator, see $work/replay.log"
        echo "  differs in cycle ${verdict##* }"
        grep -A3 "^step *${verdict##* } " trace.txt | grep 'differs:' | sed 's/^ */  /'
        echo "  trace $work/trace.txt, waves trace.vcd, prover's trace cex.txt"
        echo "PASS $label: found not equal, $resets_said" ;;
    refuted:*)
        fail "${verdict:-no verdict} where a difference was expected" ;;
    proved:*"was asserted in frame"*|proved:"Networks are "[Nn]*)
        replay > /dev/null 2>&1 && fail "a difference, trace $work/trace.txt"
        fail "a difference, trace $work/cex.txt" ;;
    *)
        fail "${verdict:-no verdict} after ${seconds} s of ${budget}, which is not a pass" ;;
esac
