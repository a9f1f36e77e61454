Size and the number of paths
============================

The cells were counted in the flow's synthesis (ORFS, slow corner, LVT and RVT, hierarchical) of
each level. The top's count leaves out the eight lane instances, which are macros there.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``NUM_PATHS``
     - lane cells
     - top cells
     - eight lanes and top
   * - size-0
     - lane with a replica and a tap-update multiplier for every path
     - 4
     - 56,577
     - not synthesized
     -
   * - size-1
     - lane with one multiplier for the replica and one for the tap update
     - 4
     - 28,242
     - 107,888
     - 333,824
   * - size-2
     - as size-1, lane core reset registered at the pin
     - 3
     - 27,317
     - 99,122
     - 317,658

Run size-0 showed a lane 2.6 times the planned 22,000 cells: eight complex multipliers at four
paths, about 4,600 cells each. A slot has eight core cycles and a lane at most five paths, so one
complex multiplier serves the replica of every path, one path a cycle, and a second serves the tap
update. The tap of path p is written in slot cycle 5 + p, after the word of the next sample and
before the word of the sample after, so the recursion still closes in 16 cycles. The lane then came
to 28,242 cells (size-1).

``NUM_PATHS`` was then set to bring eight lanes and the top nearest the planned 195,000 cells.
Three paths give 317,658 cells and four give 333,824, so the choice is three. Neither is near the
plan, because the top is five times its planned 19,000 cells. Its largest parts in size-2 are the
peak search (17,334 cells), the eight correlator lanes (about 3,050 each), the engine (28,443, of
which 9,504 in each of its two complex multiply-accumulate units), the regressor generator (14,849,
with two 192-bit words held for every path) and the state controller (7,232). Reducing them is open, and the choice of paths will be
made again once the top has shrunk.

The size-1 top count comes from the top's RTL as it stood while the correlator was still being
written, so the step from size-1 to size-2 at the top is not only the change of paths.
