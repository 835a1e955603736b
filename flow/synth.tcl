yosys -import

set out_dir $::env(STAGE_DIR)
set lib_slow $::env(LIB_SLOW)
set kit_libs [concat $lib_slow $::env(LIB_PADS_SLOW) $::env(LIB_MACROS_SLOW)]

set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# KIT CELLS AS BLACK BOXES
foreach lib $kit_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# ELABORATION
set blackboxes {}
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend blackboxes --blackboxed-module $module
}
read_slang --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Pads whose core side is unused yet (scan_in before stitching) would be swept away as dead logic.
setattr -set keep 1 {t:sg13g2_IOPad*}

# REGISTER MERGES
# Equal registers inside one module are merged here and listed, since the list of the later passes is not printed.
yosys proc
opt_expr
opt_clean
tee -q -o $out_dir/merge.log debug opt_merge
set handle [open $out_dir/merges.rpt w]
set merges 0
foreach line [split [exec cat $out_dir/merge.log] "\n"] {
  if {[regexp {Removing \$\w*dff\w* cell `([^']+)' from module `([^']+)'} $line -> cell module]} {
    puts $handle "$module [string map {$driver$ {}} $cell]"
    incr merges
  }
}
puts $handle "registers merged: $merges"
close $handle

# GENERIC SYNTHESIS
synth -top $::env(DESIGN) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN) -run fine:check {*}$::env(SYNTH_ARGS)
chformal -remove
delete {t:$print}

# EQUAL SIGNALS
# In place of synth's own ABC pass. On the netlist of commit e7d828c (slow corner, ideal clocks, no wires) the lane's
# PI update kept 1.44 ns of slack with that pass and 3.20 ns with this one, for 7% more logic cells.
abc -script $::env(MERGE_SCRIPT) -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt -fast

# Each flop is named after the register bit it drives inside its own module, before flattening gives the port
# wires the names of the nets in the parent.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*FF*}
flatten

# Registers of different instances keep apart even when they hold equal values, so that each lane has its own
# frequency word and reseed register, and each unit its own reset copy.
set flops {t:$_*DFF* t:$_*DLATCH*}
setattr -set keep 1 {*}$flops
opt -purge
setattr -unset keep {*}$flops
opt_clean -purge

# FLOPS
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) -liberty $lib_slow {*}$dont_use_args -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# Gates from ABC are named after the nets they drive, so each one keeps its module's path and the floorplan can
# find the cells of a band.
autoname

# CHECKS AND OUTPUT
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $lib_slow
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$::env(DESIGN).v

# CELL COUNT
set groups {total macros pads buffers ties flops gates logic}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
}
set handle [open $out_dir/stat.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+((sg13g2|RM_IHPSG13|bondpad)\w*)$} $line -> number cell_area cell]} {
    continue
  }
  if {![string is double -strict $cell_area]} {
    set cell_area 0.0
  }
  if {[string match RM_* $cell]} {
    set group macros
  } elseif {[string match sg13g2_IOPad* $cell]} {
    set group pads
  } elseif {$cell in $::env(BUFFER_CELLS)} {
    set group buffers
  } elseif {$cell in $::env(TIE_CELLS)} {
    set group ties
  } elseif {[string match sg13g2_*df* $cell]} {
    set group flops
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set group gates
  } else {
    set group logic
  }
  incr count($group) $number
  incr count(total) $number
  set area($group) [expr {$area($group) + $cell_area}]
  set area(total) [expr {$area(total) + $cell_area}]
}
close $handle
if {$count(total) == 0} {
  error "no cells read from $out_dir/stat.rpt"
}
set handle [open $out_dir/cells.rpt w]
puts $handle [format "%-44s %8s %12s" group cells area_um2]
foreach group $groups {
  puts $handle [format "%-44s %8d %12.1f" $group $count($group) $area($group)]
}
set counted [expr {$count(logic) + $count(flops) + $count(gates)}]
set counted_area [expr {$area(logic) + $area(flops) + $area(gates)}]
puts $handle [format "%-44s %8d %12.1f" "logic, flops and gates (no buffers or ties)" $counted $counted_area]
close $handle
