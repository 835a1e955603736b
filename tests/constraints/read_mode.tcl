# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
write_sdc -no_timestamp $::env(CHECK_OUT).sdc

# SCAN PORTS
set handle [open $::env(CHECK_OUT).ports w]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  puts $handle "[get_property $port direction] [get_full_name $port]"
}
close $handle
