# Scan chain check

set check_failures {}

proc report_check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-10s %s" $name $detail]
  } else {
    puts [format "FAIL  %-10s %s" $name $detail]
    lappend ::check_failures $name
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# A buffer or inverter passes the chain on. Its inversion counts.
proc pass_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return 0
  }
  if {[string match INV* $master]} {
    return 1
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the chain targets that a net reaches through buffers: scan inputs
# of scan flops and scan output ports, each with its inversion.
proc chain_targets {net parity depth} {
  set targets {}
  if {$net eq "NULL" || $depth > 32} {
    return $targets
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {$pin eq "SI"} {
        lappend targets [list flop $inst $parity]
      }
      continue
    }
    set inverting [pass_cell $inst]
    if {$inverting eq ""} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    lappend targets {*}[chain_targets [$output getNet] [expr {$parity ^ $inverting}] [expr {$depth + 1}]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend targets [list port $bterm $parity]
    }
  }
  return $targets
}

# Find the input port behind a pin, through buffers, inverters and clock gates.
# The block's scan enable reaches the east strip through about 70 repeaters.
proc source_port {iterm} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# apply one fault for the bad-input run
proc apply_fault {block fault} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  switch $fault {
    break {
      # tie one flop's scan input to its own output
      set si [$victim findITerm SI]
      $si disconnect
      $si connect [[$victim findITerm QN] getNet]
    }
    swap {
      # exchange the nets of two scan outputs
      set first [$block findBTerm "scan_out\[[lindex $::chain_list 1]\]"]
      set second [$block findBTerm "scan_out\[[lindex $::chain_list 2]\]"]
      set first_net [$first getNet]
      set second_net [$second getNet]
      $first disconnect
      $second disconnect
      $first connect $second_net
      $second connect $first_net
    }
    enable {
      # move one flop's enable to a net of its own
      set se [$victim findITerm SE]
      $se disconnect
      $se connect [odb::dbNet_create $block fault_scan_enable]
    }
    clock {
      # clock one flop from a new input port
      set net [odb::dbNet_create $block fault_clock]
      set bterm [odb::dbBTerm_create $net fault_clock]
      $bterm setIoType INPUT
      set clock_pin [$victim findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    length {
      set ::env(CHAIN_MAX) 500
    }
    default {
      error "unknown fault $fault"
    }
  }
  puts "check_scan_chains: fault $fault applied"
}

# read the inputs
if {[catch {
  set db_file [setting CHAIN_DB]
  set ports [setting CHAIN_PORTS]
  read_db $db_file
} message]} {
  puts "FAIL  inputs     $message"
  exit 1
}
set clock_port clk
if {[info exists ::env(CHAIN_CLOCK)]} {
  set clock_port $::env(CHAIN_CLOCK)
}

# chain ports and their clocks
# CHAIN_LIST names the chains' port indices (0 to CHAIN_PORTS - 1 by
# default), and CHAIN_CLOCKS the clock port of each, in the same order.
set chain_list {}
for {set chain 0} {$chain < $ports} {incr chain} {
  lappend chain_list $chain
}
if {[info exists ::env(CHAIN_LIST)] && $::env(CHAIN_LIST) ne ""} {
  set chain_list $::env(CHAIN_LIST)
}
set chain_clocks [lrepeat [llength $chain_list] $clock_port]
if {[info exists ::env(CHAIN_CLOCKS)] && $::env(CHAIN_CLOCKS) ne ""} {
  set chain_clocks $::env(CHAIN_CLOCKS)
}
if {[llength $chain_list] != $ports || [llength $chain_clocks] != $ports} {
  puts "FAIL  inputs     CHAIN_LIST and CHAIN_CLOCKS must name $ports chains"
  exit 1
}
set enable_port scan_en
set block [ord::get_db_block]
puts "check_scan_chains: $db_file, $ports chains"

# faults and the checks that must catch them
set fault ""
set expected ""
if {[info exists ::env(CHAIN_FAULT)] && $::env(CHAIN_FAULT) ne ""} {
  set fault $::env(CHAIN_FAULT)
  set expected [dict get {break chains swap ends enable enable clock clock length length} $fault]
  apply_fault $block $fault
}

# collect the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# trace each chain from its input port
set broken {}
set misrouted {}
set lengths {}
set parities {}
foreach chain $chain_list {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$input getNet]
  set parity 0
  set count 0
  set end ""
  while {1} {
    set targets [chain_targets $net $parity 0]
    if {[llength $targets] != 1} {
      lappend broken "chain $chain splits or stops after $count flops ([llength $targets] targets)"
      break
    }
    lassign [lindex $targets 0] kind object parity
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      lappend broken "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name [expr {[lsearch -exact $chain_list $chain] + 1}]
    incr count
    # QN inverts each stage.
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend misrouted "chain $chain ends at $end"
  }
  lappend lengths $count
  lappend parities [expr {$parity ? "inverting" : "non-inverting"}]
}
set unchained {}
dict for {name chain} $scan_flops {
  if {!$chain} {
    lappend unchained $name
  }
}
report_check chains [expr {![llength $broken] && ![llength $unchained]}] \
  "[dict size $scan_flops] scan flops, [llength $unchained] off the chains, [llength $broken] breaks [lrange $broken 0 2] [lrange $unchained 0 2]"
report_check ends [expr {![llength $misrouted] && ![llength $broken]}] \
  "$ports chains from scan_in to scan_out, [llength $misrouted] misrouted [lrange $misrouted 0 2]"
set limit [setting CHAIN_MAX]
set longest [tcl::mathfunc::max 0 {*}$lengths]
report_check length [expr {$longest <= $limit && [llength $lengths] == $ports}] \
  "flops per chain {$lengths}, limit $limit; chains {$parities}"

# enable and clock of every scan flop
# A flop on a chain must be clocked from its chain's clock, and one off the
# chains (already a failure above) from the first chain's.
set off_enable {}
set off_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[source_port [$inst findITerm SE]] ne $enable_port} {
    lappend off_enable [$inst getName]
  }
  set position [dict get $scan_flops [$inst getName]]
  set expected_clock [lindex $chain_clocks [expr {max($position, 1) - 1}]]
  if {[source_port [$inst findITerm CLK]] ne $expected_clock} {
    lappend off_clock [$inst getName]
  }
}
report_check enable [expr {![llength $off_enable]}] \
  "[llength $off_enable] scan flops not on $enable_port [lrange $off_enable 0 2]"
report_check clock [expr {![llength $off_clock]}] \
  "[llength $off_clock] scan flops not clocked from their chain's clock ([lsort -unique $chain_clocks]) [lrange $off_clock 0 2]"

# verdict
if {$fault ne ""} {
  if {$expected in $check_failures} {
    puts "SEEN  fault $fault: $expected failed"
    exit 0
  }
  puts "MISS  fault $fault: $expected passed"
  exit 1
}
if {[llength $check_failures]} {
  puts "check_scan_chains: [llength $check_failures] checks failed"
  exit 1
}
puts "check_scan_chains: all checks passed"
