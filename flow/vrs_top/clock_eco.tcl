# Block clock ECO on the routed database

source [file join [file dirname [info script]] clock_groups.tcl]

foreach name {ECO_MODE ECO_ODB ECO_SPEF TOP_SDC_FILE TOP_TILE_CLOCK_MEANS ECO_OUTPUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_eco: $name is not set"
  }
}
set eco_mode $::env(ECO_MODE)
if {$eco_mode ni {edit check}} {
  error "clock_eco: ECO_MODE is $eco_mode, expected edit or check"
}
set output_dir $::env(ECO_OUTPUT_DIR)
file mkdir $output_dir

# windows
# At SS and at FF the eight tiles' mean register arrivals must lie within
# 10 ps of one another, and every spine register on clk within 20 ps of
# the tiles' mean. The flat spread over every clk register, tile registers
# included, must stay at 100 ps or less.
set ::tile_window 10.0
set ::register_window 20.0
set ::flat_limit 100.0

# read the routed block at both corners
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The nets that the edits change are estimated until the route, so the
# estimate is set up as in the tree stage before the SPEF is read.
source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_pair_rc clock_eco
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source [file join [file dirname [info script]] tile_source.tcl]
check_tile_source $::env(TOP_TILE_CLOCK_MEANS) [tile_source_views]
set ::tile_means [read_tile_means $::env(TOP_TILE_CLOCK_MEANS)]
set ::tile_spread [read_tile_spread $::env(TOP_TILE_CLOCK_MEANS)]
set block [ord::get_db_block]

# Return the spine's clk registers as a list of {pin group gate times} and
# the tiles as a dict of instance to {column times}, with times a dict by
# corner in ps. A tile's time is its clk pin plus the tile's own mean.
proc clock_registers {} {
  array unset ::clock_group_cache
  array unset ::clock_gate_cache
  lassign [::clock_arrival::measure clk] name pins means
  set spine {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    set group [group_of_net $net]
    if {$group eq ""} {
      set group other
    }
    set times [dict map {corner time} $corners {sta::time_sta_ui $time}]
    lappend spine [list [get_full_name $pin] $group [gate_of_net $net] $times]
  }
  set tiles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column [tile_column $inst]
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set times [dict map {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      expr {[sta::time_sta_ui $time] + [dict get $::tile_means $corner]}
    }]
    dict set tiles [$inst getName] [list $column $times]
  }
  if {[dict size $tiles] != 8} {
    error "clock_eco: [dict size $tiles] tiles on clk, expected 8"
  }
  return [list $spine $tiles]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the figures of REGISTERS by corner: the tiles' mean, least and
# greatest tile, the spine registers' worst offsets from the tiles' mean,
# the flat spread, and each group's mean.
proc clock_figures {registers} {
  lassign $registers spine tiles
  set figures [dict create]
  foreach corner {slow fast} {
    set tile_times [lmap {inst entry} $tiles {dict get [lindex $entry 1] $corner}]
    set tiles_mean [mean $tile_times]
    set offsets [lmap entry $spine {expr {[dict get [lindex $entry 3] $corner] - $tiles_mean}}]
    lassign [dict get $::tile_spread $corner] early late
    set tile_mean [dict get $::tile_means $corner]
    set spine_times [lmap entry $spine {dict get [lindex $entry 3] $corner}]
    set earliest [tcl::mathfunc::min {*}$spine_times {*}[lmap time $tile_times {expr {$time - $tile_mean + $early}}]]
    set latest [tcl::mathfunc::max {*}$spine_times {*}[lmap time $tile_times {expr {$time - $tile_mean + $late}}]]
    set groups [dict create]
    foreach entry $spine {
      dict lappend groups [lindex $entry 1] [dict get [lindex $entry 3] $corner]
    }
    dict for {inst entry} $tiles {
      dict lappend groups tiles_[lindex $entry 0] [dict get [lindex $entry 1] $corner]
      dict lappend groups $inst [dict get [lindex $entry 1] $corner]
    }
    dict set figures $corner [dict create tiles_mean $tiles_mean \
      tile_low [tcl::mathfunc::min {*}$tile_times] tile_high [tcl::mathfunc::max {*}$tile_times] \
      early [tcl::mathfunc::min {*}$offsets] late [tcl::mathfunc::max {*}$offsets] \
      flat [expr {$latest - $earliest}] tile_own [expr {$late - $early}] \
      groups [dict map {group values} $groups {mean $values}] counts [dict map {group values} $groups {llength $values}]]
  }
  return $figures
}

