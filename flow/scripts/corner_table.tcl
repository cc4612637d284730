# worst slack, total negative slack and failing endpoints by corner and check
proc write_corner_table { path } {
  set stream [open $path w]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set failing [llength [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts $stream [format "%-10s %-5s %-5s %9.1f %10.1f %6d" $::env(DESIGN_NAME) $corner \
        [dict get {max setup min hold} $side] [worst_slack -corner $corner -$side] \
        [total_negative_slack -corner $corner -$side] $failing]
    }
  }
  close $stream
}
