# Liberty view with a slow output
# Scale the rising clock-to-output table of grant_0_valid by 1.1, as a view
# written from other parasitics would be.
/pin\("/ { pin = $0 }
pin ~ /"grant_0_valid"/ && /cell_rise/ { scaling = 1 }
scaling && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), value, ",")
    scaled = ""
    for (i = 1; i <= count; i++) {
        scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", value[i] * 1.1)
    }
    $0 = substr($0, 1, RSTART) scaled substr($0, RSTART + RLENGTH - 1)
    scaling = 0
}
{ print }
