First synthesis (S1)
====================

The first synthesis of the whole RTL (16 taps, ORFS with ABC's area script, slow corner) gave
66,555 cells and 910,357 um2 of standard cells, about twice the planned 32,000 instances. The
worst setup slack was +0.37 ns, against the 1.428 ns margin that synthesis must hold.

An OpenSTA pass over the netlist listed 318 endpoints under the margin::

   0.37   16 endpoints  u_bin_skid/read_pointer -> u_sequencer/drop_count
   0.87  256 endpoints  u_bin_skid/read_pointer -> u_averager/record
   1.00   11 endpoints  u_compound/operand_prior, operand_window -> product_*
   1.23    8 endpoints  u_ifft/cosine, difference_* -> product_*
   1.42    2 endpoints  u_weight/h8_i, reciprocal8 -> product9_i

Two causes. The skid buffer's 8-way read mux fed the averager's burst checks and, through them, the
drop counter in the same cycle. Every multiply was a full 16 x 16 (or 17 x 16) product in one stage,
about 5.5 ns at the slow corner with the ripple-like final adder that the area script builds.

Fixes, taken into S2: the skid buffer keeps its oldest bin in an output register, and every multiply
is split into two half-width partial products, registered, and their shifted sum in the next stage.

Nothing else was run on this netlist beyond the placements of P1.
