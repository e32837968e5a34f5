Interface
=========

Montargis-ICP is seen from outside through two streams on ``clk_core``, one register ring on ``clk_ring``, a done
output and the scan ports. This page gives everything that can be observed at those ports, so that you can build
a testbench or a driver from it alone. The arithmetic that produces the results is in :doc:`arithmetic`.

Parameters
----------

=============  =======  ==================================================================
parameter      default  meaning
=============  =======  ==================================================================
``MAC_CELLS``  7        multiply-accumulate cells (7, 14 or 28); P = 56 / ``MAC_CELLS``
``NODE_ID``    1        node number of the block on the register ring (8 bits)
=============  =======  ==================================================================

No result depends on ``MAC_CELLS``. It sets the sustained rate to one source word every P cycles of ``clk_core``.

Ports
-----

=====================  ===  =====  ==========  ==============================================
port                   dir  width  clock       function
=====================  ===  =====  ==========  ==============================================
``clk_core``           in   1                  core clock, 1.60 GHz
``clk_ring``           in   1                  ring clock, 250 MHz, asynchronous to ``clk_core``
``rst_core_n``         in   1      async       core reset, active low
``rst_ring_n``         in   1      async       ring reset, active low
``src_valid``          in   1      clk_core    source word offered
``src_data``           in   128    clk_core    source word
``src_ready``          out  1      clk_core    source word taken when valid and ready are both 1
``tgt_valid``          in   1      clk_core    target word offered
``tgt_data``           in   128    clk_core    target word
``tgt_ready``          out  1      clk_core    target word taken when valid and ready are both 1
``ring_in_valid``      in   1      clk_ring    ring word present
``ring_in_sop``        in   1      clk_ring    ring word is a packet header
``ring_in_data``       in   32     clk_ring    ring word
``ring_out_valid``     out  1      clk_ring    ring word present
``ring_out_sop``       out  1      clk_ring    ring word is a packet header
``ring_out_data``      out  32     clk_ring    ring word
``iter_done``          out  1      clk_core    iteration finished, results stable
``scan_en``            in   1      static      scan shift enable, 0 in functional operation
``scan_in``            in   16     shift mode  scan chain inputs
``scan_out``           out  16     shift mode  scan chain outputs
=====================  ===  =====  ==========  ==============================================

Every input is registered at the port, and every output comes straight from a register. ``scan_out`` is driven
low in the RTL and connected to the chains after placement.

Stream words
------------

A transfer happens on every rising edge of ``clk_core`` at which valid and ready are both 1. Valid may be raised and
dropped at any time, and the data is only sampled in a transfer cycle. Ready is registered, so a word offered while
ready is 0 simply waits.

Source word, one point each, in the order of the source image's rows:

=========  ===========  ===================================================
bits       field        format
=========  ===========  ===================================================
19:0       ``px``       signed, 1/16 mm
39:20      ``py``       signed, 1/16 mm
59:40      ``pz``       signed, 1/16 mm
75:60      ``nx``       signed Q1.14
91:76      ``ny``       signed Q1.14
107:92     ``nz``       signed Q1.14
119:108    ``int``      unsigned intensity
120        ``pvalid``   the point is valid
121        ``eor``      last word of its source row
122        ``eof``      last word of the source frame (also ends its row)
127:123    reserved     ignored
=========  ===========  ===================================================

A word with ``pvalid`` = 0 still occupies a slot and still carries ``eor`` and ``eof``. The source row index ``s`` of a
word is the number of earlier words of the frame that had ``eor`` or ``eof`` set. A source row can hold any number of
words, one or more, and need not match the target's 320 columns. A word with both ``eor`` and ``eof`` set ends one row.

Target word, one pixel each, in raster order with 320 pixels to a row:

=========  ===========  ===================================================
bits       field        format
=========  ===========  ===================================================
19:0       ``depth``    unsigned, 1/16 mm; 0 means no data
35:20      ``nx``       signed Q1.14
51:36      ``ny``       signed Q1.14
67:52      ``nz``       signed Q1.14
79:68      ``int``      unsigned intensity
95:80      ``gx``       signed Q11.4, intensity per pixel along the row
111:96     ``gy``       signed Q11.4, intensity per pixel down the column
116:112    unused       stored as zero
117        ``eof``      last word of the target frame
127:118    reserved     ignored
=========  ===========  ===================================================

