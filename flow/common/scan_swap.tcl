source [file dirname [info script]]/libraries.tcl
open_stage 02_spare_cells
suppress_message PPL 70

# Synthesis maps to plain flops, and the flow's own scan insertion fails on ASAP7, so every flop
# becomes its scan twin here: D, CLK and QN keep their nets, SE takes scan_en, SI waits for stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge size flavour]} continue
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

global_connect
write_db $::env(FLOW_RESULTS)/03_scan.odb
