# Window power against full load

package require json

# Sign-off's report of one window's power check, as the figures that the own
# check writes. The check must have passed with every group reported, on a
# window of the workload and with nearly every pin annotated.
proc read_signoff {directory window} {
    set path $directory/$window/run/report.json
    if {![file exists $path]} {
        error "no sign-off report for $window ($path)"
    }
    set in [open $path]
    set report [json::json2dict [read $in]]
    close $in
    if {![dict exists $report checks power status] || [dict get $report checks power status] ne "pass"} {
        error "sign-off's power check did not pass for $window ($path)"
    }
    set check [dict get $report checks power]

    set coverage ""
    foreach item [dict get $check items] {
        if {[dict get $item name] eq "annotated"} {
            regexp {^([0-9.]+) %} [dict get $item text] -> coverage
        }
    }
    if {$coverage eq "" || $coverage < 99.0} {
        error "sign-off annotated [expr {$coverage eq "" ? "an unknown share" : "$coverage%"}] of the pins in $window"
    }

    foreach note [dict get $check notes] {
        regexp {counted from ([0-9.e+]+) to ([0-9.e+]+) ns} $note -> start end
    }
    if {![info exists start]} {
        error "no activity window in sign-off's notes for $window"
    }

    foreach key {power macro_power pad_power sequential_power combinational_power clock_power workload} {
        set name [expr {$key eq "workload" ? "workload_ns" : "${key}_mw"}]
        if {![dict exists $check figures $name value]} {
            error "no $name in sign-off's report for $window"
        }
        set value($key) [dict get $check figures $name value]
    }

    # The counted span must be the window that the run itself printed. The
    # notes give six digits, and the workload length is exact.
    set log $directory/$window/run/activity/run.log
    if {![file exists $log]} {
        error "no workload log of sign-off's run for $window ($log)"
    }
    set in [open $log]
    set text [read $in]
    close $in
    if {![regexp -line "^FIGURE ${window}_start_ns (\\S+)$" $text -> printed_start]
        || ![regexp -line "^FIGURE ${window}_end_ns (\\S+)$" $text -> printed_end]} {
        error "sign-off's workload run printed no $window window ($log)"
    }
    if {abs($start - $printed_start) > 1e-5 * $printed_start + 0.5
        || abs($end - $printed_end) > 1e-5 * $printed_end + 0.5
        || abs($value(workload) - ($printed_end - $printed_start)) > 1.0} {
        error "sign-off counted $start to $end ns ($value(workload) ns), but the $window window is $printed_start to $printed_end ns"
    }

    set cells [expr {$value(power) - $value(macro_power) - $value(pad_power)}]
    set figures [dict create \
        ${window}_window_ns "$printed_start $printed_end" \
        ${window}_annotated_pct $coverage \
        ${window}_cell_mw [format %.3f $cells] \
        ${window}_sequential_mw [format %.3f $value(sequential_power)] \
        ${window}_combinational_mw [format %.3f $value(combinational_power)] \
        ${window}_clock_mw [format %.3f $value(clock_power)] \
        ${window}_macro_mw [format %.3f $value(macro_power)] \
        ${window}_total_mw [format %.3f $value(power)]]
    set out [open $directory/$window.figures w]
    dict for {key figure} $figures {
        puts $out "$key $figure"
        puts "FIGURE $key $figure"
    }
    close $out
}

set from_signoff [expr {[lindex $argv 0] eq "-signoff"}]
if {$from_signoff} {
    set argv [lrange $argv 1 end]
}
lassign $argv directory targets budget

# The release's budget: a window's cell power in mW, or a ratio in percent
# under the key WINDOW_ratio.
foreach {key limit} $budget {
    if {![regexp {^(full|quarter|idle|quiet)(_ratio)?$} $key] || ![string is double -strict $limit]} {
        puts "power: budget entry '$key $limit' is not a window or ratio and a number"
        exit 1
    }
}
set failures {}
foreach {window limit} [concat full - $targets] {
    set path $directory/$window.figures
    if {$from_signoff && [catch {read_signoff $directory $window} message]} {
        puts "power: $message"
        exit 1
    }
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
    if {[dict exists $budget $window] && $cells($window) > [dict get $budget $window]} {
        lappend failures "$window at $cells($window) mW, above the budget of [dict get $budget $window] mW"
    }
    if {$window eq "full"} {
        continue
    }
    set ratio [expr {100.0 * $cells($window) / $cells(full)}]
    puts "FIGURE ${window}_ratio_pct [format %.1f $ratio]"
    if {$limit ne "-" && $ratio > $limit} {
        lappend failures "$window at [format %.1f $ratio]% of full load, above $limit%"
    }
    if {[dict exists $budget ${window}_ratio] && [format %.1f $ratio] > [dict get $budget ${window}_ratio]} {
        lappend failures "$window at [format %.1f $ratio]% of full load, above the budget of [dict get $budget ${window}_ratio]%"
    }
}
if {[llength $failures] > 0} {
    puts "power: [join $failures {; }]"
    exit 1
}
