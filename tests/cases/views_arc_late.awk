# ============================================================================
# views_arc_late.awk : one clock-to-output arc of a timing model made late
# ============================================================================

# Input for the read-back of the views, which must fail on it. Every value
# of the rising clock-to-output table of tx0_valid gets 40 ps more.
/pin\("tx0_valid"\)/ { pin = 1 }
pin && /cell_rise/   { table = 1 }
table && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    late = ""
    for (i = 1; i <= count; i++) {
        late = late (i > 1 ? "," : "") sprintf("%.5f", values[i] + 40)
    }
    $0 = substr($0, 1, RSTART) late substr($0, RSTART + RLENGTH - 1)
    table = 0
    pin = 0
}
{ print }
