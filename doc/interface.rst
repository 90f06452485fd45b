Lundy-STC interface
===================

``stc_top`` is the eight-tile array of a two-sided 2:4-sparse FP8 tensor core.
It takes dense FP8 E4M3 activations and pre-compressed FP8 weights on two
256-bit fill ports, computes 16 x 32 output blocks of a matrix product for each
filled buffer, and returns FP32 results on a 128-bit port. A host programs and
starts jobs over AHB-Lite on the fabric clock. This document states what is
seen at the ports and in the registers. The internal structure is in the
design plan.

Ports
-----

All data ports other than AHB-Lite are synchronous to ``clk``. AHB-Lite is
synchronous to ``fclk``. The two clocks are asynchronous and may run at any
ratio, with a ``clk`` period of at least 889 ps and an ``fclk`` period of at
least 2.0 ns.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - compute clock, 1.125 GHz (889 ps) nominal
   * - ``rst_n``
     - 1
     - in
     - compute reset, active low, asynchronous at the port
   * - ``fclk``
     - 1
     - in
     - fabric clock, 500 MHz (2.0 ns) nominal
   * - ``frst_n``
     - 1
     - in
     - fabric reset, active low, asynchronous at the port
   * - ``act_valid``
     - 1
     - in
     - activation fill beat valid
   * - ``act_ready``
     - 1
     - out
     - activation fill beat accepted when both are high
   * - ``act_data``
     - 256
     - in
     - activation fill beat, 32 dense E4M3 values
   * - ``wgt_valid``
     - 1
     - in
     - weight fill beat valid
   * - ``wgt_ready``
     - 1
     - out
     - weight fill beat accepted when both are high
   * - ``wgt_data``
     - 256
     - in
     - weight fill beat, pre-compressed
   * - ``res_valid``
     - 1
     - out
     - result beat valid
   * - ``res_ready``
     - 1
     - in
     - result beat accepted when both are high
   * - ``res_data``
     - 128
     - out
     - four FP32 results
   * - ``ahb_hsel``
     - 1
     - in
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - 12
     - in
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - transfer size; only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - 32
     - in
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - this slave's transfer has ended
   * - ``ahb_hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - read data
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - test mode; opens every clock gate and bypasses nothing else
   * - ``scan_in``
     - 12
     - in
     - scan chain inputs
   * - ``scan_out``
     - 12
     - out
     - scan chain outputs

Both valid/ready ports follow the usual rule: a beat is transferred in each
``clk`` cycle in which valid and ready are both high at the rising edge. Once
valid is high it must stay high, with the data unchanged, until the beat is
taken. Ready may rise and fall at any time, and the design never waits for
valid before raising ready.

In functional mode ``scan_en`` and ``test_mode`` are low and ``scan_in`` is
ignored. Scan chains 0 to 7 run through the tile rows (chain ``4r + k`` is the
tile row ``r`` chain ``k``), chains 8 to 10 hold the top's own ``clk``
registers and chain 11 the ``fclk`` registers. In the RTL the scan outputs are
tied low. The chains are stitched in the layout.

Operand formats
---------------

Values are FP8 E4M3: sign, 4-bit exponent with bias 7, 3-bit mantissa, no
infinity. S.1111.111 is NaN and 448 is the largest finite magnitude. A
subnormal (exponent 0) has the value ``m x 2^-9``.

The magnitude code of a value is its low seven bits. Comparing magnitude codes
orders magnitudes exactly, and every NaN ranks above every number. Both zeros
have magnitude code 0.

A job computes ``C = A x B`` over one or more buffers. A buffer holds a
16-row by 16·K_WORDS activation block ``A`` and a 16·K_WORDS by 32-column
weight block ``B``, and produces the 16 by 32 block ``C``. The dense K
dimension is split into words of 16, and each word into four groups of four
consecutive K. Every buffer is computed on its own: results never sum across
buffers.

Activation fill beats
~~~~~~~~~~~~~~~~~~~~~

An activation beat carries 32 dense values, two rows by one K word. Byte
``16h + k`` of the beat (bits ``8(16h+k)+7 : 8(16h+k)``) is row ``2p + h``,
K ``16w + k`` of the buffer's row block ``b``, where the beat is number
``(b x K_WORDS + w) x 2 + p`` of the buffer, for ``b`` and ``w`` from 0,
``p`` in 0 and 1 and ``h`` in 0 and 1. In words: row block outer, K word next,
then the first beat holds rows 0 and 1 of the row block and the second rows 2
and 3. A buffer takes exactly ``8 x K_WORDS`` activation beats.

The design prunes each group of four to its two largest magnitudes. A tie goes
to the lower index. The kept pair is stored in ascending index order with each
value's 2-bit index within the group.

Weight fill beats
~~~~~~~~~~~~~~~~~

Weights arrive already compressed: for each column and group, two values with
their 2-bit indices. A weight word covers one column block (8 columns) and one
K word and takes three beats, in this order, with column block outer and K word
inner (beat ``3 x (c x K_WORDS + w) + q`` of the buffer for column block ``c``):

