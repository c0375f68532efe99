octet-08: shift-hold ECO routed on the kept guides (trial outside the flow)
=========================================================================

The ECO stage of octet-07 found -4.9 ps of shift hold at FF and inserted 34 hold buffers, but its incremental
detailed route stopped on a connectivity break of ``cfg_lane_number[6]``, a port net it had not touched. In this
trial the same session ran on the same database (``5_eco_scan_shift_SS.odb`` of octet-07), and after the repair
every signal and clock wire was destroyed and the block routed again on the kept global-route guides, at four
threads.

.. code-block:: text

    routed scan_shift FF: setup 3572.8 ps, hold -4.9 ps, 0 slew or capacitance violations
    [INFO RSZ-0046] Found 32 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:11:25, elapsed time = 00:34:24

The result was then read again in every mode at both corners, one corner a session, with the ECO stage's own
extraction, beside that stage's readings of the octet-07 database.

======================== =============== ===============
Mode and corner          octet-07        trial
======================== =============== ===============
f32 SS setup             +125.7 ps       +125.8 ps
f32 FF hold              +2.9 ps         +10.8 ps
f16 FF hold              +2.9 ps         +10.8 ps
scan_shift FF hold       -4.9 ps         +8.0 ps
scan_shift SS hold       +1.7 ps         +32.3 ps
slew misses at FF        0               5
======================== =============== ===============

The full route closes the shift hold, but it lengthened the wires of net440, which stood at 305.9 ps of its
320 ps slew limit at FF before, and five of its loads now read up to 321.8 ps (``_60283_/A2``, ``_60266_/A2``,
``_60183_/B``, ``_60184_/A2``, ``_60257_/B``). A second trial, with ``repair_design -slew_margin 5 -cap_margin 5``
in the ECO's repair so that such nets are buffered before the route, and with the full route only as the fallback
when the incremental one stops, was started and then stopped to give its memory to the top's detailed route. It
has not run.

The partition that the top is built on is still octet-07, so its sign-off figures and the pending shift-hold row
stand. Putting the fix into the flow rebuilds the partition's views and with them the top from its floorplan.
