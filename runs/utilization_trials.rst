Tile utilization trials (U1 to U3)
==================================

The tile's cells fill 63.7% of its frozen 92.88 um core at the floorplan
(5,493.7 um2 with every register counted as SDFHx1) against the 58% target,
which allows 5,003 um2. Three ways of cutting the area were tried in
syntheses and placements of commit 3b2eaa9, each in its own build folder at
two threads. The patches are kept in ``runs/utilization/`` and apply to that
commit; none is part of the design.

Where the area is
-----------------

Each block was synthesized alone with ``flow/synth.tcl``:

::

  step FIFO, 12 x 322 bits    3,891 registers   1,799 um2   33%
  four PEs                    4 x 972           4 x 880 um2 64%
  edge, result, port buffers                      175 um2

Inside a PE the largest register groups are the intersect and spare step
registers (136 bits each), the packer's leftover and lane registers (112
and 80 bits), and the align register, which holds 37 bits per lane where the
product register before it holds 14. Of the logic, 1,925 XNOR2x2 cells
(308.7 um2) stand out: the platform's dont-use list bars the xp and x1p
forms, so the mapper takes the x1 and x2 ones.

Results
-------

Utilization is the floorplan stage's figure. Setup is the worst placed
path at SS. The bench figures come from ``signoff run signoff/stc_top.toml
--only bench``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells
     - counted area
     - utilization
     - setup at placement
     - bench
   * - base
     - none
     - 31,624
     - 5,493.7 um2
     - 63.7%
     - +30.6 ps
     - 16 of 16, 966 per 1,000 at K_WORDS 8
   * - U1a
     - ``abc -D 889`` and ``-D 1200``
     - 31,624
     - 0.9 um2 less
     - not run
     - not run
     - no RTL change
   * - U1b
     - ABC area script (``area_script.patch``)
     - 29,767
     - 5,357.4 um2
     - 62.1%
     - -49.9 ps
     - no RTL change
   * - U1c
     - xp and x1p cells open to the mapper (``xp_cells.patch``)
     - 32,398
     - 4,930.4 um2
     - 57.2%
     - +11.5 ps
     - no RTL change
   * - U1d
     - as U1c, without the cells barred for pin access (``xp_cells_restricted.patch``)
     - 32,705
     - 5,061.5 um2
     - 58.7%
     - not run
     - no RTL change
   * - U2
     - one 322-bit prior step register per tile for the four spare step registers (``prior_register.patch``)
     - 31,324
     - 5,420.9 um2
     - 62.8%
     - +16.2 ps
     - 16 of 16, same rates
   * - U3
     - align shift moved into the reduce stage, its register removed (``align_in_reduce.patch``)
     - 30,856
     - 5,221.2 um2
     - 60.5%
     - +23.9 ps
     - 16 of 16, same rates
   * - U2 + U3
     - ``prior_register_align_in_reduce.patch``
     - 30,605
     - 5,153.5 um2
     - 59.7%
     - +39.2 ps
     - 16 of 16, same rates
   * - U2 + U1d
     - ``prior_register_xp_cells_restricted.patch``
     - 32,350
     - 5,001.4 um2
     - 58.0%
     - -1.8 ps
     - as U2

A mapping for area (U1). The delay target is not where the area goes: at
889 and 1,200 ps the mapper gives the same cells. The area script saves
136 um2 and loses 49.9 ps on ``reduced_carry`` into the accumulator. Opening
the fractional-drive cells to the mapper alone (the resizer keeps them
barred) saves 563 um2 and meets the target at the floorplan, with 19,406 xp
cells left after placement. The floorplan check of CI then reads 55.9% on
the placement, below its band of 58 +- 2%. The tile has not been routed with
these cells, which the platform bars for pin access, while routing is
already the tile's longest stage. Keeping the cells of the platform's first
pin-access list barred (U1d) reaches only 58.7%.

A smaller form of the repairs (U2). The spare step register lets one PE
fall a step behind the other three. A single register of the last popped
step, shared by the four PEs, does the same: a PE that cannot take a pop
marks itself behind and loads the step from the shared register when its
intersect register frees, and is ready again only then, so the shared
register is never overwritten before it is read. The two results in flight
stay, because a result must be held twice for one result every eight
cycles. This keeps every rate and saves 72.8 um2 only.

A register stage fewer (U3). The align stage widens each lane from 14 to
37 bits and registers it. With its shift in the reduce stage, each PE
loses 191 registers and one cycle of latency, and the rates are unchanged
(the workload takes 4,150 cycles against 4,151). The packer-mutant proof
then did not close: its induction was still at step 1 when it was stopped
at 1,500 s, where the same proof passes in 180 s on the design.

Combined, U2 and U3 reach 59.7% with setup met. U2 with U1d reaches
58.0% but misses setup at placement by 1.8 ps on the feedthrough
``wgt_out[159]_reg`` to its port, whose register drives 18.1 fF at a slew
of 237 ps. A step FIFO of 11 entries (``fifo_depth_11.patch``) was also
tried on U2 + U3: every rate fell to 916 per 1,000 and the bench failed 2 of
16, so the twelfth entry is needed.

Not run: the clock tree, routing, the ECO, hold at any stage, coverage,
mutants and sign-off of any trial. The routability of the xp cells and the
fate of U2 + U1d's port miss after repair are unknown.

Outcome
-------

Only U1c meets 58% at the floorplan with setup met at placement, and it
does so with cells that the platform bars for pin access and that no
routing has tried. The layout keeps the platform's cell list and the design,
and ``tile_utilization`` stays in ``signoff/pending`` with these figures.
The best figure with the platform's cell list is U2 + U3 at 59.7%.
