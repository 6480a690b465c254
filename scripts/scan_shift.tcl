#!/usr/bin/env tclsh
# ==============================================================================
# scan_shift.tcl
# Scan chain trace and shift bench of a netlist
# ==============================================================================

# Usage: tclsh scripts/scan_shift.tcl LEVEL NETLIST OUT_DIR CELL_MODEL_DIR MODEL_DIR

lassign $argv level netlist_file out_dir cell_model_dir model_dir
if {[llength $argv] != 5} {
    puts stderr "usage: scan_shift.tcl LEVEL NETLIST OUT_DIR CELL_MODEL_DIR MODEL_DIR"
    exit 2
}

# Interface names, and the clock pin of a hardened block inside the level
set scan_in_port  scan_in
set scan_out_port scan_out
set enable_port   scan_en
set block_clock   core_clk

# Shift clock, 100 MHz
set period_ns 10

proc fail {message} {
    puts stderr "scan: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Module name to its ports in order, each with its direction.
proc read_model_ports {files} {
    set models [dict create]
    foreach path $files {
        set text [regsub -all {//[^\n]*} [read_text $path] ""]
        foreach piece [split [string map [list endmodule \x01] $text] \x01] {
            if {![regexp {\mmodule\s+(\w+)(.*)$} $piece -> name body]} {
                continue
            }
            set ports {}
            foreach line [split $body "\n;"] {
                if {![regexp {^\s*\(?\s*(input|output)\M(.*)$} $line -> direction names]} {
                    continue
                }
                regsub -all {\m(wire|reg)\M|\[[^\]]*\]|[()]} $names "" names
                foreach port [split $names ","] {
                    set port [string trim $port]
                    if {$port ne ""} {
                        lappend ports $port $direction
                    }
                }
            }
            dict set models $name $ports
        }
    }
    return $models
}

set cell_files  [lsort [glob -nocomplain -directory $cell_model_dir asap7sc7p5t_*.v]]
set model_files [lsort [glob -nocomplain -directory $model_dir *.v]]
if {[llength $cell_files] == 0} {
    fail "no cell models in $cell_model_dir"
}
set models [read_model_ports [concat $cell_files $model_files]]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A connection is a list of net names, most significant bit first. A
# name keeps its escape so that it stays apart from a bit of a bus.
set token_pattern {\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},=]}

proc net_key {token} {
    return [regsub -all {\s+} $token ""]
}

proc bus_bits {name width_spec} {
    if {[regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $width_spec -> msb lsb]} {
        set bits {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    return [list $name]
}

set text [regsub -all {//[^\n]*} [read_text $netlist_file] ""]
if {![regexp {\mmodule\s+(\S+)\s*\(} $text -> module_name] || $module_name ne $level} {
    fail "$netlist_file does not hold module $level"
}

set port_list   {}
set port_dir    [dict create]
set port_bits   [dict create]
set vectors     [dict create]
set instances   [dict create]
set readers     [dict create]
set drivers     [dict create]
set aliases     [dict create]

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(\[[^\]]*\])?\s*(.*)$} $statement -> kind width names]} {
        foreach name [split $names ","] {
            set name [net_key $name]
            set bits [bus_bits $name $width]
            if {$width ne ""} {
                dict set vectors $name $bits
            }
            if {$kind ne "wire"} {
                lappend port_list $name
                dict set port_dir  $name $kind
                dict set port_bits $name $bits
            }
        }
        continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
        dict set aliases [net_key $left] [net_key $right]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
        continue
    }
    if {$master in {module endmodule}} {
        continue
    }
    set pins [dict create]
    set pin ""
    set depth 0
    foreach token [regexp -all -inline $token_pattern $body] {
        switch -- $token {
            "." {set pin next}
            "(" {incr depth}
            ")" {incr depth -1}
            "{" - "}" - "," {}
            default {
                if {$pin eq "next"} {
                    set pin $token
                    dict set pins $pin {}
                } elseif {$depth > 0} {
                    set key [net_key $token]
                    if {[dict exists $vectors $key]} {
                        dict lappend pins $pin {*}[dict get $vectors $key]
                    } else {
                        dict lappend pins $pin $key
                    }
                }
            }
        }
    }
    dict set instances $name [dict create master $master pins $pins]
}

# Readers and drivers of each net; a bus pin's bits count down from the
# first name.
proc pin_direction {master pin} {
    global models
    if {[dict exists $models $master]} {
        set ports [dict get $models $master]
        if {[dict exists $ports $pin]} {
            return [dict get $ports $pin]
        }
    }
    return ""
}

set masters [dict create]
dict for {name instance} $instances {
    set master [dict get $instance master]
    dict lappend masters $master $name
    dict for {pin nets} [dict get $instance pins] {
        set count [llength $nets]
        set index 0
        foreach net $nets {
            set bit_pin [expr {$count > 1 ? "$pin\[[expr {$count - 1 - $index}]\]" : $pin}]
            incr index
            if {[pin_direction [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R] $pin] eq "output"} {
                dict set drivers $net [list $name $bit_pin]
            } else {
                dict lappend readers $net [list $name $bit_pin]
            }
        }
    }
}
dict for {left right} $aliases {
    dict lappend readers $right [list assign $left]
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

proc master_of {name} {
    global instances
    return [dict get $instances $name master]
}

proc pin_net {name pin} {
    global instances
    set pins [dict get $instances $name pins]
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
        if {![dict exists $pins $bus]} {
            return ""
        }
        set nets [dict get $pins $bus]
        return [lindex $nets [expr {[llength $nets] - 1 - $bit}]]
    }
    if {![dict exists $pins $pin]} {
        return ""
    }
    return [lindex [dict get $pins $pin] 0]
}

proc is_block {master} {
    return [expr {![string match *_ASAP7_75t_* $master] && ![dict exists $::models $master]}]
}

# The scan stops reached from a net through buffers and inverters, each
# with the count of inverters on its way: a flop's SI, a hardened block's
# scan input or a scan output port.
proc next_stops {net} {
    global readers scan_out_port
    set stops {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen $net] || [dict size $seen] > 256} {
            continue
        }
        dict set seen $net 1
        if {[regexp "^${scan_out_port}\\\[(\\d+)\\\]\$" $net -> bit]} {
            lappend stops [list port $bit $inverted]
        }
        if {![dict exists $readers $net]} {
            continue
        }
        foreach reader [dict get $readers $net] {
            lassign $reader name pin
            if {$name eq "assign"} {
                lappend queue [list $pin $inverted]
                continue
            }
            set master [master_of $name]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend stops [list flop $name $inverted]
            } elseif {[is_block $master] && [regexp "^${::scan_in_port}\\\[(\\d+)\\\]\$" $pin -> bit]} {
                lappend stops [list block [list $name $bit] $inverted]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend queue [list [pin_net $name Y] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
                lappend queue [list [pin_net $name Y] [expr {$inverted + 1}]]
            }
        }
    }
    return $stops
}

