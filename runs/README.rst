Runs
====

Each row is one run of the flow or of the sign-off command. WNS and TNS are
setup at SS in functional mode, hold is the worst hold slack at FF, and a dash
means the run did not reach that figure. Area is standard-cell area without
macros. A record of each run that decided something is linked in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - 2e2107a, LEVELS 8, 7, 6
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 15,824 / 14,334 / 12,867
     - `r01_first_synthesis`_
   * - R2
     - 2e2107a, LEVELS 6
     - placement
     - -60.5
     - -569.2
     - -
     - -
     - -
     - 12,945 (synthesis)
     - `r02_shadow_read`_
   * - R3
     - 48d5de4 without its export counter change
     - placement
     - -28.1
     - -87.7
     - -
     - -
     - -
     - 13,122 (synthesis)
     - `r02_shadow_read`_
   * - R4
     - 48d5de4 without its export counter change
     - early sign-off on the placed design
     - -
     - -
     - -
     - -
     - -
     - -
     - `r03_early_sdc`_

   * - R5
     - 1fc2f77
     - GDS
     - +27.6
     - 0
     - +2.9
     - 0
     - 0
     - 16,523
     - `r04_route`_
   * - S1
     - 1fc2f77, R5's layout
     - whole sign-off
     - +39.9
     - 0
     - +3.6
     - 0
     - 0
     - 16,523
     - `r05_first_signoff`_

   * - R6
     - 94e3c97
     - GDS, with power and IR checks
     - +73.3
     - 0
     - +3.2
     - 0
     - 0
     - -
     - `r06_power_grid`_

   * - S2
     - ebc64cf, R6's layout
     - whole sign-off, PASS
     - +81.4
     - 0
     - +1.3
     - 0
     - 0
     - 16,288
     - `r07_signoff_pass`_

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_shadow_read: r02_shadow_read.rst
.. _r03_early_sdc: r03_early_sdc.rst
.. _r04_route: r04_route.rst
.. _r05_first_signoff: r05_first_signoff.rst
.. _r06_power_grid: r06_power_grid.rst
.. _r07_signoff_pass: r07_signoff_pass.rst
