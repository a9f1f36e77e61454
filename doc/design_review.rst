Design review
=============

The plan was reviewed twice against the requirements before the RTL was written: first for faults in
ordinary operation, at limits, in error cases and mode changes, and against the area, timing, clock
and power budgets, and then by working concrete cases through the plan. Each row gives the failing
case, its severity, the fix or the reason for none, and the bench case or run that covers it. Bench
cases are named by their run (``+test=NAME``) and the finding that they print.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A path half a lag between lags 10 and 11 took two places in the path list, pushing out a weaker
       real path, and a path of an inactive aggressor was kept.
     - serious
     - A sum is ranked only as a local maximum over lags L - 1 and L + 1 of its candidate; P maxima are
       kept per candidate and the strongest candidate is reported with its P paths.
     - top bench ``workload`` (R1)
   * - R2
     - A waveform bank of 2048 samples at 122.88 Msps covered a quarter of the 66.67 us sequence.
     - serious
     - A bank holds one period at 30.72 Msps and the regressor generator interpolates by 4 per path,
       modulo 8192.
     - top bench ``workload`` (R2): a non-repeating period cancelled over a whole period
   * - R3
     - A reset of one side of the AHB bridge replayed or invented a transfer.
     - serious
     - Each half is also reset by the other domain's reset, synchronized, so request and acknowledge
       restart equal; held address and data have no reset; ERROR while either half is in reset.
     - top bench ``resets`` (R3): each reset alone in each cycle of the handshake, and an access in
       the first cycle after each release
   * - R4
     - The first AHB transfer after ``hresetn`` was lost and answered OKAY.
     - serious
     - ``hresetn`` is the ``hclk`` half's synchronous reset as it stands and is synchronized only into
       ``clk_core``.
     - top bench ``resets`` (R4): write and read-back in the first cycle after ``hresetn`` rises
   * - R5
     - Changes at the frame strobe reached an engine that works one block ahead; a restore during the
       engine's reads mixed two covariances; an early strobe cut an update or a dump.
     - serious
     - Changes switch the generator and engine one block before the frame and the lanes at the frame;
       the covariance is written only in idle cycles; the first block after a change sends zero
       gains; restored taps wait in a shadow copy; a mismatched strobe only sets a status bit.
     - top bench ``frame`` (R5): restore, delay change and bank swap at a frame, early and missing
       strobe
   * - R6
     - Invalid samples pulled the taps toward zero and shrank the covariance.
     - serious
     - An invalid observation sample updates nothing in its lane; outside the uplink pattern the
       engine only adds Q and sends zero gains.
     - top bench ``frame`` (R6); lane bench ``control``
   * - R7
     - SRAM write staging committed stale parts of a word.
     - serious
     - Replaced after the second review (S1): every AHB write is a complete read-modify-write.
     - top bench ``frame`` (R7)
   * - R8
     - The north region could not hold its macros.
     - serious
     - The waveform and state SRAMs, regressor generator and engine moved to an east region; the
       correlator macros form two rows with their logic between.
     - the floorplan stage and the floorplan check
   * - R9
     - A late clock on the far lanes cost hold buffers on the broadcast and bought nothing.
     - serious
     - Lanes get no clock offset.
     - the top's tree stage report (the lanes' ``clk_core`` pins at 197 to 234 ps at SS in run 28) and
       ``make targets-top`` (hold-buffer share: 6.75% on run 37's final database, under the 10% limit)
   * - R10
     - A 50 ps SRAM offset at the slow corner is about 27 ps at the fast one.
     - minor
     - At least 30 ps early at the fast corner.
     - ``make targets-top``, which checks each scheduled SRAM pin's arrival at both corners; on run
       37's final database it fails: three SRAM and two register file clock pins arrive after the
       registers' mean at FF (run 28: five and three; ``signoff/pending``, ``top_clock_offsets``)
   * - R11
     - The 1:8 crossing needs hold buffers, because OCV opens 30 to 50 ps between the two trees.
     - minor
     - The lane's ``clk_rif`` tree is built to the ``clk_core`` latency; the remaining buffers count
       in the hold budget.
     - ``make targets-lane`` (hold-buffer share: 5.20% on the lane's final database, lane run 26, with
       the 40 ps tolerance between the two pins in the lane's constraints); flat timing of the top,
       where the two trees meet inside the lanes: mode ``func`` passes on run 39 (hold +4.9 ps at
       FF); mode ``shift`` missed by 216.2 ps at SS on run 37, whose ``clk_rif`` pins took
       ``scan_clk`` 168 to 235 ps late, by 2.1 ps at FF on run 38b after the shift clock ECO took
       those pins to within 16.5 ps, and passes on run 39 (hold +6.2 ps at SS, +4.9 ps at FF), whose
       repair left the ``scan_in`` ports' paths 15 ps more slack (``runs/top_eco.rst``)
   * - R12
     - The sign-off utilization of the top counts the lanes as macros.
     - minor
     - A project script measures the top without the lane footprints.
     - the floorplan check and ``make targets-top`` (utilization without the lane footprints: 49.0%
       on run 39's final database, against 52%; floorplan trials P to R in
       ``runs/top_floorplan.rst``)
   * - R13
     - The correlator rows draw about 5 W/mm2, about 2.9% drop from the top mesh.
     - minor
     - A row of each rail's bumps over those macros.
     - the top's ``ir`` check in ``signoff``, with the bumps as sources: run 37 reads 1.43% on VDD and
       1.75% on VSS, the worst at correlator lanes 3 and 0's sum register files, against 2%, and
       passes (run 26 read 9.77% and 8.10% before the grid was mended in run 28)
   * - R14
     - The saved record was tight at P = 5.
     - minor
     - Covariance values at 24 bits, 2040 bits in all, packed across words.
     - top bench ``frame`` (R14): save and restore round trip
   * - R15
     - Monitor results read in two transfers could pair different windows.
     - minor
     - Both results and a window count are latched together.
     - lane bench ``control`` and top bench ``frame`` (R15)
   * - R16
     - Samples and strobes around a reset release were undefined.
     - minor
     - The interface chapter states what is lost around each release.
     - top bench ``resets`` (R16)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A word whose parts are only partly written stayed in a staging register and never reached the
       SRAM; a leftover part of a state word could later overwrite a record saved by the engine.
     - serious
     - Every 32-bit AHB write is a complete read-modify-write with no other access to that SRAM in
       between, acknowledged after the write-back. There is no staging register.
     - top bench ``frame`` (R7): six of eight parts of the last waveform word, then a swap
   * - S2
     - Saving set A while restoring set B at the same frame stored B's taps beside A's covariance.
     - serious
     - Every frame action moves the outgoing taps into the shadow copy, the save reads them from
       there, and the next restore load waits until that readback ends.
     - top bench ``frame`` (R14): save of A with restore of B at one frame, then restore of A
   * - S3
     - The first correlation after a reset added to old or random accumulator contents.
     - serious
     - The first pass of every integration writes the product alone.
     - top bench ``workload`` (R1): ``rst_core_n`` in mid-integration; sign-off's gate simulation starts
       memories at random values
   * - S4
     - The plan's port latency of three cycles counted to the output register, which made the real
       latency four cycles.
     - serious
     - The output register is updated at edge t + 2, and latency is counted from capture at the input
       to capture downstream: 3 cycles.
     - top bench ``workload``: ``FIGURE port_latency_rif_cycles`` and the spread; lane bench ``datapath``
   * - S5
     - An asynchronously asserted reset synchronizer output drove synchronous logic in the other
       domain between clock edges.
     - serious
     - Two ordinary flip-flops follow each asynchronously cleared synchronizer, and only their output
       is used as a synchronous reset.
     - the crossing check of sign-off (structure of each reset synchronizer); zero-delay simulation
       cannot show the hazard
   * - S6
     - The slot counter and the antenna samples took their phase from different sources.
     - serious
     - The top's slot counter takes its phase from a ``clk_rif0`` toggle register; ``frame_strobe``
       marks the sample captured at the first ``clk_rif`` edge at or after it.
     - top bench ``frame``: all eight strobe phases

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With a complex multiplier for every path in both the replica and the tap update, a lane
       synthesized to 56,577 cells at four paths, 2.6 times its planned size.
     - serious
     - One complex multiplier serves the replica of every path and one the tap update, one path a
       slot cycle. The tap of path p is written in slot cycle 5 + p, between the words of the next
       two samples, so the recursion still closes in 16 cycles for five paths.
     - runs size-0 and size-1; lane bench ``datapath`` and top bench ``workload`` (bit-exact
       residuals against the model)
   * - L2
     - A path exactly half way between two lags gives equal magnitudes, and the rule "at least as
       large as both neighbours" ranked both lags, which R1 meant to prevent.
     - serious
     - A lag must be at least as large as its predecessor and larger than its successor.
     - the model's own test ``peak_search_rules``; top bench ``workload`` (R1)
   * - L3
     - The lane used ``rst_core_n`` from its pin as the reset of every register, so the whole reset
       tree sat in the top-to-lane hop and set the lane's worst setup paths.
     - minor
     - The lane registers the core reset at its pin; the top's pipeline is one register shorter.
     - runs 2 and 7 (worst paths before and after)
   * - L4
     - The top synthesizes to 99,122 cells of its own against 19,000 planned, so the block comes to
       317,658 cells against 195,000.
     - serious
     - None yet. The peak search, the correlator lanes, the engine and the regressor words are the
       parts to reduce; the choice of paths follows.
     - run size-2; ``signoff/pending`` (size)
