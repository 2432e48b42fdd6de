yosys -import
source flow/setup.tcl

# SOURCES
if {[info exists ::env(RTL_FILES)]} {
    set sources $::env(RTL_FILES)
    set include_folders {}
    set defines {}
} elseif {[file exists design.json]} {
    package require json
    set channel [open design.json]
    set description [json::json2dict [read $channel]]
    close $channel
    set sources [dict get $description files]
    set include_folders [dict get $description inc]
    set defines [expr {[dict exists $description defines] ? [dict get $description defines] : {}}]
} else {
    set sources [lsort [glob rtl/*.sv]]
    set include_folders {}
    set defines {}
}

set slang_options {}
foreach folder $include_folders {
    lappend slang_options -I $folder
}
foreach define $defines {
    lappend slang_options -D $define
}

# LIBRARIES
set cell_libraries {}
foreach flavour $threshold_flavours {
    lappend cell_libraries {*}[cell_liberty SS $flavour]
}
foreach file $cell_libraries {
    read_liberty -lib $file
}
foreach master $macro_masters {
    read_liberty -lib $library_folder/$master.lib
}
set dont_use_options {}
foreach pattern $dont_use {
    lappend dont_use_options -dont_use $pattern
}

# ELABORATION
read_slang --top $design {*}$slang_options {*}$sources
hierarchy -check -top $design
chformal -remove
delete t:\$print

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check
opt -purge

# Flops are named after the register they hold, so that equivalence and the case analysis on the
# BIST select find them in the netlist.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# MAPPING
# The kit's adder map is left out, because its full and half adders give slower carry chains at
# this clock than the gates that ABC picks.
dfflibmap -liberty [lsearch -inline [cell_liberty SS L] *_SEQ_*] {*}$dont_use_options
opt
setundef -zero
set constraint_file [open $build/abc.constr w]
puts $constraint_file "set_driving_cell $driver_cell"
puts $constraint_file "set_load 3.898"
close $constraint_file
set abc_options {}
foreach file $cell_libraries {
    lappend abc_options -liberty $file
}
# ABC maps for delay against the core period in ps.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_options {*}$dont_use_options \
    -D 1066 -constr $build/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}[concat {*}[lmap file $cell_libraries {list -liberty $file}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
