# Scan chain stitching by placement

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Find or make the net at a port
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set total [llength $flops]
set longest [expr {($total + $chain_count - 1) / $chain_count}]
if {$longest > $chain_limit} {
    error "$total scan flops need chains of $longest, over the limit of $chain_limit"
}
puts "stitching $total scan flops into $chain_count chains of at most $longest"

# Cut the flops into column strips of equal count, west to east. Each chain
# climbs the west half of its strip and comes down the east half, so it starts
# and ends near the south pins.
set flops [lsort -integer -index 0 $flops]
set report [open $::env(CHAIN_REPORT) w]
puts $report "chain\tposition\tinstance\tx_um\ty_um"
set units [$block getDbUnitsPerMicron]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach entry $order {
        lassign $entry x y inst
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
        puts $report [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position [$inst getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr position
    }

    # Move scan_out from its tie-off to the end of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $previous
}
close $report

write_db $::env(STAGE_DIR)/ctu.odb
write_def $::env(STAGE_DIR)/ctu.def
