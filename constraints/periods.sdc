# CLOCK PERIODS
# In ns, by speed grade: grade 2.0 runs core_clk at 80 MHz, grade 2.1 at 100 MHz, and every other
# clock is the same in both. The flow and the sign-off name the grade in SPEED_GRADE.
set speed_grade $::env(SPEED_GRADE)
set acq_period 10.0
set core_period [dict get {2.0 12.5 2.1 10.0} $speed_grade]
set link_period 40.0
set apb_period 50.0
set test_period 50.0

# Share of a period, in percent
proc period_share {period percent} {
    return [expr {$period * $percent / 100.0}]
}
