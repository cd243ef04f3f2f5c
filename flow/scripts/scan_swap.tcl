source [file dirname [info script]]/common.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if { $level == "bsm_top" } {
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $::env(BUILD_DIR)/bsm_lane/bsm_lane.lef
}
read_verilog $build/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "no scan_en net in $level"
}

# SWAP
# SDFH has the same D, CLK and QN as DFFHQN, so a swap keeps the function
# with SE low. SI is tied to the flop's own QN until the chains are stitched,
# which holds the flop in shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [regexp -nocase {sync|div} $name] } {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# REPORT
set plain 0
foreach inst [$block getInsts] {
  if { [string match DFFHQ* [[$inst getMaster] getName]] } {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept by name"
puts "kept: [join [lsort $kept] {, }]"
if { $plain != [llength $kept] } {
  error "[expr {$plain - [llength $kept]}] DFFHQ flops left unswapped"
}

write_db $build/2_1_scan.odb
