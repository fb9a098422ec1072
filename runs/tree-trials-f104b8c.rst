Tree and scan branch trials, runs cts-I, shift-1 and shift-2
============================================================

These trials ran the tree and shift stages alone on the scan database of run
flow-0efa348, with the flow of commit f104b8c or its drafts, on 8 threads.
Their databases were lost with the machine, so only the figures below remain.

Wide leaves
-----------

In flow-0efa348 three leaves of 30 registers spread 73 to 85 um across
macros. Whether the tree builder formed these clusters that wide or the
later legalization pulled their registers apart was not traced. Run cts-I cut every leaf that spans a macro or
exceeds the 40 um cluster diameter, at the macro or at the widest gap, and
drove each new group from a copy of the leaf buffer::

  wide leaves split: 55, buffers added: 61

The widest leaf came out at 39.6 um. The same run removed 5 of the tree
builder's balancing buffers ahead of clock gates whose registers stayed at
or after the clock's mean without them. Leaf padding then needed 87, 25 and
3 leaves in its three rounds, against 217, 117, 10 and 5.

.. list-table::
   :header-rows: 1

   * - clk_core at SS, func, placement parasitics
     - flow-0efa348, tree stage
     - cts-I
   * - Latest register
     - 356.7 ps
     - 343.0 ps
   * - Mean
     - 311.2 ps
     - 305.6 ps
   * - Skew
     - 62.4 ps
     - 56.0 ps
   * - Port registers from the mean
     - 12.5 ps
     - 15.7 ps

The tree stage's log read ``Inserted 1869 hold buffers`` against 6,016 in
flow-0efa348, which seemed a large gain. The count by name in run
flow-f104b8c showed that this log line under-counts the tree stage's hold
buffers, so the trial says nothing about them.

Scan branches
-------------

Run shift-1 balanced each lane branch with HB delay cells tuned at SS only.
The lanes came within 3.3 ps of the core's mean at SS, but 5 to 29 ps early
at FF, because the HB cells slow down far more from FF to SS than the core
tree's buffers. Run shift-2 tuned the same cells against the larger of the
SS and FF errors and left 8.1, 11.0, 20.7 and 5.5 ps on lanes 0 to 3. The
flow of f104b8c therefore builds the branches from small SLVT buffers, which
track the core tree across corners, and tunes the two nearest the mux among
four sizes and three threshold voltages. In flow-f104b8c this left 6.3, 9.1,
15.2 and 5.1 ps on lanes 0 to 3 (``reports/shift_balance.txt``).
