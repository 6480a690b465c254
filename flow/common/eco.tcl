# ==============================================================================
# eco.tcl
# Spare-cell rewiring and rerouting on a routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Registers and existing gates
# ------------------------------------------------------------------------------

# Flops keep their RTL names up to the mapper's suffix ($_SDFF_PP0_ and
# the like), with the brackets escaped.
proc register_instance {rtl_name} {
    if {![info exists ::register_index]} {
        set ::register_index [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isSequential]} {
                continue
            }
            set name [string map {\\ ""} [$inst getName]]
            dict set ::register_index [lindex [split $name \$] 0] $inst
        }
    }
    if {![dict exists $::register_index $rtl_name]} {
        error "no register $rtl_name"
    }
    return [dict get $::register_index $rtl_name]
}

# The flops have only an inverted output, so a register gives its complement.
proc register_output_n {rtl_name} {
    return [[[register_instance $rtl_name] findITerm QN] getNet]
}

# An instance or net by its RTL name, with the brackets unescaped
proc instance_by_name {rtl_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $rtl_name} {
            return $inst
        }
    }
    error "no instance $rtl_name"
}

proc net_by_name {rtl_name} {
    foreach net [[ord::get_db_block] getNets] {
        if {[string map {\\ ""} [$net getName]] eq $rtl_name} {
            return $net
        }
    }
    error "no net $rtl_name"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_instance {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A scan link: a scan input, or a buffer or hold cell whose loads are all
# scan links.
proc scan_link {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[output_iterm $inst] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![scan_link $load]} {
            return 0
        }
    }
    return 1
}

# A buffer, hold cell or inverter whose every load is a scan input or such
# a cell
proc scan_only {inst} {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[output_iterm $inst] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] ne "SI" && ![scan_only [$load getInst]]} {
            return 0
        }
    }
    return 1
}

# The scan inputs and the inputs of scan-only cells behind the buffers and
# inverters of a net, each with its polarity against the net (0 same,
# 1 inverted)
proc scan_taps {net {polarity 0}} {
    set taps {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [scan_only $inst]} {
            lappend taps [list $iterm $polarity]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
            set next [expr {[string match *INV $kind] ? 1 - $polarity : $polarity}]
            lappend taps {*}[scan_taps [[output_iterm $inst] getNet] $next]
        }
    }
    return $taps
}

