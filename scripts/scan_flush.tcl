read_db $::env(FLUSH_DB)
set block [ord::get_db_block]
set chains 16
set faults 0

# A net left with a port's name but off its port is shorted onto the port in the written netlist,
# so it is reported and renamed to let the chains be simulated all the same.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "scan flush: net [$net getName] is not on the port of that name and would short onto it"
    $net rename "[$net getName]_off_port"
    incr faults
  }
}

write_verilog $::env(FLUSH_DIR)/netlist.v

# Each chain is traced back from its scan_out port to the scan_in port of the same index. Every
# scan flop and inverter on the way flips the data, which the testbench expects at the output.
# A broken chain is written with length -1 and still simulated.
set table [open $::env(FLUSH_DIR)/chains.txt w]
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set start ""
  set fault ""
  while {$net ne "NULL" && $fault eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set fault "net [$net getName] has no driver"
      break
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      SDFH* {
        set input SI
        incr length
        incr inversions
      }
      INV* {
        set input A
        incr inversions
      }
      BUF* - HB* {
        set input A
      }
      DLL* {
        set input D
      }
      default {
        set fault "[$driver getName] ($master) is no scan flop, buffer or latch"
        break
      }
    }
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      set fault "pin $input of [$driver getName] is not connected"
    }
  }
  if {$fault eq "" && $start ne "scan_in\[$chain\]"} {
    set fault "the chain starts at '$start'"
  }
  if {$fault ne ""} {
    puts "scan flush: chain $chain is broken after $length flops from scan_out: $fault"
    puts $table "$chain -1 0"
    incr faults
  } else {
    puts $table "$chain $length [expr {$inversions % 2}]"
  }
  incr traced $length
}
close $table

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$traced != $flops} {
  puts "scan flush: [expr {$flops - $traced}] of $flops scan flops are on no chain"
  incr faults
}
puts "scan flush: $flops scan flops, $faults faults in the netlist"
