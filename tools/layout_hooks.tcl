# Router steps that only the layout tool has, called by the flow's scripts

# mend the router's last markers and open rings of wire
proc route_cleanup {} {
    finish_route
}

# faults by metal alone: opens, dead ends and rings, each one listed
proc wiring_faults {} {
    return [check_wiring -verbose]
}
