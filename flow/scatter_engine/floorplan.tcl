# =============================================================================
# floorplan.tcl
# scatter_engine macro and pin placement
# =============================================================================
# Coordinates are um from the core's lower-left corner. The data flow runs
# from the host band in the west through the list RAMs, the lanes and their
# rank RAMs to the header queue in the east, with the counters north centre.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]

# Macro origins sit on a 0.432 um step in x (site and M5 pitch) and a 0.048 um
# step in y, which puts every M4 pin of an R0 or MY macro on an M4 track.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Instance of a macro master, found by its hierarchical name. Brackets in
# the pattern are literal, and * is the only wildcard.
proc find_macro {pattern} {
    global macro_masters
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc place_memory {pattern x y orient} {
    global core_x core_y units
    set inst [find_macro $pattern]
    $inst setOrient $orient
    $inst setLocation [expr {round(([snap $x 0.432] + $core_x) * $units)}] \
                      [expr {round(([snap $y 0.048] + $core_y) * $units)}]
    $inst setPlacementStatus FIRM
}

# =============================================================================
# Columns
# =============================================================================
set list_height   84.00
set ram_width     16.72
set ram_height    21.60
set queue_height  33.60

# West to east: host band, even list RAM, list scheduler channel (28.6 um),
# odd list RAM, lane band (32.9 um), rank RAMs, header queue band (23.9 um),
# queue register files. The counter columns stand above the lanes and the
# rank RAMs, 20.4 um apart.
set host_band     25.92
set list_even_x   $host_band
set list_odd_x    71.28
set rank_x        120.96
set queue_x       161.568
set counter_west  88.128
set counter_east  125.28

# =============================================================================
# Lists
# =============================================================================
# Upright, pins facing each other across the list scheduler
set list_y [expr {($core_height - $list_height) / 2}]
place_memory u_list_scheduler.u_list_ram_even.u_macro $list_even_x $list_y MY
place_memory u_list_scheduler.u_list_ram_odd.u_macro  $list_odd_x  $list_y R0

# =============================================================================
# Counters
# =============================================================================
# Two columns of two, pins facing the counter logic between them
set counter_top    [expr {$core_height - $ram_height - 1.0}]
set counter_bottom [expr {$counter_top - $ram_height - 1.2}]
place_memory u_counter_unit.gen_bank\[0\].u_bank.u_ram.u_macro $counter_west $counter_bottom MY
place_memory u_counter_unit.gen_bank\[1\].u_bank.u_ram.u_macro $counter_west $counter_top    MY
place_memory u_counter_unit.gen_bank\[2\].u_bank.u_ram.u_macro $counter_east $counter_bottom R0
place_memory u_counter_unit.gen_bank\[3\].u_bank.u_ram.u_macro $counter_east $counter_top    R0

# =============================================================================
# Rank replicas
# =============================================================================
# One column, lane 0 in the south, pins facing the lanes in the west
set rank_pitch [expr {$ram_height + 1.5}]
for {set lane 0} {$lane < 4} {incr lane} {
    place_memory "gen_rank\[$lane\].u_rank_ram.u_macro" \
        $rank_x [expr {1.2 + $lane * $rank_pitch}] R0
}

# =============================================================================
# Header queue
# =============================================================================
# One column at the east edge, pins facing the queue logic in the west
set queue_gap [expr {($core_height - 4 * $queue_height) / 4}]
set slot 0
foreach bank {0 1} {
    foreach half {low high} {
        place_memory "u_header_queue.gen_bank\[$bank\].u_bank.u_ram.u_macro_$half" \
            $queue_x [expr {$queue_gap / 2 + $slot * ($queue_height + $queue_gap)}] R0
        incr slot
    }
}

# =============================================================================
# Pins
# =============================================================================
proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $units}]
set die_h [expr {double([$die yMax]) / $units}]

# Clocks and resets first, each reset beside its clock, on the M5 (x) and M4
# (y) tracks, which start at 0.012 um with a 0.048 um pitch. The pins are
# drawn at the layer's minimum width, as place_pins draws the others, because
# the deck forbids a width that is an even multiple of it (M4.W.3).
set core_clk_x [expr {[snap [expr {$core_x + 4.0}] 0.048] + 0.012}]
set host_clk_y [expr {[snap [expr {$die_h / 2}] 0.048] + 0.012}]
place_pin -pin_name core_clk   -layer $pin_layer_vertical -location [list $core_clk_x 0] \
    -pin_size {0.024 0.40} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$core_clk_x + 0.960}] 0] \
    -pin_size {0.024 0.40} -force_to_die_boundary
place_pin -pin_name host_clk   -layer $pin_layer_horizontal -location [list 0 $host_clk_y] \
    -pin_size {0.40 0.024} -force_to_die_boundary
place_pin -pin_name host_rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$host_clk_y - 0.960}]] \
    -pin_size {0.40 0.024} -force_to_die_boundary

# Counter events and acks above the counter logic
set north_from [expr {$core_x + $counter_west + $ram_width}]
set north_to   [expr {$core_x + $counter_east}]
set_io_pin_constraint -region top:$north_from-$north_to \
    -pin_names [ports {counter_event_* ack_*}]
set_io_pin_constraint -region left:* -pin_names [ports {host_cmd_* host_event_*}]
set_io_pin_constraint -region right:* -pin_names [ports {tx0_* tx1_*}]
set_io_pin_constraint -region bottom:[expr {$core_x + 10}]-[expr {$die_w / 2}] \
    -pin_names [ports {scan_*}]

# The regions stay in the database. The placement stage assigns the pins
# again once the cells have places.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks
