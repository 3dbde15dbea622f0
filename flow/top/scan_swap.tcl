# Top level scan flops

source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap each flop for its scan twin of the same strength and threshold, so that
# every functional net stays. The first stages of the synchronizers stay plain
# flops, because no chain may pass through them.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> strength flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match $synchronizer_first $name]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster "SDFH${strength}_$flavour"]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer first stages kept"

# Give the flops that launch into a partition or capture from one the cells
# of release 1.2. The partition's 30 ps minimum input delay is the launching
# flop's clock to output at the fast corner.
source flow/top/boundary_cells.tcl
set_boundary_cells $boundary_flops 0

# Join the new supply pins and save the stage
global_connect
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
