# ==============================================================================
# congestion_map.tcl
# Global-route usage and capacity per gcell and layer
# ==============================================================================

# Usage: DESIGN_NAME=gifu_fdg ODB_FILE=groute.odb CSV_FILE=congestion.csv
#        openroad -exit scripts/congestion_map.tcl

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set flow_dir     $project_dir/flow
set design       $::env(DESIGN_NAME)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results_dir  [env_or RESULTS_DIR $project_dir/build/$design/pnr]
set odb_file     [env_or ODB_FILE    $results_dir/groute.odb]
set csv_file     [env_or CSV_FILE    $project_dir/build/$design/reports/congestion.csv]
set corner       [env_or CORNER      SS]

source $flow_dir/$design/settings.tcl

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The global router keeps its last map in the block's gcell grid, the one
# that the viewer's congestion heat map draws. Usage there counts the tracks
# lost to blockages and to the layer adjustments as used, so usage above
# capacity means a route into the reserve.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$odb_file holds no gcell grid: it has no global route"
}

set column_edges [$grid getGridX]
set row_edges    [$grid getGridY]
set die          [$block getDieArea]
lappend column_edges [$die xMax]
lappend row_edges    [$die yMax]
set column_count [expr {[llength $column_edges] - 1}]
set row_count    [expr {[llength $row_edges] - 1}]

lassign [split $signal_layers -] bottom_name top_name
set layers {}
for {set level [[$tech findLayer $bottom_name] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_name] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

set total_capacity 0
foreach layer $layers {
    incr total_capacity [expr {int([$grid getCapacity $layer 0 0])}]
}
if {$total_capacity == 0} {
    error "$odb_file has a gcell grid without capacity on $signal_layers"
}

# ------------------------------------------------------------------------------
# Blocks and fences over the gcells
# ------------------------------------------------------------------------------

# Each gcell is given the block instance that it overlaps, so that the table
# tells the slices from the strip and the channels.
proc overlapping_blocks {edges index side} {
    set low   [lindex $edges $index]
    set high  [lindex $edges $index+1]
    set names {}
    foreach {name start end} [dict get $::block_spans $side] {
        if {$start < $high && $end > $low} {
            lappend names $name
        }
    }
    return $names
}

set block_spans [dict create x {} y {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend block_spans x [$inst getName] [$box xMin] [$box xMax]
    dict lappend block_spans y [$inst getName] [$box yMin] [$box yMax]
}

set column_blocks {}
for {set column 0} {$column < $column_count} {incr column} {
    lappend column_blocks [overlapping_blocks $column_edges $column x]
}

# The fences that hold the top's own groups, by the gcell's centre
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc fence_at {x y} {
    foreach {name x_low y_low x_high y_high} $::fences {
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
            return $name
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

file mkdir [file dirname $csv_file]
set output [open $csv_file.new w]

set header {column row x_um y_um width_um height_um block fence}
foreach layer $layers {
    lappend header [$layer getName]_usage [$layer getName]_capacity
}
puts $output [join $header ,]

set over {}
for {set row 0} {$row < $row_count} {incr row} {
    set row_blocks [overlapping_blocks $row_edges $row y]
    set y_low      [lindex $row_edges $row]
    set height     [expr {[lindex $row_edges $row+1] - $y_low}]
    for {set column 0} {$column < $column_count} {incr column} {
        set x_low [lindex $column_edges $column]
        set width [expr {[lindex $column_edges $column+1] - $x_low}]
        set name  ""
        foreach candidate [lindex $column_blocks $column] {
            if {$candidate in $row_blocks} {
                set name $candidate
            }
        }
        set fence [fence_at [expr {$x_low + $width / 2}] [expr {$y_low + $height / 2}]]
        set fields [list $column $row \
            [format %.3f [expr {double($x_low) / $dbu}]] [format %.3f [expr {double($y_low) / $dbu}]] \
            [format %.3f [expr {double($width) / $dbu}]] [format %.3f [expr {double($height) / $dbu}]] \
            $name $fence]
        foreach layer $layers {
            set usage    [expr {int([$grid getUsage $layer $column $row])}]
            set capacity [expr {int([$grid getCapacity $layer $column $row])}]
            lappend fields $usage $capacity
            if {$usage > $capacity} {
                lappend over [format "%s %d/%d at (%.2f, %.2f)" [$layer getName] $usage $capacity \
                    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}]]
            }
        }
        puts $output [join $fields ,]
    }
}
close $output
file rename -force $csv_file.new $csv_file

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "congestion: $column_count x $row_count gcells on [llength $layers] layers ($signal_layers) written to $csv_file"
puts "congestion: [llength $over] gcells over capacity"
foreach line $over {
    puts "congestion:   $line"
}