Word k of a target frame (counting from 0) is pixel (column k mod 320, row k / 320). Bits 116:0 form the 117-bit
pixel that the band buffer stores.

Iteration
---------

An iteration consumes one source frame and one target frame and leaves the accumulated system in the result
registers. You run one like this:

1. Write the configuration registers over the ring.
2. Write 1 to ``CONTROL.START``. The ring sets ``STATUS.BUSY`` and clears ``STATUS.RESULTS_VALID``.
3. The core copies the configuration, clears the accumulators and counters, drops ``iter_done`` and opens both
   streams. Send the target frame and the source frame. The block takes whatever each stream offers, subject to
   the band rules below.
4. The iteration ends once the source end-of-frame word has been accounted in every accumulator and the target
   end-of-frame word has been taken. ``iter_done`` then rises and stays high until the next START reaches the core,
   or until a reset.
5. The ring sees the end, clears ``STATUS.BUSY`` and sets ``STATUS.RESULTS_VALID``. Read the results.

Both ready outputs are 0 before the first START, after the end-of-frame word of their stream has been taken, and
while the core is in reset. No word of the next frame is taken before the next START has reached the core.

Sustained rate
~~~~~~~~~~~~~~

Every source word takes one slot of P cycles, whether its point is valid, accepted or rejected. When the first
LEAD + 1 target rows are sent before the first source word, both streams then stay valid and every source row has
at least 368 / P words (46 at 7 cells), the source stream takes one word every P cycles with no bubble, row and
frame boundaries included. The first two words can be taken
in consecutive cycles because of the skid buffer.

Band rules
~~~~~~~~~~

The band buffer keeps 24 target rows. Target row t is stored in slot t mod 24, so writing row t destroys row t - 24.
The rules below make every result depend only on the data, never on when words arrive.

* LEAD is the ``LEAD`` register (1 to 21). H is the ``HEIGHT`` register.
* A target row is complete when all 320 of its words have been taken, the end-of-frame word included, and its row
  number is below H. Words of rows at or beyond H are taken at once and discarded.
* Source row s starts (its first word enters the pipeline) only when target rows 0 to min(s + LEAD, H - 1) are
  complete, or when the target end-of-frame word has been taken.
* Target row t is written only after the end-of-row markers of source rows 0 to t - LEAD - 2 have passed the band
  read. Until then ``tgt_ready`` holds the row's words back, after at most two of them have been taken into the input
  buffer.
* Once the source end-of-frame marker has passed the band read, target words are taken and discarded up to and
  including the target end-of-frame word.
* A valid point of source row s whose window is (u0, v0) to (u0 + 1, v0 + 1) is accepted when its depth lies in the
  reciprocal's range, 0 <= u0 <= 318, v0 >= 0, v0 >= s + LEAD - 22 and v0 + 1 <= min(s + LEAD, H - 1, R - 1). R is
  the number of complete rows when the target frame ended before the point's row started, and is unbounded
  otherwise. Every other valid point is rejected and counted in ``REJECTS``.
* A word of a row that the target frame did not complete (an end-of-frame word in mid-row) is never read.

When R is used, the row started because the target frame had ended, so R is known. When it is not used, rows up to
s + LEAD were complete at the start, so R - 1 >= s + LEAD and the bound is the same. The outcome is therefore fixed
by the data.

Gather reads and refill writes never meet in a bank. Each slot reads the four banks in one cycle of its P, and
refill writes take the other cycles. A target word pair (even and odd column of one row) is written in one cycle to
the two banks of that row's parity.

The target frame's length is recorded in ``FRAME_STATUS``. ``SHORT`` is set when the end-of-frame word is word
k < 320 H - 1, and ``LONG`` when it is word k > 320 H - 1.

Aborted iteration
~~~~~~~~~~~~~~~~~

