# ==========================================================================
# patch.tcl : functional ECO on the routed database of the revision before
# ==========================================================================
#
# The patched RTL and the frozen RTL are synthesized unit by unit before
# this stage (eco_synth.tcl). flow/eco_patch.py compares the two, and
# writes the cells and connections that give the routed database the new
# function, cut at nets that it already carries. New cells are legalized
# with every other cell locked, and only the nets whose pins changed are
# routed again, with every other wire held as routed.

source flow/common.tcl
source flow/eco_route.tcl

set eco_stage  $::env(ECO_STAGE)
set start_db   $::env(ECO_START_DB)
set patch_dir  $build_dir/patch
set reports    $build_dir/reports
file mkdir $patch_dir $reports

read_db $start_db
read_libraries

# --------------------------------------------------------------------------
# Routed netlist and places
# --------------------------------------------------------------------------

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $patch_dir/routed.v
set out [open $patch_dir/places.tsv w]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight] \
        [$inst getPlacementStatus]] "\t"]
}
foreach bterm [[block] getBTerms] {
    set box [$bterm getBBox]
    puts $out [join [list port [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}
close $out

# Routed netlist, and the revision's flat synthesis that the patch is proved against
foreach {name netlist} [list routed $patch_dir/routed.v target $build_dir/1_synth.v] {
    set json_script [open $patch_dir/$name.ys w]
    foreach lib [dict get $corner_libs slow] {
        puts $json_script "read_liberty -lib $lib"
    }
    puts $json_script "read_verilog $netlist"
    puts $json_script "hierarchy -top ctc"
    puts $json_script "write_json $patch_dir/$name.json"
    close $json_script
    exec yosys -q -l $patch_dir/${name}_json.log $patch_dir/$name.ys
}

# A revision with a written change script (ECO_CELLS) takes it in place of
# the patch tool's. Sign-off's equivalence proves either against the
# revision's flat synthesis.
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set patch_script $::env(ECO_CELLS)
} else {
    exec python3 flow/eco_patch.py --base $patch_dir/routed.json --reference $patch_dir/frozen.json \
        --new $patch_dir/patched.json --target $patch_dir/target.json --places $patch_dir/places.tsv --liberty [lindex [dict get $corner_libs slow] 0] \
        --prefix $::env(ECO_PREFIX) --script $patch_dir/patch_cells.tcl --report $reports/${eco_stage}_patch.txt \
        >@ stdout 2>@ stderr
    set patch_script $patch_dir/patch_cells.tcl
}

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

proc eco_make_net {name} {
    odb::dbNet_create [block] $name
}

proc eco_new_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "patch net $name is missing"
    }
    return $net
}

proc eco_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "patch cell $name is missing"
    }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [[eco_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "patch pin $inst/$pin is missing"
    }
    return $iterm
}

proc eco_make_cell {name master x y} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        fail "patch cell type $master is missing"
    }
    set inst [odb::dbInst_create [block] $lib_master $name]
    if {$inst eq "NULL"} {
        fail "patch cell $name exists already"
    }
    set x [expr {$x - [$lib_master getWidth] / 2}]
    set y [expr {$y - [$lib_master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_pin_net {inst pin} {
    set net [[eco_iterm $inst $pin] getNet]
    if {$net eq "NULL"} {
        fail "routed pin $inst/$pin has no net"
    }
    return $net
}

proc eco_port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "port $name is missing"
    }
    return [$bterm getNet]
}

# An output of a new register gets its net when first read
proc eco_new_pin_net {inst pin} {
    set iterm [eco_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "${::env(ECO_PREFIX)}_[$iterm getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc eco_disconnect {inst pin} {
    [eco_iterm $inst $pin] disconnect
}

proc eco_connect {inst pin net} {
    set iterm [eco_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        fail "patch pin $inst/$pin is connected already"
    }
    $iterm connect $net
}

set removed_nets {}
proc eco_remove_cell {name} {
    global removed_nets
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            lappend removed_nets $net
        }
    }
    odb::dbInst_destroy $inst
}

remove_fillers
set places [cell_places]
set before [net_pins]
source $patch_script

# Outputs of removed gates that nothing reads any more
foreach net $removed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

set held {}
set added 0
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        incr added
    }
}
puts "FLOW PATCH $added cells to place"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set release_boxes [changed_cell_boxes $places]

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_rule_widths
set rerouted [route_changed_nets $before $reports/${eco_stage}_drc.rpt]
set markers [router_markers $reports/${eco_stage}_drc.rpt]
puts "FLOW PATCH $markers router markers"
# A marker's nets are routed again by the first antenna round
hand_on_markers [marker_nets $reports/${eco_stage}_drc.rpt]

set routed_list [open $reports/${eco_stage}_routed_nets.txt w]
puts $routed_list [join [lsort -unique $rerouted] "\n"]
close $routed_list
save_stage ${eco_stage}_route