# The clock port behind a net, through buffers, inverters and clock gates.
proc clock_root {net} {
    global drivers port_dir
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $port_dir $net] && [dict get $port_dir $net] eq "input"} {
            return $net
        }
        if {![dict exists $drivers $net]} {
            return ""
        }
        lassign [dict get $drivers $net] name pin
        set master [master_of $name]
        if {[string match ICG* $master]} {
            set net [pin_net $name CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [pin_net $name A]
        } else {
            return ""
        }
    }
    return ""
}

if {![dict exists $port_bits $scan_in_port] || ![dict exists $port_bits $scan_out_port]} {
    fail "$level has no $scan_in_port or $scan_out_port port"
}
set chain_count [llength [dict get $port_bits $scan_in_port]]
set chains      {}
set clocks      {}
set on_chain    [dict create]
set failures    0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net      "$scan_in_port\[$chain\]"
    set length   0
    set inverted 0
    set blocks   {}
    set domains  {}
    set end      ""
    while {$end eq ""} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set end "[llength $stops] scan stops after net $net"
            break
        }
        lassign [lindex $stops 0] kind object path_inverted
        incr inverted $path_inverted
        switch $kind {
            port {
                set end [expr {$object == $chain ? "ok" : "reaches $scan_out_port\[$object\]"}]
            }
            block {
                lassign $object name bit
                lappend blocks "$name/$bit"
                set clock [clock_root [pin_net $name $block_clock]]
                if {$clock ni $domains} {
                    lappend domains $clock
                }
                incr length
                set net [pin_net $name "$scan_out_port\[$bit\]"]
                if {$net eq ""} {
                    set end "$name has no $scan_out_port\[$bit\]"
                }
            }
            flop {
                if {[dict exists $on_chain $object]} {
                    set end "$object again"
                    break
                }
                dict set on_chain $object $chain
                incr length
                incr inverted
                set clock [clock_root [pin_net $object CLK]]
                if {$clock ni $domains} {
                    lappend domains $clock
                }
                set net [pin_net $object QN]
                if {$net eq ""} {
                    set end "$object has no QN net"
                }
            }
        }
    }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        if {$end eq "ok"} {
            set end "clock domains '[join $domains {', '}]'"
        }
    }
    if {$end ne "ok"} {
        incr failures
    }
    foreach clock $domains {
        if {$clock ne "" && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
    lappend chains [dict create chain $chain length $length inverting [expr {$inverted % 2}] \
        blocks $blocks domain [join $domains ,] end $end]
}

# Every scan flop on a chain
set scan_flops 0
set off_chain  {}
dict for {master names} $masters {
    if {[string match SDFH* $master]} {
        foreach name $names {
            incr scan_flops
            if {![dict exists $on_chain $name]} {
                lappend off_chain $name
            }
        }
    }
}
if {[llength $off_chain] > 0} {
    incr failures
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

file mkdir $out_dir
set report [format "%-6s %-10s %-8s %-10s %-16s %s\n" Chain Domain Length Inverting "Through blocks" Result]
foreach entry $chains {
    set block_count [llength [dict get $entry blocks]]
    append report [format "%-6d %-10s %-8d %-10s %-16s %s\n" \
        [dict get $entry chain] [dict get $entry domain] [dict get $entry length] \
        [expr {[dict get $entry inverting] ? "yes" : "no"}] $block_count [dict get $entry end]]
}
append report "\n$scan_flops scan flops, [llength $off_chain] on no chain\n"
foreach name [lrange $off_chain 0 9] {
    append report "  off chain: $name\n"
}
write_text $out_dir/chains.rpt $report
puts -nonewline $report

if {$failures > 0} {
    fail "$failures chains or flops could not be traced in $netlist_file"
}

# ------------------------------------------------------------------------------
# Models the kit lacks
# ------------------------------------------------------------------------------

# Other threshold voltages take the RVT model, which has the same function.
# A hardened block becomes one plain register a chain, clocked by its clock
# pin while scan_en is high, so that its chains are shifted at its own level.
set extra "// Generated by scripts/scan_shift.tcl from $netlist_file\n"
set stubs  $extra
dict for {master names} $masters {
    if {[dict exists $models $master]} {
        continue
    }
    set twin [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R]
    if {$twin ne $master && [dict exists $models $twin]} {
        set ports [dict get $models $twin]
        append extra "\nmodule $master ([join [dict keys $ports] {, }]);\n"
        dict for {port direction} $ports {
            append extra "    $direction $port;\n"
        }
        set connections [lmap port [dict keys $ports] {string cat ".$port" "($port)"}]
        append extra "    $twin base ([join $connections {, }]);\nendmodule\n"
        continue
    }
    set pins [dict get $instances [lindex $names 0] pins]
    if {[dict size $pins] == 0} {
        append extra "\nmodule $master;\nendmodule\n"
        continue
    }
    if {![is_block $master] || ![dict exists $pins $scan_in_port]} {
        fail "no model for $master"
    }
    set width [llength [dict get $pins $scan_in_port]]
    append stubs "\nmodule $master ([join [dict keys $pins] {, }]);\n"
    dict for {pin nets} $pins {
        set direction [expr {$pin eq $scan_out_port ? "output" : "input"}]
        set range [expr {[llength $nets] > 1 ? "\[[expr {[llength $nets] - 1}]:0\] " : ""}]
        append stubs "    $direction $range$pin;\n"
    }
    append stubs "    reg \[[expr {$width - 1}]:0\] stage;\n"
    append stubs "    always @(posedge $block_clock) if ($enable_port) stage <= $scan_in_port;\n"
    append stubs "    assign $scan_out_port = stage;\nendmodule\n"
}
write_text $out_dir/cells.v $extra
write_text $out_dir/blocks.v $stubs

# ------------------------------------------------------------------------------
# Shift bench
# ------------------------------------------------------------------------------

# Every chain shifts a pseudo-random pattern from all-X flops for twice the
# longest chain. Each bit must leave its chain's length of cycles after it
# entered, inverted when the chain holds an odd count of inversions.
set longest 0
foreach entry $chains {
    set longest [expr {max($longest, [dict get $entry length])}]
}
set cycles [expr {2 * $longest + 32}]
set half   [expr {$period_ns / 2.0}]
set width  $chain_count

set bench "// Generated by scripts/scan_shift.tcl from $netlist_file\n"
append bench "`timescale 1ns/1ps\n\nmodule scan_shift_bench;\n\n"
append bench "    localparam integer CHAINS = $width;\n"
append bench "    localparam integer CYCLES = $cycles;\n\n"
foreach clock $clocks {
    append bench "    reg $clock = 1'b0;\n"
}
append bench "    reg  \[CHAINS-1:0\] scan_pattern = {CHAINS{1'b0}};\n"
append bench "    wire \[CHAINS-1:0\] scan_result;\n"
append bench "    reg  \[CHAINS-1:0\] sent \[0:CYCLES-1\];\n"
append bench "    reg  \[31:0\]        state \[0:CHAINS-1\];\n"
append bench "    integer length \[0:CHAINS-1\];\n"
append bench "    reg     inverting \[0:CHAINS-1\];\n"
append bench "    integer checked \[0:CHAINS-1\];\n"
append bench "    integer mismatches \[0:CHAINS-1\];\n"
append bench "    integer cycle;\n    integer chain;\n    integer failed;\n\n"

foreach clock $clocks {
    append bench "    always #$half $clock = ~$clock;\n"
}
append bench "\n    $level dut (\n"
set connections {}
foreach port $port_list {
    set bits [llength [dict get $port_bits $port]]
    if {$port in $clocks} {
        lappend connections "        .$port\($port\)"
    } elseif {$port eq $scan_in_port} {
        lappend connections "        .$port\(scan_pattern\)"
    } elseif {$port eq $scan_out_port} {
        lappend connections "        .$port\(scan_result\)"
    } elseif {$port eq $enable_port} {
        lappend connections "        .$port\(1'b1\)"
    } elseif {[dict get $port_dir $port] eq "input"} {
        lappend connections "        .$port\(${bits}'d0\)"
    } else {
        lappend connections "        .$port\(\)"
    }
}
append bench "[join $connections ",\n"]\n    );\n\n"

append bench "    initial begin\n"
foreach entry $chains {
    set chain [dict get $entry chain]
    append bench "        length\[$chain\] = [dict get $entry length];\n"
    append bench "        inverting\[$chain\] = 1'b[dict get $entry inverting];\n"
}
set template {
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101) ^ 32'h8000_0001;
            checked[chain] = 0;
            mismatches[chain] = 0;
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge CLOCK);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_pattern[chain] = state[chain][0];
                state[chain] = {1'b0, state[chain][31:1]} ^ (state[chain][0] ? 32'h8020_0003 : 32'h0);
            end
            sent[cycle] = scan_pattern;

            // Compare just ahead of the next rising edge
            #(HALF - 1.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_result[chain] !== (sent[cycle - length[chain]][chain] ^ inverting[chain])) begin
                        if (mismatches[chain] == 0) begin
                            $display("scan: chain %0d first mismatch in cycle %0d: %b", chain, cycle, scan_result[chain]);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d length %0d %0s: %0d bits checked, %0d mismatches",
                     chain, length[chain], inverting[chain] ? "inverting" : "non-inverting",
                     checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] == 0) begin
                failed = failed + 1;
            end
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains FAIL", failed, CHAINS);
        end else begin
            $display("scan shift: all %0d chains PASS", CHAINS);
        end
        $finish;
    end

endmodule
}
append bench [string map [list CLOCK [lindex $clocks 0] HALF $half] $template]
write_text $out_dir/scan_shift_bench.v $bench

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

set file_list [concat $cell_files $model_files [list $out_dir/cells.v $out_dir/blocks.v $netlist_file $out_dir/scan_shift_bench.v]]
write_text $out_dir/scan_shift.f "[join [lmap path $file_list {file normalize $path}] \n]\n"
puts "scan: bench for $chain_count chains, $cycles cycles, in $out_dir"
