T3: top to GDS, first pass
==========================

The top went from synthesis to GDS on the tile views of run R1, with the
designed clock trunk, timing repair on SS and FF, routing on M2 to M7, fill,
extraction and the GDS merge with the kit's cells and the tile's GDS. The
flow scripts are those of commit 8b12423. The stages took 32.5 minutes on six threads, 20 of them in detailed
routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - worst hold
     - TNS
     - notes
   * - placement
     - -22.5 ps
     - not judged
     - -55.6 ps
     - fclk +553.9 ps, 31,694 cells
   * - clock tree, after repair
     - -85.8 ps
     - -13.7 ps
     - -1,002 ps
     - 7,847 hold buffers
   * - global route, after repair
     - -67.3 ps
     - +0.8 ps
     - -878 ps
     - overflow 0 on every layer
   * - final, extracted
     - -52.0 ps
     - -10.6 ps (SS), -25.7 ps (FF)
     - -410.7 ps
     - 2 router markers, 62% of the standard-cell area

The clock trunk starts at the south-east pin and splits in the east strip. Each
tile row has a corner buffer, a repeater, a centre buffer and two branch
buffers in the middle channel or south band, each branch driving two tile
clock pins. Register trees hang on taps along the feeder bands and in the
east strip, and every SRAM gets its own buffer. From the flow's own report on
the extracted database:

::

  slow: top registers 510.0 to 617.3 ps (6131), tile clock pins 319.3 to 350.7 ps, tile registers 510.6 to 597.7 ps
  slow: insertion at most 617.3 ps, skew over both levels 107.3 ps, neighbouring tile pins within 20.7 ps
  fast: insertion at most 390.0 ps, skew over both levels 100.5 ps, neighbouring tile pins within 16.3 ps

Neighbouring tile clock pins are within 30 ps at both corners, as the plan
asks. Insertion (617 ps against 595) and skew (107 ps against 100) are over:
the tree was balanced on placement estimates and the routed tile rows came
out about 40 ps early. The setup misses are port paths into the sequencer
(``act_valid`` to ``act_left[7]`` at -52 ps, ``wgt_valid`` to ``wgt_ready``
at -37 ps): port budgets count from the mean clock arrival, and with about
600 ps of insertion the 5% derates take about 60 ps. The FF hold misses are
the tile reset registers into the tiles' ``rst_n``, whose registers sit on
the east tree while the tile pins came out earlier.

Found in the layout and not yet fixed:

* Two M4 spacing markers where the stacked west SRAMs abut: a ``rdata[0]``
  pin on the shared edge touches the neighbour's obstruction. The SRAMs need
  a small gap in the floorplan.
* Placement repair buffers ``scan_out`` after the chains are stitched, which
  leaves ``scan_out[2]`` with two drivers, and the ``ahb_hrdata`` bits 16 to
  31, which are constant, are driven through 16 buffers from one tie net.
* The kit ships no GDS for the fakeram macros, so their cells are empty in
  the top's GDS.

A whole sign-off run of this database was started without the decks group.
It had passed lock, size, design, bench, coverage, gatesim, placement,
mutants, grid and power, and failed structure (4 loops, 16 constant outputs,
27 unread inputs, 8 fighting drivers on ``scan_out``), equiv (the same loops),
rtl (790 of 6,170 registers differ, not yet analysed) and crossings (its
entries named hierarchical registers that the flat netlist does not have;
corrected since), when it was stopped before timing, routing and IR drop.
It has no verdict.

.. image:: img/top_route_t3.png
   :width: 600

The filler cells cover the core in dark grey in this picture.
