Slice sign-off after the scan naming fix
========================================

Run: ``make slice-final`` from a clean clone at commit e93dbe9, 6 threads, then
``signoff run signoff/rtc_slice.toml`` on its ``6_final.odb`` and GDS.

With the scan-enable nets named apart from their buffers, every check that
errored in run 6 now runs. 23 checks pass, among them gatesim, equiv, rtl,
crossings, power (31.2 mW), parasitics, electrical, drc, lvs, routing, clocks
and slack at SS (setup +39.0 ps). The verdict is FAIL on four checks::

    structure drivers  scan_out[0]
    ir drop/VSS 1.4857 % (at most 1), 10.4 mV at u_meta.u_meta_buf.u_ram
    slack hold/func/FF -0.006999 ns, u_egress.g_word_entry[0].data[148]_reg/QN
          to u_egress.g_word_entry[2].data[148]_reg/SI; 5 of 21070 endpoints
    record run runs/signoff.csv has no row for rtc_slice

The hold miss is the same kind as in run 6 (scan inputs between differently
gated branches) and is the ECO stage's work. The IR drop at the metadata SRAM
and the second driver on ``scan_out[0]`` have not been traced yet. The slew
misses of run 6 are gone in this run.
