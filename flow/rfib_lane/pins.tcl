# Lane ports on the west edge, next to the crossing at the south-west corner

set block [ord::get_db_block]

# From the corner up: results first, since they feed the top's adder tree at
# the crossing, then the inputs, control and scan.
set groups {out_* in_* cfg_* rst_n clk scan_*}
set ports {}
foreach group $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $group $name] && [lsearch -exact $ports $name] < 0 } {
      lappend members $name
    }
  }
  lappend ports {*}[lsort -dictionary $members]
}
if { [llength $ports] != [llength [$block getBTerms]] } {
  error "Lane pins: [llength [$block getBTerms]] ports but [llength $ports] in the groups"
}

# Every port on M4, four tracks apart (0.192 um). The first run alternated M4
# and M6 with 0.048 um tall pins: the deck rejects an M4 width of twice the
# minimum (M4.W.3), and the router left Rect Only markers and bends on the M6
# pins. Each pin reaches 0.528 um into the lane, so that the top connects at
# its outer end and the lane at its inner end.
set start 2.0
set pitch 0.192
set pin_length 0.528
set position 0
foreach name $ports {
  set y [expr { $start + $position * $pitch }]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length 0.024] \
    -force_to_die_boundary
  incr position
}
puts [format "Lane pins: %d ports on the west edge on M4, y %.2f to %.2f um" \
  [llength $ports] $start [expr { $start + ($position - 1) * $pitch }]]