A reset of either domain during an iteration aborts it. The core then discards every stream word that it holds,
those in the input buffers and a target pixel waiting for its pair included, and both ready outputs stay 0 until the
next START reaches the core. The streams do not resume where they stopped. You must restart both streams at their
first word before you write START. The word that was waiting at a port when ready fell can be withdrawn, since valid
may be dropped at any time.

Register ring
-------------

The ring carries 32-bit words on ``clk_ring``. A packet is two words in consecutive cycles: a header with
``ring_in_sop`` = 1, then a data word with ``ring_in_sop`` = 0, both with ``ring_in_valid`` = 1.

Header word:

=======  =========  ==========================================
bits     field      meaning
=======  =========  ==========================================
31       ``write``  1 for a write, 0 for a read
30:24    reserved   ignored, passed on
23:16    ``node``   node number
15:8     reserved   ignored, passed on
7:0      ``addr``   register index
=======  =========  ==========================================

The block passes every word from ``ring_in_*`` to ``ring_out_*`` exactly two ``clk_ring`` cycles later. It changes
only the data word of a read packet whose ``node`` equals ``NODE_ID``, which leaves with the register's value.
A write packet to ``NODE_ID`` writes the data word into the register, if the register takes it. A header that is not
followed by a data word in the next cycle is passed on and ignored, and so is a data word that does not directly
follow a header.

After a ring reset the block drops every word that arrives before the first word with ``ring_in_sop`` = 1. It does
not act on these words, and ``ring_out_valid`` is 0 in their cycles. From that header on, every word is passed as
above. A packet whose header left the block before the reset is therefore followed by a header and not by the data
word of a later packet. Every node ignores a packet that a reset cuts.

Registers
~~~~~~~~~

Configuration registers keep their value through a core reset and return to their reset value on a ring reset.
Reads of an index that is not listed return 0, and writes to it are refused.

==========  =======================  ====  ==========  ==================================================
index       name                     type  reset       content
==========  =======================  ====  ==========  ==================================================
0x00        ``ID``                   RO    0x4D494350  block identifier
0x01        ``CONTROL``              WO    0           bit 0 ``START``; reads 0
0x02        ``STATUS``               RO    see below   bit 0 ``BUSY``, 1 ``RESULTS_VALID``, 2 ``CORE_RESET``,
                                                       3 ``REFUSED``, 4 ``OVERFLOW`` (from release 1.3)
0x03-0x0B   ``ROT_00``-``ROT_22``    RW    identity    rotation, row major, signed Q1.16 in bits 17:0
0x0C-0x0E   ``TRANS_X``-``_Z``       RW    0           translation, signed 1/16 mm in bits 23:0
0x0F        ``FX``                   RW    0x1000      focal length x, unsigned Q12.4 pixels in bits 15:0
0x10        ``FY``                   RW    0x1000      focal length y, unsigned Q12.4
0x11        ``CX``                   RW    0x0A000     principal point x, unsigned Q10.8 in bits 17:0
0x12        ``CY``                   RW    0x07800     principal point y, unsigned Q10.8
0x13        ``HEIGHT``               RW    240         target frame height H, 1 to 480, bits 8:0
0x14        ``LEAD``                 RW    11          band lead, 1 to 21, bits 4:0
0x15        ``DEPTH_GATE``           RW    1600        unsigned 1/16 mm, bits 19:0
0x16        ``NORMAL_GATE``          RW    11585       signed Q1.14, bits 15:0
0x17        ``INTENSITY_GATE``       RW    4095        unsigned, bits 11:0
0x18        ``SHIFT_GEO``            RW    14          narrowing shift of the geometric row, bits 4:0
0x19        ``SHIFT_PHO``            RW    8           narrowing shift of the photometric row, bits 4:0
0x1A        ``WEIGHT_GEO``           RW    256         unsigned weight of the geometric row, bits 15:0
0x1B        ``WEIGHT_PHO``           RW    256         unsigned weight of the photometric row, bits 15:0
0x20        ``INLIERS_GEO``          RO    0           accepted points that passed the geometric gates
0x21        ``INLIERS_PHO``          RO    0           accepted points that passed all gates
0x22        ``REJECTS``              RO    0           valid points rejected by the depth range or the band
0x23        ``OVERFLOW``             RO    0           bit e set when entry e wrapped, bits 27:0
0x24        ``FRAME_STATUS``         RO    0           bit 0 ``SHORT``, bit 1 ``LONG``
0x40-0x77   ``RESULT``               RO    0           entry e at 0x40 + 2e (bits 31:0) and 0x41 + 2e (63:32)
==========  =======================  ====  ==========  ==================================================

