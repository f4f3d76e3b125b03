R4: early sign-off on the placed design
=======================================

The early sign-off run on R3's placed DEF passed lock, placement (taps),
constrained and exceptions, and failed sdc::

    fail input_delay/shift: cfg_addr[0], ... digest_key[0], ... export_ready,
         scan_in[0], ...: no [[timing.port]] gives input_ns
    fail input_delay/func: scan_in[0], ...: [0, 0] ns as written at SS (max above 0)

The specification's port budgets are for functional mode, and the scan ports
had none. The sign-off configuration now gives the functional ports the same
budgets in shift mode, the scan ports 2 ns of the 10 ns shift cycle, and a
nominal 100 ps in functional mode, where they carry no data. The functional
constraints give the scan ports that 100 ps.

The crossings were bounded by set_max_delay alone, as intended, and the run
reported 98,122 timed endpoints and 8 exceptions matching 2,936 endpoints.
