yosys -import

set build $::env(BUILD_DIR)
set top $::env(TOP)

# LIBRARIES
# All flop views are read, because the clock gate wrapper instantiates an RVT cell.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SEQ_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# READ
set parameters {}
if {$::env(REPLAY_WIDTH) ne ""} {
  lappend parameters -G REPLAY_WIDTH=$::env(REPLAY_WIDTH)
}
read_slang --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Synchronizer flops must stay off the scan chains, so their instance paths are listed before
# flattening hides the module names.
set synchronizers [open $build/synchronizers.txt w]
set reset_synchronizers {}
foreach module [tee -q -s result.string select -list-mod {sync_cell$*} {reset_sync$*}] {
  set path [string range $module [string first . $module]+1 end]
  puts $synchronizers $path
  if {[string match {reset_sync$*} $module]} {
    lappend reset_synchronizers $path
  }
}
close $synchronizers

# COARSE AND FINE SYNTHESIS
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# CLOCK GATING
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# Flops are named after the register bit they hold, so the scan and crossing scripts find them.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt

# No scan flop has an asynchronous reset, so only the reset synchronizers may use one.
foreach flop [tee -q -s result.string select -list {t:DFFASR*}] {
  set name [string range $flop [string first / $flop]+1 end]
  if {[lsearch -exact $reset_synchronizers [string range $name 0 [string last . $name]-1]] < 0} {
    error "synth: $name has an asynchronous reset outside the reset synchronizers"
  }
}

# COMBINATIONAL MAPPING
# The load is four BUFx2 inputs, as in the platform.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(SYNTH_DELAY_PS) {*}$liberty {*}$dont_use -constr $build/abc.constr
setundef -zero
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH BUFFERS
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
opt_clean -purge

# REPORTS AND NETLIST
tee -o $build/reports/synth_check.txt check -assert -mapped
set liberty_all $liberty
foreach lib [concat $::env(SEQ_LIBS) $::env(MACRO_LIBS)] {
  lappend liberty_all -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_all
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
