# the router's hold repair also pads ends that meet the margin narrowly,
# which took about a thousand buffers at global routing for some forty ends
# under the margin; -hold_missed_only keeps nothing in hand at ends that
# meet it
proc hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