.. list-table::
   :header-rows: 1

   * - beat ``q``
     - contents
   * - 0
     - values of columns 0 to 3 of the block: column ``j`` in bits ``64j+63 : 64j``
   * - 1
     - values of columns 4 to 7: column ``j`` in bits ``64(j-4)+63 : 64(j-4)``
   * - 2
     - indices: column ``j`` in bits ``16j+15 : 16j``; bits 255 to 128 are ignored

Within a column's 64 value bits, slot ``s`` (0 to 7) is bits ``8s+7 : 8s`` and
belongs to group ``s / 2``. Its index is bits ``2s+1 : 2s`` of the column's 16
index bits. A buffer takes exactly ``12 x K_WORDS`` weight beats.

The two slots of a weight group should carry different indices. If they are
equal, the second slot forms no product. Its value still counts for the NaN
rule below.

Results
~~~~~~~

Output element ``(i, j)`` of a buffer is the sum over the dense K of
``A(i,k) x B(k,j)``, taken only where the activation's kept index and the
weight's kept index in a group are equal. The sum is exact, then converted to
FP32 with round-to-nearest-even. An exact zero gives +0.0 (0x00000000). The
result is the canonical NaN 0x7FC00000 when any kept activation value of row
``i`` or any weight value of column ``j``, in any K word of the buffer, is a
NaN, whether or not its index finds a match. The order in which products are
summed never changes a result.

