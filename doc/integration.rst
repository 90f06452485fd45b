Lundy-STC integration notes
===========================

``stc_top`` is delivered as a hard macro for core integration, built from
eight copies of the hard macro ``stc_tile``. This note states what the
integrator receives, how the block is placed, clocked, reset and powered, and
what is not yet closed. Ports and behaviour are in the interface document
(Lundy-STC interface), sizes and budgets in the design plan.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/`` from
the final databases, the committed constraints and the sign-off parasitics.
The folder is written only when every input is present and not empty, and
when each parasitics file names its own block and is no older than that
block's final database. Otherwise the target stops and names every input at
fault, and an earlier folder is left as it was. The latest build of the
folder was made after the fifth release 1.2 build from tile run R15 and
top run T19 (21 views and the manifest, ``make handoff`` in the build's
own checkout of commit 444fe46, on the build's databases); both levels are
signed off there (``doc/release.rst``). The third build (R13, T17) was
handed off with its top failing drc; the fourth (R14, T18) was not handed
off.

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
   * - layout
     - ``stc_tile.gds``
     - ``stc_top.gds``, with the tile as a cell
   * - abstract
     - ``stc_tile.lef``
     - ``stc_top.lef``
   * - timing models
     - ``stc_tile_SS.lib``, ``stc_tile_TT.lib``, ``stc_tile_FF.lib``
     - ``stc_top_SS.lib``, ``stc_top_FF.lib``
   * - netlist
     - ``stc_tile.v``
     - ``stc_top.v``
   * - parasitics
     - ``stc_tile_SS.spef``, ``stc_tile_FF.spef``
     - ``stc_top_SS.spef``, ``stc_top_FF.spef``
   * - constraints
     - ``stc_tile.func.sdc``, ``stc_tile.shift.sdc``
     - ``stc_top.func.sdc``, ``stc_top.shift.sdc``
   * - pin order
     - ``stc_tile.pins``
     - ``stc_top.pins``

Each timing model is written from the routed database with one corner
loaded and from constraints without a driving cell, because a model would
otherwise count the driver into every arc. The SRAMs have a typical view
only, so every figure that rests on their timing is an estimate (see
Typical-only SRAM models).

OpenSTA's ``write_timing_model`` writes its arcs without derates and gives
each output a single clock-to-output arc, taken from the latest arrival. A
parent derates that arc like any cell delay and reads it for hold as well as
for setup, and it applies no derate to the setup and hold arcs.
``flow/tile/views.tcl`` therefore corrects two sets of arcs in the same
session before the library is moved into place:

* every clock-to-output arc is lowered to the earliest arrival of its output
  edge, so that hold out of the tile is never read better than its fastest
  path,
* every setup and hold arc is raised to the derated requirement of the
  input's worst register (late data and early clock for setup, early data
  and late clock for hold).

The script stops, and writes no library, when any arc finds no path.
Because the clock-to-output arc serves setup too, setup out of the tile is
read better than its latest path by the gap between the two arrivals. On the
R9 database this gap is 18.8 ps at the median and 42.5 ps at most
(``pos_out[1]``) at SS, and 7.8 to 22.7 ps at FF, before the parent's
derate.

The netlists are those written with the final databases and include the
physical cells (fill, taps and decaps), which have no timing view. Both
parasitics files of a level come from one extraction with the kit's single
rule set, so the SS and FF files are the same. ``MANIFEST.txt`` gives the
size and SHA-256 of every file and the commit the folder was built from,
with the paths in which the working tree differed from it.

Pin order
~~~~~~~~~

``stc_tile.pins`` and ``stc_top.pins`` are written by
``scripts/pin_order.tcl`` from the final databases and list one pin
shape a line, signal pins first, edge by edge.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - name
     - port name, bus bits as ``name[bit]``
   * - direction
     - ``input``, ``output`` or ``inout``
   * - use
     - ``signal``, ``power`` or ``ground``
   * - edge
     - ``N``, ``E``, ``S`` or ``W``
   * - layer
     - routing layer of the shape
   * - offset
     - centre of the shape in um, from the west end of the N and S edges and
       from the south end of the E and W edges
   * - track
     - index of the shape's track on its layer, counted from the layer's
       first track (y tracks on horizontal layers, x tracks on vertical ones)

