# ============================================================
# clock_buffers.tcl
# A buffer for the far registers of a long clock leaf net
# ============================================================

# eco_clock_buffers takes a dict of clock nets, each with the register clock
# pins on it whose slew is over the limit (timer names), and puts one
# ECO_CLOCK_BUFFER at the centre of each net's pins, which then drives them.
# The new net is marked as a clock net. Returns the number of buffers added.
proc eco_clock_buffers {nets} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  dict for {net names} $nets {
    set loads {}
    set x 0.0
    set y 0.0
    foreach name $names {
      set pin [get_pins $name]
      set iterm NULL
      foreach object [sta::sta_to_db_pin $pin] {
        if {[string match "*dbITerm" $object]} {
          set iterm $object
        }
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 999 "Clock pin $name is no cell pin."
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend loads $pin
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set index [incr ::eco_clock_index]
    insert_buffer -load_pins $loads -buffer_cell $::env(ECO_CLOCK_BUFFER) -location [list $x $y] \
      -buffer_name "eco_clock_${index}_" -net_name "eco_clock_net_${index}_"
    set new_net [$iterm getNet]
    set driver [$new_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(ECO_CLOCK_BUFFER)} {
      utl::error FLW 999 "No $::env(ECO_CLOCK_BUFFER) drives the clock pins of $net after insert_buffer."
    }
    $new_net setSigType CLOCK
    set inst [$driver getInst]
    lassign [$inst getLocation] bx by
    utl::info FLW 1000 [format "Clock net %s: %s (%s) at (%.1f, %.1f) drives %d of its register clock pins." \
      $net [$inst getName] $::env(ECO_CLOCK_BUFFER) [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [llength $loads]]
    incr added
  }
  return $added
}
set ::eco_clock_index 0
