# Tile run behind the block's clock stages

# Return the SHA-256 of the contents of PATH.
proc tile_source_sha256 {path} {
  if {![file isfile $path]} {
    error "tile_source: no file $path"
  }
  return [lindex [exec sha256sum $path] 0]
}

# Read a file of "key value" lines as a dict, skipping comments. Keys of
# other lines are left to the file's own reader.
proc tile_source_read {path} {
  if {![file isfile $path]} {
    error "tile_source: no file $path"
  }
  set stream [open $path r]
  set values [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s*$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $stream
  return $values
}

# Stop unless the tile's register means and the tile views that a session
# reads come from one routed tile. The views' record (vrs_tile.source,
# beside the views) gives each view's hash and the database that it was
# written from, and the means file names the database that it was measured
# on. VIEWS lists the tile's LEF and Liberty files that the session reads.
proc check_tile_source {means_path views} {
  if {[llength $views] == 0} {
    error "tile_source: no tile view given"
  }
  set record_path [file join [file dirname [lindex $views 0]] vrs_tile.source]
  set record [tile_source_read $record_path]
  foreach view $views {
    set name [file tail $view]
    if {![dict exists $record $name]} {
      error "tile_source: $record_path records no $name"
    }
    if {[dict get $record $name] ne [tile_source_sha256 $view]} {
      error "tile_source: $view is not the view that $record_path records"
    }
  }
  if {![dict exists $record tile_odb]} {
    error "tile_source: $record_path names no tile database"
  }
  set means [tile_source_read $means_path]
  if {![dict exists $means tile_odb_sha256]} {
    error "tile_source: $means_path names no tile database"
  }
  set views_odb [dict get $record tile_odb]
  set means_odb [dict get $means tile_odb_sha256]
  if {$views_odb ne $means_odb} {
    error "tile_source: the tile means come from database [string range $means_odb 0 11], the views from [string range $views_odb 0 11]"
  }
  puts "tile_source: views and register means from one tile database ([string range $views_odb 0 11])"
}

# Return the tile's views among the session's LEF and Liberty files.
proc tile_source_views {} {
  set views {}
  foreach name {ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES} {
    if {[info exists ::env($name)]} {
      foreach path $::env($name) {
        if {[regexp {/vrs_tile(_slow|_fast)?\.(lef|lib)$} $path]} {
          lappend views $path
        }
      }
    }
  }
  if {[llength $views] != 3} {
    error "tile_source: expected the tile's LEF and two Liberty views, found [llength $views]: $views"
  }
  return $views
}
