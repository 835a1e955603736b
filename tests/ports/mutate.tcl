read_db $::env(MUTATE_IN)
set block [ord::get_db_block]

# CAPTURE REGISTER
# Found from the port through its pad, as the check itself does.
set port [$block findBTerm $::env(MUTATE_PORT)]
if {$port eq "NULL"} {
  error "no port $::env(MUTATE_PORT)"
}
set core_net ""
foreach iterm [[$port getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]] && [$pad findITerm p2c] ne "NULL"} {
    set core_net [[$pad findITerm p2c] getNet]
  }
}
if {$core_net eq ""} {
  error "no input pad on $::env(MUTATE_PORT)"
}

# Hold repair puts delay cells between the pad and its register, so the search follows buffers and delay cells.
set clock_iterm ""
set data_net $core_net
while {$clock_iterm eq "" && $data_net ne "NULL"} {
  set next "NULL"
  foreach iterm [$data_net getITerms] {
    set inst [$iterm getInst]
    set candidate [$inst findITerm CLK]
    if {$iterm ne $candidate && $candidate ne "NULL"} {
      set clock_iterm $candidate
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  set data_net $next
}
if {$clock_iterm eq ""} {
  error "no register with a CLK pin behind $::env(MUTATE_PORT)"
}
set register [$clock_iterm getInst]

# EXTRA BUFFER
set master [[ord::get_db] findMaster $::env(MUTATE_CELL)]
set buffer [odb::dbInst_create $block $master ports_mutant_buffer]
set net [odb::dbNet_create $block ports_mutant_clock]
set tree_net [$clock_iterm getNet]
$clock_iterm disconnect
[$buffer findITerm A] connect $tree_net
[$buffer findITerm X] connect $net
$clock_iterm connect $net
$buffer setLocation {*}[$register getLocation]
$buffer setPlacementStatus PLACED
puts "[$register getName] clocked through $::env(MUTATE_CELL) [$buffer getName]"

write_db $::env(MUTATE_OUT)
