# Damages a copy of a database with a clock tree so that scripts/clock_report.tcl must fail on it.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(GOOD)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# FIRST REGISTER BEHIND DMA_TX_READY
# Searched forward through logic, so an input buffer in front of it doesn't matter.
set nets [list [[$block findBTerm dma_tx_ready] getNet]]
set register NULL
for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "D" && $register eq "NULL"} {
          set register $inst
        }
      } elseif {![string match ICG* $master] && [[$inst getMaster] getType] ne "BLOCK"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
if {$register eq "NULL"} {
  puts "no register found behind dma_tx_ready"
  exit 1
}

# DELAY CHAIN ON ITS CLOCK PIN
# Eight buffers put the register far outside the 30 ps window at both corners.
set name [$register getName]
set clock_pin [get_pins -quiet $name/CLK]
if {[llength $clock_pin] != 1} {
  puts "no clock pin found on [plain $name]"
  exit 1
}
set location [$register getLocation]
set x [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}]
set y [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]
for {set index 0} {$index < 8} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -location [list $x $y] \
    -buffer_name clock_delay_$index -net_name clock_delay_net_$index
}
puts "delayed the clock of [plain $name] by eight buffers"

# UNCLOCKED MACRO PIN
# The write clock of the first filter bank is taken off its net, so it has no arrival.
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match *banks?0?* [plain [$inst getName]]]} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  puts "no filter bank found"
  exit 1
}
[$macro findITerm wclk] disconnect
puts "disconnected [plain [$macro getName]]/wclk"

write_db $::env(BAD)
