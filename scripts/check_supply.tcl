# Supply connection check on a database

source [file join [file dirname [info script]] .. flow vrs_top supply_check.tcl]
read_db $::env(CHECK_ODB)

# plant an open supply pin for the bad case
if {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT)} {
  set inst [[ord::get_db_block] findInst scan_en_band_root]
  $inst setDoNotTouch 0
  [$inst findITerm VDD] disconnect
  puts "check_supply: planted an open VDD pin on [$inst getName]"
}

supply_check
puts "PASS supply"
