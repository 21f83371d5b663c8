Top placement, first attempt: repair buffering and a stalled legalizer
=======================================================================

Run: top floorplan, power grid and placement on the first top netlist, 8
threads, with the slice's LEF and placement-stage Liberty view.

The floorplan (642.4 x 295.1 um die, slices in two rows of four, 12 um channels)
took 9 s and the grid 97 s, with a clean power-grid check. Timing-driven global
placement diverged once::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  338 overflow: 0.249 HPWL: 5232412628

``repair_design`` then found about 20,000 slew violations and inserted::

    [INFO RSZ-0038] Inserted 46482 buffers in 19429 nets.

and detailed placement had not finished after 20 minutes, so the run was
stopped. No timing came out of it. The cause was not established in this run;
the suspects are the top's cells spread outside their fences after the
diverged placement, and the many long buses across the die. The next run reads
the global placement before repair.
