# The tree builder would put the SRAMs on a macro tree of their own, far from their registers.
# Their clock pins leave the clock net here, and post_cts.tcl hangs each one on the built tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins held back from the tree"

source flow/clock_gates.tcl

# clock wires at M5 resistance rather than the platform's estimate
set_wire_rc -clock -layer M5
