# PARASITICS
# For the clock checks: a SPEF when one is named, an extraction of a routed block,
# the global route's estimate, or the placement estimate with the clock on M5. Returns what
# was used.
proc rx_dte_clock_parasitics {spef_file routed} {
  if {$spef_file ne ""} {
    read_spef $spef_file
    return "SPEF [file tail $spef_file]"
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set extracted [file tempfile extracted_spef .spef]
    close $extracted
    write_spef $extracted_spef
    read_spef $extracted_spef
    file delete $extracted_spef
    return "extracted with [file tail $::env(RCX_RULES)]"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global routing estimate"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate"
}

# CLOCK WALK
# The output pin of a buffer, inverter or gate that drives a net
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
