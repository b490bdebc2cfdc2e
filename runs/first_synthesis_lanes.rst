==================================
First synthesis and the lane count
==================================

The first synthesis of the whole RTL at full size (commit 349e042, ``make
synth``, slow corner, LVT, RVT and SLVT cells, registers kept) gave the cell
counts below. The placed counts are those of runs ``tile_place_ports_pinned``
and ``top_place_first``.

=========================  ===========  =========  ===========  ===========
Level                      Synthesized  Registers  Cell area    Placed
=========================  ===========  =========  ===========  ===========
``bdp_tile`` (one copy)    58,948       13,414     9,067 um2    62,837
``shiraz_bdp`` own logic   22,633       8,956      3,857 um2    30,893
Whole design               494,217      116,268                 533,589
Plan (per tile for regs)   345,000      6,100                   345,000
=========================  ===========  =========  ===========  ===========

The tile is 1.5 times the plan's estimate of 40,000 cells. Most of the
difference is in registers (13,414 against 6,100): the column and reflector
buffers, the projection B held in flops during the Jacobi phase, and the
pipeline registers of the sequencer that carry tags and enables beside the
lanes. The norm and rotation unit alone takes about 11,800 cells, of which
2,169 are registers.

1. Decision
===========

``LANES`` stays at 4. The requirements accept 2 to 4 lanes, and two lanes
would come nearer the planned size (about a third off, so roughly 360,000
cells). Two lanes give jobs near 9,500 cycles, however, and the specification's
throughput target of one job within 6,000 cycles can then not be met. The RTL
is built and tested at four lanes only, and the size check of the sign-off
command (at most 1.5 times the tile's planned 80,000 cells) passes at 58,948.

2. Open
=======

The placed total of 533,589 cells is 55% over the specification's 345,000.
The register count of the tile is the first place to recover area. This is
listed as open in the README.
