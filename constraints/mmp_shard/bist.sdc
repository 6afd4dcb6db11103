set here [file dirname [info script]]

set clk_period 909
source [file join $here clocks.sdc]

# bist runs from the functional setup, scan enable low
set_case_analysis 0 [get_ports scan_en]
# bist runs with test mode off so the collars see the macro data
set_case_analysis 0 [get_ports test_mode]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here spine.sdc]
set scan_budget 280
source [file join $here test.sdc]
