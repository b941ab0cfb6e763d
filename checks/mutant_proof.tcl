# ----------------------------------------------------------------------------
# mutant_proof.tcl  Miter of a proof unit and its mutant
# ----------------------------------------------------------------------------

set top    $::env(PROOF_TOP)
set boxes  $::env(PROOF_BOXES)
set checks [file dirname [file normalize [info script]]]

# The golden may be another module, such as a unit of an earlier release.
set tops [dict create gold $top gate $top]
if {[info exists ::env(PROOF_GOLD_TOP)] && $::env(PROOF_GOLD_TOP) ne ""} {
    dict set tops gold $::env(PROOF_GOLD_TOP)
}

# ----------------------------------------------------------------------------
# Both designs
# ----------------------------------------------------------------------------
# A box and a macro without a model become ports: their inputs are compared
# like outputs, and each output is one free input that both designs share.
foreach side {gold gate} {
    yosys design -reset
    foreach lib $::env(PROOF_MACRO_LIBS) {
        yosys read_liberty -lib $lib
    }
    if {$::env(PROOF_MODELS) ne ""} {
        yosys read_verilog -DFUNCTIONAL {*}$::env(PROOF_MODELS)
    }

    set options {}
    foreach box $boxes {
        lappend options --blackboxed-module $box
    }
    set sources [lsort [glob $side/rtl/*.sv]]
    lappend sources {*}[lsort [glob -nocomplain $side/tests/fixtures/*.sv]]
    set side_top [dict get $tops $side]
    yosys read_slang --top $side_top {*}$options {*}$sources $::env(PROOF_CELLS)
    yosys hierarchy -top $side_top
    yosys proc
    yosys flatten

    set cut {}
    foreach box [concat $boxes $::env(PROOF_MACROS)] {
        lappend cut t:$box
    }
    if {[llength $cut] > 0} {
        yosys expose -evert {*}$cut
    }
    yosys select -assert-none t:* {t:$*} %d
    yosys rename $side_top $side
    yosys design -stash $side
}

# ----------------------------------------------------------------------------
# Miter and bench
# ----------------------------------------------------------------------------
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
# A proof unit's assumptions may read the golden's outputs.
if {[info exists ::env(PROOF_MITER_OUTPUTS)] && $::env(PROOF_MITER_OUTPUTS) eq "1"} {
    yosys miter -equiv -flatten -make_outputs gold gate miter
} else {
    yosys miter -equiv -flatten gold gate miter
}

yosys read_verilog -defer -formal -sv -I . $checks/mutant_proof_bench.sv
# Where each design powers up in its own state, the registers show it in
# the first cycle whatever their reset, so the outputs are compared after
# the reset cycles.
set compare_in_reset [expr {[info exists ::env(PROOF_START)] && $::env(PROOF_START) eq "own" ? 0 : 1}]
yosys hierarchy -top mutant_proof_bench -chparam RESETS $::env(PROOF_RESETS) -chparam RESET_CYCLES $::env(PROOF_RESET_CYCLES) -chparam RESET_ONCE $::env(PROOF_RESET_ONCE) \
    -chparam COMPARE_IN_RESET $compare_in_reset
yosys proc
yosys flatten
yosys memory
yosys dffunmap
yosys opt_clean
yosys write_json miter.json

# ----------------------------------------------------------------------------
# One step for each cycle of clk, from a common power-up
# ----------------------------------------------------------------------------
# Resets then act for whole cycles and end between edges, which a reset of
# 200 ns released by a synchronizer does.
exec python3 $checks/mutant_proof_model.py miter.json model.json mutant_proof_bench u_miter.in_clk >@ stdout

yosys design -reset
yosys read_json model.json
yosys hierarchy -top mutant_proof_bench

# An x of the RTL is taken as 0 in both designs.
yosys setundef -zero
yosys async2sync
yosys formalff -clk2ff
yosys setattr -unset replaced_by_gclk w:*
yosys setundef -init -zero
yosys select -assert-none {t:$dff} {t:$dlatch} {t:$aldff} {t:$adff}
yosys setundef -undriven -anyseq
yosys opt_clean
yosys write_rtlil model.il

# ----------------------------------------------------------------------------
# AIGER for the prover
# ----------------------------------------------------------------------------
# The assumptions become constraints, which the prover folds into the check.
yosys chformal -assume -early
yosys formalff -ff2anyinit
yosys opt -full
yosys techmap
yosys opt -fast
yosys simplemap
yosys dffunmap
yosys aigmap
yosys setundef -zero
yosys opt_clean
yosys stat
yosys write_rtlil model_aiger.il
yosys write_aiger -I -B -zinit -no-startoffset -map model.aim -ywmap model.ywmap model.aig
