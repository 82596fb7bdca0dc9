# ------------------------------------------------------------------
# spares.tcl: spare cells beside the commit logic and the flip log
# ------------------------------------------------------------------

source $::env(BFD_GRID_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------

# Mean location of a set of placed instances
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    if {!$count} {
        error "spares.tcl: a spare site matches no instance"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Commit and undo: the stage C registers of the decoder
set commit_insts {}
foreach inst [$block getInsts] {
    if {[string match "u_decoder.commit_*" [$inst getName]]} {
        lappend commit_insts $inst
    }
}

# Flip log interface: the cells on the log memory's pins
set log_insts {}
foreach macro [block_instances] {
    if {[[$macro getMaster] getName] ne "fakeram_256x64"} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![[$inst getMaster] isBlock]} {
                lappend log_insts $inst
            }
        }
    }
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Each site gets two of every gate and four flops. Gate inputs are tied
# low and the gates are dont_touch. The flops take the clock of the
# nearest commit register and stay free for the tree builder.
set gates {
    INVx2_ASAP7_75t_L   {A}
    BUFx2_ASAP7_75t_L   {A}
    NAND2x1_ASAP7_75t_L {A B}
    NOR2x1_ASAP7_75t_L  {A B}
    AND2x2_ASAP7_75t_L  {A B}
    OR2x2_ASAP7_75t_L   {A B}
    XOR2x2_ASAP7_75t_L  {A B}
    AO21x1_ASAP7_75t_L  {A1 A2 B}
    OA21x2_ASAP7_75t_L  {A1 A2 B}
}
set flop_master DFFHQNx1_ASAP7_75t_L

set spare_clock ""
foreach inst $commit_insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set spare_clock [$clock_pin getNet]
        break
    }
}
if {$spare_clock eq ""} {
    error "spares.tcl: no clocked commit register"
}

# The spares come after the grid, so they join the supplies here,
# before dont_touch locks their pins
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
proc power {inst supplies} {
    dict for {pin net} $supplies {
        [$inst findITerm $pin] connect $net
    }
}

set created 0
foreach {site insts} [list commit $commit_insts log $log_insts] {
    lassign [centroid $insts] x y
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${site}_tie"]
    set low [odb::dbNet_create $block "spare_${site}_low"]
    [$tie findITerm L] connect $low
    power $tie $supplies
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set number 0
    foreach {master_name inputs} $gates {
        for {set copy 0} {$copy < 2} {incr copy} {
            set spare [odb::dbInst_create $block [$db findMaster $master_name] "spare_${site}_gate_$number"]
            foreach pin $inputs {
                [$spare findITerm $pin] connect $low
            }
            power $spare $supplies
            $spare setDoNotTouch 1
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            incr number
            incr created
        }
    }
    for {set number 0} {$number < 4} {incr number} {
        set spare [odb::dbInst_create $block [$db findMaster $flop_master] "spare_${site}_flop_$number"]
        [$spare findITerm D] connect $low
        [$spare findITerm CLK] connect $spare_clock
        power $spare $supplies
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
        incr created
    }
    puts "spares.tcl: spare cells at the $site site, [to_microns $x] [to_microns $y]"
}
puts "spares.tcl: $created spare cells"

