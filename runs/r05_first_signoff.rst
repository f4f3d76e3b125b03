S1: first whole sign-off run
============================

S1 ran the sign-off command on R5's layout, with the testbench files as they
stood just before their commit in f3e58d6, when only the workload run was
listed. The verdict was SIGNOFF FAIL, with 25 checks passed and four failed.

==========  ==============================================================
Check       Result
==========  ==============================================================
slack       pass: setup +39.9 ps (func, SS), hold +3.6 ps (func, FF)
clocks      pass: skew 48.6 ps, latency 258 ps at SS, slew 24.5 ps
routing     pass: 0 router markers, no open or short
drc, lvs    pass (the kit's deck on 72 of 360 windows; no device extraction)
coverage    pass: 99.7% of lines, 98.7% of branches
crossings   fail: the entry for shift mode matched nothing
mutants     fail: 25 of 30 over all modules (83.3%), 14 of 20 in control
ir          fail: 5.72% on VDD and 5.12% on VSS, against 3%
record      error: no row in runs/signoff.csv yet
==========  ==============================================================

The crossings check does not search shift mode, so its entry there was
dropped. The mutant survivors sit in the trackers' order matrix and
digest-ahead selects, in the key store's metadata delay and in the register
commit, and S1 had only one bench run. All twelve runs are now listed.

The IR drop is worst at the counter macros. The power report gives each
counter macro 7.46 mW, of which 7.33 mW is internal power from the macro's
Liberty view, and the specification's 1.5 mW is added on top of that. The
two key-store macros get 3.79 mW each plus 2.0 mW. Of the 218.9 mW in total,
172.9 mW is in the macros, so the drop map follows the macro band.

Power figures rest on typical-only macro views and are estimates.
