# ----------------------------------------------------------------
# check_clamps.tcl  Clamps on every kiln_mip output, against the UPF
# ----------------------------------------------------------------

set odb_file [expr {[info exists ::env(CLAMP_ODB)] ? $::env(CLAMP_ODB) : "build/kiln_rmd/final/kiln_rmd.odb"}]
set upf_file [expr {[info exists ::env(CLAMP_UPF)] ? $::env(CLAMP_UPF) : "upf/kiln_rmd.upf"}]

set partition  u_mip
# A clamp may be any cell of the UPF's -lib_cells list (checked below),
# since the ECO gives cells on failing paths their SLVT twins.
set iso_port   pwr_mip_iso_n

set failures 0
set shown    0

proc fail {message} {
    global failures shown
    incr failures
    if {$shown < 40} {
        puts "FAIL  $message"
        incr shown
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "$failures failures"
        puts "CLAMP CHECK FAIL"
        exit 1
    }
    puts "CLAMP CHECK PASS"
    exit 0
}

# Names in the database escape their brackets
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc describe {iterm} {
    set inst [$iterm getInst]
    return "[plain [$inst getName]]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$} $master]
}

proc is_inverter {master} {
    return [regexp {^INV\w*_ASAP7_75t_(R|L|SL)$} $master]
}

# The first input pin of a one-input cell
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterms {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend result $iterm
        }
    }
    return $result
}

# Drivers of a net: output pins of cells and input ports
proc drivers {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend result [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend result [list bterm $bterm]
        }
    }
    return $result
}

foreach path [list $odb_file $upf_file] {
    if {![file isfile $path]} {
        fail "missing file $path"
        finish
    }
}
puts "database $odb_file"
puts "UPF      $upf_file"

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $odb_file"
    finish
}

set mip [$block findInst $partition]
if {$mip eq "NULL"} {
    fail "no instance $partition in [$block getName]"
    finish
}
set mip_master [[$mip getMaster] getName]
if {$mip_master ne "kiln_mip"} {
    fail "$partition is a $mip_master, not kiln_mip"
}

set iso_bterm [$block findBTerm $iso_port]
if {$iso_bterm eq "NULL" || [$iso_bterm getIoType] ne "INPUT"} {
    fail "$iso_port is not an input port of [$block getName]"
    finish
}

# ----------------------------------------------------------------
# Every kiln_mip output reaches only clamp A pins
# ----------------------------------------------------------------

# clamp_of: clamp instance name by kiln_mip pin; group_bits: bits by
# kiln_clamp instance
set clamp_of      [dict create]
set group_bits    [dict create]
set outputs       0
set clamp_masters {}

foreach iterm [$mip getITerms] {
    set mterm [$iterm getMTerm]
    set pin   [$mterm getName]
    set type  [$mterm getIoType]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {$type eq "INOUT"} {
        fail "$partition/$pin is a bidirectional signal pin"
        continue
    }
    if {$type ne "OUTPUT"} {
        continue
    }
    incr outputs

    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$partition/$pin is not connected"
        continue
    }
    set net_name [plain [$net getName]]

    foreach driver [drivers $net] {
        lassign $driver kind object
        if {$kind eq "bterm"} {
            fail "net $net_name of $partition/$pin is also driven by port [$object getName]"
        } elseif {$object ne $iterm} {
            fail "net $net_name of $partition/$pin is also driven by [describe $object]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            fail "net $net_name of $partition/$pin reaches port [$bterm getName] without a clamp"
        }
    }

    set clamps {}
    foreach load [$net getITerms] {
        if {$load eq $iterm || [[$load getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$load getInst]
        set name   [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)/bit_clamp\[(\d+)\]\.and_gate$} $name -> group bit]} {
            fail "net $net_name of $partition/$pin reaches [describe $load], not a clamp"
            continue
        }
        if {[[$load getMTerm] getName] ne "A"} {
            fail "net $net_name of $partition/$pin reaches [describe $load], not the clamp's A pin"
            continue
        }
        lappend clamps $name
        if {$master ni $clamp_masters} {
            lappend clamp_masters $master
        }
        dict lappend group_bits $group $bit
    }
    if {[llength $clamps] == 0} {
        fail "$partition/$pin (net $net_name) reaches no clamp"
    } elseif {[llength $clamps] > 1} {
        fail "$partition/$pin (net $net_name) reaches several clamps: $clamps"
    }
    dict set clamp_of $pin $clamps
}

# ----------------------------------------------------------------
# Clamp enables, outputs and strays
# ----------------------------------------------------------------

