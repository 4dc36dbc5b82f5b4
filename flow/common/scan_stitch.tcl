# The tie-off that drove a scan output in the RTL, and any buffer that synthesis put behind it,
# is left without a load once the port moves to the chain; a kept driver would give the port's
# net a second driver in the written netlist, so the dead cone is removed here.
proc remove_dead_driver {net} {
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_driver $input }
  }
}

# Chains are stitched by location once the cells are placed. Each chain stays in one clock
# domain. A synchronizer's stages are kept in order as one unit, so that a first stage feeds
# only its second stage (D and SI) and no chain ends on it. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc clock_root {net} {
  # follow the clock back through clock gates and buffers to its port
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    set input ""
    foreach candidate {CLK A} {
      if {[$master findMTerm $candidate] ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

proc flop_behind {net} {
  # the flop that drives a net directly or through buffers and inverters
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc sole_flop_load {inst} {
  # the one flop whose D the QN of inst feeds, through buffers and inverters, else ""
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? [$load getInst] : ""}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return ""
}

# clock domain of every scan flop; the spare flops, whose clock is tied, stay off the chains
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $root]} { error "scan: [$inst getName] is clocked from '$root', which has no chain" }
  dict set domain $inst $root
}

# synchronizer units: a first stage samples a flop of another domain, its next stage follows
set unit_of {}
set units {}
dict for {inst root} $domain {
  set source [flop_behind [[$inst findITerm D] getNet]]
  if {$source eq "" || [dict get $domain $source] eq $root} continue
  set members [list $inst]
  set next [sole_flop_load $inst]
  if {$next ne "" && [dict get $domain $next] eq $root} { lappend members $next }
  foreach member $members { dict set unit_of $member $inst }
  dict set units $inst $members
}
dict for {inst root} $domain {
  if {![dict exists $unit_of $inst]} {
    dict set unit_of $inst $inst
    dict set units $inst [list $inst]
  }
}
puts "scan: [dict size $domain] flops, [expr {[dict size $unit_of] - [dict size $units]}] of them in synchronizer units"

# order each domain's units along horizontal bands, alternating direction, and cut into balanced chains
set band [expr {10.0 * $dbu}]
set report [open $::env(FLOW_RESULTS)/scan_chains.txt w]
dict for {root bits} $chains {
  set keyed {}
  set flop_total 0
  dict for {head members} $units {
    if {[dict get $domain $head] ne $root} continue
    lassign [$head getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    incr flop_total [llength $members]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set chain_count [llength $bits]
  set target [expr {double($flop_total) / $chain_count}]
  set chain_index 0
  set chain_members [lrepeat $chain_count {}]
  set filled 0
  foreach members $ordered {
    if {$filled >= ($chain_index + 1) * $target && $chain_index < $chain_count - 1} { incr chain_index }
    lset chain_members $chain_index [concat [lindex $chain_members $chain_index] $members]
    incr filled [llength $members]
  }

  foreach bit $bits flops $chain_members {
    if {![llength $flops]} { error "scan: chain $bit on $root is empty" }
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]

    # scan input to the first flop, each QN to the next SI, the last QN to the scan output
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    set position 0
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      puts $report "$bit $root $position [$flop getName]"
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $net
      }
      incr position
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $tied
    $scan_out connect $net
    puts "scan: chain $bit on $root holds [llength $flops] flops"
  }
}
close $report

# drop tie cells left without a load by the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
