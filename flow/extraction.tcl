# Extraction of routed wires

# Resistance of each via layer in the technology LEF
proc kit_via_resistances {} {
  set stream [open $::tech_lef]
  set text [read $stream]
  close $stream
  set found {}
  set layer ""
  set cut 0
  foreach line [split $text \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;$} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;$} $line -> ohms]} {
      lappend found $layer $ohms
    }
  }
  return $found
}

# Extract the routed wires with the kit's via resistances
# The platform's RC script sets each via to a tenth of the resistance in the
# technology LEF for its wire estimates, and extraction takes that value too.
# On the top that read 0.19 ns of setup slack too much on a formatter path.
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} [kit_via_resistances] {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  foreach {layer ohms} $kept { $layer setResistance $ohms }
}
