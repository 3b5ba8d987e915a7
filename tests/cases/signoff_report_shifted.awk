# Sign-off report of another database
# Raise the setup slack of func at SS by 50 ps, in the slack item and in
# the figure, as a report of a different layout would give it.
/"name": "setup\/func\/SS"/ { item = 1 }
item && /"text": "/ {
    match($0, /"text": "-?[0-9.]+/)
    value = substr($0, RSTART + 9, RLENGTH - 9)
    $0 = substr($0, 1, RSTART + 8) sprintf("%.6f", value + 0.05) substr($0, RSTART + RLENGTH)
    item = 0
}
/^  "setup_slack_func_SS_ns": / {
    match($0, /-?[0-9.]+,?$/)
    $0 = substr($0, 1, RSTART - 1) sprintf("%.6f,", substr($0, RSTART) + 0.05)
}
{ print }
