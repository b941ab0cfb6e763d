# ----------------------------------------------------------------------------
# 3_pdn.tcl  Power grid of cells, memories and blocks
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $results/2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The memories' periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer strap} $core_straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] \
        -spacing [expr {[dict get $strap pitch] / 2 - [dict get $strap width]}]
}
foreach layers $core_connects {
    add_pdn_connect -grid core -layers $layers
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
foreach {name grid} $macro_grids {
    define_pdn_grid -macro -name $name -cells [dict get $grid cells] \
        -voltage_domains CORE -halo $macro_halo -grid_over_boundary
    foreach {layer strap} [dict get $grid straps] {
        add_pdn_stripe -grid $name -layer $layer -width [dict get $strap width] \
            -pitch [dict get $strap pitch] -offset [dict get $strap offset] \
            -spacing [expr {[dict get $strap pitch] / 2 - [dict get $strap width]}]
    }
    foreach layers [dict get $grid connects] {
        add_pdn_connect -grid $name -layers $layers
    }
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
