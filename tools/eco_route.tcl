# nets that go first in the ECO's detailed route
# The layout tool's detailed_route takes -first_nets: they are routed first and give way last, and
# with timing their layers and spacing follow their slack.
proc first_nets_options {nets} {
  return [list -first_nets [lmap net $nets {$net getName}]]
}
