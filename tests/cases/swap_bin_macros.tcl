# Bad floorplan for the bin exchange check: bins 0 and 7 swap macros
# SWAP_DB=placed database, SWAP_OUT=copy to write
read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set first [$block findInst {u_core/u_bin\[0\]/u_sram/u_macro}]
set last [$block findInst {u_core/u_bin\[7\]/u_sram/u_macro}]
lassign [$first getLocation] first_x first_y
lassign [$last getLocation] last_x last_y
set first_orient [$first getOrient]
set last_orient [$last getOrient]

foreach inst [list $first $last] {
  $inst setPlacementStatus PLACED
}
$first setOrient $last_orient
$first setLocation $last_x $last_y
$last setOrient $first_orient
$last setLocation $first_x $first_y
foreach inst [list $first $last] {
  $inst setPlacementStatus FIRM
}
write_db $::env(SWAP_OUT)
