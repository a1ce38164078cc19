# Supply connection check

# Stop on any instance whose supply pins are not on VDD and VSS.
proc supply_check {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "supply_check: [llength $open] supply pins unconnected: [lrange $open 0 4]"
  }
  puts "supply_check: every supply pin of [llength [$block getInsts]] instances is connected"
}
