# Ahead of detailed placement of the compact derivative

# The channel mouths' density limits serve global placement alone. A DEF
# that carries a soft blockage with a density can't be read back, so they go
# before the layout is written again.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Channel mouths: $removed density limits removed"

source [file join [file dirname [file dirname [file normalize [info script]]]] spares insert.tcl]
