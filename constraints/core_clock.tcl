# Core clock of each speed grade, in ns

# Setup uncertainty is 3% of the period, rounded up to the picosecond's tenth
set core_clock_grades {
  118 {period 8.4745 setup_uncertainty 0.2543}
  125 {period 8.0 setup_uncertainty 0.24}
}

# CORE_GRADE names the grade being built or signed off. Each sign-off configuration sets it for its
# modes and make exports it, so an unset or unknown grade is an error rather than a guess.
if {![info exists ::env(CORE_GRADE)] || ![dict exists $core_clock_grades $::env(CORE_GRADE)]} {
  error "CORE_GRADE must be one of [dict keys $core_clock_grades]"
}
set core_grade $::env(CORE_GRADE)
set core_period [dict get $core_clock_grades $core_grade period]
set core_setup_uncertainty [dict get $core_clock_grades $core_grade setup_uncertainty]
