# Macro clock pins leave the tree builder's sinks

# The tree builder would balance the SRAM clock pins with the registers. The plan wants them about
# 0.4 ns early, so they are taken off clk here and joined to an earlier branch after the tree.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set released 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    $iterm disconnect
    incr released
  }
}
puts "Macro clock pins taken off clk: $released"
