R5: clock tree and routing
==========================

R5 took the design of commit 1fc2f77 from placement through the clock tree,
routing and fill to a GDS, all with eight threads. The figures below are the
flow's own, at SS for setup and FF for hold, on extracted wires from global
routing on.

======================================  ===========  =========  ========  =========
Stage                                   Setup WNS    Hold WNS   Overflow  Router
======================================  ===========  =========  ========  =========
placement, ideal clocks                 -32.4 ps     -          -         -
clock tree, before repair               -107.9 ps    -33.9 ps   -         -
clock tree, after repair                +25.3 ps     +3.1 ps    -         -
global route, after repair              +21.8 ps     +3.1 ps    0         -
detailed route and post-route repair    +24.4 ps     +4.6 ps    -         0
final                                   +27.6 ps     +2.9 ps    -         0
======================================  ===========  =========  ========  =========

Three causes were found on the way, by reading the worst paths after the
tree:

- The legalizer had pushed a counter macro's clock leaf buffer 30 um away,
  since the channels are full. The leaf is now placed on the nearest free
  site, which took the wire delay to the macro clock pin from 44.5 to 5.8 ps.
- The macro clocks arrived 30 to 40 ps after their capture flops', which gave
  606 macro inputs a hold miss. Each macro's leaf now hangs one level above
  the leaf buffers of its lane's flops, and the misses fell to 48 before
  repair.
- A hold margin of 10 ps padded about 8,800 scan inputs. At 3 ps the tree
  stage added 6,978 hold buffers instead of 12,238.

An earlier route left nine M4 spacing markers between the two tiers of
counter macros, which stood 0.032 um apart. The tiers now keep 0.072 um, and
R5 routed with no marker. SLVT cells stayed at 1.5% of instances.
