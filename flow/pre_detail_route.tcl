# fill goes in before routing, so that the router sees it
filler_placement $::env(FILL_CELLS)
check_placement -verbose
