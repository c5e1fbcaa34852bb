# Strap rule for this block's power grid
# Every row segment must have a strap of each supply within the end distance
# of each of its ends, and straps at most the span apart along it. Both
# figures come from the rail budget in the plan's section "Power grid".
set strap_end_distance 10.0
set strap_span 20.0
