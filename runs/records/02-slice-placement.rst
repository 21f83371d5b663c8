Slice placement and the flow checks
====================================

Run: ``make slice-place`` (synthesis, floorplan, power grid, placement) at
commit 3233a2e, 8 threads.

The slice synthesized to 35,810 cells (2,517 of them buffers) and 10,220 flops,
with +219.5 ps of slack at SS without wires. Its outline from the synthesized
area is 138.528 x 133.28 um at 54.4%. Placement took about 2 minutes and
reported::

    wns_clk 128.1
    tns_clk 0.0
    utilization 0.546
    instances 37889
    scan_chains 8

The worst path runs from the packer's pointer register through a BUFx10 with a
fanout of 110 into the word queue (802 ps arrival). Hold at SS with ideal clocks
is +29.3 ps. Timing is with ideal clocks and the typical-only SRAM view derated
by 10%, so it is an estimate. The floorplan check passes its 17 items,
including 632 free M6 tracks for the top and eight balanced chains of 1,277 or
1,278 flops. On a broken copy of the placed slice (the input SRAM turned R0, one
pin moved to the south edge, the chain file cut short) it failed six items:
keep-out, pin sides, input-buffer orientation, chain count, chain connectivity
and chain completeness.

The new flow checks on this database found 4,796 supply pins off their nets:
the scan-enable tree and the repair buffers added after the power grid had
never been connected. Placement now ends with ``global_connect``. Each flow
check was seen to fail once on a broken input: a constraint on a port that does
not exist, a removed output delay (an unconstrained endpoint), and a metadata
SRAM moved out of the core and left unfixed.
