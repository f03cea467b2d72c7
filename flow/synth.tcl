# ==========================================================================
# synth.tcl : Yosys synthesis of the flat netlist
# ==========================================================================

yosys -import
source flow/settings.tcl

set slow_libs     [dict get $corner_libs slow]
set cell_lib      [lindex $slow_libs 0]
set sources       $::env(FLOW_SOURCES)
set refresh_width $::env(REFRESH_WIDTH)
set keep_units    [expr {[info exists ::env(FLOW_KEEP_UNITS)] && $::env(FLOW_KEEP_UNITS)}]

# --------------------------------------------------------------------------
# Cell count by unit
# --------------------------------------------------------------------------

# Local counts of the uniquified modules, summed by the unit under the top
# (the first name after "ctc."), with the buffers that ABC added apart
proc count_units {stat_file table_file} {
    set counts [dict create]
    set unit ""
    set file [open $stat_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^=== (\S+) ===} $line -> module]} {
            set unit [expr {[regexp {\$ctc\.([^.]+)} $module -> name] ? $name : "top"}]
            if {![dict exists $counts $unit]} {
                dict set counts $unit [dict create cells 0 buffers 0 area 0.0]
            }
            continue
        }
        if {$unit eq ""} {
            continue
        }
        if {[regexp {^\s+([0-9]+)\s+(\S+)\s+cells$} $line -> number area]} {
            dict set counts $unit cells [expr {[dict get $counts $unit cells] + $number}]
            dict set counts $unit area [expr {[dict get $counts $unit area] + $area}]
        } elseif {[regexp {^\s+([0-9]+)\s+\S+\s+sg13g2_buf_[0-9]+$} $line -> number]} {
            dict set counts $unit buffers [expr {[dict get $counts $unit buffers] + $number}]
        } elseif {[regexp {design hierarchy|Chip area for top module} $line]} {
            set unit ""
        }
    }
    close $file
    set table [open $table_file w]
    puts $table [format "%-18s %8s %8s %8s %12s" unit cells buffers logic area_um2]
    set total [dict create cells 0 buffers 0 area 0.0]
    foreach unit [lsort [dict keys $counts]] {
        set cells   [dict get $counts $unit cells]
        set buffers [dict get $counts $unit buffers]
        set area    [dict get $counts $unit area]
        puts $table [format "%-18s %8d %8d %8d %12.0f" $unit $cells $buffers [expr {$cells - $buffers}] $area]
        dict set total cells [expr {[dict get $total cells] + $cells}]
        dict set total buffers [expr {[dict get $total buffers] + $buffers}]
        dict set total area [expr {[dict get $total area] + $area}]
    }
    puts $table [format "%-18s %8d %8d %8d %12.0f" total [dict get $total cells] [dict get $total buffers] \
        [expr {[dict get $total cells] - [dict get $total buffers]}] [dict get $total area]]
    close $table
}

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}
set slang_args [list --top $design_top -G REFRESH_WIDTH=$refresh_width]
if {$keep_units} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design_top

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------

# A second run keeps the units apart, only to count their cells
set synth_args [list -top $design_top -noabc -extra-map +/choices/kogge-stone.v]
if {!$keep_units} {
    lappend synth_args -flatten
}
synth {*}$synth_args

# No latch may be inferred
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*

# Registers take the names of the signals they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_pf"
close $file

# ABC sizes and buffers with the wire-load model that the Liberty picks by
# design area, which steps from 50k to 100k at 317,520 um2 and then adds
# about 37,000 buffers. A run-time copy pins the 50k model, so that the
# mapping does not jump with a small change of area. The floorplan removes
# ABC's buffers, and the layout flow buffers from placement.
set abc_lib $build_dir/abc_cells.lib
set file [open $cell_lib]
set text [read $file]
close $file
set pinned [regsub {default_wire_load_selection\s*:\s*"[^"]*"\s*;} $text {}]
set pinned [regsub {default_wire_load\s*:\s*"[^"]*"\s*;} $pinned {default_wire_load : "50k" ;}]
if {$pinned eq $text || [string first {default_wire_load : "50k" ;} $pinned] < 0} {
    error "synth: the wire-load model of $cell_lib could not be pinned"
}
set file [open $abc_lib w]
puts -nonewline $file $pinned
close $file

abc -script $abc_script -liberty $abc_lib {*}$dont_use -constr $constraints -D $abc_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# --------------------------------------------------------------------------
# Checks and output
# --------------------------------------------------------------------------

select -assert-none t:\$*
check -assert

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}

if {$keep_units} {
    tee -q -o $build_dir/1_synth_units_stat.txt stat {*}$liberty_args
    count_units $build_dir/1_synth_units_stat.txt $build_dir/1_synth_units.txt
} else {
    tee -o $build_dir/1_synth_stat.txt stat {*}$liberty_args
    write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
}
