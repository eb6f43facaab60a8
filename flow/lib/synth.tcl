# Synthesis of one level to the kit's LVT cells at the slow corner
yosys -import
package require json

set design $::env(DESIGN)
set build build/$design
source flow/lib/kit.tcl
source flow/$design/setup.tcl

set lvt_libs [kit_libs SS LVT]
set seq_lib [lsearch -inline $lvt_libs *SEQ*]
set abc_libs {}
foreach lib $lvt_libs {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

# Sources
set handle [open $::env(DESIGN_JSON)]
set files [dict get [json::json2dict [read $handle]] files]
close $handle

foreach lib [concat $lvt_libs $macro_libs] {
  read_liberty -lib $lib
}

# Hardened blocks stay black boxes, placed by the level as macros
set blackboxes {}
if {[info exists hardened_blocks]} {
  foreach name $hardened_blocks {
    lappend blackboxes --blackboxed-module $name
  }
}
read_slang --ignore-assertions --best-effort-hierarchy --threads $::env(NUM_THREADS) {*}$blackboxes --top $top {*}$files
hierarchy -check -top $top

# The elaborator leaves parameters on the black-box instances, which the netlist reader of the
# flow does not take, so they go.
if {[info exists hardened_blocks]} {
  foreach name $hardened_blocks {
    tee -q -o $build/$name.cells dump t:$name
    set handle [open $build/$name.cells]
    set parameters {}
    foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
      lappend parameters $parameter
    }
    close $handle
    foreach parameter [lsort -unique $parameters] {
      setparam -unset $parameter t:$name
    }
  }
}

# Clock gates
# The elaborator names each wrapper copy crd_clock_gate$PATH, so we give them back the plain name
# and map that onto the kit's ICG.
chtype -set crd_clock_gate {t:crd_clock_gate$*}
techmap -map flow/lib/cells_clock_gate.v
hierarchy -top $top

# Unit sizes
# Each unit is mapped on its own, without flattening, to count its cells and flops.
if {[info exists ::env(UNIT_STAT)]} {
  synth -top $top
  dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
  abc {*}$abc_libs {*}$abc_dont_use -D $clock_period_ps
  tee -q -o $build/unit_stat.json stat -json
  exit
}

synth -top $top -flatten

# Nets that the constraints name
if {[info exists kept_nets]} {
  foreach net $kept_nets {
    setattr -set keep 1 w:$net
  }
}

# Register names
# Each flop takes the name of the register bit it holds, so that equivalence can pair them.
splitnets
yosys rename -wire {t:$*DFF*}
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
opt -purge

# Logic
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load 5.0"
close $handle
abc {*}$abc_libs {*}$abc_dont_use -D $clock_period_ps -constr $constraints

# Netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $build/synth_stat.rpt stat {*}$abc_libs -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
