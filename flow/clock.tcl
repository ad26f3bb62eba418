# ============================================================================
# clock.tcl : clock tree settings and register files taken off the tree
# ============================================================================

# Hooks run inside a procedure, so the values its procedures share are global.
global register_file_clocks

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. Trunks are routed on M5,
# which has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers around them. Each register file's clock pins are taken off their
# nets here and hung on the nearest leaf of the same net's tree afterwards.
set register_file_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "clock: [$inst getName] has no pin $pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock: [$inst getName]/$pin is not connected"
        }
        lappend register_file_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $register_file_clocks] register file clock pins taken off the tree"
