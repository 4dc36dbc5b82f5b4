source [file dirname [info script]]/eco_library.tcl
open_routed metal_eco_base
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Metal-only ECO on the routed database: the change (flow/backend/eco_change.py writes it from two
# netlists) names cells to add, pins to move to another net and cells to take out of function. An
# added cell takes the nearest unused spare of its function, and only pins change their nets: no
# cell is added, moved, resized or removed, and the fillers stay where they are.
set change_file $::env(FLOW_RESULTS)/change.txt

# database names escape the brackets of a bus bit, which the change's netlist names leave bare
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

# function of a cell: NAND2xp33_ASAP7_75t_R and NAND2x1p5_ASAP7_75t_SL are both NAND2
proc cell_function {master_name} {
  if {[regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_(R|L|SL)$} $master_name -> function]} { return $function }
  return $master_name
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}
}

# a spare is unused while none of its outputs drives a load
proc spare_unused {inst} {
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { return 0 }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the change, one statement a line:
#   add NAME MASTER PIN=NET ...    a cell of the new netlist, mapped onto a spare of MASTER's function
#   connect INSTANCE PIN NET       a pin moved to another net, made when it does not exist
#   disconnect INSTANCE PIN        a pin left open
#   remove INSTANCE                a cell out of function: its outputs are left open
#   base SHA256                    the base netlist, which make checks before this stage
set adds {}
set edits {}
set word_counts {add 3 connect 4 disconnect 3 remove 2 base 2}
set channel [open $change_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} continue
  set verb [lindex $words 0]
  if {![dict exists $word_counts $verb] || ($verb eq "add" && [llength $words] < 3)
      || ($verb ne "add" && [llength $words] != [dict get $word_counts $verb])} {
    error "metal_eco: line $line_number of the change: $line"
  }
  if {$verb eq "base"} continue
  if {$verb eq "add"} {
    set connections {}
    foreach word [lrange $words 3 end] {
      if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} { error "metal_eco: line $line_number: $word is no PIN=NET" }
      dict set connections $pin $net
    }
    lappend adds [list [lindex $words 1] [lindex $words 2] $connections]
  } else {
    lappend edits $words
  }
}
close $channel
puts "metal_eco: [llength $adds] cells to add, [llength $edits] edits"

# unused spares by function
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![spare_unused $inst]} continue
  dict lappend spares [cell_function [[$inst getMaster] getName]] $inst
}
dict for {function insts} $spares { puts "metal_eco: [llength $insts] unused spares of $function" }

# Each added cell goes to the spare nearest the cells on its nets, counting the pins that the
# change moves onto them. A cell whose nets are all new is placed after the cells that it joins,
# from where they went.
set moved_onto {}
foreach edit $edits {
  if {[lindex $edit 0] eq "connect"} { dict lappend moved_onto [lindex $edit 3] [lindex $edit 1] }
}
set mapped {}
set pending $adds
while {[llength $pending]} {
  set left {}
  foreach add $pending {
    lassign $add name master_name connections
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {pin net_name} $connections {
      set net [find_net $net_name]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getInst] getName] ni [dict values $mapped]} continue
          lassign [$iterm getAvgXY] found x y
          if {!$found} continue
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {[dict exists $moved_onto $net_name]} {
        foreach moved [dict get $moved_onto $net_name] {
          set inst [find_inst $moved]
          if {$inst eq "NULL"} continue
          lassign [inst_centre $inst] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach {other spare} $mapped {
        set other_add [lsearch -exact -inline -index 0 $adds $other]
        if {$net_name ni [dict values [lindex $other_add 2]]} continue
        lassign [inst_centre [$block findInst $spare]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {!$count} {
      lappend left $add
      continue
    }
    set function [cell_function $master_name]
    if {![dict exists $spares $function] || ![llength [dict get $spares $function]]} {
      error "metal_eco: no unused spare of $function for $name"
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set best ""
    foreach spare [dict get $spares $function] {
      lassign [inst_centre $spare] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
    dict set mapped $name [$best getName]
    puts [format "metal_eco: %s (%s) on %s (%s), %.1f um from its nets' centre" $name $master_name [$best getName] \
      [[$best getMaster] getName] [expr {$best_distance / double($dbu)}]]
  }
  if {[llength $left] == [llength $pending]} {
    error "metal_eco: [lmap add $left {lindex $add 0}] join no cell of the design"
  }
  set pending $left
}

# pin moves on the routed database, in the global router's incremental mode
global_route -start_incremental
set touched {}
# Spares are dont_touch, and the database refuses to connect a pin of such a cell (ODB-0369), so the
# mark of the cell and of both nets is lifted for the move and set again after it.
proc move_pin {iterm net_name} {
  global block touched
  set net NULL
  if {$net_name ne ""} {
    set net [find_net $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  }
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object eq "NULL"} continue
    lappend marked $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend touched [$net getName]
  }
  foreach {mark object} [lreverse $marked] { $object setDoNotTouch $mark }
}

proc change_iterm {name pin} {
  global mapped
  set inst [expr {[dict exists $mapped $name] ? [find_inst [dict get $mapped $name]] : [find_inst $name]}]
  if {$inst eq "NULL"} { error "metal_eco: no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_eco: no pin $pin on $name ([[$inst getMaster] getName])" }
  return $iterm
}

foreach add $adds {
  lassign $add name master_name connections
  dict for {pin net_name} $connections {
    move_pin [change_iterm $name $pin] $net_name
  }
}
foreach edit $edits {
  lassign $edit verb name pin net_name
  switch $verb {
    connect { move_pin [change_iterm $name $pin] $net_name }
    disconnect { move_pin [change_iterm $name $pin] "" }
    remove {
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "metal_eco: no cell $name" }
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal]} { move_pin $iterm "" }
      }
    }
  }
}

# A touched net keeps one driver, or else has lost every pin and goes. Every input of a cell that
# the change touched is connected: a spare's inputs that the change leaves alone stay on their tie.
set routed {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    puts "metal_eco: net $name has no pins left and goes"
    odb::dbNet_destroy $net
    continue
  }
  check_one_driver $net
  lappend routed $name
}
foreach add $adds {
  set inst [find_inst [dict get $mapped [lindex $add 0]]]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal_eco: input [[$iterm getMTerm] getName] of [$inst getName] is open"
    }
  }
}
set channel [open $::env(FLOW_RESULTS)/spares_used.txt w]
dict for {name spare} $mapped { puts $channel "$name $spare [[[find_inst $spare] getMaster] getName]" }
close $channel
puts "metal_eco: [dict size $mapped] spares used, wires of [llength $routed] nets made again"

eco_reroute $routed metal_eco
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal_eco: net $name has no wire after routing"
  }
}
global_connect
check_placement -verbose
check_antennas -report_file $reports/metal_eco_antennas.rpt
write_db $::env(FLOW_RESULTS)/metal_eco.odb
