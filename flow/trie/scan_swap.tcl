# Trie partition scan flops

source flow/trie/open.tcl
set block [ord::get_db_block]

# Swap each flop for its scan twin. The scan flops have only QN, as the plain ones
# that synthesis uses, and the same strength, so every functional net stays. SE and
# SI stay open until the chains are stitched after global placement, which would
# otherwise buffer the scan enable as one of its timed nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} $master -> plain flavour]} {
    continue
  }

  # Leave a synchronizer's first stage off the chains, since it samples another clock
  if {[string match $scan_skip [$inst getName]]} {
    continue
  }

  # Rebuild the flop on its twin under the same name and nets
  set twin [[ord::get_db] findMaster "[dict get $scan_flop_map $plain]_$flavour"]
  set name [$inst getName]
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
  incr swapped
}
puts "scan: swapped $swapped flops"

# Refuse any other flop left without a scan twin. The write port's clock gates
# are sequential cells too, and take scan_en on their test enable instead.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]] && ![string match $scan_skip [$inst getName]]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Join the new flops to the supplies and save the stage
global_connect
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