Unused bits read 0. Signed fields read sign-extended to 32 bits. A write stores only the listed bits.

The read-only registers from 0x20 on are results. They read 0 while ``STATUS.RESULTS_VALID`` is 0.

Write rules:

* A write to a configuration register (0x03 to 0x1B) is refused while ``BUSY`` is 1.
* A write to ``HEIGHT`` outside 1 to 480 or to ``LEAD`` outside 1 to 21 is refused, and the register keeps its value.
  The range is checked on the listed bits only, so a write of 0xFFFFFFE1 to ``LEAD`` stores 1.
* A write of 1 to ``CONTROL.START`` is refused while ``BUSY`` is 1 or ``CORE_RESET`` is 1. Otherwise it sets
  ``BUSY``, clears ``RESULTS_VALID`` and starts an iteration. A write of 0 is accepted and does nothing.
* A write to a read-only register is refused.
* ``REFUSED`` is set by every refused write to this node. See Status below for when it clears.

``CORE_RESET`` is 1 while the ring domain sees the core in reset. A core reset clears ``BUSY`` and
``RESULTS_VALID``, so an iteration that a core reset cut short never reports results.

Status
~~~~~~

A ring reset clears every bit of ``STATUS`` but ``CORE_RESET``, which follows the core. Its bits, as of release 1.3:

=====  =================  ==================================================================================
bit    name               value
=====  =================  ==================================================================================
0      ``BUSY``           1 from an accepted START until the ring sees the iteration end or a core reset
1      ``RESULTS_VALID``  1 from the end of an iteration until the next accepted START, core reset or ring reset
2      ``CORE_RESET``     1 while the ring domain sees the core in reset
3      ``REFUSED``        1 from a refused write to this node until the next read of ``STATUS`` at this node
4      ``OVERFLOW``       ``RESULTS_VALID`` and at least one bit of the ``OVERFLOW`` register (0x23) set
=====  =================  ==================================================================================

From release 1.3, ``REFUSED`` holds until it is read. A read of ``STATUS`` at this node returns the value of every
bit from before the read and then clears ``REFUSED``. An accepted write leaves ``REFUSED`` as it is, and so does a
read of ``STATUS`` at another node or a read of any other register. You can therefore read ``STATUS`` once to clear
an earlier ``REFUSED``, write the whole configuration and START, and then read ``STATUS`` once more: ``REFUSED`` is 1
if any of those writes was refused. Because the read clears it, a reply that is lost on the ring loses ``REFUSED``
too, so write the configuration again when a read of ``STATUS`` returns no data word, and let one agent alone read
``STATUS``. Up to release 1.2, ``REFUSED`` was set by every refused write and cleared by every accepted write, so it
showed only the last write.

From release 1.3, ``OVERFLOW`` tells from the same poll that an entry wrapped during the iteration, which must then
be run again with a larger narrowing shift or a smaller weight. Read the ``OVERFLOW`` register for the entries.
``OVERFLOW`` reads 0 while ``RESULTS_VALID`` is 0, so it is 0 while ``BUSY`` is 1 and from an accepted START until
that iteration ends. Up to release 1.2, bit 4 read 0.

Where requests meet on ``STATUS``:

- Packets on the ring never share a cycle, so their order on the ring decides. A refused write followed by a read of
  ``STATUS`` in the next packet returns ``REFUSED`` = 1 and leaves it 0. A read followed by a refused write returns
  the value from before the read and leaves ``REFUSED`` = 1.
