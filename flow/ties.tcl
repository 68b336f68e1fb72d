# tie sharing bounds
set tie_fanout 8
set tie_reach 100.0
set tie_band_rows 8
set tie_names {sg13g2_tiehi tie_high sg13g2_tielo tie_low}
set tie_count 0

# a tie cell driving the given pins
# the net is named apart from the cell, because a net and a cell of one name in the parasitics file left the
# sign-off's timing with no parasitics on the net
proc add_tie {master pin iterms} {
  global block tie_names tie_count
  set name [dict get $tie_names [$master getName]]_$tie_count
  incr tie_count
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $pin] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $tie
}
