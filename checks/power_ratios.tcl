# Window power against full load

lassign $argv directory targets
set failures {}
foreach {window limit} [concat full - $targets] {
    set path $directory/$window.figures
    if {![file exists $path]} {
        puts "power: no figures for $window ($path)"
        exit 1
    }
    set in [open $path]
    set figures [read $in]
    close $in
    if {![regexp -line "^${window}_cell_mw (\\S+)$" $figures -> cells($window)]} {
        puts "power: no standard-cell power in $path"
        exit 1
    }
    if {$window eq "full"} {
        continue
    }
    set ratio [expr {100.0 * $cells($window) / $cells(full)}]
    puts "FIGURE ${window}_ratio_pct [format %.1f $ratio]"
    if {$limit ne "-" && $ratio > $limit} {
        lappend failures "$window at [format %.1f $ratio]% of full load, above $limit%"
    }
}
if {[llength $failures] > 0} {
    puts "power: [join $failures {; }]"
    exit 1
}
