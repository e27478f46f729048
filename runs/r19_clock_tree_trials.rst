=========================================
r19: clock tree trials on r16's placement
=========================================

The clock network took 39.6 mW of r16's 134.4 mW in the sign-off window. The tree builder had
put an ``sg13g2_buf_16`` at every one of its 1,141 leaves, each driving a cluster of at most 8
sinks within 100 um, and had added 247 dummy loads (78 of them ``sg13g2_buf_16``) to balance
them. With ``-sink_buffer_max_cap_derate`` at its default of 0.01 the builder picks the
strongest buffer of its list for every leaf.

Run r19 built the tree stage (``flow/cts.tcl``) on r16's placed database
(``3_5_place_repaired.odb``) at 4 threads in four variants and compared the flow's clock report
with ``report_power`` at the slow corner, whose ``Clock`` group holds the tree's cells at the
default activity. That group measures the tree only and is used here to rank variants, not as a
figure of the chip.

.. list-table:: Clock tree variants on r16's placement (skew is last minus first register
   arrival of a branch at the slow corner, in ns)
   :header-rows: 1

   * - Variant
     - Clock group (mW)
     - core_clk
     - FFT
     - detector
     - slice 0
     - slice 1
     - slice 2
     - Worst clock pin slew (ns)
   * - r16's settings
     - 34.1
     - 0.800
     - 0.580
     - 0.167
     - 0.376
     - 0.485
     - 0.322
     - 0.134
   * - ``-sink_buffer_max_cap_derate 0.5``
     - 21.2
     - 0.811
     - 0.615
     - 0.211
     - 0.310
     - 0.457
     - 0.315
     - 0.145
   * - ``sg13g2_buf_4`` leaves, no dummy loads
     - 20.4
     - 0.810
     - 0.617
     - 0.207
     - 0.328
     - 0.453
     - 0.317
     - 0.145
   * - as above, with leaf trimming
     - 20.4
     - 0.672
     - 0.283
     - 0.221
     - 0.328
     - 0.314
     - 0.252
     - not read

The variant with r16's settings reproduced r16's clock report to the digit. Smaller leaves cut
the tree's power by 40% but left the branches' spread as it was, so a leaf pass was added after
balancing. Its first form, a window of the 2nd to 98th percentile of each branch, missed the
detector branch, whose latest 6% of registers hang on one subtree. A delay cell put in front of
a buffer that also fed the tree below it made that subtree the latest of its branch.

The pass kept for the flow works on a window of 0.1 ns either side of each branch's median: a
leaf buffer that drives only registers is sized up when late and gets a delay cell in front of
it, or a smaller buffer, when early; registers hung directly on a buffer that also feeds the tree
get a tree buffer of their own in front of them when early. A clock pin over the slew limit first
has its leaf buffer sized up. Its result on the new placement is in the record of run r20.
