# ==========================================================================
# write_views.tcl : hand-off views of a signed-off stage
# ==========================================================================

source flow/common.tcl

set stage     $::env(VIEWS_STAGE)
set views_dir $::env(VIEWS_DIR)
set view      $::env(VIEWS_STEP)
set corner    [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set mode      [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
file mkdir $views_dir

# The flow times two corners, and the views add the kit's typical ones at
# nominal wire capacitance
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    dict lappend corner_libs typ $platform_dir/lib/${master}_typ_1p20V_25C.lib
}
dict set extracted_cap_scale typ 1.0

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A copy of the nominal extraction whose capacitance unit carries the
# corner's scale, as the flow and sign-off read it
if {$view eq "spef"} {
    set scale [dict get $extracted_cap_scale $corner]
    set in  [open $build_dir/$stage.spef]
    set out [open $views_dir/ctc_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        file delete $views_dir/ctc_$corner.spef
        fail "$stage.spef has no capacitance unit of 1 PF to scale"
    }
    exit 0
}

read_db $build_dir/$stage.odb

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Each view against the database: size and pins, the ports and clocks of
# every model with slower arcs at the slower corner, each corner's wire
# scale and each mode's clocks
proc judge {name ok detail} {
    global faults
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr faults
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc delay_total {text} {
    set total 0.0
    foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{[^\}]*?values\("([^"]*)"\)} $text] {
        foreach value [split $values ", "] {
            if {$value ne ""} {
                set total [expr {$total + $value}]
            }
        }
    }
    return $total
}

if {$view eq "check"} {
    set faults 0
    set corners {slow typ fast}
    set modes {func shift}
    set files {ctc.gds ctc.lef ctc.v ctc_pg.v}
    foreach corner_name $corners {
        lappend files ctc_$corner_name.lib ctc_$corner_name.spef
    }
    foreach mode_name $modes {
        lappend files ctc_$mode_name.sdc
    }
    foreach name $files {
        set path $views_dir/$name
        judge $name [expr {[file exists $path] && [file size $path] > 0}] \
            [expr {[file exists $path] ? "[file size $path] bytes" : "missing"}]
    }
    if {$faults} {
        fail "$faults views missing or empty"
    }

    set ports {}
    foreach bterm [[block] getBTerms] {
        lappend ports [$bterm getName]
    }
    set ports [lsort $ports]
    set die [[block] getDieArea]
    set size [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]

    set file [open $views_dir/ctc.gds rb]
    binary scan [read $file 4] H8 header
    close $file
    judge gds [expr {$header eq "00060002"}] "header $header"

    set lef [read_text $views_dir/ctc.lef]
    set lef_size ""
    regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_x lef_y
    if {[info exists lef_x]} {
        set lef_size [format "%.2f x %.2f" $lef_x $lef_y]
    }
    judge "lef size" [expr {$lef_size eq $size}] "$lef_size um, database $size um"
    set lef_pins [lmap {match name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] {set name}]
    judge "lef pins" [expr {[lsort $lef_pins] eq $ports}] "[llength $lef_pins] pins, [llength $ports] ports"
    judge "lef layers" [expr {![string match {*TopMetal2*} $lef]}] "no TopMetal2"

    set netlist [read_text $views_dir/ctc.v]
    judge netlist [expr {[regexp {module ctc\s*\(} $netlist] && ![string match {*sg13g2_fill_*} $netlist]}] \
        "module ctc, no fill"
    set netlist [read_text $views_dir/ctc_pg.v]
    judge "netlist supplies" [expr {[regexp {\.VDD\(VDD\)} $netlist]}] "cells tied to VDD"

    set totals {}
    foreach {corner_name voltage} {slow 1.08 typ 1.2 fast 1.32} {
        set lib [read_text $views_dir/ctc_$corner_name.lib]
        set lib_pins [lsort [lmap {match name} [regexp -all -inline {pin\("([^"]+)"\)} $lib] {set name}]]
        set clocks [regexp -all {pin\("clk_(core|host)"\) \{\s*direction : input;\s*clock : true;} $lib]
        regexp {nom_voltage\s*:\s*([0-9.]+);} $lib -> nominal
        judge "lib $corner_name" [expr {[string match {*cell ("ctc")*} $lib] && $lib_pins eq $ports && $clocks == 2
            && abs($nominal - $voltage) < 1e-6}] "[llength $lib_pins] pins, $clocks clocks, $nominal V"
        lappend totals [delay_total $lib]
    }
    lassign $totals slow typ fast
    judge "lib delays" [expr {$slow > $typ && $typ > $fast && $fast > 0}] \
        [format "sum of cell delays %.1f, %.1f, %.1f ns" $slow $typ $fast]

    set nets {}
    foreach corner_name $corners {
        set file [open $views_dir/ctc_$corner_name.spef]
        set unit ""
        set count 0
        while {[gets $file line] >= 0} {
            if {[regexp {^\*C_UNIT (\S+) PF$} $line -> unit]} {
                continue
            }
            if {[string match {\*D_NET *} $line]} {
                incr count
            }
        }
        close $file
        lappend nets $count
        set scale [dict get $extracted_cap_scale $corner_name]
        judge "spef $corner_name" [expr {$unit ne "" && abs($unit - $scale) < 1e-9 && $count > 0}] \
            "capacitance unit $unit pF, $count nets"
    }
    judge "spef nets" [expr {[llength [lsort -unique $nets]] == 1}] "[lindex $nets 0] in every corner"

    foreach {mode_name core_period scan} {func 8.695 0 shift 40 1} {
        set sdc [read_text $views_dir/ctc_$mode_name.sdc]
        set period ""
        regexp {create_clock -name clk_core -period ([0-9.]+)} $sdc -> period
        set held [regexp "set_case_analysis $scan \\\[get_ports \\\{scan_en\\\}\\\]" $sdc]
        judge "sdc $mode_name" [expr {$period ne "" && abs($period - $core_period) < 1e-6 && $held
            && [string match {*create_clock -name clk_host*} $sdc]}] "clk_core $period ns, scan_en $scan"
    }
    if {$faults} {
        fail "$faults view checks failed"
    }
    exit 0
}

# --------------------------------------------------------------------------
# Abstract and netlists
# --------------------------------------------------------------------------

# Every layer that the block draws on is blocked whole, since the top
# routes over the block on TopMetal2 only
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/ctc.lef
    exit 0
}

# Fill is left out by master name, because write_verilog takes no Liberty
# cell objects there
if {$view eq "netlist"} {
    write_verilog -remove_cells $fill_cells $views_dir/ctc.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/ctc_pg.v
    exit 0
}

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Wires first, so that the constraints pick the reference registers of
# the port budgets on extracted latencies, as sign-off does
set_wire_models
read_extracted $stage $corner
set ::clock_tree_built 1

# write_timing_model counts a clock port's driving cell into every arc of
# the model, so the model is written with the clock ports left undriven.
# The SDC view keeps the constraints as signed off.
if {$view eq "model"} {
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set objects [lindex $args end]
        set kept {}
        foreach object $objects {
            if {[get_full_name $object] ni $clock_ports} {
                lappend kept $object
            }
        }
        ::views_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
read_constraints constraints/ctc_$mode.sdc
if {$view eq "model"} {
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
}
set_propagated_clock [all_clocks]

switch $view {
    model {
        write_timing_model -library_name ctc_$corner -cell_name ctc $views_dir/ctc_$corner.lib
    }
    sdc {
        write_sdc -no_timestamp -digits 4 $views_dir/ctc_$mode.sdc
    }
    default {
        fail "unknown view $view"
    }
}