A supply strap touches no edge. It is listed at its crossing of the S edge
(W edge for a horizontal strap) with the range of tracks it covers. A signal
pin that touches no edge or lies off its layer's tracks stops the script.

Model against layout
~~~~~~~~~~~~~~~~~~~~

``make check-model`` times eight groups of paths at the top, each for setup
and hold, once with the tile as its timing model and once with the tile's
netlist and parasitics at every instance. The groups are the top's paths into
the tiles (``rst_n``, ``act`` and ``wgt``), the paths between tiles (``act``,
``res`` and ``wgt``) and the tiles' paths into the top (``res`` and
``credit``). The run with the model picks the worst path of each group and
the tile pin it crosses, and the flat run times the worst path through that
same pin, so that both slacks belong to one connection. The check lists both
slacks and their difference at SS and FF.

A parent that times the tiles from their views keeps 10 ps of hold margin on
every path that a tile launches or captures, over and above the clock
uncertainty. The model may therefore read hold better than flat timing by
10 ps at most, or that margin no longer covers its error. The check fails
when a hold path reads better on the model than flat by more than this bound,
and names each such group with both slacks. It also fails when a group cannot
be timed. ``MODEL_HOLD_BOUND`` sets the bound in ps. Setup differences are
listed and not bounded.

The table gives flat minus model slack, in ps, for the R9 database in the
top of run T12 with the sign-off parasitics. The release views are those of
the release 1.1 build. The corrected views were written by
``flow/tile/views.tcl`` from the same database and timed against the same top
by ``scripts/model_check.tcl`` with the settings of ``make check-model``. A
negative hold figure means the model reads hold better than flat.

.. list-table::
   :header-rows: 1

   * - group
     - release views, SS
     - release views, FF
     - corrected views, SS
     - corrected views, FF
   * - top to tile, setup
     - -88.8 to -25.4
     - -25.1 to -12.9
     - -72.0 to -6.2
     - -14.6 to -1.1
   * - top to tile, hold
     - +1.9 to +3.9
     - +2.7 to +6.9
     - +16.0 to +18.7
     - +14.2 to +16.3
   * - tile to tile, setup
     - -28.5 to -17.4
     - -18.4 to -10.0
     - -25.7 to -18.5
     - -14.2 to -9.7
   * - tile to tile, hold
     - -32.8 to -29.3
     - -19.1 to -17.9
     - -0.2 to +2.2
     - +0.6 to +1.7
   * - tile to top, setup
     - +18.8 to +45.7
     - +16.9 to +28.8
     - -0.6 to +25.4
     - +5.7 to +17.0
   * - tile to top, hold
     - -48.4 to -36.7
     - -33.7 to -26.8
     - -31.0 to -18.7
     - -23.9 to -16.6

With the corrected views, hold between tiles agrees with flat timing within
2.2 ps. Hold from the tiles into the top still reads up to 31.0 ps better on
the model (``u_tile_r0_c3/res_out[107]`` at SS, 82.3 ps against 51.4 ps),
so the check fails on both tile-to-top groups at both corners. With the
release views it also fails on the three tile-to-tile groups.

The flat checks (``make check-model``, ``make check-flat-timing`` and
``make check-clocks``) read one SPEF per corner in which every top net that
reaches a tile pin also carries that instance's port net, joined at the pin
node, and every other tile net is written under its instance path. OpenSTA
keeps the parasitics of only one file for a net that crosses a tile pin, so
reading the top's and the tiles' files separately loses the tile's clock net
and load on the top's clock net and the top's wire on a tile's output.
``scripts/join_spef.py`` writes the joined file into the checks folder, and
it stops on any line that it does not parse and on a tile pin that the top
connects but the tile's SPEF does not name as a port net.

