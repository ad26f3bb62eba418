# ============================================================================
# views_arc_negative.awk : one clock-to-output value of a timing model below 0
# ============================================================================

# Input for the read-back of the views, which must fail on it. The falling
# clock-to-output table of tx0_valid gets a negative value at its largest
# load, far from the load at which the arcs are compared.
/pin\("tx0_valid"\)/ { pin = 1 }
pin && /cell_fall/   { table = 1 }
table && /values\(/ {
    sub(/,[0-9.]+"\)/, ",-1.00000\")")
    table = 0
    pin = 0
}
{ print }