# enable_root: result of the trace back from each enable net, by net.
# Only buffers may stand between the port and a clamp's B pin.
set enable_root [dict create]

proc trace_enable {net} {
    global enable_root iso_port
    set start $net
    set path {}
    while {1} {
        if {[dict exists $enable_root $net]} {
            set result [dict get $enable_root $net]
            break
        }
        set found [drivers $net]
        if {[llength $found] != 1} {
            set result "net [plain [$net getName]] has [llength $found] drivers"
            break
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "bterm"} {
            if {[$object getName] eq $iso_port} {
                set result ok
            } else {
                set result "enable comes from port [$object getName]"
            }
            break
        }
        set inst [$object getInst]
        if {![is_buffer [[$inst getMaster] getName]]} {
            set result "enable passes [describe $object], which is not a buffer"
            break
        }
        lappend path $net
        set input [input_iterm $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set result "buffer [plain [$inst getName]] has no input net"
            break
        }
        set net [$input getNet]
        if {[llength $path] > 64} {
            set result "enable buffer chain longer than 64 cells"
            break
        }
    }
    foreach visited [concat [list $start] $path] {
        dict set enable_root $visited $result
    }
    return $result
}

# Buffers and inverters are looked through when the clamp output is
# followed; any other cell ends the path.
proc reaches_partition {net} {
    global mip
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$load getInst]
            if {$inst eq $mip} {
                return [[$load getMTerm] getName]
            }
            set master [[$inst getMaster] getName]
            if {[is_buffer $master] || [is_inverter $master]} {
                foreach output [output_iterms $inst] {
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

set clamp_count 0
set unloaded    0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^(.+)/bit_clamp\[(\d+)\]\.and_gate$} $name -> group bit]} {
        continue
    }
    incr clamp_count

    set pins [dict create]
    foreach iterm [$inst getITerms] {
        dict set pins [[$iterm getMTerm] getName] $iterm
    }
    set open {}
    foreach pin {A B Y} {
        if {![dict exists $pins $pin] || [[dict get $pins $pin] getNet] eq "NULL"} {
            lappend open $pin
        }
    }
    if {[llength $open] > 0} {
        fail "clamp $name has no net on pins $open"
        continue
    }

    # A from kiln_mip
    set a_net [[dict get $pins A] getNet]
    set from_mip 0
    foreach iterm [$a_net getITerms] {
        if {[$iterm getInst] eq $mip && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set from_mip 1
        }
    }
    if {!$from_mip} {
        fail "clamp $name: its A pin (net [plain [$a_net getName]]) is not driven by $partition"
    }

    set result [trace_enable [[dict get $pins B] getNet]]
    if {$result ne "ok"} {
        fail "clamp $name: enable not from $iso_port through buffers only: $result"
    }

    set y_net [[dict get $pins Y] getNet]
    if {[llength [$y_net getITerms]] + [llength [$y_net getBTerms]] <= 1} {
        incr unloaded
    }
    set back [reaches_partition $y_net]
    if {$back ne ""} {
        fail "clamp $name feeds $partition/$back without other logic between"
    }
}

# ----------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------

# The UPF is read by a safe interpreter in which only the commands
# below exist, so any other command is reported instead of skipped.
set upf_commands {
    upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
    set_domain_supply_net add_port_state create_pst add_pst_state set_isolation use_interface_cell
}
set upf_calls {}

proc record_upf {command args} {
    global upf_calls
    lappend upf_calls [list $command $args]
    return ""
}

set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
    if {$command ni {set list lindex llength if foreach expr string concat lappend rename proc return}} {
        $reader hide $command
    }
}
foreach command $upf_commands {
    $reader alias $command record_upf $command
}
set channel [open $upf_file]
set upf_text [read $channel]
close $channel
if {[catch {$reader eval $upf_text} message]} {
    fail "UPF line not understood: $message"
}
interp delete $reader

# Options of one call as a dictionary; repeated options collect
# their values as a list
proc options {arguments} {
    set result [dict create positional {}]
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        if {[string index $word 0] eq "-"} {
            if {$index + 1 >= [llength $arguments]} {
                fail "UPF option $word has no value"
                break
            }
            dict lappend result $word [lindex $arguments [expr {$index + 1}]]
            incr index 2
        } else {
            dict lappend result positional $word
            incr index
        }
    }
    return $result
}

proc single {call option} {
    if {![dict exists $call $option]} {
        return ""
    }
    set values [dict get $call $option]
    if {[llength $values] != 1} {
        fail "UPF option $option given [llength $values] times"
    }
    return [lindex $values 0]
}