The 16 x 32 block is sent as 16 output tiles of 4 rows by 8 columns, output
tile ``t = 4 x rb + cb`` covering rows ``4rb`` to ``4rb+3`` and columns
``8cb`` to ``8cb+7``, in ascending ``t``, buffer after buffer. Each output tile
is eight beats. Beat ``e`` holds row ``4rb + e / 2`` and columns
``8cb + 4(e mod 2)`` to ``8cb + 4(e mod 2) + 3``, the lowest column in bits
31 to 0. A job of ``N`` buffers therefore returns ``128 x N`` beats.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. Only word
transfers (``ahb_hsize`` = 3'b010) are legal, and address bits 1 and 0 are
ignored. A word write to CTRL takes one wait state (``ahb_hreadyout`` low
with ``ahb_hresp`` OKAY in the first cycle of its data phase), because its
response depends on the write data. A write of another size to CTRL gets the
ERROR at once, like any illegal size. Every other transfer completes with no
wait state. An ERROR takes the usual two cycles (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high), after the wait state where there is one.
Every AHB-Lite output is driven from a register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 START: writing 1 starts a job. Reads return 0.
   * - 0x004
     - K_WORDS
     - RW
     - 64
     - bits 6:0, the number of K words per buffer, 1 to 64
   * - 0x008
     - BUFFERS
     - RW
     - 1
     - bits 7:0, the number of buffers in a job, 1 to 255
   * - 0x00C
     - STATUS
     - R, W1C
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 REFUSED, bit 3 ABORTED, bit 4 IN_RESET
   * - 0x010
     - JOBS
     - R
     - 0
     - bits 15:0, jobs completed since the last ``frst_n``, modulo 2^16

Unused bits read 0 and ignore writes.

STATUS bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - BUSY
     - a job has been accepted and its last result beat has not yet been taken
   * - 1
     - DONE
     - set when a job's last result beat is taken; write 1 to clear
   * - 2
     - REFUSED
     - set when a START is refused; write 1 to clear
   * - 3
     - ABORTED
     - set when ``rst_n`` ends a job; write 1 to clear
   * - 4
     - IN_RESET
     - ``rst_n`` is low, as seen in ``fclk``; read only

An accepted START clears DONE, REFUSED and ABORTED and sets BUSY. BUSY reads 1
from the data phase of the START onwards.

BUSY falls, DONE is set and JOBS counts up within one ``clk`` cycle plus five
``fclk`` cycles after the ``clk`` edge at which a job's last result beat is
taken. Simulation at the nominal clocks shows about 5.3 ns. IN_RESET rises
within four ``fclk`` cycles after ``rst_n`` falls and falls within four
``fclk`` cycles after it rises. A STATUS read whose address phase is sampled
at the next rising ``fclk`` edge returns the new value.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - condition
     - response and effect
   * - write CTRL with bit 0 set
     - not BUSY, not IN_RESET, K_WORDS in 1 to 64, BUFFERS not 0
     - OKAY; the job starts
   * - write CTRL with bit 0 set
     - BUSY
     - ERROR; REFUSED is set, the running job is not disturbed
   * - write CTRL with bit 0 set
     - IN_RESET
     - ERROR; REFUSED is set
   * - write CTRL with bit 0 set
     - K_WORDS 0 or above 64, or BUFFERS 0
     - ERROR; REFUSED is set
   * - write CTRL with bit 0 clear
     - any
     - OKAY, no effect
   * - write K_WORDS or BUFFERS
     - BUSY
     - ERROR, the register keeps its value
   * - write K_WORDS or BUFFERS
     - not BUSY
     - OKAY, the register takes bits 6:0 or 7:0
   * - write STATUS
     - any
     - OKAY, clears the bits written as 1 among DONE, REFUSED, ABORTED
   * - write JOBS
     - any
     - OKAY, no effect
   * - read of a register
     - any
     - OKAY with the value
   * - any access
     - address 0x014 or above, or ``ahb_hsize`` not word
     - ERROR, no effect

A write is judged against the state in the first cycle of its data phase.
K_WORDS and BUFFERS are read out as written, also when their values are
illegal; the check is made only at START.

Job flow
--------

After an accepted START the design accepts fill beats for the job's buffers
and returns results. Fill beats belong to a started job. Both fill ports hold
ready low from reset until the compute side has taken a START, and again from
the last beat of the job's last buffer until the next START. A beat presented
early simply waits.

The design holds two buffers. A fill port may fill buffer ``n`` once the
compute of buffer ``n - 2`` has read its last word, so the fill of one buffer
overlaps the compute of the other. Each port fills its buffers on its own: the
activation port may run ahead of the weight port by up to two buffers, and the
reverse. The compute of a buffer starts once both ports have filled it.

When fill keeps pace, the design issues one step (16 K for a 4 x 8 output
tile) per cycle. An output tile takes K_WORDS steps, and more cycles when a
step finds more than LANES index matches for an output element. An output
tile also takes at least eight cycles, one for each result beat, so below
K_WORDS 8 the result port sets the rate. LANES is 5, set from the first
synthesis of the tile (Lundy-STC design plan, Budgets).

With both fill ports and the result port always ready, the rates are:

.. list-table::
   :header-rows: 1

   * - data
     - rate
   * - random 2:4
     - at least 950 steps per 1,000 cycles at every K_WORDS from 8 to 64
   * - fully matched (every kept activation index equals a kept weight
       index)
     - one output tile per ``max(ceil(8 K_WORDS / LANES), 8)`` cycles, which
       is 8 cycles at K_WORDS 5, 13 at K_WORDS 8 and 26 at K_WORDS 16

A job ends when its last result beat is taken. While ``res_ready`` is low,
the design holds up to five output tiles whose last step has been issued, and
the computation then stalls behind them.

Resets
------

Each reset port is asynchronous and active low. Either reset may be applied
alone at any time, also in mid-job. A reset must be held low for at least six
``clk`` cycles plus six ``fclk`` cycles, and for at least nine ``clk``
cycles. With ``Tclk`` the ``clk`` period and ``Tfclk`` the ``fclk`` period,
that is ``max(6 Tclk + 6 Tfclk, 9 Tclk)``, which gives 17.4 ns at the nominal
periods and 72 ns with ``clk`` at 8 ns and ``fclk`` at 2 ns.

.. list-table::
   :header-rows: 1

   * - reset
     - compute side (``clk``)
     - fabric side (``fclk``)
   * - ``rst_n`` alone
     - every register is cleared; any job is lost
     - K_WORDS, BUFFERS, DONE, REFUSED and JOBS keep their values. BUSY
       falls, and ABORTED is set if BUSY was set.
   * - ``frst_n`` alone
     - every register is cleared; any job is lost
     - every register returns to its reset value
   * - both
     - every register is cleared
     - every register returns to its reset value

No port accepts a transfer while the logic behind it is in reset. The
compute side enters reset at the fourth ``clk`` edge after a reset port falls,
and from then until it leaves reset ``act_ready``, ``wgt_ready`` and
``res_valid`` are low. A beat taken before that edge belongs to the job that
the reset ends. The compute side leaves reset within six ``clk`` cycles after
the later of the two reset ports rises (the tiles at the fifth edge), and the
fill ports raise ready only after a START.

From the fourth rising ``fclk`` edge after ``frst_n`` falls until the fabric
side leaves reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY. The host
must not start a transfer while ``frst_n`` is low. The first address phase
after ``frst_n`` may be sampled at the fourth rising ``fclk`` edge after
``frst_n`` rises, which counts the two synchronizer stages and one edge for a
late resolution. The AHB-Lite bus may be reset together with ``frst_n``, and
a transfer under way is then dropped.

IN_RESET follows ``rst_n``. After ``frst_n`` alone it reads 0, and a START
taken before the compute side is out of reset runs when it is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill beats for a buffer that is still being computed
     - ready stays low until that buffer's last word has been read
   * - fill beats before any START, or after the job's last buffer
     - ready stays low until the next START
   * - START while BUSY
     - ERROR, REFUSED set, the running job continues unchanged
   * - START with illegal K_WORDS or BUFFERS
     - ERROR, REFUSED set, nothing starts
   * - write to K_WORDS or BUFFERS during a job
     - ERROR, the value in use and the register are unchanged
   * - result port held not-ready
     - the job stalls once five output tiles are held, and nothing is lost,
       reordered or repeated
   * - activation port ahead of the weight port
     - allowed by up to two buffers; compute waits for both
   * - STATUS write-1-to-clear in the cycle a bit is set
     - the set wins
   * - START in the same ``fclk`` cycle as the compute reset is first seen
     - ERROR
   * - compute reset while a START crosses to ``clk``
     - the job does not run; ABORTED is set
   * - compute reset while a job's last result beat is taken or its
       completion crosses to ``fclk``
     - either DONE with JOBS counting, or ABORTED, never both
