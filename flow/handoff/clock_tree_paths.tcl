# write_timing_model picks the sinks of least and greatest latency with the
# partitions' own trees included, but writes only the top's wire and buffer
# delay to them. When the two sinks differ (a lane pin late in the partition,
# a register early in the top), the written max can fall below the min. Each
# clock pin gets the whole latency instead, partitions included. The
# latencies are read without the SDC's derates, which write_timing_model also
# sets aside while it times, so a partition keeps the values that
# write_timing_model gives it.
proc clock_latencies { clock } {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 5
  set text [sta::redirect_string_end]
  set latencies {}
  set edge ""
  foreach line [split $text "\n"] {
    if { [regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to] } {
      set edge $from$to
    } elseif { [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> min max] } {
      dict set latencies $edge [list $min $max]
    }
  }
  foreach edge {riserise fallfall} {
    if { ![dict exists $latencies $edge] } {
      utl::error FLW 980 "No $edge clock latency of $clock in:\n$text"
    }
  }
  return $latencies
}

proc write_clock_tree_paths { view } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set file [open $view]
  set text [read $file]
  close $file
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [clock_latencies $name]
    set start [string first "pin(\"$name\")" $text]
    if { $start < 0 } {
      utl::error FLW 979 "No pin $name in $view."
    }
    set depth 0
    for { set end [string first "\{" $text $start] } { $end < [string length $text] } { incr end } {
      set character [string index $text $end]
      if { $character == "\{" } {
        incr depth
      } elseif { $character == "\}" && [incr depth -1] == 0 } {
        break
      }
    }
    set group [string range $text $start $end]
    foreach kind {min max} index {0 1} {
      set rise [format %.5f [lindex [dict get $latencies riserise] $index]]
      set fall [format %.5f [lindex [dict get $latencies fallfall] $index]]
      set pattern [string map [list KIND $kind] {(timing_sense : positive_unate;\s*timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}]
      if { [regexp -all $pattern $group] != 1 || [regsub $pattern $group "\\1$rise\\2$fall\\3" group] != 1 } {
        utl::error FLW 978 "No single $kind clock tree path of $name in $view."
      }
    }
    set text [string replace $text $start $end $group]
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
