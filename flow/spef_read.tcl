# SPEF reading for the own checks, as the sign-off command reads a SPEF
# The sign-off extraction writes '|' as the hierarchy divider, for its own
# copy of the layout, in which the tree builder's escaped slashes are
# plain. Read any other way, the nets of the clock gate clones
# (clonenet_1_u_core/u_module0/descriptor_clk and others) match nothing and
# are timed without parasitics, so the Makefile fails a check whose log
# holds a SPEF line that the reader could not match.
proc read_spef_with_divider { path } {
  set divider ""
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line] } {
      break
    }
  }
  close $channel
  if { $divider eq "" } {
    utl::error FLW 984 "$path has no DIVIDER line."
  }
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}