# Print the figures under LABEL and return the list of windows missed.
proc report_figures {label figures} {
  set missed {}
  foreach corner {slow fast} {
    set values [dict get $figures $corner]
    dict with values {
      set tile_share [expr {$tile_high - $tile_low}]
      puts [format "clock_eco: %s %s tiles' mean %.1f ps, tiles %.1f to %.1f ps (%.1f ps apart)" \
        $label $corner $tiles_mean $tile_low $tile_high $tile_share]
      puts [format "clock_eco: %s %s spine registers %+.1f to %+.1f ps from the tiles' mean, tile's own spread %.1f ps, flat spread %.1f ps" \
        $label $corner $early $late $tile_own $flat]
      foreach group [lsort [dict keys $groups]] {
        puts [format "clock_eco: %s %s %-18s %4d registers %6.1f ps (%+.1f)" $label $corner $group \
          [dict get $counts $group] [dict get $groups $group] [expr {[dict get $groups $group] - $tiles_mean}]]
      }
      if {$tile_share > $::tile_window} {
        lappend missed [format "%s tiles %.1f ps apart" $corner $tile_share]
      }
      if {max(-$early, $late) > $::register_window} {
        lappend missed [format "%s spine register %.1f ps from the tiles' mean" $corner [expr {max(-$early, $late)}]]
      }
      if {$flat > $::flat_limit} {
        lappend missed [format "%s flat spread %.1f ps (the tile's own %.1f ps)" $corner $flat $tile_own]
      }
    }
  }
  return $missed
}

set registers [clock_registers]
set before [clock_figures $registers]
set missed [report_figures before $before]

# check mode
if {$eco_mode eq "check"} {
  if {[llength $missed]} {
    error "clock_eco: outside the windows: [join $missed {, }]"
  }
  puts "clock_eco: every window met"
  exit 0
}

# chains
# Each knob is a chain of pads: behind a tap (the tap's whole column), on a
# column's tiles, on a tap's spine logic, on its gates or its free
# registers, and in front of a clock gate. A net chain's pads are named
# after the net they drive (NET_pad_N), a gate's are clk_gate_pad_N, and
# the ECO's own take eco_pad in place of pad. The ECO's names never reuse
# a name of the input, so no section of its SPEF can fall on a new net.

