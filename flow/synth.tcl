yosys -import
package require json

set out $::env(BUILD)/synth
file mkdir $out

# DESIGN FILES
# A derivative level names its own design file, which may add defines.
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set define_args {}
if {[dict exists $design defines]} {
    dict for {name value} [dict get $design defines] {
        lappend define_args -D $name=$value
    }
}

# LIBRARIES
# Mapping uses the SS corner. Flops come from LVT alone, logic from LVT and SLVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeregfile_128x64.lib
set logic_libs {}
foreach vt {LVT SLVT} {
    lappend logic_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set all_libs [concat $logic_libs [glob $lib_dir/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] $macro_lib]

foreach lib $all_libs {
    read_liberty -lib $lib
}

# The first two patterns are the platform's own. Flops without a scan twin are barred, so that
# every register can be swapped to SDFH after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_slang --threads $threads --top $top --keep-hierarchy {*}$define_args \
    --blackboxed-module fakeregfile_128x64 {*}[dict get $design files]
hierarchy -check -top $top

# The design is flattened before mapping so that ABC optimizes across unit boundaries. Trial
# synthesis gave 5,400 fewer cells and 12 ps more slack than with each unit kept as a module.
# Registers keep their unit path in their names, which the reports below use.
flatten

# GENERIC SYNTHESIS
# No adder map, and no ABC pass here, so that the one ABC run below maps for delay.
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTERS
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
select -assert-none t:DFF* n:$* %i

# LOGIC MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
setundef -zero
abc -D 941 -constr $out/abc.constr {*}$abc_libs {*}$dont_use_args
opt_clean -purge

# CELL NAMES
# Mapped logic cells get short numbered names. The Verilog writer would otherwise keep ABC's.
set number 0
foreach cell [split [tee -q -s result.string select -list t:* n:$* %i] \n] {
    if {$cell eq ""} continue
    set slash [string first / $cell]
    yosys cd [string range $cell 0 [expr {$slash - 1}]]
    yosys rename [string range $cell [expr {$slash + 1}] end] g[incr number]
    yosys cd ..
}

# FLAT NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECKS
tee -o $out/check.txt check -assert -mapped
select -assert-none t:DFF* t:DFFHQNx\[123\]_ASAP7_75t_L %d

# REPORTS
# One row per unit with its registers and macros, one row for the logic, which carries no unit
# name in the flat netlist, and a total. Macro area is kept apart.
set stat_libs {}
foreach lib $all_libs {
    lappend stat_libs -liberty $lib
}

# The captured text starts with the Liberty reader's messages, ahead of the JSON.
proc statistics {libs selection} {
    set text [tee -q -s result.string stat -json {*}$libs {*}$selection]
    set stat [json::json2dict [string range $text [string first "\{" $text] end]]
    set module [lindex [dict values [dict get $stat modules]] 0]
    if {![dict exists $module area]} {
        dict set module area 0.0
    }
    return $module
}

set units {}
foreach cell [split [tee -q -s result.string select -list $top/t:*] \n] {
    set name [string range $cell [string length $top/] end]
    if {[regexp {^([^.$]+)\.} $name -> unit]} {
        lappend units $unit
    }
}

set report [open $out/stat.txt w]
puts $report [format "%-24s %8s %8s %8s %12s %12s" unit cells flops slvt "logic um2" "macro um2"]
foreach unit [concat [lsort -unique $units] logic total] {
    switch -- $unit {
        logic {set selection [list $top/t:* $top/n:*.* %d]}
        total {set selection $top/t:*}
        default {set selection $top/n:$unit.*}
    }
    set all [statistics $stat_libs $selection]
    set macros [statistics $stat_libs [concat $selection t:fakeregfile_128x64 %i]]
    set flops 0
    set slvt 0
    dict for {type count} [dict get $all num_cells_by_type] {
        if {[string match DFF* $type]} {
            incr flops $count
        }
        if {[string match *_SL $type]} {
            incr slvt $count
        }
    }
    puts $report [format "%-24s %8d %8d %8d %12.1f %12.1f" $unit [dict get $all num_cells] $flops $slvt \
        [expr {[dict get $all area] - [dict get $macros area]}] [dict get $macros area]]
}

set text [tee -q -s result.string stat {*}$stat_libs]
puts $report [string range $text [string first "===" $text] end]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
