source [file join [file dirname [info script]] functional.sdc]

# memory BIST enables
# The SRAMs' BIST enables stay low outside a BIST run, so their functional ports are timed alone.
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]
# the same for port B
set_case_analysis 0 [get_pins -hierarchical */B_BIST_EN]
