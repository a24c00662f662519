# Repair procedures of the place-and-route tool, sourced by the flow's hooks

# Hold repair of the ends that miss hold, each aimed the given slack past
# zero; ends that meet hold by less are left as they are
proc repair_missed_hold {aim} {
    repair_timing -hold -hold_margin 0 -hold_beyond $aim -verbose
}
