# ==========================================================================
# guard_band_cells.tcl : ECO 2, the transmit guard band, as gate-level edits
# ==========================================================================
#
# flow/patch.tcl sources this script on the routed database of revision
# eco1, with every cell in place, in place of the patch tool's script. It
# builds the guard band of the specification, section 10, as eco/
# guard_band.patch writes it in tx_scheduler:
#
#   wire_beats <= max(rx_beats + rwr_beats, 10) + 8        (every clock)
#   judge      <= t + {wire_beats, 5'd26}                   (was t)
#
# so that the slot walk's open map holds an entry open while t + 27 + L - 1
# lies before its window end. Every input is found on eco1's database by
# the names of its registers. Each cell is placed at the centre of the
# cells that drive it, or beside the map's time registers, and sized for
# its load, so that only the long register inputs need a buffer.
#
# Structure, from section 10.1 (L = 32 x max(n + 3, 18) ns for n beats):
#   - A'' = rx_bits[11:5] + (rx_bits[4:0] != 0) + 8, an incrementer whose
#     bit 3 adds the 8;
#   - S = A'' + rwr_words[10:1] + rwr_words[0], a ripple adder (S = P + 8
#     for the payload beats P);
#   - wire_beats = S, or 18 where S < 18; only bits 4 to 0 can differ;
#   - the time: t[4:0] + 26 as constant stages, full adders with
#     wire_beats on bits 15 to 5, an incrementer on bits 24 to 16, and the
#     carry out joins the late flag in bit 25.

source flow/eco_scan.tcl

