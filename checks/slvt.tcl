set level $::env(LEVEL)
set_thread_count $::env(THREADS)
read_db $::env(DB)
set limit 35.0

# CELL COUNT
# Taps, fillers and decaps have no threshold that matters, and the tiles are
# counted from their own database.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
        error "cell $name of [$inst getName] has no threshold suffix"
    }
    dict incr counts $threshold
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "no standard cells in $::env(DB)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set report $::env(REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "database $::env(DB)"
puts $channel [format "cells %d, RVT %d, LVT %d, SLVT %d, SLVT share %.2f%%" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
close $channel
puts [format "%s: %d cells, SLVT %d (%.2f%%)" [file tail $::env(DB)] $total [dict get $counts SL] $share]

# WHOLE DESIGN
# At the top, the eight tiles count with the figures of the tile's own run.
set verdict PASS
set summary [format "SLVT %.1f%% of %d cells" $share $total]
if {$share > $limit} {
    set verdict FAIL
}
if {$level eq "top"} {
    set channel [open $::env(TILE_REPORT)]
    set text [read $channel]
    close $channel
    if {![regexp {cells (\d+), RVT \d+, LVT \d+, SLVT (\d+),} $text -> tile_total tile_slvt]} {
        error "no cell counts in $::env(TILE_REPORT)"
    }
    set design_total [expr {$total + 8 * $tile_total}]
    set design_share [expr {100.0 * ([dict get $counts SL] + 8 * $tile_slvt) / $design_total}]
    append summary [format ", %.1f%% of %d cells with the tiles" $design_share $design_total]
    set channel [open $report a]
    puts $channel [format "with eight tiles: cells %d, SLVT share %.2f%%" $design_total $design_share]
    close $channel
    if {$design_share > $limit} {
        set verdict FAIL
    }
}
puts "check-slvt $level: $verdict, $summary (limit $limit%)"
if {$verdict ne "PASS"} {
    exit 1
}
