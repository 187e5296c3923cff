# wolffish_pre before global routing

# Tighten the slew margin of the repair after global routing
# The routed op and chain wires from the strip to the northern partitions'
# pins came out up to 1.6 times as slow as their global-route estimates, most
# of them over a partition on M7. The repair at this stage aims that far
# inside the limit, while placement and the tree keep the flow's margin.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
puts "global route: slew margin $::env(SLEW_MARGIN)%"
