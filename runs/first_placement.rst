First placement of the three levels
===================================

The flow ran from synthesis to the placed database at every level, with the
scan flops swapped in after the floorplan, the chains stitched after global
placement, and the clock at 1,250 ps from the start. Timing is at SS with
ideal clocks, 5% OCV, 10% on the SRAMs and 35 ps of setup uncertainty. The
top was placed on the abstracts and slow timing models of the placed
partitions, so its figures are estimates. Synthesis could use all three
thresholds.

Results
-------

============= ============= ========= ======== ========= ============= =========== =====
Level         Die (um)      Flops     WNS (ps) TNS (ps)  Cells placed  Utilization SLVT
============= ============= ========= ======== ========= ============= =========== =====
row_encoder   62.0 x 147.7  4,753     +85.5    0         27,293        59.1%       2.8%
stream_writer 130.8 x 96.4  4,067     +56.4    0         20,221        56.1%       8.5%
cabac_array   293.8 x 332.6 3,001     +96.0    0         13,502        8.6%        0.1%
============= ============= ========= ======== ========= ============= =========== =====

What it showed
--------------

Both partitions missed the clock by about 330 ps in synthesis and in the
first global placement::

    place: worst slack -310.8 ps, total negative slack -2486.7 ps

The path is the RTL's ``assign scan_out = scan_in``, a feed-through that has
60% of the period outside the block at each end. Stitching replaces it, so
the figures are read after the stitch stage. The RTL should tie the scan
outputs low instead, so that synthesis does not trade the rest of the block
against a path that the layout removes.

Synthesis made nine cells in ten RVT, flops included (21,045 RVT against 944
LVT cells in the row encoder). The plan has LVT as the base flavour, so RVT
is now barred in synthesis and in the router's repair (see the record of the
LVT base).

The top's own flops do not fit its chains. It has 2,802 flops on
``core_clk`` and 199 on ``ring_clk``, and with four chains the core chains
hold 934 flops each against the limit of 600::

    stitch: chain 40 on core_clk, 934 flops
    FAIL chain 40: 934 flops on core_clk

Four chains of 600 hold 2,400 flops at most, and one of them must carry the
ring domain alone, so the top needs at least six chains (five on
``core_clk``) at its present size. That is an interface change of the scan
ports, and it is left open.

Not checked
-----------

Hold, the clock tree, global routing and congestion were not run. The top's
early sign-off ran on its synthesized netlist, not on the placed layout,
because the partitions' final views do not exist yet.
