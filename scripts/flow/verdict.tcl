set passed 0
set failed 0
set opened 0
set open_items {}

# Rows of the project's pending list keyed PREFIX:ITEM name items that are not met yet. Such an
# item is still judged and printed, and fails the check only once it passes, because its row must
# then go; a row whose item is never judged fails too.
proc read_open_items {path prefix} {
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] && [string match "$prefix:*" $key]} {
      dict set ::open_items [string range $key [string length "$prefix:"] end] [list $reason 0]
    }
  }
  close $handle
}

proc verdict {name ok detail} {
  set open [dict exists $::open_items $name]
  if {$open} {
    dict set ::open_items $name [list [lindex [dict get $::open_items $name] 0] 1]
  }
  if {$ok && !$open} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$ok} {
    incr ::failed
    puts "FAIL $name: $detail (passes, so its open row must go)"
  } elseif {$open} {
    incr ::opened
    puts "FAIL $name: $detail (open: [lindex [dict get $::open_items $name] 0])"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  dict for {name entry} $::open_items {
    if {![lindex $entry 1]} {
      incr ::failed
      puts "FAIL open:$name: an open row names an item that was not judged"
    }
  }
  puts "$::passed passed, $::failed failed, $::opened open"
  exit [expr {$::failed > 0}]
}
