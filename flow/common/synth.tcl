# ------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level to ASAP7 cells
# ------------------------------------------------------------------

yosys -import

set top     $::env(DESIGN_NAME)
set netlist $::env(BFD_SYNTH_NETLIST)
set reports $::env(BFD_SYNTH_REPORTS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Logic is mapped to LVT at the slow corner. SLVT enters later, only
# where timing repair swaps it in.
set cell_libs  $::env(BFD_CELL_LIBS)
set seq_lib    $::env(BFD_SEQ_LIB)
set macro_libs [expr {[info exists ::env(BFD_MACRO_LIBS)] ? $::env(BFD_MACRO_LIBS) : ""}]

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

# Memory macros and kit cells are already known as Liberty black
# boxes, so their behavioural models stay out of the file list.
set blackboxes [expr {[info exists ::env(BFD_BLACKBOXES)] ? $::env(BFD_BLACKBOXES) : ""}]
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(BFD_RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# read_slang gives a black-boxed instance the generate variables of the
# module's body as parameters, which no netlist reader accepts, so they
# are dropped
foreach module $blackboxes {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

synth -top $top -noabc

# ------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------

# Each flop is named after its register bit inside its own module, and
# flattening then prefixes the instance path. Named after flattening,
# a flop would take whichever port alias of its output wire won.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_DLATCH*_
flatten
opt -purge

# ------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# ------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(BFD_ABC_DRIVER)"
puts $handle "set_load $::env(BFD_ABC_LOAD)"
close $handle

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $constraints -D $::env(BFD_CLOCK_PERIOD)

# ------------------------------------------------------------------
# Clean-up and ties
# ------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -o $reports/check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $reports/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
