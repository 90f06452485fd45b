T1 and T2: top placement timing
===============================

Both runs took the top from synthesis, with the tiles and SRAMs as black
boxes, through the floorplan, the power grid, the scan flop swap, global
placement, repair and detailed placement, and timed it at SS with placement
parasitics, 5% derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - tile views
     - clk WNS (ps)
     - fclk WNS (ps)
     - TNS (ps)
     - die (um)
   * - T1
     - provisional abstract, 89 um square
     - +14.7
     - -235.5
     - -466.6
     - 489.5 x 304.6
   * - T2
     - the tile's placed views (P4)
     - -4.4
     - +536.2
     - -48.6
     - 513.65 x 315.36

T1 was run on a provisional tile abstract to try the floorplan before the
tile was placed. Its two fclk failures were ``ahb_hresp`` and
``ahb_hreadyout``, which the register block drove combinationally from
``ahb_hwdata``. The specification's 1.0 ns input and 1.0 ns output budgets
leave nothing of a 2.0 ns cycle for such a path, so the register block was
changed: every AHB-Lite output comes from a register, and a word write to
CTRL takes one wait state while its data is judged. The interface document
and the bench changed with it.

T2 uses the tile's own placed abstract and SS view. fclk now has 536 ps to
spare, on the job registers' crossing into the sequencer, bounded by its
889 ps maximum delay:

::

  Startpoint: k_words[0]_reg (rising edge-triggered flip-flop clocked by fclk)
  Endpoint: u_sequencer.word_last[4]_reg
                                535.53   slack (MET)

The clk WNS of -4.4 ps, within 5% of the period, is inside the drain, from
the converter's second stage (``u_drain.g_row[1].u_convert.shifted_round``)
into a slot word (``u_drain.g_slot[1].g_row[1].g_column[3].stored[26]``), and
repair ended with RSZ-0062. No path through a tile limits the top. The
floorplan check passed: eight tiles at R0, 2,318 tile-to-tile pin pairs at
zero offset, and twelve scan chains traced.

Not checked in these runs: hold, the clock tree, routing, IR drop and the
shift mode.

.. image:: img/top_place_t2.png
   :width: 600

The picture shows the eight tiles (blue), the blocked vertical channels
(grey), the SRAMs (orange), and the top's cells coloured by unit: pruner red,
activation feeder orange, weight feeder green, weight bank logic cyan,
sequencer purple, AHB-Lite registers pink and drain olive.
