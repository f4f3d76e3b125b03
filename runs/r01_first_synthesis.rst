R1: first synthesis and the number of levels
============================================

The first synthesis of the whole block ran at the planned eight levels, with
LVT cells at SS, every register kept under its own name and flip-flops
limited to those with a scan twin. It gave 101,001 cells against the planned
84,000. We synthesized the same RTL at seven and six levels to see how the
count follows the sizing parameter.

=======  =========  ======  ==============  ===============  ======
Levels   Cells      Flops   Cell area um2   Macro area um2   Macros
=======  =========  ======  ==============  ===============  ======
8        101,001    28,545  15,823.7        6,879.7          26
7        91,645     25,935  14,333.8        6,879.7          26
6        82,533     23,325  12,867.3        5,503.8          20
=======  =========  ======  ==============  ===============  ======

A level costs about 9,200 cells, most of them in its tracker (about 5,700
cells, with 1,862 flops for the entries, the shadow and the order matrix).
The plan counts instances as the sign-off size check does, as cells of the
synthesized netlist, and six levels come nearest 84,000. Seven levels also
need the full four lanes of macros, with half of the last lane unused.

A trial placement at eight levels held 112,690 instances, 5,274 of them taps,
so layout adds about 12% to the synthesized count. The README gives the
placed count at six levels.

Not run at seven or eight levels: anything after placement.
