# A copy of the base with three faults of its spare flops, taken in the order of their names, and its chain
# record: the first is linked into chain 0 ahead of position 1, and the record lists it there, the second is
# renamed so that it reads as an ordinary flop off the chains, and the third takes its scan enable from scan_en.
source flow/libraries.tcl
source flow/views.tcl
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

set spares [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $spares] < 3} {
  error "[llength $spares] spare flops, not three or more"
}
lassign $spares linked renamed untied

# chain record, with the linked spare at position 1 of chain 0
set channel [open $::env(SPARE_CHAINS)]
set header [gets $channel]
set rows {}
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel
foreach row $rows {
  if {[lindex $row 0] == 0 && [lindex $row 1] == 1} {
    set next [lindex $row 2]
  }
}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $next} {
    set follower [$inst findITerm SCD]
  }
}

# the spare takes the scan data of the flop at position 1 and passes it on through a net of its own
set spare [$block findInst $linked]
set data [$follower getNet]
$follower disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $data
set link [odb::dbNet_create $block spare_bad_link]
[$spare findITerm Q] connect $link
$follower connect $link

set channel [open $::env(SPARE_BAD_CHAINS) w]
puts $channel $header
foreach row $rows {
  lassign $row chain position instance edge
  if {$chain == 0 && $position >= 1} {
    if {$position == 1} {
      puts $channel [join [list 0 1 $linked rise] \t]
    }
    incr position
  }
  puts $channel [join [list $chain $position $instance $edge] \t]
}
close $channel

[$block findInst $renamed] rename unscanned_flop

set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_enable [[$block findInst $untied] findITerm SCE]
$scan_enable disconnect
$scan_enable connect $enable

puts "spare bad case: $linked ahead of $next on chain 0, $renamed renamed unscanned_flop, $untied on [$enable getName]"
write_def $::env(SPARE_BAD_DEF)
write_db $::env(SPARE_BAD_DB)
