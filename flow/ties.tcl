# tie cells by group
# Synthesis leaves one tie-high and one tie-low cell for the whole chip, almost all of it on the SRAMs'
# unused test and mask pins. Repair would give each of these 1,540 pins a tie cell of its own, so each tie
# here takes up to tie_fanout neighbouring pins of one instance, the library's fanout limit. Repair would
# still split a tie into an SRAM pin by pin, so each tie of an SRAM and its net are marked do-not-touch.
set tie_fanout 8
set tie_count 0
set tie_pins 0

proc pin_position {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![regexp {^sg13g2_tie(lo|hi)$} [$master getName] -> level]} continue
  set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue

  # loads by owner, in order along the owner's edge
  set owners {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "logic"}]
    dict lappend owners $owner $iterm
  }
  if {[dict size $owners] == 1 && [llength [lindex [dict values $owners] 0]] <= $tie_fanout} continue

  dict for {owner iterms} $owners {
    set ordered [lsort -command {apply {{a b} {
      lassign [pin_position $a] ax ay
      lassign [pin_position $b] bx by
      expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
    }}} $iterms]
    # Along an SRAM edge each tie takes every other pin of a run, so that no two of its pins are neighbours.
    # The router otherwise joined neighbouring pins with a jog on Metal2 inside the SRAM's outline.
    set groups {}
    if {$owner eq "logic"} {
      for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
        lappend groups [lrange $ordered $first [expr {$first + $tie_fanout - 1}]]
      }
    } else {
      for {set first 0} {$first < [llength $ordered]} {incr first [expr {2 * $tie_fanout}]} {
        set run [lrange $ordered $first [expr {$first + 2 * $tie_fanout - 1}]]
        foreach parity {0 1} {
          set group [lmap {even odd} $run { expr {$parity ? ($odd eq "" ? [continue] : $odd) : $even} }]
          if {[llength $group]} {
            lappend groups $group
          }
        }
      }
    }
    foreach group $groups {
      set name tie_${level}_$tie_count
      set cell [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      [$cell findITerm [[$output getMTerm] getName]] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      if {$owner ne "logic"} {
        $cell setDoNotTouch 1
        $group_net setDoNotTouch 1
      }
      incr tie_count
      incr tie_pins [llength $group]
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "ties: $tie_pins pins on $tie_count tie cells of up to $tie_fanout pins"
