Runs
====

Each row is one run of the flow on the RTL as it stood at the time. Timing is
at the slow corner (setup) and the fast corner (hold) with the functional SDC:
5% OCV, the clock uncertainties, scan flip-flops and clock gates in, and ideal
clocks, since no tree is built before placement. Overflow and DRC are counted
from global routing on, so placement runs have none. Area is the standard-cell
area reported by OpenROAD, taps included, and utilization is over the core (the
lane) or over the core less the lane footprints (the top).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - ric_lane
     - detailed placement
     - 56,506
     - +11.8
     - 0
     - +15.1
     - not routed
     - not routed
     - 8,444 (52%)
   * - 2
     - ric_lane
     - detailed placement
     - 55,815
     - +4.1
     - 0
     - +14.9
     - not routed
     - not routed
     - 8,219 (51%)

Records of the runs that decided something are in ``flow_bringup.rst``.