set domains    [dict create]
set supplies   [dict create]
set strategies [dict create]
set interfaces {}
foreach call $upf_calls {
    lassign $call command arguments
    set parsed [options $arguments]
    set name [lindex [dict get $parsed positional] 0]
    switch -- $command {
        create_power_domain   { dict set domains $name [single $parsed -elements] }
        set_domain_supply_net { dict set supplies $name [single $parsed -primary_power_net] }
        set_isolation         { dict set strategies $name $parsed }
        use_interface_cell    { lappend interfaces $parsed }
    }
}

set mip_domain ""
dict for {domain elements} $domains {
    if {$partition in $elements} {
        if {$mip_domain ne ""} {
            fail "$partition is in both $mip_domain and $domain"
        }
        set mip_domain $domain
        if {$elements ne $partition} {
            fail "power domain $domain holds {$elements}, not {$partition}"
        }
    }
}
if {$mip_domain eq ""} {
    fail "no power domain holds $partition"
}
if {$mip_domain ne "PD_MIP"} {
    fail "$partition is in domain '$mip_domain', not PD_MIP"
}

set top_domain ""
dict for {domain elements} $domains {
    if {$elements eq "."} {
        set top_domain $domain
    }
}
set always_on [expr {[dict exists $supplies $top_domain] ? [dict get $supplies $top_domain] : ""}]

set mip_strategies {}
dict for {strategy call} $strategies {
    if {[single $call -domain] eq $mip_domain} {
        lappend mip_strategies $strategy
    }
}
if {[llength $mip_strategies] != 1} {
    fail "expected one isolation strategy on $mip_domain, found [llength $mip_strategies]"
}

foreach strategy $mip_strategies {
    set call [dict get $strategies $strategy]
    foreach {option wanted} [list -isolation_signal $iso_port -isolation_sense low -clamp_value 0 \
                                 -applies_to outputs -location parent -isolation_power_net $always_on] {
        set value [single $call $option]
        if {$value ne $wanted} {
            fail "isolation strategy $strategy: $option is '$value', not '$wanted'"
        }
    }

    set listed {}
    set cells  {}
    set uses   0
    foreach call $interfaces {
        if {[single $call -strategy] eq $strategy && [single $call -domain] eq $mip_domain} {
            incr uses
            set listed [concat $listed [single $call -inst_list]]
            set cells  [concat $cells [single $call -lib_cells]]
        }
    }
    if {$uses == 0} {
        fail "no use_interface_cell for isolation strategy $strategy"
    }
    set found [lsort [dict keys $group_bits]]
    foreach group $found {
        if {$group ni $listed} {
            fail "clamp instance $group is missing from -inst_list of $strategy"
        }
    }
    foreach group $listed {
        if {$group ni $found} {
            fail "-inst_list of $strategy names $group, which holds no clamp on a $partition output"
        }
    }
    if {[llength [lsort -unique $listed]] != [llength $listed]} {
        fail "-inst_list of $strategy repeats a name"
    }
    foreach master $clamp_masters {
        if {$master ni $cells} {
            fail "clamp cell $master is missing from -lib_cells of $strategy"
        }
    }
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

set mapped 0
dict for {pin clamps} $clamp_of {
    if {[llength $clamps] == 1} {
        incr mapped
    }
}
set stray [expr {$clamp_count - $mapped}]
if {$stray > 0} {
    fail "$stray clamp cells are not on a $partition output"
}

set rows {}
dict for {group bits} $group_bits {
    set sorted [lsort -integer $bits]
    set count  [llength $sorted]
    set range  "[lindex $sorted 0] to [lindex $sorted end]"
    if {[lindex $sorted end] - [lindex $sorted 0] + 1 != $count || [llength [lsort -unique $sorted]] != $count} {
        fail "clamp instance $group has gaps or repeats in bits $range"
    }
    lappend rows [format "  %-16s %6d %s" $group $count $range]
}
if {$outputs == 0} {
    fail "$partition has no output pins"
}

puts "The clamps found on the outputs of $partition are listed below."
puts [format "  %-16s %6s %s" instance bits range]
puts [join $rows "\n"]
puts [format "  %-16s %6d" "output pins" $outputs]
puts [format "  %-16s %6d" "clamp cells" $clamp_count]
puts [format "  %-16s %6d" "clamped pins" $mapped]
puts [format "  %-16s %6d" "unloaded Y" $unloaded]
puts "power domain $mip_domain {$partition}, strategies $mip_strategies, always-on supply $always_on"
finish