- A refused write among accepted ones, in any order, leaves ``REFUSED`` = 1 until the next read of ``STATUS``.
- A ring reset clears ``REFUSED``. A read of ``STATUS`` that a ring reset cuts (its header before the reset, its data
  word after) returns no data word, and ``REFUSED`` is 0 after the reset. A read that arrives in the cycles in which
  the reset is being synchronized is handled whole, cut after its header or dropped. Only a read handled whole
  returns a data word, and ``REFUSED`` is 0 once the reset acts.
- A core reset does not change ``REFUSED``. It clears ``BUSY`` and ``RESULTS_VALID`` one ``clk_ring`` cycle after
  ``CORE_RESET`` rises, so the first read that shows ``CORE_RESET`` = 1 may still show ``BUSY``, ``RESULTS_VALID``
  and ``OVERFLOW`` with their earlier values. A read whose data word enters ``ring_in`` 5 or more ``clk_ring``
  cycles after ``rst_core_n`` falls returns the three as 0. A read whose data word enters ``ring_in`` 5 or more
  ``clk_ring`` cycles after ``rst_core_n`` rises returns ``CORE_RESET`` = 0. Every result register, the ``OVERFLOW``
  register included, keeps its value through a core reset until the next START reaches the core, so a read before
  ``RESULTS_VALID`` falls returns the values of the last iteration.
- START clears ``RESULTS_VALID`` in the cycle in which it is accepted, ahead of the core clearing the ``OVERFLOW``
  register, so no read returns ``OVERFLOW`` = 1 for the new iteration before it ends.

Done
~~~~

``iter_done`` is a level. It rises at the second ``clk_core`` edge after the iteration ends and falls when the next START reaches the
core, or when either domain is reset. The ring domain sets ``RESULTS_VALID`` at most 5 ``clk_ring`` cycles after
``iter_done`` rises.

Resets
------

Both resets are active low and asynchronous at the pins. Inside, each is synchronized to its own clock and acts
synchronously. Each domain also sees the other's reset through a synchronizer.

===============  ========  ==================================================================================
reset            minimum   effect
===============  ========  ==================================================================================
``rst_core_n``   40 ns     Core logic reset. Ready outputs and ``iter_done`` are 0 while it is in reset. The
                           ring sees it, clears ``BUSY`` and ``RESULTS_VALID``, shows ``CORE_RESET`` and
                           refuses START until it sees the core out of reset.
``rst_ring_n``   40 ns     Ring logic and configuration to reset values, ``ring_out_valid`` 0, ``BUSY`` and
                           ``RESULTS_VALID`` cleared. The core sees it and ends any iteration as in a core reset.
===============  ========  ==================================================================================

The minimum covers the core's synchronizer, the ring's, the crossing of each reset into the other domain and
three ``clk_ring`` cycles. A shorter pulse may be missed.

Ready outputs fall at most 4 ``clk_core`` cycles after ``rst_core_n`` falls, and in any case one cycle before the
logic behind them enters reset. They rise no earlier than the cycle after that logic has left reset, so no transfer
is taken while it is in reset. Ready outputs and ``iter_done`` are 0 from at most 4 ``clk_ring`` cycles after
``rst_ring_n`` falls until the next START reaches the core. ``ring_out_valid`` is 0 from at most 4 ``clk_ring`` cycles after ``rst_ring_n`` falls
until at most 4 cycles after it rises. A ring word that arrives in that time is dropped or handled whole. From the
fifth cycle after the release on, the words before the first header are dropped and every word from that header on
is handled, as described in Register ring.

The START and done events cross between the clocks as toggles. While either domain is in reset, both receivers
follow their toggle and ignore its edges, so a reset of one side alone never starts an iteration or reports one as
done.

Scan
----

``scan_en`` is 0 in functional operation. In the ``shift`` mode both clocks run at 200 MHz and ``scan_en`` is 1.
The block has 16 chains, each on one clock, split between ``clk_core`` and ``clk_ring`` by flop count. The scan flop
has only an inverted output, so a chain inverts. The chain lengths and inversions are listed in the integration notes.
