Integration notes
=================

This chapter is for the SoC team that places ``ric_top``. Ports, registers and reset behaviour are in
the interface chapter; function and timing in the specification.

Clocks
------

``clk_core`` must come from the baseband PLL and ``clk_rif0`` to ``clk_rif7`` from the radio
interface, aligned by SYSREF so that every eighth ``clk_core`` rising edge coincides with a rising
edge of every ``clk_rif``. The block times the 1:8 crossings as synchronous paths and has no
synchronizer on them, so the SoC clock tree must deliver the ``clk_rif`` edges within the skew that
the block's own timing assumes: the SDC of mode ``func`` gives it as the clocks' uncertainty. ``hclk``
may have any frequency up to 400 MHz and any phase. ``scan_clk`` is used only in mode ``shift``.

Resets
------

``rst_core_n`` and each ``rst_rif_n`` bit are asynchronous inputs and are synchronized inside the
block. ``hresetn`` is taken as a synchronous input of ``hclk``, as AHB-Lite releases it, and must meet
the input budget of 1.25 ns. Each reset must stay asserted for its minimum length (interface chapter,
Resets) while its clock runs.

Frame strobe
------------

``frame_strobe`` is a one-cycle ``clk_core`` pulse at the start of each TDD frame. It marks the sample
captured at the first ``clk_rif`` edge at or after the ``clk_core`` edge that samples it. The block
starts counting at the first strobe after ``CTRL.run`` is set; later strobes are checked against the
count and never move it.

Test
----

In mode ``shift`` drive ``test_mode`` and ``scan_en`` high and clock ``scan_clk``. Chains 4k to 4k+3
run through lane k and chains 32 to 35 through the top. Every chain inverts an even or odd number of
times as its scan flip-flops give; the chain report of the scan stage lists each chain's length and
polarity.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty for the slow and fast corners, the
netlist, SPEF and the SDC of both modes under ``build/handoff/``. The Liberty views are written one
corner per session from an SDC without ``set_driving_cell``.
