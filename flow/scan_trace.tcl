# Follows every chain back from its output pad through the buffers that repair added, and returns one entry per chain:
# the cell where the trace stopped, the registers, lockup latches and inversions on the way. A chain is whole when the
# trace stops at its own input pad with an even number of inversions.
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findInst u_pad_scan_out_$chain] ne "NULL"} {incr chain} {
    set net [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
    set registers 0
    set latches 0
    set inversions 0
    set start ""
    while {$net ne "NULL" && $start eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SCD] ne "NULL"} {
        incr registers
        set net [[$inst findITerm SCD] getNet]
      } elseif {$master eq $::env(SCAN_LOCKUP_CELL)} {
        incr latches
        set net [[$inst findITerm D] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        incr inversions
        set net [[$inst findITerm A] getNet]
      } else {
        set start [$inst getName]
      }
    }
    lappend chains [list $chain $start $registers $latches $inversions]
  }
  return $chains
}
