# Router commands that only this place-and-route tool has; flow/11_detail_route.tcl sources this file

# Mends the markers that detailed routing left and opens rings of wire
proc mend_routes {} {
    finish_route
}

# Wiring faults (rings of wire, opens), one a line, into a file
proc write_wiring_faults {file} {
    sta::redirect_file_begin $file
    check_wiring -verbose
    sta::redirect_file_end
}

# Number of wiring faults
proc wiring_fault_count {} {
    return [check_wiring -verbose]
}
