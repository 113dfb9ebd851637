# FAILING DEMONSTRATION OF THE BASE-LAYER GUARD
# One fill cell of a copy of the start database moves one site east, and the stage's guard must stop on it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_METAL_PROCS)
set before [metal_base_signature]
foreach inst [$eco_block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + 54 }] $y
    puts "moved [$inst getName] one site east"
    break
  }
}
if { [catch { metal_check_base $before } message] } {
  puts "guard stopped: $message"
  exit 0
}
puts "guard passed a moved cell"
exit 1
