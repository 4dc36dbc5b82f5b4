# timing on the routed wires, one extraction read at both corners
proc read_extracted {name} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_RESULTS)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_RESULTS)/$name.spef
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The database is saved by eco_apply.tcl from the routed database itself, since an extraction in the
# session drops the router's patch shapes from what it would write.
proc write_swaps {masters_before} {
  set channel [open $::env(FLOW_RESULTS)/eco_swaps.txt w]
  dict for {name master_name} [cell_masters] {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master_name} {
      puts $channel "$name $master_name"
    }
  }
  close $channel
}

# cells along the paths of the failing endpoints, the endpoint's own register left out
proc failing_path_cells {path_delay count} {
  set cells {}
  foreach end [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count $count \
      -endpoint_path_count 1 -slack_max 0] {
    foreach pin [lrange [[$end path] pins] 0 end-1] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        lappend cells [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $cells]
}
