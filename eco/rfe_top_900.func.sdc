# rfe_top functional mode at 900 MHz

# Read after constraints/rfe_top.func.sdc with CLK_PERIOD_PS at 1111. That file takes 3% of the
# period rounded up to 0.1 ps, which is 33.4 ps at 1111 ps; the specification's setup uncertainty
# stays at 34.5 ps, so it is set again here.
if {![info exists ::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) != 1111} {
    error "the 900 MHz constraints need CLK_PERIOD_PS=1111 for the base file read before them"
}
set_clock_uncertainty -setup 34.5 [get_clocks clk]
