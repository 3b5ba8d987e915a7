# Hand-off timing summary against sign-off

package require json

set timing_dir $::env(HANDOFF_DIR)/timing
set signoff_report $::env(SIGNOFF_REPORT)
set modes {func shift capture mbist}
set corners {SS TT FF}
set kinds {setup hold recovery removal}

# Read the sign-off report
if {![file exists $signoff_report]} {
    error "no sign-off report at $signoff_report"
}
set channel [open $signoff_report r]
set signoff [json::json2dict [read $channel]]
close $channel
set figures [dict get $signoff figures]
if {![dict exists $signoff checks slack items]} {
    error "$signoff_report has no slack check"
}
puts "check: sign-off report $signoff_report, verdict [dict get $signoff verdict]"

# Take the record tolerance for a slack
# signoff help project: a recorded slack may move by 2% of the period.
if {![dict exists $figures period_ns]} {
    error "$signoff_report has no period_ns figure"
}
set tolerance [expr {0.02 * [dict get $figures period_ns] * 1000.0}]
puts [format "check: tolerance %.1f ps, 2%% of the %.3f ns period" $tolerance [dict get $figures period_ns]]

# Gather sign-off's worst slack and failing endpoints by mode, corner and kind
# An item reads "SLACK ns (at least 0), START to END", and a failing one adds
# "N of M endpoints miss".
foreach item [dict get $signoff checks slack items] {
    lassign [split [dict get $item name] /] role mode corner
    switch -glob -- $role {
        recovery {set kind recovery}
        removal {set kind removal}
        *setup {set kind setup}
        *hold {set kind hold}
        default {continue}
    }
    set text [dict get $item text]
    if {![regexp {^(-?[0-9.eE+-]+) ns} $text -> slack]} {
        error "cannot read the slack of sign-off item [dict get $item name]: $text"
    }
    set slack [expr {$slack * 1000.0}]
    set failing 0
    if {[dict get $item status] ne "pass" && ![regexp {; ([0-9]+) of [0-9]+ endpoints miss} $text -> failing]} {
        error "cannot read the failing endpoints of sign-off item [dict get $item name]: $text"
    }
    set key [list $mode $corner $kind]
    if {![info exists signed_worst($key)] || $slack < $signed_worst($key)} {
        set signed_worst($key) $slack
    }
    incr signed_failing($key) $failing
}

# Compare each session's figures
set lines {}
set disagreements 0
foreach mode $modes {
    foreach corner $corners {
        set file $timing_dir/${mode}_$corner.figures
        if {![file exists $file]} {
            error "no timing figures at $file"
        }
        set channel [open $file r]
        set measured {}
        foreach line [split [string trim [read $channel]] \n] {
            if {[lindex $line 0] in $kinds} {
                dict set measured [lindex $line 0] [lrange $line 1 end]
            }
        }
        close $channel
        set row [format "%-8s %-6s" $mode $corner]
        set notes {}
        foreach kind $kinds {
            if {![dict exists $measured $kind]} {
                error "$file has no $kind line"
            }
            lassign [dict get $measured $kind] timed failing worst
            set key [list $mode $corner $kind]
            if {$worst eq ""} {
                append row [format " %8s %4s" none -]
            } else {
                append row [format " %8.1f %4d" $worst $failing]
            }
            if {![info exists signed_worst($key)]} {
                append row [format " %8s" none]
                if {$worst ne ""} {
                    lappend notes "$kind timed here but not by sign-off"
                }
                continue
            }
            append row [format " %8.1f" $signed_worst($key)]
            if {$worst eq ""} {
                lappend notes "$kind timed by sign-off but not here"
                continue
            }
            if {abs($worst - $signed_worst($key)) > $tolerance} {
                lappend notes [format "%s differs by %.1f ps" $kind [expr {$worst - $signed_worst($key)}]]
            }
            if {$failing != $signed_failing($key)} {
                lappend notes "$kind fails at $failing endpoints, sign-off at $signed_failing($key)"
            }
        }

        # Hold the top figures to the items as well
        foreach kind {setup hold} {
            set name ${kind}_slack_${mode}_${corner}_ns
            if {![dict exists $figures $name]} {
                lappend notes "sign-off has no figure $name"
                continue
            }
            set worst [lindex [dict get $measured $kind] 2]
            if {$worst eq "" || abs($worst - 1000.0 * [dict get $figures $name]) > $tolerance} {
                lappend notes "$kind is off sign-off's $name"
            }
        }
        if {$notes eq {}} {
            append row "  agree"
        } else {
            append row "  [join $notes {; }]"
            incr disagreements
        }
        lappend lines $row
    }
}

# Write the table
set header [format "%-8s %-6s" mode corner]
foreach kind $kinds {
    append header [format " %8s %4s %8s" $kind fail signoff]
}
set table [list \
    "Bogor-MDS timing in every mode against sign-off" \
    "Worst slack in ps, failing endpoints, and sign-off's worst slack from $signoff_report" \
    [format "Tolerance %.1f ps" $tolerance] \
    "" $header {*}$lines]
set channel [open $timing_dir/summary.rpt w]
puts $channel [join $table \n]
close $channel
foreach line [lrange $table 4 end] {
    puts "check: $line"
}
if {$disagreements > 0} {
    error "$disagreements of [llength $lines] mode and corner pairs disagree with sign-off"
}
puts "check: PASS, all [llength $lines] mode and corner pairs agree with sign-off within [format %.1f $tolerance] ps"
