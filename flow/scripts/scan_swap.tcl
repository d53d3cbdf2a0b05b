# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Require a flat netlist
if {[llength [$block getModInsts]] > 0} {
  error "scan_swap: the netlist must be flat, [llength [$block getModInsts]] module instances found"
}

# Find the scan enable
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Pair each flip-flop master with its scan twin
set twin_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $twin_of $master_name]} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet $master_name] 0]
  if {[$master isBlock] || $lib_cell eq "" || ![get_property $lib_cell is_sequential]
      || [get_property $lib_cell is_clock_gate]} {
    dict set twin_of $master_name ""
    continue
  }
  if {[$master findMTerm SCE] ne "NULL"} {
    dict set twin_of $master_name $master_name
    continue
  }
  set twin_name [regsub {^sg13g2_} $master_name sg13g2_s]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    error "scan_swap: $master_name ([$inst getName]) has no scan twin"
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      error "scan_swap: $twin_name lacks pin [$mterm getName] of $master_name"
    }
  }
  dict set twin_of $master_name $twin_name
}

# Replace each flip-flop by its twin under the same name
set swapped [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [dict get $twin_of $master_name]
  if {$twin_name eq ""} {
    continue
  }
  if {$twin_name eq $master_name} {
    set scan_inst $inst
    incr kept
  } else {
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] "${name}__scan_swap"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict incr swapped "$master_name -> $twin_name"
  }

  # Tie the shift input to its own output until the chains are stitched
  set scan_enable [$scan_inst findITerm SCE]
  $scan_enable disconnect
  $scan_enable connect $scan_en_net
  set q_term [$scan_inst findITerm Q]
  set q_net [$q_term getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$scan_inst getName]__scan_q"]
    $q_term connect $q_net
  }
  set shift_in [$scan_inst findITerm SCD]
  $shift_in disconnect
  $shift_in connect $q_net
}

# Report the swap
set total $kept
dict for {pair count} $swapped {
  puts "scan_swap: $pair: $count"
  incr total $count
}
puts "scan_swap: $total scan flip-flops, $kept of them scan flip-flops from synthesis"

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $twin_of $master_name] && [dict get $twin_of $master_name] ni [list "" $master_name]} {
    error "scan_swap: [$inst getName] is still $master_name"
  }
}
