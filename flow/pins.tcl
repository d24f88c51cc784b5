# RELEASE 1.0 PLACES
source [file join [file dirname [info script]] pin_places.tcl]
require_placed_pins
