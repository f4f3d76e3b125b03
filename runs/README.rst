Runs
====

Each row is one run of the flow or of the sign-off command. WNS and TNS are
setup at SS in functional mode, hold is the worst hold slack at FF, and a dash
means the run did not reach that figure. Area is standard-cell area without
macros. A record of each run that decided something is linked in the last
column. Runs R12 and later on eight levels are the derivative's, and their
figures are recorded under ``lucuma_hhd_levels8``. Runs E1 to E3 are the
ECO stage of release 1.0.1 on release 1.0's routed database, with WNS and
hold from sign-off where it ran (E1 from the router), and S11 and S12 its
sign-off, recorded under ``lucuma_hhd_eco1``. Runs R14 and R15 are the first
layouts of the 1.5 GHz grade, with WNS and hold from the sign-off command's
slack check, and S13 to S17 its sign-off, recorded under ``lucuma_hhd_1500``.
Runs R16 and R17 are layouts of release 1.3 and E4 and E5 the metal-only
ECO stage of release 1.3.1, with WNS and hold from the router, and S18 to S21
their sign-off, recorded under ``lucuma_hhd_spares`` and ``lucuma_hhd_eco2``.
Runs R18 to R20 are layouts of release 1.4, with WNS and hold from the
router and, where it ran, from the sign-off command's slack check, P1 and P2
its power over the workload's traffic beside release 1.3.1's, and S22 and
S23 its sign-off, recorded under ``lucuma_hhd_lowpower``. Runs R21 and R22
are layouts of release 1.5, the four-level derivative, with WNS and hold from
the sign-off command's checks run alone, P3 its power over the traffic, and
S24 to S26 its sign-off, recorded under ``lucuma_hhd_levels4``.
The landing-check runs are in the records of their releases (C1 to C3 in
r18, C4 and C5 in r21, C6 in r23, C7 in r25).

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


   * - R7
     - dbaf231
     - GDS, sign-off slack check
     - +34.8
     - 0
     - +5.7
     - 0
     - 0
     - 16,584
     - `r08_hold_correlation`_
   * - R8
     - 51b0f05
     - GDS, sign-off slack check
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r08_hold_correlation`_

   * - S3
     - 74d365e, clean checkout
     - whole sign-off, PASS; own checks on the placed layout
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r09_clean_signoff`_
   * - S4
     - 9b05aeb, clean checkout
     - whole sign-off, PASS, recorded
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r09_clean_signoff`_
   * - S5
     - 9b05aeb, S4's build
     - release sign-off, PASS
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r10_release`_
   * - S6
     - 4d045ad, clean checkout, another machine
     - whole sign-off, PASS
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r11_reproduction`_
   * - S7
     - 4d045ad, S6's build
     - release sign-off, PASS
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r11_reproduction`_

   * - R12
     - 5b9f864, eight levels
     - GDS, sign-off subset
     - +56.6
     - 0
     - +2.8
     - 0
     - 0
     - 20,318
     - `r12_levels8_first_layout`_
   * - R13
     - 294efd5, eight levels
     - GDS, sign-off slack check
     - +56.6
     - 0
     - +3.4
     - 0
     - 0
     - -
     - `r12_levels8_first_layout`_
   * - S8
     - c5b9baf, eight levels, clean checkout
     - whole sign-off, PASS, recorded
     - +56.6
     - 0
     - +3.4
     - 0
     - 0
     - 20,283
     - `r13_levels8_signoff`_
   * - S9
     - 683eb66, eight levels, S8's build
     - release sign-off
     - +56.6
     - 0
     - +3.4
     - 0
     - 0
     - 20,283
     - `r13_levels8_signoff`_

   * - S10
     - c5b9baf, six levels, clean checkout
     - whole sign-off, PASS
     - +81.8
     - 0
     - +4.7
     - 0
     - 0
     - 16,422
     - `r14_both_configurations`_

   * - E1
     - e1337fb, release 1.0.1
     - ECO stage on release 1.0's routed database
     - +22.5
     - 0
     - +5.1
     - 0
     - 0
     - -
     - `r16_eco1`_
   * - E2
     - 92f0c79, release 1.0.1
     - ECO stage, sign-off subset
     - +29.3
     - 0
     - +4.7
     - 0
     - 0
     - 16,443
     - `r16_eco1`_
   * - E3
     - 04ab623, release 1.0.1
     - ECO stage, sign-off subset
     - +29.4
     - 0
     - +4.7
     - 0
     - 0
     - 16,443
     - `r16_eco1`_
   * - S11
     - ff5dc61, release 1.0.1, clean checkout
     - whole sign-off, PASS, recorded
     - +29.4
     - 0
     - +4.7
     - 0
     - 0
     - 16,443
     - `r16_eco1`_
   * - S12
     - 5f76e78, release 1.0.1, S11's build
     - release sign-off, PASS
     - +29.4
     - 0
     - +4.7
     - 0
     - 0
     - 16,443
     - `r16_eco1`_
   * - R14
     - a29ff24, release 1.2
     - GDS, sign-off subset
     - +30.7
     - 0
     - +3.5
     - 0
     - 0
     - 16,452
     - `r17_grade1500_layout`_
   * - R15
     - 794e8a9, release 1.2
     - GDS, sign-off subset
     - +27.4
     - 0
     - +4.5
     - 0
     - 0
     - 16,561
     - `r17_grade1500_layout`_
   * - S13
     - bad200e, release 1.2, clean checkout
     - whole sign-off, stopped after a failed power check
     - -
     - -
     - -
     - 0
     - -
     - 16,561
     - `r18_grade1500_signoff`_
   * - S14
     - f86a7c9, release 1.2, clean checkout
     - whole sign-off, PASS, recorded
     - +27.4
     - 0
     - +4.5
     - 0
     - 0
     - 16,561
     - `r18_grade1500_signoff`_
   * - S15
     - f86a7c9, release 1.2, S14's build
     - release sign-off, PASS
     - +27.4
     - 0
     - +4.5
     - 0
     - 0
     - 16,561
     - `r18_grade1500_signoff`_
   * - S16
     - 72f96b2, release 1.2
     - sign-off, PASS
     - +27.4
     - 0
     - +4.5
     - 0
     - 0
     - 16,561
     - `r18_grade1500_signoff`_
   * - S17
     - 72f96b2, release 1.2, S16's build
     - release sign-off, PASS
     - +27.4
     - 0
     - +4.5
     - 0
     - 0
     - 16,561
     - `r18_grade1500_signoff`_
   * - R16
     - 07e9ea3, release 1.3, first spares
     - GDS, own checks, CI subset
     - +18.3 (router)
     - 0
     - +5.0 (router)
     - 0
     - 0
     - -
     - `r19_spares_layout`_
   * - R17
     - 026faf8, release 1.3
     - GDS, own checks
     - +25.3 (router)
     - 0
     - +5.0 (router)
     - 0
     - 0
     - 16,613
     - `r19_spares_layout`_
   * - E4
     - a238a57, release 1.3.1 on R16
     - ECO stage, frozen check
     - +18.3 (router)
     - 0
     - +5.0 (router)
     - 0
     - 0
     - -
     - `r20_eco2`_
   * - E5
     - 026faf8, release 1.3.1 on R17
     - ECO stage, frozen check
     - +25.3 (router)
     - 0
     - +5.0 (router)
     - 0
     - 0
     - 16,613
     - `r20_eco2`_
   * - S18
     - 026faf8, release 1.3, clean checkout
     - whole sign-off, PASS, recorded
     - +34.2
     - 0
     - +4.5
     - 0
     - 0
     - 16,613
     - `r21_spares_eco2_signoff`_
   * - S19
     - 026faf8, release 1.3, S18's build
     - release sign-off, PASS
     - +34.2
     - 0
     - +4.5
     - 0
     - 0
     - 16,613
     - `r21_spares_eco2_signoff`_
   * - S20
     - 026faf8, release 1.3.1, clean checkout
     - whole sign-off, PASS, recorded
     - +34.2
     - 0
     - +4.5
     - 0
     - 0
     - 16,613
     - `r21_spares_eco2_signoff`_
   * - S21
     - 026faf8, release 1.3.1, S20's build
     - release sign-off, PASS
     - +34.2
     - 0
     - +4.5
     - 0
     - 0
     - 16,613
     - `r21_spares_eco2_signoff`_
   * - R18
     - uncommitted on a2fadf7, gates on the leaf parent
     - GDS
     - +22.7 (router)
     - 0
     - +6.6 (router)
     - 0
     - 0
     - -
     - `r22_lowpower_layout`_
   * - R19
     - uncommitted on a2fadf7, the gates' own buffers
     - GDS, sign-off timing and power
     - +18.4
     - 0
     - +0.9
     - 0
     - 0
     - -
     - `r22_lowpower_layout`_
   * - R20
     - 5b9122a, release 1.4
     - GDS, own checks, sign-off slack and power
     - +18.4
     - 0
     - +3.1
     - 0
     - 0
     - -
     - `r22_lowpower_layout`_
   * - P1
     - release 1.3.1, rebuilt
     - power over the traffic, 248.3 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - `r22_lowpower_layout`_
   * - P2
     - 5b9122a, release 1.4, R20
     - power over the traffic, 170.5 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - `r22_lowpower_layout`_
   * - S22
     - a7b04c8, release 1.4, clean checkout
     - whole sign-off, PASS, recorded
     - +18.4
     - 0
     - +3.1
     - 0
     - 0
     - 16,893
     - `r23_lowpower_signoff`_
   * - S23
     - a7b04c8, release 1.4, S22's build
     - release sign-off, PASS
     - +18.4
     - 0
     - +3.1
     - 0
     - 0
     - 16,893
     - `r23_lowpower_signoff`_
   * - R21
     - 8b19e7f, release 1.5, first synthesis
     - GDS, sign-off layout checks
     - +45.9
     - 0
     - +6.8
     - 0
     - 0
     - 12,943
     - `r24_levels4_layout`_
   * - R22
     - c7f4720, port budgets on extracted wires
     - GDS, own checks, sign-off layout checks
     - +45.9
     - 0
     - +5.1
     - 0
     - 0
     - 12,940
     - `r24_levels4_layout`_
   * - P3
     - c7f4720, release 1.5, R22
     - power over the traffic, 124.1 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - `r24_levels4_layout`_
   * - S24
     - 4077051, release 1.5, clean checkout
     - whole sign-off, PASS, recorded; key-store probe left out of the own checks
     - +45.9
     - 0
     - +5.1
     - 0
     - 0
     - 12,940
     - `r25_levels4_signoff`_
   * - S25
     - f51fae0, release 1.5, clean checkout
     - whole sign-off, PASS, recorded
     - +45.9
     - 0
     - +5.1
     - 0
     - 0
     - 12,940
     - `r25_levels4_signoff`_
   * - S26
     - f51fae0, release 1.5, S25's build
     - release sign-off, PASS
     - +45.9
     - 0
     - +5.1
     - 0
     - 0
     - 12,940
     - `r25_levels4_signoff`_

