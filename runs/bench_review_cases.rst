Review cases and mutant survivors at 7 MAC cells
================================================

These runs added the bench tests for the orphan ring word (R17), the reset in mid-frame (R18) and the two mutants
that survived at 14 cells, on the RTL of commit 91547a5 at 7 cells. Each test was also run on a scratch copy of
the RTL with the fault put back, kept in the build folder and never committed.

Tests and results
-----------------

======================================  ==========================================  ================
test (bench run)                        on the faulty copy                          on the RTL
======================================  ==========================================  ================
orphan word, 16 reset positions         FAIL in 8 of 16 points: the first word out  pass
(``ring``)                              after the reset is a data word
second node's registers (``ring``)      pass, see below                             pass
ring and core reset at source row 100   FAIL with input buffers that keep their     pass, 61 of 61
of case ``tall`` (``resets``)           words: REJECTS reads 7 for 5                results exact
source buffer, end-of-frame word alone  FAIL: the end-of-frame word is lost and     pass
(``cases``, list item ``trickle``)      ``iter_done`` never rises
START edge in the last cycle of a       pass (the mutant is equivalent)             pass
reset (``reset_start``)
======================================  ==========================================  ================

On the RTL before the fix, the block leaves at least two idle cycles at ``ring_out`` between a header and the
orphan data word, so a second node that keeps the packet rule (data in the cycle after its header) ignores the
orphan. The failure shows at the block's output, where the ring agent checks that no data word leaves before the
first header after a reset. A scratch node that pairs a header with the next valid word across idle cycles wrote
the orphan into the header's register in 4 of 16 points on the old RTL and in none on the fixed one.

The skid-buffer survivor clears the port entry when the stream is closed, the skid entry is empty and no word is
popped. It shows when the end-of-frame word arrives alone while the slot of the word before it still counts down,
so the ``trickle`` item sends the target frame first and then the source words one at a time, with the gap before
the end-of-frame word swept from 0 to 8 cycles.

The START survivor drops ``!rst`` from the START edge detector. It adds a START event only in the one cycle where
the core is still in reset but the reset request has fallen. The state machine is held in reset in that cycle, so
the only effect is one more copy of the configuration into the core's shadow registers, which nothing reads before
the next START copies it again. The ready outputs are 0 and the pipeline is empty until then. A ring reset that the
synchronizer catches at one ``clk_ring`` edge, with the START toggle at 1, reaches the condition (13 times in a
probe); ``reset_start`` now ends with that sweep, and it passes on the mutant as on the RTL.

Sign-off's mutant check at 7 cells
----------------------------------

``signoff run --only mutants`` on this bench caught 29 of 30 drawn mutants (bar 26) and 20 of 20 in control logic
(bar 14). The one survivor is the START term above.

Budget
------

The eleven runs take 20.2 s together in Verilator (17.5 s before these tests), under sign-off's 40 s. The workload
run prints ``FIGURE points_per_kcycle 125``.

Not checked
-----------

A core reset pulse shorter than the 40 ns minimum, which the core sees and the ring misses, could swallow an accepted
START and leave ``BUSY`` set. This was found by reading the RTL and was not simulated; the interface allows a shorter
pulse to be missed.
