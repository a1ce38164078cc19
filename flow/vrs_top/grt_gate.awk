# Gate of the block's detailed route

# read the global route log
FILENAME ~ /5_1_grt.log$/ {
  if (/GRT-0115/) {
    late = 1
  }
  if ($1 == "Total" && $(NF-1) == "/" && $(NF-3) == "/") {
    overflow = $NF
    tables++
    late = 0
  }
  next
}

# read the corner reports
/^corner_timing: slow setup worst/ { setup = $5; seen++ }
/^corner_timing: fast hold worst/ { hold = $5; seen++ }
/^corner_timing: .* pins over their slew limit/ { slew += $3; limits += $9; seen++ }
/^corner_timing: .* tile clk pins over the/ { edges += $11; seen++ }

# judge
END {
  if (seen != 6) {
    print "top-grt-gate: corner reports incomplete"
    exit 1
  }
  if (tables == 0) {
    print "top-grt-gate: no congestion report in the global route log"
    exit 1
  }
  if (late) {
    print "top-grt-gate: an incremental route after the last full route left overflow (GRT-0115)"
    exit 1
  }
  printf "top-grt-gate: overflow %d, setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance pins left for the ECO\n", overflow, setup, hold, slew, limits
  if (edges > 0) {
    printf "top-grt-gate: %d tile clk pins over the tile's clock edge\n", edges
  }
  if (overflow > 0 || setup < setup_floor || hold < hold_floor || edges > 0) {
    print "top-grt-gate: global route not ready for the detailed route"
    exit 1
  }
}
