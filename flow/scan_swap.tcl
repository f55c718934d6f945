source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# plain flip-flops become scan flip-flops of the same edge, drive and threshold voltage; the chains are
# stitched after global placement, so until then each scan input reads its own flop's output
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set excepted 0
  foreach pattern $scan_exceptions {
    if {[string match $pattern $name]} {
      set excepted 1
    }
  }
  if {$excepted || ![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    lappend kept "$name ([$master getName])"
    continue
  }

  set twin [[ord::get_db] findMaster SDF$edge${drive}_ASAP7_75t_$flavour]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept"
foreach register $kept {
  puts "scan swap: kept $register"
}

save_stage 2_scan
