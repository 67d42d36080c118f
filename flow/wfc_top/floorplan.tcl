# The outline is an L around the front end's receive transport, which takes the top-right quarter.
# OpenROAD takes only a rectangular die, so that quarter is a hard placement blockage and a routing
# obstruction on every layer, and its rows are removed.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# notch

odb::dbBlockage_create $block $middle_x $middle_y [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $middle_x $middle_y [$die xMax] [$die yMax]
    }
}

# The last M3 track beside the notch's vertical edge and the last M2 track under its lower edge are kept free,
# since a via on either reaches within M2's spacing of the notch. Runs top-10, signoff-03 and signoff-04 ended
# their routing with such markers, which the ECO then had to clear.
foreach {name vertical} {M3 1 M2 0} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set edge [expr {$vertical ? $middle_x : $middle_y}]
    set last {}
    foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        if {$position < $edge && ($last eq "" || $position > $last)} {
            set last $position
        }
    }
    set start [expr {$last - [$layer getWidth] / 2}]
    if {$vertical} {
        odb::dbObstruction_create $block $layer $start $middle_y $middle_x [$die yMax]
    } else {
        odb::dbObstruction_create $block $layer $middle_x $start [$die xMax] $middle_y
    }
    puts "notch strip on $name from [expr {$start / $microns}] um to the notch"
}

# The row under the notch's lower edge goes too, since its top rail would lie half inside the notch, where
# the grid leaves it out.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $middle_y || [$box xMax] <= $middle_x} {
        continue
    }
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($middle_x - $row_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
}

# partitions, turned so that each pin corner faces the inner corner of the L

set channel 10.8
set gap 4.32
set inner_x [expr {$middle_x / $microns}]
set inner_y [expr {$middle_y / $microns}]

set lane [[$block findInst u_lane0] getMaster]
set lane_width [expr {[$lane getWidth] / $microns}]
set lane_height [expr {[$lane getHeight] / $microns}]

set left_x [expr {$inner_x - $gap - $lane_width}]
set right_x [expr {$inner_x + $gap}]
place_macro -macro_name u_lane1 -location [list $left_x [expr {$inner_y + $gap}]] -orientation R180
place_macro -macro_name u_lane0 -location [list $left_x [expr {$inner_y + $gap + $lane_height + $channel}]] -orientation R180
place_macro -macro_name u_lane2 -location [list $right_x [expr {$inner_y - $gap - $lane_height}]] -orientation R0
place_macro -macro_name u_lane3 -location [list $right_x [expr {$inner_y - $gap - 2 * $lane_height - $channel}]] -orientation R0

# The output buffer banks stand on the bottom edge of the lower-left quarter, with their pin edges facing
# each other across the buffer logic. The index SRAM stands left of the merge, its pins towards it.

set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $microns}]
set bank_width [expr {[[[$block findInst u_out_buffer/u_bank0/u_macro] getMaster] getWidth] / $microns}]
set bank_channel 17.28
set banks_x [expr {0.6 * $inner_x - $bank_width - $bank_channel / 2}]
place_macro -macro_name u_out_buffer/u_bank0/u_macro -location [list $banks_x $core_bottom] -orientation MY
place_macro -macro_name u_out_buffer/u_bank1/u_macro -location [list [expr {$banks_x + $bank_width + $bank_channel}] $core_bottom] -orientation R0

set index [[$block findInst u_index/u_sram/u_macro] getMaster]
set index_height [expr {[$index getHeight] / $microns}]
place_macro -macro_name u_index/u_sram/u_macro -location [list [expr {$inner_x - 64.8}] [expr {$inner_y - $gap - $index_height}]] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts "macro [$inst getName]: [$inst getOrient] at [expr {[lindex [$inst getLocation] 0] / $microns}] [expr {[lindex [$inst getLocation] 1] / $microns}]"
    }
}
