octet-09: shift hold closed by the flow's ECO stage
==================================================

The ECO stage of octet-07 extracted its parasitics in the same OpenROAD session that later routed the repaired
nets. ``extract_parasitics`` rewrites every wire of the database it runs on and drops the router's patches: a
DEF of ``5_route.odb`` written before extraction holds 56,169 patch rectangles and one written after it 653. The
incremental route then had to mend the whole block, and stopped on nets that the repair had not touched
(``cfg_lane_number[6]`` and ``_12049_``).

Each session now reads a SPEF extracted in a session of its own (``flow/lane_octet/extract.tcl``, 11 to 15 s),
so its routed wires stay as the router left them. If the incremental route still fails, every signal wire is
destroyed and the block routed again on the kept guides. After writing its database the stage extracts again
and reports the result.

.. code-block:: text

    routed scan_shift FF: setup 3572.8 ps, hold -4.9 ps, 0 slew or capacitance violations
    [INFO RSZ-0032] Inserted 34 hold buffers.
    eco: 34 cells added, 68 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    eco: rerouted scan_shift FF: setup 3572.5 ps, hold 5.0 ps, 0 slew or capacitance violations

The incremental route took 13 min 25 s at six threads (peak 11.5 GB), and its markers fell 164, 68, 59, 3, 3, 0 over its passes. The other five sessions found nothing to repair.
A slew margin in the ECO's ``repair_design`` was tried and dropped: without an estimate for the routed nets
(EST-0027) it changed nothing, and the database came out identical without it.

============================== =============== ===============
Sign-off figure                octet-07        octet-09
============================== =============== ===============
hold, scan_shift FF            -3.2 ps         +5.0 ps
hold, scan_shift SS            +1.7 ps         +34.3 ps
hold, f32 and f16 FF           +4.4 ps         +10.9 ps
setup, f32 SS                  +124.8 ps       +136.1 ps
worst slew at FF (limit 320)   318.6 ps        318.6 ps
============================== =============== ===============

Every check of the partition's sign-off run passes on this layout; its figures are recorded in
``runs/signoff.csv``. The repair aimed at 10 ps of hold and reads 5.0 ps after routing, since the new nets had
no parasitics while it ran, and flat timing reads a partition's hold 4 to 6 ps worse than the partition alone.

The sign-off run on main, with the partition's pending rows removed, passes:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 792 s
    PASS  electrical   19 of 19 items passed, 791 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane_octet: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
