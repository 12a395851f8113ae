# A detailed route that takes the named nets first, and moves them last to make way for others; the
# place-and-route tool's own option, which OpenROAD lacks.
proc layout_route_first {route_args names} {
  detailed_route {*}$route_args -first_nets $names
}