# Logic loads of a net: its input pins less the scan links.
proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![scan_link $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Logic loads of a net, with a buffer or hold cell that the repairs put in
# replaced by its own loads
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [logic_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend loads {*}[loads_through_buffers [[output_iterm $inst] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The same, with the loads behind a pair of inverters that the repairs put
# in for drive added, since they see the net's own value
proc loads_through_pairs {net} {
    set loads {}
    foreach iterm [loads_through_buffers $net] {
        lappend loads $iterm
        set inst [$iterm getInst]
        if {![string match INV* [[$inst getMaster] getName]]} {
            continue
        }
        foreach second [loads_through_buffers [[output_iterm $inst] getNet]] {
            if {[string match INV* [[[$second getInst] getMaster] getName]]} {
                lappend loads {*}[loads_through_pairs [[output_iterm [$second getInst]] getNet]]
            }
        }
    }
    return $loads
}

# The net that a chain of such buffers starts from
proc source_net {net} {
    set driver [driver_instance $net]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set net    [[$driver findITerm A] getNet]
        set driver [driver_instance $net]
    }
    return $net
}

proc compare_net_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc cell_function {inst} {
    set function ""
    regexp {^([A-Z0-9]+?)x} [[$inst getMaster] getName] -> function
    return $function
}

proc gate_inputs {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs [source_net [$pin getNet]]
        }
    }
    return [lsort $inputs]
}

# The net that stands for a gate's output and every copy that the repairs
# made of that gate (same function, same inputs): the first by name
proc copy_root {net} {
    set net    [source_net $net]
    set driver [driver_instance $net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [cell_function $driver] eq ""} {
        return $net
    }
    set function [cell_function $driver]
    set inputs   [gate_inputs $driver]
    set copies   [list $net]
    foreach iterm [loads_through_buffers [lindex $inputs 0]] {
        set inst [$iterm getInst]
        if {$inst ne $driver && [cell_function $inst] eq $function && [gate_inputs $inst] eq $inputs} {
            lappend copies [[output_iterm $inst] getNet]
        }
    }
    return [lindex [lsort -command compare_net_names $copies] 0]
}

# The output net of the load of a net whose cell matches a pattern and whose
# other inputs are the given nets; an error if none does. Copies that the
# repairs made of such a gate compute the same, and the first by net name
# is taken.
proc gate_after {net master_pattern other_nets} {
    set found {}
    set wanted [lsort [lmap other $other_nets {copy_root $other}]]
    foreach iterm [loads_through_buffers $net] {
        set inst [$iterm getInst]
        if {![string match $master_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && $pin ne $iterm} {
                lappend inputs [copy_root [$pin getNet]]
            }
        }
        if {[lsort $inputs] eq $wanted} {
            lappend found [[output_iterm $inst] getNet]
        }
    }
    set found [lsort -unique -command compare_net_names $found]
    if {[llength $found] == 0} {
        error "no gate $master_pattern after [$net getName]"
    }
    if {[llength $found] > 1} {
        puts "eco: [llength $found] copies of $master_pattern after [$net getName], [[lindex $found 0] getName] taken"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A spare cell by group and role (gate_N, mux, mux_select, flop_N), which
# must still be as the group was built: every logic input on the group's
# tie or, for the multiplexer's B2, on its select inverter.
proc spare_cell {prefix group role} {
    set block [ord::get_db_block]
    set inst  [$block findInst ${prefix}_${group}_$role]
    if {$inst eq "NULL"} {
        error "no spare cell ${prefix}_${group}_$role"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni [list ${prefix}_${group}_tied_low ${prefix}_${group}_mux_select_bar]} {
            error "spare cell [$inst getName] is in use"
        }
    }
    return $inst
}

# Group and role of the nearest spare cell of the given roles that is still
# free, by the distance between cell origins; the place is a cell or a point
# {x y} in database units.
proc nearest_free_spare {prefix roles inst {excluded {}}} {
    if {[llength $inst] == 2} {
        lassign $inst x y
    } else {
        lassign [$inst getLocation] x y
    }
    set best  {}
    set reach ""
    foreach cell [[ord::get_db_block] getInsts] {
        if {![regexp "^${prefix}_(\\d+)_(\\w+)\$" [$cell getName] -> group role] || $role ni $roles ||
            $group in $excluded} {
            continue
        }
        if {[catch {spare_cell $prefix $group $role}]} {
            continue
        }
        lassign [$cell getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$reach eq "" || $distance < $reach} {
            set best  [list $group $role]
            set reach $distance
        }
    }
    if {$best eq {}} {
        error "no free spare of $roles"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Every net whose pins change is kept here, for rerouting.
set ::touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    touch $net
    return $net
}

# The spares and their tie nets are held from the repairs: the hold is
# lifted for the change and put back.
proc rewire {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# One spare gate: its output drives the given net, and each named pin moves
# to its net.
proc wire_gate {inst output pins} {
    rewire [output_iterm $inst] $output
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        rewire $iterm $net
    }
}

# The logic loads of a net move to another, scan links and the given pins
# aside.
proc move_loads {from to kept} {
    set moved 0
    foreach iterm [logic_loads $from] {
        if {$iterm in $kept} {
            continue
        }
        rewire $iterm $to
        incr moved
    }
    return $moved
}

# ------------------------------------------------------------------------------
# Gate tables
# ------------------------------------------------------------------------------

# Each row: group, spare role, function, output signal, then pin and input
# signal pairs. A signal that is not yet in the dictionary is a new net.
proc build_gates {prefix table signals_name} {
    upvar $signals_name signals
    set count 0
    foreach {group role function output pins} $table {
        set inst [spare_cell $prefix $group $role]
        if {![string match ${function}* [[$inst getMaster] getName]]} {
            error "[$inst getName] is no $function"
        }
        if {![dict exists $signals $output]} {
            dict set signals $output [new_net b1_[string map {. _} $output]]
        }
        set nets {}
        foreach {pin signal} $pins {
            if {![dict exists $signals $signal]} {
                error "no signal $signal for [$inst getName]"
            }
            lappend nets $pin [dict get $signals $signal]
        }
        wire_gate $inst [dict get $signals $output] $nets
        puts [format "eco: %-22s %-6s %-26s %s" [$inst getName] $function $output $pins]
        incr count
    }
    return $count
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wire length, segment count and box of every routed net, to find the nets
# that the router moved.
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire getLength] [$wire length] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# Nets outside the touched ones whose wires changed, each printed with its
# wire length before and after, in um.
proc moved_nets {before after touched} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set moved {}
    dict for {name signature} $before {
        if {[dict exists $touched $name]} {
            continue
        }
        set now [expr {[dict exists $after $name] ? [dict get $after $name] : {0 0 0 0 0 0}}]
        if {$now ne $signature} {
            lappend moved $name
            puts [format "eco: moved %-30s %8.2f to %8.2f um" $name \
                [expr {double([lindex $signature 0]) / $dbu}] [expr {double([lindex $now 0]) / $dbu}]]
        }
    }
    return $moved
}

# The touched nets lose their wires and routing rules, so that the router
# draws them anew; the spares' tie nets are held from the router until then.
proc clear_touched_wires {} {
    set held {}
    dict for {name net} $::touched_nets {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $held
}

# Placement of every cell, to show that none was added or moved.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc compare_places {before after} {
    set changes 0
    dict for {name place} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $place} {
            puts "eco: cell $name moved or removed"
            incr changes
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            puts "eco: cell $name added"
            incr changes
        }
    }
    return $changes
}
