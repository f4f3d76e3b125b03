# Core clock period (ps) of the 1.5 GHz speed grade
set core_period 666