set gb_prefix eco2
set gb_report [open $reports/${eco_stage}_patch.txt w]
array set gb_parts {}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc gb_um {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc gb_place {inst} {
    set box [$inst getBBox]
    set unit [[block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Output net of a register of the routed database, by its RTL name
proc gb_reg {name {pin Q}} {
    return [eco_pin_net "${name}_reg" $pin]
}

# The one load of NET that is a cell of type MASTER, and its output net
proc gb_follow {net master} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $master} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        fail "guard band: [$net getName] has [llength $found] loads of type $master, not one"
    }
    foreach iterm [[lindex $found 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Registers whose outputs the combinational cone of NET reads
proc gb_cone_registers {net} {
    set registers {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set driver [eco_net_driver $current]
        if {$driver eq "NULL"} {
            fail "guard band: net [$current getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
            lappend registers [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
    return [lsort -unique $registers]
}

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------

# Centre (um) of the cells that drive NETS
proc gb_driver_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        set driver [eco_net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [gb_place [$driver getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        fail "guard band: no placed driver among [llength $nets] nets"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Centre (um) of INSTS
proc gb_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [gb_place $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A gate of PART named NAME, with PINS a list of input pin and net pairs,
# placed at the centre of its drivers, or at AT (um) when given; returns its
# new output net
proc gb_gate {part name master pins {output Y} {at {}}} {
    global gb_prefix gb_parts
    set cell ${gb_prefix}_$name
    if {![llength $at]} {
        set at [gb_driver_centre [dict values $pins]]
    }
    lassign $at x y
    eco_make_cell $cell $master [gb_um $x] [gb_um $y]
    foreach {pin net} $pins {
        eco_connect $cell $pin $net
    }
    set net [eco_make_net ${cell}_$output]
    eco_connect $cell $output $net
    lappend gb_parts($part) $cell
    return $net
}

# The clock leaf of the register tree, the core reset and the scan enable
# nearest to X Y whose nets still have room under the fanout limit of 8
proc gb_nearest_net {candidates x y} {
    set best {}
    foreach {net place} $candidates {
        if {[eco_scan_loads $net] >= 8} {
            continue
        }
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        fail "guard band: no net with room near $x $y"
    }
    return [lindex $best 1]
}

proc gb_register_nets {pin pattern} {
    set candidates {}
    foreach inst [[block] getInsts] {
        if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        lappend candidates $net [gb_place $inst]
    }
    return $candidates
}

# --------------------------------------------------------------------------
# Inputs on eco1's database
# --------------------------------------------------------------------------

for {set bit 0} {$bit < 12} {incr bit} {
    set rx($bit) [gb_reg "u_scheduler.frame_rx_bits\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 11} {incr bit} {
    set rwr($bit) [gb_reg "u_scheduler.frame_rwr_words\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 26} {incr bit} {
    set judge_reg($bit) "u_scheduler.judge\\\[$bit\\\]_reg"
    set time($bit) [eco_pin_net $judge_reg($bit) D]
    lappend judge_insts [[block] findInst $judge_reg($bit)]
}

# --------------------------------------------------------------------------
# Wire time, beside the frame registers
# --------------------------------------------------------------------------

# Receive bits rounded up to beats, plus 8: c1 = rx_bits[4:0] != 0
set low4 [gb_gate wire rx_low4 sg13g2_or4_1 [list A $rx(0) B $rx(1) C $rx(3) D $rx(4)] X]
set c1   [gb_gate wire rx_low  sg13g2_or2_1 [list A $low4 B $rx(2)] X]

# Incrementer on rx_bits[11:5]
set sum_a(0) [gb_gate wire inc_s0 sg13g2_xor2_1 [list A $rx(5) B $c1] X]
set carry    [gb_gate wire inc_c1 sg13g2_and2_1 [list A $rx(5) B $c1] X]
foreach bit {1 2 3 4 5 6} {
    set a $rx([expr {$bit + 5}])
    if {$bit == 3} {
        # The 8 of the wire time: sum a ^ c ^ 1, carry a | c
        set sum_a($bit) [gb_gate wire inc_s$bit sg13g2_xnor2_1 [list A $a B $carry]]
        set carry [gb_gate wire inc_c[expr {$bit + 1}] sg13g2_or2_1 [list A $a B $carry] X]
    } else {
        set sum_a($bit) [gb_gate wire inc_s$bit sg13g2_xor2_1 [list A $a B $carry] X]
        set carry [gb_gate wire inc_c[expr {$bit + 1}] sg13g2_and2_1 [list A $a B $carry] X]
    }
}
set sum_a(7) $carry

# Ripple adder with rwr_words[10:1] and the carry in rwr_words[0]: full
# adders on bits 0 to 7 (propagate, sum, and a mux for the carry, which is
# the incrementer's bit where the two bits agree, so that each frame
# register drives one more load), half adders on bits 8 and 9
set carry $rwr(0)
foreach bit {0 1 2 3 4 5 6 7} {
    set b $rwr([expr {$bit + 1}])
    set propagate [gb_gate wire add_p$bit sg13g2_xor2_1 [list A $sum_a($bit) B $b] X]
    set total($bit) [gb_gate wire add_s$bit sg13g2_xor2_1 [list A $propagate B $carry] X]
    set carry [gb_gate wire add_c[expr {$bit + 1}] sg13g2_mux2_1 \
        [list A0 $sum_a($bit) A1 $carry S $propagate] X]
}
set total(8) [gb_gate wire add_s8 sg13g2_xor2_1 [list A $rwr(9) B $carry] X]
set carry    [gb_gate wire add_c9 sg13g2_and2_1 [list A $rwr(9) B $carry] X]
set total(9) [gb_gate wire add_s9 sg13g2_xor2_1 [list A $rwr(10) B $carry] X]
set total(10) [gb_gate wire add_c10 sg13g2_and2_2 [list A $rwr(10) B $carry] X]

# The minimum of 18 beats: S < 18 holds only with S[10:5] clear, so
# bits 10 to 5 of wire_beats are those of S
set high_a [gb_gate wire min_h1 sg13g2_nor3_1 [list A $total(10) B $total(9) C $total(8)]]
set high_b [gb_gate wire min_h2 sg13g2_nor3_1 [list A $total(7) B $total(6) C $total(5)]]
set low3   [gb_gate wire min_l3 sg13g2_nor3_1 [list A $total(3) B $total(2) C $total(1)]]
set low    [gb_gate wire min_l4 sg13g2_nand2b_1 [list A_N $low3 B $total(4)]]
set short  [gb_gate wire min_lt sg13g2_and3_1 [list A $high_a B $high_b C $low] X]
set beats(0) [gb_gate wire min_w0 sg13g2_nor2b_2 [list A $short B_N $total(0)]]
set beats(1) [gb_gate wire min_w1 sg13g2_or2_2 [list A $total(1) B $short] X]
set beats(2) [gb_gate wire min_w2 sg13g2_nor2b_2 [list A $short B_N $total(2)]]
set beats(3) [gb_gate wire min_w3 sg13g2_nor2b_2 [list A $short B_N $total(3)]]
set beats(4) [gb_gate wire min_w4 sg13g2_or2_2 [list A $total(4) B $short] X]
# S[9:5] come from xor2 cells, which the kit has only at size 1: a buffer
# of size 2 drives each across the SRAM row to its register, where the
# xor2 alone would pass the slew limit at the slow corner
foreach bit {5 6 7 8 9} {
    set beats($bit) [gb_gate drive drive_s$bit sg13g2_buf_2 [list A $total($bit)] X]
}
set beats(10) $total(10)

# --------------------------------------------------------------------------
# Wire-time registers, beside the time registers
# --------------------------------------------------------------------------

set leaves  {}
foreach inst [[block] getInsts] {
    if {[string match "clkbuf_leaf_*_clock_trunk_*_regs" [$inst getName]]} {
        lappend leaves [[$inst findITerm X] getNet] [gb_place $inst]
    }
}
set resets [gb_register_nets RESET_B "u_scheduler.*"]
set new_registers {}
lassign [gb_centre $judge_insts] judge_x judge_y
for {set bit 0} {$bit < 11} {incr bit} {
    set name "u_scheduler.wire_beats\\\[$bit\\\]_reg"
    set x [expr {$judge_x - 24 + 16 * ($bit % 4)}]
    set y [expr {$judge_y - 12 - 8 * ($bit / 4)}]
    eco_make_cell $name sg13g2_sdfrbp_1 [gb_um $x] [gb_um $y]
    eco_connect $name D $beats($bit)
    eco_connect $name CLK [gb_nearest_net $leaves $x $y]
    eco_connect $name RESET_B [gb_nearest_net $resets $x $y]
    lappend gb_parts(registers) $name
    lappend new_registers $name $x $y
    set wire_beats($bit) [eco_new_pin_net $name Q]
}

# --------------------------------------------------------------------------
# Time of the open map, beside the time registers
# --------------------------------------------------------------------------

# t + {wire_beats, 5'd26}: bit 0 keeps t, bits 1 to 4 add the constant 26
set at [list $judge_x $judge_y]
set sum(1) [gb_gate time s1 sg13g2_inv_1 [list A $time(1)] Y $at]
set sum(2) [gb_gate time s2 sg13g2_xor2_1 [list A $time(2) B $time(1)] X $at]
set carry  [gb_gate time c3 sg13g2_and2_1 [list A $time(2) B $time(1)] X $at]
foreach bit {3 4} {
    set sum($bit) [gb_gate time s$bit sg13g2_xnor2_1 [list A $time($bit) B $carry] Y $at]
    set carry [gb_gate time c[expr {$bit + 1}] sg13g2_or2_1 [list A $time($bit) B $carry] X $at]
}

# Full adders with wire_beats: propagate, sum, and a mux for the carry
for {set bit 5} {$bit < 16} {incr bit} {
    set propagate [gb_gate time p$bit sg13g2_xor2_1 [list A $time($bit) B $wire_beats([expr {$bit - 5}])] X $at]
    set sum($bit) [gb_gate time s$bit sg13g2_xor2_1 [list A $propagate B $carry] X $at]
    set carry [gb_gate time c[expr {$bit + 1}] sg13g2_mux2_1 [list A0 $time($bit) A1 $carry S $propagate] X $at]
}

# The carry up the high bits, and out into the late flag
for {set bit 16} {$bit < 25} {incr bit} {
    set sum($bit) [gb_gate time s$bit sg13g2_xor2_1 [list A $time($bit) B $carry] X $at]
    set carry [gb_gate time c[expr {$bit + 1}] sg13g2_and2_1 [list A $time($bit) B $carry] X $at]
}
set sum(25) [gb_gate time s25 sg13g2_or2_1 [list A $time(25) B $carry] X $at]

for {set bit 1} {$bit < 26} {incr bit} {
    eco_disconnect $judge_reg($bit) D
    eco_connect $judge_reg($bit) D $sum($bit)
}
set removed_cells {}

# --------------------------------------------------------------------------
# Scan: the new registers join the chains, which stay balanced
# --------------------------------------------------------------------------

eco_scan_stitch $new_registers $patch_dir $reports/${eco_stage}_scan.txt

# --------------------------------------------------------------------------
# Loads and report
# --------------------------------------------------------------------------

# No routed net that the patch reads passes the fanout limit of 8. A
# register net that the new gates take past it hands them, and as many of
# its nearest old loads as it must, to a buffer of its own at their centre
# (u_scheduler.frame_rx_bits[3] reached 9 loads on an eco1 database).
set read_nets {}
foreach name {rx rwr time wire_beats} {
    foreach {bit net} [array get $name] {
        lappend read_nets $net
    }
}
set tap 0
foreach net $read_nets {
    if {[eco_scan_loads $net] <= 8} {
        continue
    }
    set moved {}
    set insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "${gb_prefix}_*" [[$iterm getInst] getName]]} {
            lappend moved $iterm
            lappend insts [$iterm getInst]
        }
    }
    if {![llength $moved]} {
        fail "guard band: [$net getName] drives [eco_scan_loads $net] loads"
    }
    # Where the register net was full before, its nearest old loads go too
    set centre [gb_centre $insts]
    set old {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $iterm ni $moved && [[$inst getMaster] getName] ne "sg13g2_antennanp"
                && [[$iterm getMTerm] getName] ne "SCD"} {
            lassign [gb_place $inst] x y
            lappend old [list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] $iterm $inst]
        }
    }
    foreach item [lsort -real -index 0 $old] {
        if {[eco_scan_loads $net] - [llength $moved] + 1 <= 8} {
            break
        }
        lappend moved [lindex $item 1]
        lappend insts [lindex $item 2]
    }
    if {[eco_scan_loads $net] - [llength $moved] + 1 > 8 || [llength $moved] > 8} {
        fail "guard band: [$net getName] drives [eco_scan_loads $net] loads"
    }
    set output [gb_gate tap tap_$tap sg13g2_buf_2 [list A $net] X $centre]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    puts "GUARD BAND: [$net getName] hands [llength $moved] loads to ${gb_prefix}_tap_$tap"
    incr tap
}

set added 0
foreach part [lsort [array names gb_parts]] {
    puts $gb_report "[format %-10s $part] [llength $gb_parts($part)]"
    incr added [llength $gb_parts($part)]
}
puts $gb_report "[format %-10s added] $added"
puts $gb_report "[format %-10s removed] [llength $removed_cells] ([join $removed_cells {, }])"
close $gb_report
puts "GUARD BAND: $added cells added, [llength $removed_cells] removed"
