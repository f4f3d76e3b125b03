# Core clock period (ps) of releases 1.0, 1.0.1 and 1.1

# The core clock, the reset-pin bound and the register-port crossing bounds
# all take this value. A speed grade's own mode files set core_period first,
# and this default then stands aside.
if {![info exists core_period]} {
  set core_period 735
}
