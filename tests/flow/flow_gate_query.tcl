# What the flow's final stage does not report of its own database: unconstrained endpoints, placement, supplies and
# routes. One line an item, read by flow_gate.py.

source flow/lib/asap7.tcl
source tests/flow/kit_vt.tcl
set_thread_count $::env(GATE_THREADS)

read_kit ss
if {$::env(GATE_BLOCK_LEF) ne ""} {
    read_lef $::env(GATE_BLOCK_LEF)
    read_liberty $::env(GATE_BLOCK_LIB)
}
read_db $::env(GATE_DB)
if {[block_holds_slvt]} {
    read_kit_slvt_liberty ss
}
check_liberty_views
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set block [ord::get_db_block]

# unconstrained endpoints
# The timer lists an input port that drives nothing among them, though no path ends there. Those are told apart.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set listing 0
foreach line [split $text \n] {
    if {[regexp {There are [0-9]+ unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
        set listing [expr {$listing && [string match " *" $line]}]
        continue
    }
    set kind endpoint
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
        set net [$port getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            set kind unread_input
        }
    }
    puts "GATE unconstrained $kind $name"
}

# placement
if {[catch {check_placement -verbose} message]} {
    puts "GATE placement [string map {\n " "} $message]"
}

# supplies: every supply pin of every instance, fill and taps too, on a supply net
set instances 0
set supply_pins 0
foreach inst [$block getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "GATE supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# routes: every signal net with two pins or more has wires
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        puts "GATE unrouted [$net getName]"
    }
}

puts "GATE done $instances instances with $supply_pins supply pins, $nets signal nets of two pins or more"
