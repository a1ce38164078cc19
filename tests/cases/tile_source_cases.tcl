# Planted cases of the tile-run check

source [file join [file dirname [info script]] .. .. flow vrs_top tile_source.tcl]

set root [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] tile_source_cases.[pid]]
file delete -force $root
file mkdir $root

# Write TEXT to NAME under the case folder and return its path.
proc write_case_file {name text} {
  set path [file join $::root $name]
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  return $path
}

# build one tile run: a database, its views and their record
set odb [write_case_file tile.odb "tile database, run A\n"]
set other_odb [write_case_file other.odb "tile database, run B\n"]
set views [list [write_case_file vrs_tile.lef "LEF A\n"] \
  [write_case_file vrs_tile_slow.lib "slow A\n"] [write_case_file vrs_tile_fast.lib "fast A\n"]]
set record "# views of run A\ntile_odb [tile_source_sha256 $odb]\n"
foreach view $views {
  append record "[file tail $view] [tile_source_sha256 $view]\n"
}
write_case_file vrs_tile.source $record
set means_lines "ss_mean_ps 363.90\nff_mean_ps 216.66\n"
set good_means [write_case_file means_a.txt "${means_lines}tile_odb_sha256 [tile_source_sha256 $odb]\n"]
set other_means [write_case_file means_b.txt "${means_lines}tile_odb_sha256 [tile_source_sha256 $other_odb]\n"]
set bare_means [write_case_file means_bare.txt $means_lines]

# Run the check on MEANS and report it against EXPECT (pass or fail).
set failures 0
proc run_case {label expect means} {
  set failed [catch {check_tile_source $means $::views} message]
  if {$expect eq "pass" && !$failed} {
    puts "PASS  $label"
  } elseif {$expect eq "fail" && $failed} {
    puts "SEEN  $label: $message"
  } else {
    puts "MISS  $label: [expr {$failed ? $message : "no error"}]"
    incr ::failures
  }
}

# run the cases
puts "tile_source_cases: checking means and views of one tile run and of two"
run_case "means and views from one tile run" pass $good_means
run_case "means from another tile run" fail $other_means
run_case "means that name no tile run" fail $bare_means
write_case_file vrs_tile_slow.lib "slow B\n"
run_case "a view rewritten after its record" fail $good_means

file delete -force $root
if {$failures} {
  puts "tile_source_cases: $failures cases missed"
  exit 1
}
puts "tile_source_cases: all cases as expected"
