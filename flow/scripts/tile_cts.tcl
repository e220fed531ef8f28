# Tile clock tree setup

set block [ord::get_db_block]

# Estimate the tree on M5, where it will be routed.
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Take the SRAM clock pins off the clock net, so that the tree builder puts
# no macro tree under them. They are hung on the register tree afterwards.
set ::sram_clock_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Build the tree with strong buffers, within the skew limit.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_TOOL_ARGS)]
