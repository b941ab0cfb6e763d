# ----------------------------------------------------------------------------
# bad_eq_inverted_d.tcl  Inverted D of the slice's blk_valid register
# ----------------------------------------------------------------------------

set flop [$block findInst {blk_valid_q$_DFF_PP0_}]
if {$flop eq "NULL"} {
    puts "bad_eq_inverted_d: no blk_valid_q register"
    exit 1
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_eq_inverter]
set net [odb::dbNet_create $block bad_eq_inverted]
[$inverter findITerm A] connect [[$flop findITerm D] getNet]
[$inverter findITerm Y] connect $net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $net
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
