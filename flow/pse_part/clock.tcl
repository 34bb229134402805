# SRAM clock pins before the tree

# Estimate clock wires on M5, where the tree's upper levels run, instead of the
# platform's average clock layer.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put them on a macro tree of their own, balanced apart from the
# registers that drive their inputs. The post-tree hook hangs them on the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 301 "[$inst getName]/clk is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
