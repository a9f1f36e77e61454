Top long paths and clock entry (runs 14 and 15)
===============================================

Run 11 left the top at -434.1 ps after detailed placement. Its worst paths
crossed the die: a correlator lane's 64-bit sum into the peak search's
magnitude (21 to 25 levels), and the sequencer's slot phase into the regressor
generator's window registers, next to long arithmetic inside the engine's
complex multiply-accumulate units. Timed with no wires, the same netlist had
+70 ps at worst, so placement added about 500 ps to those paths.

What changed
------------

- Each correlator lane forms the magnitude approximation of its sums in three
  gated stages and registers a 30-bit result that drives only the wire to the
  peak search, which registers it again. The peak search compares neighbouring
  lags once for both sides of the local-maximum rule (17,334 to 9,720 cells).
- Every sequencer output to another unit is a register, and the regressor
  generator and the lane bus keep slot phase counters of their own, locked to
  the sequencer's. The generator registers its selects a cycle ahead and
  reduces its interpolation products in carry-save form over two stages.
- Each cmac keeps its sum in carry-save form until its last stage, with its
  latency unchanged, so the engine schedule still closes in 64 cycles.
- The state controller drives the state SRAMs from registers beside them.
- The floorplan splits the east SRAM column around a 10.8 um channel where
  ``clk_core`` enters, and the ``clk_core`` multiplexer stands at the pin. A
  trial tree on run 11's placement had shown the port driving 26 fF of wire to
  a multiplexer behind the SRAM column (117 ps for the port, 94 ps for the
  multiplexer).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - 11
     - as in the first landing
     - -434.1
     - -41,523
     - correlator lane sum to peak search magnitude, 21 levels
   * - 14
     - correlator and peak search changed
     - -93.3
     - -4,585
     - state controller to ``scan_out[32]``, then cmac accumulation (23 levels)
   * - 15
     - all of the above
     - +3.4
     - 0
     - state controller step to its write word, 13 levels

Run 14 also showed a chain's last flip-flop in the state controller driving
``scan_out[32]`` across the die within the 500 ps that the functional SDC left
outside. The scan outputs are static in that mode, so their budget outside is
now 200 ps.

Both levels now meet the placement goal of -51 ps at the slow corner (lane
+80.6 ps in run 9). Hold at the fast corner (-47.6 ps in run 15) is repaired in
the clock tree stage. The top's own logic is 95,674 cells at synthesis, against
38,000 planned, and stays open.

First clock tree (run 16)
-------------------------

The tree builder on run 15 gave a mean register arrival of 726.3 ps at the slow
corner, over the 595 ps insertion limit. A trial on run 11's placement had shown
where it goes: about 190 ps at the port and multiplexer (since cut by the clock
entry channel), eight delay buffers of about 21 ps each that the builder puts
ahead of the ungated tree to balance the clock-gated branches, and nine
buffer levels across the die. The run was stopped in the schedule step, which
had hung SRAM clock pins on clock-gated nets of the regressor generator and the
state controller and aimed at a mean of 3,425.8 ps:

.. code-block:: text

   Scheduled u_regressor_gen/g_bank\[0\].u_sram/u_macro/clk on clknet_1_1_0_u_regressor_gen\/g_held\[0\].held_clk (target 3350.8 ps)

The step now searches only the ungated buffer tree below each pin's own net. It
has not run again, and why the mean read 3,426 ps there is not known yet.
