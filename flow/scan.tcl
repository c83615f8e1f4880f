source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/1_floorplan.odb

# Every flop becomes its scan twin with the same name. The scan enable comes from the scan_en pad, and the
# scan data input holds the flop's own output until the chains are stitched after global placement.
# The swap runs by script before the power grid, because scan insertion in the router crashes once the
# grid is built.
set block [ord::get_db_block]
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $plain]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_q]
  }
  [$twin findITerm SCD] connect [$output getNet]
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops"

write_db $::env(FLOW_BUILD)/2_scan.odb
write_def $::env(FLOW_BUILD)/2_scan.def
