# mux-D scan twins of the kit's flops
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

# ports that a clock net comes from, through pads, buffers, inverters, muxes, gates and dividers
proc clock_roots {net {depth 0}} {
  global clock_root_cache
  set key [$net getName]
  if {[info exists clock_root_cache($key)]} {
    return $clock_root_cache($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    lappend roots [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $depth < 40} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]]} {
      set inputs [list [$inst findITerm pad]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact {A A0 A1 CLK} [[$iterm getMTerm] getName]] >= 0} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL"} {
        lappend roots {*}[clock_roots $input_net [expr {$depth + 1}]]
      }
    }
  }
  set clock_root_cache($key) [lsort -unique $roots]
  return $clock_root_cache($key)
}

# the test access port and boundary register stay on jtag_tck and out of the chains
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_roots $clock_net] eq "jtag_tck"} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept left on the test clock"

# Synthesis ties the test pin of the clock gates that it adds low. Every gate's test pin is joined to
# scan_enable instead, so that the flops behind it shift with the gate closed.
set scan_enable_net NULL
foreach iterm [[[$block findBTerm scan_enable] getNet] getITerms] {
  set core_term [[$iterm getInst] findITerm p2c]
  if {$core_term ne "NULL"} {
    set scan_enable_net [$core_term getNet]
  }
}
if {$scan_enable_net eq "NULL"} {
  error "scan: no core net behind the scan_enable pad"
}
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_term [$inst findITerm SCE]
  set tied_net [$test_term getNet]
  if {$tied_net eq "NULL"} {
    error "scan: clock gate [$inst getName] has an open test pin"
  }
  set driver [$tied_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_term disconnect
  $test_term connect $scan_enable_net
  incr joined
  if {[llength [$tied_net getITerms]] == 1 && [llength [$tied_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied_net
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
puts "scan: $joined clock gates joined to scan_enable, [expr {$gates - $joined}] left as written"
