set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers {*reset_meta_q* *reset_sync_q* *sync_meta_q* *sync_out_q*}

# Synthesis renames a synchronizer's last stage after the wire it drives (q, rst_n), so every
# register beside a first stage (sync_meta_q, reset_meta_q) in its wrapper counts as one too.
set wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *sync_meta_q* $name] || [string match *reset_meta_q* $name]} {
    dict set wrappers [string range $name 0 [string last . $name]] 1
  }
}

# every DFFHQN but the synchronizers becomes the SDFH of its drive and Vt
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set synchronizer [dict exists $wrappers [string range $name 0 [string last . $name]]]
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
  }
}

# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name
foreach {inst scan_master} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

puts "scan flops in place of [expr {[llength $flops] / 2}] registers"
