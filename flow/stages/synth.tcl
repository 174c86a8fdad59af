# ============================================================================
# synth.tcl : yosys synthesis of one level
# ============================================================================

yosys -import

set design        $::env(DESIGN)
set netlist       $::env(NETLIST)
set stat_report   $::env(STAT_REPORT)
set period_ps     $::env(CLOCK_PERIOD_PS)
set clock_gate    ICGx1_ASAP7_75t_L
set driver_cell   BUFx4_ASAP7_75t_L
set load_ff       5

# Libraries, mapping corner SS
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $::env(STD_LIBS) {
  lappend liberty_args -liberty $lib
}

# Sources
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach setting $::env(PARAMETERS) {
  lappend slang_args -G $setting
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Registers kept apart
# The RTL keeps one copy of some registers per lane so that each copy can
# sit near its lane; opt_merge would join copies that share their inputs.
# Their cells are cut into bits first, since wreduce drops the repeated
# bits of one cell, and each bit is kept.
foreach register $::env(KEEP_REGISTERS) {
  simplemap w:$register %ci1:+\[Q\] c:* %i
  setattr -set keep 1 w:$register %ci1:+\[Q\] c:* %i
}

# Generic synthesis, flat
synth -flatten -top $design -run :fine
synth -flatten -top $design -run fine:check -noabc
opt_clean -purge

# Clock gates
# The test pin is tied low here and joined to scan_en by the scan script.
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Register names
# Cells take the names of the wires they drive, so flops keep their
# register names for equivalence and for the scan script.
yosys rename -wire t:\$_DFF* t:\$_SDFF* t:\$_DFFE* t:\$_SDFFE* t:\$_SDFFCE*
opt -purge

# Flops
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# Logic, timed for the clock
setundef -zero
set constraints [file rootname $netlist].abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $driver_cell"
puts $channel "set_load $load_ff"
close $channel
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports and netlist
check -assert -mapped
tee -o $stat_report stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Black boxes without parameters
# The lane is hardened once, with its default parameters; OpenSTA's netlist
# reader takes no parameter on an instance of a black box.
set channel [open $netlist r]
set text [read $channel]
close $channel
foreach module $::env(BLACKBOXES) {
  regsub -all "\n  $module #\\(\n(?:    \\.\[^\n\]*\n)+  \\)" $text "\n  $module" text
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
