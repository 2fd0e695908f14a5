# Tie cells, eight loads each
# Synthesis leaves one tie cell per constant in each module, which drives
# thousands of reset pins of flops that need no reset. The stock repair
# would give every load its own tie cell, so the loads are instead grouped
# here by location after global placement, eight to a tie cell, which is the
# cells' fanout limit.
set tie_loads 8
set block [ord::get_db_block]

set split_nets 0
set new_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_tie* [$master getName]] } {
    continue
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm != $output } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $tie_loads || [llength [$net getBTerms]] > 0 } {
    continue
  }

  set groups [location_groups $loads $tie_loads]

  # The first group keeps the original cell
  set port [$output getMTerm]
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_split_$new_ties"
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    $tie setLocation {*}[group_centre $group]
    $tie setPlacementStatus PLACED
    [$tie findITerm [$port getName]] connect $tie_net
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr new_ties
  }
  $inst setLocation {*}[group_centre [lindex $groups 0]]
  incr split_nets
}
puts "Tie nets split: $split_nets, tie cells added: $new_ties"
