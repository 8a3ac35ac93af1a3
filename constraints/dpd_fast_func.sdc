# Functional mode of dpd_fast: the block's constraints at 1,228.80 MHz
set clk_period 813.802
source [file join [file dirname [info script]] dpd_func.sdc]
