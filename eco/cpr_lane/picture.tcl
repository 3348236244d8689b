# Lane ECO picture: cells and the clock tree's wires

# Show the clock nets alone among the wires, then draw as the release does
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true
source [file join [file dirname [info script]] ../../flow/cpr_lane/picture.tcl]
