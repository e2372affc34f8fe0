# Spare cells for later metal-only changes, as islands of one fixed mix on a grid over the
# rows that hold logic. Each SPARE_GRID entry is {x0 y0 x1 y1 columns rows width} in um: an
# island stands at the centre of each grid cell, with its cells packed into rows of at
# most width um. Gates and ties are fixed and dont_touch. The flip-flop stays free, since
# the tree builder stops on a dont_touch sink, and the scan stitch puts it on a chain.
# the flow sources hooks inside a proc, and the procs below share these
global db mix suffix rows taken row_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set mix {
    nand2_0 NAND2x1 hi  nand2_1 NAND2x1 hi
    nor2_0 NOR2x1 lo    nor2_1 NOR2x1 lo
    inv_0 INVx1 lo      inv_1 INVx1 lo
    aoi22 AOI22x1 hi    oai22 OAI22x1 lo
    xor2 XOR2x2 hi      buf BUFx2 lo
    flop SDFHx1 lo
    tielo TIELOx1 {}    tiehi TIEHIx1 {}
}
if {[info exists ::env(SPARE_MIX)]} {
    set mix $::env(SPARE_MIX)
}
set suffix _ASAP7_75t_L

# nets that the flip-flops share with the scan flops around them
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable_net eq "NULL"} {
    error "spares: no scan flip-flop to take scan_en from"
}

# row pieces by height, and what already stands fixed in each
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc piece_at {y x width} {
    foreach piece [dict get $::rows $y] {
        lassign $piece left right orient site
        if {$x >= $left && $x + $width <= $right} {
            return $piece
        }
    }
    return {}
}

proc free_at {y x width} {
    if {![dict exists $::rows $y] || ![llength [piece_at $y $x $width]]} {
        return 0
    }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                return 0
            }
        }
    }
    return 1
}

# an island's cells in rows of at most width, widest row first
proc island_rows {width} {
    set lines {}
    set line {}
    set used 0
    foreach {name master tie} $::mix {
        set cell_width [[$::db findMaster $master$::suffix] getWidth]
        if {$used + $cell_width > $width && [llength $line]} {
            lappend lines [list $used $line]
            set line {}
            set used 0
        }
        lappend line $name
        incr used $cell_width
    }
    lappend lines [list $used $line]
    return $lines
}

# the place nearest the target where every row of the island is free
proc island_place {target_x target_y lines site} {
    set base [lindex [lsort -integer [dict keys $::rows]] 0]
    set first_row [expr {($target_y - $base) / $::row_height}]
    set widest [lindex [lsort -integer -decreasing -index 0 $lines] 0 0]
    for {set step 0} {$step < 200} {incr step} {
        set row_step [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
        set y [expr {$base + ($first_row + $row_step) * $::row_height}]
        set start [expr {$target_x - $widest / 2}]
        for {set shift 0} {$shift < 800} {incr shift} {
            set x_step [expr {$shift % 2 ? ($shift + 1) / 2 : -$shift / 2}]
            set x [expr {(($start / $site) + $x_step) * $site}]
            set fits 1
            set row_y $y
            foreach line $lines {
                lassign $line used names
                if {![free_at $row_y $x $used]} {
                    set fits 0
                    break
                }
                incr row_y $::row_height
            }
            if {$fits} {
                return [list $x $y]
            }
        }
    }
    return {}
}

# A grid derived from the core, SPARE_GRID_CORE = {inset pitch width}: the outer islands
# stand inset um in from the core's edges and the others at most pitch um apart.
set grid {}
if {[info exists ::env(SPARE_GRID)]} {
    set grid $::env(SPARE_GRID)
}
set core [$block getCoreArea]
if {[info exists ::env(SPARE_GRID_CORE)]} {
    lassign $::env(SPARE_GRID_CORE) inset pitch width
    set regions {}
    foreach axis {x y} low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
        set span [expr {double($high - $low) / $dbu - 2 * $inset}]
        set count [expr {int(ceil($span / $pitch - 1e-6)) + 1}]
        set step [expr {$span / ($count - 1)}]
        set start [expr {double($low) / $dbu + $inset - $step / 2}]
        dict set regions $axis [list $start [expr {$start + $count * $step}] $count]
    }
    lassign [dict get $regions x] x0 x1 columns
    lassign [dict get $regions y] y0 y1 grid_rows
    lappend grid [list $x0 $y0 $x1 $y1 $columns $grid_rows $width]
    puts [format "spares: grid of %d by %d islands, %.2f by %.2f um apart" $columns $grid_rows \
        [expr {($x1 - $x0) / $columns}] [expr {($y1 - $y0) / $grid_rows}]]
}

# A column of islands at the core's east edge, SPARE_STRIP = {y0 y1 rows width}, for the
# top's port strip east of the slices
if {[info exists ::env(SPARE_STRIP)]} {
    lassign $::env(SPARE_STRIP) y0 y1 strip_rows width
    set x [expr {double([$core xMax]) / $dbu}]
    lappend grid [list $x $y0 $x $y1 1 $strip_rows $width]
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set island 0
set cells 0
foreach region $grid {
    lassign $region x0 y0 x1 y1 columns grid_rows width
    set lines [island_rows [expr {int($width * $dbu)}]]
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set target_x [expr {int(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
            set target_y [expr {int(($y0 + ($row + 0.5) * ($y1 - $y0) / $grid_rows) * $dbu)}]
            set place [island_place $target_x $target_y $lines $site]
            if {![llength $place]} {
                error "spares: no room for island $island near ($x0 + column $column, $y0 + row $row)"
            }
            lassign $place x y

            set low [odb::dbNet_create $block spare_${island}_low]
            set high [odb::dbNet_create $block spare_${island}_high]
            set ties {}
            set insts {}
            foreach {name master tie} $mix {
                set inst [odb::dbInst_create $block [$db findMaster $master$suffix] spare_${island}_$name]
                dict set insts $name [list $inst $tie]
            }
            foreach {name entry} $insts {
                lassign $entry inst tie
                set master_name [[$inst getMaster] getName]
                if {[string match TIELO* $master_name]} {
                    [$inst findITerm L] connect $low
                    continue
                }
                if {[string match TIEHI* $master_name]} {
                    [$inst findITerm H] connect $high
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $scan_enable_net }
                        SI {}
                        default { $iterm connect [expr {$tie eq "hi" ? $high : $low}] }
                    }
                }
            }

            # rows from the island's bottom, each packed from its west end
            set row_y $y
            foreach line $lines {
                lassign $line used names
                set next $x
                lassign [piece_at $row_y $x $used] left right orient
                foreach name $names {
                    set inst [lindex [dict get $insts $name] 0]
                    $inst setOrient $orient
                    $inst setLocation $next $row_y
                    set cell_width [[$inst getMaster] getWidth]
                    dict lappend taken $row_y [list $next [expr {$next + $cell_width}]]
                    incr next $cell_width
                    if {[string match SDFH* [[$inst getMaster] getName]]} {
                        $inst setPlacementStatus PLACED
                    } else {
                        $inst setPlacementStatus LOCKED
                        $inst setDoNotTouch 1
                    }
                    incr cells
                }
                incr row_y $row_height
            }
            $low setDoNotTouch 1
            $high setDoNotTouch 1
            incr island
        }
    }
}
global_connect
puts "spares: $island islands, $cells cells"
