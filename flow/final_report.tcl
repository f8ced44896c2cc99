# PARASITICS AT EACH CORNER
# The stock report reads the extracted SPEF once, which leaves the fast
# corner's hold a few ps off. Each read is repeated for every corner.
rename read_spef read_spef_once
proc read_spef {args} {
  foreach corner $::env(CORNERS) {
    read_spef_once -corner $corner {*}$args
  }
}
