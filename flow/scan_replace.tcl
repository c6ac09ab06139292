# Scan flop replacement

proc count_flops {} {
  set plain 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  return [list $plain $scan]
}

# Swap every flop for its scan twin here, ahead of the power grid, because
# the kit's scan_replace crashes once the grid exists. The chains are
# stitched by location after global placement.
lassign [count_flops] plain scan
puts "siceq scan: $plain plain and $scan scan flops before replacement"
scan_replace
lassign [count_flops] plain scan
puts "siceq scan: $plain plain and $scan scan flops after replacement"