Record `r15_digest_hold`_ ran no layout. It timed the digest inputs of S8's and
S10's builds at FF with both extractions and both reference registers, and
found why the layout reads their hold better than sign-off.

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_shadow_read: r02_shadow_read.rst
.. _r03_early_sdc: r03_early_sdc.rst
.. _r04_route: r04_route.rst
.. _r05_first_signoff: r05_first_signoff.rst
.. _r06_power_grid: r06_power_grid.rst
.. _r07_signoff_pass: r07_signoff_pass.rst
.. _r08_hold_correlation: r08_hold_correlation.rst
.. _r09_clean_signoff: r09_clean_signoff.rst
.. _r10_release: r10_release.rst
.. _r11_reproduction: r11_reproduction.rst
.. _r12_levels8_first_layout: r12_levels8_first_layout.rst
.. _r13_levels8_signoff: r13_levels8_signoff.rst
.. _r14_both_configurations: r14_both_configurations.rst
.. _r15_digest_hold: r15_digest_hold.rst
.. _r16_eco1: r16_eco1.rst
.. _r17_grade1500_layout: r17_grade1500_layout.rst
.. _r18_grade1500_signoff: r18_grade1500_signoff.rst
.. _r19_spares_layout: r19_spares_layout.rst
.. _r20_eco2: r20_eco2.rst
.. _r21_spares_eco2_signoff: r21_spares_eco2_signoff.rst
.. _r22_lowpower_layout: r22_lowpower_layout.rst
.. _r23_lowpower_signoff: r23_lowpower_signoff.rst
.. _r24_levels4_layout: r24_levels4_layout.rst
.. _r25_levels4_signoff: r25_levels4_signoff.rst
