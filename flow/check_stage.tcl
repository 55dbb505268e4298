# Stage check: constraints, macros and supplies

source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(INPUT_DEF)]} {
    read_def $::env(INPUT_DEF)
} else {
    read_db $::env(INPUT_DB)
}

set block [ord::get_db_block]
set failures {}

proc fail {check text} {
    lappend ::failures "$check: $text"
    puts "FAIL $check: $text"
}

# Names that check_setup lists under its warning
proc listed {text} {
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

proc some {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} { append shown " and [expr {[llength $names] - 5}] more" }
    return $shown
}

# Read each mode's constraints; any warning while reading, such as a name
# that matches nothing, fails the check
foreach {mode sdc} $::env(MODE_SDCS) {
    set_mode $mode
    utl::teeStringBegin
    set error [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$error} {
        fail sdc "$mode: $sdc stops: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            fail sdc "$mode: $line"
        }
    }

    # Every endpoint is timed, unless its register's clock is stopped in this
    # mode or a set_max_delay bounds it
    with_output_to_variable text {check_setup -verbose -no_clock}
    set stopped {}
    foreach pin [listed $text] {
        dict set stopped [file dirname $pin] 1
    }
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set untimed {}
    foreach pin [listed $text] {
        if {[dict exists $stopped [file dirname $pin]]} continue
        set pattern [string map {[ \\[ ] \\]} $pin]
        set object [get_pins -quiet $pattern]
        if {$object eq ""} { set object [get_ports -quiet $pattern] }
        if {$object ne ""} {
            with_output_to_variable paths {report_checks -to $object -path_delay max -format end}
            if {[regexp {\((MET|VIOLATED)\)} $paths]} continue
        }
        lappend untimed $pin
    }
    if {[llength $untimed]} {
        fail constrained "$mode: [llength $untimed] unconstrained endpoints: [some $untimed]"
    }
    with_output_to_variable text {check_setup -verbose -loops -generated_clocks}
    if {[regexp {Warning: (.*)} $text -> warning]} {
        fail constrained "$mode: $warning"
    }
    puts "mode $mode: constraints read, [llength $untimed] unconstrained endpoints"
}

# Macros lie inside the core, on the manufacturing grid and the site grid,
# apart from each other, and turned for their row: R0 or MY in the north row,
# R180 or MX in the south row, so that their pins face the channels
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macros "$name lies off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        fail macros "$name lies off the site grid"
    }
    set orient [$inst getOrient]
    set allowed [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? {R0 MY} : {R180 MX}}]
    if {$orient ni $allowed} {
        fail macros "$name is turned $orient, not [join $allowed { or }] as its row needs"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macros "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "[llength $macros] macros checked"

# Every supply pin is on a supply net of its kind, and each supply net's
# shapes, macro pins among them, form one piece
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail supply "[llength $loose] supply pins are on no supply net: [some $loose]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        fail supply "check_power_grid on $net: $message"
    }
}

set report [open $::env(CHECK_REPORT) w]
if {[llength $failures]} {
    puts $report [join $failures \n]
    close $report
    error "stage check failed: [llength $failures] findings, first: [lindex $failures 0]"
}
puts $report "stage check passed: [llength [dict keys [dict create {*}$::env(MODE_SDCS)]]] modes, [llength $macros] macros, VDD and VSS"
close $report