# Return the pads of the net chain NAME, nearest the net first.
proc net_chain_pads {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set pads {}
  while 1 {
    set inst [[net_driver $net] getInst]
    if {![regexp "^${name}_(eco_)?pad_\\d+\$" [$inst getName]] || [$inst findITerm A] eq "NULL"} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# Return the pads in front of the gate GATE, nearest the gate first.
proc gate_chain_pads {gate} {
  set net [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
  set pads {}
  while 1 {
    set inst [[net_driver $net] getInst]
    if {![regexp {^clk_gate_(eco_)?pad_\d+$} [$inst getName]]} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

proc chain_pads {knob} {
  lassign $knob kind name
  switch $kind {
    gate {return [gate_chain_pads $name]}
    icg {return [list [[ord::get_db_block] findInst $name]]}
    default {return [net_chain_pads $name]}
  }
}

# Return the clock arrival at an instance's output by corner, in ps. The
# arrivals are brought up to date first, since an edit leaves them stale.
proc output_arrival {inst} {
  sta::worst_slack_cmd max
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [dict map {corner time} $times {sta::time_sta_ui $time}]
}

# Return the delay of each pad of KNOB that drives a small load, as a
# list of dicts by corner. A net chain's last pad drives the net itself and
# is left out. A gate's pads all count, the last one driving the gate.
proc chain_steps {knob} {
  set pads [chain_pads $knob]
  set steps {}
  for {set index [expr {[lindex $knob 0] eq "gate" ? 0 : 1}]} {$index < [llength $pads]} {incr index} {
    set pad [lindex $pads $index]
    set late [output_arrival $pad]
    set early [output_arrival [[net_driver [[$pad findITerm A] getNet]] getInst]]
    lappend steps [dict map {corner value} $late {expr {$value - [dict get $early $corner]}}]
  }
  return $steps
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# the knobs and their measured steps
# Every new pad is a copy of the chain's own master (BUFx12 on the nets,
# BUFx4 on the tiles and in front of gates). A pad's step is the median
# over every pad of its master that drives a small load.
set knobs {}
foreach tap {column_0 column_1 column_2 column_3 strip} {
  lappend knobs [list net clk_${tap}_tap BUFx12] [list net clk_$tap BUFx12] \
    [list net clk_${tap}_gates BUFx12] [list net clk_${tap}_free BUFx12]
}
for {set column 0} {$column < 4} {incr column} {
  lappend knobs [list net clk_tiles_$column BUFx4]
}
# A clock gate is also a knob of its own, swapped between LVT and RVT for
# a step finer than a pad.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+)_ASAP7_75t_[LR]$} $master -> size] && [group_of_net [[$inst findITerm CLK] getNet]] ne ""} {
    lappend knobs [list gate [$inst getName] BUFx4] [list icg [$inst getName] $size]
  }
}
set knobs [lmap knob $knobs {
  if {[lindex $knob 0] eq "net" && [$block findNet [lindex $knob 1]] eq "NULL"} continue
  set knob
}]
set samples [dict create]
foreach knob $knobs {
  if {[lindex $knob 0] eq "icg"} continue
  foreach step [chain_steps $knob] {
    dict lappend samples [lindex $knob 2] $step
  }
}
set ::pad_step [dict create]
foreach size {BUFx12 BUFx4} {
  if {![dict exists $samples $size] || [llength [dict get $samples $size]] < 3} {
    error "clock_eco: fewer than three $size pads drive a small load, so the pad step cannot be measured"
  }
  foreach corner {slow fast} {
    dict set ::pad_step $size $corner [median [lmap step [dict get $samples $size] {dict get $step $corner}]]
  }
  puts [format "clock_eco: %s pad step %.1f ps at SS and %.1f ps at FF, median of %d" $size \
    [dict get $::pad_step $size slow] [dict get $::pad_step $size fast] [llength [dict get $samples $size]]]
}

# Swap INST to the master MASTER (the same cell at another threshold
# voltage). The outlines and pins are equal, so no wire changes.
proc swap_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# measure a swap to RVT
# One pad of each size that drives a small load is swapped, timed and
# swapped back.
set ::swap_step [dict create]
set sizes [lsort -unique [lmap knob $knobs {lindex $knob 2}]]
foreach size $sizes {
  set found ""
  foreach knob $knobs {
    if {[lindex $knob 2] ne $size} continue
    set pads [chain_pads $knob]
    set first [expr {[lindex $knob 0] eq "net" ? 1 : 0}]
    if {[llength $pads] > $first} {
      set found [lindex $pads $first]
      break
    }
  }
  if {$found eq ""} {
    error "clock_eco: no $size pad drives a small load, so the swap cannot be measured"
  }
  set original [[$found getMaster] getName]
  swap_master $found ${size}_ASAP7_75t_L
  set lvt [output_arrival $found]
  swap_master $found ${size}_ASAP7_75t_R
  set rvt [output_arrival $found]
  swap_master $found $original
  foreach corner {slow fast} {
    dict set ::swap_step $size $corner [expr {[dict get $rvt $corner] - [dict get $lvt $corner]}]
  }
  puts [format "clock_eco: %s to RVT %.1f ps at SS and %.1f ps at FF, on %s" $size \
    [dict get $::swap_step $size slow] [dict get $::swap_step $size fast] [$found getName]]
}

# Return the shift by corner of COUNT pads and SWAPS swaps to RVT (negative:
# pads off, or pads back to LVT) of size SIZE.
proc knob_shift {size count swaps} {
  set result {}
  foreach corner {slow fast} {
    set value [expr {$swaps * [dict get $::swap_step $size $corner]}]
    if {$count} {
      set value [expr {$value + $count * [dict get $::pad_step $size $corner]}]
    }
    dict set result $corner $value
  }
  return $result
}

# Return the choices of a knob as {count swaps shift edits}, within the
# pads it has. A pad added is LVT. Swaps act only on a chain that loses no
# pad, so that they never fall on a pad that comes off.
proc knob_choices {knob} {
  lassign $knob kind name size
  set pads [chain_pads $knob]
  set low [llength [lsearch -all -regexp [lmap pad $pads {[$pad getMaster] getName}] {_L$}]]
  set high [expr {[llength $pads] - $low}]
  set choices {}
  if {$kind eq "icg"} {
    for {set swaps [expr {-$high}]} {$swaps <= $low} {incr swaps} {
      lappend choices [list 0 $swaps [knob_shift $size 0 $swaps] [expr {abs($swaps)}]]
    }
    return $choices
  }
  for {set count [expr {-[llength $pads]}]} {$count <= 4} {incr count} {
    if {$count < 0} {
      lappend choices [list $count 0 [knob_shift $size $count 0] [expr {-$count}]]
      continue
    }
    for {set swaps [expr {-$high}]} {$swaps <= $low} {incr swaps} {
      lappend choices [list $count $swaps [knob_shift $size $count $swaps] [expr {$count + abs($swaps)}]]
    }
  }
  return $choices
}

# Return the worst distance from zero, over both corners, of the ranges
# RANGES (a dict by corner of {low high}) moved by SHIFT.
proc range_error {ranges shift} {
  set error 0.0
  foreach corner {slow fast} {
    lassign [dict get $ranges $corner] low high
    set error [expr {max($error, abs($low + [dict get $shift $corner]), abs($high + [dict get $shift $corner]))}]
  }
  return $error
}

proc add_shifts {args} {
  set result {slow 0.0 fast 0.0}
  foreach shift $args {
    set result [dict map {corner value} $result {expr {$value + [dict get $shift $corner]}}]
  }
  return $result
}

# Return the choice among CHOICES (each ending in its shift and edits)
# that brings RANGES closest to zero after BASE, fewest edits among those
# within a picosecond of the least error. Where no change leaves RANGES
# within GOOD of zero, the choice is no change.
proc best_choice {choices ranges base {good 0.0}} {
  if {[range_error $ranges $base] <= $good} {
    foreach choice $choices {
      if {[lindex $choice end] == 0} {
        return $choice
      }
    }
  }
  set scored {}
  foreach choice $choices {
    lappend scored [list [range_error $ranges [add_shifts $base [lindex $choice end-1]]] [lindex $choice end] $choice]
  }
  set least [tcl::mathfunc::min {*}[lmap entry $scored {lindex $entry 0}]]
  set kept [lmap entry $scored {if {[lindex $entry 0] > $least + 1.0} continue; set entry}]
  return [lindex [lsort -integer -index 1 [lsort -real -index 0 $kept]] 0 2]
}

set ::knob_by_name [dict create]
foreach knob $knobs {
  dict set ::knob_by_name [expr {[lindex $knob 0] eq "icg" ? "icg:[lindex $knob 1]" : [lindex $knob 1]}] $knob
}

# Return the choices of the knob NAME, or only no change where the block
# has no such chain.
proc choices_of {name} {
  if {![dict exists $::knob_by_name $name]} {
    return [list [list 0 0 {slow 0.0 fast 0.0} 0]]
  }
  return [knob_choices [dict get $::knob_by_name $name]]
}

# Return the plan for REGISTERS and their FIGURES, a dict of knob name to
# {count swaps}, with a count of pads to add (negative: to take off) and
# a count of swaps to RVT (negative: back to LVT).
proc plan_edits {registers figures} {
  # offsets to plan on
  # Each group's registers are spread around their mean, so a group is
  # judged by its earliest and latest register at each corner.
  set spine_ranges [dict create]
  foreach entry [lindex $registers 0] {
    lassign $entry pin group gate times
    set key [list $group $gate]
    foreach corner {slow fast} {
      set offset [expr {[dict get $times $corner] - [dict get $figures $corner tiles_mean]}]
      if {[dict exists $spine_ranges $key $corner]} {
        lassign [dict get $spine_ranges $key $corner] low high
        dict set spine_ranges $key $corner [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
      } else {
        dict set spine_ranges $key $corner [list $offset $offset]
      }
    }
  }
  set tile_ranges [dict create]
  dict for {inst entry} [lindex $registers 1] {
    lassign $entry column times
    foreach corner {slow fast} {
      set offset [expr {[dict get $times $corner] - [dict get $figures $corner tiles_mean]}]
      if {[dict exists $tile_ranges $column $corner]} {
        lassign [dict get $tile_ranges $column $corner] low high
        dict set tile_ranges $column $corner [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
      } else {
        dict set tile_ranges $column $corner [list $offset $offset]
      }
    }
  }
  # plan the tile columns
  # Each column's tiles go to the tiles' mean by the tap's chain and the
  # tiles' chain together. The mean moves with them, so the plan is made
  # twice, the second time on the moved mean.
  set plan [dict create]
  set moved {slow 0.0 fast 0.0}
  for {set pass 0} {$pass < 2} {incr pass} {
    set column_shifts [dict create]
    dict for {column ranges} $tile_ranges {
      set choices {}
      foreach first [choices_of clk_column_${column}_tap] {
        foreach second [choices_of clk_tiles_$column] {
          lappend choices [list $first $second [add_shifts [lindex $first 2] [lindex $second 2]] \
            [expr {[lindex $first 3] + [lindex $second 3]}]]
        }
      }
      set base [dict map {corner value} $moved {expr {-$value}}]
      set choice [best_choice $choices $ranges $base [expr {$::tile_window / 2 - 1.0}]]
      dict set plan clk_column_${column}_tap [lrange [lindex $choice 0] 0 1]
      dict set plan clk_tiles_$column [lrange [lindex $choice 1] 0 1]
      dict set column_shifts $column [list [lindex $choice 0 2] [lindex $choice 2]]
    }
    set moved [dict create]
    foreach corner {slow fast} {
      set values {}
      dict for {column ranges} $tile_ranges {
        lassign [dict get $ranges $corner] low high
        lappend values [expr {($low + $high) / 2 + [dict get [lindex [dict get $column_shifts $column] 1] $corner]}]
      }
      dict set moved $corner [mean $values]
    }
  }
  puts [format "clock_eco: planned tiles' mean moves %+.1f ps at SS and %+.1f ps at FF" [dict get $moved slow] [dict get $moved fast]]

  # plan the spine
  # For each tap the spine chain, then the free and gates chains, then each
  # gate's own chain are chosen against the moved tiles' mean, the tap's
  # chain already fixed by its tiles.
  foreach tap {column_0 column_1 column_2 column_3 strip} {
    set tap_shift {slow 0.0 fast 0.0}
    if {[regexp {column_(\d)} $tap -> column]} {
      set tap_shift [lindex [dict get $column_shifts $column] 0]
    }
    set base [add_shifts $tap_shift [dict map {corner value} $moved {expr {-$value}}]]
    # A side without registers is held at zero, where it adds no error.
    set free_ranges {slow {0.0 0.0} fast {0.0 0.0}}
    if {[dict exists $spine_ranges [list ${tap}_free ""]]} {
      set free_ranges [dict get $spine_ranges [list ${tap}_free ""]]
    }
    set gate_keys [lsearch -all -inline -index 0 -exact [dict keys $spine_ranges] $tap]
    set union {slow {0.0 0.0} fast {0.0 0.0}}
    if {[llength $gate_keys]} {
      foreach corner {slow fast} {
        set lows [lmap key $gate_keys {lindex [dict get $spine_ranges $key $corner] 0}]
        set highs [lmap key $gate_keys {lindex [dict get $spine_ranges $key $corner] 1}]
        dict set union $corner [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
      }
    }
    # A tap whose sides are already inside the window keeps its chains.
    set best ""
    set spine_choices [choices_of clk_$tap]
    if {max([range_error $free_ranges $base], [range_error $union $base]) <= $::register_window - 2.0} {
      set spine_choices [lsearch -all -inline -index 3 -integer $spine_choices 0]
    }
    foreach spine $spine_choices {
      set spine_base [add_shifts $base [lindex $spine 2]]
      set free [best_choice [choices_of clk_${tap}_free] $free_ranges $spine_base [expr {$::register_window - 2.0}]]
      set gates [best_choice [choices_of clk_${tap}_gates] $union $spine_base [expr {$::register_window - 2.0}]]
      set error [expr {max([range_error $free_ranges [add_shifts $spine_base [lindex $free 2]]], \
        [range_error $union [add_shifts $spine_base [lindex $gates 2]]])}]
      set edits [expr {[lindex $spine 3] + [lindex $free 3] + [lindex $gates 3]}]
      if {$best eq "" || $error < [lindex $best 0] - 1.0 || ($error <= [lindex $best 0] + 1.0 && $edits < [lindex $best 1])} {
        set best [list $error $edits $spine $free $gates]
      }
    }
    lassign $best error edits spine free gates
    dict set plan clk_$tap [lrange $spine 0 1]
    dict set plan clk_${tap}_free [lrange $free 0 1]
    dict set plan clk_${tap}_gates [lrange $gates 0 1]

    # A gate whose registers are still outside the window gets its own pads
    # and its own threshold voltage.
    set gates_base [add_shifts $base [lindex $spine 2] [lindex $gates 2]]
    foreach key $gate_keys {
      set gate [lindex $key 1]
      if {$gate eq "" || [range_error [dict get $spine_ranges $key] $gates_base] <= $::register_window - 2.0} continue
      set choices {}
      foreach first [choices_of $gate] {
        foreach second [choices_of icg:$gate] {
          lappend choices [list $first $second [add_shifts [lindex $first 2] [lindex $second 2]] \
            [expr {[lindex $first 3] + [lindex $second 3]}]]
        }
      }
      set choice [best_choice $choices [dict get $spine_ranges $key] $gates_base]
      dict set plan $gate [lrange [lindex $choice 0] 0 1]
      dict set plan icg:$gate [lrange [lindex $choice 1] 0 1]
    }
  }
  return [dict filter $plan script {name choice} {expr {$choice ne {0 0}}}]
}

# Return the first number N for which BASE_eco_pad_N and BASE_eco_pad_net_N
# name nothing in the block and nothing that the input held.
proc eco_number {base} {
  set block [ord::get_db_block]
  for {set number 1} {1} {incr number} {
    set free 1
    foreach name [list ${base}_eco_pad_$number ${base}_eco_pad_net_$number] {
      if {[dict exists $::input_names $name] || [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      return $number
    }
  }
}

set ::input_names [dict create]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match *_pad_* [$object getName]]} {
    dict set ::input_names [$object getName] 1
  }
}

# edit the chains
# A net chain gains or loses its pad at the head, so that the net itself
# keeps its driver where the chain has pads, and a gate's chain at the
# gate. Each net whose pins change is listed, for the route to follow.

proc add_pad {knob} {
  lassign $knob kind name size
  set block [ord::get_db_block]
  set pads [chain_pads $knob]
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if {$kind eq "gate"} {
    set pin [[$block findInst $name] findITerm CLK]
    set net [$pin getNet]
    set number [eco_number clk_gate]
    set output [new_clock_net clk_gate_eco_pad_net_$number $net]
    set pad [odb::dbInst_create $block $master clk_gate_eco_pad_$number]
    set box [[$block findInst $name] getBBox]
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    lappend ::touched [$net getName] [$output getName]
  } else {
    set head [net_driver [expr {[llength $pads] ? [[[lindex $pads end] findITerm A] getNet] : [$block findNet $name]}]]
    set net [$head getNet]
    set number [eco_number $name]
    set stub [new_clock_net ${name}_eco_pad_net_$number $net]
    set pad [odb::dbInst_create $block $master ${name}_eco_pad_$number]
    set box [[$head getInst] getBBox]
    $head disconnect
    $head connect $stub
    [$pad findITerm A] connect $stub
    [$pad findITerm Y] connect $net
    lappend ::touched [$net getName] [$stub getName]
  }
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  lappend ::new_pads [$pad getName]
  puts "clock_eco: added [$pad getName] on $name"
}

proc remove_pad {knob} {
  lassign $knob kind name size
  set pads [chain_pads $knob]
  if {![llength $pads]} {
    error "clock_eco: no pad left on $name"
  }
  if {$kind eq "gate"} {
    set pad [lindex $pads 0]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set pin [[[ord::get_db_block] findInst $name] findITerm CLK]
    puts "clock_eco: removed [$pad getName] from $name"
    lappend ::destroyed [$output getName] [$pad getName]
    odb::dbInst_destroy $pad
    $pin disconnect
    $pin connect $input
    odb::dbNet_destroy $output
    lappend ::touched [$input getName]
  } else {
    set pad [lindex $pads end]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set head [net_driver $input]
    puts "clock_eco: removed [$pad getName] from $name"
    lappend ::destroyed [$input getName] [$pad getName]
    odb::dbInst_destroy $pad
    $head disconnect
    $head connect $output
    odb::dbNet_destroy $input
    lappend ::touched [$output getName]
  }
}

# Swap COUNT pads of the chain to RVT, or -COUNT back to LVT, nearest the
# chain's head first.
proc swap_pads {knob count} {
  lassign $knob kind name size
  set from [expr {$count > 0 ? "_L" : "_R"}]
  set to [expr {$count > 0 ? "R" : "L"}]
  set left [expr {abs($count)}]
  foreach pad [lreverse [chain_pads $knob]] {
    if {!$left} break
    if {![string match *$from [[$pad getMaster] getName]]} continue
    swap_master $pad ${size}_ASAP7_75t_$to
    puts "clock_eco: [$pad getName] on $name to ${size}_ASAP7_75t_$to"
    incr left -1
  }
  if {$left} {
    error "clock_eco: $left pads of $name could not be swapped"
  }
}

# Apply PLAN to the chains.
proc apply_plan {plan} {
  dict for {name choice} $plan {
    lassign $choice count swaps
    set knob [dict get $::knob_by_name $name]
    # Pads come off before the swaps, which act on the pads that stay.
    for {set step 0} {$step < -$count} {incr step} {
      remove_pad $knob
    }
    if {$swaps != 0} {
      swap_pads $knob $swaps
    }
    for {set step 0} {$step < $count} {incr step} {
      add_pad $knob
    }
  }
}

# Place the new pads with every other cell locked, take the wires off the
# changed nets and estimate them. The timing ECO's route routes them again
# and extraction follows. Until then each changed net is timed on the
# placement's estimate, the rest on the SPEF.
proc settle_edits {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::new_pads} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {20 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::touched [lsort -unique [lmap name $::touched {
    if {[$block findNet $name] eq "NULL"} continue
    set name
  }]]
  foreach name $::touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Print the five earliest and the five latest spine registers of
# REGISTERS at each corner, against the tiles' mean of FIGURES.
proc report_extremes {label registers figures} {
  set spine [lindex $registers 0]
  foreach corner {slow fast} {
    set mean [dict get $figures $corner tiles_mean]
    set sorted [lsort -real -index 1 [lmap entry $spine {list $entry [dict get [lindex $entry 3] $corner]}]]
    foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
      lassign $entry register time
      lassign $register pin group gate times
      set other [expr {$corner eq "slow" ? "fast" : "slow"}]
      puts [format "clock_eco: %s %s %+6.1f ps (%s %+6.1f ps) %s (%s%s)" $label $corner [expr {$time - $mean}] \
        $other [expr {[dict get $times $other] - [dict get $figures $other tiles_mean]}] $pin $group \
        [expr {$gate eq "" ? "" : ", $gate"}]]
    }
  }
}

# rounds
# Each round plans on the present timing, edits, places the new pads and
# estimates the changed nets, until the windows are met or a plan has no
# change left. The fillers come out for the new pads and go back after.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
set ::touched {}
set ::destroyed {}
set ::new_pads {}
set figures $before
report_extremes before $registers $figures
remove_fillers
for {set round 1} {$round <= $rounds && [llength $missed]} {incr round} {
  set plan [plan_edits $registers $figures]
  puts "clock_eco: round $round plan (pads, swaps to RVT): [expr {[dict size $plan] ? $plan : {no change}}]"
  if {![dict size $plan]} break
  apply_plan $plan
  settle_edits
  set registers [clock_registers]
  set figures [clock_figures $registers]
  set missed [report_figures "round $round" $figures]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set stream [open $output_dir/clock_eco_nets.txt w]
puts $stream [join $::touched \n]
close $stream
puts "clock_eco: [llength $::new_pads] pads added, [llength $::touched] nets changed, listed in clock_eco_nets.txt"

# write the SPEF without the changed and removed nets
# The timing ECO reads the edited database with this SPEF, and estimates
# the listed nets until its route. A coupling capacitance from another net
# to one of them, or to a pin of a removed pad, stays on that net as
# capacitance to ground, since the reader would not find a removed net or
# pad. Names are compared without escapes, since the SPEF escapes dots,
# slashes and brackets.
set dropped [dict create]
foreach name [concat $::touched $::destroyed] {
  dict set dropped [string map {\\ {}} $name] 1
}
set input [open $::env(ECO_SPEF) r]
set output [open $output_dir/clock_eco.spef w]
set indices [dict create]
set section ""
set skipping 0
set sections 0
set grounded 0
while {[gets $input line] >= 0} {
  if {$skipping} {
    if {[regexp {^\*END} $line]} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^\*(CAP|RES|END)} $line -> part]} {
    set section [expr {$part eq "CAP" ? "CAP" : "D_NET"}]
  } elseif {$section eq "CAP" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> number first second value]} {
    set kept {}
    foreach node [list $first $second] {
      if {![regexp {^(.*):[^:]+$} $node -> owner] || ![dict exists $indices $owner]} {
        lappend kept $node
      }
    }
    if {[llength $kept] < 2} {
      if {[llength $kept]} {
        puts $output "$number [lindex $kept 0] $value"
      }
      incr grounded
      continue
    }
  }
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
    if {$section eq "D_NET" && [regexp {^\*D_NET\s+(\S+)} $line -> key]
        && ([dict exists $indices $key] || [dict exists $dropped [string map {\\ {}} $key]])} {
      set skipping 1
      incr sections
      continue
    }
  } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    if {[dict exists $dropped [string map {\\ {}} $name]]} {
      dict set indices $index 1
    }
  }
  puts $output $line
}
close $input
close $output
puts "clock_eco: clock_eco.spef written without $sections net sections, $grounded coupling capacitances to them grounded"

# report before and after
report_extremes after $registers $figures
foreach corner {slow fast} {
  foreach figure {tile_low tile_high early late flat} {
    puts [format "clock_eco: %s %-9s before %7.1f ps, after %7.1f ps" $corner $figure \
      [dict get $before $corner $figure] [dict get $figures $corner $figure]]
  }
}

check_distinct_names clock_eco
write_db $output_dir/clock_eco.odb
if {[llength $missed]} {
  error "clock_eco: outside the windows after the edits (changed nets estimated): [join $missed {, }]"
}
puts "clock_eco: every window met after the edits, with the changed nets estimated"