The top's port budgets count from the register whose clock arrival is
nearest the mean of all registers (``at_mean_arrival`` in the top's SDC).
Sign-off times the top with the tiles as macros, so that mean is the top's
own registers'. In a flat session the tiles' registers, which lie earlier,
join the mean, and the budgets would count from an earlier register. So
``make check-flat-timing`` first runs a reference pass of each corner and
mode, which times the top alone on the tile's view and the top's own
parasitics and writes the register that each clock's budgets count from,
and the flat pass of the same corner and mode sets ``flat_port_reference``
to it, which the top's SDCs use in place of ``at_mean_arrival`` when it is
set. On T14's files the reference moved the hold of ``res_ready`` into
``res_valid_reg`` at SS from -28.6 to +17.2 ps flat (sign-off: +18.8 ps).
``make check-model`` and ``make check-clocks`` do not time ports, and do
not take the reference.

The remaining difference of the tables above came from the separate files.
With the joined parasitics, flat timing of the same R9 database in T12 reads
as below against the corrected views, in ps of flat minus model slack. The
check passes at both corners.

.. list-table::
   :header-rows: 1

   * - path
     - separate, SS
     - joined, SS
     - separate, FF
     - joined, FF
   * - ``u_tile_r0_c3/res_out[107]``, hold
     - -31.0
     - +6.1
     - -23.9
     - +2.8
   * - ``u_tile_r0_c0/credit``, hold
     - -18.7
     - +5.8
     - -16.6
     - +2.6
   * - top to tile, hold
     - +16.0 to +18.7
     - -5.9 to -2.3
     - +14.2 to +16.3
     - -3.1 to -1.1
   * - top to tile, setup
     - -72.0 to -6.2
     - -79.9 to +3.0
     - -14.6 to -1.1
     - -16.2 to +0.9
   * - tile to top, setup
     - -0.6 to +25.4
     - -29.1 to -27.9
     - +5.7 to +17.0
     - -16.3 to -15.4

Hold now reads at most 5.9 ps better on the model, within the 10 ps bound.
Setup reads up to 79.9 ps better on the model (``u_tile_r0_c3/wgt_in[150]``
at SS), because the clock-to-output arcs are the earliest ones and the
joined clock reaches the tiles later.

Placement of the tile
---------------------

The tile is 95.04 um square and must be placed unmirrored (R0) on a
2.16 um grid, which keeps every pin on the top's M4 and M5 tracks. East and
west pins are on M4, north and south pins on M5, and each output pin has the
track of its mating input, so abutting tiles at any x pitch on one row (or
any y pitch in one column) join by straight wires on one layer. The top uses
a pitch of 104.976 um by 103.68 um. The tile routes M1 to M5, so the parent
may cross it on M6 and above only.

Pins
----

The counts below are of signal pin shapes, one per port bit. They are read
from the final database of run R3 for the tile and of run T5 for the top by
``scripts/block_figures.tcl`` (``FIGURES_DB`` names the database), which
also prints the supply and scan figures of the sections that follow. The
tile's abstract (R3) has the same 885 signal pins. Offsets are measured as
in the pin order file.

.. list-table:: ``stc_tile``, run R3
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 279
     - ``act_in`` (160), ``act_ctl_in`` (3), ``pos_in`` (2), ``res_in``
       (110), ``scan_in`` (4)
   * - east
     - M4
     - 279
     - ``act_out`` (160), ``act_ctl_out`` (3), ``pos_out`` (2), ``res_out``
       (110), ``scan_out`` (4)
   * - north
     - M5
     - 161
     - ``wgt_in`` (160), ``wgt_vld_in``
   * - south
     - M5
     - 166
     - ``wgt_out`` (160), and between 46.1 and 48.9 um ``rst_n``,
       ``scan_en``, ``wgt_vld_out``, ``clk``, ``test_mode``, ``credit``

.. list-table:: ``stc_top``, run T5
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports, offset in um
   * - north
     - M5
     - 613
     - ``fclk``, ``frst_n`` and AHB-Lite (4.0 to 20.7), ``scan_in`` and
       ``scan_out`` 8 to 11 with ``rst_n`` (20.9 to 23.5), activation port
       (30.3 to 79.7), weight port (259.7 to 309.1)
   * - east
     - M4
     - 138
     - ``scan_out`` 4 to 7 (28.3 to 29.5), result port (97.7 to 122.5),
       ``scan_out`` 0 to 3 (132.0 to 133.2)
   * - south
     - M5
     - 3
     - ``scan_en`` (284.5), ``test_mode`` (284.9), ``clk`` (501.7)
   * - west
     - M4
     - 8
     - ``scan_in`` 4 to 7 (58.3 to 59.5), ``scan_in`` 0 to 3 (162.0 to 163.2)

The top has 762 signal pins. Its supply pins are on M9 only, and the tile's
on M5 only (see Power).

Clocks and resets
-----------------

The top has two asynchronous clocks, ``clk`` at 889 ps and ``fclk`` at
2.0 ns. The tile has ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - pin
     - block
     - place (run)
   * - ``clk``
     - tile
     - south edge, M5, at 47.820 um, the middle of the edge (R3)
   * - ``clk``
     - top
     - south edge, M5, at 501.660 um, 12.0 um from the south-east corner
       (T5)
   * - ``fclk``
     - top
     - north edge, M5, at 4.044 um, beside the AHB-Lite pins (T5)

The specification allows at most 595 ps of insertion delay from the
top's ``clk`` pin to any register of either level at SS, to match the
register file, and 100 ps of skew over the whole array.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The tile presents its clock tree to the parent through the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` in its
timing models. The figures of run R6, the tile of release 1.0, are below,
for a rising edge at the pin. The load of the pin is 10.02 fF at SS and
11.01 fF at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - min_clock_tree_path
     - max_clock_tree_path
   * - SS
     - 188.9 ps
     - 249.0 ps
   * - TT
     - 146.2 ps
     - 201.1 ps
   * - FF
     - 124.1 ps
     - 176.8 ps

The arcs are written without the 5% derates of the constraints. On R3's
database the derates moved the SS range from 190.6 to 249.5 ps to 181.1 to
261.9 ps, and the driving cell of the tile's own constraints at the pin
(``BUFx4_ASAP7_75t_R``) to 204.5 to 290.0 ps.

From release 1.3 the hand-off carries the tile's register latency behind
its clock pin as the parent's flat check reads it, one file a corner
(``stc_tile_clock_SS.txt`` and ``stc_tile_clock_FF.txt``, written by
``flow/tile/clock_latency.tcl``): late arrivals with the constraints'
derates and a slew at the pin of 37 ps at SS and 25 ps at FF. On R15 they
read 186.9 to 229.1 ps at SS and 129.2 to 162.5 ps at FF, where the
views' arcs read 162.5 to 211.1 ps and 114.5 to 151.7 ps. Added to the
pins' arrivals on the top's own parasitics of T19, the SS file gives the
earliest and latest tile register within 1 ps of ``make check-clocks`` on
the joined parasitics; the views' arcs give them 24 and 17 ps early. A
parent that balances its own registers against the tiles' should plan on
these files.

The top presents 567.7 ps of insertion at SS, from its ``clk`` pin to the
latest register of either level (a write-data register of the weight
bank's index buffer), read flat on the sign-off parasitics of run T12, the
release 1.1 build, by ``make check-clocks`` with the joined parasitics.
Read from the separate SPEF files, the clock at the tile pins lost the
tiles' clock nets and arrived 17 to 20 ps early there.
Release 1.0 (run T6) read 567.1 ps and 112.2 ps at SS on separate files.

.. list-table::
   :header-rows: 1

   * - figure
     - separate, SS
     - joined, SS
     - separate, FF
     - joined, FF
   * - insertion, latest register
     - 567.7 ps
     - 567.7 ps
     - 391.0 ps
     - 396.9 ps
   * - skew over both levels
     - 109.7 ps
     - 91.6 ps
     - 89.4 ps
     - 82.4 ps
   * - earliest register
     - 458.0 ps, in ``u_tile_r1_c0``
     - 476.1 ps, ``u_wgt_feeder``
     - 301.7 ps, in ``u_tile_r1_c0``
     - 314.5 ps, ``u_wgt_feeder``
   * - ``u_tile_r0_c0/clk``
     - 259.1 ps
     - 279.2 ps
     - 178.1 ps
     - 196.2 ps
   * - ``u_tile_r0_c3/clk``
     - 278.9 ps
     - 299.2 ps
     - 195.5 ps
     - 212.6 ps

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - block
     - kind
     - minimum low time
   * - ``rst_n``
     - top
     - asynchronous at the port, active low, synchronized into ``clk`` and
       ``fclk``
     - ``max(6 Tclk + 6 Tfclk, 9 Tclk)``, 17.4 ns at the nominal periods
   * - ``frst_n``
     - top
     - asynchronous at the port, active low, synchronized into ``clk`` and
       ``fclk``
     - ``max(6 Tclk + 6 Tfclk, 9 Tclk)``, 17.4 ns at the nominal periods
   * - ``rst_n``
     - tile
     - synchronous to ``clk``, active low, taken by a reset register at the
       pin and timed as a hop input
     - eight ``clk`` cycles

In the top's minimum low time ``Tclk`` is the ``clk`` period and ``Tfclk``
the ``fclk`` period. It is derived in the design plan (Lundy-STC design plan,
Clocks, resets and modes), and its effect at the ports is given in the
interface (Lundy-STC interface, Resets). In the top, each tile's ``rst_n``
comes from a reset register beside the tile's clock pin, so all tiles leave
reset in the same cycle.

The checks in the RTL arm only after a reset has been held low for eight
``clk`` cycles in a row (compute side and tile) or three ``fclk`` cycles in a
row (AHB-Lite registers). A testbench must hold each reset at least that
long, because with a shorter reset the checks stay disarmed and prove
nothing. Synthesis removes the checks, so they leave no gates.

Port budgets
------------

The block's own constraints assume the budgets below, measured from the
mean clock arrival at the port registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF at the top and 4 fF at the
tile. ``scan_en`` and ``test_mode`` are held constant by case analysis (low
in func, high in shift) and are not timed.

.. list-table:: ``stc_top``, func
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``act_valid``, ``act_data``, ``act_ready``
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``wgt_valid``, ``wgt_data``, ``wgt_ready``
     - ``clk``
     - 445 / 0 ps
     - 445 / 0 ps
   * - ``res_ready``, ``res_valid``, ``res_data``
     - ``clk``
     - 355 / 0 ps
     - 355 / 0 ps
   * - ``ahb_*``
     - ``fclk``
     - 1,000 / 0 ps
     - 1,000 / 0 ps
   * - ``scan_in``, ``scan_out`` 0 to 10
     - ``clk``
     - 100 / 0 ps
     - 100 / 0 ps
   * - ``scan_in``, ``scan_out`` 11
     - ``fclk``
     - 100 / 0 ps
     - 100 / 0 ps

``rst_n`` and ``frst_n`` have no input delay. Their paths to the reset
synchronizers are bounded to 889 ps without clock latency and have no hold
check, in both modes. The scan ports carry no functional data, and the small
budget only keeps them timed. Setup through the tiles' ``scan_out`` pins is
left to the shift constraints, and hold is kept.

.. list-table:: ``stc_top``, shift (both clocks at 10 ns)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - fill and result ports, ``scan_in`` and ``scan_out`` 0 to 10
     - ``clk``
     - 4,000 / 0 ps
     - 4,000 / 0 ps
   * - ``ahb_*``, ``scan_in`` and ``scan_out`` 11
     - ``fclk``
     - 4,000 / 0 ps
     - 4,000 / 0 ps

Every AHB-Lite output comes from a register, and a word write to CTRL takes
one wait state.

The tile's budgets follow from the tile-to-tile hop (Lundy-STC design plan,
Budgets), which gives the sending tile 310 ps, the channel 40 ps and the
receiving tile 512 ps of the 862 ps left after setup uncertainty.

.. list-table:: ``stc_tile``, ``clk`` at 889 ps (func) and 10 ns (shift)
   :header-rows: 1

   * - ports
     - mode
     - input delay, max / min
     - output delay, max / min
   * - ``act_in``, ``act_ctl_in``, ``wgt_in``, ``wgt_vld_in``, ``res_in``,
       ``pos_in``, ``rst_n``
     - func and shift
     - 350 / 40 ps
     - none
   * - ``act_out``, ``act_ctl_out``, ``wgt_out``, ``wgt_vld_out``,
       ``res_out``, ``pos_out``, ``credit``
     - func and shift
     - none
     - 552 / -62 ps
   * - ``scan_in``, ``scan_out``
     - func
     - 350 / 40 ps
     - -62 ps, hold only
   * - ``scan_in``, ``scan_out``
     - shift
     - 5,350 / 40 ps
     - 4,663 / -62 ps

Neighbouring tiles may be clocked 30 ps apart, and inputs are taken to
change no earlier than 40 ps after the clock, so each tile must hold its
outputs for 70 ps. The output minimum of -62 ps with the 8 ps hold
uncertainty demands that. The scan outputs leave through lockup latches that
launch on the falling edge, so in shift the scan data crosses a hop half a
period after functional data.

Scan
----

Shift runs with ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz (10 ns). ``test_mode`` opens every clock gate. Every register is an
``SDFHx1`` on a chain, and no chain mixes clocks. The SRAMs are not
scanned.

.. list-table:: ``stc_tile``, run R3
   :header-rows: 1

   * - chain
     - ports
     - registers
     - lockup latches
   * - 0
     - ``scan_in[0]`` (W, 1.260 um), ``scan_out[0]`` (E, 1.260 um)
     - 1,863
     - 1
   * - 1
     - ``scan_in[1]`` (W, 46.524 um), ``scan_out[1]`` (E, 46.524 um)
     - 1,864
     - 1
   * - 2
     - ``scan_in[2]`` (W, 48.540 um), ``scan_out[2]`` (E, 48.540 um)
     - 1,864
     - 1
   * - 3
     - ``scan_in[3]`` (W, 93.804 um), ``scan_out[3]`` (E, 93.804 um)
     - 1,864
     - 1

The tile holds 7,455 scan registers, all on its chains. Each chain ends in a
lockup latch (``DLLx1``) that launches on the falling edge of ``clk``, and
a buffer at the port.

Chain ``4r + k`` of the top runs through chain ``k`` of the four tiles of
row ``r``.

.. list-table:: ``stc_top``, run T5 with the R3 tile
   :header-rows: 1

   * - chains
     - ports
     - contents
     - registers per chain
     - lockup latches per chain
   * - 0 to 3
     - ``scan_in`` W, ``scan_out`` E
     - chain ``k`` of ``u_tile_r0_c0`` to ``u_tile_r0_c3``, west to east
     - 7,452 (chain 0), 7,456
     - 4
   * - 4 to 7
     - ``scan_in`` W, ``scan_out`` E
     - chain ``k`` of ``u_tile_r1_c0`` to ``u_tile_r1_c3``, west to east
     - 7,452 (chain 4), 7,456
     - 4
   * - 8 to 10
     - N
     - the top's own ``clk`` registers
     - 2,040, 2,040, 2,041
     - none
   * - 11
     - N
     - the ``fclk`` registers
     - 65
     - none

The top holds 6,186 scan registers of its own, all on chains 8 to 11, and
the array 59,640 in its tiles, 65,826 in all. The top's own chains end at
their ports without a lockup latch, so ``scan_out`` 8 to 11 change after
the rising edge of their clock, and ``scan_out`` 0 to 7 after the falling
edge of ``clk``. A load or unload takes 7,456 shift cycles, the length of
the longest chains.

Power
-----

The tile's supply pins are its M5 straps, 18 for VDD and 18 for VSS,
0.12 um wide at a 5.4 um pitch, running from y 1.06 to 93.98 um. Their
centres lie at 1.572 to 93.372 um (VDD) and 1.380 to 93.180 um (VSS) from
the west edge, so each VSS strap is 0.192 um west of its VDD strap (run
R3). The tile's grid is M1 and M2 rails joined to these straps, and it uses
no layer above M5.

The top lands on them from its M6 straps (0.288 um wide, one pair every
5.4 um) with a two-cut via at each crossing, through a macro grid that
joins M5 to M6 over every tile. In run T5 this gives 324 vias per net on
each tile of row 0 and 306 on each tile of row 1, where 17 M6 pairs cross
the tile instead of 18. One more M6 strap per net runs along each tile row
through the middle of the tiles' pin straps, 0.384 um apart, with a via to
every pin strap of its net and to every M7 strap that it crosses (588 vias
in all).

The top's supply pins are M9 straps only, 2.0 um wide, one per net every
8 um, with VDD and VSS 4 um apart. M8 carries 2.0 um straps, one per net
every 6 um, and has no pins. A 16 um bump pad therefore always covers two
or three M9 straps of its own net. The whole grid is drawn again on the
placement of the ECO rounds, before the final route routes every net.

.. list-table::
   :header-rows: 1

   * - block
     - static IR-drop share
     - last measured
   * - tile
     - 1.0% of the supply
     - 0.43% (R3)
   * - top
     - 2.0% of the supply
     - 4.47% on VDD and 3.59% on VSS (T4), not measured on T5

The shares add to the 3% of the design plan (Lundy-STC design plan,
Budgets). The top's figure counts each tile's own workload power at its M5
pins and 6 mW per SRAM. Its feed points assume one bump per rail every
50 um, each modelled as three points 6 um apart on every M9 strap of its
net under the bump's 16 um pad.

Typical-only SRAM models
------------------------

The kit's Liberty files for ``fakeram7_256x256``, ``fakeram_256x64`` and
``fakeram_256x128`` have one typical view, which the top loads at SS and FF
alike. The tile contains no SRAM, so none of its figures rest on them. In
the top the following are estimates:

* setup and hold of every path that starts or ends at an SRAM, at SS and at
  FF, in the flow and at sign-off,
* the SRAMs' power, which is taken as 6 mW each rather than read from the
  model, and with it the top's power and static IR drop.

To allow for the missing corners, the top's constraints give the SRAM cells
derates of 10% in place of 5% on their delays, and from release 1.2 the
SRAMs' setup and hold values are raised by 10% as well (an early check
derate of 1.10 scales the hold value, a late one the setup value). Every
figure in these notes and in the README that ends at an SRAM pin rests on
the typical model and is marked as such.

The kit also ships no layout for these macros, so their cells in
``stc_top.gds`` are empty.

Open items
----------

Release 1.2 signs off both levels. Its fifth build (tile run R15, top
run T19, one ``make signoff`` in a clean checkout of commit 444fe46) is
the one that this section quotes. ``doc/release.rst`` lists each miss
with its figure and cause, and ``signoff/pending`` holds the same items.
An integrator should note three items: the clock skew over both levels
is 116.2 ps at SS on the joined parasitics against 100 (the top's
registers lie after the tiles' window; 71.7 ps at FF); the top's setup
margin is +4.3 ps at SS and its hold margin +4.3 ps at FF by sign-off;
and figures that end at an SRAM pin rest on the kit's typical-only SRAM
model. Flat timing on the joined parasitics passes every tile-to-tile,
top-to-tile and tile-to-top path at SS and FF in functional and shift
mode; its worst boundary hold is +9.7 ps at FF (``col_wgt[459]_reg``
into ``u_tile_r0_c2``), and the top's own worst setup +4.4 ps at SS. The
top's sign-off passes setup, hold, clocks (clock slew 46.0 ps at TT; port
registers 25.4 ps from their mean at SS), lvs, drc on its draw of 333
windows, and drop (1.98%). The top's pin, supply and scan figures in this note were
read from run T5, whose floorplan, pins and chains later runs repeat; the
tile's from R3, R6 and R8.

The top's repair gives the registers that capture from a tile 40 ps more
hold uncertainty and the scan inputs that reach a tile 45 ps earlier
arrival, for the repair alone (``flow/top/eco.tcl``), because the tile's
release views read hold out of the tile up to 48.4 ps better than flat
timing (see Model against layout). With the corrected views and the joined
parasitics, the model reads hold within 6.1 ps of flat timing on every
group (R15 in T19, at SS and FF, ``make check-model`` on the fifth
build's databases; R13 in T17: 6.6 ps; R11 in T14: 5.9 ps), and setup up
to 30.1 ps better than flat timing at SS (tile-to-tile ``wgt``), so a parent must keep at least 10 ps of hold margin on every path
that a tile launches or captures. A parent must
also keep setup margin on paths that a tile launches, because the corrected
clock-to-output arcs are the earliest ones (up to 42.5 ps early at SS).
Otherwise the tiles' boundary must be timed flat as ``make
check-flat-timing`` does.
