# The BIST enables are left free here, so that the path from the BIST controllers to the SRAMs' BIST_EN pins is timed at 120 MHz.
source [file join [file dirname [info script]] functional.sdc]
