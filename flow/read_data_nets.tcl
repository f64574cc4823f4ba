# SRAM read data nets, from an A_DOUT pin to the one flop that captures it.
# The timing-driven placer repairs nets as it goes and keeps what it inserted;
# a buffer on a read data net would stand between the pin and its capture flop,
# which the capture script then could not find. These nets are held untouched
# through global placement, and the capture script releases each one once its
# flop stands next to the pin.

proc read_data_nets { block } {
  set nets {}
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
        continue
      }
      lappend nets $net
    }
  }
  return $nets
}
