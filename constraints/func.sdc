# Tile decoder, functional mode

# Hold scan off
# Functional mode runs with scan_en low, which selects the data input of every
# scan flop and opens the clock gates only by their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
