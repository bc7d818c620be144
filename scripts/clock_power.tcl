# Clock network power of a routed layout, instance by instance and net by net
#
# Measures, on the final database with its typical-corner parasitics and the workload's activity:
#   - for every instance of the clock network (buffers, clock gates and SRAM clock drivers: the instances
#     that a sign-off power run lists as its clock group), its cell, internal, switching and leakage power,
#     the net it drives with that net's pin and wire capacitance, the toggle rate of that net, its loads by
#     kind and the instance that drives its clock input (its parent in the tree);
#   - for every register, its cell, the toggle rate and capacitance of its clock pin, the clock network
#     instance that drives that pin, and the power of the register (which belongs to the registers' group).
# Power comes from OpenSTA's instance_power with every pin's activity set from the workload simulation, the
# way the sign-off power run takes it; the clock nets' switching power is booked at their drivers.
#
# Inputs, as environment variables:
#   CP_LIBS      Liberty files, typical corner (standard cells, then the SRAM)
#   CP_ODB       final database
#   CP_SPEF      typical-corner parasitics of that database
#   CP_PORTS     port drivers and loads (set_load, set_driving_cell lines)
#   CP_ACTIVITY  activity script from the workload simulation (sets ::so::activity and applies it)
#   CP_GROUPS    a log with one "GROUP clock NAME" or "GROUP sequential NAME" line per instance
#   CP_OUT       output folder; writes clock_instances.tsv and registers.tsv
#
# Run from the project's root: make clock-power CP_LIBS=... CP_ODB=... (and the other inputs above)

foreach name {CP_LIBS CP_ODB CP_SPEF CP_PORTS CP_ACTIVITY CP_GROUPS CP_OUT} {
    if {![info exists ::env($name)]} { puts "clock_power: $name is not set"; exit 1 }
}
foreach lib $::env(CP_LIBS) { read_liberty $lib }
read_db $::env(CP_ODB)
read_spef $::env(CP_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CP_PORTS)
namespace eval ::so {}
source $::env(CP_ACTIVITY)

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Group lists
set clock_names {}
set register_names {}
set log [open $::env(CP_GROUPS)]
while {[gets $log line] >= 0} {
    if {[regexp {^GROUP clock (\S+)$} $line -> name]} { lappend clock_names $name }
    if {[regexp {^GROUP sequential (\S+)$} $line -> name]} { lappend register_names $name }
}
close $log
if {[llength $clock_names] == 0 || [llength $register_names] == 0} {
    puts "clock_power: no GROUP lines in $::env(CP_GROUPS)"
    exit 1
}
foreach name $clock_names { set in_clock($name) 1 }
foreach name $register_names { set in_registers($name) 1 }

set scene [sta::cmd_scene]

# The instance that drives a pin's net, or the port's name, or "-"
proc driver_of {pin} {
    set net [$pin net]
    if {$net eq "NULL"} { return "-" }
    foreach other [get_pins -quiet -of_objects $net -filter {direction == output}] {
        return [plain [$other instance]]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { return [get_full_name $port] }
    }
    return "-"
}

# Clock network instances
file mkdir $::env(CP_OUT)
set table [open [file join $::env(CP_OUT) clock_instances.tsv] w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w parent net toggles_per_s pin_cap_f wire_cap_f loads register_loads gate_loads buffer_loads other_loads} \t]
set missing 0
foreach name $clock_names {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { puts "clock_power: instance $name not found"; incr missing; continue }
    set cell [get_property $inst ref_name]
    set parts [sta::instance_power $inst $scene]
    set parent "-"
    set out_net "-"
    set toggles 0
    set pin_cap 0
    set wire_cap 0
    set loads 0
    set register_loads 0
    set gate_loads 0
    set buffer_loads 0
    set other_loads 0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set from [driver_of $pin]
            if {[info exists in_clock($from)] || $from in {clk ring_clk}} { set parent $from }
        } elseif {$direction eq "output"} {
            set net [$pin net]
            set out_net [plain $net]
            set toggles [lindex [get_property $pin activity] 0]
            set pin_cap [$net pin_capacitance $scene max]
            set wire_cap [$net wire_capacitance $scene max]
            foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
                incr loads
                set load_name [plain [$load instance]]
                if {[info exists in_registers($load_name)]} {
                    incr register_loads
                } elseif {[info exists in_clock($load_name)] && [string match *slgcp* [get_property [$load instance] ref_name]]} {
                    incr gate_loads
                } elseif {[info exists in_clock($load_name)]} {
                    incr buffer_loads
                } else {
                    incr other_loads
                }
            }
        }
    }
    puts $table [join [list $name $cell {*}[lrange $parts 0 3] $parent $out_net $toggles $pin_cap $wire_cap $loads $register_loads $gate_loads $buffer_loads $other_loads] \t]
}
close $table

# Registers and their clock pins
set table [open [file join $::env(CP_OUT) registers.tsv] w]
puts $table [join {instance cell total_w clock_pin clock_driver clock_toggles_per_s clock_pin_cap_f} \t]
foreach name $register_names {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { puts "clock_power: register $name not found"; incr missing; continue }
    set cell [get_property $inst ref_name]
    set total [lindex [sta::instance_power $inst $scene] 3]
    set found 0
    foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        # A clock pin is an input on a net that the clock network or a clock port drives
        set from [driver_of $pin]
        if {!([info exists in_clock($from)] || $from in {clk ring_clk})} continue
        set found 1
        set toggles [lindex [get_property $pin activity] 0]
        set port [$pin liberty_port]
        set cap [expr {$port eq "NULL" ? 0 : [$port capacitance NULL max]}]
        puts $table [join [list $name $cell $total [get_property $pin lib_pin_name] $from $toggles $cap] \t]
    }
    if {!$found} { puts $table [join [list $name $cell $total - - 0 0] \t] }
}
close $table
if {$missing} { puts "clock_power: $missing instances not found"; exit 1 }
puts "clock_power: [llength $clock_names] clock network instances, [llength $register_names] registers written to $::env(CP_OUT)"
